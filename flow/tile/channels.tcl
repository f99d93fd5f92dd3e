# Channels and side margins: no capacity below M7 at the slices' height
#
# The architecture lets top signals cross the slices on M7 only, and the
# slices' abstracts block M1 to M6. The global router still took the nets
# between the strips and the band through the channels on M3 and M5, with a
# detour along the strip to the nearest channel: 190 um of vertical wire on
# the platform's most resistive layers and up to 70 um of M2 (run
# tile-eco-route-1: 306 slew misses in signoff-tile-3, up to 1.09 ns, all on
# such nets). With M2 to M6 closed between the slices, each of these nets
# climbs to M7 at its end and crosses straight over the slice.
#
# The gaps are the slice rows' height between neighbouring slices and between
# the outer slices and the core edge, shrunk by one um at the strip and band
# ends so that the strips' and band's own gcells keep their capacity. Each
# reaches 1.5 um into the slices beside it: their abstracts leave a rim of
# 1.08 um free at the side edges, and a first trial with the gaps alone
# (tile-m7-grt-1) still ran the nets up the channels on M3 in those rims.

proc close_channels_below_m7 {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows "[$box yMin] [$box yMax]" [list [$box xMin] [$box xMax]]
  }
  set count 0
  dict for {span boxes} $rows {
    lassign $span y0 y1
    set y0 [expr {double($y0) / $dbu + 1.0}]
    set y1 [expr {double($y1) / $dbu - 1.0}]
    set x0 [$core xMin]
    foreach box [lsort -integer -index 0 $boxes] {
      lappend gaps [list $x0 [lindex $box 0]]
      set x0 [lindex $box 1]
    }
    lappend gaps [list $x0 [$core xMax]]
    foreach gap $gaps {
      lassign $gap gx0 gx1
      if {$gx1 <= $gx0} {
        continue
      }
      set region [list [expr {max(double($gx0) / $dbu - 1.5, double([$core xMin]) / $dbu)}] $y0 \
                    [expr {min(double($gx1) / $dbu + 1.5, double([$core xMax]) / $dbu)}] $y1]
      foreach layer {M2 M3 M4 M5 M6} {
        set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
      }
      incr count
    }
    set gaps {}
  }
  if {$count != 10} {
    utl::error FLW 40 "expected 10 gaps between and beside the slices, found $count"
  }
  puts "closed M2 to M6 in $count gaps between and beside the slices"
}
