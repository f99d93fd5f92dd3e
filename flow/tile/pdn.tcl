# Tile power grid: rails, M5 to M9 straps, and M7 drops onto the slices' M6 pins

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)

read_db $out_dir/1_floorplan.odb

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps stand on a 40 um pitch for each rail (scripts/bump_points.py). With
# one M9 strap of each net under each bump column and M8 every 20 um, the
# drop reached 4.26% at the slices' centres (signoff-tile-1). Each slice
# draws its 68 mW through the M7 straps over it, so M7 runs twice as dense
# over the slices, and M8 and M9 carry a strap of each net every 10 and 20
# um (runs/route-4.rst).
#
# The cut pitches keep pdngen's via arrays within the deck's spacing: V6 needs
# 45 nm between cuts and V8 arrays fail the GDS check at the default pitch.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 8.4 -pitch 20.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The slices: M7 straps drop onto their M6 supply pins. pdngen replaces the
# core grid's M7 over a block that has a grid of its own, so each slice's
# grid runs M7 every 5.4 um, and the band keeps
# its M7 tracks for the crossbar.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] != "sssp_slice"} {
    continue
  }
  set name [$inst getName]
  set x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod(2.0 - $x0, 5.4)}]
  if {$offset < 0} {
    set offset [expr {$offset + 5.4}]
  }
  # pdngen matches each entry as a regular expression
  regsub -all {[][\\.^$*+?(){}|]} $name {\\&} pattern
  define_pdn_grid -name $name -voltage_domains CORE -macro -instances [list $pattern]
  add_pdn_stripe -grid $name -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset $offset
  add_pdn_connect -grid $name -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid $name -layers {M7 M8}
}

pdngen

# Band strap ends under the north slices
#
# The core grid's M7 straps in the band stop 72 nm short of the north
# slices, each with a via array up to the M8 strap along the slices' edge.
# A crossing net that comes down over a slice on M7 steps onto M6 just
# under the slice's edge, and where its track runs beside a band strap its
# via stands 10 nm from the strap's end (M7.S.1), which no route could
# clear. So every M7 strap that ends within strap_end_near of a slice is cut
# back by strap_end_trim, and its via arrays to M8 keep only the cut rows
# that stay inside it (far edge and rule unchanged).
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

# yMin and yMax of a generated via's shape on layer, about its origin
proc via_layer_span {via layer} {
  foreach shape [$via getBoxes] {
    if {[$shape getTechLayer] == $layer} {
      return [list [$shape yMin] [$shape yMax]]
    }
  }
  utl::error FLW 74 "via [$via getName] has no shape on [$layer getName]"
}

# side 1 cuts the strap's top end down, -1 its bottom end up; returns the
# number of via arrays remade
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
    lassign [$via_box getViaXY] via_x via_y
    lassign [via_layer_span $via $layer] low high
    set bottom [expr {$via_y + $low}]
    set top [expr {$via_y + $high}]
    if {$side > 0} {
      set keep [expr {$rows - int(ceil(($top - $y1) / double($pitch)))}]
    } else {
      set keep [expr {$rows - int(ceil(($y0 - $bottom) / double($pitch)))}]
    }
    if {$keep < 2} {
      utl::error FLW 72 "strap end at $x0 $y1: the via array would keep $keep rows"
    }
    set new [trimmed_via $block $via $keep]
    lassign [via_layer_span $new $layer] new_low new_high
    if {$side > 0} {
      set new_y [expr {$bottom - $new_low}]
    } else {
      set new_y [expr {$top - $new_high}]
    }
    if {$new_y + $new_low < $bottom || $new_y + $new_high > $top || $new_y + $new_high > $y1 || $new_y + $new_low < $y0} {
      utl::error FLW 73 "strap end at $x0: the remade via array leaves the strap"
    }
    odb::dbSBox_destroy $via_box
    odb::dbSBox_create $swire $new $via_x $new_y $type
    incr remade
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $type
  return $remade
}

set near [expr {round($strap_end_near * $dbu)}]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend slice_boxes [$inst getBBox]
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
      foreach slice $slice_boxes {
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
set report [open $out_dir/reports/strap_ends.txt w]
foreach end $ends {
  lassign $end swire box side name
  puts $report [format "%s %.3f %.3f %.3f %.3f %s" $name [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] \
    [expr {[$box yMax] / double($dbu)}] [expr {$side > 0 ? "top" : "bottom"}]]
  incr remade [trim_strap_end $block $swire $box $side [expr {round($strap_end_trim * $dbu)}]]
}
close $report
puts "strap ends: [llength $ends] M7 straps cut back, $remade via arrays remade"

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $out_dir/2_pdn.odb
