set_units -time ps -capacitance fF

# CLOCKS
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name axi_clk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The completion buffer has only a typical view, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# DRIVERS AND LOADS
set lane_inputs [get_ports {lk0_valid lk0_cfg lk0_vrf* lk0_addr* lk0_tclass* lk0_len* lk1_valid lk1_cfg lk1_vrf* lk1_addr* lk1_tclass* lk1_len*}]
set lane_outputs [get_ports {lk0_ready lk1_ready rs0_* rs1_*}]
set axi_inputs [get_ports {axi_arready axi_rvalid axi_rid* axi_rdata* axi_rresp* axi_rlast}]
set axi_outputs [get_ports {axi_arvalid axi_arid* axi_araddr* axi_arlen* axi_arsize* axi_arburst* axi_rready}]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $lane_inputs
set_load 5 $lane_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $axi_inputs
set_load 10 $axi_outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk aclk rst_n aresetn scan_en scan_mode scan_in*}]
set_load 10 [get_ports scan_out*]

# TRANSITION LIMIT
# The partitions' timing views carry no transition limit on their pins. The
# kit's 320 ps, set on the design, leaves every cell's own limit as it is and
# adds one at the partition and macro pins, so that repair and sign-off see
# the long top wires into them.
set_max_transition 320 [current_design]

# SHIFT MODE
# Every scan flop takes scan_in through its scan mux, and clock gates pass the clock.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# CONSTANT PARTITION OUTPUTS
# Synthesis ties these partition outputs to constants, and a partition's timing view has no arc for a
# tied pin. Each is held at its value, so that the ports and registers behind it stay constrained.
# u_miss sends every AR with ID 0 and address bits 8 to 0 clear.
set_case_analysis 0 [get_pins {u_miss/axi_arid[*] u_miss/axi_araddr[0] u_miss/axi_araddr[1] u_miss/axi_araddr[2] u_miss/axi_araddr[3] u_miss/axi_araddr[4] u_miss/axi_araddr[5] u_miss/axi_araddr[6] u_miss/axi_araddr[7] u_miss/axi_araddr[8]}]
# AR length 15 (8'h0f), size 5 (3'b101) and burst INCR (2'b01), ones.
set_case_analysis 1 [get_pins {u_miss/axi_arlen[0] u_miss/axi_arlen[1] u_miss/axi_arlen[2] u_miss/axi_arlen[3] u_miss/axi_arsize[0] u_miss/axi_arsize[2] u_miss/axi_arburst[0]}]
# AR length, size and burst, zeros.
set_case_analysis 0 [get_pins {u_miss/axi_arlen[4] u_miss/axi_arlen[5] u_miss/axi_arlen[6] u_miss/axi_arlen[7] u_miss/axi_arsize[1] u_miss/axi_arburst[1]}]
# Fill ops are 4 to 6, so bit 2 of frq_op is always set.
set_case_analysis 1 [get_pins {u_miss/frq_op[2]}]
# An answer from u_miss never carries the hit or configuration flag.
set_case_analysis 0 [get_pins {u_miss/mrs_flags[0] u_miss/mrs_flags[3]}]
# The base revision has no quota, so the banks drive qst_full low.
set_case_analysis 0 [get_pins {u_bank0/qst_full[*] u_bank1/qst_full[*] u_bank2/qst_full[*] u_bank3/qst_full[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set axi [at_mean_arrival axi_clk]

# CORE CLOCK: LOOKUP AND RESULT LANES
set_input_delay {*}$core -max 450 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 450 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# AXI CLOCK: READ PORT
set_input_delay {*}$axi -max 530 $axi_inputs
set_input_delay {*}$axi -min 0 $axi_inputs
set_output_delay {*}$axi -max 530 $axi_outputs
set_output_delay {*}$axi -min 0 $axi_outputs

# RESETS
# rst_n and aresetn assert asynchronously into the reset synchronisers and the port handshake flops,
# and into u_miss for its AXI handshake. One core period bounds their spread, and their release is
# not checked for hold.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Asynchronous inputs, bounded above.
set_false_path -hold -from [get_ports {rst_n aresetn}]
# The raw aresetn pin of u_miss has no check in its timing view, so the bound names the pin itself.
set_max_delay 1000 -ignore_clock_latency -to [get_pins u_miss/aresetn]

# SCAN
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16] scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22]}]
set axi_scan_in [get_ports {scan_in[2] scan_in[23]}]
set axi_scan_out [get_ports {scan_out[2] scan_out[23]}]

set_input_delay {*}$core -max 2000 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core -max 2000 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 2000 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out

set_input_delay {*}$axi -max 2000 $axi_scan_in
set_input_delay {*}$axi -min 0 $axi_scan_in
set_output_delay {*}$axi -max 2000 $axi_scan_out
set_output_delay {*}$axi -min 0 $axi_scan_out
