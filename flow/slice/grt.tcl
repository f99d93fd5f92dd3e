# Slice global route, with repair on its parasitics

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
set out_dir $::env(OUT)

read_db $out_dir/4_cts.odb
read_corners {ss ff}
restrict_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
set_macro_extension 2
global_route_checked $out_dir/reports/congestion.rpt

# repair on global-route parasitics
estimate_parasitics -global_routing
set round [repair_after_global_route $out_dir/reports/congestion.rpt $out_dir]

# the chosen round's database and report
file copy -force $out_dir/reports/grt_round$round.txt $out_dir/reports/grt.txt
file copy -force $out_dir/5_1_grt_round$round.odb $out_dir/5_1_grt.odb
