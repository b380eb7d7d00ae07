source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set cell [lindex [get_lib_cells */BUFx12f_ASAP7_75t_SL] 0]
set loads [get_pins {clone5265/A place3243/A place3240/A place3238/A place3237/A _09429_/A}]
insert_buffer -buffer_cell $cell -load_pins $loads -location {26.0 90.0} -buffer_name eco_split_0 -net_name eco_split_net_0
detailed_placement
set dirty {}
set new_buffer [[[[$block findInst clone5265] findITerm A] getNet] getFirstOutput]
puts "new buffer [[$new_buffer getInst] getName]"
foreach iterm [[$new_buffer getInst] getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} continue
  puts "dirty [$net getName]"
  lappend dirty $net
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
set kept 0
foreach net [$block getNets] {
  if {$net ni $dirty && ![$net isSpecial]} { $net clearGuides; incr kept }
}
puts "cleared guides on $kept nets; dirty guides: [lmap n $dirty {llength [$n getGuides]}]"
detailed_route -output_drc /var/cache/work/drt_test/drc.rpt -verbose 1 -droute_end_iter 5
filler_placement $::env(FILL_CELLS)
write_db /var/cache/work/drt_test/test.odb
