# SCAN STITCH BY LOCATION
# Chain i runs from scan_in[i] to scan_out[i] and takes the flops of the clock
# named at position i of SCAN_CHAIN_CLOCKS. A domain's flops are cut into
# vertical strips of equal count, one strip per chain. Each chain climbs the
# west half of its strip and comes back down the east half, so both of its
# ends lie near the south edge, where the scan pins are.
set block [ord::get_db_block]
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)

proc scan_net_of { block iterm name } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc scan_port { block name } {
  set port [$block findBTerm $name]
  if { $port == "NULL" } {
    error "scan stitch: no port $name"
  }
  return $port
}

# A flop that takes data from another clock domain (a synchroniser's first
# stage) must not end a chain, or the crossing check sees scan_out as its load.
# The walk goes back from D through logic and stops at registers and macros.
proc scan_first_stage { block name clock domain_of } {
  set pending [list [[$block findInst $name] findITerm D]]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending iterm]
    set net [$iterm getNet]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach driver [$net getITerms] {
      if { ![$driver isOutputSignal] } {
        continue
      }
      set source [$driver getInst]
      set source_name [$source getName]
      if { [dict exists $domain_of $source_name] } {
        if { [dict get $domain_of $source_name] ne $clock } {
          return 1
        }
        continue
      }
      if { [[$source getMaster] getType] eq "BLOCK" } {
        continue
      }
      foreach input [$source getITerms] {
        if { [$input isInputSignal] } {
          lappend pending $input
        }
      }
    }
  }
  return 0
}

# SCAN FLOPS BY DOMAIN
set scan_flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    lappend scan_flops [$inst getName]
  }
}

set domain_of [dict create]
foreach clock [lsort -unique $chain_clocks] {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set name [[sta::sta_to_db_inst $cell] getName]
    if { [dict exists $domain_of $name] } {
      error "scan stitch: $name is clocked by $clock and [dict get $domain_of $name]"
    }
    dict set domain_of $name $clock
  }
}

set domain_flops [dict create]
foreach name $scan_flops {
  if { ![dict exists $domain_of $name] } {
    error "scan stitch: $name has no clock among $chain_clocks"
  }
  dict lappend domain_flops [dict get $domain_of $name] $name
}

# CHAIN ORDER
set chains [dict create]
foreach clock [lsort -unique $chain_clocks] {
  set indices [lsearch -all -exact $chain_clocks $clock]
  if { ![dict exists $domain_flops $clock] } {
    error "scan stitch: no scan flop in $clock"
  }
  set members {}
  foreach name [dict get $domain_flops $clock] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    lappend members [list $name $x $y]
  }
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  set strips [llength $indices]

  for { set k 0 } { $k < $strips } { incr k } {
    set first [expr { $k * $count / $strips }]
    set last [expr { ($k + 1) * $count / $strips - 1 }]
    set strip [lrange $members $first $last]
    set half [expr { [llength $strip] / 2 }]
    set climb [lsort -integer -increasing -index 2 [lrange $strip 0 [expr { $half - 1 }]]]
    set descend [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set order {}
    foreach member [concat $climb $descend] {
      lappend order [lindex $member 0]
    }

    set tail [expr { [llength $order] - 1 }]
    while { [scan_first_stage $block [lindex $order $tail] $clock $domain_of] } {
      incr tail -1
      if { $tail < 0 } {
        error "scan stitch: every flop of chain [lindex $indices $k] is a first stage"
      }
    }
    set order [concat [lreplace $order $tail $tail] [list [lindex $order $tail]]]
    dict set chains [lindex $indices $k] [list $clock $order]
  }
}

# STITCH
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock order

  set scan_in [scan_port $block "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach name $order {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $net
    set net [scan_net_of $block [$inst findITerm QN] "${name}_scan"]
  }

  set scan_out [scan_port $block "scan_out\[$index\]"]
  set old_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if { $old_net != "NULL" && [llength [$old_net getBTerms]] == 0 &&
       [llength [$old_net getITerms]] == 1 } {
    set tie [[lindex [$old_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
    }
  }

  puts "Scan chain $index: $clock, [llength $order] flops"
  puts $report "chain $index $clock [llength $order]"
  foreach name $order {
    puts $report "  $name"
  }
}
close $report
