# BASE PIN PLACEMENT
# The final drop keeps every pin of the base revision exactly: each pin's
# boxes are copied from the base's placed database (BASE_PIN_DATABASE). The
# base's own pin placement file rounds centres to 1 nm, which left 445 of the
# miss partition's edge pins 1 nm wider than the base's. A base level whose
# pins are frozen reads the same boxes from a file written by
# scripts/frozen_pins.tcl (BASE_PIN_FILE), each line a pin of one box. The pin regions that
# IO_CONSTRAINTS set are cleared, since the pin placer reads a placed pin in a
# region as a taken slot and stops (PPL-0111). The flow's place_pins then has
# no pin left to place. A signal pin that the source does not have stops the
# step.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set base_pins [dict create]
if { [info exists ::env(BASE_PIN_FILE)] } {
  set base_file $::env(BASE_PIN_FILE)
  if { ![file readable $base_file] } {
    error "base_pins: no pin file at $base_file"
  }
  set in [open $base_file]
  while { [gets $in line] >= 0 } {
    if { [string match "#*" $line] } {
      continue
    }
    if { [llength $line] != 6 } {
      error "base_pins: unreadable line in $base_file: $line"
    }
    lassign $line name layer x1 y1 x2 y2
    dict lappend base_pins $name [list [list $layer $x1 $y1 $x2 $y2]]
  }
  close $in
} else {
  set base_file $::env(BASE_PIN_DATABASE)
  if { ![file readable $base_file] } {
    error "base_pins: no base database at $base_file; place the base revision first"
  }
  set base_db [odb::dbDatabase_create]
  odb::read_db $base_db $base_file
  set base_block [[$base_db getChip] getBlock]
  foreach base_bterm [$base_block getBTerms] {
    foreach base_bpin [$base_bterm getBPins] {
      set boxes {}
      foreach box [$base_bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      dict lappend base_pins [$base_bterm getName] $boxes
    }
  }
  odb::dbDatabase_destroy $base_db
}
clear_io_pin_constraints

set missing {}
set copied 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $base_pins [$bterm getName]] } {
    lappend missing [$bterm getName]
    continue
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach boxes [dict get $base_pins [$bterm getName]] {
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      odb::dbBox_create $bpin [$tech findLayer $layer] $x1 $y1 $x2 $y2
    }
    $bpin setPlacementStatus FIRM
  }
  incr copied
}
if { [llength $missing] > 0 } {
  error "base_pins: [llength $missing] pins not placed in the base: [lrange $missing 0 9]"
}
puts "base_pins: $copied signal pins copied from $base_file"
