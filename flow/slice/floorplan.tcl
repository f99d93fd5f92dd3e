# Slice floorplan: outline from the measured area, macros, pins and taps

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/plan.tcl
set out_dir $::env(OUT)

read_physical
read_corner ss
read_verilog $::env(NETLIST)
link_design sssp_slice

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# measured area
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFF* [$master getName]]} {
      incr flops
    }
  }
}

# Every plain flop becomes an SDFHx1 when scan is inserted after this stage,
# so the outline is sized for the scan netlist.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
set plain_flop [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
set scan_growth [expr {$flops * ([master_area $scan_flop] - [master_area $plain_flop])}]
set placed_area [expr {($cell_area + $scan_growth) * $slice_repair_growth}]

# Core outline
#
# The tile stacks two rows of four slices around the band, and it must be a
# 2:1 rectangle. With slice die width W and height H:
#   4 W + 3 channel + 2 side = 2 (2 H + band + 2 strip)
# so the slice must be wider than tall by
#   W - H = (2 band + 4 strip - 3 channel - 2 side) / 4
#         = (60.48 + 24.84 - 34.992 - 10) / 4 = 10.08 um
# The core (w = h + 10.08) is then sized so that cells, taps and macros fill
# 52% of it:
#   w h = (placed cells + taps + macros) / 0.52
# Taps stand 25 um apart in every other row, so they come to one TAPCELL
# (0.0292 um2) every 50 um of each row plus two endcaps. That takes two rounds
# to settle.
#
# With the netlist of this writing (78,735 cells, 9,043 um2, 10,031 flops):
#   scan adds 10,031 x 0.0729 = 731 um2, so 9,578 um2 of placed cells at 0.98
#   taps 112 um2, macros 8,006 um2
#   w h = 17,696 / 0.52 = 34,030 um2, so h = 179.5 and w = 189.6
#   die 191.808 x 181.710 um (w snapped up to a multiple of 0.432 um)
set aspect_offset [expr {(2 * $tile_band + 4 * $tile_strip - 3 * $tile_channel - 2 * $tile_side_target) / 4.0}]
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area 0.0
for {set round 0} {$round < 2} {incr round} {
  set core_area [expr {($placed_area + $tap_area + $macro_area) / $slice_utilization}]
  set core_height [expr {(-$aspect_offset + sqrt($aspect_offset * $aspect_offset + 4.0 * $core_area)) / 2.0}]
  set core_width [expr {$core_height + $aspect_offset}]
  set rows [expr {int($core_height / $row_height)}]
  set tap_area [expr {$rows * ($core_width / 50.0 + 2) * [master_area $tap_master]}]
}

set target_height [expr {round(($core_height + 2 * $slice_margin) / $row_height) * $row_height}]
set target_width [expr {ceil(($core_width + 2 * $slice_margin) / $slice_grid_x) * $slice_grid_x}]

# The outline is frozen at the sizes above for the netlist of this writing,
# so that a change of the netlist moves the utilization, not the tile's
# slices and pins (the fill-pass mend alone would have grown the die to
# 192.240 x 181.980 um).
set die_width 191.808
set die_height 181.710
set core_x0 $slice_margin
set core_y0 $slice_margin
set core_x1 [expr {$die_width - $slice_margin}]
set core_y1 [expr {$die_height - $slice_margin}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform_dir/openRoad/make_tracks.tcl

# Macros
#
# The slice is drawn with its pins on the north edge. The four distance banks
# stand on the south edge as two facing pairs, banks 1 and 2 back to back in
# the middle, and each pair's update pipelines fill the channel between them.
# The lists and the staging SRAM stand in the north corners next to the bucket
# and fetch logic: L0 over L1 on the west, the staging SRAM over L2 on the
# east. The macro pins are on the west edge of the LEF, so macros whose pins
# must face east are mirrored (MY).
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {![regexp {^u_(bank[0-3]|list[0-2]|stage)\W} [$inst getName] -> role]} {
      utl::error FLW 10 "unexpected macro [$inst getName]"
    }
    dict set macros $role $inst
  }
}
if {[dict size $macros] != 8} {
  utl::error FLW 11 "expected 8 macros, found [dict size $macros]"
}

proc macro_size {role} {
  global macros dbu
  set master [[dict get $macros $role] getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Offsets from the core origin are rounded down to the site grid, so a
# macro flush with the east or north edge stands less than a site or a row
# inside it.
#
# The SRAM pins are 24 nm squares on M4 at the macro's edge, under its M1
# to M4 obstruction, so the router can reach them only along M4 from
# outside or through a via from the layers next to them. With the macro's
# origin on the row grid the pin centres lay off the M4 tracks (offset
# 0.012, pitch 0.048), so each pin could be reached only by an off-track M4
# stub, which takes two tracks; at bank1 eleven pins had no path (DRT-0255,
# runs route-3 and route-5). The macro therefore moves up or down by less
# than an M4 pitch, so that every pin centre lies on an M4 track. At one
# site in two a pin holds no M3 track either; the macro then moves by a
# site, inward or outward, whichever keeps it in the core and clear of the
# others.
proc pins_on_m3 {inst} {
  global m3_tracks
  set misses 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set index [lsearch -sorted -integer -bisect $m3_tracks [$box xMax]]
    if {$index < 0 || [lindex $m3_tracks $index] < [$box xMin]} {
      incr misses
    }
  }
  expr {$misses == 0}
}

# Every signal pin's centre on an M4 track
proc pins_on_m4 {inst} {
  global m4_tracks
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] != "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[lsearch -sorted -integer -exact $m4_tracks $centre] < 0} {
      return 0
    }
  }
  return 1
}

# Upward lift, under one M4 pitch, that puts the first signal pin's centre
# on an M4 track
proc m4_lift {inst} {
  global m4_tracks
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] == "SIGNAL"} {
      set box [$iterm getBBox]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      set index [lsearch -sorted -integer -bisect $m4_tracks $centre]
      if {[lindex $m4_tracks $index] == $centre} {
        return 0
      }
      return [expr {[lindex $m4_tracks [expr {$index + 1}]] - $centre}]
    }
  }
  return 0
}

proc clear_of_others {inst} {
  global block
  set box [$inst getBBox]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]
      || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    return 0
  }
  foreach other [$block getInsts] {
    if {$other == $inst || ![[$other getMaster] isBlock] || [$other getPlacementStatus] != "FIRM"} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      return 0
    }
  }
  return 1
}

set m3_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M3]] getGridX]]
set m4_tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]]
set m4_pitch [[[ord::get_db_tech] findLayer M4] getPitch]
set m4_half_pitch [expr {$m4_pitch / 2}]

proc place_slice_macro {role x y orientation} {
  global macros core_x0 core_y0 site_width row_height dbu m4_pitch
  set x [expr {$core_x0 + floor(($x - $core_x0) / $site_width + 1e-6) * $site_width}]
  set y [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
  set inst [dict get $macros $role]
  $inst setOrient $orientation
  set placed 0
  foreach step {0 -1 1} {
    # the lift, up or down, that puts the first signal pin on a track
    $inst setLocation [expr {round(($x + $step * $site_width) * $dbu)}] [expr {round($y * $dbu)}]
    set up [m4_lift $inst]
    foreach lift [list $up [expr {$up - $m4_pitch}]] {
      $inst setLocation [expr {round(($x + $step * $site_width) * $dbu)}] [expr {round($y * $dbu) + $lift}]
      if {[clear_of_others $inst] && [pins_on_m3 $inst] && [pins_on_m4 $inst]} {
        set placed 1
        break
      }
    }
    if {$placed} {
      break
    }
  }
  if {!$placed} {
    utl::error FLW 12 "no site near $x $y puts the pins of $role on M3 and M4 tracks"
  }
  $inst setPlacementStatus FIRM
  return $y
}

lassign [macro_size bank0] bank_width bank_height
lassign [macro_size list0] list_width list_height
lassign [macro_size stage] stage_width stage_height
set middle [expr {$core_x0 + floor(($core_x1 - $core_x0) / 2.0 / $site_width) * $site_width}]

place_slice_macro bank0 $core_x0 $core_y0 MY
place_slice_macro bank1 [expr {$middle - $bank_width}] $core_y0 R0
place_slice_macro bank2 $middle $core_y0 MY
place_slice_macro bank3 [expr {$core_x1 - $bank_width}] $core_y0 R0
set list0_y [place_slice_macro list0 $core_x0 [expr {$core_y1 - $list_height}] MY]
place_slice_macro list1 $core_x0 [expr {$list0_y - $list_height}] MY
set stage_y [place_slice_macro stage [expr {$core_x1 - $stage_width}] [expr {$core_y1 - $stage_height}] R0]
place_slice_macro list2 [expr {$core_x1 - $list_width}] [expr {$stage_y - $list_height}] R0

# Pins
#
# Every port is on M5 along the north edge, between the two corner groups of
# macros, in the order of the tile's band: memory, crossbar out and in, clock
# and reset, bucket, ring, BIST and scan. M5 is the lowest vertical layer
# above the macros' obstructions, so the tile reaches the pins from its band
# without a via stack.
set pin_groups {
  {mem_req_* mem_rsp_*}
  {xbar_out_*}
  {xbar_in_*}
  {clk rst_n slice_id*}
  {bucket_*}
  {ring_in_* ring_out_*}
  {bist_*}
  {scan_en test_mode scan_in* scan_out*}
}
set ordered_pins {}
set placed_names {}
foreach group $pin_groups {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $group {
      if {[string match $pattern $name] && [lsearch -exact $placed_names $name] < 0} {
        lappend names $name
        lappend placed_names $name
      }
    }
  }
  lappend ordered_pins [lsort -dictionary $names]
}
if {[llength $placed_names] != [llength [$block getBTerms]]} {
  utl::error FLW 12 "[expr {[llength [$block getBTerms]] - [llength $placed_names]}] ports are in no pin group"
}

# Pins are spread evenly with a gap of four pitches between groups, on the
# M5 tracks (offset 0.012, pitch 0.048).
set track_pitch 0.048
set track_offset 0.012
set group_gap 4
set span_x0 [expr {$core_x0 + $list_width + $macro_halo + 2.0}]
set span_x1 [expr {$core_x1 - $list_width - $macro_halo - 2.0}]
set slots [expr {[llength $placed_names] + $group_gap * ([llength $pin_groups] - 1)}]
set pin_tracks [expr {int(($span_x1 - $span_x0) / $slots / $track_pitch)}]
if {$pin_tracks < 2} {
  utl::error FLW 13 "the north edge holds too few tracks for [llength $placed_names] pins"
}
set pin_pitch [expr {$pin_tracks * $track_pitch}]
set pin_start [expr {($span_x0 + $span_x1 - ($slots - 1) * $pin_pitch) / 2.0}]
set pin_start [expr {$track_offset + round(($pin_start - $track_offset) / $track_pitch) * $track_pitch}]

set slot 0
foreach names $ordered_pins {
  foreach name $names {
    set x [expr {$pin_start + $slot * $pin_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$die_height - 0.144}]] -pin_size {0.024 0.288} -force_to_die_boundary
    incr slot
  }
  incr slot $group_gap
}

# Taps, with rows cut around every macro
tapcell -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# Scan replacement, ahead of the power grid
set scan_replace $::env(ROOT)/flow/scan/scan_replace.tcl
if {[file exists $scan_replace]} {
  source $scan_replace
} else {
  puts "note: $scan_replace is not there yet, flops stay without scan"
}

check_macros [dict values $macros] {R0 MY} [expr {2 * $m4_half_pitch - 1}]

# Derivation record
set report [open $out_dir/reports/floorplan.txt w]
puts $report [format "synthesized cells      %d" [llength [$block getInsts]]]
puts $report [format "cell area              %.1f um2" $cell_area]
puts $report [format "plain flops            %d" $flops]
puts $report [format "scan growth            %.1f um2" $scan_growth]
puts $report [format "cells after placement  %.1f um2 (estimate)" $placed_area]
puts $report [format "taps                   %.1f um2 (estimate)" $tap_area]
puts $report [format "macros                 %.1f um2" $macro_area]
puts $report [format "core target            %.1f um2 at %.0f%%" $core_area [expr {100 * $slice_utilization}]]
puts $report [format "core                   %.3f x %.3f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $report [format "die                    %.3f x %.3f um (frozen; %.3f x %.3f um for this netlist)" $die_width $die_height $target_width $target_height]
puts $report [format "utilization target     %.1f%% of the frozen core" [expr {100 * $core_area * $slice_utilization / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
puts $report [format "pin pitch              %.3f um" $pin_pitch]
dict for {role inst} $macros {
  lassign [$inst getLocation] x y
  puts $report [format "%-6s %-20s %-3s %8.3f %8.3f" $role [[$inst getMaster] getName] [$inst getOrient] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
close $report
puts [exec cat $out_dir/reports/floorplan.txt]

write_db $out_dir/1_floorplan.odb
