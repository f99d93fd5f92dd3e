# Tile timing ECO, first session: clock balance, slew repair, useful skew and
# hold cells found on the routed tile, with its wires kept
#
# The second session (eco_timing_route.tcl) makes these edits on the routed
# database, legalises the new and resized cells and routes the changed nets
# alone. The resizer's timing repair cannot serve on a routed tile here (its
# buffer removal and resizing crashed in the global router's callbacks,
# eco-patch-1), so the clock, skew and hold edits are made by hand and timed
# on the routed tile's extraction, read again after each batch. Its slew
# repair runs in this session, which loads no global route.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/crossing.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
source $::env(ROOT)/flow/tile/eco_cells.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set hold_margin 8.0
set setup_guard 10.0
set skew_target 25.0

read_db $out_dir/5_2_route.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The ports' budgets count from the clock's mean arrival at the registers,
# which the timer takes when it reads the constraints, so the extraction
# comes first (eco-last-1).
set spef $out_dir/eco_timing_before.spef
extract_for_timing $spef {ss tt ff}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
proc reannotate {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::spef
  }
}
puts "before the ECO:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"

set block [ord::get_db_block]
set state [inst_state $block]
set original_nets [net_signatures]

# Clocks on the routed wires
#
# Each clk point keeps the clock stage's target, measured as that stage
# measures it (without the derate, since the slices' insertion is nominal):
# a slice buffer the latest slice, a tap the slices' mean arrival. A point a
# whole delay step or more early gets that many BUFx4 after it. The ring
# root's delay chain loses as many buffers as the band's ring registers are
# late against the taps' target, and the ring tree's north branch gets delay
# buffers to meet the band (eco-patch-2). Where a new buffer takes over a
# routed net's pin, the extraction's copy names the new pin at the old pin's
# node (spef_repin.py), or the timer would take the net as an ideal wire.
set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]
set pin_moves {}
proc record_move {net old new master} {
  if {[dict exists $::original_nets $net]} {
    dict set ::pin_moves [list $net $old] [list $new $master]
  }
}
proc repin {} {
  set block [ord::get_db_block]
  set map [open $::out_dir/eco_timing_moves.txt w]
  dict for {key value} $::pin_moves {
    lassign $key net old
    if {[$block findNet $net] != "NULL"} {
      puts $map [list $net $old {*}$value]
    }
  }
  close $map
  puts [exec $::env(PYTHON) $::env(ROOT)/flow/tile/spef_repin.py $::out_dir/eco_timing_before.spef \
    $::out_dir/eco_timing_clock.spef $::out_dir/eco_timing_moves.txt]
  set ::spef $::out_dir/eco_timing_clock.spef
  reannotate
}

# Takes off up to count of the delay buffers named PREFIX_N next to inst's
# input, nearest first; returns how many went
proc remove_input_delays {inst prefix count} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set pattern "^[string map {. \\.} $prefix]_\\d+\$"
  set removed 0
  while {$removed < $count} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp $pattern [$buffer getName]]} {
      break
    }
    set in_net [[$buffer findITerm A] getNet]
    set name [$buffer getName]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $in_net
    record_move [$in_net getName] $name:A [$inst getName]:A [[$inst getMaster] getName]
    incr removed
  }
  return $removed
}

# count delay buffers after inst, with the routed net of its loads moved to
# the last one
#
# The last buffer takes inst's own master where inst is a buffer. As a BUFx4
# it drove a whole leaf's registers, and tile-timing-11 read 68 clock pins
# over sign-off's 60 ps clock slew at TT, up to 75.9 ps, behind such chains.
proc delay_after {inst count tag} {
  set loads [[$inst findITerm Y] getNet]
  add_delay_after $inst $count $tag
  set last [[ord::get_db_block] findInst [$inst getName]_${tag}_[expr {$count - 1}]]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master]} {
    $last swapMaster [[ord::get_db] findMaster $master]
  } else {
    set master [[$last getMaster] getName]
  }
  record_move [$loads getName] [$inst getName]:Y [$last getName]:Y $master
}

unset_timing_derate
sta::worst_slack_cmd max
set slice_points {}
set tap_points {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_slice\d$} [$inst getName]]} {
    lappend slice_points $inst
  } elseif {[regexp {^clk_(south|band)_tap\d$} [$inst getName]]} {
    lappend tap_points $inst
  }
}
if {[llength $slice_points] != 8 || [llength $tap_points] != 8} {
  utl::error FLW 64 "expected 8 taps and 8 slice buffers of clk, found [llength $tap_points] and [llength $slice_points]"
}

# slices first, then the taps to the slices' mean
set clock_edits 0
set slice_arrivals [lmap inst $slice_points {point_arrival $inst clk $slice_insertion}]
set slice_target [tcl::mathfunc::max {*}$slice_arrivals]
foreach inst $slice_points arrival $slice_arrivals {
  set count [expr {max(0, int(floor(($slice_target - $arrival) / $::delay_step)))}]
  puts [format "clock: %-24s %.1f ps, target %.1f ps, %d more" [$inst getName] $arrival $slice_target $count]
  if {$count > 0} {
    delay_after $inst $count timing
    incr clock_edits $count
  }
}
if {$clock_edits > 0} {
  global_connect
  repin
  sta::worst_slack_cmd max
}
set slice_arrivals [lmap inst $slice_points {point_arrival $inst clk $slice_insertion}]
set clk_target [expr {[tcl::mathop::+ {*}$slice_arrivals] / [llength $slice_arrivals]}]
foreach inst $tap_points {
  set arrival [point_arrival $inst clk $slice_insertion]
  set count [expr {max(0, int(floor(($clk_target - $arrival) / $::delay_step)))}]
  puts [format "clock: %-24s %.1f ps, target %.1f ps, %d more" [$inst getName] $arrival $clk_target $count]
  if {$count > 0} {
    delay_after $inst $count timing
    incr clock_edits $count
  }
}

set ring_root [$block findInst ring_clk_root]
set ring_band [$block findInst ring_clk_band]
set ring_north [$block findInst ring_clk_north]
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set band [point_arrival $ring_band ring_clk 0.0]
  set count [expr {max(0, int(floor(($band - $clk_target) / $::delay_step)))}]
  set removed [remove_input_delays $ring_root ring_clk_root_ring_root0 $count]
  puts [format "clock %d: ring band %.1f ps, target %.1f ps, %d of the root's delay buffers taken off" $round $band $clk_target $removed]
  incr clock_edits $removed
  if {$removed == 0} {
    break
  }
  repin
}
for {set round 0} {$round < 3} {incr round} {
  sta::worst_slack_cmd max
  set band [point_arrival $ring_band ring_clk 0.0]
  set north [point_arrival $ring_north ring_clk 0.0]
  set count [expr {max(0, int(floor(($band - $north) / $::delay_step)))}]
  puts [format "clock %d: ring north %.1f ps, band %.1f ps, %d more" $round $north $band $count]
  if {$count == 0} {
    break
  }
  delay_after $ring_north $count timing$round
  incr clock_edits $count
  global_connect
  repin
}
global_connect
repin
puts "clock: $clock_edits delay buffers added or taken off"
report_worst_slack -max
report_worst_slack -min

# Slew
#
# On its own extraction the routed tile had 400 pins over the 320 ps slew
# limit at SS, up to 516 ps (tile-rebuild-3), on nets that the placement's
# repair had left near the limit on estimated parasitics. The resizer's
# repair runs here, in this session without a global route, with a margin
# for the new nets, which stay unrouted until the second session; its
# buffers and resized cells go to that session as edits like the others. In
# a trial on the same database (trial-rd-1) it added 185 buffers and resized
# 9 cells in 17 s, and the timer's count fell from 400 to 98.
# The platform's list of cells not to use goes in first: without it the
# repair took HB1xp67 delay cells for repeaters, and one such on a long net
# added 347 ps to a path (-293.75 ps after the ECO's route, tile-rebuild-4).
# The nets that cross a slice row are held: the repair set their repeaters
# over the slices, where there are no rows, and 51 of the 68 new cells that
# legalisation moved more than 10 um had stood there, up to 93 um away
# (tile-rebuild-4). With them held, no new cell stood over a slice
# (trial-rd-2: 389 buffers on 280 nets). Placement gave the buffers and
# inverters that drive them BUFx12f or INVx11, and the flavour stage's slew
# swaps serve them here.
puts "slew: [sta::max_slew_violation_count] misses before the repair"
restrict_cells
repair_slew_held
reannotate
puts "slew: [sta::max_slew_violation_count] misses after the repair, new nets unrouted"
report_worst_slack -max
report_worst_slack -min

# Useful skew
#
# Each leaf of the top's trees whose registers have an input under
# skew_target of setup slack gets BUFx4 delay buffers after it, as many as
# its worst input needs and as its registers' own outputs allow (each keeps
# skew_target). A leaf that clocks a macro or a slice is left alone. The
# route of the changed nets took about 14 ps off the worst endpoint that
# this timer read before it (eco-patch-4-probe), hence 25 ps. No leaf's
# latest register may pass the latest clk arrival of the balanced tree
# (without the derate, as the balance reads it), so useful skew never widens
# the clock's window and the skew and insertion that the clock stage left
# still hold.
unset_timing_derate
sta::worst_slack_cmd max
set clk_latencies [dict get [::clock_arrival::latencies] clk]
set window_late [tcl::mathfunc::max {*}[lmap inst $slice_points {point_arrival $inst clk $slice_insertion}]]
dict for {pin corners} $clk_latencies {
  set window_late [expr {max($window_late, [sta::time_sta_ui [dict get $corners ss]])}]
}
puts [format "useful skew: latest clk arrival %.1f ps" $window_late]
proc leaf_latest {inst} {
  set latest -1e9
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getInst] == $inst} {
      continue
    }
    set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {$pin != "" && [dict exists $::clk_latencies $pin]} {
      set latest [expr {max($latest, [sta::time_sta_ui [dict get $::clk_latencies $pin ss]])}]
    }
  }
  return $latest
}
set_variation
sta::worst_slack_cmd max
set leaf_slack [dict create]
foreach path_end [find_timing_paths -path_delay max -slack_max $skew_target -group_path_count 1000 -endpoint_path_count 1] {
  set pin [get_property $path_end endpoint]
  if {[$pin is_top_level_port]} {
    continue
  }
  set clock_pin [[[sta::sta_to_db_pin $pin] getInst] findITerm CLK]
  if {$clock_pin == "NULL" || [$clock_pin getNet] == "NULL"} {
    continue
  }
  set driver [[$clock_pin getNet] getFirstOutput]
  if {$driver == "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
    continue
  }
  set leaf [[$driver getInst] getName]
  set slack [get_property $path_end slack]
  if {![dict exists $leaf_slack $leaf] || $slack < [dict get $leaf_slack $leaf]} {
    dict set leaf_slack $leaf $slack
  }
}
set skew_edits 0
dict for {leaf worst} $leaf_slack {
  set inst [$block findInst $leaf]
  set room 1e9
  set macro 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {$sink == $inst} {
      continue
    }
    if {[[$sink getMaster] isBlock]} {
      set macro 1
    }
    foreach output [$sink getITerms] {
      if {![$output isOutputSignal]} {
        continue
      }
      set pin [get_pins -quiet [$sink getName]/[[$output getMTerm] getName]]
      if {$pin == ""} {
        utl::error FLW 69 "pin [$sink getName]/[[$output getMTerm] getName] not found in the timer"
      }
      set value [get_property $pin slack_max]
      if {$value != "" && $value < $room} {
        set room $value
      }
    }
  }
  set need [expr {int(ceil(($skew_target - $worst) / $::delay_step))}]
  set allowed [expr {int(floor(($room - $skew_target) / $::delay_step))}]
  set window [expr {int(floor(($window_late - [leaf_latest $inst]) / $::delay_step))}]
  set count [expr {$macro ? 0 : max(0, min($need, $allowed, $window))}]
  puts [format "useful skew: %s, worst input %.1f ps, outputs %.1f ps, window %d, %d of %d buffers" \
    $leaf $worst $room $window $count $need]
  if {$count > 0} {
    delay_after $inst $count skew
    incr skew_edits $count
  }
}
if {$skew_edits > 0} {
  global_connect
  repin
}
puts "useful skew: $skew_edits delay buffers on [dict size $leaf_slack] leaves"
report_worst_slack -max
report_worst_slack -min

# Hold cells (eco_cells.tcl)
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set jump_deficit 12.0
set hold_prefix timing_hold_
set added 0
set chains [dict create]
set floors [dict create]
set stopped [dict create]
hold_rounds 1 12

# Endpoints that setup stopped
#
# Where one D pin ends both a short and a long path, a hold cell there costs
# the long path its delay. In a dry run of this session on tile-rebuild-2's
# global route (estimated parasitics, eco-dry-1), 33 of 256 hold endpoints,
# all head registers of the crossbar's inputs 3 and 7, were so stopped with
# setup at -56.5 ps and hold at -5.8 ps, ahead of the flavour stage's SL
# swaps that would have paid for them. Here the cells of each stopped
# endpoint's setup paths under setup_guard + hold_room take their SL twins
# (same footprint, so eco_timing_route.tcl routes nothing for them), the
# endpoint's floor is read again, and the hold rounds run once more.
set hold_room 30.0
set vt_swaps [dict create]
if {[dict size $stopped] > 0} {
  foreach name [dict keys $stopped] {
    foreach path_end [find_timing_paths -path_delay max -to [get_pins $name] \
                        -slack_max [expr {$setup_guard + $hold_room}] -group_path_count 50 -endpoint_path_count 50] {
      foreach inst [path_insts $path_end] {
        set master [master_of $inst]
        set twin [vt_twin $master SL]
        if {$twin != "" && ![dict exists $vt_swaps $inst]} {
          vt_swap $inst $twin
          dict set vt_swaps $inst $twin
        }
      }
    }
  }
  reannotate
  puts "hold: [dict size $vt_swaps] cells to SL on the setup paths of [dict size $stopped] stopped endpoints; worst setup [worst max], hold [worst min]"
  foreach name [dict keys $stopped] {
    dict unset floors $name
  }
  set stopped [dict create]
  hold_rounds 13 24
}
set cells 0
dict for {name chain} $chains {
  incr cells [llength $chain]
}
puts "hold: $cells delay cells on [dict size $chains] endpoints, [dict size $stopped] endpoints stopped by setup"
dict for {name floor} $stopped {
  puts "hold: stopped by setup at $name"
}
puts "after the ECO, on extracted parasitics and unrouted new nets:"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

write_edits $out_dir/eco_timing_edits.tcl $state $original_nets "timing ECO"
