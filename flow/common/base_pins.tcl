# BASE PIN PLACEMENT (final drop)
# The final drop keeps every pin of the base revision exactly: each pin's
# boxes are copied from the base's placed database. The base's own pin
# placement file rounds centres to 1 nm, which left 445 of the miss
# partition's edge pins 1 nm wider than the base's. The pin regions that
# IO_CONSTRAINTS set are cleared, since the pin placer reads a placed pin in a
# region as a taken slot and stops (PPL-0111). The flow's place_pins then has
# no pin left to place. A signal pin that the base does not have stops the step.
set base_file $::env(BASE_PIN_DATABASE)
if { ![file readable $base_file] } {
  error "base_pins: no base database at $base_file; place the base revision first"
}
set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_block [[$base_db getChip] getBlock]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
clear_io_pin_constraints

set missing {}
set copied 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set base_bterm [$base_block findBTerm [$bterm getName]]
  if { $base_bterm eq "NULL" || ![llength [$base_bterm getBPins]] } {
    lappend missing [$bterm getName]
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach base_bpin [$base_bterm getBPins] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box [$base_bpin getBoxes] {
      set layer [$tech findLayer [[$box getTechLayer] getName]]
      odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    $bpin setPlacementStatus FIRM
  }
  incr copied
}
odb::dbDatabase_destroy $base_db
if { [llength $missing] > 0 } {
  error "base_pins: [llength $missing] pins not placed in the base: [lrange $missing 0 9]"
}
puts "base_pins: $copied signal pins copied from $base_file"
