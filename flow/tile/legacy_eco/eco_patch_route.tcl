# Tile timing ECO, fourth part, second session: the first session's edits
# (eco_patch.tcl) made on the routed tile as read, the new and resized cells
# legalised, and only the changed nets routed again
#
# Global route runs incrementally: the guides of the routed tile stay, and
# the nets that the edits touch are routed again. The detailed router keeps
# every other wire. Nets that the tile's route had taken onto M8 (signoff's
# top_layer check: 200 nets in the band's centre, tile-eco-route-1) lose
# their wires too and are routed again, with M7 as the top signal layer.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/5_4_eco_swap.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M6-M7
# The channels between and beside the slices stay closed below M7, as in the
# ECO's route (eco_route.tcl): without it the nets that this session routes
# again ran round the slices on M2 and M3 (eco-patch-8: net22946, a
# crossing net whose driver was resized, 132 um of M2 and 190 um of M3
# where it had 185 um of M7, slew 1.08 ns at wire22946/A).
source $::env(ROOT)/flow/tile/channels.tcl
close_channels_below_m7
set block [ord::get_db_block]
source $out_dir/eco_patch_edits.tcl

# Nets with wires on M8, from the routed tile's DEF
write_def $out_dir/eco_patch_in.def
set high [split [string trim [exec $::env(PYTHON) $::env(ROOT)/flow/tile/nets_on_layer.py $out_dir/eco_patch_in.def M8]] \n]
foreach name $high {
  if {[$block findNet $name] == "NULL"} {
    utl::error FLW 63 "net $name on M8 not found in the database"
  }
}
puts "nets on M8: [llength $high]"

remove_fillers
set state [inst_state $block]
global_route -start_incremental

foreach name $patch_removed {
  odb::dbInst_destroy [$block findInst $name]
}
set reroute [dict create]
foreach record $patch_cells {
  lassign $record name master x y orient
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst == "NULL"} {
    set inst [odb::dbInst_create $block $cell $name]
  } elseif {[[$inst getMaster] getName] != $master} {
    $inst swapMaster $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach record $patch_nets {
  lassign $record name pins
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $name} {
      $iterm connect $net
    }
  }
  dict set reroute $name 1
}
foreach name $patch_gone {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $high {
  dict set reroute $name 1
}
# Nets routed again for the detailed router's pin access. A detailed-route
# worker takes in each pin that its net's wires touch inside the worker's
# box, and stops the run (DRT-1231) if none of that pin's access points lies
# in the box. On the routed tile, net23071 (a scan-enable net of
# u_mem_path.rsp_data_band) runs an M2 wire along the SE pin of
# u_mem_path.rsp_data_band[180]_reg that ends at x 491.910 um, a gcell edge
# 29 nm inside the pin's left end, while the pin's only access points stand
# at its right end (x 492.885 um). The third pass of eco-patch-6, whose
# workers have an edge at that gcell, stopped there. Taken off and routed
# again from its access points, the net no longer touches the pin's left end.
set access_reroute {net23071}
foreach name $access_reroute {
  if {[$block findNet $name] == "NULL"} {
    utl::error FLW 77 "net $name to route again for pin access not found"
  }
  dict set reroute $name 1
}
# The long nets that the first session spaced (eco_patch.tcl, the long nets
# at the slew limit): M7 at the minimum width with patch_spacing to every
# neighbour
if {[llength $patch_spaced] > 0} {
  create_ndr -name spaced_m7 -spacing [list M7 $patch_spacing] -width {M7 0.032}
  set spaced_rule [$block findNonDefaultRule spaced_m7]
  if {$spaced_rule == "NULL"} {
    utl::error FLW 75 "rule spaced_m7 not made"
  }
  foreach name $patch_spaced {
    set net [$block findNet $name]
    if {$net == "NULL"} {
      utl::error FLW 76 "net $name to space not found in the database"
    }
    $net setNonDefaultRule $spaced_rule
    dict set reroute $name 1
  }
}
puts "spaced M7: [llength $patch_spaced] nets"
# New cells stand on their sinks until legalised; only new and resized cells
# move.
legalize_changed $state
check_placement -verbose

# The changed nets lose their wires; a pin taken off and put back marks each
# for the incremental global route.
set taken 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm != ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "patch: [dict size $reroute] nets to route, wires of $taken taken off"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_patch.rpt
set unguided {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 62 "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}

# The band's strap ends under the north slices
#
# The band's M7 straps of the core grid end 72 nm under the north slices,
# each with a via array up to the M8 strap that runs along the slices' edge
# (y 236.74 to 238.34 um); the slices' own M7 straps stand 0.54 um beside
# them. A crossing net that comes down over a slice on M7 must step onto M6
# under the slice's edge, and where its track runs beside a band strap its
# M6-to-M7 via stood 10 nm from the strap's end: the 3 M7 markers of the
# routing rules and the 2 of M7.S.1 in signoff-tile-5, which no route has
# cleared. Keep-outs beside the ends (eco-patch-4) pushed nets sideways onto
# M6 over the slices. Here each M7 strap that ends within strap_end_near of
# a slice is cut back by strap_end_trim, and its via arrays to M8 lose the
# cut rows that stood in the cut part (the array keeps its far edge and its
# rule, so each strap keeps its M8 connection there). The M7 left over the
# cut part is free for the router's M6-to-M7 vias. The wires already routed
# stay legal, since only metal of the supply nets is taken away.
set strap_end_near 0.1
set strap_end_trim 0.5

proc trimmed_via {block via rows} {
  set name [$via getName]_r$rows
  set new [$block findVia $name]
  if {$new != "NULL"} {
    return $new
  }
  set params [$via getViaParams]
  $params setNumCutRows $rows
  set new [odb::dbVia_create $block $name]
  $new setViaGenerateRule [$via getViaGenerateRule]
  $new setViaParams $params
  return $new
}

# The M7 shape of a generated via, as {yMin yMax} about its origin
proc via_layer_span {via layer} {
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] == $layer} {
      return [list [$shape yMin] [$shape yMax]]
    }
  }
  utl::error FLW 74 "via [$via getName] has no shape on [$layer getName]"
}

# One strap end: box is the strap's M7 wire, side is 1 for an end under a
# slice (the top end cut down), -1 for an end over one (the bottom end cut
# up). Returns the number of via arrays remade.
proc trim_strap_end {block swire box side trim} {
  set layer [$box getTechLayer]
  set type [$box getWireShapeType]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$side > 0} {
    set y1 [expr {$y1 - $trim}]
  } else {
    set y0 [expr {$y0 + $trim}]
  }
  if {$y1 - $y0 < 2 * $trim} {
    utl::error FLW 70 "strap at [$box xMin] [$box yMin] is too short to trim"
  }
  # the strap's via arrays that reach into the part cut off
  set vias {}
  foreach other [$swire getWires] {
    if {[$other isVia] && [$other xMin] >= $x0 && [$other xMax] <= $x1
        && [$other yMax] > [$box yMin] && [$other yMin] < [$box yMax]
        && ($side > 0 && [$other yMax] > $y1 || $side < 0 && [$other yMin] < $y0)} {
      lappend vias $other
    }
  }
  set remade 0
  foreach via_box $vias {
    set via [$via_box getBlockVia]
    if {$via == "NULL" || [[[$via getViaParams] getBottomLayer] getName] != [$layer getName]} {
      utl::error FLW 71 "strap end at $x0 $y1: a via other than a generated array to the layer above"
    }
    set params [$via getViaParams]
    set pitch [expr {[$params getYCutSize] + [$params getYCutSpacing]}]
    set rows [$params getNumCutRows]
    lassign [$via_box getViaXY] vx vy
    lassign [via_layer_span $via $layer] lo hi
    set bottom [expr {$vy + $lo}]
    set top [expr {$vy + $hi}]
    if {$side > 0} {
      set keep [expr {$rows - int(ceil(($top - $y1) / double($pitch)))}]
    } else {
      set keep [expr {$rows - int(ceil(($y0 - $bottom) / double($pitch)))}]
    }
    if {$keep < 2} {
      utl::error FLW 72 "strap end at $x0 $y1: the via array would keep $keep rows"
    }
    set new [trimmed_via $block $via $keep]
    lassign [via_layer_span $new $layer] nlo nhi
    if {$side > 0} {
      set ny [expr {$bottom - $nlo}]
    } else {
      set ny [expr {$top - $nhi}]
    }
    if {$ny + $nlo < $bottom || $ny + $nhi > $top || $ny + $nhi > $y1 || $ny + $nlo < $y0} {
      utl::error FLW 73 "strap end at $x0: the remade via array ([expr {$ny + $nlo}] to [expr {$ny + $nhi}]) leaves the strap"
    }
    odb::dbSBox_destroy $via_box
    odb::dbSBox_create $swire $new $vx $ny $type
    incr remade
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
  return $remade
}

proc trim_strap_ends {near trim} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set near [expr {round($near * $dbu)}]
  set trim [expr {round($trim * $dbu)}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set ends {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != "M7"} {
          continue
        }
        foreach slice $slices {
          if {[$box xMax] <= [$slice xMin] || [$box xMin] >= [$slice xMax]} {
            continue
          }
          set below [expr {[$slice yMin] - [$box yMax]}]
          set above [expr {[$box yMin] - [$slice yMax]}]
          if {$below > 0 && $below <= $near} {
            lappend ends [list $swire $box 1 [$net getName]]
          } elseif {$above > 0 && $above <= $near} {
            lappend ends [list $swire $box -1 [$net getName]]
          }
        }
      }
    }
  }
  set remade 0
  set file [open $::out_dir/reports/strap_ends.txt w]
  foreach end $ends {
    lassign $end swire box side name
    puts $file [format "%s %.3f %.3f %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}]       [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]       [expr {[$box yMax] / double($dbu)}] [expr {$side > 0 ? "top" : "bottom"}]]
    incr remade [trim_strap_end $block $swire $box $side $trim]
  }
  close $file
  puts "strap ends: [llength $ends] M7 straps cut back, $remade via arrays remade"
}
trim_strap_ends $strap_end_near $strap_end_trim

fill_rows
detailed_route -output_drc $out_dir/reports/5_patch_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/5_5_eco_patch.odb
extract_for_timing $out_dir/eco_patch_after.spef {ss ff}
puts "after the patch's route:"
report_stage eco_patch
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"
