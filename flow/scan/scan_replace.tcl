# Scan replacement on a floorplanned database: every DFFHQN becomes its SDFH twin
#
# Sourced by either level after the floorplan and ahead of the power grid. The
# SDFH masters have two more pins, so odb cannot swap them in place: each flop is
# destroyed and created again under its own name, with its CLK, D and QN nets.
# SE goes to the scan_en port for good. SI is tied to the flop's own QN until
# scan_stitch.tcl chains the flops after global placement, which keeps the flop
# functional and adds no tie cell or high-fanout net for the placer. The
# synchronizers (DFFASRHQN, asynchronous reset) have no scan twin and stay.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

set scan_enable [$scan_block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  utl::error DFT 901 "[$scan_block getName] has no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $scan_block scan_en]
  $scan_enable connect $scan_enable_net
}

set replaced 0
set kept 0
foreach inst [$scan_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set scan_master [$scan_db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    utl::error DFT 902 "no scan twin for $master_name"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $scan_block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable_net
  if {[dict get $nets QN] ne "NULL"} {
    [$flop findITerm SI] connect [dict get $nets QN]
  }
  if {$status ne "NONE"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr replaced
}

utl::info DFT 903 "scan replacement: $replaced flops now SDFH, $kept other flops kept"
