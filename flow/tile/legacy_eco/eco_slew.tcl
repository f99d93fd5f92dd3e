# Tile timing ECO, eighth part, first session: the crossing nets still at
# the slew limit, each routed again on a free M7 track straight over its
# slice
#
# signoff-tile-8 (the last swap stage's layout) read 15 pins over the
# 320 ps slew limit, 0.322 to 0.547 ns, all at the far buffer of a net that
# crosses a slice between the band and the south port strip, and all on
# nets that the hold ECO had given M7 spacing (spaced_m7). The global
# route put each such net's M7 in a channel between two slices (x 224.6 to
# 229.7 um and 427.5 to 433.2 um), reached by up to 70 um of M4 along the
# strip or the band, and the detailed router then took the channel's and
# the slice rim's M5 and M3 in place of the M7 guide (net22898: 87 um of
# M3, 135 um of M4, 102 um of M5 and no M7). Over the slices M7 is nearly
# empty (about 50 signal wires and 20 straps in each 50 um of width), so
# each such net here gets guides of its own: from each pin along its row
# to a free track's global-route column, and that column on M7 from the
# strip to the band. The track is picked from the routed tile's DEF
# (m7_columns.py): nearest the pins, clear of every other M7 shape by
# clearance, and two columns or more from the other nets' tracks. Only
# these nets lose their wires; the detailed router keeps every other wire.
#
# A net qualifies with a slew of pick_slew or more at a load that carries
# the library's limit, and its pins span span_y or more in y; it must have
# one driver and one load. Their hold slack at every corner is 127 ps or
# more on the hold ECO's extraction (the shortest M7 crossing takes less
# than half of the wire's delay away), so no delay cell goes with them.
# The second session (eco_slew_last.tcl) swaps flavours for the hold that
# the route moves, as the last swap stage does.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/extract.tcl
source $::env(ROOT)/flow/tile/channels.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

set pick_slew 290.0
set span_y 150.0
# um
set clearance 0.2
set window 30.0

read_db $out_dir/5_8_eco_last.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
# The last swap stage changed no wire: the hold ECO's extraction holds, read
# before the constraints as there.
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/eco_hold_after.spef
}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
puts "before the slew route:"
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The pin's box in database units
proc pin_box {iterm} {
  set box [$iterm getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set picked {}
set refused {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects [get_nets [$net getName]]] {
    if {[get_property $pin direction] != "input"} {
      continue
    }
    # the slices' pins carry no slew limit in their timing view
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      continue
    }
    set value [get_property $pin slew_max]
    if {$value != "" && $value > $slew} {
      set slew $value
    }
  }
  if {$slew < $pick_slew} {
    continue
  }
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [pin_box $iterm] x0 y0 x1 y1
    lappend ys [expr {($y0 + $y1) / 2.0 / $dbu}]
  }
  set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set what [format "%s slew %.1f ps, span %.1f um" [$net getName] $slew $span]
  if {$span < $span_y} {
    continue
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [$net getFirstOutput] == "NULL"} {
    lappend refused $what
    continue
  }
  lappend picked [list $net $slew]
  puts "crossing net at the slew limit: $what"
}
foreach what $refused {
  puts "not routed again (more than one load or a port): $what"
}
if {[llength $picked] == 0} {
  utl::error FLW 80 "no crossing net at $pick_slew ps or more"
}
set picked [lsort -real -decreasing -index 1 $picked]
puts "slew route: [llength $picked] nets, [llength $refused] refused"

# Free tracks, worst slew first
write_def $out_dir/eco_slew_in.def
set requests [open $out_dir/eco_slew_requests.txt w]
foreach record $picked {
  set net [lindex $record 0]
  set line [$net getName]
  foreach iterm [$net getITerms] {
    lassign [pin_box $iterm] x0 y0 x1 y1
    append line " [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]"
  }
  puts $requests $line
}
close $requests
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
if {[lindex $gcell_x 0] != 0 || [lindex [$gcell_grid getGridY] 0] != 0
    || [lindex [$gcell_grid getGridY] 1] != $gcell} {
  utl::error FLW 81 "global-route cells not square from the origin"
}
set columns [exec $::env(PYTHON) $::env(ROOT)/flow/tile/m7_columns.py $out_dir/eco_slew_in.def \
               $out_dir/eco_slew_requests.txt [expr {round($clearance * $dbu)}] \
               [expr {round($window * $dbu)}] $gcell]
set track [dict create]
foreach line [split [string trim $columns] \n] {
  lassign $line name x column
  dict set track $name $x
  puts [format "track for %s: x %.3f um (column %d)" $name [expr {$x / double($dbu)}] $column]
}
if {[dict size $track] != [llength $picked]} {
  utl::error FLW 82 "tracks for [dict size $track] of [llength $picked] nets"
}

# Guides: at each pin the gcells under its box on M1 to M3, then a row of
# gcells from the pin to the track's column on M2 to M6 (a gcell above and
# below as well), and the column on M7 from one pin's row to the other's.
set tech [ord::get_db_tech]
proc guide {net layer via x0 y0 x1 y1 {term 0}} {
  set tech [ord::get_db_tech]
  set guide [odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $via] \
               [odb::new_Rect $x0 $y0 $x1 $y1] 0]
  if {$term} {
    $guide setIsConnectedToTerm 1
  }
}
proc cell_of {value} {
  return [expr {int($value) / $::gcell}]
}
proc straight_guides {net x} {
  set g $::gcell
  set column [cell_of $x]
  set rows {}
  set last_row [expr {[llength [[[ord::get_db_block] getGCellGrid] getGridY]] - 1}]
  foreach iterm [$net getITerms] {
    lassign [pin_box $iterm] x0 y0 x1 y1
    set c0 [cell_of $x0]
    set c1 [cell_of [expr {$x1 - 1}]]
    set r0 [cell_of $y0]
    set r1 [cell_of [expr {$y1 - 1}]]
    guide $net M1 M2 [expr {$c0 * $g}] [expr {$r0 * $g}] [expr {($c1 + 1) * $g}] [expr {($r1 + 1) * $g}] 1
    foreach {layer via} {M2 M3 M3 M4} {
      guide $net $layer $via [expr {$c0 * $g}] [expr {$r0 * $g}] [expr {($c1 + 1) * $g}] [expr {($r1 + 1) * $g}]
    }
    set a [expr {min($c0, $column)}]
    set b [expr {max($c1, $column)}]
    set lo [expr {max(0, $r0 - 1)}]
    set hi [expr {min($last_row, $r1 + 1)}]
    foreach layer {M2 M3 M4 M5 M6} {
      guide $net $layer $layer [expr {$a * $g}] [expr {$lo * $g}] [expr {($b + 1) * $g}] [expr {($hi + 1) * $g}]
    }
    foreach {layer via} {M4 M5 M5 M6 M6 M7} {
      guide $net $layer $via [expr {$column * $g}] [expr {$r0 * $g}] [expr {($column + 1) * $g}] [expr {($r1 + 1) * $g}]
    }
    lappend rows $r0 $r1
  }
  set r0 [tcl::mathfunc::min {*}$rows]
  set r1 [tcl::mathfunc::max {*}$rows]
  guide $net M7 M7 [expr {$column * $g}] [expr {$r0 * $g}] [expr {($column + 1) * $g}] [expr {($r1 + 1) * $g}]
}

set_routing_layers -signal M2-M7 -clock M6-M7
close_channels_below_m7
global_route -start_incremental
foreach record $picked {
  set net [lindex $record 0]
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_slew.rpt
foreach record $picked {
  set net [lindex $record 0]
  $net clearGuides
  straight_guides $net [dict get $track [$net getName]]
  puts "[$net getName]: [llength [$net getGuides]] guides"
}

detailed_route -output_drc $out_dir/reports/5_slew_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas

# Each net's wire on M7 and in all, from its new route
foreach record $picked {
  set net [lindex $record 0]
  set lengths [dict create]
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]} {
      set layer [[$decoder getLayer] getName]
      set last {}
    } elseif {$op in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last != {}} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
      set layer [[$decoder getLayer] getName]
    }
  }
  set text {}
  dict for {name length} $lengths {
    lappend text [format "%s %.1f" $name [expr {$length / double($dbu)}]]
  }
  puts "[$net getName] after the route: [join $text {, }] um"
}

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/5_9_eco_slew_route.odb
extract_for_timing $out_dir/eco_slew_after.spef {ss tt ff}
puts "after the slew route:"
report_stage eco_slew
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
