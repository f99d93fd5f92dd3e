# Tile timing ECO on the routed database, first part: clock edits and repair
# on extracted parasitics. The second part (eco_route.tcl) routes the result.
#
# signoff-tile-2 read the routed tile before any ECO: setup -127.1 ps, of
# which 92 ps was skew between the clk taps that the tree stage had balanced
# on placement estimates, hold -84.9 ps and 89.9 ps of clock slew on the ring
# clock's tree (eco_clock.tcl), and 692 slew misses on long wires. So this
# part builds the ring tree again, balances both clocks on the extracted
# parasitics, repairs slew, setup and hold, legalises only new and resized
# cells and takes every wire off.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/clock.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/5_2_route.odb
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

set block [ord::get_db_block]
set spef $out_dir/eco_before.spef
extract_for_timing $spef {ss ff}
puts "before the ECO:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
report_clock_tree

remove_fillers
set state [inst_state $block]
set original_nets [net_signatures]

# Ring clock tree, legalised before its nets are estimated
set die [$block getDieArea]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / [$block getDbUnitsPerMicron]}]
set ring_branches [rebuild_ring_tree ring_clk [expr {$band_y + 60.0}]]
legalize_changed $state

# Nets that the edits made or changed get placement estimates; the others
# keep their extracted parasitics, read again over the estimates from a copy
# of the SPEF without the changed nets (spef_without.py). Read whole, the old
# sections put a changed net's new pins at its driver: a delay buffer ahead of
# a slice's clock buffer then made that slice 8 ps earlier, not 24 ps later
# (trial eco-repair-1).
proc annotate {} {
  global out_dir spef original_nets
  set changed {}
  dict for {name pins} [net_signatures] {
    if {![dict exists $original_nets $name] || [dict get $original_nets $name] != $pins} {
      lappend changed $name
    }
  }
  set list [open $out_dir/eco_changed_nets.txt w]
  puts $list [join $changed \n]
  close $list
  puts [exec $::env(PYTHON) $::env(ROOT)/flow/tile/spef_without.py $spef $out_dir/eco_kept.spef $out_dir/eco_changed_nets.txt]
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $out_dir/eco_kept.spef
  }
}
annotate

set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]
balance_points $ring_branches ring_clk 0.0 ring annotate

set clk_points {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(south|band)_tap\d$|^clk_slice\d$} [$inst getName]]} {
    lappend clk_points $inst
  }
}
if {[llength $clk_points] != 16} {
  utl::error FLW 41 "expected 8 taps and 8 slice buffers of clk, found [llength $clk_points]"
}
set removed 0
foreach inst $clk_points {
  incr removed [remove_delays_before $inst]
}
puts "clock-tree stage delay buffers taken off: $removed"
annotate
balance_points $clk_points clk $slice_insertion eco annotate

# In shift mode ring_clk comes from the tester's source in phase with clk, and
# the two are timed as related clocks. The ring clock is therefore delayed to
# clk's arrival, so that paths between the clocks need no hold buffers for
# the difference (a ring tree left 400 ps early asked for 1,191 of them in
# trial eco-repair-1).
sta::worst_slack_cmd max
set clk_target [tcl::mathfunc::max {*}[lmap inst $clk_points {point_arrival $inst clk $slice_insertion}]]
delay_to [$block findInst ring_clk_root] ring_clk $clk_target ring_root annotate
legalize_changed $state
annotate
report_clock_tree
report_sink_spread clk
report_sink_spread ring_clk
puts "after the clock edits:"
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay min -group_path_count 30 -format end
report_checks -path_delay min -format full_clock_expanded -digits 1

repair_design
repair_timing -setup -repair_tns 100 -setup_margin 10
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
restrict_cells
legalize_changed $state
check_placement -verbose

puts "after repair, on extracted and estimated parasitics:"
report_stage eco_repair
report_worst_slack -min

# Every wire comes off for a new route from scratch (flow/common/eco.tcl says
# why the routed wires are not kept).
set taken 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
}
puts "ECO: wires of $taken nets taken off"
write_db $out_dir/5_3_eco_repair.odb
