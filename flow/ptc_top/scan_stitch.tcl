# SCAN STITCH AT THE TOP
# u_miss takes both clocks, and the common stitcher would read it as one
# register in two domains. Its register query sees only the top's own cells
# here, since the partitions bring their chains stitched.
rename all_registers all_registers_with_partitions
proc all_registers { args } {
  set cells {}
  foreach cell [all_registers_with_partitions {*}$args] {
    if { [get_property $cell ref_name] ni {ptc_bank ptc_miss} } {
      lappend cells $cell
    }
  }
  return $cells
}

source $::env(FLOW_COMMON)/scan_stitch.tcl

rename all_registers {}
rename all_registers_with_partitions all_registers
