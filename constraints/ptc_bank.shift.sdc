set_units -time ps -capacitance fF

# CORE CLOCK
create_clock -name core_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The block-data macro has only a typical view, so it takes 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# SHIFT MODE
# Every scan flop takes scan_in through its scan mux, and clock gates pass the clock.
set_case_analysis 1 [get_ports {scan_en scan_mode}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# DISPATCH FROM THE TOP
# The dispatch bus reaches every copy at least 70 ps after its register mean at FF in flat timing,
# so its minimum input delay is 40 ps (doc/constraints.rst, minimum input delays).
set_input_delay {*}$core -max 820 [get_ports {dsp0_* dsp1_*}]
set_input_delay {*}$core -min 40 [get_ports {dsp0_* dsp1_*}]

# FILL DATA FROM U_MISS
# At least 46 ps after the bank's register mean at FF in flat timing, so 15 ps at the minimum.
set_input_delay {*}$core -max 820 [get_ports fil_data*]
set_input_delay {*}$core -min 15 [get_ports fil_data*]

# RESET FROM THE TOP
# rst_n has no register at the pin and fans out to every reset flop, so it gets 370 ps inside the bank.
set_input_delay {*}$core -max 600 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# BANK NUMBER
# The top ties bank_id to a constant in each copy, so it is budgeted like a register output.
set_input_delay {*}$core -max 100 [get_ports bank_id*]
set_input_delay {*}$core -min 0 [get_ports bank_id*]

# RETURN AND QUOTA STATUS TO THE TOP
set_output_delay {*}$core -max 820 [get_ports {ret_* qst_full*}]
set_output_delay {*}$core -min 0 [get_ports {ret_* qst_full*}]

# SCAN
set_input_delay {*}$core -max 4000 [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_mode scan_in*}]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
