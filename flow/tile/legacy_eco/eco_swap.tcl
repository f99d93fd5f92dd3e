# Tile timing ECO, third part: threshold-flavour swaps on the routed tile
#
# The new route of the second part (eco_route.tcl) moves the repaired tile's
# slack away from the estimates that the first part repaired on. What misses
# the route leaves are fixed here without touching a wire: slew misses and
# setup misses take SL cells, hold misses take slower flavours
# (eco_vt.tcl), all timed on the second part's extracted parasitics. With
# nothing to fix, the routed database passes through unchanged.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_vt.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps: setup and hold swaps aim at these slacks; a hold swap needs
# this much setup slack at the cell's output.
set setup_margin 3.0
set hold_margin 3.0
set hold_guard 20.0

read_db $out_dir/5_3_eco.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
proc reannotate {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::out_dir/eco_after.spef
  }
}
reannotate

puts "before the swaps:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

set all [dict create]
dict for {name master} [slew_swaps $out_dir] {
  vt_swap $name $master
  dict set all $name $master
}
if {[dict size $all] > 0} {
  reannotate
}
puts "slew swaps: [dict size $all]; slew misses now [sta::max_slew_violation_count]"
set all [dict merge $all [setup_swaps $setup_margin 4 reannotate]]
set all [dict merge $all [hold_swaps $hold_margin $hold_guard 4 reannotate]]

set list [open $out_dir/reports/eco_swaps.txt w]
dict for {name master} $all {
  puts $list "$name $master"
}
close $list
puts "ECO swaps: [dict size $all] cells (reports/eco_swaps.txt)"
puts "after the swaps:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay min -group_path_count 10 -format end

# No extraction ran in this session, so the database still holds the
# router's patches.
write_db $out_dir/5_4_eco_swap.odb
