diff -ru a/constraints/ptc_top.func.sdc b/constraints/ptc_top.func.sdc
--- a/constraints/ptc_top.func.sdc
+++ b/constraints/ptc_top.func.sdc
@@ -49,8 +49,6 @@
 set_case_analysis 1 [get_pins {u_miss/frq_op[2]}]
 # An answer from u_miss never carries the hit or configuration flag.
 set_case_analysis 0 [get_pins {u_miss/mrs_flags[0] u_miss/mrs_flags[3]}]
-# The base revision has no quota, so the banks drive qst_full low.
-set_case_analysis 0 [get_pins {u_bank0/qst_full[*] u_bank1/qst_full[*] u_bank2/qst_full[*] u_bank3/qst_full[*]}]
 
 source /opt/signoff/sdc.tcl
 set core [at_mean_arrival core_clk]
diff -ru a/constraints/ptc_top.shift.sdc b/constraints/ptc_top.shift.sdc
--- a/constraints/ptc_top.shift.sdc
+++ b/constraints/ptc_top.shift.sdc
@@ -49,8 +49,6 @@
 set_case_analysis 1 [get_pins {u_miss/frq_op[2]}]
 # An answer from u_miss never carries the hit or configuration flag.
 set_case_analysis 0 [get_pins {u_miss/mrs_flags[0] u_miss/mrs_flags[3]}]
-# The base revision has no quota, so the banks drive qst_full low.
-set_case_analysis 0 [get_pins {u_bank0/qst_full[*] u_bank1/qst_full[*] u_bank2/qst_full[*] u_bank3/qst_full[*]}]
 
 source /opt/signoff/sdc.tcl
 set core [at_mean_arrival core_clk]
