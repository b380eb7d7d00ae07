# SCAN FLOP SWAP
# The kit's scan_replace leaves ASAP7 flops unchanged, so every DFFHQNx<n> is
# rebuilt here as SDFHx<n> of the same drive and Vt. swapMaster refuses a
# master with more pins, hence the destroy and create under the same name.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  error "scan swap: no scan_en port on [$block getName]"
}
set scan_enable [$scan_enable_port getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    if { [string match DFF* $master_name] } {
      incr kept
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    error "scan swap: no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

if { $swapped == 0 } {
  error "scan swap: no DFFHQN flop found"
}
puts "Scan swap: $swapped flops to SDFH, $kept other flops kept"
