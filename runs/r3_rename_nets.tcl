# Run r3's top database was built by partition_clock.tcl before its nets got
# the _net suffix, so each net it made had the name of its driving instance.
# This renames those nets in 5_route.odb as the committed script names them
# (driver name plus _net), so that do-finish writes a SPEF and netlist that
# sta and Verilator read. Only names change: no instance, pin or wire moves.
# Run with: openroad -exit -no_init runs/r3_rename_nets.tcl (RESULTS names
# the top's results folder).
set results $::env(RESULTS)
read_db $results/5_route.odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if { ![string match partition_clock_* $name] } {
    continue
  }
  if { [$block findInst $name] == "NULL" } {
    error "net $name does not share its name with an instance"
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || [[$driver getInst] getName] ne $name } {
    error "net $name is not driven by the instance of its name"
  }
  $net rename ${name}_net
  incr renamed
}
puts "renamed $renamed nets"
write_db $results/5_route.odb
