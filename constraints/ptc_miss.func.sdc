set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name axi_clk -period 1333 [get_ports aclk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Both register files have only a typical view, so they take 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64}]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# FUNCTIONAL MODE
# Scan is off in functional mode. Shift paths into SI keep their checks, so the flow still repairs their hold.
set_case_analysis 0 [get_ports {scan_en scan_mode}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# CORE CLOCK: DISPATCH AND MISSES FROM THE TOP
# The top zone's registers sit next to the west edge, so these inputs take
# 400 ps of the period rather than the 820 ps of a full channel. The room
# goes to delay on the short input paths, which missed hold at every corner.
set_input_delay {*}$core -max 400 [get_ports {dsp0_* dsp1_* mrq0_* mrq1_*}]
set_input_delay {*}$core -min 0 [get_ports {dsp0_* dsp1_* mrq0_* mrq1_*}]

# CORE CLOCK: ANSWERS AND FILL REQUESTS
set_input_delay {*}$core -max 400 [get_ports {mrs_ready frq_grant}]
set_input_delay {*}$core -min 0 [get_ports {mrs_ready frq_grant}]
set_output_delay {*}$core -max 820 [get_ports {mrs_valid mrs_lane mrs_seq* mrs_nexthop* mrs_flags*}]
set_output_delay {*}$core -min 0 [get_ports {mrs_valid mrs_lane mrs_seq* mrs_nexthop* mrs_flags*}]
set_output_delay {*}$core -max 820 [get_ports {frq_valid frq_op* frq_bank* frq_vrf* frq_root* frq_class* frq_beat* frq_stale}]
set_output_delay {*}$core -min 0 [get_ports {frq_valid frq_op* frq_bank* frq_vrf* frq_root* frq_class* frq_beat* frq_stale}]

# CORE CLOCK: FILL DATA TO THE BANKS
set_output_delay {*}$core -max 820 [get_ports fil_data*]
set_output_delay {*}$core -min 0 [get_ports fil_data*]

# CORE CLOCK: STATUS
set_input_delay {*}$core -max 820 [get_ports qst_full*]
set_input_delay {*}$core -min 0 [get_ports qst_full*]
set_output_delay {*}$core -max 820 [get_ports {mst_hold mst_ready}]
set_output_delay {*}$core -min 0 [get_ports {mst_hold mst_ready}]

# AXI CLOCK: READ PORT
set_input_delay {*}$axi -max 580 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_input_delay {*}$axi -min 0 [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set_output_delay {*}$axi -max 580 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]
set_output_delay {*}$axi -min 0 [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

# SYNCHRONISED RESETS FROM THE TOP
# Neither reset has a register at the pin, and each fans out to every reset flop of its domain, so
# each gets 370 ps inside u_miss.
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$axi -max 600 [get_ports arst_n]
set_input_delay {*}$axi -min 0 [get_ports arst_n]

# RAW AXI RESET
# aresetn clears axi_arvalid and axi_rready asynchronously and has no clock. One core period bounds
# its spread to those two flops, and its release is not checked for hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports aresetn]
# Asynchronous input, bounded above.
set_false_path -hold -from [get_ports aresetn]

# CLOCK DOMAIN CROSSINGS
# Every path between the clocks ends on a ptc_sync first stage or on AR queue and fill status data
# that a synchronised Gray pointer qualifies. One core period bounds each, which keeps the spread
# of a Gray pointer's bits under one period of either clock.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks axi_clk]
# Same bound in the other direction, for the AXI side's pointers and handshake.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks axi_clk] -to [get_clocks core_clk]
# The clocks are asynchronous, so a crossing has no hold relation.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks axi_clk]
# Same for the other direction.
set_false_path -hold -from [get_clocks axi_clk] -to [get_clocks core_clk]

# SCAN
set_input_delay {*}$core -max 400 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]

set_input_delay {*}$axi -max 533 [get_ports {scan_in[4]}]
set_input_delay {*}$axi -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$axi -max 533 [get_ports {scan_out[4]}]
set_output_delay {*}$axi -min 0 [get_ports {scan_out[4]}]
