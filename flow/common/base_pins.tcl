# BASE PIN PLACEMENT (final drop)
# The final drop keeps every pin of the base revision where it is, on the same
# layer. The pin regions that IO_CONSTRAINTS set are cleared, since the pin
# placer reads a placed pin in a region as a taken slot and stops (PPL-0111),
# and each pin is placed by the base's own pin placement file. The flow's
# place_pins then has no pin left to place. A signal pin that the file does
# not place stops the step.
set base_pins $::env(BASE_PIN_PLACEMENT)
if { ![file readable $base_pins] } {
  error "base_pins: no base pin placement at $base_pins; place the base revision first"
}
clear_io_pin_constraints
source $base_pins

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set placed 0
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      set placed 1
    }
  }
  if { !$placed } {
    lappend unplaced [$bterm getName]
  }
}
if { [llength $unplaced] > 0 } {
  error "base_pins: [llength $unplaced] pins not in the base placement: [lrange $unplaced 0 9]"
}
puts "base_pins: every signal pin placed as in $base_pins"
