# Tile hold ECO, first session: the closing ECO's edits (eco_close.tcl) found
# again on the last stage's layout, with that layout's own extraction
#
# The slew stage's and the last stage's changes moved hold: on
# tile-rebuild-8's last stage the ring head's response registers
# (u_ring_head.response_data[*], on ring_clk, fed from u_ring_core.resp_data
# on clk through one gate) missed hold at TT and FF by up to 7.76 ps, and no
# cell on those paths could take a slower flavour. The flow's SDC times hold
# between clk and ring_clk as shift mode does, so the closing ECO's steps
# serve: clock buffers a size up, and delay cells on every endpoint under
# its 10 ps hold margin at SS, TT or FF, each step taken back if it costs
# setup. Its slew repair is left out here. In this session the repair has
# no placement parasitics for the buffers that it adds (EST-0027, wire-load
# models), and on tile-rebuild-8 it hung one BUFx16f over the core reset's
# fan-out of 78 loads, which after the route put 22 more pins over the slew
# limit and cost 42 ps of setup (hold-try-1). The slew misses left are
# crossing nets, which the repair holds anyway. The delay cells are named
# last_hold_<n>, apart from the closing ECO's close_hold_<n>. The second
# session (eco_hold_route.tcl) makes the edits and routes the changed nets
# alone.

source $::env(ROOT)/flow/tile/mapped.tcl
run_mapped flow/tile/eco_close.tcl {
  5_4_flavours.odb 5_7_last.odb
  eco_close_before.spef eco_hold_before.spef
  close_hold_ last_hold_
  eco_close_edits.tcl eco_hold_edits.tcl
  {"closing ECO"} {"hold ECO"}
  "restrict_cells\nrepair_slew_held\nreannotate\n" "puts {slew: no repair in the hold ECO}\n"
}
