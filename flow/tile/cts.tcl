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
# The clk pin is at the south centre. A root buffer beside it drives one
# trunk up the middle channel to a buffer at the band centre, which every
# sink reaches before its own branch, so that the derate counts only on the
# branches. The centre buffer drives the band spine east and west, to a
# buffer at the centre of each half, and the south spine, which runs back
# down the channel and splits the same way along the south strip.
# Each half buffer drives a tap at the centre of each of its two slice
# columns, and in the band also one buffer beside the clock pin of each of
# its four slices. Every register of the top joins the tap of its strip and
# column, and the tree builder makes a local tree below each tap only. The
# top's registers lie in the band and the south strip, the north strip holds
# ring_clk registers only. The channel has no rows, so the trunk and the
# south spine are single wires of about 185 um on M6 and M7.
set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set centre_x [expr {$width / 2.0}]
set band_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set south_y 3.0
set clk_net [$block findNet clk]

set tap_columns 4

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
  set column [expr {min($tap_columns - 1, int(double($x) / $dbu / ($width / $tap_columns)))}]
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
set centre [clock_buffer clk_centre BUFx16f_ASAP7_75t_L $root $centre_x $band_y]
set spines [dict create \
  south [clock_buffer clk_south BUFx16f_ASAP7_75t_L $centre $centre_x $south_y] \
  band $centre]
set taps {}
foreach strip {south band} y [list $south_y $band_y] {
  foreach half {0 1} {
    # A buffer midway keeps both halves' wires alike; left to the clock
    # net repair, the west half got two repeaters and the east one, 35 ps
    # apart (tile-cts-probe-1).
    set mid_x [expr {($centre_x + [lindex $half_x $half]) / 2.0}]
    set mid_net [clock_buffer clk_${strip}_mid$half BUFx16f_ASAP7_75t_L [dict get $spines $strip] $mid_x $y]
    set half_net [clock_buffer clk_${strip}_half$half BUFx16f_ASAP7_75t_L $mid_net [lindex $half_x $half] $y]
    dict set halves "$strip $half" $half_net
    for {set column [expr {$half * $tap_columns / 2}]} {$column < ($half + 1) * $tap_columns / 2} {incr column} {
      if {![dict exists $tap_pins "$strip $column"]} {
        continue
      }
      set tap_x [expr {$width * (0.5 + $column) / $tap_columns}]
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
# Clusters of at most 20 um: with the builder's default the south strip's
# registers, 6 um tall and 213 um wide under each tap, took leaf wires of up
# to 18 ps (tile-cts-probe-4).
clock_tree_synthesis -sink_clustering_enable -sink_clustering_max_diameter 20 \
  -repair_clock_nets -dont_use_dummy_load \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -clk_nets $tree_nets

# Stray registers
#
# The builder can hang a register on a buffer far from it: in
# tile-cts-probe-7 u_mem_path's rsp_data_band[383] register stood 84 um from
# the buffer that clocked it, 18 ps after its neighbours, and set both the
# insertion and the skew, and no buffer of its own tap stood nearer. Each
# register more than stray_um from its clock buffer moves to the nearest
# buffer of its strip's trees that clocks registers, or, where there is
# none within stray_um, gets a buffer of its own beside it, driven from the
# net that feeds the buffer that clocked it.
set stray_um 20.0
set drivers {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set clocks_registers 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set clocks_registers 1
      break
    }
  }
  if {!$clocks_registers} {
    continue
  }
  # the tap above it
  set above $inst
  while {$above != "NULL" && ![string match clk_*_tap* [$above getName]]} {
    set feed [[$above findITerm A] getNet]
    set above [expr {$feed == "NULL" || [$feed getFirstOutput] == "NULL" ? "NULL" : [[$feed getFirstOutput] getInst]}]
  }
  if {$above != "NULL" && [regexp {^clk_([a-z]+)_tap} [$above getName] -> strip]} {
    dict lappend drivers $strip $inst
  }
}
set strays 0
dict for {strip buffers} $drivers {
  set buffers [lsort -unique $buffers]
  foreach buffer $buffers {
    lassign [$buffer getLocation] bx by
    foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst == $buffer || [string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {abs($x - $bx) + abs($y - $by) <= $stray_um * $dbu} {
        continue
      }
      set best $buffer
      set best_distance [expr {abs($x - $bx) + abs($y - $by)}]
      foreach other $buffers {
        lassign [$other getLocation] ox oy
        set distance [expr {abs($x - $ox) + abs($y - $oy)}]
        if {$distance < $best_distance} {
          set best $other
          set best_distance $distance
        }
      }
      if {$best_distance > $stray_um * $dbu} {
        $iterm disconnect
        set net [clock_buffer clkbuf_stray_$strays BUFx4_ASAP7_75t_L [[$buffer findITerm A] getNet] \
          [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        $iterm connect $net
        lappend buffers [[$net getFirstOutput] getInst]
        puts [format "stray: %s from %s to a buffer of its own" [$inst getName] [$buffer getName]]
        incr strays
      } elseif {$best != $buffer} {
        $iterm disconnect
        $iterm connect [[$best findITerm Y] getNet]
        puts [format "stray: %s from %s to %s, %.1f um" [$inst getName] [$buffer getName] [$best getName] [expr {double($best_distance) / $dbu}]]
        incr strays
      }
    }
  }
}
puts "stray registers moved: $strays"

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
write_db $out_dir/4_1_tree.odb

# Balance
#
# A slice register sees the clock at its slice pin plus the slice's own
# insertion, which its views carry in every arc. Each slice buffer gets
# delay buffers at its input until its slice's mean arrival is within 12 ps
# of the latest slice's. Each tap is then brought to the slices' mean, not
# to the latest sink, so that the top's registers sit in the middle of the
# slices' window and no branch carries more delay than it needs.
set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]

# The slices' insertion is nominal, so the taps are balanced without the
# derate too; with it, tile-cts-probe-3 put every tap 11 ps early.
unset_timing_derate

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

# Takes the delay buffer next to a clock point's input out again
proc remove_delay {inst} {
  set input [$inst findITerm A]
  set net [$input getNet]
  set driver [[$net getFirstOutput] getInst]
  if {![string match *_delay* [$driver getName]]} {
    return 0
  }
  set upstream [[$driver findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  return 1
}

# A BUFx4 adds 24 to 30 ps, so each round adds or takes out the whole
# estimated count at once. What is left under a step is trimmed by the
# point's own buffer strength, a few ps a step. The slices' targets are fixed
# before any delay goes in, the taps' once the slices are done.
set step 26.0
set trim_ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set slice_target {}
set tap_target {}
for {set round 0} {$round < 10} {incr round} {
  set arrivals [tap_arrivals]
  set slice_times [dict filter $arrivals script {inst arrival} {string match clk_slice* [$inst getName]}]
  if {$slice_target == {}} {
    set slice_target [tcl::mathfunc::max {*}[dict values $slice_times]]
  }
  set changed 0
  dict for {inst arrival} $arrivals {
    if {[string match clk_slice* [$inst getName]]} {
      set target $slice_target
    } elseif {$tap_target == {}} {
      continue
    } else {
      set target $tap_target
    }
    set error [expr {$target - $arrival}]
    # whole steps only past three quarters, so that a point never swings
    # a step either side of its target (tile-cts-probe-5)
    set count [expr {int($error / $step + ($error > 0 ? 0.25 : -0.25))}]
    puts [format "balance %d: %-18s %.1f ps, target %.1f ps, %d more" $round [$inst getName] $arrival $target $count]
    for {set index 0} {$index < $count} {incr index} {
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      set net [$input getNet]
      $input disconnect
      $input connect [clock_buffer [$inst getName]_delay${round}_$index BUFx4_ASAP7_75t_L $net \
        [expr {double($x) / $dbu - 1.0 - $index}] [expr {double($y) / $dbu}]]
      incr changed
    }
    for {set index 0} {$index < -$count} {incr index} {
      incr changed [remove_delay $inst]
    }
    if {$count == 0 && abs($error) > 5.0} {
      set ladder_index [lsearch -exact $trim_ladder [[$inst getMaster] getName]]
      set next [expr {$ladder_index + ($error > 0 ? -1 : 1)}]
      if {$ladder_index >= 0 && $next >= 0 && $next < [llength $trim_ladder]} {
        $inst swapMaster [[ord::get_db] findMaster [lindex $trim_ladder $next]]
        incr changed
      }
    }
  }
  if {$changed == 0} {
    if {$tap_target != {}} {
      break
    }
    set tap_target [expr {[tcl::mathop::+ {*}[dict values $slice_times]] / [dict size $slice_times]}]
    continue
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
set_variation
report_clock_tree
report_sink_spread clk

# Global route reads the band's crossbar paths 100 ps and more worse than
# placement estimates do (tile-rebuild-1: +3.80 ps here, -107.01 ps there).
# A 40 ps margin here took the trial's global route from -99.12 to -61.85 ps
# (tile-trial-1 against tile-trial-2).
repair_timing -setup -repair_tns 100 -setup_margin 40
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
