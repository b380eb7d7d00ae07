# QUOTA STATUS NETS
# The base revision holds the banks' qst_full pins at 0 by case analysis,
# and repair skips a constant net, so in r3 these nets crossed the die
# unbuffered at 1.1 ns of slew. Their case analysis is lifted while the
# common hook repairs the held scan nets, and again while the flow repairs
# slew with global-route parasitics, which see the nets' real length.
set quota_status [get_pins {u_bank*/qst_full[*]}]
unset_case_analysis $quota_status
source $::env(FLOW_COMMON)/global_route.tcl
set_case_analysis 0 $quota_status

if { [info commands orfs_repair_design_helper] eq "" } {
  rename repair_design_helper orfs_repair_design_helper
  proc repair_design_helper { } {
    set quota_status [get_pins {u_bank*/qst_full[*]}]
    unset_case_analysis $quota_status
    orfs_repair_design_helper
    set_case_analysis 0 $quota_status
  }
}
