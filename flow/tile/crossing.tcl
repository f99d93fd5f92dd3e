# Nets that cross a slice row, found by their pins

# A signal net crosses a slice row when its pins stand in two of the south
# strip, the band and the north strip (a slice's pins on the band edge count
# as the band's).
proc pin_zone {y south_row north_row tolerance} {
  lassign $south_row south_y0 south_y1
  lassign $north_row north_y0 north_y1
  if {$y <= $south_y0 + $tolerance} {
    return south
  }
  if {$y >= $south_y1 - $tolerance && $y <= $north_y0 + $tolerance} {
    return band
  }
  if {$y >= $north_y1 - $tolerance} {
    return north
  }
  return slice
}

# The slice rows ({y0 y1} each, south first) and the slices' x spans, in dbu
proc slice_rows {} {
  set block [ord::get_db_block]
  set middle [expr {[[$block getDieArea] yMax] / 2}]
  set south {1e12 0}
  set north {1e12 0}
  set spans {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set south [list [expr {min([lindex $south 0], [$box yMin])}] [expr {max([lindex $south 1], [$box yMax])}]]
      lappend spans [list [$box xMin] [$box xMax]]
    } else {
      set north [list [expr {min([lindex $north 0], [$box yMin])}] [expr {max([lindex $north 1], [$box yMax])}]]
    }
  }
  return [list $south $north [lsort -integer -index 0 $spans]]
}

proc crossing_nets {} {
  set block [ord::get_db_block]
  set tolerance [expr {2 * [$block getDbUnitsPerMicron]}]
  lassign [slice_rows] south north
  set nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set zones {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      dict set zones [pin_zone [expr {([$box yMin] + [$box yMax]) / 2}] $south $north $tolerance] 1
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      dict set zones [pin_zone [expr {([$box yMin] + [$box yMax]) / 2}] $south $north $tolerance] 1
    }
    if {[dict size $zones] >= 2 && [dict exists $zones band] || [dict exists $zones south] && [dict exists $zones north]} {
      lappend nets $net
    }
  }
  return $nets
}
