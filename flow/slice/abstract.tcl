# Slice views for the tile: timing model at CORNER, and the LEF abstract

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)
set corner $::env(CORNER)
file mkdir $out_dir/abstract

read_db $out_dir/6_final.odb
read_corner $corner

# One corner a session, and no driving cell on the ports: with several corners
# loaded the fast view takes the slow clock-to-output, and a driving cell on
# clk adds its delay to every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# The slice registers' mean insertion, which the tile's own tree is
# balanced to
set file [open $out_dir/abstract/sssp_slice_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file

# The tile applies its own 5% to the model's arcs.
unset_timing_derate
write_timing_model -library_name sssp_slice_$corner -cell_name sssp_slice $out_dir/abstract/sssp_slice_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/sssp_slice.lef
}
