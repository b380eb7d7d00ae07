source $::env(FLOW_COMMON)/placement.tcl

lassign [core_box] core_llx core_lly core_urx core_ury

# WEST EDGE
# These pins are on M6 and cross the record and sketch column above its
# M1 to M4 obstruction.
pins_on_edge left $core_lly $core_ury {dsp0_* dsp1_* mrq0_* mrq1_* mrs_* frq_* mst_* qst_*}

# SOUTH EDGE
# Clocks, resets and scan take the west end, nearest the top's clock entry.
# The AXI port and the fill bus share the rest.
set split [expr { $core_llx + 4 }]
pins_on_edge bottom $core_llx $split {clk aclk rst_n arst_n aresetn scan_*}
pins_on_edge bottom $split $core_urx {axi_* fil_data*}
