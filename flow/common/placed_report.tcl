source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set level [$block getName]
set report_file $::env(WORK_HOME)/placed_report.txt
set report [open $report_file w]

# CELL COUNTS
set counts [dict create all 0 macro 0 physical 0 scan 0 flop 0 buffer 0 slvt 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  dict incr counts all
  if { [$master getType] eq "BLOCK" } {
    dict incr counts macro
    continue
  }
  if { [string match TAPCELL* $name] || [string match FILLER* $name] } {
    dict incr counts physical
    continue
  }
  if { [string match SDFH* $name] } {
    dict incr counts scan
  } elseif { [string match DFF* $name] } {
    dict incr counts flop
  } elseif { [regexp {^(BUF|HB)} $name] } {
    dict incr counts buffer
  }
  if { [string match *_SL $name] } {
    dict incr counts slvt
  }
}
set logic [expr { [dict get $counts all] - [dict get $counts macro] - [dict get $counts physical] }]
puts $report "$level placed"
puts $report [format "  instances      %6d" [dict get $counts all]]
puts $report [format "  macros         %6d" [dict get $counts macro]]
puts $report [format "  taps, endcaps  %6d" [dict get $counts physical]]
puts $report [format "  logic cells    %6d" $logic]
puts $report [format "  scan flops     %6d" [dict get $counts scan]]
puts $report [format "  other flops    %6d" [dict get $counts flop]]
puts $report [format "  buffers        %6d" [dict get $counts buffer]]
puts $report [format "  SLVT share     %6.1f %%" [expr { 100.0 * [dict get $counts slvt] / $logic }]]

# SETUP AT SS
# Slack is read from the slow scene alone, so the fast corner cannot hide in it.
set slow [sta::find_scene slow]
set wns [expr { [sta::worst_slack_scene $slow max] * 1e12 }]
set tns [expr { [sta::total_negative_slack_scene_cmd $slow max] * 1e12 }]
puts $report [format "  setup WNS (SS) %8.1f ps" $wns]
puts $report [format "  setup TNS (SS) %8.1f ps" $tns]
close $report

report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -scenes slow -fields {fanout capacitance} -digits 1 >> $report_file
puts [exec cat $report_file]

# LAYOUT PICTURE
set image $::env(WORK_HOME)/${level}_placed.png
save_image -resolution 0.05 $image
puts "Picture: $image"
