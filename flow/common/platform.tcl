# ASAP7 views, corners and parasitics, shared by both levels

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(LIB_DIR)
set_thread_count $::env(THREADS)

# The flow reads all three threshold flavours, so that synthesis may use any of
# them. The tap cell and the tie cells are LVT like the clock gate in the RTL.
set vt_flavours {L R SL}
set tap_cell TAPCELL_ASAP7_75t_L
set sram_masters {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}

proc read_physical {} {
  global platform_dir vt_flavours sram_masters
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# corner is ss, tt or ff
proc read_corner {corner} {
  read_corners [list $corner]
}

# Several corners in one session, for repair after the clock tree. Views that
# leave the session (timing models) are written with one corner only.
proc read_corners {corners} {
  global platform_dir lib_dir vt_flavours sram_masters
  source $platform_dir/liberty_suppressions.tcl
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    set tag [string toupper $corner]
    foreach vt $vt_flavours {
      foreach group {AO INVBUF OA SEQ SIMPLE} {
        foreach file [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_${tag}_nldm_*.lib] {
          read_liberty {*}$option $file
        }
      }
    }

    # The SRAM models have one corner only.
    foreach master $sram_masters {
      read_liberty {*}$option $platform_dir/lib/NLDM/$master.lib
    }
  }
}

# The platform's list, once a design is loaded: the smallest drives and the
# hold cells crowd the routing, and scan flops and clock gates come only from
# scan and the RTL.
proc restrict_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}
}

proc set_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl

  # The platform's clock estimate (51 ohm/um) is far above the M5 that the
  # tree will use.
  set_wire_rc -clock -layer M5
}

# SS with 5% on-chip variation
proc set_variation {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# Reads an SDC and fails on any warning, so a constraint that matches nothing
# stops the run.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  set warnings [regexp -all -line {^\[(WARNING|ERROR)} $log]
  if {$warnings > 0} {
    utl::error FLW 1 "reading $sdc gave $warnings warnings"
  }
}

# Every supply pin of every instance must be on a net.
proc check_supplies {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply: [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    utl::error FLW 2 "$open supply pins are not connected"
  }
}

# An asynchronous reset port is bounded by set_max_delay alone and has no
# input delay, so missing port delays are left to the endpoint check.
proc check_timing_setup {} {
  if {![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
    utl::error FLW 3 "check_setup found unconstrained or unclocked logic"
  }
}

# The figures every stage reports, to the log and to reports/NAME.txt
proc report_stage {name} {
  global out_dir
  utl::teeFileBegin $out_dir/reports/$name.txt
  puts [format "utilization %.1f%%" [expr {100 * [utilization]}]]
  report_design_area
  report_tns
  report_wns
  report_worst_slack -max
  report_checks -path_delay max -format full_clock_expanded -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  utl::teeFileEnd
}

# Macros must lie inside the core, with their origin on the site grid, in an
# allowed orientation and clear of each other. check_placement can't judge
# them before the cells are placed.
# max_lift: how far in database units a macro's origin may stand off the row
# grid (the slice lifts its SRAMs by less than an M4 pitch onto the tracks)
proc check_macros {insts orientations {max_lift 0}} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_x [[$row getSite] getWidth]
  set site_y [[$row getSite] getHeight]
  set errors 0
  foreach inst $insts {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "illegal macro: $name lies outside the core"
      incr errors
    }
    set off_rows [expr {([$box yMin] - [$core yMin]) % $site_y}]
    set on_rows [expr {$off_rows <= $max_lift || $site_y - $off_rows <= $max_lift}]
    if {([$box xMin] - [$core xMin]) % $site_x != 0 || !$on_rows} {
      puts "illegal macro: $name is off the placement grid"
      incr errors
    }
    if {[$inst getOrient] ni $orientations} {
      puts "illegal macro: $name has orientation [$inst getOrient]"
      incr errors
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "illegal macro: $name is [$inst getPlacementStatus]"
      incr errors
    }
    foreach other $insts {
      set other_box [$other getBBox]
      if {$other != $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "illegal macro: $name overlaps [$other getName]"
        incr errors
      }
    }
  }
  if {$errors > 0} {
    utl::error FLW 4 "$errors macro placement errors"
  }
}

# Placement picture: cells, macros and pins, without the supply grid
proc save_picture {path} {
  save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} $path
}

# Utilization as the floorplan defines it: cells and taps (no fill or decap)
# plus macros, over the core
proc utilization {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || [string match DECAP* [$master getName]]
        || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  set core [$block getCoreArea]
  expr {$area / ([$core dx] * double([$core dy]))}
}
