# Tile timing ECO, sixth part, first session: delay cells for the hold
# misses that the patch's route left
#
# The patch's route moved the clk tree's launch: on the tile before it,
# net22795 ran 182 um beside clk_root_clk on the neighbouring M7 track and
# loaded that trunk; the patch's route moved net22795 away, the trunk's
# stage came out 31 ps faster at FF, and the shift-mode paths from
# u_ring_core into u_ring_head (clk into ring_clk) lost their hold: -24.8 ps
# at FF in signoff-tile-p9, -24.84 ps in the touch stage's own timer, which
# threshold swaps (eco_touch.tcl) cannot mend. Here each endpoint under
# hold_margin at SS, TT or FF gets delay cells ahead of its pin, timed on
# the patch's extraction; the second session (eco_hold_route.tcl) makes the
# edits on the routed database and routes the changed nets alone.
#
# hold_margin is 8 ps: signoff read hold 1.7 ps under the touch stage's
# timer at TT (mem_rsp_data[188] into u_mem_path.rsp_data_band[188]_reg,
# -1.7 ps in signoff-tile-p9) and the route of the new cells moves slack a
# little again.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/eco_vt.tcl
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

# Each round gives every endpoint still under the margin one step: its last
# delay cell a size up (HB1 to HB4), or a new HB1 cell once it has HB4. An
# endpoint that lacks more than jump_deficit ps skips a size. A step that
# takes the endpoint's setup slack under the smaller of its slack before the
# ECO and setup_guard is taken back, and that endpoint gets no more.
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set jump_deficit 12.0

proc endpoint_setup {name} {
  set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

proc pin_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# A delay cell between iterm and its net, on the sink's own place until the
# second session legalises it
proc add_delay_cell {iterm name master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  $inst setLocation {*}[[$iterm getInst] getLocation]
  $inst setPlacementStatus PLACED
}

proc remove_delay_cell {iterm name} {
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
    set name [pin_name $iterm]
    if {[dict exists $stopped $name]} {
      continue
    }
    if {![dict exists $floors $name]} {
      dict set floors $name [expr {min([endpoint_setup $name], $setup_guard)}]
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
      add_delay_cell $iterm $cell [lindex $ladder [expr {$size - 1}]]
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
    set name [pin_name $iterm]
    if {[endpoint_setup $name] >= [dict get $floors $name]} {
      continue
    }
    if {$kind == "resize"} {
      [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
    } else {
      remove_delay_cell $iterm $cell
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
# of the nets that changed, nets gone, and no spaced nets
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
puts $edits [list set patch_spaced {}]
puts $edits [list set patch_spacing 0]
close $edits
puts "hold ECO: [llength $cells] cells new or resized, [llength $nets] nets changed"
