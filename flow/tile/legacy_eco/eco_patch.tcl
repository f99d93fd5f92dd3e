# Tile timing ECO, fourth part, first session: edits found on the routed
# tile, with its wires kept
#
# What the swaps (eco_swap.tcl) cannot mend needs new cells: the clock
# points balanced again on the routed wires, and hold misses in shift mode
# on the paths from clk into ring_clk's registers. A new route of the whole
# tile moves every other net's slack (eco_route.tcl), so this part keeps the
# routed wires.
#
# The resizer could not serve on this database: its buffer removal crashed
# in the global router's estimate of a buffered net, and with that move left
# out a resize crashed in the global router's database callback
# (GlobalRouter::addDirtyNet). So the edits are made here by hand, timed on
# the second part's extracted parasitics (read again after each batch, as in
# eco_vt.tcl): each failing hold endpoint gets delay cells ahead of its pin.
# Setup is left as the swaps leave it: a trial that took each buffer on the
# failing reset paths a drive up moved the worst slack from -13.1 to -94.1,
# -56.6 and -10.1 ps over three rounds (each larger buffer loads the long
# wire before it), with 114 cells resized, so it was taken out. This session writes only
# the list of edits (eco_patch_edits.tcl); the second session
# (eco_patch_route.tcl) makes them on the routed database as read,
# legalises the new and resized cells and routes the changed nets alone.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/eco_vt.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set hold_margin 5.0

read_db $out_dir/5_4_eco_swap.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
# The threshold swaps changed no wire, so the second part's extraction holds.
# After the clock edits below it is read from a copy whose moved pins stand
# at their new cells (spef_repin.py).
set spef $out_dir/eco_after.spef
proc reannotate {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef
  }
}
reannotate
puts "before the patch:"
report_tns
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set state [inst_state $block]
set original_nets [net_signatures]

# Clocks, balanced again on the routed wires
#
# The ECO's first part balanced the clock points with its edited nets timed
# as ideal wires: in its session each read_spef took away the placement
# estimates that annotate had made just before, so every new or changed net
# had no wire at all. The ring tree's net from its root beside the pin to
# the band's branch buffer (about 200 um across the north slices) counted
# 0 ps where the routed tile has about 140 ps at SS, so the ring registers
# in the band came 200 ps after the clk registers that feed them (hold
# -130.0 ps, eco-swap-2), and the clk points, balanced within 19 ps there,
# spread over 47 ps here. On the extracted wires: the ring root's delay chain
# (delay_to in eco.tcl) loses as many buffers as the band branch is late,
# the north branch gets delay buffers to meet the band, and each clk point
# that is early by a whole buffer gets buffers after it (balance_points'
# rule, target the latest point).
set slice_insertion [string trim [read [open $slice_views/sssp_slice_ss.latency]]]
set pin_moves {}
# Only nets that the routed tile had are in its SPEF; a new net stays ideal
# (each is a 1 um hop between delay buffers).
proc record_move {net old new master} {
  if {[dict exists $::original_nets $net]} {
    dict set ::pin_moves [list $net $old] [list $new $master]
  }
}
proc repin {} {
  set block [ord::get_db_block]
  set map [open $::out_dir/eco_patch_moves.txt w]
  dict for {key value} $::pin_moves {
    lassign $key net old
    if {[$block findNet $net] == "NULL"} {
      continue
    }
    puts $map [list $net $old {*}$value]
  }
  close $map
  puts [exec $::env(PYTHON) $::env(ROOT)/flow/tile/spef_repin.py $::out_dir/eco_after.spef \
    $::out_dir/eco_patch_clock.spef $::out_dir/eco_patch_moves.txt]
  set ::spef $::out_dir/eco_patch_clock.spef
  reannotate
}

# Takes off up to count of the delay buffers named PREFIX_N next to inst's
# input, nearest first; returns how many went. The same walk as
# remove_delays_before in eco_clock.tcl, with a count and the pin moves
# recorded; that file is an input of the ECO's first part, whose layout is
# the one signed off, so it is left as it ran.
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

# count delay buffers after inst (eco_clock.tcl), with the routed net of its
# loads moved to the last one
proc delay_after {inst count tag} {
  set loads [[$inst findITerm Y] getNet]
  add_delay_after $inst $count $tag
  record_move [$loads getName] [$inst getName]:Y [$inst getName]_${tag}_[expr {$count - 1}]:Y BUFx4_ASAP7_75t_L
}

sta::worst_slack_cmd max
set clk_points {}
set clk_arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^clk_(south|band)_tap\d$|^clk_slice\d$} [$inst getName]]} {
    lappend clk_points $inst
    dict set clk_arrivals $inst [point_arrival $inst clk $slice_insertion]
  }
}
if {[llength $clk_points] != 16} {
  utl::error FLW 64 "expected 8 taps and 8 slice buffers of clk, found [llength $clk_points]"
}
set clk_target [tcl::mathfunc::max {*}[dict values $clk_arrivals]]
set clock_edits 0
dict for {inst arrival} $clk_arrivals {
  set count [expr {max(0, int(floor(($clk_target - $arrival) / $::delay_step)))}]
  puts [format "patch clock: %-24s %.1f ps, target %.1f ps, %d more" [$inst getName] $arrival $clk_target $count]
  if {$count > 0} {
    delay_after $inst $count patch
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
  puts [format "patch clock %d: ring band %.1f ps, target %.1f ps, %d of the root's delay buffers taken off" $round $band $clk_target $removed]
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
  puts [format "patch clock %d: ring north %.1f ps, band %.1f ps, %d more" $round $north $band $count]
  if {$count == 0} {
    break
  }
  delay_after $ring_north $count patch$round
  incr clock_edits $count
  global_connect
  repin
}
global_connect
repin
puts "patch clock: $clock_edits delay buffers added or taken off"
foreach inst $clk_points {
  puts [format "patch clock after: %-24s %.1f ps" [$inst getName] [point_arrival $inst clk $slice_insertion]]
}
puts [format "patch clock after: ring north %.1f ps, band %.1f ps" \
  [point_arrival $ring_north ring_clk 0.0] [point_arrival $ring_band ring_clk 0.0]]
puts "after the clock edits:"
report_worst_slack -max
report_worst_slack -min

# Useful skew for the setup misses at the top's registers
#
# signoff-tile-5's setup misses (-26.8 ps, 33 endpoints) are mostly the
# mem_req0_ready port's paths into u_mem_path.u_channel0's address
# registers, clocked 84 ps before the register that the port's budget counts
# from; the port's net crosses a south slice on M7, where no repeater can
# stand. Each leaf of the top's trees (clkbuf_leaf_*) whose registers have an
# input under skew_target of setup slack gets delay buffers after it
# (delay_after: BUFx4 steps of delay_step), as many as its worst input needs
# to reach skew_target and as its registers' own outputs allow (each keeps
# skew_target of setup slack). This timer read the worst endpoint 14.8 ps
# better than signoff did (eco-patch-2 -11.96 ps against signoff-tile-5's
# -26.8 ps on the same layout), and in eco-patch-4-probe the route of the
# new and changed nets took a further 13.8 ps off the worst endpoint (+10.32
# ps before it, -3.52 ps after four router passes), hence the target of 25
# ps on this timer, not 15 ps as in eco-patch-4. A leaf that clocks a macro
# or a slice is left alone. The hold repair below answers the paths into
# these registers that the later clock makes short.
set skew_target 25.0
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
  set count [expr {$macro ? 0 : max(0, min($need, $allowed))}]
  puts [format "useful skew: %s, worst input %.1f ps, outputs %.1f ps, %d of %d buffers" \
    $leaf $worst $room $count $need]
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

# Hold: delay cells ahead of each failing endpoint's pin, the smallest first.
# Each round gives every endpoint still under the margin one step: its
# nearest delay cell a size up (HB1 to HB4), or a new HB1 cell. A step that
# takes the endpoint's setup slack under the smaller of its slack before
# the patch and setup_guard is taken back, and that endpoint gets no more.
# With one HB4 cell a round, eco-patch-2's first session moved setup from
# -12.51 to -46.79 ps.
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set setup_guard 10.0
proc pin_setup_slack {name} {
  set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc insert_delay {iterm name master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set sink [$iterm getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  $inst setLocation {*}[$sink getLocation]
  $inst setPlacementStatus PLACED
}
proc take_out_delay {iterm name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $iterm connect $in_net
}
set added 0
set chains [dict create]
set floors [dict create]
set blocked [dict create]
for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
  set pins {}
  foreach path_end $ends {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      set iterm [sta::sta_to_db_pin $pin]
      if {![dict exists $blocked [iterm_name $iterm]]} {
        lappend pins $iterm
      }
    }
  }
  if {[llength $pins] == 0} {
    break
  }
  set steps {}
  foreach iterm $pins {
    set name [iterm_name $iterm]
    if {![dict exists $floors $name]} {
      dict set floors $name [expr {min([pin_setup_slack $name], $setup_guard)}]
    }
    set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
    set last [lindex $chain end]
    set index -1
    if {$last != ""} {
      set index [lsearch $ladder [[[$block findInst $last] getMaster] getName]]
    }
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      [$block findInst $last] swapMaster [[ord::get_db] findMaster [lindex $ladder [expr {$index + 1}]]]
      lappend steps [list $iterm resize $last [lindex $ladder $index]]
    } else {
      set cell patch_hold_$added
      incr added
      insert_delay $iterm $cell [lindex $ladder 0]
      dict lappend chains $name $cell
      lappend steps [list $iterm insert $cell {}]
    }
  }
  reannotate
  set undone 0
  foreach step $steps {
    lassign $step iterm kind cell master
    set name [iterm_name $iterm]
    if {[pin_setup_slack $name] >= [dict get $floors $name]} {
      continue
    }
    if {$kind == "resize"} {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
    } else {
      take_out_delay $iterm $cell
      dict set chains $name [lrange [dict get $chains $name] 0 end-1]
    }
    dict set blocked $name 1
    incr undone
  }
  if {$undone > 0} {
    reannotate
  }
  puts "hold round $round: [llength $pins] endpoints under $hold_margin ps, $undone steps taken back for setup; worst setup [worst max], hold [worst min]"
}
set cells 0
dict for {name chain} $chains {
  incr cells [llength $chain]
}
puts "hold: $cells delay cells on [dict size $chains] endpoints, [dict size $blocked] endpoints stopped by setup"
dict for {name floor} $blocked {
  puts "hold: stopped by setup at $name"
}
puts "after the patch, on extracted parasitics and unrouted new nets:"
report_tns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -format end
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 20 -format end

# A second buffer for the short nets at the slew limit
#
# The scan enable reaches the crossbar's registers through BUFx16f buffers
# that each drive 20 to 40 pins over 80 to 150 um of M2 to M4, the most
# resistive layers (signoff-tile-5: 77 SE pins over the 320 ps limit, up to
# 0.41 ns). A net driven by a buffer, spanning less than split_max_span, with
# at least split_fanout loads and a load's slew of split_slew or more, gets a
# second buffer of the same cell on the same input net: the half of the
# loads farther from the driver moves to it, and it stands at their centroid
# until legalised. A net is split only if every load keeps split_hold_floor
# of hold slack, since the loads' wires change. The long nets that cross
# the slices are left alone: their slew is the wire's own.
set split_slew 280.0
set split_fanout 8
set split_hold_floor 50.0
set split_max_span 150.0
# Half-perimeter of the net's cells and ports, in um
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
  if {[llength $xs] == 0} {
    return 0.0
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                       + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
}
proc split_loads {net} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  set buffer [$driver getInst]
  set input [[$buffer findITerm A] getNet]
  lassign [$buffer getLocation] dx dy
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] == $buffer} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {abs($x - $dx) + abs($y - $dy)}] $iterm $x $y]
  }
  set far [lrange [lsort -integer -index 0 $loads] [expr {[llength $loads] / 2}] end]
  set name [$buffer getName]_split
  set new [odb::dbInst_create $block [$buffer getMaster] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  [$new findITerm A] connect $input
  [$new findITerm Y] connect $new_net
  set sx 0
  set sy 0
  foreach load $far {
    lassign $load distance iterm x y
    $iterm disconnect
    $iterm connect $new_net
    incr sx $x
    incr sy $y
  }
  $new setLocation [expr {$sx / [llength $far]}] [expr {$sy / [llength $far]}]
  $new setPlacementStatus PLACED
  return [llength $far]
}
set split {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
      || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] < $split_fanout + 1} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver == "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]
      || [net_span $net] >= $split_max_span} {
    continue
  }
  set slew 0.0
  set hold 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    set value [get_property $pin slew_max]
    if {$value != "" && $value > $slew} {
      set slew $value
    }
    set value [get_property $pin slack_min]
    if {$value != "" && $value < $hold} {
      set hold $value
    }
  }
  if {$slew < $split_slew} {
    continue
  }
  if {$hold < $split_hold_floor} {
    puts [format "split: %s refused, slew %.1f ps, hold %.1f ps" [$net getName] $slew $hold]
    continue
  }
  lappend split [list $net $slew]
}
foreach record $split {
  lassign $record net slew
  set moved [split_loads $net]
  puts [format "split: %s, slew %.1f ps, %d loads moved to [[[$net getFirstOutput] getInst] getName]_split" \
    [$net getName] $slew $moved]
}
puts "split: [llength $split] nets"

# The long nets at the slew limit
#
# signoff-tile-5's slew misses beyond the scan enable are long nets: the
# crossing nets between the band and the port strips (driver at one edge
# of a slice, load at the other, about 186 um of M7 over the slice), the
# ring links from a slice's output pin to its ring_link_buf 86 to 107 um
# away in the band, a few nets in the band driven by x1 to x5 cells, and
# eight input ports whose nets cross a north slice. On signoff's
# extraction of eco-patch-2 the crossing net of mem_req0_ready has 63.7 fF,
# of which 51.3 fF couples to its neighbours, and 3.66 kohm: the crossing
# nets' bits run on neighbouring M7 tracks, while the slices' M7 holds
# about 60 to 150 of its roughly 2,200 free tracks. Three edits:
# - a net whose pins span long_span_y or more across the die's height gets
#   the rule spaced_m7 (M7 spacing of long_spacing, so that two free tracks
#   stand on each side) in the second session, unless its hold slack would
#   fall under long_hold_margin with long_cut of its present wire delay
#   taken off;
# - a buffer or inverter under x12 that drives such a net is resized to
#   BUFx12f or INVx11 of its own threshold, if its hold slack is
#   long_hold_margin or more;
# - a net driven by a slice's pin, a port, a register or a logic cell gets
#   a BUFx12f after its driver (a head buffer), if its setup slack is
#   long_setup_margin or more: the driver then sees one short net.
# A net qualifies with a slew of long_slew or more at a load that carries
# the library's limit (320 ps; a slice's pins carry none) on this timer,
# whose wires are the routed ones.
#
# The spacing is off (long_spaced 0): in eco-patch-6 the spaced crossing
# nets left M7 and ran around the slices on M2 and M3 (net22865: 136 um of
# M2 and 264 um of M3 where it had 185 um of M7), and their slew at the far
# wire buffer rose to 1.151 ns (wire22865/A; 0.627 ns was the worst of
# signoff-tile-7). The rule gives M7 alone its spacing, so the global
# router, short of spaced M7 tracks, took the lower layers through the
# channels.
set long_slew 300.0
set long_span_y 150.0
set long_spaced 0
set long_spacing 0.16
set long_cut 0.5
set long_hold_margin 10.0
set long_setup_margin 20.0
# Pin span of the net along x and y, in um
proc net_spans {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lappend xs $x
    lappend ys $y
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  if {[llength $xs] < 2} {
    return {0.0 0.0}
  }
  return [list [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}] \
               [expr {double([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
}
# Largest delay from the net's driver to one of its loads on the worst hold
# path through the net; "" without such a path
proc hold_wire_delay {net} {
  set sta_net [get_nets [$net getName]]
  set paths [find_timing_paths -through $sta_net -path_delay min]
  if {[llength $paths] == 0} {
    return ""
  }
  set names {}
  foreach pin [concat [get_pins -of_objects $sta_net] [get_ports -quiet -of_objects $sta_net]] {
    dict set names [get_full_name $pin] 1
  }
  set previous ""
  set delay ""
  foreach point [get_property [lindex $paths 0] points] {
    set pin [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {$previous != "" && [dict exists $names $pin] && [dict exists $names [lindex $previous 0]]} {
      set step [expr {$arrival - [lindex $previous 1]}]
      if {$delay == "" || $step > $delay} {
        set delay $step
      }
    }
    set previous [list $pin $arrival]
  }
  return $delay
}
# The threshold suffix of a cell name (_SL, _L or _R), "" if none
proc vt_suffix {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}
# A BUFx12f after the driver of net: the driver's pin moves to a new net
# that feeds the buffer, and the net with its loads and wire is the buffer's.
# For a port's net the loads move to a new net instead. Returns the name of
# the net that holds the loads.
#
# The buffer's name is the net's with its brackets and backslashes made
# underscores: a port bit's net (ring_in_data[11]) gave a cell and nets
# whose plain brackets the extraction writes escaped, and the timer then
# found neither in the SPEF (eco-patch-6: the nine port head nets went
# unannotated, so the hold of u_ring_head.req_data[19] read -13.35 ps with
# its 190 um net taken as no wire).
proc head_buffer {net} {
  set block [ord::get_db_block]
  set name [string map {\\ "" [ _ ] _} [$net getName]]_head
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] $name]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    set bterm [lindex [$net getBTerms] 0]
    set box [$bterm getBBox]
    set new_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return [$new_net getName]
  }
  set new_net [odb::dbNet_create $block ${name}_in]
  set inst [$driver getInst]
  set pin [[$driver getMTerm] getName]
  $driver disconnect
  $driver connect $new_net
  [$buffer findITerm A] connect $new_net
  [$buffer findITerm Y] connect $net
  lassign [$driver getAvgXY] ok x y
  if {!$ok} {
    lassign [$inst getLocation] x y
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [$net getName]
}
set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}
      || ![dict exists $original_nets [$net getName]]} {
    continue
  }
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    # the slices' pins carry no slew limit in their timing view
    set limited [expr {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]}]
    set value [get_property $pin slew_max]
    if {$limited && $value != "" && $value > $slew} {
      set slew $value
    }
    if {[get_property $pin direction] != "input"} {
      continue
    }
    set value [get_property $pin slack_max]
    if {$value != "" && $value < $setup} {
      set setup $value
    }
    set value [get_property $pin slack_min]
    if {$value != "" && $value < $hold} {
      set hold $value
    }
  }
  if {$slew >= $long_slew} {
    lappend long_nets [list $net $slew $setup $hold]
  }
}
set spaced {}
set long_resized 0
set long_heads 0
set long_refused 0
foreach record $long_nets {
  lassign $record net slew setup hold
  set name [$net getName]
  lassign [net_spans $net] span_x span_y
  set driver [$net getFirstOutput]
  set master ""
  if {$driver != "NULL"} {
    set master [[[$driver getInst] getMaster] getName]
  }
  set what [format "%s, slew %.1f setup %.1f hold %.1f ps, span %.1f by %.1f um" \
    $name $slew $setup $hold $span_x $span_y]
  # the driver
  if {[regexp {^(BUF|INV)x(\d+)} $master -> kind drive]} {
    if {$drive < 12} {
      if {$hold < $long_hold_margin} {
        incr long_refused
        puts "long net: $what: $master not resized for hold"
      } else {
        set vt [vt_suffix $master]
        set cell [expr {$kind == "BUF" ? "BUFx12f_ASAP7_75t_$vt" : "INVx11_ASAP7_75t_$vt"}]
        [$driver getInst] swapMaster [[ord::get_db] findMaster $cell]
        incr long_resized
        puts "long net: $what: $master resized to $cell"
      }
    }
  } else {
    if {$setup < $long_setup_margin} {
      incr long_refused
      puts "long net: $what: no head buffer for setup"
    } else {
      set name [head_buffer $net]
      set net [$block findNet $name]
      incr long_heads
      puts "long net: $what: head buffer, loads on $name"
    }
  }
  # the wire
  if {$long_spaced && $span_y >= $long_span_y} {
    set delay [hold_wire_delay $net]
    if {$delay == ""} {
      incr long_refused
      puts "long net: $what: not spaced, no hold path across it"
    } elseif {$hold - $long_cut * $delay < $long_hold_margin} {
      incr long_refused
      puts [format "long net: %s: not spaced for hold, wire %.1f ps" $what $delay]
    } else {
      lappend spaced [$net getName]
      puts [format "long net: %s: spaced, wire %.1f ps" $what $delay]
    }
  }
}
if {$long_heads > 0} {
  global_connect
}
puts "long nets: [llength $long_nets] at the slew limit, $long_resized drivers resized, $long_heads head buffers, [llength $spaced] nets spaced, $long_refused edits refused"

# The edits: cells removed, cells new or resized, and the pin lists of the
# nets that changed
set removed {}
dict for {name record} $state {
  if {[$block findInst $name] == "NULL"} {
    lappend removed $name
  }
}
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $state $name] || [dict get $state $name] != $record} {
    lappend cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set nets {}
# The supply nets' pins come from global_connect in the second session
# (the clock edits' global_connect adds the new cells' here).
dict for {name pins} [net_signatures] {
  if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] != $pins} {
    lappend nets [list $name $pins]
  }
}
set gone {}
dict for {name pins} $original_nets {
  if {[$block findNet $name] == "NULL"} {
    lappend gone $name
  }
}
set edits [open $out_dir/eco_patch_edits.tcl w]
puts $edits "# Generated by flow/tile/eco_patch.tcl: the edits of the tile's patch"
puts $edits [list set patch_removed $removed]
puts $edits [list set patch_cells $cells]
puts $edits [list set patch_nets $nets]
puts $edits [list set patch_gone $gone]
puts $edits [list set patch_spaced $spaced]
puts $edits [list set patch_spacing $long_spacing]
close $edits
puts "patch: [llength $removed] cells removed, [llength $cells] new or resized, [llength $nets] nets changed, [llength $gone] nets gone"
