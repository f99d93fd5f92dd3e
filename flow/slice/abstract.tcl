# Slice views for the tile: timing model at CORNER, and the LEF abstract

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)
set corner $::env(CORNER)
file mkdir $out_dir/abstract

# Later stages replace the placed database as the source.
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_db $::env(ABSTRACT_SOURCE)
} else {
  set source_db $out_dir/3_place.odb
}
read_db $source_db
read_corner $corner

# One corner a session, and no driving cell on the ports: with several corners
# loaded the fast view takes the slow clock-to-output, and a driving cell on
# clk adds its delay to every arc.
set ::abstract_views 1
read_constraints $::env(SDC)
set_parasitics
estimate_parasitics -placement
set_clock_latency -source 0 [all_clocks]

# The tile applies its own 5% to the model's arcs.
unset_timing_derate
write_timing_model -library_name sssp_slice_$corner -cell_name sssp_slice $out_dir/abstract/sssp_slice_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/abstract/sssp_slice.lef
}
