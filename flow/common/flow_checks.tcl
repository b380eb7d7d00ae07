source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(RESULTS_DIR)/3_place.odb
if { ![file exists $database] } {
  error "flow check: no placed database $database"
}
read_db $database
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The committed SDC is read again on the placed netlist. Any warning while
# reading it (an object that matches nothing, above all) fails the check.
tee -quiet -variable sdc_messages [list read_sdc $::env(SDC_FILE)]
source $::env(PLATFORM_DIR)/setRC.tcl
set sdc_problems [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_messages]
foreach line $sdc_problems {
  puts "  $line"
}
if { [llength $sdc_problems] > 0 } {
  lappend failures "SDC: [llength $sdc_problems] warnings while reading $::env(SDC_FILE)"
}

# A missing input delay is left out: asynchronous inputs are bounded by
# set_max_delay alone.
estimate_parasitics -placement
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock \
  -multiple_clock -loops -generated_clocks}
set setup_lines [regexp -all -inline -line {^.*\S.*$} $setup_messages]
foreach line $setup_lines {
  puts "  $line"
}
if { [llength $setup_lines] > 0 } {
  lappend failures "check_setup: [llength $setup_lines] lines of findings"
}

tee -quiet -variable unconstrained_report {report_checks -unconstrained -format end -path_delay max}
set unconstrained_lines [regexp -all -inline -line {^.*\(unconstrained\).*$} $unconstrained_report]
foreach line $unconstrained_lines {
  puts "  $line"
}
if { [llength $unconstrained_lines] > 0 } {
  lappend failures "report_checks: [llength $unconstrained_lines] unconstrained endpoints"
}

# MACROS
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] == 0 } {
  lappend failures "macros: none found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    lappend failures "macro $name: status [$inst getPlacementStatus], not fixed"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    lappend failures "macro $name: outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid != 0 || $y % $grid != 0 } {
    lappend failures "macro $name: origin off the manufacturing grid"
  }
  foreach other $macros {
    if { $other eq $inst || [string compare [$other getName] $name] < 0 } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
         [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax] } {
      lappend failures "macro $name: overlaps [$other getName]"
    }
  }
}

if { [catch { check_placement -verbose } message] } {
  lappend failures "check_placement: $message"
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      if { $unconnected < 10 } {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
      incr unconnected
    }
  }
}
if { $unconnected > 0 } {
  lappend failures "supplies: $unconnected supply pins unconnected"
}

foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FLOW CHECK FAIL: $failure"
  }
  exit 1
}
puts "FLOW CHECK PASS: constraints, macros and supplies of [$block getName]"
