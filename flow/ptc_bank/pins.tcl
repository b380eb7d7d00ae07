source $::env(FLOW_COMMON)/placement.tcl

# PIN REGIONS
# Pins stay within the logic column between the macro columns and their
# keep-outs, since the macros take M1 to M4 across their whole outline.
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [master_size fakeram_256x128] macro_width macro_height
set halo $::env(MACRO_ROWS_HALO_X)
set column_x1 [expr { $core_llx + $macro_width + $halo }]
set column_x2 [expr { $core_urx - $macro_width - $halo }]
set middle [expr { ($column_x1 + $column_x2) / 2 }]

# NORTH EDGE
pins_on_edge top $column_x1 $column_x2 {dsp0_* dsp1_* ret_* qst_* bank_id*}

# SOUTH EDGE
# Fill bits 127:0 feed the west macros and 255:128 the east ones. Clock,
# reset and scan sit between the two halves.
pins_on_edge bottom $column_x1 [expr { $middle - 2 }] [bus_bits fil_data 0 127]
pins_on_edge bottom [expr { $middle + 2 }] $column_x2 [bus_bits fil_data 128 255]
pins_on_edge bottom [expr { $middle - 2 }] [expr { $middle + 2 }] {clk rst_n scan_*}
