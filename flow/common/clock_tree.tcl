# CLOCK WIRE MODEL
# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, so the tree builder sees the layer's own resistance.
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, and every macro input would need hold buffers.
# Their clock pins are taken off here and hung on the register tree once it is
# built. Hardened partitions keep their clock pins.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] || ![string match fake* [$master getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { $pin ni {clk wclk rclk} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "macro clock pin [$inst getName]/$pin has no net"
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::macro_clock_pins] macro clock pins held back"

# PARTITION CLOCK PINS
# At the top the tree builder put the partitions' clock pins on one macro tree
# with the clock gates, rooted at their common centre, so the gates in the top
# zone were reached by way of the die's middle: with global-route parasitics
# the gated registers sat at 850 to 950 ps at SS. The pins named in
# PARTITION_CLOCK_PINS are taken off here and driven from a trunk of their own
# once the tree is built (partition_clock.tcl).
set ::partition_clock_pins {}
if { [info exists ::env(PARTITION_CLOCK_PINS)] } {
  foreach name $::env(PARTITION_CLOCK_PINS) {
    lassign [split $name /] inst_name pin
    set inst [[ord::get_db_block] findInst $inst_name]
    if { $inst == "NULL" || [set iterm [$inst findITerm $pin]] == "NULL" } {
      error "partition clock pin $name not found"
    }
    set net [$iterm getNet]
    if { $net == "NULL" } {
      error "partition clock pin $name has no net"
    }
    lappend ::partition_clock_pins [list $inst_name $pin [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::partition_clock_pins] partition clock pins held back"

# FAR CLOCK SINKS
# A few hundred of the top's registers and four of its clock gates stand in
# the channels east of u_miss, by the banks. They pulled the root of the top's
# register tree to the middle of the die, and its branches to the top zone
# crossed u_miss, which blocks M1 to M6, on M2 and M3 round it (280 ps for one
# 93 um hop at SS with global-route parasitics). Registers and clock gates on
# the partitions' clock net east of FAR_CLOCK_SINK_X (um) are taken off here
# and driven from the partition trunk (partition_clock.tcl).
set ::far_clock_sinks {}
if { [info exists ::env(FAR_CLOCK_SINK_X)] && [llength $::partition_clock_pins] } {
  set block [ord::get_db_block]
  set limit [expr { $::env(FAR_CLOCK_SINK_X) * [$block getDbUnitsPerMicron] }]
  set clock_net [$block findNet [lindex $::partition_clock_pins 0 2]]
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isInputSignal] || ![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    set box [$inst getBBox]
    if { ([$box xMin] + [$box xMax]) / 2 <= $limit } {
      continue
    }
    lappend ::far_clock_sinks [list [$inst getName] [[$iterm getMTerm] getName] [$clock_net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::far_clock_sinks] far clock sinks held back"
