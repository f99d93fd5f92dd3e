# Tile fill and detailed route

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_1_grt.odb
read_corner ss
read_liberty $::env(SLICE_VIEWS)/sssp_slice_ss.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
set_wire_rc -clock -layer M6

set_routing_layers -signal M2-M7 -clock M6-M7
fill_rows
detailed_route_checked $out_dir/reports/5_route_drc.rpt

estimate_parasitics -global_routing
report_stage route
write_db $out_dir/5_2_route.odb
