# Tile hold ECO, second session: the ECO route session (eco_timing_route.tcl)
# with a third stage, hold, that reads the last stage's layout and the
# edits of eco_hold.tcl and writes 5_8_hold.odb and eco_hold_after.spef.
# Set ECO_STAGE=hold.

source $::env(ROOT)/flow/tile/mapped.tcl
run_mapped flow/tile/eco_timing_route.tcl {
  {close {5_4_flavours.odb 5_5_close.odb}}
  {close {5_4_flavours.odb 5_5_close.odb} hold {5_7_last.odb 5_8_hold.odb}}
  {it must be timing or close} {it must be timing, close or hold}
}
