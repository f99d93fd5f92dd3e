# Slice fill and detailed route

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
set out_dir $::env(OUT)

read_db $out_dir/5_1_grt.odb
read_corner ss
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation

# Decap placed after routing can break spacing to the wires, so the rows
# are filled first.
set_routing_layers -signal M2-M6 -clock M4-M6
fill_rows
detailed_route_checked $out_dir/reports/5_route_drc.rpt

estimate_parasitics -global_routing
report_stage route
write_db $out_dir/5_2_route.odb
