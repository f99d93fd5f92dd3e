# Tile slew stage: the crossing nets still over the slew limit after the
# closing ECO's route, each routed again on a free M7 track over its slice
# next to its pins
#
# Most of the slew misses that the closing ECO's route leaves are crossing
# nets of one driver and one load whose M7 runs over a slice well away from
# their pins, joined to them by 100 to 150 um of M2 to M5 along the strip or
# the band; a larger driver barely helps them (crossing-drivers-1). Each
# such net here gets guides of its own: from each pin along its row to a
# free M7 track's global-route column, and that column on M7 from one pin's
# row to the other's. The track is picked from this session's DEF
# (m7_columns.py): nearest the pins' mean x, over a slice and clear of its
# side rims (the gaps beside the slices stay closed), clear of every other
# M7 shape by clearance, and two columns or more from the other picked
# nets' tracks. Only these nets lose their wires; the detailed router keeps
# every other wire.
#
# A net qualifies with a slew of pick_slew or more at a load that carries
# the library's limit, and pins spanning span_y or more in y; it must have
# one driver and one load. The nets that fail only the last test, and those
# without a free track, are listed and left as they are. The last stage
# (eco_flavours.tcl with FLAVOUR_STAGE=last) takes the hold and setup that
# the route moves.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/extract.tcl
source $::env(ROOT)/flow/tile/channels.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# ps
set pick_slew 300.0
# um
set span_y 150.0
set clearance 0.2
set window 30.0
set rim 1.5

read_db $out_dir/5_5_close.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
# The extraction comes before the constraints, as in the flavour stage.
foreach corner {ss tt ff} {
  read_spef -corner $corner $out_dir/eco_close_after.spef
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
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set what [format "%s slew %.1f ps, span %.1f um, %d pins, %d ports" [$net getName] $slew $span \
              [llength [$net getITerms]] [llength [$net getBTerms]]]
  if {$span < $span_y} {
    continue
  }
  if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 || [$net getFirstOutput] == "NULL"} {
    lappend refused $what
    continue
  }
  lappend picked [list $net $slew $what]
}
foreach what $refused {
  puts "not routed again (more than one load or a port): $what"
}
set picked [lsort -real -decreasing -index 1 $picked]
puts "slew route: [llength $picked] nets picked, [llength $refused] refused"

# The slices' x spans less their rims, the same in both rows
set row_spans [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set spans {}
dict for {y boxes} $row_spans {
  set these [lsort -integer -index 0 $boxes]
  if {$spans == {}} {
    set spans $these
  } elseif {$these != $spans} {
    utl::error FLW 92 "the slice rows' x spans differ: $spans and $these"
  }
}
set span_text [join [lmap span $spans {
  format "%d:%d" [expr {[lindex $span 0] + round($rim * $dbu)}] [expr {[lindex $span 1] - round($rim * $dbu)}]
}] ,]

# Free tracks, worst slew first
set track [dict create]
if {[llength $picked] > 0} {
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
                 [expr {round($window * $dbu)}] $gcell $span_text]
  foreach line [split [string trim $columns] \n] {
    lassign $line name x column
    if {$x == "-"} {
      puts "no free M7 track over a slice within $window um: $name"
      continue
    }
    dict set track $name $x
    puts [format "track for %s: x %.3f um (column %d)" $name [expr {$x / double($dbu)}] $column]
  }
}
set routed {}
foreach record $picked {
  lassign $record net slew what
  if {[dict exists $track [$net getName]]} {
    lappend routed $net
    puts "routed again: $what"
  } else {
    puts "not routed again (no free track): $what"
  }
}
puts "slew route: [llength $routed] nets to route again"

if {[llength $routed] == 0} {
  puts "slew stage: no net to route again, the layout is kept"
  write_db $out_dir/5_6_slew.odb
  file copy -force $out_dir/eco_close_after.spef $out_dir/eco_slew_after.spef
  exit
}

# Guides: at each pin the gcells under its box on M1 to M3, then a row of
# gcells from the pin to the track's column on M2 to M6 (a gcell above and
# below as well), and the column on M7 from one pin's row to the other's.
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

# Each net's wire by layer, in um
proc wire_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  if {[$net getWire] == "NULL"} {
    return "no wire"
  }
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
  return "[join $text {, }] um"
}
foreach net $routed {
  puts "[$net getName] before the route: [wire_lengths $net]"
}

tile_routing_setup
global_route -start_incremental
foreach net $routed {
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_slew.rpt
foreach net $routed {
  $net clearGuides
  straight_guides $net [dict get $track [$net getName]]
}
lassign [crossing_guides $out_dir/reports/crossing_nets_slew.txt] crossing in_lane m7_in_gaps low_in_gaps on_m8
if {$m7_in_gaps + $low_in_gaps + $on_m8 > 0} {
  utl::error FLW 41 "of $crossing crossing nets, $m7_in_gaps have M7 and $low_in_gaps lower layers in the gaps; $on_m8 nets are on M8 (reports/crossing_nets_slew.txt)"
}

# As in the ECO routes (eco_timing_route.tcl), pin access is not run here.
set_routing_layers -signal M2-M7 -clock M6-M7
detailed_route -output_drc $out_dir/reports/5_slew_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas
foreach net $routed {
  puts "[$net getName] after the route: [wire_lengths $net]"
}

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/5_6_slew.odb
extract_for_timing $out_dir/eco_slew_after.spef {ss tt ff}
puts "after the slew route:"
report_stage eco_slew
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"
report_check_types -max_slew -violators
