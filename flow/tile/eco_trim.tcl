# Tile trim stage: the flavour stage's swaps (eco_flavours.tcl) once more,
# on the hold ECO's layout, the database that the final stage reads
#
# Each ECO route so far moved setup and hold by several ps (the closing
# ECO's route lost 28 ps of setup in tile-rebuild-8), so setup, hold at SS,
# TT and FF, slew, the clock pins' slew at TT and the ring ports' margin are
# taken again here, as in the last stage (eco_last.tcl), with the hold
# ECO's extraction read before the constraints.

source $::env(ROOT)/flow/tile/mapped.tcl
run_mapped flow/tile/eco_flavours.tcl {
  5_3_timing.odb 5_8_hold.odb
  eco_timing_after.spef eco_hold_after.spef
  reports/eco_flavours.txt reports/eco_trim.txt
  5_4_flavours.odb 5_9_trim.odb
}
