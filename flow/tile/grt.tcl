# Tile global route

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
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

# The global router blocks the top routing layer over a block whose
# obstructions reach the layer below it, so with M7 on top no net crossed a
# slice: they ran through the 11.7 um channels on M3, with detours of 100 um
# and slews up to 1.6 ns (890 misses). M8 is therefore in range with no
# capacity, which leaves M7 open over the slices.
set_routing_layers -signal M2-M8 -clock M6-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_global_routing_layer_adjustment M8 1.0
set_macro_extension 2
source $::env(ROOT)/flow/tile/channels.tcl
close_channels_below_m7

# The wires between the south strip and the band run 200 um and more, and
# plain layer assignment left them on M2 and M3 (-294 ps on the trial), so
# the assignment is resistance-aware (tile_global_route).

# Overflow that the ring links leave
#
# With the ring links buffered, a probe of five overflow iterations left 815
# overflows, all but a few of them on five nets that cross a south slice
# straight from a buffer in the band to one in the south strip (317 gcells
# each on M5 and M7, in columns where the slices' M7 straps leave three
# tracks or none). A route with 100 overflow iterations had done only 33 of
# them after 30 minutes (tile-grt-6, stopped). So each
# route here runs 10 overflow iterations and goes on with what is left; the
# log's congestion table gives it, and the detailed router has to clear it.
proc tile_global_route {report} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] != "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
  pin_access
  global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $report -verbose \
    -resistance_aware -critical_nets_percentage 5
}
tile_global_route $out_dir/reports/congestion.rpt
estimate_parasitics -global_routing

# No repair here. One round of repair on these parasitics (722 buffers for
# slew, then hold buffers) once left a new global route that had not removed
# its overflow after 75 minutes, and on the placement with buffered ring
# links repair_design had not finished its first pass over the 45,274 nets
# after 25 minutes (tile-grt-7, stopped). The ECO stage repairs on extracted
# parasitics.
report_stage grt
report_worst_slack -min
write_db $out_dir/5_1_grt.odb
