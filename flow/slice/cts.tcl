# Slice clock tree, then setup and hold repair at SS and FF

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/clock.tcl
set out_dir $::env(OUT)

read_db $out_dir/3_place.odb
read_corners {ss ff}
restrict_cells
read_constraints $::env(SDC)
set_parasitics
set_variation
set_routing_layers -signal M2-M6 -clock M4-M6

# Rail ends beside the SRAMs' pin edges
# pdn.tcl keeps M3 and M4 clear for 4 um beside each pin edge, so the rails
# there have no via stack up to M5 and are fed from one end only, by the
# first strap past the keep-out. Clock buffers switch every cycle and draw
# the most of any cell: in signoff-slice-7 a leaf buffer, an SRAM clock
# buffer and two more within 3 um of them stood in bank 6's strip, and VSS
# dropped 0.568% there against 0.5%. Every clock buffer in such a strip
# moves along its row to just past that strap, where the rail is fed from
# both sides; detailed placement then legalises it. With move 0 it only
# counts the clock buffers still in the strips.
proc clear_rail_ends {keepout margin {move 1}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keepout [expr {round($keepout * $dbu)}]
  set margin [expr {round($margin * $dbu)}]
  set core [$block getCoreArea]

  # vertical M5 straps of both supplies: x centre, y span
  set straps {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] != "M5"} {
          continue
        }
        if {[$box getDY] > [$box getDX]} {
          lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    utl::error FLW 60 "no M5 straps found on VDD or VSS"
  }

  set buffers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
      lappend buffers $inst
    }
  }

  set moved 0
  set checked 0
  foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    set box [$macro getBBox]
    set y0 [expr {[$box yMin] + round(0.3 * $dbu)}]
    set y1 [expr {[$box yMax] - round(0.3 * $dbu)}]
    set right [expr {[$macro getOrient] == "MY"}]
    set edge [expr {$right ? [$box xMax] : [$box xMin]}]
    # the first strap past the keep-out that spans the macro's rows, on
    # either supply: the farther of the two nets' firsts
    set limit {}
    foreach name {VDD VSS} {
      set first {}
      foreach strap $straps {
        lassign $strap x sy0 sy1
        if {$sy0 > $y0 || $sy1 < $y1} {
          continue
        }
        if {$right && $x >= $edge + $keepout && ($first == {} || $x < $first)} {
          set first $x
        }
        if {!$right && $x <= $edge - $keepout && ($first == {} || $x > $first)} {
          set first $x
        }
      }
      if {$first == {}} {
        continue
      }
      if {$limit == {} || ($right && $first > $limit) || (!$right && $first < $limit)} {
        set limit $first
      }
    }
    if {$limit == {}} {
      utl::warn FLW 61 "[$macro getName]: no strap past its pin-edge keep-out"
      continue
    }
    foreach inst $buffers {
      set ib [$inst getBBox]
      if {[$ib yMax] <= $y0 || [$ib yMin] >= $y1} {
        continue
      }
      set width [expr {[$ib xMax] - [$ib xMin]}]
      if {$right} {
        if {[$ib xMin] >= $limit || [$ib xMax] <= $edge} {
          continue
        }
        set x [expr {$limit + $margin}]
      } else {
        if {[$ib xMax] <= $limit || [$ib xMin] >= $edge} {
          continue
        }
        set x [expr {$limit - $margin - $width}]
      }
      incr checked
      if {!$move} {
        puts "[$inst getName] in [$macro getName]'s rail-end strip"
        continue
      }
      if {$x < [$core xMin] || $x + $width > [$core xMax]} {
        utl::warn FLW 62 "[$inst getName] stays beside [$macro getName]: no room in the core"
        continue
      }
      lassign [$inst getLocation] old_x old_y
      $inst setLocation $x $old_y
      $inst setPlacementStatus PLACED
      incr moved
      puts [format "%s moved %.2f um off %s's rail ends" [$inst getName] \
        [expr {double(abs($x - $old_x)) / $dbu}] [$macro getName]]
    }
  }
  if {$move} {
    puts "clear_rail_ends: $moved of $checked clock buffers in rail-end strips moved"
  } else {
    puts "clear_rail_ends: $checked clock buffers in rail-end strips"
  }
}

# SRAM clock pins
# The tree builder gives macros a tree of their own and clocked the SRAMs
# well ahead of the flops. They are taken off the clock for the build and
# hung on the nearest leaf of the register tree afterwards.
set sram_pins [detach_macro_clocks clk]
puts "detached [llength $sram_pins] SRAM clock pins"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
attach_to_leaves $sram_pins clk BUFx12f_ASAP7_75t_L
clear_rail_ends 4.0 0.5

# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_sink_spread clk

# Tree balance
# The builder left the fourth-level branch nearest the root 10 ps early
# and bank 3's corner late (45 to 70 um of wire below its fourth level), 32
# ps from first to last register at SS in cts-2's tree. Whole branches
# step along the ladder; leaves only step down (cts-probe-j).
balance_tree clk 22.0 {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
report_sink_spread clk
write_db $out_dir/4_1_tree.odb

detailed_placement
estimate_parasitics -placement
# Global-route parasitics read 88 ps worse than placement estimates on the
# worst path (runs cts-2 and grt-4: +2.8 ps, then -85.6 ps), so setup is
# repaired here with 30 ps to spare.
repair_timing -setup -repair_tns 100 -setup_margin 30

# The hold cells are barred for the rest of the flow but delay best per area.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
restrict_cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies
clear_rail_ends 4.0 0.5 0

estimate_parasitics -placement
report_stage cts
report_clock_tree
report_sink_spread clk
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1
write_db $out_dir/4_cts.odb
