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
    if { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]] } {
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

# A second pass names its cells after those of the first, since a clock
# buffer made under a name in use is never created.
proc first_free { prefix } {
  set index 0
  while { [[ord::get_db_block] findInst ${prefix}_$index] != "NULL" } {
    incr index
  }
  return $index
}

# CLOCK SINKS FAR FROM THEIR LEAF
# A few port registers hang on a leaf buffer 70 um away, and their clock slew
# broke the limit at TT. Registers further than ECO_CLOCK_REACH um from their
# leaf buffer get a copy of it beside them, driven from the same net. Far
# registers on opposite sides of their leaf once shared one copy placed
# between them, 60 um from each (r11), so each copy takes only registers
# within half the reach of the first one it took.
set reach [expr { $::env(ECO_CLOCK_REACH) * $dbu }]
set copies [first_free eco_leaf]
foreach leaf $leaves {
  lassign $leaf inst net
  lassign [$inst getLocation] x y
  set groups {}
  foreach iterm [leaf_registers $net] {
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    if { abs($sink_x - $x) + abs($sink_y - $y) <= $reach } {
      continue
    }
    set joined 0
    for { set index 0 } { $index < [llength $groups] } { incr index } {
      lassign [[[lindex $groups $index 0] getInst] getLocation] seed_x seed_y
      if { abs($sink_x - $seed_x) + abs($sink_y - $seed_y) <= $reach / 2 } {
        lset groups $index [concat [lindex $groups $index] [list $iterm]]
        set joined 1
        break
      }
    }
    if { !$joined } {
      lappend groups [list $iterm]
    }
  }
  foreach far $groups {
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
}

# EARLY LEAVES
# Flat timing counts skew over the registers of every level, and at the top
# the earliest top-zone registers stood 116 ps before the banks' latest
# (r9). A tree cell of ECO_CLOCK_NAME that drives a register clocked before
# ECO_CLOCK_FLOOR ps at SS gets a delay buffer ahead of its clock pin, one
# a round. The far return registers hang on their clock gates, so gates
# count as well as buffers. The delay comes off the setup of every path
# that the cell's registers launch and the hold of every path that they
# capture, so a cell is delayed only where both keep ECO_CLOCK_SETUP_ROOM
# and ECO_CLOCK_HOLD_ROOM ps for every register below it, and never where a
# macro, a partition or another clock's register hangs below it.
proc clock_input { inst } {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}
proc clock_subtree { net clocked } {
  set registers {}
  set nets [list $net]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { [regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK" } {
        if { ![dict exists $clocked [string map {\\ {}} [$inst getName]]] } {
          return {}
        }
        lappend registers $iterm
      } elseif { ![[$inst getMaster] isBlock] && $iterm eq [clock_input $inst] } {
        set output [$inst getFirstOutput]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      } else {
        return {}
      }
    }
  }
  return $registers
}
if { [info exists ::env(ECO_CLOCK_FLOOR)] } {
  set delay_master [[ord::get_db] findMaster $::env(ECO_CLOCK_DELAY_CELL)]
  set clocked [dict create]
  foreach cell [all_registers -cells -clock [get_clocks $::env(ECO_CLOCK_NAME)]] {
    dict set clocked [get_full_name $cell] 1
  }
  set delays [first_free eco_delay]
  for { set round 0 } { $round < 3 } { incr round } {
    set early {}
    set tight 0
    foreach inst [$block getInsts] {
      set output [$inst getFirstOutput]
      if { [[$inst getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL" || [clock_input $inst] eq "NULL" } {
        continue
      }
      set earliest ""
      foreach iterm [leaf_registers [$output getNet]] {
        set name [[$iterm getInst] getName]
        if { ![dict exists $clocked [string map {\\ {}} $name]] } {
          continue
        }
        set arrival [get_property [get_pins "$name/[[$iterm getMTerm] getName]"] arrival_max_rise]
        if { $earliest eq "" || $arrival < $earliest } {
          set earliest $arrival
        }
      }
      if { $earliest eq "" || $earliest >= $::env(ECO_CLOCK_FLOOR) } {
        continue
      }
      set registers [clock_subtree [$output getNet] $clocked]
      if { ![llength $registers] } {
        puts [format "eco: early cell %s at %.1f ps kept, another clock, macro or partition below it" [$inst getName] $earliest]
        incr tight
        continue
      }
      set setup ""
      set hold ""
      foreach iterm $registers {
        foreach pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]]] {
          if { [get_property $pin is_clock] } {
            continue
          }
          if { [get_property $pin direction] eq "output" } {
            set slack [get_property $pin slack_max]
            if { $slack ne "" && ($setup eq "" || $slack < $setup) } {
              set setup $slack
            }
          } else {
            set slack [get_property $pin slack_min]
            if { $slack ne "" && ($hold eq "" || $slack < $hold) } {
              set hold $slack
            }
          }
        }
      }
      if { ($setup ne "" && $setup < $::env(ECO_CLOCK_SETUP_ROOM)) || ($hold ne "" && $hold < $::env(ECO_CLOCK_HOLD_ROOM)) } {
        puts [format "eco: early cell %s at %.1f ps kept, setup %s, hold %s" [$inst getName] $earliest $setup $hold]
        incr tight
        continue
      }
      lappend early $inst
      set arrivals([$inst getName]) $earliest
    }

    # A cell below another early one waits for the next round, since the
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
        set input [clock_input $node]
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
    foreach inst $upper {
      set input [clock_input $inst]
      puts [format "eco: delay buffer eco_delay_%d ahead of %s, earliest register at %.1f ps" $delays [$inst getName] $arrivals([$inst getName])]
      clock_buffer $delay_master eco_delay_$delays eco_delay_net_$delays [$input getNet] [list $input] \
        {*}[$inst getLocation]
      incr delays
    }
    puts "eco: early cells round $round, [llength $upper] delay buffers, $tight cells without room"
    if { ![llength $upper] } {
      break
    }
  }
  set earliest ""
  foreach pin [all_registers -clock_pins -clock [get_clocks $::env(ECO_CLOCK_NAME)]] {
    if { [[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { $earliest eq "" || $arrival < [lindex $earliest 0] } {
      set earliest [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "eco: earliest register of %s at %.1f ps, %s" $::env(ECO_CLOCK_NAME) {*}$earliest]
}

# LONG NETS
# Detailed route can stretch a high-fanout net well beyond its global route,
# to a slew that the repair at global route never saw. A net with a load
# above ECO_SLEW_SPLIT ps of slew gets a buffer at the centre of its loads
# above ECO_SLEW_SHARE ps. Macro and partition input pins count as loads like
# any other, and nets between two partitions are split by the same rule.
set split_cell [lindex [get_lib_cells */$::env(ECO_SPLIT_CELL)] 0]
set splits [first_free eco_split]

# Centre of a pin's shapes, in um
proc pin_centre { pin } {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Manhattan length from (X1, Y1) to (X2, Y2) that goes round BOX
proc length_around { x1 y1 x2 y2 box } {
  lassign $box x_min y_min x_max y_max
  set length [expr { abs($x1 - $x2) + abs($y1 - $y2) }]
  if { (max($x1, $x2) >= $x_max && min($x1, $x2) <= $x_min) && min($y1, $y2) > $y_min && max($y1, $y2) < $y_max } {
    set length [expr { $length + 2 * min($y_max - max($y1, $y2), min($y1, $y2) - $y_min) }]
  }
  if { (max($y1, $y2) >= $y_max && min($y1, $y2) <= $y_min) && min($x1, $x2) > $x_min && max($x1, $x2) < $x_max } {
    set length [expr { $length + 2 * min($x_max - max($x1, $x2), min($x1, $x2) - $x_min) }]
  }
  return $length
}

foreach net [get_nets *] {
  set driver [lindex [get_pins -quiet -of_objects $net -filter "direction==output"] 0]
  set loads {}
  set worst 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    lappend loads [list $pin $slew {*}[pin_centre $pin]]
    set worst [expr { max($worst, $slew) }]
  }
  if { $worst <= $::env(ECO_SLEW_SPLIT) } {
    continue
  }
  set far {}
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign $load pin slew x y
    if { $slew > $::env(ECO_SLEW_SHARE) } {
      lappend far $pin
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
  }
  set load_x [expr { $sum_x / [llength $far] }]
  set load_y [expr { $sum_y / [llength $far] }]
  set x $load_x
  set y $load_y

  # A lone far load, or a long wire to the loads' cluster, gets its buffer
  # halfway, since a buffer beside the loads would see the same slew.
  set driver_x $x
  set driver_y $y
  if { $driver ne "" } {
    lassign [pin_centre $driver] driver_x driver_y
    if { [llength $far] == 1 || [llength $far] == [llength $loads] } {
      set x [expr { ($x + $driver_x) / 2 }]
      set y [expr { ($y + $driver_y) / 2 }]
    }
  }

  # A point inside a macro or partition moves 2 um past the edge that
  # splits the way round it most evenly. The legalizer put such buffers up
  # to 44 um away (r9), and the nearest edge can lie beside the driver.
  foreach inst [$block getInsts] {
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    set x_min [expr { [$box xMin] / double($dbu) }]
    set y_min [expr { [$box yMin] / double($dbu) }]
    set x_max [expr { [$box xMax] / double($dbu) }]
    set y_max [expr { [$box yMax] / double($dbu) }]
    if { $x <= $x_min || $x >= $x_max || $y <= $y_min || $y >= $y_max } {
      continue
    }
    set outline [list $x_min $y_min $x_max $y_max]
    set best {}
    foreach point [list [list [expr { $x_min - 2 }] $y] [list [expr { $x_max + 2 }] $y] \
        [list $x [expr { $y_min - 2 }]] [list $x [expr { $y_max + 2 }]]] {
      lassign $point point_x point_y
      set longer [expr { max([length_around $driver_x $driver_y $point_x $point_y $outline], \
        [length_around $point_x $point_y $load_x $load_y $outline]) }]
      if { ![llength $best] || $longer < [lindex $best 0] } {
        set best [list $longer $point_x $point_y]
      }
    }
    lassign $best longer x y
  }
  puts [format "eco: %s splits, %d of %d loads over %.0f ps, worst %.0f ps, buffer at (%.1f, %.1f)" \
    [get_full_name $net] [llength $far] [llength $loads] $::env(ECO_SLEW_SHARE) $worst $x $y]
  insert_buffer -buffer_cell $split_cell -load_pins $far -location [list $x $y] \
    -buffer_name eco_split_$splits -net_name eco_split_net_$splits
  incr splits
}

# EDITS
# At the top, the flow's 30% slew margin had repair_design buffer 97 nets
# on estimated wires, and its buffers over the partitions were legalized up
# to 44 um away (r9), so the top's ECO repairs to the limit itself.
set slew_margin [expr { [info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : $::env(SLEW_MARGIN) }]
repair_design -slew_margin $slew_margin -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -sequence "unbuffer,sizeup,swap"
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin 0

# HOLD AT INPUT REGISTERS
# repair_timing left the miss partition's staging and dispatch inputs short
# of hold (RSZ-0064), paths of an input buffer and a wire into the register.
# Each endpoint still inside the hold margin gets a delay buffer ahead of its
# pin, where its setup slack has room for one.
set hold_cell [lindex [get_lib_cells */$::env(ECO_HOLD_CELL)] 0]
set hold_buffers [first_free eco_hold]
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
