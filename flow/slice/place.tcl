# Slice placement: global placement, scan stitching, repair, legalization

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)

read_db $out_dir/2_pdn.odb
read_corner ss
restrict_cells
read_constraints $::env(SDC)
set_parasitics
set_variation
set_routing_layers -signal M2-M6 -clock M4-M6

check_timing_setup
check_supplies

global_placement -timing_driven -routability_driven -density 0.60

# CI stops here, after the checks that can fail it.
if {[info exists ::env(GLOBAL_ONLY)]} {
  estimate_parasitics -placement
  report_stage global
  write_db $out_dir/3_global.odb
  exit
}

set scan_stitch $::env(ROOT)/flow/scan/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "note: $scan_stitch is not there yet, chains stay open"
}

# Scan inputs
# The stitch ties each scan_in port straight to the SI pin of its chain's
# first flop, and sign-off wants a buffer between every port and its logic.
# In slice-rebuild-1 hold repair happened to buffer all but scan_in[0]
# (signoff-slice-6, port_buffers).
# insert_buffer stops with a segmentation fault on a port's net here, so
# the buffers are made with odb, each at its port.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  set buffered [odb::dbNet_create $block scan_in_buffered_$index]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
}
global_connect

# Stitching edits the netlist in odb, so parasitics are estimated after it.
estimate_parasitics -placement
repair_design
global_connect
detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage place
write_db $out_dir/3_place.odb
save_picture $out_dir/reports/3_place.png
