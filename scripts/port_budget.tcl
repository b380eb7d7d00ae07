# DESIGN
# Netlists, parasitics and constraints are read as flat timing reads them.
set ::flat_load_only 1
source scripts/flat_timing.tcl

set partitions {u_bank0 ptc_bank u_bank1 ptc_bank u_bank2 ptc_bank u_bank3 ptc_bank u_miss ptc_miss}
set axi_inputs {axi_* arst_n aresetn}
set skipped {clk aclk scan_* bank_id*}

# Mean arrival at a partition's registers on one clock, midway between early and late as the
# partition's own port budgets count it
proc register_mean { partition clock } {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock] {
    set name [get_full_name $pin]
    if { ![string match $partition/* $name] || [regexp {^fake} [get_property [$pin instance] ref_name]] } {
      continue
    }
    set total [expr { $total + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
    incr count
  }
  return [list [expr { $count ? $total / $count : "" }] $count]
}

# Earliest data arrival at the partition's own cells on a pin's net, after the top's wire
proc pin_arrival { pin partition } {
  set best ""
  set load ""
  set connected [$pin connected_pin_iterator]
  while { [$connected has_next] } {
    set other [$connected next]
    if { ![$other is_load] || ![$other is_leaf] || ![string match $partition/* [get_full_name $other]] } {
      continue
    }
    foreach edge {arrival_min_rise arrival_min_fall} {
      set value [get_property $other $edge]
      if { [string is double -strict $value] && abs($value) < 1e6 && ($best eq "" || $value < $best) } {
        set best $value
        set load [get_full_name $other]
      }
    }
  }
  $connected finish
  return [list $best $load]
}

proc matches { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

set lines {}
set summary {}
foreach {partition module} $partitions {
  set means {}
  foreach clock {core_clk axi_clk} {
    lassign [register_mean $partition $clock] mean count
    if { $count } {
      dict set means $clock $mean
      lappend lines [format "%s: %d %s registers, mean clock arrival %.1f ps" $partition $count $clock $mean]
    }
  }

  # Worst pin of each port group
  set worst {}
  set untimed {}
  foreach pin [get_pins $partition/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if { [get_property $pin direction] ne "input" || [matches $port $skipped] } {
      continue
    }
    set clock [expr { [matches $port $axi_inputs] ? "axi_clk" : "core_clk" }]
    if { ![dict exists $means $clock] } {
      error "port budget: $partition has no $clock register for input $port"
    }
    set group [expr { [regexp {^([a-z]+[0-9]*)_} $port -> prefix] ? "${prefix}_*" : [regsub {\[\d+\]$} $port ""] }]
    lassign [pin_arrival $pin $partition] arrival load
    if { $arrival eq "" } {
      lappend untimed $port
      continue
    }
    set margin [expr { $arrival - [dict get $means $clock] }]
    if { ![dict exists $worst $group] || $margin < [lindex [dict get $worst $group] 0] } {
      dict set worst $group [list $margin $port $load $clock]
    }
  }
  if { [llength $untimed] } {
    lappend lines "  [llength $untimed] inputs without a timed arrival, so without a figure: [join [lrange [lsort -dictionary $untimed] 0 3] {, }]"
  }
  dict for {group entry} $worst {
    lassign $entry margin port load clock
    lappend lines [format "  %-12s %-8s earliest %7.1f ps from the mean, at %s (load %s)" $group $clock $margin $port $load]
    dict lappend summary [list $module $group] $margin
  }
}
lappend lines "" "Smallest over the copies, in ps from the partition's register mean"
dict for {key values} $summary {
  lappend lines [format "  %-9s %-12s %7.1f" {*}$key [tcl::mathfunc::min {*}$values]]
}
puts [join $lines \n]
puts "port budget [lindex $arguments 0]: done"
