# Tile clock trees: a spine of taps for the top's registers and the slices,
# local trees below the taps, each tap delayed to the latest, then setup and
# hold repair at SS and FF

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
set_routing_layers -signal M2-M7 -clock M6-M7

# The tile's clock spines run hundreds of um, so its clock nets keep to M6
# and M7, whose resistance is 40% below M5's.
set_wire_rc -clock -layer M6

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

# Taps
#
# The clk pin is at the south centre. A root buffer beside it drives two
# spines. The band spine runs up the middle channel to the band centre and
# splits east and west to a buffer at the centre of each half. The south
# spine does the same along the south strip. Each half buffer drives a tap at
# the centre of each of its two slice columns, and in the band also one
# buffer beside the clock pin of each of its four slices. Every register of
# the top joins the tap of its strip and column, and the tree builder makes a
# local tree below each tap only. The top's registers lie in the band and the
# south strip, the north strip holds ring_clk registers only.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set centre_x [expr {$width / 2.0}]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set south_y 3.0
set clk_net [$block findNet clk]

set slice_pins {}
set tap_pins {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend slice_pins $iterm
    continue
  }
  lassign [$inst getLocation] x y
  set strip [expr {$y < $band_y * $dbu / 2 ? "south" : "band"}]
  set column [expr {min(3, int(double($x) / $dbu / ($width / 4)))}]
  dict lappend tap_pins "$strip $column" $iterm
}
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}
if {[llength $slice_pins] != 8} {
  utl::error FLW 30 "expected 8 slice clock pins, found [llength $slice_pins]"
}

# Each half buffer stands midway between the clock pins of its two slice
# columns, so that the four slices of a half see equal wires.
set pin_x {}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set pin_x [lsort -real -unique $pin_x]
if {[llength $pin_x] != 4} {
  utl::error FLW 31 "expected the slice clock pins in 4 columns, found [llength $pin_x]"
}
set half_x [list [expr {([lindex $pin_x 0] + [lindex $pin_x 1]) / 2}] [expr {([lindex $pin_x 2] + [lindex $pin_x 3]) / 2}]]

set root [clock_buffer clk_root BUFx16f_ASAP7_75t_L $clk_net $centre_x $south_y]
set spines [dict create \
  south [clock_buffer clk_south BUFx16f_ASAP7_75t_L $root $centre_x $south_y] \
  band [clock_buffer clk_band BUFx16f_ASAP7_75t_L $root $centre_x $band_y]]
set taps {}
foreach strip {south band} y [list $south_y $band_y] {
  foreach half {0 1} {
    set half_net [clock_buffer clk_${strip}_half$half BUFx16f_ASAP7_75t_L [dict get $spines $strip] [lindex $half_x $half] $y]
    dict set halves "$strip $half" $half_net
    foreach column [list [expr {2 * $half}] [expr {2 * $half + 1}]] {
      if {![dict exists $tap_pins "$strip $column"]} {
        continue
      }
      set tap_x [expr {$width * (0.125 + 0.25 * $column)}]
      set tap [clock_buffer clk_${strip}_tap$column BUFx12f_ASAP7_75t_L $half_net $tap_x $y]
      foreach iterm [dict get $tap_pins "$strip $column"] {
        $iterm connect $tap
      }
      dict set taps "$strip $column" $tap
    }
  }
}
foreach iterm $slice_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set y [expr {$y < $band_y ? $y + 2.0 : $y - 2.0}]
  regexp {g_slice\D*(\d)} [[$iterm getInst] getName] -> index
  set half_net [dict get $halves "band [expr {$x < $centre_x ? 0 : 1}]"]
  $iterm connect [clock_buffer clk_slice$index BUFx12f_ASAP7_75t_L $half_net $x $y]
}
global_connect

# local trees below the taps, and the ring clock's
set tree_nets [list [[$block findNet ring_clk] getName]]
dict for {key tap} $taps {
  lappend tree_nets [$tap getName]
}
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets $tree_nets

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
write_db $out_dir/4_1_tree.odb

# Balance
#
# A slice register sees the clock at its slice pin plus the slice's own
# insertion, which its views carry in every arc. Each tap and each slice
# buffer gets delay buffers at its input until its mean arrival is within
# 10 ps of the latest.
set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]

proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  sta::time_sta_ui [dict get $times clk ss]
}

# mean arrival of each tap's registers and of each slice's registers
proc tap_arrivals {} {
  global tap_pins slice_pins slice_insertion block
  sta::worst_slack_cmd max
  set arrivals {}
  set registers [dict get [::clock_arrival::latencies] clk]
  dict for {key iterms} $tap_pins {
    set total 0.0
    foreach iterm $iterms {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set total [expr {$total + [sta::time_sta_ui [dict get $registers $pin ss]]}]
    }
    dict set arrivals [$block findInst clk_[join $key _tap]] [expr {$total / [llength $iterms]}]
  }
  foreach iterm $slice_pins {
    regexp {g_slice\D*(\d)} [[$iterm getInst] getName] -> index
    dict set arrivals [$block findInst clk_slice$index] [expr {[pin_arrival $iterm] + $slice_insertion}]
  }
  return $arrivals
}

# The target is the latest arrival before any delay goes in. A BUFx4 adds
# about 24 ps, so each round adds the whole estimated count at once and later
# rounds only trim.
set step 24.0
set target {}
for {set round 0} {$round < 6} {incr round} {
  set arrivals [tap_arrivals]
  if {$target == {}} {
    set target [tcl::mathfunc::max {*}[dict values $arrivals]]
  }
  set added 0
  dict for {inst arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $step))}]
    puts [format "balance %d: %-18s %.1f ps, target %.1f ps, %d more" $round [$inst getName] $arrival $target $count]
    for {set index 0} {$index < $count} {incr index} {
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      set net [$input getNet]
      $input disconnect
      $input connect [clock_buffer [$inst getName]_delay${round}_$index BUFx4_ASAP7_75t_L $net \
        [expr {double($x) / $dbu - 1.0 - $index}] [expr {double($y) / $dbu}]]
      incr added
    }
  }
  if {$added == 0} {
    break
  }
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
