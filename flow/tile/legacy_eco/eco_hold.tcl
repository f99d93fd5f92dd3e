# Tile timing ECO, sixth part, first session: delay cells for the hold
# misses that the patch's route left
#
# The patch's route moved the clk tree's launch: on the tile before it,
# net22795 ran 182 um beside clk_root_clk on the neighbouring M7 track and
# loaded that trunk; the patch's route moved net22795 away, the trunk's
# stage came out 31 ps faster at FF, and the shift-mode paths from
# u_ring_core into u_ring_head (clk into ring_clk) lost their hold: -24.8 ps
# at FF in signoff-tile-p9, -24.84 ps in the touch stage's own timer, which
# threshold swaps (eco_touch.tcl) cannot mend. Here the long nets at the
# slew limit get more room on M7 or a mid buffer (below), then each endpoint
# under hold_margin at SS, TT or FF gets delay cells ahead of its pin, all
# timed on the patch's extraction; the second session (eco_hold_route.tcl)
# makes the edits on the routed database and routes the changed nets
# alone.
#
# hold_margin is 8 ps: signoff read hold 1.7 ps under the touch stage's
# timer at TT (mem_rsp_data[188] into u_mem_path.rsp_data_band[188]_reg,
# -1.7 ps in signoff-tile-p9) and the route of the new cells moves slack a
# little again.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/eco_vt.tcl

# The patch's first session (eco_patch.tcl) defines the procedures that
# place and take back delay cells and measure nets; they are read from its
# text, since the patch stage's digest covers that script and it runs as
# it is read.
proc procs_from {file names} {
  set script [open $file]
  set text [read $script]
  close $script
  foreach name $names {
    set start [string first "\nproc $name " $text]
    if {$start < 0} {
      error "$file no longer defines $name"
    }
    set body ""
    foreach line [split [string range $text [expr {$start + 1}] end] \n] {
      append body $line \n
      if {[info complete $body]} {
        break
      }
    }
    uplevel #0 $body
  }
}
procs_from $::env(ROOT)/flow/tile/eco_patch.tcl {
  pin_setup_slack iterm_name insert_delay take_out_delay net_spans hold_wire_delay
}
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set hold_margin 8.0
set setup_guard 10.0
set rounds 12

read_db $out_dir/5_6_eco_touch.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
# The touch stage changed no wire, so the patch's extraction holds.
proc reannotate {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::out_dir/eco_patch_after.spef
  }
}
reannotate
puts "before the hold cells:"
report_tns
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set state [inst_state $block]
set original_nets [net_signatures]

# The long nets at the slew limit
#
# signoff-tile-p9 read 68 pins over the 320 ps slew limit at SS. 57 are the
# far ends of nets that cross a slice between the band and a port strip
# (about 188 um of minimum-width M7, a BUFx12f or BUFx16f driver): on the
# patch's extraction such a net has 3.7 to 5.8 kohm and 48 to 76 fF, of
# which 29 to 61 fF couple to the neighbouring tracks. No cell can stand
# beside them over a slice, and the channels between the slices have no
# rows, so the wire itself must improve: each such net gets the rule
# spaced_m7 (minimum width, long_spacing to every neighbour on M7) in the
# second session, which takes most of its coupling away. eco-patch-6 gave
# such nets this rule once, in a route that left the channels below M7
# open, and they ran round the slices on M2 and M3; the hold ECO's route
# closes the channels (channels.tcl), so M7 over the slice is their only
# way. A wider M7 wire is no choice: the kit's rules want V6 exactly as wide
# as the M7 above it (V6.M7.AUX.2) and no even multiple of the minimum width
# (M7.W.3).
#
# 10 more are nets along the band, 130 to 175 um long, whose loads lie at
# one end, and one a ring link from a slice's pin 100 um into the band
# (chain_data[80], 320.1 ps): each such net gets a BUFx12f (a mid buffer)
# half way to its far loads, which then hang on the buffer.
#
# A net qualifies with a slew of long_slew or more at a load that carries
# the library's limit (a slice's pins carry none) on this timer. A net is
# spaced only if its hold slack stays at long_hold_margin or more with
# long_cut of its present wire delay taken off, and gets a mid buffer only
# with mid_setup_margin of setup slack at its far loads.
set long_slew 290.0
set long_span_y 150.0
set long_spacing 0.16
set long_cut 0.5
set long_hold_margin 10.0
set mid_span_x 80.0
set mid_span_y 60.0
set mid_setup_margin 20.0
set mid_master BUFx12f_ASAP7_75t_L

# A pin's place in database units
proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# A mid buffer: the loads further from the driver than half the farthest
# move behind a new buffer half way between the driver and their centroid.
proc mid_buffer {net name master} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  lassign [pin_xy $driver] dx dy
  set far 0.0
  foreach iterm [$net getITerms] {
    if {$iterm == $driver} {
      continue
    }
    lassign [pin_xy $iterm] x y
    set far [expr {max($far, abs($x - $dx) + abs($y - $dy))}]
  }
  set moved {}
  set sx 0.0
  set sy 0.0
  foreach iterm [$net getITerms] {
    if {$iterm == $driver} {
      continue
    }
    lassign [pin_xy $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $far / 2} {
      lappend moved $iterm
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
  }
  set cx [expr {round(($dx + $sx / [llength $moved]) / 2)}]
  set cy [expr {round(($dy + $sy / [llength $moved]) / 2)}]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $new_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $new_net
  $buffer setLocation $cx $cy
  $buffer setPlacementStatus PLACED
  return [list [llength $moved] [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
}

set long_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set slew 0.0
  set setup 1e9
  set hold 1e9
  foreach pin [get_pins -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    # the slices' pins carry no slew limit in their timing view
    set limited [expr {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]}]
    set value [get_property $pin slew_max]
    if {$limited && $value != "" && $value > $slew} {
      set slew $value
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
set mids 0
set long_refused 0
foreach record $long_nets {
  lassign $record net slew setup hold
  set name [$net getName]
  lassign [net_spans $net] span_x span_y
  set what [format "%s, slew %.1f setup %.1f hold %.1f ps, span %.1f by %.1f um" \
    $name $slew $setup $hold $span_x $span_y]
  if {$span_y >= $long_span_y} {
    set delay [hold_wire_delay $net]
    if {$delay == ""} {
      set delay 0.0
    }
    if {$hold - $long_cut * $delay < $long_hold_margin} {
      incr long_refused
      puts [format "long net: %s: not spaced for hold, wire %.1f ps" $what $delay]
    } else {
      lappend spaced $name
      puts [format "long net: %s: spaced, wire %.1f ps" $what $delay]
    }
  } elseif {$span_y < $mid_span_y && $span_x >= $mid_span_x && [$net getFirstOutput] != "NULL"} {
    if {$setup < $mid_setup_margin} {
      incr long_refused
      puts "long net: $what: no mid buffer for setup"
    } else {
      set buffer long_mid_$mids
      incr mids
      lassign [mid_buffer $net $buffer $mid_master] moved x y
      puts "long net: $what: $buffer at $x $y um drives $moved loads"
    }
  } else {
    incr long_refused
    puts "long net: $what: left as it is"
  }
}
puts "long nets: [llength $long_nets] at the slew limit, [llength $spaced] spaced, $mids mid buffers, $long_refused left"
if {$mids > 0} {
  global_connect
  reannotate
}
report_worst_slack -max
report_worst_slack -min

# Each round gives every endpoint still under the margin one step: its last
# delay cell a size up (HB1 to HB4), or a new HB1 cell once it has HB4. An
# endpoint that lacks more than jump_deficit ps skips a size. A step that
# takes the endpoint's setup slack under the smaller of its slack before the
# ECO and setup_guard is taken back, and that endpoint gets no more.
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set jump_deficit 12.0

set added 0
set chains [dict create]
set floors [dict create]
set stopped [dict create]
for {set round 1} {$round <= $rounds} {incr round} {
  # The path ends are read out first: each later search frees them.
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 5000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {![$pin is_top_level_port]} {
      lappend ends [list [sta::sta_to_db_pin $pin] [get_property $path_end slack]]
    }
  }
  set steps {}
  foreach end $ends {
    lassign $end iterm slack
    set name [iterm_name $iterm]
    if {[dict exists $stopped $name]} {
      continue
    }
    if {![dict exists $floors $name]} {
      dict set floors $name [expr {min([pin_setup_slack $name], $setup_guard)}]
    }
    set deficit [expr {$hold_margin - $slack}]
    set size [expr {$deficit > $jump_deficit ? 2 : 1}]
    set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
    set last [lindex $chain end]
    set index [expr {$last == "" ? -1 : [lsearch $ladder [[[$block findInst $last] getMaster] getName]]}]
    if {$index >= 0 && $index < [llength $ladder] - 1} {
      set next [expr {min($index + $size, [llength $ladder] - 1)}]
      [$block findInst $last] swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
      lappend steps [list $iterm resize $last [lindex $ladder $index]]
    } else {
      set cell hold_eco_$added
      incr added
      insert_delay $iterm $cell [lindex $ladder [expr {$size - 1}]]
      dict lappend chains $name $cell
      lappend steps [list $iterm insert $cell {}]
    }
  }
  if {[llength $steps] == 0} {
    break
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
    dict set stopped $name 1
    incr undone
  }
  if {$undone > 0} {
    reannotate
  }
  puts "hold round $round: [llength $steps] endpoints under $hold_margin ps, $undone steps taken back for setup; worst setup [worst max], hold [worst min]"
}
set cells 0
dict for {name chain} $chains {
  incr cells [llength $chain]
}
puts "hold: $cells delay cells on [dict size $chains] endpoints, [dict size $stopped] endpoints stopped by setup"
dict for {name floor} $stopped {
  puts "hold: stopped by setup at $name"
}
puts "after the hold cells, on extracted parasitics and unrouted new nets:"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

# The edits, in the form that the patch's second session reads
# (eco_patch_edits.tcl): cells removed, cells new or resized, the pin lists
# of the nets that changed, nets gone, and the spaced nets with their
# spacing
set cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set record [list [[$inst getMaster] getName] [$inst getLocation]]
  if {![dict exists $state $name] || [dict get $state $name] != $record} {
    lappend cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
set nets {}
dict for {name pins} [net_signatures] {
  if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $original_nets $name] || [dict get $original_nets $name] != $pins} {
    lappend nets [list $name $pins]
  }
}
set edits [open $out_dir/eco_hold_edits.tcl w]
puts $edits "# Generated by flow/tile/eco_hold.tcl: the edits of the tile's hold ECO"
puts $edits [list set patch_removed {}]
puts $edits [list set patch_cells $cells]
puts $edits [list set patch_nets $nets]
puts $edits [list set patch_gone {}]
puts $edits [list set patch_spaced $spaced]
puts $edits [list set patch_spacing $long_spacing]
close $edits
puts "hold ECO: [llength $cells] cells new or resized, [llength $nets] nets changed, [llength $spaced] nets spaced"
