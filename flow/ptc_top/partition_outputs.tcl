# A partition's timing view drives each output pin as a table into a lumped
# load, which hides the resistance of a long top wire. In flat timing of the
# r16 base top, fil_data[131] from u_miss reached 359 ps at its bank's first
# cell and 403 ps at a top buffer 137 um away, where the top's own timing read
# 182 ps and 218 ps. Each partition output whose net spans more than
# PARTITION_OUTPUT_SPAN gets a top buffer just outside the pin, so that the
# view drives a short stub and a library cell drives the long wire.
set block [ord::get_db_block]
set span_limit [ord::microns_to_dbu $::env(PARTITION_OUTPUT_SPAN)]
set gap [ord::microns_to_dbu 1.5]
set buffered 0

foreach partition {u_bank0 u_bank1 u_bank2 u_bank3 u_miss} {
  set inst [$block findInst $partition]
  if { $inst == "NULL" } {
    error "partition_outputs: no instance $partition"
  }
  set outline [$inst getBBox]

  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net == "NULL" || [$iterm getIoType] ne "OUTPUT" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    if { [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
      continue
    }

    # Net span
    set xs {}
    set ys {}
    foreach other [$net getITerms] {
      lassign [$other getAvgXY] found x y
      if { !$found } {
        set box [[$other getInst] getBBox]
        set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
        set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      }
      lappend xs $x
      lappend ys $y
    }
    foreach port [$net getBTerms] {
      set box [$port getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                   + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { $span <= $span_limit } {
      continue
    }

    # Place beside the pin, outside the partition's edge
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      error "partition_outputs: $partition/[[$iterm getMTerm] getName] has no pin shape"
    }
    set to_edge [dict create \
      west [expr { $x - [$outline xMin] }] east [expr { [$outline xMax] - $x }] \
      south [expr { $y - [$outline yMin] }] north [expr { [$outline yMax] - $y }]]
    set edge [lindex [lsort -stride 2 -index 1 -integer $to_edge] 0]
    switch $edge {
      west  { set x [expr { [$outline xMin] - $gap }] }
      east  { set x [expr { [$outline xMax] + $gap }] }
      south { set y [expr { [$outline yMin] - $gap }] }
      north { set y [expr { [$outline yMax] + $gap }] }
    }
    insert_buffer -net [$net getName] -buffer_cell $::env(PARTITION_OUTPUT_BUFFER) \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name partition_output_buffer
    incr buffered
  }
}
puts "partition_outputs: $buffered nets buffered at their partition pins"
