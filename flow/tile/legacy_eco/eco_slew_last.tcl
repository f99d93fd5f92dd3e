# Tile timing ECO, eighth part, second session: the last swap stage
# (eco_last.tcl) run again on the slew route's layout
#
# The slew route moved fifteen or so nets and the wires that the detailed
# router touched beside them, so hold at SS, TT and FF and the ring ports'
# margin are taken again here, with the slew route's extraction read before
# the constraints. That script is read as it stands, since the last swap
# stage's digest covers it.

set script [open $::env(ROOT)/flow/tile/eco_last.tcl]
set text [read $script]
close $script
set names {
  5_7_eco_hold.odb 5_9_eco_slew_route.odb
  eco_hold_after.spef eco_slew_after.spef
  reports/eco_last_swaps.txt reports/eco_slew_swaps.txt
  5_8_eco_last.odb 5_9_eco_slew.odb
}
foreach {from to} $names {
  if {[string first $from $text] < 0} {
    error "flow/tile/eco_last.tcl no longer names $from"
  }
}
eval [string map $names $text]
