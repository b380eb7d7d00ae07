set started [clock seconds]

# OPTIONS
set usage "usage: scripts/flat_timing slow|fast \[-mode func|shift\] \[-revision base|quota\] \[-no_parasitics\]\
\[-top_netlist FILE\]\
\[-bank_netlist FILE\] \[-miss_netlist FILE\] \[-top_spef FILE\] \[-bank_spef FILE\] \[-miss_spef FILE\]\
\[-insertion_limit PS\] \[-skew_limit PS\] \[-out DIR\]"
set arguments [expr { [info exists ::env(FLAT_ARGS)] ? $::env(FLAT_ARGS) : "" }]
set corner [lindex $arguments 0]
if { $corner ni {slow fast} } {
  error $usage
}

set revision base
set mode func
set netlists [dict create top "" bank "" miss ""]
set spefs [dict create top "" bank "" miss ""]
set parasitics 1
set insertion_limit 595.0
set skew_limit 100.0
set out_dir ""

set rest [lrange $arguments 1 end]
while { [llength $rest] } {
  set rest [lassign $rest option]
  if { $option eq "-no_parasitics" } {
    set parasitics 0
    continue
  }
  if { ![llength $rest] } {
    error "flat timing: $option needs a value\n$usage"
  }
  set rest [lassign $rest value]
  switch -- $option {
    -top_netlist - -bank_netlist - -miss_netlist {
      dict set netlists [string range $option 1 end-8] $value
    }
    -top_spef - -bank_spef - -miss_spef {
      dict set spefs [string range $option 1 end-5] $value
    }
    -insertion_limit - -skew_limit {
      if { ![string is double -strict $value] } {
        error "flat timing: $option takes a number of ps, not '$value'"
      }
      set [string range $option 1 end] $value
    }
    -mode {
      if { $value ni {func shift} } {
        error "flat timing: -mode takes func or shift, not '$value'"
      }
      set mode $value
    }
    -revision {
      if { $value ni {base quota} } {
        error "flat timing: -revision takes base or quota, not '$value'"
      }
      set revision $value
    }
    -out {
      set out_dir $value
    }
    default {
      error "flat timing: unknown option $option\n$usage"
    }
  }
}

# FINAL DATABASES
# Each level is read from the folder of the database that its sign-off
# configuration names, after the ECO stage where the level has one. The final
# drop's constraints are the patched copies from make eco-quota.
set suffix [expr { $revision eq "base" ? "" : "_$revision" }]
foreach level {top bank miss} {
  set config signoff/ptc_$level$suffix.toml
  set stream [open $config]
  set text [read $stream]
  close $stream
  if { ![regexp {\[files\][^\[]*\nodb\s*=\s*"([^"]+)/6_final\.odb"} $text -> folder] } {
    error "flat timing: no final database in the \[files\] table of $config"
  }
  if { [dict get $netlists $level] eq "" } {
    dict set netlists $level $folder/6_final.v
  }
  if { [dict get $spefs $level] eq "" } {
    dict set spefs $level $folder/6_final.spef
  }
}
set constraints [expr { $revision eq "base" ? "constraints" : "build/eco/quota/constraints" }]
if { $out_dir eq "" } {
  set out_dir [expr { $revision eq "base" ? "build/flat" : "build/flat/$revision" }]
}

# LIBERTY
# The kit ships the macros in one typical view, which every corner reads.
set flow_home [expr { [info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow" }]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set process [dict get {slow SS fast FF} $corner]
set macro_cells {fakeram_256x128 fakeregfile_128x64 fakeregfile_64x64}

suppress_msg 1212
foreach vt {L R SL} {
  foreach name [list \
      AO_${vt}VT_${process}_nldm_211120.lib.gz \
      INVBUF_${vt}VT_${process}_nldm_220122.lib.gz \
      OA_${vt}VT_${process}_nldm_211120.lib.gz \
      SEQ_${vt}VT_${process}_nldm_220123.lib \
      SIMPLE_${vt}VT_${process}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
foreach cell $macro_cells {
  read_liberty $lib_dir/$cell.lib
}

# NETLISTS
foreach level {bank miss top} {
  set file [dict get $netlists $level]
  if { ![file exists $file] } {
    error "flat timing: no netlist $file"
  }
  read_verilog $file
}
link_design ptc_top

# Partition links
set partitions {u_bank0 ptc_bank u_bank1 ptc_bank u_bank2 ptc_bank u_bank3 ptc_bank u_miss ptc_miss}
dict for {name module} $partitions {
  set inst [get_cells -quiet $name]
  if { $inst eq "" || [get_property $inst ref_name] ne $module || ![get_property $inst is_hierarchical] } {
    error "flat timing: $name is not linked to the netlist of $module"
  }
}

# Taps, fillers and decaps have no timing view. Any other cell without one would leave a hole in the paths.
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
  if { [get_property $inst is_hierarchical] || [$inst liberty_cell] ne "NULL" } {
    continue
  }
  set cell [get_property $inst ref_name]
  if { ![regexp {^(TAPCELL|FILLER|DECAP)} $cell] } {
    lappend black_boxes "[get_full_name $inst] ($cell)"
  }
}
if { [llength $black_boxes] } {
  error "flat timing: [llength $black_boxes] instances have no timing view: [join [lrange $black_boxes 0 9] {, }]"
}

# PARASITICS
# Every copy of the bank reads the bank's one SPEF. OpenSTA joins each partition net to its top net at
# the partition pin.
if { $parasitics } {
  dict for {level file} $spefs {
    if { ![file exists $file] } {
      error "flat timing: no parasitics for $level ($file). Only -no_parasitics runs without them, for development."
    }
  }
  read_spef [dict get $spefs top]
  foreach name {u_bank0 u_bank1 u_bank2 u_bank3} {
    read_spef -path $name [dict get $spefs bank]
  }
  read_spef -path u_miss [dict get $spefs miss]

  # Unannotated drivers are allowed only on nets without a load, such as unused macro outputs.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [split [sta::redirect_string_end] \n]
  set partial 0
  set missing {}
  set dangling 0
  foreach line $annotation {
    if { [regexp {^Found (\d+) partially unannotated drivers} $line -> partial] } {
      break
    }
    if { ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [sta::find_pin $name]
    if { $pin eq "NULL" } {
      error "flat timing: unannotated driver $name is not in the netlist"
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while { [$connected has_next] } {
      set other [$connected next]
      if { [$other is_load] && ([$other is_leaf] || [$other is_top_level_port]) } {
        incr loads
      }
    }
    $connected finish
    if { $loads } {
      lappend missing $name
    } else {
      incr dangling
    }
  }
  if { ![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]] } {
    error "flat timing: report_parasitic_annotation gave no count"
  }
  if { $partial || [llength $missing] } {
    error "flat timing: parasitics are incomplete, $partial drivers partly and [llength $missing] wholly without them\
      ([join [lrange $missing 0 9] {, }])"
  }
}

# CONSTRAINTS
# The SDC measures its port budgets from the built tree and sets every clock propagated.
set ::clock_tree_built 1
read_sdc $constraints/ptc_top.$mode.sdc

# At the top the clock crossings lie inside the view of u_miss, so the top SDC carries no bound for
# them. Flat timing applies the partition's own crossing exceptions, read from its SDC so they never
# drift apart.
set crossings {}
set section ""
set sdc [open $constraints/ptc_miss.$mode.sdc]
foreach line [split [read $sdc] \n] {
  if { [regexp {^# [A-Z0-9 ,:_-]+$} $line] } {
    set section $line
  } elseif { $section eq "# CLOCK DOMAIN CROSSINGS" && [regexp {^set_} $line] } {
    if { ![regexp {^set_(max_delay|false_path) .*-from \[get_clocks \w+\] -to \[get_clocks \w+\]$} $line] } {
      error "flat timing: crossing exception is not between two clocks: $line"
    }
    lappend crossings $line
  }
}
close $sdc
if { [llength $crossings] == 0 } {
  error "flat timing: no CLOCK DOMAIN CROSSINGS section in $constraints/ptc_miss.$mode.sdc"
}
foreach line $crossings {
  eval $line
}

# Units and clock sources
if { abs([sta::unit_scale time] - 1e-12) > 1e-15 } {
  error "flat timing: the SDC's time unit is not ps"
}
set domains {core_clk clk axi_clk aclk}
dict for {name port} $domains {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    error "flat timing: the SDC defines no clock $name"
  }
  if { [lmap source [get_property $clock sources] { get_full_name $source }] ne [list $port] } {
    error "flat timing: $name does not come from port $port alone"
  }
  if { ![get_property $clock is_propagated] } {
    error "flat timing: $name is not propagated"
  }
}

# The port budget script reads the same design and stops here.
if { [info exists ::flat_load_only] } {
  return
}

# SCAN HOPS
# In functional mode scan_en is held at 0, so every scan flop's mux passes D
# and nothing is captured from SI. In shift mode it is held at 1, so the mux
# passes SI and nothing is captured from D. Once every scan enable is seen at
# the mode's value, the input that the mux does not pass is not timed, so
# each path is timed in the one mode that uses it.
set scan_value [dict get {func 0 shift 1} $mode]
set scan_idle_pin [dict get {func SI shift D} $mode]
set scan_idle {}
set wrong {}
foreach si [get_pins -hierarchical */SI] {
  if { [get_property $si direction] ne "input" || [get_property $si is_hierarchical] } {
    continue
  }
  set inst [get_full_name [$si instance]]
  set se [get_pins -quiet $inst/SE]
  set idle [get_pins -quiet $inst/$scan_idle_pin]
  if { $se eq "" || $idle eq "" } {
    error "flat timing: $inst has an SI pin and no SE or $scan_idle_pin pin"
  }
  if { [sta::pin_sim_logic_value $se] ne $scan_value } {
    lappend wrong "$inst/SE ([sta::pin_sim_logic_value $se])"
  }
  lappend scan_idle $idle
}
if { ![llength $scan_idle] } {
  error "flat timing: no scan flop found"
}
if { [llength $wrong] } {
  error "flat timing: [llength $wrong] scan enables do not read $scan_value in $mode mode: [join [lrange $wrong 0 9] {, }]"
}
set_false_path -to $scan_idle

# OpenSTA passes no rising edge through a clock gate whose test enable is held
# at 1, so the shift run then leaves scan_en free. It stays at 1 for the whole
# shift, so it launches no path in this mode.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# SETUP AND HOLD
set report_lines {}
set checks {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  if { abs($worst) > 1e-6 } {
    error "flat timing: no constrained $check path"
  }
  set worst [expr { $worst * 1e12 }]
  set total [expr { [sta::total_negative_slack_cmd $side] * 1e12 }]
  set count [sta::endpoint_violation_count $side]
  dict set checks $check [list $worst $total $count]

  lappend report_lines "[string totitle $check]" ""
  lappend report_lines [format "  WNS %.1f ps, TNS %.1f ps, %d violating endpoints" $worst $total $count] ""
  lappend report_lines [format "  %9s  %-60s  %s" "Slack (ps)" Startpoint Endpoint]
  # Worst five paths
  set ends [find_timing_paths -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  foreach end [lrange $ends 0 4] {
    lappend report_lines [format "  %9.1f  %-60s  %s" [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  lappend report_lines ""
}

# CLOCK INSERTION AND SKEW
# The figure at a clock pin is the late arrival of its rising edge, less the clock's rising edge at
# the port. Skew is the spread of these late figures over a domain's registers. Macro clock pins are
# reported apart and kept out of the skew.
set groups {top u_bank0 u_bank1 u_bank2 u_bank3 u_miss}
proc group_of { name } {
  return [expr { [regexp {^(u_bank[0-3]|u_miss)/} $name -> level] ? $level : "top" }]
}
set sinks {}
set unclocked {}
set fallen [all_registers -clock_pins -fall_clock [dict keys $domains]]
if { [llength $fallen] } {
  error "flat timing: [llength $fallen] registers take a falling clock edge, which this measure does not cover"
}

# Clock pins
set macro_pins {}
foreach inst [get_cells -hierarchical -filter "ref_name=~fake*"] {
  if { [get_property $inst ref_name] in $macro_cells && ![get_property $inst is_hierarchical] } {
    foreach pin [get_pins -of_objects $inst] {
      if { [get_property $pin is_clock] } {
        lappend macro_pins $pin
      }
    }
  }
}
set register_pins {}
foreach pin [all_registers -clock_pins] {
  if { [get_property [$pin instance] ref_name] ni $macro_cells } {
    lappend register_pins $pin
  }
}

# Late arrivals by domain and level
foreach kind {register macro} pins [list $register_pins $macro_pins] {
  foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
    if { [llength $clocks] != 1 || [lindex $clocks 0] ni [dict keys $domains] } {
      lappend unclocked "$name ([expr { [llength $clocks] ? [join $clocks {, }] : {no clock} }])"
      continue
    }
    set clock [lindex $clocks 0]
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      lappend unclocked "$name (no arrival)"
      continue
    }
    set latency [expr { $arrival - [sta::time_sta_ui [[get_clocks $clock] time rise]] }]
    dict lappend sinks [list $kind $clock [group_of $name]] [list $latency $name]
  }
}
if { [llength $unclocked] } {
  error "flat timing: [llength $unclocked] clock pins have no single measurable clock: [join [lrange $unclocked 0 9] {, }]"
}
# A partition read as an empty module would only narrow the spread, so every level must hold registers.
foreach group $groups {
  if { ![dict exists $sinks [list register core_clk $group]] } {
    error "flat timing: $group has no register on core_clk"
  }
}

# Tables
lappend report_lines "Scan flops" ""
lappend report_lines "  [llength $scan_idle] $scan_idle_pin pins are not timed in $mode mode, where every scan enable reads $scan_value."
lappend report_lines "  The [dict get {func shift shift func} $mode] mode run times them." ""

lappend report_lines "Clock insertion and skew" ""
lappend report_lines "  Late (max) arrival of the rising edge at each clock pin, from the clock port, propagated."
lappend report_lines "  Skew is the largest less the smallest of these late arrivals over a domain's registers."
lappend report_lines "  The figures include the delay of the SDC's driving cell on each clock port."
dict for {clock port} $domains {
  set first 0.0
  set loads 0
  set connected [[get_property [get_clocks $clock] sources] connected_pin_iterator]
  while { [$connected has_next] } {
    set pin [$connected next]
    if { [$pin is_load] && [$pin is_leaf] } {
      set first [expr { max($first, [get_property $pin arrival_max_rise]) }]
      incr loads
    }
  }
  $connected finish
  lappend report_lines [format "  The rising edge of %s reaches the %d cell inputs on port %s by %.1f ps." \
    $clock $loads $port $first]
}
lappend report_lines ""
foreach kind {register macro} {
  set extremes {}
  lappend report_lines [format "  %-9s %-8s %6s %10s %10s  %s" Domain Group "[string totitle $kind]s" "Min (ps)" "Max (ps)" "Latest pin"]
  dict for {clock port} $domains {
    set all {}
    foreach group $groups {
      if { ![dict exists $sinks [list $kind $clock $group]] } {
        continue
      }
      set sorted [lsort -real -index 0 [dict get $sinks [list $kind $clock $group]]]
      lappend all {*}$sorted
      lappend report_lines [format "  %-9s %-8s %6d %10.1f %10.1f  %s" $clock $group [llength $sorted] \
        [lindex $sorted 0 0] [lindex $sorted end 0] [lindex $sorted end 1]]
    }
    if { ![llength $all] } {
      if { $kind eq "register" } {
        error "flat timing: no register is clocked by $clock"
      }
      continue
    }
    set all [lsort -real -index 0 $all]
    lassign [lindex $all 0] earliest earliest_pin
    lassign [lindex $all end] latest latest_pin
    dict set checks $kind $clock [list $earliest $latest [group_of $earliest_pin] [group_of $latest_pin]]
    lappend extremes [format "  %s %s, %d pins: latest %.1f ps at %s, earliest %.1f ps at %s, spread %.1f ps" \
      $clock ${kind}s [llength $all] $latest $latest_pin $earliest $earliest_pin [expr { $latest - $earliest }]]
  }
  lappend report_lines "" {*}$extremes ""
}

# PARTITION PINS
# A hierarchical pin has no slew of its own, so an input pin's slew is the
# worst at its partition's cells on the net. An output pin's slew is the worst
# at the cells outside its partition on the net, and its load is the whole
# net's capacitance, with the wires of every level. A pin that reaches no cell
# of its partition, or no load at the top, is left out.
set slew_limit 320.0
set scene [sta::cmd_scene]

# Slew at each cell input on a pin's net, inside its partition or outside it
proc load_slews { pin partition inside } {
  set slews {}
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    set name [get_full_name $other]
    if { [$other is_load] && [$other is_leaf] && [string match $partition/* $name] == $inside } {
      lappend slews [list [get_property $other slew_max] [get_full_name $pin] $name]
    }
  }
  $connected finish
  return $slews
}

set pin_rows {}
set slow_pins {}
set slow_loads {}
set unmeasured {}
foreach name [dict keys $partitions] {
  set inputs 0
  set outputs 0
  set worst_slew ""
  set worst_load_slew ""
  set largest_load ""
  foreach pin [get_pins $name/*] {
    set pin_name [get_full_name $pin]
    if { [get_property $pin direction] eq "input" } {
      set slew ""
      foreach load [load_slews $pin $name 1] {
        set value [lindex $load 0]
        if { ![string is double -strict $value] || abs($value) > 1e6 } {
          lappend unmeasured "[lindex $load 2] (slew $value)"
        } elseif { $slew eq "" || $value > [lindex $slew 0] } {
          set slew $load
        }
      }
      if { $slew eq "" } {
        continue
      }
      incr inputs
      if { [lindex $slew 0] > $slew_limit } {
        lappend slow_pins $slew
      }
      if { $worst_slew eq "" || [lindex $slew 0] > [lindex $worst_slew 0] } {
        set worst_slew $slew
      }
    } else {
      set net [$pin net]
      if { $net eq "NULL" } {
        continue
      }
      foreach load [load_slews $pin $name 0] {
        set value [lindex $load 0]
        if { ![string is double -strict $value] || abs($value) > 1e6 } {
          lappend unmeasured "[lindex $load 2] (slew $value)"
          continue
        }
        if { $value > $slew_limit } {
          lappend slow_loads $load
        }
        if { $worst_load_slew eq "" || $value > [lindex $worst_load_slew 0] } {
          set worst_load_slew $load
        }
      }
      set value [expr { [$net capacitance $scene max] * 1e15 }]
      if { ![string is double -strict $value] || $value > 1e6 } {
        lappend unmeasured "$pin_name (load $value fF)"
        continue
      }
      if { $value <= 0 } {
        continue
      }
      incr outputs
      if { $largest_load eq "" || $value > [lindex $largest_load 0] } {
        set largest_load [list $value $pin_name]
      }
    }
  }
  if { $worst_slew eq "" || [lindex $worst_slew 0] <= 0 } {
    error "flat timing: no slew measured at the input pins of $name"
  }
  if { $largest_load eq "" || $worst_load_slew eq "" } {
    error "flat timing: no load measured at the output pins of $name"
  }
  lappend pin_rows [list $name $inputs $worst_slew [llength [lsearch -all -glob -index 1 $slow_pins $name/*]] \
    $outputs $worst_load_slew [llength [lsearch -all -glob -index 1 $slow_loads $name/*]] $largest_load]
}
if { [llength $unmeasured] } {
  error "flat timing: [llength $unmeasured] partition pins have no measurable figure: [join [lrange $unmeasured 0 9] {, }]"
}

lappend report_lines "Partition pins" ""
lappend report_lines "  Slew at an input pin is the worst at its partition's own cells on the net, and slew at an output"
lappend report_lines "  pin the worst at the cells that it drives outside its partition. The load at an output pin is the"
lappend report_lines "  capacitance of its whole net. The kit's slew limit is [format %.0f $slew_limit] ps."
lappend report_lines ""
lappend report_lines [format "  %-9s %6s %10s %5s  %-30s %7s %10s %5s  %-30s %10s" Partition Inputs "Slew (ps)" Over \
  "Worst input pin" Outputs "Slew (ps)" Over "Worst output pin" "Load (fF)"]
foreach row $pin_rows {
  lassign $row name inputs worst_slew over outputs worst_load_slew load_over largest_load
  lappend report_lines [format "  %-9s %6d %10.1f %5d  %-30s %7d %10.1f %5d  %-30s %10.1f" $name $inputs \
    [lindex $worst_slew 0] $over [lindex $worst_slew 1] $outputs [lindex $worst_load_slew 0] $load_over \
    [lindex $worst_load_slew 1] [lindex $largest_load 0]]
}
lappend report_lines ""
foreach {kind list} [list input $slow_pins output $slow_loads] {
  if { [llength $list] } {
    lappend report_lines "  [llength $list] $kind pins over [format %.0f $slew_limit] ps, worst first:"
    foreach slew [lrange [lsort -real -decreasing -index 0 $list] 0 19] {
      lappend report_lines [format "    %7.1f ps  %-34s at %s" {*}$slew]
    }
  } else {
    lappend report_lines "  No $kind pin is over [format %.0f $slew_limit] ps."
  }
}
lappend report_lines ""

# VERDICT
set verdicts {}
set failures 0
foreach check {setup hold} {
  lassign [dict get $checks $check] worst total count
  set pass [expr { $worst >= 0 }]
  lappend verdicts [format "%-5s %-24s %9.1f ps  TNS %.1f ps, %d endpoints, limit 0 ps" \
    $corner "$check WNS" $worst $total $count] $pass
}
dict for {clock port} $domains {
  lassign [dict get $checks register $clock] earliest latest earliest_group latest_group
  lappend verdicts [format "%-5s %-24s %9.1f ps  in %s, limit %.0f ps" \
    $corner "$clock insertion" $latest $latest_group $insertion_limit] [expr { $latest <= $insertion_limit }]
  lappend verdicts [format "%-5s %-24s %9.1f ps  %s to %s, limit %.0f ps" \
    $corner "$clock skew" [expr { $latest - $earliest }] $earliest_group $latest_group $skew_limit] \
    [expr { $latest - $earliest <= $skew_limit }]
  if { [dict exists $checks macro $clock] } {
    lassign [dict get $checks macro $clock] earliest latest earliest_group latest_group
    lappend verdicts [format "%-5s %-24s %9.1f ps  in %s, limit %.0f ps" \
      $corner "$clock macro insertion" $latest $latest_group $insertion_limit] [expr { $latest <= $insertion_limit }]
  }
}

foreach {kind list} [list input $slow_pins output $slow_loads] {
  set worst_all 0.0
  foreach row $pin_rows {
    set figure [lindex $row [expr { $kind eq "input" ? 2 : 5 }] 0]
    set worst_all [expr { max($worst_all, $figure) }]
  }
  lappend verdicts [format "%-5s %-24s %9.1f ps  %d pins over, limit %.0f ps" \
    $corner "partition $kind slew" $worst_all [llength $list] $slew_limit] [expr { [llength $list] == 0 }]
}

set summary {}
foreach {line pass} $verdicts {
  lappend summary "$line  [expr { $pass ? {PASS} : {FAIL} }]"
  if { !$pass } {
    incr failures
  }
}
if { !$parasitics } {
  lappend summary "$corner  no parasitics: development only  FAIL"
  incr failures
}
set elapsed [expr { [clock seconds] - $started }]
set result [expr { $failures ? "FAIL ($failures of [llength $summary])" : "PASS" }]
set label [expr { $mode eq "func" ? $corner : "$corner $mode" }]
lappend summary "flat timing $label: $result in $elapsed s"

# REPORT
file mkdir $out_dir
set report_file [expr { $mode eq "func" ? "$out_dir/$corner.txt" : "$out_dir/${corner}_$mode.txt" }]
set report [open $report_file w]
puts $report "Flat timing of ptc_top, $revision revision, $mode mode, at the $corner corner ($process NLDM, L, R and SL)"
puts $report ""
puts $report "Inputs"
puts $report ""
dict for {level file} $netlists {
  puts $report [format "  %-4s netlist  %s" $level $file]
}
if { $parasitics } {
  dict for {level file} $spefs {
    puts $report [format "  %-4s SPEF     %s" $level $file]
  }
  puts $report "  $dangling drivers without parasitics, all on nets without a load"
} else {
  puts $report "  no parasitics: development only"
}
puts $report "  constraints $constraints/ptc_top.$mode.sdc, and from $constraints/ptc_miss.$mode.sdc:"
foreach line $crossings {
  puts $report "    $line"
}
puts $report ""
puts $report [join $report_lines \n]
puts $report "Checks"
puts $report ""
foreach line $summary {
  puts $report "  $line"
}
puts $report ""
puts $report "Clock latency as OpenSTA reports it (min is the early arrival)"
puts $report ""
close $report
report_clock_latency -digits 1 >> $report_file

foreach line $summary {
  puts $line
}
puts "Report: $report_file"
exit [expr { $failures ? 1 : 0 }]
