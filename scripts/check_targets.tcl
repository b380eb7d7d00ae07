cd [file dirname [file dirname [file normalize [info script]]]]

proc setting { name { default "" } } {
  if { [info exists ::env($name)] && [string trim $::env($name)] ne "" } {
    return [string trim $::env($name)]
  }
  return $default
}

# SETTINGS
set level [setting TARGETS_LEVEL]
if { $level ni {ptc_bank ptc_miss ptc_top} } {
  puts stderr "targets: TARGETS_LEVEL must be ptc_bank, ptc_miss or ptc_top"
  exit 2
}
set revision [setting TARGETS_REVISION base]
if { $revision ni {base quota} } {
  puts stderr "targets: TARGETS_REVISION must be base or quota"
  exit 2
}
set configuration [expr { $revision eq "base" ? $level : "${level}_$revision" }]

# The default database is the one in the [files] table of the level's
# sign-off configuration, after the ECO stage where the level has one.
set database [setting TARGETS_DATABASE]
if { $database eq "" } {
  set stream [open signoff/$configuration.toml]
  set text [read $stream]
  close $stream
  if { ![regexp {\[files\][^\[]*\nodb\s*=\s*"([^"]+)"} $text -> database] } {
    puts stderr "targets: no odb in the \[files\] table of signoff/$configuration.toml"
    exit 2
  }
}
set report_file [setting TARGETS_REPORT build/targets/$configuration.txt]
set skipped [setting TARGETS_SKIP]
foreach id $skipped {
  if { $id ni {slvt utilization outline pins channels layers} } {
    puts stderr "targets: TARGETS_SKIP names no check $id"
    exit 2
  }
}

# LIMITS
set slvt_max 28
set utilization_max [setting TARGETS_UTILIZATION_MAX [dict get {ptc_bank 55 ptc_miss 53 ptc_top {}} $level]]
set ratio_min 1.6
set ratio_max 2.4
set corner_max 20
set channel_max 12

# REPORT LINES
set lines {}
set tally [dict create PASS 0 FAIL 0 N/A 0 SKIP 0 INFO 0]

proc report { verdict id title figure { limit "" } } {
  global lines tally
  set line [string trimright [format "%-4s  %-12s %-26s %-62s %s" $verdict $id $title $figure $limit]]
  puts $line
  lappend lines $line
  dict incr tally $verdict
}

proc verdict { pass } {
  return [expr { $pass ? "PASS" : "FAIL" }]
}

# A check that stops on an error is reported as not measured, which fails.
proc check { id body } {
  global skipped
  if { $id in $skipped } {
    report SKIP $id "skipped on request" "TARGETS_SKIP holds $id, so this target is not measured"
    return
  }
  if { [catch { uplevel #0 $body } message] } {
    report FAIL $id "not measured" $message
  }
}

proc finish { } {
  global lines tally report_file
  set summary "[dict get $tally PASS] pass, [dict get $tally FAIL] fail, [dict get $tally N/A] not applicable,\
    [dict get $tally SKIP] skipped"
  puts $summary
  lappend lines $summary
  file mkdir [file dirname $report_file]
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  close $stream
  exit [expr { [dict get $tally FAIL] > 0 ? 1 : 0 }]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc square_microns { area } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr { double($area) / $dbu / $dbu }]
}

# DATABASE
puts "Targets of $level in $database"
lappend lines "Targets of $level in $database"
if { ![file exists $database] } {
  report FAIL database "Database" "not found: $database"
  finish
}
if { [catch { read_db $database } message] } {
  report FAIL database "Database" "unreadable: $message"
  finish
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
if { [$block getName] ne $level } {
  report FAIL database "Database" "holds [$block getName], not $level"
  finish
}
set die [$block getDieArea]
set core [$block getCoreArea]

# CELL GROUPS
# The kit's LEF classes the DECAP cells as spacers, so they count as fill.
set macros {}
set logic {}
set taps {}
set fill {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { [$master isBlock] } {
    lappend macros $inst
  } elseif { $type eq "CORE_SPACER" } {
    lappend fill $inst
  } elseif { $type eq "CORE_WELLTAP" } {
    lappend taps $inst
  } elseif { $type in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    lappend logic $inst
  } else {
    lappend unknown "[$inst getName] ($type)"
  }
}

proc count_slvt { insts } {
  set count 0
  foreach inst $insts {
    if { [string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
      incr count
    }
  }
  return $count
}

proc cell_area { insts } {
  set area 0
  foreach inst $insts {
    set master [$inst getMaster]
    incr area [expr { wide([$master getWidth]) * [$master getHeight] }]
  }
  return $area
}

# SLVT SHARE
check slvt {
  if { [llength $unknown] > 0 } {
    error "[llength $unknown] instances of unexpected class, first [lindex $unknown 0]"
  }
  if { [llength $logic] == 0 } {
    error "no logic cells"
  }
  set slvt [count_slvt $logic]
  set share [expr { 100.0 * $slvt / [llength $logic] }]
  report [verdict [expr { $share <= $slvt_max }]] slvt "SLVT share" \
    [format "%.1f%% (%d of %d cells, tap and fill cells left out)" $share $slvt [llength $logic]] \
    "at most $slvt_max%"
  set all [concat $logic $taps $fill]
  set slvt_all [count_slvt $all]
  report INFO slvt "SLVT share, all cells" \
    [format "%.1f%% (%d of %d with %d tap and %d fill cells)" \
      [expr { 100.0 * $slvt_all / [llength $all] }] $slvt_all [llength $all] [llength $taps] [llength $fill]]
}

# UTILIZATION
# Macro area is each macro's placed box within the core. Halos are left
# in the free area, since the specification subtracts the macros alone.
check utilization {
  if { [llength $unknown] > 0 } {
    error "[llength $unknown] instances of unexpected class, first [lindex $unknown 0]"
  }
  set core_area [expr { wide([$core dx]) * [$core dy] }]
  set macro_area 0
  foreach inst $macros {
    set box [$inst getBBox]
    set dx [expr { min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]) }]
    set dy [expr { min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]) }]
    if { $dx > 0 && $dy > 0 } {
      incr macro_area [expr { wide($dx) * $dy }]
    }
  }
  set used [cell_area [concat $logic $taps]]
  set utilization [expr { 100.0 * $used / ($core_area - $macro_area) }]
  set figure [format "%.1f%% (%.1f um2 of cells and taps in %.1f um2)" $utilization \
    [square_microns $used] [square_microns [expr { $core_area - $macro_area }]]]
  if { $utilization_max eq "" } {
    report N/A utilization "Utilization" $figure "none, the specification sets it for the partitions only"
  } else {
    report [verdict [expr { $utilization <= $utilization_max }]] utilization "Utilization" $figure \
      "at most $utilization_max%"
  }
  report INFO utilization "Core less macros" [format "%.1f um2 core less %.1f um2 of macro boxes, halos not subtracted" \
    [square_microns $core_area] [square_microns $macro_area]]
  report INFO utilization "Utilization with macros" \
    [format "%.1f%% (cells, taps and macros over the core, fill left out)" \
      [expr { 100.0 * ($used + $macro_area) / $core_area }]]
}

# OUTLINE
check outline {
  set polygon [$block getDieAreaPolygon]
  set corners [expr { [[$polygon getPoints] size] - 1 }]
  set rectangle [expr { [$polygon isRect] && $corners == 4 }]
  set width [microns [$die dx]]
  set height [microns [$die dy]]
  set ratio [expr { $width / $height }]
  set shape [expr { $rectangle ? "rectangle" : "polygon of $corners corners" }]
  set figure [format "%s %.3f x %.3f um, ratio %.2f" $shape $width $height $ratio]
  if { $level eq "ptc_top" } {
    set pass [expr { $rectangle && $width > $height && $ratio >= $ratio_min && $ratio <= $ratio_max }]
    report [verdict $pass] outline "Outline" $figure "rectangle, long side east-west, ratio $ratio_min to $ratio_max"
  } else {
    report [verdict $rectangle] outline "Outline" $figure "rectangle"
  }
}

# PIN SIDES
# The top's sides are the specification's. A partition's come from its
# floorplan check settings, so both checks judge the same rules.
proc pin_sides { port } {
  global die
  set sides {}
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      if { [$box xMin] == [$die xMin] } { lappend sides west }
      if { [$box xMax] == [$die xMax] } { lappend sides east }
      if { [$box yMin] == [$die yMin] } { lappend sides south }
      if { [$box yMax] == [$die yMax] } { lappend sides north }
      if { [$box xMin] > [$die xMin] && [$box xMax] < [$die xMax] &&
           [$box yMin] > [$die yMin] && [$box yMax] < [$die yMax] } {
        lappend sides inside
      }
    }
  }
  return [lsort -unique $sides]
}

proc side_text { sides } {
  if { [llength $sides] == 0 } {
    return "no pin"
  }
  return [join [lmap side $sides { expr { $side eq "inside" ? "inside the die" : "$side edge" } }] " and "]
}

proc corner_distance { port } {
  global die
  set distance 0.0
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      set dx [microns [expr { ([$box xMin] + [$box xMax]) / 2 - [$die xMin] }]]
      set dy [microns [expr { ([$box yMin] + [$box yMax]) / 2 - [$die yMin] }]]
      set distance [expr { max($distance, hypot($dx, $dy)) }]
    }
  }
  return $distance
}

check pins {
  if { $level eq "ptc_top" } {
    set rules {lk0_*:west lk1_*:west rs0_*:west rs1_*:west axi_*:south clk:corner aclk:corner
               scan_*:edge rst_n:edge aresetn:edge}
    set source "the specification"
  } else {
    set stream [open flow/$level/config.mk]
    set text [string map [list "\\\n" " "] [read $stream]]
    close $stream
    if { ![regexp -line {^export CHECK_PIN_SIDES\s*=\s*(.*)$} $text -> rules] || [string first {$} $rules] >= 0 } {
      error "no plain CHECK_PIN_SIDES in flow/$level/config.mk"
    }
    set source "CHECK_PIN_SIDES"
  }

  set ports [lsort -command { apply { { a b } { string compare [$a getName] [$b getName] } } } [$block getBTerms]]
  set groups [dict create]
  set unruled {}
  foreach port $ports {
    if { [$port getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$port getName]
    set wanted ""
    foreach rule $rules {
      lassign [split $rule :] pattern side
      if { [string match $pattern $name] } {
        set wanted $side
        dict lappend groups $side $port
        break
      }
    }
    if { $wanted eq "" } {
      lappend unruled $name
    }
  }
  if { $level eq "ptc_top" } {
    foreach rule $rules {
      set pattern [lindex [split $rule :] 0]
      if { [llength [lsearch -all -inline -glob [lmap port $ports { $port getName }] $pattern]] == 0 } {
        report FAIL pins "Pins $pattern" "no port matches" "a port of the specification"
      }
    }
  }

  set rule_sides {}
  foreach rule $rules {
    set side [lindex [split $rule :] 1]
    if { $side ni $rule_sides } {
      lappend rule_sides $side
    }
  }
  foreach side $rule_sides {
    if { ![dict exists $groups $side] } {
      report FAIL pins "Pins $side" "no port has this rule" "$side ($source)"
      continue
    }
    set members [dict get $groups $side]
    if { $side eq "corner" } {
      foreach port $members {
        set sides [pin_sides $port]
        set distance [corner_distance $port]
        set on_edge [expr { "south" in $sides || "west" in $sides }]
        report [verdict [expr { $on_edge && $distance <= $corner_max }]] pins "Pin [$port getName]" \
          [format "%s, %.3f um from the southwest corner" [side_text $sides] $distance] \
          "south or west edge, within $corner_max um of the southwest corner"
      }
      continue
    }
    set patterns {}
    foreach rule $rules {
      lassign [split $rule :] pattern rule_side
      if { $rule_side eq $side } {
        lappend patterns $pattern
      }
    }
    set misplaced {}
    foreach port $members {
      set sides [pin_sides $port]
      if { $side eq "edge" } {
        set placed [expr { [llength $sides] > 0 && "inside" ni $sides }]
      } else {
        set placed [expr { $side in $sides }]
      }
      if { !$placed } {
        lappend misplaced "[$port getName] ([side_text $sides])"
      }
    }
    set title [expr { $side eq "edge" ? "Pins on an edge" : "Pins $side" }]
    set limit [expr { $side eq "edge" ? "on a die edge" : "$side edge" }]
    if { [llength $misplaced] == 0 } {
      set figure "[llength $members] ports ([join $patterns {, }]), all placed"
    } else {
      set figure "[llength $misplaced] of [llength $members] misplaced: [join [lrange $misplaced 0 2] {, }]"
    }
    report [verdict [expr { [llength $misplaced] == 0 }]] pins $title $figure "$limit ($source)"
  }
  if { [llength $unruled] > 0 } {
    report FAIL pins "Pins without a rule" "[llength $unruled] ports: [join [lrange $unruled 0 4] {, }]" \
      "a side for every port ($source)"
  }
}

# CHANNELS
# Channels are measured to the core edge. The die edge lies 1.08 um
# further out and is printed beside it.
check channels {
  if { $level ne "ptc_top" } {
    report N/A channels "Channels" "no partitions at this level" "top only"
  } else {
    set partitions {}
    foreach inst $macros {
      if { [[$inst getMaster] getName] in {ptc_bank ptc_miss} } {
        lappend partitions $inst
      }
    }
    set masters [lsort [lmap inst $partitions { [$inst getMaster] getName }]]
    if { $masters ne {ptc_bank ptc_bank ptc_bank ptc_bank ptc_miss} } {
      error "found partitions [join $masters {, }], wanted four ptc_bank and one ptc_miss"
    }
    set partitions [lsort -command { apply { { a b } {
      expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] } } } } $partitions]

    set row_bottom [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
    set row_top [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
    report [verdict [expr { $row_bottom < $row_top }]] channels "Partition row" \
      [join [lmap inst $partitions { $inst getName }] {, }] "one row, west to east"

    foreach west [lrange $partitions 0 end-1] east [lrange $partitions 1 end] {
      set gap [microns [expr { [[$east getBBox] xMin] - [[$west getBBox] xMax] }]]
      report [verdict [expr { $gap >= 0 && $gap <= $channel_max }]] channels \
        "Gap [$west getName] to [$east getName]" [format "%.3f um" $gap] "at most $channel_max um"
    }

    foreach side {north south} {
      set widest ""
      set width -1
      foreach inst $partitions {
        set box [$inst getBBox]
        if { $side eq "north" } {
          set channel [expr { [$core yMax] - [$box yMax] }]
          set to_die [expr { [$die yMax] - [$box yMax] }]
        } else {
          set channel [expr { [$box yMin] - [$core yMin] }]
          set to_die [expr { [$box yMin] - [$die yMin] }]
        }
        if { $to_die > $width } {
          set width $to_die
          set core_width $channel
          set widest [$inst getName]
        }
      }
      report [verdict [expr { $width >= 0 && [microns $width] <= $channel_max }]] channels \
        "Channel $side" [format "%.3f um at %s (%.3f um to the core edge)" [microns $width] $widest \
        [microns $core_width]] "at most $channel_max um to the die edge"
    }
  }
}

# ROUTING LAYERS
# The highest layers come from the specification's limits for the level.
# A signal net with two or more pins and no routed wire leaves its layers
# unmeasured, so it fails the check.
proc wire_levels { wire } {
  set levels {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while { [set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $opcode == $odb::dbWireDecoder_VIA } {
      lappend levels [[[$decoder getVia] getTopLayer] getRoutingLevel]
    } elseif { $opcode == $odb::dbWireDecoder_TECH_VIA } {
      lappend levels [[[$decoder getTechVia] getTopLayer] getRoutingLevel]
    }
    set layer [$decoder getLayer]
    if { $layer ne "NULL" && $layer ne "" } {
      lappend levels [$layer getRoutingLevel]
    }
  }
  return [lsort -unique -integer $levels]
}

proc box_level { box } {
  if { [$box isVia] } {
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    return [[$via getTopLayer] getRoutingLevel]
  }
  return [[$box getTechLayer] getRoutingLevel]
}

check layers {
  set stream [open signoff/$level.limits.toml]
  set limits [read $stream]
  close $stream
  if { ![regexp {\[routing\][^\[]*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
       ![regexp {\[routing\][^\[]*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer] } {
    error "no routing layers in signoff/$level.limits.toml"
  }
  set signal_level [[$tech findLayer $top_layer] getRoutingLevel]
  set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
  set names [dict create]
  foreach layer [$tech getLayers] {
    if { [$layer getType] eq "ROUTING" } {
      dict set names [$layer getRoutingLevel] [$layer getName]
    }
  }

  set routed 0
  set unrouted {}
  set signal_above {}
  set supply_above {}
  foreach net [$block getNets] {
    set supply [expr { [$net getSigType] in {POWER GROUND} }]
    set limit [expr { $supply ? $supply_level : $signal_level }]
    set levels {}
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      incr routed
      set levels [wire_levels $wire]
    } elseif { !$supply && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
      lappend unrouted [$net getName]
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        lappend levels [box_level $box]
      }
    }
    foreach port [$net getBTerms] {
      foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
          lappend levels [[$box getTechLayer] getRoutingLevel]
        }
      }
    }
    set highest [tcl::mathfunc::max 0 {*}$levels]
    if { $highest > $limit } {
      set entry "[$net getName] on [dict get $names $highest]"
      if { $supply } {
        lappend supply_above $entry
      } else {
        lappend signal_above $entry
      }
    }
  }

  if { $routed == 0 } {
    report FAIL layers "Signal wires" "not measured, the database has no routed wire" "up to $top_layer"
  } else {
    set figure [expr { [llength $signal_above] == 0 ? "$routed routed nets, none above $top_layer" :
      "[llength $signal_above] of $routed routed nets above $top_layer, first [lindex $signal_above 0]" }]
    report [verdict [expr { [llength $signal_above] == 0 }]] layers "Signal wires" $figure "up to $top_layer"
    report [verdict [expr { [llength $unrouted] == 0 }]] layers "Unrouted signal nets" \
      "[llength $unrouted][expr { [llength $unrouted] > 0 ? ", first [lindex $unrouted 0]" : "" }]" \
      "none, so every layer is measured"
  }
  set figure [expr { [llength $supply_above] == 0 ? "none above $top_supply_layer" :
    "[llength $supply_above] nets above $top_supply_layer, first [lindex $supply_above 0]" }]
  report [verdict [expr { [llength $supply_above] == 0 }]] layers "Supply wires" $figure "up to $top_supply_layer"
}

finish
