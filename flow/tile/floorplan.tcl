# Tile floorplan: eight slices around the band, strips, pins and taps

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/plan.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_physical
read_lef $slice_views/sssp_slice.lef
read_corner ss
read_liberty $slice_views/sssp_slice_ss.lib
read_verilog $::env(NETLIST)
link_design sssp_tile

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster sssp_slice]
set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
set slice_height [expr {double([$slice_master getHeight]) / $dbu}]

# Band height
#
# The slice outline was shaped for the plan's 30.24 um band. On the first
# global route of the tile, the band centre, where the crossbar sits at 86%
# placement density, overflowed on every horizontal layer, and no top wire
# can run across a slice below M7. The band is built at 49.68 um (23 x 2.16
# um, whole rows and M4 tracks), and the side margins take up the
# difference in width.
set tile_band 49.68

# Outline
#
# From south to north: the core margin, the south strip (HBM port registers),
# slices 0 to 3 in R0, the band (crossbar in its centre, the rest of the top
# around it), slices 4 to 7 in MX so that their pin edges face the band, the
# north strip (controller, ring and scan ports) and the margin. Across: a side
# margin, four slices with three channels between them, and the same margin.
# The side margin takes up whatever keeps the outline at 2:1, rounded to
# 0.432 um so that every slice stands on a site and on an M5 track.
#
# With the slice of this writing (191.808 x 181.710 um die):
#   height = 2 x 0.54 + 2 x 6.21 + 2 x 181.71 + 49.68 = 426.6 um
#   side   = (2 x 426.6 - 4 x 191.808 - 3 x 11.664) / 2 = 25.488 um
#   width  = 2 x 25.488 + 4 x 191.808 + 3 x 11.664 = 853.2 um (ratio 2.0000)
set tile_margin 0.54
set tile_height [expr {2 * $tile_margin + 2 * $tile_strip + 2 * $slice_height + $tile_band}]
set side [expr {(2 * $tile_height - 4 * $slice_width - 3 * $tile_channel) / 2.0}]
set side [expr {round($side / $slice_grid_x) * $slice_grid_x}]
if {$side < $tile_margin + $macro_halo} {
  utl::error FLW 20 "the slice is too wide for a 2:1 tile (side margin $side um)"
}
set tile_width [expr {2 * $side + 4 * $slice_width + 3 * $tile_channel}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $tile_width $tile_height] \
  -core_area [list $tile_margin $tile_margin [expr {$tile_width - $tile_margin}] [expr {$tile_height - $tile_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# Slices
set south_row [expr {$tile_margin + $tile_strip}]
set north_row [expr {$south_row + $slice_height + $tile_band}]
set slices {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] == $slice_master} {
    if {![regexp {g_slice\D*(\d)} [$inst getName] -> index]} {
      utl::error FLW 21 "cannot tell the slice number of [$inst getName]"
    }
    set column [expr {$index % 4}]
    set x [expr {$side + $column * ($slice_width + $tile_channel)}]
    if {$index < 4} {
      place_macro -macro_name [$inst getName] -location [list $x $south_row] -orientation R0 -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $x $north_row] -orientation MX -exact
    }
    $inst setPlacementStatus FIRM
    lappend slices $inst
  }
}
if {[llength $slices] != 8} {
  utl::error FLW 22 "expected 8 slices, found [llength $slices]"
}

# Pins
#
# All ports are on M5. The south edge takes the HBM side: response lanes k
# and k+4 under slice column k, pseudo-channel 0's request port under column
# 1 and pseudo-channel 1's under column 2, and clk at the centre, in the
# middle channel. The north edge takes the chip controller side: the scan
# chains of slices k and k+4 over column k, and the resets, ring clock, ring,
# termination, test controls and top chains over the middle channel.
proc ports {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  lsort -dictionary $names
}

# Spreads pins evenly over x0 to x1 on the M5 tracks of one edge
proc place_edge {names x0 x1 edge} {
  global tile_height
  set count [llength $names]
  set pitch [expr {($x1 - $x0) / $count}]
  if {$edge == "north"} {
    set y [expr {$tile_height - 0.144}]
  } else {
    set y 0.144
  }
  set slot 0
  foreach name $names {
    set x [expr {$x0 + ($slot + 0.5) * $pitch}]
    set x [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size {0.024 0.288} -force_to_die_boundary
    incr slot
  }
}

proc column_span {column} {
  global side slice_width tile_channel
  set x0 [expr {$side + $column * ($slice_width + $tile_channel)}]
  list [expr {$x0 + 2.0}] [expr {$x0 + $slice_width - 2.0}]
}

set placed {}
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach lane [list $column [expr {$column + 4}]] {
    lappend names "mem_rsp_valid\[$lane\]"
    for {set bit [expr {64 * $lane}]} {$bit < 64 * $lane + 64} {incr bit} {
      lappend names "mem_rsp_data\[$bit\]"
    }
  }
  if {$column == 1} {
    set names [concat [ports mem_req0_*] $names]
  } elseif {$column == 2} {
    set names [concat $names [ports mem_req1_*]]
  }
  place_edge $names {*}[column_span $column] south
  set placed [concat $placed $names]

  set names {}
  foreach slice [list $column [expr {$column + 4}]] {
    for {set chain [expr {16 * $slice}]} {$chain < 16 * $slice + 16} {incr chain} {
      lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
  }
  place_edge $names {*}[column_span $column] north
  set placed [concat $placed $names]
}

set centre [expr {$tile_width / 2.0}]
place_edge clk [expr {$centre - 1.0}] [expr {$centre + 1.0}] south
lappend placed clk

set names {}
for {set chain 128} {$chain < 136} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set names [concat [ports {rst_n ring_clk ring_rst_n ring_in_*}] [ports {term_*}] [ports {scan_en test_mode}] $names [ports ring_out_*]]
set middle_x0 [lindex [column_span 1] 1]
set middle_x1 [lindex [column_span 2] 0]
place_edge $names $middle_x0 $middle_x1 north
set placed [concat $placed $names]

if {[llength $placed] != [llength [$block getBTerms]]} {
  utl::error FLW 23 "placed [llength $placed] of [llength [$block getBTerms]] ports"
}

# Taps, with rows cut around every slice
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# The top's cells belong in the band and the strips. The channels and side
# margins between the slices are kept for wires, repeaters and the clock
# trunk, which the clock stage brings in with rows of their own. Here they get
# a hard blockage and lose their rows and taps, since the detailed placer
# counts a tap under a blockage as out of its row.
set gaps {}
set gap_x0 $tile_margin
foreach column {0 1 2 3 4} {
  set gap_x1 [expr {$side + $column * ($slice_width + $tile_channel)}]
  if {$column == 4} {
    set gap_x1 [expr {$tile_width - $tile_margin}]
  }
  foreach row_y [list $south_row $north_row] {
    set region [list $gap_x0 $row_y $gap_x1 [expr {$row_y + $slice_height}]]
    create_blockage -region $region
    lappend gaps [lmap value $region {expr {round($value * $dbu)}}]
  }
  set gap_x0 [expr {$gap_x1 + $slice_width}]
}

proc inside_gap {box} {
  global gaps
  foreach gap $gaps {
    lassign $gap x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box yMin] >= $y0 && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
      return 1
    }
  }
  return 0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "CORE_WELLTAP" && [inside_gap [$inst getBBox]]} {
    odb::dbInst_destroy $inst
  }
}
foreach row [$block getRows] {
  if {[inside_gap [$row getBBox]]} {
    odb::dbRow_destroy $row
  }
}

set scan_replace $::env(ROOT)/flow/scan/scan_replace.tcl
if {[file exists $scan_replace]} {
  source $scan_replace
} else {
  puts "note: $scan_replace is not there yet, flops stay without scan"
}

check_macros $slices {R0 MX}

set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "slice die              %.3f x %.3f um" $slice_width $slice_height]
puts $report [format "tile die               %.3f x %.3f um (ratio %.4f)" $tile_width $tile_height [expr {$tile_width / $tile_height}]]
puts $report [format "side margin            %.3f um" $side]
puts $report [format "channel                %.3f um" $tile_channel]
puts $report [format "band                   %.3f um" $tile_band]
puts $report [format "strips                 %.3f um" $tile_strip]
foreach inst $slices {
  lassign [$inst getLocation] x y
  puts $report [format "%-22s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

write_db $out_dir/1_floorplan.odb
