# Slice views for the tile: timing model at CORNER, and the LEF abstract

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/extract.tcl
set out_dir $::env(OUT)
set corner $::env(CORNER)

# A trial of the tile can start from the clock-tree database, with estimated
# parasitics, into a folder of its own.
set source_db $out_dir/6_final.odb
set views $out_dir/abstract
if {[info exists ::env(ABSTRACT_SOURCE)]} {
  set source_db $::env(ABSTRACT_SOURCE)
  set views $::env(ABSTRACT_OUT)
}
file mkdir $views

read_db $source_db
read_corner $corner

# One corner a session, and no driving cell on the ports: with several corners
# loaded the fast view takes the slow clock-to-output, and a driving cell on
# clk adds its delay to every arc.
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$source_db == "$out_dir/6_final.odb"} {
  extract_for_timing $out_dir/extract_$corner.spef $corner
} else {
  set_parasitics
  estimate_parasitics -placement
}

# The slice registers' mean insertion, which the tile's own tree is
# balanced to, with the clock slew that the tile's slice buffers give at the
# pin (31.6 ps at SS in tile-cts-probe-3; an ideal edge reads 5 ps early).
set_input_transition 31.6 [get_ports clk]
set file [open $views/sssp_slice_$corner.latency w]
puts $file [format %.1f [mean_clock_arrival clk]]
close $file
set_input_transition 0 [get_ports clk]

# The tile applies its own 5% to the model's arcs.
unset_timing_derate
write_timing_model -library_name sssp_slice_$corner -cell_name sssp_slice $views/sssp_slice_$corner.lib

if {$corner == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/sssp_slice.lef
}
