# Hand-off views of a routed level: timing model at CORNER, and at SS the
# LEF abstract, extracted SPEF, netlist and the functional SDC as read

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/extract.tcl
set out_dir $::env(OUT)
set corner $::env(CORNER)
set top $::env(TOP)
set views $out_dir/views
file mkdir $views

read_db $out_dir/6_final.odb
read_corner $corner
if {[info exists ::env(SLICE_VIEWS)]} {
  read_liberty $::env(SLICE_VIEWS)/sssp_slice_$corner.lib
}

# One corner a session and no driving cell, as for the slice's views
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
extract_for_timing $out_dir/extract_$corner.spef $corner

unset_timing_derate
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  file copy -force $out_dir/extract_$corner.spef $views/$top.spef
  write_verilog $views/$top.v
  write_sdc -no_timestamp $views/$top.sdc
}
