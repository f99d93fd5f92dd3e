# Tile last stage: the flavour stage's swaps (eco_flavours.tcl) run again
# on the slew stage's layout, the database that the final stage reads
#
# The closing ECO's route and the slew stage's route moved wires, and the
# closing route alone lost 28 ps of setup (tile-rebuild-8), so setup, hold
# at SS, TT and FF, slew, the clock pins' slew at TT and the ring ports'
# margin are taken again here by the same swaps, with the slew stage's
# extraction read before the constraints. That script is read as it
# stands, with its database, extraction and report names replaced.

set script [open $::env(ROOT)/flow/tile/eco_flavours.tcl]
set text [read $script]
close $script
set names {
  5_3_timing.odb 5_6_slew.odb
  eco_timing_after.spef eco_slew_after.spef
  reports/eco_flavours.txt reports/eco_last.txt
  5_4_flavours.odb 5_7_last.odb
}
foreach {from to} $names {
  if {[string first $from $text] < 0} {
    error "flow/tile/eco_flavours.tcl no longer names $from"
  }
}
eval [string map $names $text]
