# Tile ring clock: the tree built again by hand after the clock stage, then
# hold repair at SS and FF

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/clock.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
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
set_routing_layers -signal M2-M7 -clock M6-M7

proc estimate {} {
  estimate_parasitics -placement
}
estimate
puts "before the ring tree:"
report_worst_slack -max
report_worst_slack -min
report_sink_spread ring_clk

# Ring tree
#
# The ring clock's 147 registers stand in two groups, 81 in the north strip
# above the middle channel and 66 at the top of the band, 190 um apart across
# the north slices. The tree builder's upper buffers fell inside a slice and
# the legaliser strung them along the band's top row, so that six leaf nets
# ran 190 um up the middle channel (hold -84.9 ps at FF and 89.9 ps of clock
# slew at TT against 60 ps in signoff-tile-2). The tree is built again from
# the pin: a root beside it, a branch buffer over each group and leaf buffers
# over clusters of at most 12 registers within 30 um (eco_clock.tcl). Only
# the band branch's net crosses the slices.
set block [ord::get_db_block]
set state [inst_state $block]
set die [$block getDieArea]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set ring_branches [rebuild_ring_tree ring_clk [expr {$band_y + 60.0}]]
legalize_changed $state
estimate
balance_points $ring_branches ring_clk 0.0 ring estimate

# In shift mode ring_clk comes from the tester's source in phase with clk,
# and the two are timed as related clocks, so the ring root is delayed to
# clk's mean arrival at the top's registers. A ring tree left 400 ps early
# asked for 1,191 hold buffers (eco-repair-1). The patch balances both
# clocks again on the routed wires.
sta::worst_slack_cmd max
set total 0.0
set count 0
dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
  set total [expr {$total + [sta::time_sta_ui [dict get $corners ss]]}]
  incr count
}
if {$count == 0} {
  utl::error FLW 90 "no register of clk found in the timer"
}
set clk_target [expr {$total / $count}]
delay_to [$block findInst ring_clk_root] ring_clk $clk_target ring_root estimate
legalize_changed $state
estimate
report_sink_spread clk
report_sink_spread ring_clk

# Hold, as the clock stage repairs it
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
restrict_cells
legalize_changed $state
check_placement -verbose
check_supplies

estimate
report_stage ring
report_worst_slack -min
write_db $out_dir/4_2_ring.odb
