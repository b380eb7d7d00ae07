# FILL BUS REGISTERS AT THEIR PINS
# Global placement left the fill bus's output registers by the fill buffer
# macros, up to 60 um north of their pins, and the outputs missed setup by
# 25 ps at SS (run r5). Their inputs have more than 600 ps to spare, so each
# register that stands further than FILL_REGISTER_REACH um from its pin is
# moved towards the pin to that distance, together with the inverters and
# buffers between it and the pin's output buffer. Legalization follows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr { $::env(FILL_REGISTER_REACH) * $dbu }]

proc box_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

set moved 0
set kept 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^fil_data\[([0-9]+)\]$} [$bterm getName] -> bit] } {
    continue
  }
  lassign [box_centre [$bterm getBBox]] pin_x pin_y

  # Cells from the output buffer back to the register
  set chain {}
  set register ""
  set driver [net_driver [$bterm getNet]]
  for { set step 0 } { $step < 8 && $driver ne "" } { incr step } {
    set inst [$driver getInst]
    if { [regexp {^u_install\.fil_data\[([0-9]+)\]} [string map {\\ {}} [$inst getName]] -> index] && $index == $bit } {
      set register $inst
      break
    }
    lappend chain $inst
    set inputs {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend inputs $iterm
      }
    }
    if { [llength $inputs] != 1 } {
      break
    }
    set driver [net_driver [[lindex $inputs 0] getNet]]
  }
  if { $register eq "" } {
    error "fill register: no register path from fil_data\[$bit\]"
  }

  lassign [box_centre [$register getBBox]] reg_x reg_y
  set distance [expr { hypot($reg_x - $pin_x, $reg_y - $pin_y) }]
  if { $distance <= $reach } {
    incr kept
    continue
  }

  # The register and its chain stand on the line to the pin, at the reach.
  # The output buffer at the pin stays where it is.
  set scale [expr { $reach / $distance }]
  set x [expr { round($pin_x + ($reg_x - $pin_x) * $scale) }]
  set y [expr { round($pin_y + ($reg_y - $pin_y) * $scale) }]
  if { [string match output* [[lindex $chain 0] getName]] } {
    set chain [lrange $chain 1 end]
  }
  foreach inst [concat [list $register] $chain] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  incr moved
}
puts "fill registers: $moved moved to within $::env(FILL_REGISTER_REACH) um of their pins, $kept already within"

source $::env(FLOW_COMMON)/setup_repair.tcl
