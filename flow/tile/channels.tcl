# Routing setup of the tile: layers, the gaps beside the slices, the crossing nets

source $::env(ROOT)/flow/tile/crossing.tcl

# Every global route of the tile, full or incremental, must run with these
# settings. An incremental route of the patch stage ran with M7 on top and
# the gaps open, and sent the crossing nets it touched round the slices on
# M2 and M3 (eco-patch-8).
proc tile_routing_setup {} {
  # The global router blocks the top routing layer over a block whose
  # obstructions reach the layer below it, so with M7 on top no net crossed a
  # slice: they ran through the 11.7 um channels on M3, with detours of 100 um
  # and slews up to 1.6 ns (890 misses). M8 is therefore in range with no
  # capacity, which leaves M7 open over the slices.
  set_routing_layers -signal M2-M8 -clock M6-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  set_global_routing_layer_adjustment M8 1.0
  set_macro_extension 2
  close_gaps
}

# Gaps between and beside the slices
#
# Top signals cross the slices on M7 only. With M2 to M6 closed in the gaps,
# the global route still put the M7 of 195 of the 999 crossing nets in a
# gap (restructure-base, the route of tile-m7-grt-2), reached by up to 70 um
# of M4 along a strip or the band, and the detailed router then took the
# channel's M5 and M3 in place of the M7 guide (signoff-tile-8: 15 slew
# misses, up to 0.547 ns). So the gaps get no capacity from M2 to M7, and a
# crossing net has M7 over a slice as its only way. Each gap is the slice
# rows' height, shrunk by one um at the strip and band ends so that their
# own gcells keep their capacity, and reaches 1.5 um into the slices beside
# it: the abstracts leave a rim of 1.08 um free at the side edges, and a
# first trial with the gaps alone (tile-m7-grt-1) still ran the nets up the
# channels on M3 in those rims.
#
# The clock trunk runs from the clk pin at the south centre up the middle
# channel, so that channel keeps M6 over its whole width and a lane of M7
# centred on the clk pin (trunk_lane, three gcell columns). The trunk's
# buffers stand in the channel and reach the trunk through M6. Crossing
# nets next to the channel take the lane's M7 as well (31 nets in
# restructure-p4), which is as good a wire as M7 over a slice.
proc trunk_lane {{width 1.71}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  return [list [expr {$x - $width / 2.0}] [expr {$x + $width / 2.0}]]
}

proc close_gaps {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $dbu}]
  set core_x1 [expr {double([$core xMax]) / $dbu}]
  lassign [trunk_lane] lane_x0 lane_x1
  set trunk_x [expr {($lane_x0 + $lane_x1) / 2.0}]

  set rows {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
    }
  }

  set count 0
  set lanes 0
  dict for {span boxes} $rows {
    lassign $span y0 y1
    set y0 [expr {double($y0) / $dbu + 1.0}]
    set y1 [expr {double($y1) / $dbu - 1.0}]
    set gaps {}
    set x0 [$core xMin]
    foreach box [lsort -integer -index 0 $boxes] {
      lappend gaps [list $x0 [lindex $box 0]]
      set x0 [lindex $box 1]
    }
    lappend gaps [list $x0 [$core xMax]]
    foreach gap $gaps {
      lassign $gap gap_x0 gap_x1
      if {$gap_x1 <= $gap_x0} {
        continue
      }
      set x0 [expr {max(double($gap_x0) / $dbu - 1.5, $core_x0)}]
      set x1 [expr {min(double($gap_x1) / $dbu + 1.5, $core_x1)}]
      set middle [expr {$trunk_x > double($gap_x0) / $dbu && $trunk_x < double($gap_x1) / $dbu}]
      foreach layer {M2 M3 M4 M5} {
        set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
      }
      if {!$middle} {
        foreach layer {M6 M7} {
          set_global_routing_region_adjustment [list $x0 $y0 $x1 $y1] -layer $layer -adjustment 1.0
        }
      } else {
        set_global_routing_region_adjustment [list $x0 $y0 $lane_x0 $y1] -layer M7 -adjustment 1.0
        set_global_routing_region_adjustment [list $lane_x1 $y0 $x1 $y1] -layer M7 -adjustment 1.0
        incr lanes
      }
      incr count
    }
  }
  if {$count != 10 || $lanes != 2} {
    utl::error FLW 40 "expected 10 gaps between and beside the slices, 2 of them under the clk pin, found $count and $lanes"
  }
  puts [format "closed M2 to M7 in %d gaps beside the slices, M6 and M7 from x %.3f to %.3f um open in the middle channel" \
    $count $lane_x0 $lane_x1]
}

# Where the global route put the crossing nets, from their guides: M7 over
# the slices, M7 in the trunk lane, M7 elsewhere in the gaps, and M2 to M6
# in the gaps (the gaps as close_gaps draws them, less the middle channel's
# M6). A vertical guide counts by its centre, or as the lane's where it
# overlaps the lane (the global router gives a gcell column that the lane
# only partly covers some capacity), a horizontal one by its overlap when
# it lies wholly inside a gap's height (a gcell row that the gap's end only
# partly covers keeps some capacity too). Also counts the nets
# with a guide on M8. Writes one line a crossing net to report and returns
# {crossing m7_in_lane m7_in_gaps low_in_gaps on_m8}, the middle three as
# counts of nets with more than 1, 1 and 10 um of such guides: a net that
# enters the trunk lane jogs a few um on M4 or M6 at the gap's end, where
# a climb up a channel runs 180 um.
proc crossing_guides {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rim [expr {round(1.5 * $dbu)}]
  lassign [slice_rows] south north spans
  lassign [trunk_lane] lane_x0 lane_x1
  set lane_x0 [expr {round($lane_x0 * $dbu)}]
  set lane_x1 [expr {round($lane_x1 * $dbu)}]
  set on_m8 0
  foreach net [$block getNets] {
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getName] == "M8"} {
        incr on_m8
        break
      }
    }
  }

  set file [open $report w]
  puts $file "# net, M7 over the slices, M7 in the trunk lane, M7 in other gaps, M2 to M6 in the gaps (um)"
  set counts {0 0 0}
  set totals {0.0 0.0 0.0 0.0}
  set crossing [crossing_nets]
  foreach net $crossing {
    # over, lane, gaps, low
    set lengths {0 0 0 0}
    foreach guide [$net getGuides] {
      set layer [[$guide getLayer] getName]
      if {$layer ni {M2 M3 M4 M5 M6 M7}} {
        continue
      }
      set box [$guide getBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach row [list $south $north] {
        set row_y0 [expr {[lindex $row 0] + $dbu}]
        set row_y1 [expr {[lindex $row 1] - $dbu}]
        if {$layer in {M3 M5 M7}} {
          set length [expr {min([$box yMax], $row_y1) - max([$box yMin], $row_y0)}]
          if {$length <= 0} {
            continue
          }
          # A guide counts as over a slice when it lies wholly inside the
          # slice's span. The closed gaps reach 1.5 um into the slices, and
          # the router may still use that edge column: tile-rebuild-1's three
          # such guides stood 1.1 to 1.7 um inside a slice.
          set over 0
          foreach span $spans {
            if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} {
              set over 1
            }
          }
          if {$over} {
            set index 0
          } elseif {$layer != "M7"} {
            set index 3
          } elseif {[$box xMax] > $lane_x0 && [$box xMin] < $lane_x1} {
            set index 1
          } else {
            set index 2
          }
          lset lengths $index [expr {[lindex $lengths $index] + $length}]
        } elseif {[$box yMin] >= $row_y0 && [$box yMax] <= $row_y1} {
          set length [$box dx]
          foreach span $spans {
            set x0 [expr {max([$box xMin], [lindex $span 0] + $rim)}]
            set x1 [expr {min([$box xMax], [lindex $span 1] - $rim)}]
            if {$x1 > $x0} {
              set length [expr {$length - ($x1 - $x0)}]
            }
          }
          if {$layer == "M6" && $centre_x > [lindex $spans 1 1] - $rim && $centre_x < [lindex $spans 2 0] + $rim} {
            continue
          }
          lset lengths 3 [expr {[lindex $lengths 3] + $length}]
        }
      }
    }
    set lengths [lmap length $lengths {expr {double($length) / $dbu}}]
    puts $file [format "%s %.1f %.1f %.1f %.1f" [$net getName] {*}$lengths]
    foreach index {0 1 2 3} {
      lset totals $index [expr {[lindex $totals $index] + [lindex $lengths $index]}]
    }
    foreach index {1 2 3} limit {1.0 1.0 10.0} {
      if {[lindex $lengths $index] > $limit} {
        lset counts [expr {$index - 1}] [expr {[lindex $counts [expr {$index - 1}]] + 1}]
      }
    }
  }
  close $file
  puts [format "crossing nets: %d; M7 over the slices %.0f um; %d nets in the trunk lane (%.0f um of M7); in the other gaps %d nets with M7 (%.0f um) and %d with M2 to M6 (%.0f um); %d nets with guides on M8" \
    [llength $crossing] [lindex $totals 0] [lindex $counts 0] [lindex $totals 1] [lindex $counts 1] [lindex $totals 2] \
    [lindex $counts 2] [lindex $totals 3] $on_m8]
  return [list [llength $crossing] {*}$counts $on_m8]
}
