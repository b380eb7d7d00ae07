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
set leaves {}
foreach inst [$block getInsts] {
  if { [string match clkbuf_leaf_* [$inst getName]] } {
    set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
    lappend leaves [list $inst [[$inst getFirstOutput] getNet] $arrival]
  }
}

# CLOCK SINKS FAR FROM THEIR LEAF
# A few port registers hang on a leaf buffer 70 um away, and their clock slew
# broke the limit at TT. Registers further than ECO_CLOCK_REACH um from their
# leaf buffer get a copy of it beside them, driven from the same net.
set reach [expr { $::env(ECO_CLOCK_REACH) * $dbu }]
set copies 0
foreach leaf $leaves {
  lassign $leaf inst net arrival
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
  set copy [odb::dbInst_create $block [$inst getMaster] eco_leaf_$copies]
  set copy_net [odb::dbNet_create $block eco_leaf_net_$copies]
  $copy_net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $copy_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $copy_net
  }
  $copy setLocation [expr { $sum_x / [llength $far] }] [expr { $sum_y / [llength $far] }]
  $copy setPlacementStatus PLACED
  puts "eco: [llength $far] registers of [$inst getName] move to eco_leaf_$copies"
  incr copies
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
  if { [regexp {^eco_(leaf|split)_} [$inst getName]] } {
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
