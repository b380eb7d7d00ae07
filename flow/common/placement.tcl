# CORE AND MACRO GEOMETRY
proc core_box { } {
  set core [[ord::get_db_block] getCoreArea]
  return [list [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
    [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]
}

proc master_size { master_name } {
  set master [[ord::get_db] findMaster $master_name]
  if { $master == "NULL" } {
    error "no master $master_name"
  }
  return [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
}

# Instances of a master whose names match the pattern, keyed by what the
# pattern captures.
proc macros_by_index { master_name pattern count } {
  set found [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne $master_name } {
      continue
    }
    if { [regexp $pattern [string map {\\ {}} [$inst getName]] -> index] } {
      dict set found $index $inst
    }
  }
  if { [dict size $found] != $count } {
    error "found [dict size $found] of $count $master_name macros matching $pattern"
  }
  return $found
}

proc place_at { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
}

# PINS BY SIDE
proc ports_matching { patterns } {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if { [llength $ports] == 0 } {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -unique $names]
}

proc pins_on_edge { edge from to patterns } {
  set_io_pin_constraint -region $edge:$from-$to -pin_names [ports_matching $patterns]
}

proc bus_bits { bus low high } {
  set names {}
  for { set i $low } { $i <= $high } { incr i } {
    lappend names "$bus\[$i\]"
  }
  return $names
}

# Macros stacked upwards from y, each on the top edge of the one below.
proc stack_column { insts x y orientation } {
  foreach inst $insts {
    place_at $inst $x $y $orientation
    set y [ord::dbu_to_microns [[$inst getBBox] yMax]]
  }
}
