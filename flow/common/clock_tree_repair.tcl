set_propagated_clock [all_clocks]

# MACRO CLOCK PINS
# Each macro clock pin gets a buffer of its own on the input net of the
# nearest leaf buffer that clocks registers of its own ungated clock, so the
# macro is clocked about when those registers are. Hung straight on that net,
# four macro pins slowed the leaves beside them by 70 ps. Leaves that feed
# clock gates are passed over, because the gated branches start later.
proc tree_buffer { inst } {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc register_leaves { root } {
  set leaves {}
  set nets [list $root]
  while { [llength $nets] } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { ![tree_buffer $inst] } {
        continue
      }
      set output_pin [$inst getFirstOutput]
      if { $output_pin == "NULL" || [$output_pin getNet] == "NULL" } {
        continue
      }
      set output [$output_pin getNet]
      lappend nets $output
      foreach load [$output getITerms] {
        if { [$load isInputSignal] && [regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]] } {
          lappend leaves $inst
          break
        }
      }
    }
  }
  return $leaves
}

set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set hung 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
  set pin_y [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]

  set target $root
  set best -1
  foreach leaf [register_leaves $root] {
    lassign [$leaf getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set target [[$leaf findITerm A] getNet]
    }
  }

  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$hung]
  set net [odb::dbNet_create $block macro_clock_$hung]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $target
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  incr hung
}
global_connect
detailed_placement
puts "clock tree: $hung macro clock pins hung on the register tree"

# TREE BALANCE
source $::env(FLOW_COMMON)/clock_balance.tcl

# PARTITION CLOCK TRUNK
source $::env(FLOW_COMMON)/partition_clock.tcl

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean clock arrival at the registers, which the
# SDC can measure only now.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
# Scan flops are barred from synthesis only. Port registers launch outputs
# against an 820 ps budget, and a one-drive scan flop alone left 40 ps short.
unset_dont_use [get_lib_cells {*/SDFHx*}]
repair_timing_helper
detailed_placement
check_placement -verbose
