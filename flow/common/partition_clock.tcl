# PARTITION CLOCK TRUNK
# The partition clock pins that clock_tree.tcl held back (PARTITION_CLOCK_PINS)
# are driven here by a trunk of their own. It starts at the clock port, runs
# east along the south channel under the partition row, where every partition
# has its clock pin, and each pin gets a tap buffer off the spine segment
# beneath it. The trunk is then balanced, one delay buffer a pass: each
# partition's registers should be clocked at the mean of the top's registers,
# and they stand the latency that the partition's slow view gives (the mean of
# its min_clock_tree_path and max_clock_tree_path rise values) after its pin.
# Far clock sinks of the top (FAR_CLOCK_SINK_X in clock_tree.tcl) hang on the
# same spine in groups, each behind a tap and a driver at its centre, and
# count as a pin with no latency inside. Pins that come early get delay
# buffers ahead of their tap; if every pin comes early, the delay goes ahead
# of the whole trunk, and if every pin comes late, ahead of the top's own tree.
if { ![llength $::partition_clock_pins] } {
  return
}

proc partition_clock_latency { inst pin } {
  set master [[$inst getMaster] getName]
  set lib $::env(WORK_HOME)/results/$::env(PLATFORM)/$::env(DESIGN_NICKNAME)_$master/$::env(FLOW_VARIANT)/${master}_slow.lib
  set file [open $lib]
  set in_pin 0
  set kind ""
  set found {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name] } {
      set in_pin [expr { $name eq $pin }]
      set kind ""
      continue
    }
    if { !$in_pin } {
      continue
    }
    if { [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line -> kind] } {
      continue
    }
    if { $kind ne "" && [regexp {values\s*\(\s*"([-+0-9.eE]+)"} $line -> value] } {
      dict set found $kind $value
      set kind ""
    }
  }
  close $file
  if { ![dict exists $found min] || ![dict exists $found max] } {
    error "partition clock: $lib gives no min and max clock tree path for pin $pin"
  }
  return [expr { ([dict get $found min] + [dict get $found max]) / 2.0 }]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach { role name } { spine BUFx16f_ASAP7_75t_L tap BUFx8_ASAP7_75t_L delay BUFx4_ASAP7_75t_L } {
  set masters($role) [[ord::get_db] findMaster $name]
  if { $masters($role) == "NULL" } {
    error "partition clock: no cell $name"
  }
}

proc place_centred { inst x y } {
  set master [$inst getMaster]
  $inst setLocation [expr { int($x - [$master getWidth] / 2) }] [expr { int($y - [$master getHeight] / 2) }]
  $inst setPlacementStatus PLACED
}

# A buffer of MASTER named NAME, driven from the net INPUT and placed about
# (X, Y). Its output net is named after it with _net added: a net named like
# an instance makes SPEF nodes (net:N) read as instance pins, and Verilator
# refuses the netlist.
proc add_buffer { master name input x y } {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_centred $buffer $x $y
  return $buffer
}

proc output_net { buffer } {
  return [[$buffer findITerm Y] getNet]
}

proc move_loads { iterms net } {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

# A buffer of MASTER goes between ITERM and the net that drove it.
proc insert_ahead { iterm master name x y } {
  set buffer [add_buffer $master $name [$iterm getNet] $x $y]
  move_loads [list $iterm] [output_net $buffer]
  return $buffer
}

# GEOMETRY
set root [$block findNet [lindex $::partition_clock_pins 0 2]]
set port [lindex [$root getBTerms] 0]
if { $port == "" || $port == "NULL" } {
  error "partition clock: net [$root getName] has no port"
}
set port_box [$port getBBox]
set port_x [expr { ([$port_box xMin] + [$port_box xMax]) / 2 }]
set core [$block getCoreArea]
set row_bottom ""
set pins {}
foreach entry $::partition_clock_pins {
  lassign $entry inst_name pin net_name
  if { $net_name ne [$root getName] } {
    error "partition clock: $inst_name/$pin was on $net_name, not [$root getName]"
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set box [$iterm getBBox]
  set bottom [[$inst getBBox] yMin]
  if { $row_bottom eq "" || $bottom < $row_bottom } {
    set row_bottom $bottom
  }
  lappend pins [list $inst $iterm [expr { ([$box xMin] + [$box xMax]) / 2 }] [partition_clock_latency $inst $pin]]
}
set pins [lsort -integer -index 2 $pins]

# A far clock gate whose registers lie apart is cloned, one gate for each
# cluster of its registers within FAR_GATE_REACH um, and each gate goes to the
# centre of its cluster. In r5's trial the placer left two of the return
# path's gates up to 136 um east of their registers, and in r6's the return
# registers of one bank spread over 100 um of the north channel, with up to
# 283 ps of clock slew behind the gate's one buffer.
set reach [expr { 20 * $dbu }]
if { [info exists ::env(FAR_GATE_REACH)] } {
  set reach [expr { int($::env(FAR_GATE_REACH) * $dbu) }]
}
# Leader clustering: each point, taken west to east, joins the first cluster
# whose centre lies within REACH, or starts one. A point is {item x y}.
proc clusters_within { points reach } {
  set clusters {}
  foreach point [lsort -integer -index 1 $points] {
    lassign $point item x y
    set home -1
    set index 0
    foreach cluster $clusters {
      lassign $cluster members sum_x sum_y
      set count [llength $members]
      if { abs($sum_x / $count - $x) + abs($sum_y / $count - $y) <= $reach } {
        set home $index
        break
      }
      incr index
    }
    if { $home < 0 } {
      lappend clusters [list [list $item] $x $y]
    } else {
      lassign [lindex $clusters $home] members sum_x sum_y
      lset clusters $home [list [concat $members [list $item]] [expr { $sum_x + $x }] [expr { $sum_y + $y }]]
    }
  }
  return $clusters
}

proc load_clusters { gate reach } {
  set gated [[$gate findITerm GCLK] getNet]
  if { $gated == "NULL" } {
    return {}
  }
  set loads {}
  foreach load [$gated getITerms] {
    if { [$load isInputSignal] } {
      set box [[$load getInst] getBBox]
      lappend loads [list $load [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    }
  }
  return [clusters_within $loads $reach]
}

set far_sinks {}
set clones 0
foreach entry $::far_clock_sinks {
  lassign $entry inst_name pin net_name
  if { $net_name ne [$root getName] } {
    error "partition clock: far sink $inst_name/$pin was on $net_name, not [$root getName]"
  }
  set inst [$block findInst $inst_name]
  set clusters {}
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set clusters [load_clusters $inst $reach]
  }
  if { ![llength $clusters] } {
    set box [$inst getBBox]
    lappend far_sinks [list [$inst findITerm $pin] [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    continue
  }
  set first 1
  foreach cluster $clusters {
    lassign $cluster members sum_x sum_y
    set x [expr { $sum_x / [llength $members] }]
    set y [expr { $sum_y / [llength $members] }]
    if { $first } {
      set gate $inst
      set first 0
    } else {
      set gate [odb::dbInst_create $block [$inst getMaster] ${inst_name}_clone_$clones]
      # The gate's clock pin stays free until its group's driver takes it.
      foreach name { ENA SE } {
        [$gate findITerm $name] connect [[$inst findITerm $name] getNet]
      }
      set gated [odb::dbNet_create $block ${inst_name}_clone_${clones}_net]
      $gated setSigType CLOCK
      [$gate findITerm GCLK] connect $gated
      move_loads $members $gated
      incr clones
    }
    place_centred $gate $x $y
    lappend far_sinks [list [$gate findITerm $pin] $x $y]
  }
}
puts "partition clock: $clones far clock gates cloned"

# Far clock sinks are grouped by spine segment and by half of the die, and
# each group gets a driver at its centre.
set spacing [expr { 80 * $dbu }]
if { [info exists ::env(PARTITION_CLOCK_SPACING)] } {
  set spacing [expr { int($::env(PARTITION_CLOCK_SPACING) * $dbu) }]
}
set first_x [expr { $port_x + 2 * $dbu }]
set die [$block getDieArea]
set middle_y [expr { ([$die yMin] + [$die yMax]) / 2 }]
set far_groups [dict create]
foreach sink $far_sinks {
  lassign $sink iterm x y
  set key [list [expr { max(0, ($x - $first_x) / $spacing) }] [expr { $y >= $middle_y }]]
  dict lappend far_groups $key $sink
}
set spine_y [expr { ([$core yMin] + $row_bottom) / 2 }]
set tap_y [expr { $row_bottom - 2 * $dbu }]
set last_x [lindex $pins end 2]
set far {}
dict for { key sinks } $far_groups {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  set x [expr { $sum_x / [llength $sinks] }]
  lappend far [list $sinks $x [expr { $sum_y / [llength $sinks] }]]
  set last_x [expr { max($last_x, $x) }]
}

# SPINE AND TAPS
set spine {}
set driver_net $root
for { set x $first_x } { [llength $spine] == 0 || $x <= $last_x } { incr x $spacing } {
  set buffer [add_buffer $masters(spine) partition_clock_spine_[llength $spine] $driver_net $x $spine_y]
  lappend spine [list $buffer $x]
  set driver_net [output_net $buffer]
}
set taps {}
foreach entry $pins {
  lassign $entry inst iterm x latency
  set index [expr { min([llength $spine] - 1, max(0, ($x - $first_x) / $spacing)) }]
  set tap [add_buffer $masters(tap) partition_clock_tap_[$inst getName] [output_net [lindex $spine $index 0]] $x $tap_y]
  $iterm connect [output_net $tap]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  lappend taps [list $pin_name $tap $x $latency [list $pin_name]]
}
# A far group's tap stands under the channel between partitions nearest to
# the group, and repeaters climb that channel to the group's driver: in a
# trial without them, a tap wired straight to a group in the north channel
# crossed a bank and left 707 ps of clock slew at its registers.
set columns {}
set boxes [lsort -integer -index 0 [lmap entry $pins { list [[[lindex $entry 0] getBBox] xMin] [[[lindex $entry 0] getBBox] xMax] }]]
set west [$core xMin]
foreach box $boxes {
  lappend columns [expr { ($west + [lindex $box 0]) / 2 }]
  set west [lindex $box 1]
}
lappend columns [expr { ($west + [$core xMax]) / 2 }]
set climb [expr { 60 * $dbu }]
set group 0
set gated_buffers 0
foreach entry $far {
  lassign $entry sinks x y
  set column [lindex $columns 0]
  foreach candidate $columns {
    if { abs($candidate - $x) < abs($column - $x) } {
      set column $candidate
    }
  }
  set index [expr { min([llength $spine] - 1, max(0, ($column - $first_x) / $spacing)) }]
  set tap [add_buffer $masters(tap) partition_clock_far_tap_$group [output_net [lindex $spine $index 0]] $column $tap_y]
  set net [output_net $tap]
  set level $tap_y
  set step 0
  while { $y - $level > $climb } {
    set level [expr { $level + $climb }]
    set repeater [add_buffer $masters(spine) partition_clock_far_${group}_climb_$step $net $column $level]
    set net [output_net $repeater]
    incr step
  }
  set driver [add_buffer $masters(spine) partition_clock_far_$group $net $x $y]
  set output [output_net $driver]
  foreach sink $sinks {
    [lindex $sink 0] connect $output
  }
  # The tree builder never reached a held-back clock gate, so its registers
  # hang on the gate itself; one ICGx1 left 706 ps of slew on registers in
  # the north channel. Each such gate drives a buffer at its registers' centre.
  foreach sink $sinks {
    set gate [[lindex $sink 0] getInst]
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    if { $gated == "NULL" } {
      continue
    }
    set loads {}
    set sum_x 0
    set sum_y 0
    foreach load [$gated getITerms] {
      if { [$load isInputSignal] } {
        lappend loads $load
        set box [[$load getInst] getBBox]
        incr sum_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        incr sum_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
    }
    if { ![llength $loads] } {
      continue
    }
    set buffer [add_buffer $masters(tap) partition_clock_far_gate_$gated_buffers $gated \
      [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]]
    move_loads $loads [output_net $buffer]
    incr gated_buffers
  }
  # Registers on the driver itself pass two buffers at the centre of each
  # cluster of them, as gated registers pass their gate and its buffer. In r6
  # they came 80 ps ahead of the gated registers of their group.
  set direct {}
  foreach sink $sinks {
    if { ![string match ICG* [[[[lindex $sink 0] getInst] getMaster] getName]] } {
      lappend direct $sink
    }
  }
  set index 0
  foreach cluster [clusters_within $direct $reach] {
    lassign $cluster members sum_x sum_y
    set direct_x [expr { $sum_x / [llength $members] }]
    set direct_y [expr { $sum_y / [llength $members] }]
    set first [add_buffer $masters(delay) partition_clock_far_${group}_direct_${index}_0 $output $direct_x $direct_y]
    set second [add_buffer $masters(tap) partition_clock_far_${group}_direct_${index}_1 [output_net $first] $direct_x $direct_y]
    move_loads $members [output_net $second]
    incr index
  }
  set registers [registers_below $output]
  puts [format "partition clock: far group %d, %d sinks and %d registers about (%.1f, %.1f) um" \
    $group [llength $sinks] [llength $registers] [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
  if { [llength $registers] } {
    lappend taps [list "far group $group" $tap $column 0.0 $registers]
  }
  incr group
}
puts "partition clock: [llength $spine] spine buffers, [llength $taps] taps, $gated_buffers buffers behind far clock gates"

# BALANCE
# First the pins are matched to the latest of them, one delay buffer ahead of
# a tap a pass. Then the common offset (the mean over the pins) is taken up
# ahead of the trunk, or, when the pins come late, ahead of the top's own tree.
# Matching and offset run apart, since one buffer is about 26 ps at SS and a
# step of either undid the other in a trial that ran them together.
set trunk_head [lindex $spine 0 0]
set domain [registers_below $root]
set delay_estimate 20.0
set last_delay ""
set inserted 0
proc partition_clock_early { taps domain } {
  estimate_parasitics -placement
  set mean [mean_arrival $domain]
  set early {}
  foreach entry $taps {
    lassign $entry label tap x latency arrival_pins
    lappend early [expr { $mean - $latency - [mean_arrival $arrival_pins] }]
  }
  return [list $mean $early]
}
set passes 0
foreach phase { match offset } {
  for { set pass 0 } { $pass < 24 } { incr pass } {
    incr passes
    lassign [partition_clock_early $taps $domain] mean early
    if { $last_delay ne "" } {
      set delay_estimate [buffer_delay $last_delay]
    }
    puts [format "partition clock: %s pass %d, register mean %.1f ps, delay buffer %.1f ps, pins early by %s ps" \
      $phase $pass $mean $delay_estimate [join [lmap value $early { format %.1f $value }] " "]]
    if { $phase eq "match" } {
      # The reference is the pin that came latest in the first pass, which
      # gets no buffer; against the latest of each pass, one buffer at a time
      # pushed a pin past the others, and the whole set crept later in a trial.
      if { $pass == 0 } {
        set reference [lsearch -exact -real $early [tcl::mathfunc::min {*}$early]]
      }
      set latest [lindex $early $reference]
      set changed 0
      foreach entry $taps excess $early {
        lassign $entry label tap x latency arrival_pins
        if { $excess - $latest > $delay_estimate / 2.0 } {
          set buffer [insert_ahead [$tap findITerm A] $masters(delay) partition_clock_delay_$inserted $x [expr { $tap_y - $dbu }]]
          set last_delay [$buffer getName]
          incr inserted
          incr changed
        }
      }
      if { !$changed } {
        break
      }
      continue
    }
    set offset [expr { [tcl::mathop::+ {*}$early] / [llength $early] }]
    if { $offset > $delay_estimate / 2.0 } {
      set buffer [insert_ahead [$trunk_head findITerm A] $masters(delay) partition_clock_delay_$inserted [lindex $spine 0 1] $spine_y]
      set trunk_head $buffer
    } elseif { $offset < -$delay_estimate / 2.0 } {
      # The top's own tree waits for the partitions.
      set loads {}
      foreach iterm [$root getITerms] {
        if { [$iterm isInputSignal] && [$iterm getInst] != $trunk_head } {
          lappend loads $iterm
        }
      }
      set buffer [add_buffer $masters(delay) partition_clock_tree_delay_$inserted $root \
        [expr { $port_x + 4 * $dbu }] [expr { $spine_y + 2 * $dbu }]]
      move_loads $loads [output_net $buffer]
    } else {
      break
    }
    set last_delay [$buffer getName]
    incr inserted
  }
}
global_connect
detailed_placement
estimate_parasitics -placement
set mean [mean_arrival $domain]
foreach entry $taps {
  lassign $entry label tap x latency arrival_pins
  set arrival [mean_arrival $arrival_pins]
  puts [format "partition clock: %s at %.1f ps, registers at %.1f ps with %.1f ps inside, against the top's register mean of %.1f ps" \
    $label $arrival [expr { $arrival + $latency }] $latency $mean]
}
puts "partition clock: $inserted delay buffers in $passes passes"
