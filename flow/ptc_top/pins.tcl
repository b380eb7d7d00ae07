source $::env(FLOW_COMMON)/placement.tcl

# WEST EDGE
# Lane 0 and its results take the north half, lane 1 the south half, so each
# lane's ports sit beside its completion buffer macros.
pins_on_edge left 100 196 {lk0_* rs0_*}
pins_on_edge left 4 100 {lk1_* rs1_*}

# SOUTH EDGE
# Both clocks enter at the southwest corner, where the clock spine ends. The
# AXI port lies under u_miss, whose south edge carries it, 42 um from the
# west edge (macro_place.tcl).
lassign [master_size ptc_miss] miss_width miss_height
pins_on_edge bottom 2 5 {clk aclk}
pins_on_edge bottom 5 40 {rst_n aresetn scan_*}
pins_on_edge bottom 43 [expr { 42 + $miss_width - 1 }] {axi_*}
