# Tile timing ECO, second part: global route, fill and detailed route of the
# repaired tile (eco.tcl), with the settings of the tile's own route stages
# (grt.tcl, route.tcl)

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/extract.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/5_3_eco_repair.odb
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

# As in grt.tcl: M8 in range with no capacity keeps M7 open over the slices,
# M2 to M6 closed in the channels sends the crossing nets onto M7, and 10
# overflow iterations leave the rest to the detailed router.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_macro_extension 2
source $::env(ROOT)/flow/tile/channels.tcl
close_channels_below_m7
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] != "NULL"} {
    $net setNonDefaultRule NULL
  }
}
pin_access
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out_dir/reports/congestion_eco.rpt \
  -verbose -resistance_aware -critical_nets_percentage 5
estimate_parasitics -global_routing
report_stage eco_grt

set_routing_layers -signal M2-M7 -clock M6-M7
fill_rows
detailed_route_checked $out_dir/reports/5_eco_drc.rpt

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/5_3_eco.odb
extract_for_timing $out_dir/eco_after.spef {ss ff}
report_stage eco
report_worst_slack -min
