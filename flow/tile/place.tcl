# Tile placement on the slices' abstracts

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(OUT)

read_db $out_dir/2_pdn.odb
read_corner ss
restrict_cells
read_liberty $::env(SLICE_VIEWS)/sssp_slice_ss.lib
read_constraints $::env(SDC)
set_parasitics
set_variation

# M8 and M9 carry only the supply grid. The platform gives them no
# resistance, which stops any drop analysis (PSM-0021), so they get the
# extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Top signals cross the slices on M7 only, since the slices use M1 to M6.
set_routing_layers -signal M2-M7 -clock M4-M7

check_timing_setup
check_supplies

# Synthesis leaves one tie cell of each kind for the whole tile, whose nets
# reach every slice's slice_id pins and the synchronizers' set pins. Each
# load gets a tie of its own, so no tie net crosses the tile.
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H
repair_tie_fanout TIELOx1_ASAP7_75t_L/L

global_placement -timing_driven -density 0.60

# Strips
#
# The response lanes' first registers go in the south strip below their
# global places, each with its D gate, so that the input budget covers only
# the pad-side wire. On signoff-tile-1 they sat in the band, 200 um of
# resistive wire from their ports (-73.6 ps). The global placer diverges on
# fences two bins tall (GPL-0304), so the cells are moved after it and
# legalised with the rest.
source $::env(ROOT)/flow/common/plan.tcl
set block [ord::get_db_block]
set strip [expr {round($tile_strip * [$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set strip_y [expr {[$core yMin] + $strip / 2}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match {u_mem_path.rsp_*_band*} [$inst getName]]} {
    continue
  }
  lassign [$inst getLocation] x
  $inst setLocation $x $strip_y
  incr moved
  set net [[$inst findITerm D] getNet]
  set driver [$net getFirstOutput]
  if {$driver != "NULL" && [llength [$net getITerms]] == 2
      && ![[[$driver getInst] getMaster] isSequential]} {
    [$driver getInst] setLocation $x $strip_y
    incr moved
  }
}
puts "$moved cells moved to the south strip"

# Core reset to the south strip
#
# The core reset register stands in the band, and its synchronous reset
# reaches the 520 response lane registers of the south strip across a slice
# row. Left to the repairs, that branch ran through a string of buffers
# along the band and the strip, and on global route it read 1,100 ps from
# the register's clock pin to a lane register's D (tile-rebuild-6, the worst
# 77 of its 236 failing endpoints; trial reset-branch-1: -135.5 ps, +18.3 ps
# on placement estimates). The south loads get a branch of their own, one
# for each polarity in the reset's tree: a BUFx12f beside the first driver
# of that polarity, one net across the slice row and a BUFx16f at the
# loads' centre in the strip, below which the last repairs build a tree
# inside the strip. Buffers of the tree left without loads go. The net
# across the row is held through both repairs, so no repeater lands over
# the slice. In trial reset-branch-2 the same lane registers read -38.0 ps
# on global route and the tile -51.4 ps, from the crossbar's input heads.
set strip_top [expr {[$core yMin] + $strip}]
set reset_trunks {}
set first_net [dict create]
set south [dict create]
set tree_buffers {}
set nets [list [list [[[$block findInst core_rst_n_reg] findITerm QN] getNet] 0]]
while {[llength $nets]} {
  set nets [lassign $nets entry]
  lassign $entry net parity
  if {![dict exists $first_net $parity]} {
    dict set first_net $parity $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master kind]} {
      lappend tree_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind == "INV" ? 1 - $parity : $parity}]]
      continue
    }
    lassign [$inst getLocation] x y
    if {$y < $strip_top} {
      dict lappend south $parity $iterm
    }
  }
}
dict for {parity loads} $south {
  set net [dict get $first_net $parity]
  set index [llength $reset_trunks]
  set head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] core_rst_n_south_head$index]
  set trunk [odb::dbNet_create $block core_rst_n_south_trunk$index]
  set tail [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] core_rst_n_south$index]
  set leaves [odb::dbNet_create $block core_rst_n_south_net$index]
  [$head findITerm A] connect $net
  [$head findITerm Y] connect $trunk
  [$tail findITerm A] connect $trunk
  [$tail findITerm Y] connect $leaves
  set sum_x 0
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $leaves
    incr sum_x [lindex [[$iterm getInst] getLocation] 0]
  }
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  $head setLocation $x $y
  $head setPlacementStatus PLACED
  $tail setLocation [expr {$sum_x / [llength $loads]}] $strip_y
  $tail setPlacementStatus PLACED
  lappend reset_trunks [$trunk getName]
  puts "core reset: [llength $loads] south loads of polarity $parity on a branch from [$net getName]"
}
if {![llength $reset_trunks]} {
  utl::error FLW 42 "core reset: no load of core_rst_n_reg in the south strip"
}
set removed 0
foreach inst [lreverse $tree_buffers] {
  set out [[$inst findITerm Y] getNet]
  if {[llength [$out getITerms]] == 1 && [llength [$out getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr removed
  }
}
puts "core reset: $removed buffers of its tree left without loads removed"

# Ring links
#
# The register ring runs from slice to slice through pins that stand side by
# side on each slice's band edge, so each link is 51 two-pin nets of about
# 190 um along that edge. The global router laid them straight along the
# first free rows of the band, and their layer assignment put them on M6
# beyond its capacity there: 28,000 overflows on M6 in the rows within 6 um
# of the slices' pin edges, of which the links were three quarters of the M6
# length (run probe-p0 in runs/route-5.rst). Each
# link net gets one buffer between its two pins, and the buffers of one link
# stand on a diagonal across their half of the band, so that the links'
# horizontal runs spread over the band's rows.
set ring_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set band_lo 0
set band_hi [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < [[$block getDieArea] yMax] / 2} {
    set band_lo [expr {max($band_lo, [$box yMax])}]
  } else {
    set band_hi [expr {min($band_hi, [$box yMin])}]
  }
}
set links [dict create]
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  lassign $iterms a b
  if {![[[$a getInst] getMaster] isBlock] || ![[[$b getInst] getMaster] isBlock]} {
    continue
  }
  if {[$a isOutputSignal]} {
    set driver $a
    set load $b
  } else {
    set driver $b
    set load $a
  }
  dict lappend links "[[$driver getInst] getName] [[$load getInst] getName]" [list $net $driver $load]
}
set buffered 0
dict for {pair nets} $links {
  set count [llength $nets]
  # order by the driver pin's x
  set ordered {}
  foreach entry $nets {
    lappend ordered [list [[lindex $entry 1] getBBox] $entry]
  }
  set ordered [lsort -command {apply {{p q} {expr {[[lindex $p 0] xMin] - [[lindex $q 0] xMin]}}}} $ordered]
  set first [lindex [lindex $ordered 0] 1]
  set y_driver [[[lindex $first 1] getBBox] yMin]
  set y_load [[[lindex $first 2] getBBox] yMin]
  set margin [expr {round(2.5 * $dbu)}]
  set middle [expr {($band_lo + $band_hi) / 2}]
  if {$y_driver < $middle && $y_load < $middle} {
    set lo [expr {$band_lo + $margin}]
    set hi [expr {$middle - $margin}]
  } elseif {$y_driver > $middle && $y_load > $middle} {
    set lo [expr {$middle + $margin}]
    set hi [expr {$band_hi - $margin}]
  } else {
    set lo [expr {$band_lo + $margin}]
    set hi [expr {$band_hi - $margin}]
  }
  set index 0
  foreach item $ordered {
    lassign [lindex $item 1] net driver load
    set dbox [$driver getBBox]
    set lbox [$load getBBox]
    set x [expr {([$dbox xMin] + [$lbox xMin]) / 2 + round(($index - $count / 2.0) * 0.5 * $dbu)}]
    set y [expr {$lo + round(($index + 0.5) * ($hi - $lo) / double($count))}]
    set name ring_link_buf_$buffered
    set inst [odb::dbInst_create $block $ring_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    $load disconnect
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $load connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
    incr buffered
  }
}
puts "ring links: [dict size $links] links, $buffered buffers, band [expr {$band_lo / double($dbu)}] to [expr {$band_hi / double($dbu)}] um"

set scan_stitch $::env(ROOT)/flow/scan/scan_stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
} else {
  puts "note: $scan_stitch is not there yet, chains stay open"
}

# repair_design leaves nets driven straight from a port alone, and scan_en and
# the resets reach thousands of pins across the band and strips.
estimate_parasitics -placement
buffer_ports
foreach name $reset_trunks {
  set_dont_touch [get_nets $name]
}
repair_design
global_connect

# Buffers on the wires that cross a slice land over it, where there are no
# rows, and move to the nearest band, strip or channel row, up to 91 um away.
# A second round repairs the slews that those moves leave, and those of the
# edits below.
detailed_placement -max_displacement {120 120}

# Drivers of the crossing nets
#
# A net that crosses a slice has about 188 um of minimum-width M7, some 5
# kohm and 50 fF, and no cell can stand beside it. The patch stage found
# such nets at the slew limit on the routed tile and gave each a BUFx12f or
# INVx11 driver of its own flavour, or a BUFx12f head buffer after a port
# (eco-patch-6 to eco-patch-9). Here every crossing net gets that driver
# before the clock stage's repair sees it.
source $::env(ROOT)/flow/tile/crossing.tcl
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set strong [dict create BUF BUFx12f INV INVx11]
set resized 0
set heads 0
foreach net [crossing_nets] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    set port [lindex [$net getBTerms] 0]
    if {$port == "" || [$port getIoType] != "INPUT" || [$port getName] in $clock_ports} {
      continue
    }
    # a port's net: its loads move behind a head buffer at the port
    set name [string map {\\ "" [ _ ] _} [$net getName]]_head
    set head [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] $name]
    set loads_net [odb::dbNet_create $block ${name}_net]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $loads_net
    }
    [$head findITerm A] connect $net
    [$head findITerm Y] connect $loads_net
    set box [$port getBBox]
    $head setLocation [$box xMin] [$box yMin]
    $head setPlacementStatus PLACED
    incr heads
    continue
  }
  set master [[$driver getInst] getMaster]
  if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(L|R|SL)$} [$master getName] -> kind drive flavour]} {
    continue
  }
  if {$drive < 11} {
    [$driver getInst] swapMaster [[ord::get_db] findMaster [dict get $strong $kind]_ASAP7_75t_$flavour]
    incr resized
  }
}
puts "crossing nets: $resized drivers resized, $heads head buffers after ports"

# Scan enable fan-out
#
# repair_design leaves the scan enable's last buffers driving 20 to 90 SE
# pins over up to 150 um of M2 to M4, the most resistive layers, and the
# placement estimate does not show it: signoff-tile-5 read 77 SE pins over
# the 320 ps slew limit, up to 0.41 ns, until the patch stage split their
# nets. Here every net of the scan enable's buffer tree with more than
# se_fanout loads is split, leaves first: its loads, sorted along the
# longer side of their box, go in groups of at most se_fanout to copies of
# the driving buffer at the groups' centroids.
#
# A copy shares the buffer's input net, unless that net crosses a slice
# row: then the copy hangs off the buffer's output. On tile-rebuild-7 the
# copies stood at the far end of such nets, 188 um of M7 from their driver,
# and sign-off read 65 pins over the slew limit, up to 626 ps at a copy's
# input (tile-timing-11).
set se_fanout 16
proc scan_enable_tree {block} {
  set tree {}
  set nets [list [[$block findBTerm scan_en] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    lappend tree $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return $tree
}
set tree [scan_enable_tree $block]
set crossing {}
foreach net [crossing_nets] {
  dict set crossing [$net getName] 1
}
set copies 0
set hung 0
foreach net [lreverse $tree] {
  set driver [$net getFirstOutput]
  set loads [lsearch -all -inline -not -exact [$net getITerms] $driver]
  if {$driver == "NULL" || [llength $loads] <= $se_fanout} {
    continue
  }
  set points {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set groups [expr {([llength $points] + $se_fanout - 1) / $se_fanout}]
  set size [expr {([llength $points] + $groups - 1) / $groups}]
  set buffer [$driver getInst]
  set feed [[$buffer findITerm A] getNet]
  if {[dict exists $crossing [$feed getName]]} {
    set feed $net
    incr hung [expr {$groups - 1}]
  }
  for {set group 1} {$group < $groups} {incr group} {
    set members [lrange $points [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set name [$buffer getName]_se$group
    set copy [odb::dbInst_create $block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    [$copy findITerm A] connect $feed
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach point $members {
      lassign $point x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "scan enable: [llength $tree] nets in its tree, $copies buffers added, $hung of them after their buffer"

# Scan enable across the slice rows
#
# A net of the tree that crosses a slice row runs about 188 um of M7 with no
# room for a repeater, and its slew grows with each pin at the far end: on
# placement estimates a crossing net with ten SE pins of the south strip's
# lane registers read 398 ps (trial se-cross-1). The far pins of each zone
# with more than one get a buffer of the driver's master at their centre,
# so each crossing net ends in one pin.
lassign [slice_rows] south_row north_row
set tolerance [expr {2 * [$block getDbUnitsPerMicron]}]
set far_heads 0
foreach net [scan_enable_tree $block] {
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    continue
  }
  set box [$driver getBBox]
  set home [pin_zone [expr {([$box yMin] + [$box yMax]) / 2}] $south_row $north_row $tolerance]
  set far [dict create]
  foreach iterm [$net getITerms] {
    if {$iterm == $driver} {
      continue
    }
    set box [$iterm getBBox]
    set zone [pin_zone [expr {([$box yMin] + [$box yMax]) / 2}] $south_row $north_row $tolerance]
    if {$zone != $home} {
      dict lappend far $zone $iterm
    }
  }
  dict for {zone loads} $far {
    if {[llength $loads] < 2} {
      continue
    }
    set name [[$driver getInst] getName]_$zone
    set head [odb::dbInst_create $block [[$driver getInst] getMaster] $name]
    set head_net [odb::dbNet_create $block ${name}_net]
    [$head findITerm A] connect $net
    [$head findITerm Y] connect $head_net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $head_net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $head setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
    $head setPlacementStatus PLACED
    incr far_heads
  }
}
puts "scan enable: $far_heads buffers at the far ends of crossing nets"
global_connect

# The last repair keeps a margin under the slew and capacitance limits. The
# routed tile's extraction read the slews of these nets 1.36 times the
# placement estimate at the median and 1.87 times at the 90th percentile,
# and its capacitance 5 to 15% over (slew-cmp-1), so a repair to the limit
# left 400 pins over it after the route. A 45% margin sets the 90th
# percentile at the limit. The crossing nets are held, as in the timing ECO:
# repeaters on them would stand over a slice, and their drivers were sized
# above. In the trial place-margin-1 the margin added 1,066 more buffers than
# 30% would, kept setup where it was (-42.8 ps) and took the pins over
# 180 ps on the estimate from 5,436 to 1,763.
estimate_parasitics -placement
set held_nets {}
foreach net [crossing_nets] {
  set sta_net [get_nets -quiet [$net getName]]
  if {$sta_net != ""} {
    lappend held_nets $sta_net
  }
}
foreach sta_net $held_nets {
  set_dont_touch $sta_net
}
repair_design -slew_margin 45 -cap_margin 15
foreach sta_net $held_nets {
  unset_dont_touch $sta_net
}
foreach name $reset_trunks {
  unset_dont_touch [get_nets $name]
}
puts "slew: [llength $held_nets] crossing nets held through the last repair"
global_connect

detailed_placement -max_displacement {120 120}
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage place
write_db $out_dir/3_place.odb
save_picture $out_dir/reports/3_place.png
