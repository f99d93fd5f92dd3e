# Tile global route

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/4_2_ring.odb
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

source $::env(ROOT)/flow/tile/channels.tcl
tile_routing_setup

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

lassign [crossing_guides $out_dir/reports/crossing_nets.txt] crossing in_lane m7_in_gaps low_in_gaps on_m8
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

# Crossing nets on M7 over the slices
#
# Wherever a crossing net's guide has M7 or a lower layer in a gap, the
# detailed router takes the gap's M5 and M3, and a guide on M8 becomes a
# wire above the top signal layer. The stage fails on any such net, after
# the database is written for a look. M7 in the clock trunk's lane is
# reported only.
if {$m7_in_gaps + $low_in_gaps + $on_m8 > 0} {
  utl::error FLW 41 "of $crossing crossing nets, $m7_in_gaps have M7 and $low_in_gaps lower layers in the gaps; $on_m8 nets are on M8 (reports/crossing_nets.txt)"
}
