# Tile global route

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/4_cts.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
restrict_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
set_wire_rc -clock -layer M6
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

set_routing_layers -signal M2-M7 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2

# The wires between the south strip and the band run 200 um and more, and
# plain layer assignment left them on M2 and M3 (-294 ps on the trial).
# Resistance-aware assignment lifts them (-45 ps). Repair on global-route
# parasitics stopped on the tile in the router's incremental update
# (GRT-0228, GRT-0183), so the tile goes to detailed route with the repair of
# its clock-tree stage, and what is left is mended on the routed database.
# tree rules off, as global_route_checked does for the slice
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 100 -congestion_report_file $out_dir/reports/congestion.rpt \
  -verbose -resistance_aware
estimate_parasitics -global_routing

report_stage grt
report_worst_slack -min
write_db $out_dir/5_1_grt.odb
