# Scan stitching after global placement: chains by location, ends on the scan ports
#
# The slice gets 16 chains on scan_in[15:0] and scan_out[15:0], the tile 8 on
# scan_in[135:128] and scan_out[135:128]. The flops of a level are cut into as
# many columns by x, of equal count, and each column is walked as a U: down its
# west half and back up its east half, so both ends of a chain stay near the
# north edge where the scan pins are. At the tile the ring_clk flops sit in
# chain 0 between its first clk flop and the rest, and a lockup latch (DLLx1,
# transparent low, on ring_clk) stands where the chain returns to clk. SDFH
# has only QN, so every flop inverts: the chain file records which stored
# values are inverted against scan_in.

set scan_block [ord::get_db_block]
set scan_db [ord::get_db]

if {[$scan_block getName] eq "sssp_tile"} {
  set chain_count 8
  set first_port 128
} else {
  set chain_count 16
  set first_port 0
}

# Follows a clock net back through buffers and clock gates to its port.
proc scan_clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|CKBUF)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# odb escapes the brackets of flattened names. The chain file keeps them plain.
proc scan_name {inst} {
  string map {\\[ [ \\] ]} [$inst getName]
}

proc scan_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Follows a net forward through a port buffer to the net that the logic reads.
proc scan_port_input_net {net} {
  while {1} {
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
      return $net
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm Y] getNet]
  }
}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Removes a tie net that no longer drives anything, with its tie cell.
proc scan_drop_tie {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [scan_driver $net]
  if {[llength [$net getITerms]] > ($driver ne "")} {
    return
  }
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
  }
  odb::dbNet_destroy $net
}

# scan flops by clock domain
set ring_flops {}
set core_flops {}
foreach inst [$scan_block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "clk"} {
    lappend core_flops $inst
  } elseif {$root eq "ring_clk"} {
    lappend ring_flops $inst
  } else {
    utl::error DFT 911 "[$inst getName] is clocked from '$root', neither clk nor ring_clk"
  }
}
set total [expr {[llength $ring_flops] + [llength $core_flops]}]
if {$total < $chain_count} {
  utl::error DFT 912 "$total scan flops for $chain_count chains"
}

# Chain lengths differ by one at most. Chain 0 also holds the ring_clk flops.
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend lengths [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
}
set column_sizes [lreplace $lengths 0 0 [expr {[lindex $lengths 0] - [llength $ring_flops]}]]
if {[lindex $column_sizes 0] < 2} {
  utl::error DFT 913 "[llength $ring_flops] ring_clk flops do not fit in one chain"
}

# columns by x, each walked as a U
set by_x {}
foreach inst $core_flops {
  lassign [scan_center $inst] x y
  lappend by_x [list $x $y $inst]
}
set by_x [lsort -integer -index 0 $by_x]

set chains {}
set start 0
foreach size $column_sizes {
  set column [lrange $by_x $start [expr {$start + $size - 1}]]
  incr start $size
  set half [expr {$size / 2}]
  set west [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
  set east [lsort -integer -increasing -index 1 [lrange $column $half end]]
  lappend chains [lmap entry [concat $west $east] {lindex $entry 2}]
}

set ring_order {}
foreach inst $ring_flops {
  lassign [scan_center $inst] x y
  lappend ring_order [list $x $y $inst]
}
set ring_order [lmap entry [lsort -integer -decreasing -index 1 $ring_order] {lindex $entry 2}]

# Chain 0 starts on one clk flop, the one nearest the ring_clk flops, so that
# no scan port meets a ring_clk flop. The ring_clk flops and a lockup latch
# follow, ahead of its other clk flops.
set lockup ""
if {[llength $ring_flops] > 0} {
  lassign [scan_center [lindex $ring_order 0]] ring_x ring_y
  set nearest 0
  set best -1
  set index 0
  foreach inst [lindex $chains 0] {
    lassign [scan_center $inst] x y
    set distance [expr {abs($x - $ring_x) + abs($y - $ring_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set nearest $index
    }
    incr index
  }
  set core_part [lindex $chains 0]
  set core_part [concat [lrange $core_part $nearest $nearest] [lreplace $core_part $nearest $nearest]]
  set last_ring [lindex $ring_order end]
  set lockup [odb::dbInst_create $scan_block [$scan_db findMaster DLLx1_ASAP7_75t_L] scan_lockup_0]
  [$lockup findITerm CLK] connect [[$last_ring findITerm CLK] getNet]
  lassign [scan_center $last_ring] x0 y0
  lassign [scan_center [lindex $core_part 1]] x1 y1
  $lockup setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $lockup setPlacementStatus PLACED
  lset chains 0 [concat [lrange $core_part 0 0] $ring_order [list $lockup] [lrange $core_part 1 end]]
}

# stitching and the chain file
set chain_dir [file join $::env(OUT) scan]
file mkdir $chain_dir
set chain_file [open [file join $chain_dir chains.tsv] w]
puts $chain_file "chain\torder\tinstance\tinverted"

set flop_counts {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [expr {$first_port + $chain}]
  set scan_in [$scan_block findBTerm "scan_in\[$port\]"]
  set scan_out [$scan_block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error DFT 914 "no scan_in\[$port\] or scan_out\[$port\] port"
  }

  # head of the chain
  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $scan_block "scan_in\[$port\]"]
    $scan_in connect $in_net
  }
  set previous [scan_port_input_net $in_net]
  set inverted 0
  set order 0
  puts $chain_file "$chain\t$order\tscan_in\[$port\]\t$inverted"

  set flops 0
  foreach inst [lindex $chains $chain] {
    incr order
    if {$inst eq $lockup} {
      [$inst findITerm D] connect $previous
      set previous [odb::dbNet_create $scan_block scan_lockup_0_q]
      [$inst findITerm Q] connect $previous
      puts $chain_file "$chain\t$order\t[scan_name $inst]\t$inverted"
      continue
    }
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    puts $chain_file "$chain\t$order\t[scan_name $inst]\t$inverted"
    set previous [[$inst findITerm QN] getNet]
    set inverted [expr {!$inverted}]
    incr flops
  }
  lappend flop_counts $flops

  # Tail of the chain. The RTL ties scan_out low, through a buffer after
  # synthesis: the buffer's input moves to the chain end. A port on the tie's
  # own net moves to a new net behind a new buffer.
  set out_net [$scan_out getNet]
  set driver ""
  if {$out_net ne "NULL"} {
    set driver [scan_driver $out_net]
  }
  if {$driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    scan_drop_tie $old_net
  } else {
    $scan_out disconnect
    set port_net [odb::dbNet_create $scan_block "scan_chain_out_$port"]
    $scan_out connect $port_net
    set buffer [odb::dbInst_create $scan_block [$scan_db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$port"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $port_net
    $buffer setLocation {*}[scan_center [lindex $chains $chain end]]
    $buffer setPlacementStatus PLACED
    scan_drop_tie $out_net
  }
  puts $chain_file "$chain\t[incr order]\tscan_out\[$port\]\t$inverted"
}
close $chain_file

# balance
set shortest [tcl::mathfunc::min {*}$flop_counts]
set longest [tcl::mathfunc::max {*}$flop_counts]
if {$longest > 1.1 * $shortest} {
  utl::error DFT 915 "chains from $shortest to $longest flops, more than 10% apart"
}
utl::info DFT 916 "stitched $total flops into $chain_count chains of $shortest to $longest, [llength $ring_flops] on ring_clk[expr {$lockup ne "" ? ", one lockup latch" : ""}]"
