# Tile clock trees: the slice trunk, the top's own tree delayed to the
# slices' insertion, then setup and hold repair at SS and FF

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/plan.tcl
source $::env(ROOT)/flow/common/clock.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/3_place.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
restrict_cells
read_constraints $::env(SDC)
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Places a new clock buffer at x y (um) between in_net and a new net
proc clock_buffer {name master in_net x y} {
  global block dbu
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out_net [odb::dbNet_create $block ${name}_clk]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $out_net
}

# top registers
# The slices leave the net for the build, so the tree builder sees only the
# top's own registers.
set slice_pins [detach_macro_clocks clk]
if {[llength $slice_pins] != 8} {
  utl::error FLW 30 "expected 8 slice clock pins, found [llength $slice_pins]"
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Slice trunk
#
# The clk pin is at the south centre. A root buffer in the south strip drives
# a wire up the middle channel to the band centre, which splits east and
# west to a buffer at the centre of each half. Each half buffer drives four
# slice buffers, one beside each slice's clock pin in the band, so every
# slice sees the same wire and buffer depth.
set die [$block getDieArea]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set clk_net [$block findNet clk]
set trunk [clock_buffer clk_trunk_root BUFx16f_ASAP7_75t_L $clk_net $centre_x 3.0]
set trunk [clock_buffer clk_trunk_band BUFx16f_ASAP7_75t_L $trunk $centre_x $band_y]
set halves {}
foreach side {west east} offset {-0.25 0.25} {
  set x [expr {$centre_x + $offset * [$die dx] / $dbu}]
  dict set halves $side [clock_buffer clk_trunk_$side BUFx16f_ASAP7_75t_L $trunk $x $band_y]
}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $band_y ? $y + 2.0 : $y - 2.0}]
  set side [expr {$x < $centre_x ? "west" : "east"}]
  regexp {g_slice\D*(\d)} [[$iterm getInst] getName] -> index
  set leaf [clock_buffer clk_trunk_slice$index BUFx12f_ASAP7_75t_L [dict get $halves $side] $x $y]
  $iterm connect $leaf
}
global_connect

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Balance
#
# A slice register sees the trunk's arrival at the slice pin plus the slice's
# own insertion, which its views carry in every arc. The top's registers are
# delayed by buffers ahead of their tree's root until their mean arrival
# reaches that sum. Each buffer stands beside the previous one in the strip.
set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]
proc slice_arrival {} {
  global slice_pins
  set total 0.0
  foreach iterm $slice_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [sta::time_sta_ui [dict get $times clk ss]]}]
  }
  expr {$total / [llength $slice_pins]}
}

set root [[$block findInst clkbuf_0_clk] findITerm A]
for {set count 0} {$count < 20} {incr count} {
  set target [expr {[slice_arrival] + $slice_insertion}]
  set top [mean_clock_arrival clk ss]
  puts [format "balance: top %.1f ps, slices %.1f ps" $top $target]
  if {$top >= $target - 10.0} {
    break
  }
  lassign [[$root getInst] getLocation] x y
  set net [$root getNet]
  $root disconnect
  $root connect [clock_buffer clk_delay$count BUFx4_ASAP7_75t_L $net \
    [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]]
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
report_clock_tree
report_sink_spread clk

repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
restrict_cells
global_connect

detailed_placement -max_displacement {120 120}
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage cts
report_clock_tree
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1
write_db $out_dir/4_cts.odb
