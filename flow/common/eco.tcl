source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set eco_results $::env(ECO_RESULTS)
file mkdir $eco_results

# The final database keeps the guides of its global route. Incremental global
# routing starts from them, so that only the nets that the edits change get
# new guides.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# EXTRACTED PARASITICS
# One extraction is read into each corner, since a single read left the fast
# corner's hold a few picoseconds off. A net that the repair changes loses its
# extracted values and is timed with its pins' load alone until the final
# extraction. The SDC is read after the parasitics, because its port budgets count from
# the clock mean that it measures when it is read.
define_process_corner -ext_model_index 0 X
proc read_parasitics { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(ECO_RESULTS)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_RESULTS)/$name.spef
  }
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
}

proc eco_report { label } {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_check_types -max_slew -max_capacitance -violators -digits 3
}

read_parasitics eco_before
eco_report before
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# PLACEMENT BEFORE THE EDITS
# Cells that the edits leave alone are locked before legalizing, so that
# only new and resized cells move. The snapshot comes before the first new
# cell, since a leaf copy or split buffer stands where it was put until
# legalized, on top of its registers or off the rows.
remove_fillers
set placed [dict create]
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    lassign [$inst getLocation] x y
    dict set placed [$inst getName] [list [[$inst getMaster] getName] $x $y]
  }
}

# LEAF BUFFERS
set dbu [$block getDbUnitsPerMicron]
proc leaf_registers { net } {
  set registers {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
      lappend registers $iterm
    }
  }
  return $registers
}
# Every tree buffer that drives registers counts as a leaf, the last buffers
# of gated branches too (clkbuf_3_0_0_u_lane1.g_entry[1].entry_clk at the
# top, the slot tag gates' branches in the final drop's bank).
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_* [$inst getName]] } {
    set net [[$inst getFirstOutput] getNet]
    if { [llength [leaf_registers $net]] } {
      lappend leaves [list $inst $net]
    }
  }
}

# A clock buffer NAME of MASTER with output net NET_NAME, driven from INPUT
# and placed at (X, Y) in database units, takes over the clock pins LOADS.
proc clock_buffer { master name net_name input loads x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $net_name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# CLOCK SINKS FAR FROM THEIR LEAF
# A few port registers hang on a leaf buffer 70 um away, and their clock slew
# broke the limit at TT. Registers further than ECO_CLOCK_REACH um from their
# leaf buffer get a copy of it beside them, driven from the same net.
set reach [expr { $::env(ECO_CLOCK_REACH) * $dbu }]
set copies 0
foreach leaf $leaves {
  lassign $leaf inst net
  lassign [$inst getLocation] x y
  set far {}
  foreach iterm [leaf_registers $net] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if { abs($sink_x - $x) + abs($sink_y - $y) > $reach } {
      lappend far $iterm
    }
  }
  if { ![llength $far] } {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $far {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    incr sum_x $sink_x
    incr sum_y $sink_y
  }
  clock_buffer [$inst getMaster] eco_leaf_$copies eco_leaf_net_$copies [[$inst findITerm A] getNet] $far \
    [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  puts "eco: [llength $far] registers of [$inst getName] move to eco_leaf_$copies"
  incr copies
}

# EARLY LEAVES
# Flat timing counts skew over the registers of every level, and at the top
# the earliest top-zone registers stood 116 ps before the banks' latest
# (r9). A leaf whose earliest register is clocked before ECO_CLOCK_FLOOR ps
# at SS gets a delay buffer ahead of it, one a round.
if { [info exists ::env(ECO_CLOCK_FLOOR)] } {
  set delay_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_CELL)]
  set delays 0
  for { set round 0 } { $round < 3 } { incr round } {
    set early {}
    foreach inst [$block getInsts] {
      if { ![regexp {^(clkbuf_|eco_leaf_)} [$inst getName]] } {
        continue
      }
      set registers [leaf_registers [[$inst getFirstOutput] getNet]]
      if { ![llength $registers] } {
        continue
      }
      set earliest ""
      foreach iterm $registers {
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if { $earliest eq "" || $arrival < $earliest } {
          set earliest $arrival
        }
      }
      if { $earliest < $::env(ECO_CLOCK_FLOOR) } {
        lappend early $inst
      }
    }
    # A buffer below another early one waits for the next round, since the
    # delay ahead of the upper one reaches it too.
    set flagged [dict create]
    foreach inst $early {
      dict set flagged [$inst getName] 1
    }
    set upper {}
    foreach inst $early {
      set above 0
      set node $inst
      for { set level 0 } { $level < 20 } { incr level } {
        set input [$node findITerm A]
        if { $input == "NULL" || [$input getNet] == "NULL" || [[$input getNet] getFirstOutput] == "NULL" } {
          break
        }
        set node [[[$input getNet] getFirstOutput] getInst]
        if { [dict exists $flagged [$node getName]] } {
          set above 1
          break
        }
      }
      if { !$above } {
        lappend upper $inst
      }
    }
    set early $upper
    foreach inst $early {
      set input [$inst findITerm A]
      clock_buffer $delay_master eco_delay_$delays eco_delay_net_$delays [$input getNet] [list $input] \
        {*}[$inst getLocation]
      incr delays
    }
    puts "eco: early leaves round $round, [llength $early] delay buffers"
    if { ![llength $early] } {
      break
    }
  }
}

# LONG NETS
# The detailed router stretched a few high-fanout nets well beyond their
# global routes: the tag-compare select from in1_inv reached its southern
# loads with 105 ps of wire delay and 333 ps of slew, which the repair at
# global route never saw. A net with a load above ECO_SLEW_SPLIT ps of slew
# gets a buffer at the centre of its loads above ECO_SLEW_SHARE ps.
set split_cell [lindex [get_lib_cells */$::env(ECO_SPLIT_CELL)] 0]
set splits 0
foreach net [get_nets *] {
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set slew [get_property $pin slew_max]
    lappend loads [list $pin $slew]
    set worst [expr { max($worst, $slew) }]
  }
  if { $worst <= $::env(ECO_SLEW_SPLIT) } {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load pin slew
    if { $slew > $::env(ECO_SLEW_SHARE) } {
      lappend far $pin
      lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set x [expr { $sum_x / [llength $far] / $dbu }]
  set y [expr { $sum_y / [llength $far] / $dbu }]

  # A lone far load, or a long wire to the loads' cluster, gets its buffer
  # halfway, since a buffer beside the loads would see the same slew.
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  if { $driver ne "" && ([llength $far] == 1 || [llength $far] == [llength $loads]) } {
    set box [[sta::sta_to_db_pin $driver] getBBox]
    set x [expr { ($x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu) / 2 }]
    set y [expr { ($y + ([$box yMin] + [$box yMax]) / 2.0 / $dbu) / 2 }]
  }
  puts [format "eco: %s splits, %d of %d loads over %.0f ps, worst %.0f ps, buffer at (%.1f, %.1f)" \
    [get_full_name $net] [llength $far] [llength $loads] $::env(ECO_SLEW_SHARE) $worst $x $y]
  insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $x $y] \
    -buffer_name eco_split_$splits -net_name eco_split_net_$splits
  incr splits
}

# EDITS
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# HOLD AT INPUT REGISTERS
# repair_timing left the miss partition's staging and dispatch inputs short
# of hold (RSZ-0064), paths of an input buffer and a wire into the register.
# Each endpoint still inside the hold margin gets a delay buffer ahead of its
# pin, where its setup slack has room for one.
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
set hold_buffers 0
for { set round 0 } { $round < $::env(ECO_HOLD_ROUNDS) } { incr round } {
  # A slack query updates timing and frees the path ends, so the endpoints
  # are collected before any slack is read.
  set ends {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $::env(ECO_HOLD_MARGIN)] {
    lappend ends [get_property $path endpoint]
  }
  set short {}
  foreach pin $ends {
    if { ![$pin is_top_level_port] && [get_property $pin slack_max] > $::env(ECO_HOLD_SETUP_ROOM) } {
      lappend short $pin
    }
  }
  foreach pin $short {
    lassign [[sta::sta_to_db_inst [$pin instance]] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] -location [list [expr { $x / $dbu }] [expr { $y / $dbu }]] \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    incr hold_buffers
  }
  puts "eco: hold round $round, [llength $short] delay buffers"
  if { ![llength $short] } {
    break
  }
}

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "eco: [expr { [dict size $placed] - [llength $locked] }] cells resized, [llength [$block getInsts]] cells in all"

# Leaf copies and split buffers drive busy clock and select nets, so each
# gets two free sites on either side for its M1 pins.
set added {}
foreach inst [$block getInsts] {
  if { [regexp {^eco_(leaf|split|delay)_} [$inst getName]] } {
    lappend added [$inst getName]
  }
}
if { [llength $added] } {
  set_placement_padding -left 2 -right 2 -instances [get_cells $added]
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# GUIDES FOR THE DETAILED ROUTE
# Routing the changed nets alone over the kept wires failed in every trial:
# with every net's guides kept, the router took up all 12,925 nets again over
# their own wires, and with the unchanged nets' guides cleared it stopped on a
# pin that had lost its access point (DRT-1231). So every signal wire is
# removed, and the flow's detailed route runs again on the kept guides, with
# new guides only for the changed nets.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
estimate_parasitics -global_routing
eco_report "after, global route"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

orfs_write_db $eco_results/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/6_final.sdc $eco_results/5_1_grt.sdc
