source $::env(FLOW_COMMON)/placement.tcl

# DATA MACRO COLUMNS
# Macros 0 and 2 take bits 127:0 of the fill beat and sit in the west column,
# 1 and 3 take bits 255:128 and sit in the east column. The kit puts every
# pin on the west edge of the macro, so the west column is mirrored (MY) and
# both columns face the logic between them.
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [master_size fakeram_256x128] macro_width macro_height
set macros [macros_by_index fakeram_256x128 {g_data\[([0-3])\]} 4]

set west_x $core_llx
set east_x [expr { $core_urx - $macro_width }]
set south_y $core_lly

place_at [dict get $macros 0] $west_x $south_y MY
place_at [dict get $macros 1] $east_x $south_y R0

# The upper macros stand two halos above the lower ones, so the halos meet
# and no row is left between them. The spare height becomes full-width rows
# along the north edge, beside the dispatch and return pins.
set halo $::env(MACRO_ROWS_HALO_Y)
set north_y [expr { [ord::dbu_to_microns [[[dict get $macros 0] getBBox] yMax]] + 2 * $halo }]

place_at [dict get $macros 2] $west_x $north_y MY
place_at [dict get $macros 3] $east_x $north_y R0
