# Tile timing ECO, fifth part: threshold-flavour swaps on the patched tile
#
# The patch's route (eco_patch_route.tcl) moves slack once more, and what it
# leaves is fixed as the third part fixed what the new route left: slew and
# setup misses take SL cells, hold misses slower flavours, on the same
# footprints, so no wire changes. This is flow/tile/eco_swap.tcl as it
# stands, read from the patched database and timed on the patch's own
# extraction (eco_patch_after.spef); the third part's script is not edited,
# since its stage digest covers it. With nothing to fix, the patched
# database passes through unchanged.
#
# This stage times TT as well as SS and FF: signoff-tile-p8 read hold -2.5
# ps at TT on 10 endpoints (mem_rsp_data[188] into
# u_mem_path.rsp_data_band[188]_reg) that no corner of this stage saw.
#
# Hold swaps here aim at 10 ps, not the third part's 3 ps: on eco-patch-6
# after this stage, signoff's extraction read hold -4.9 ps at SS on 66
# endpoints (the mem_rsp_data ports into u_mem_path.rsp_data_band), none of
# which this stage's timer had left under 3 ps.

set script [open $::env(ROOT)/flow/tile/eco_swap.tcl]
set text [read $script]
close $script
set names {
  5_3_eco.odb 5_5_eco_patch.odb
  eco_after.spef eco_patch_after.spef
  5_4_eco_swap.odb 5_6_eco_touch.odb
  reports/eco_swaps.txt reports/eco_touch_swaps.txt
  {set hold_margin 3.0} {set hold_margin 10.0}
  {read_corners {ss ff}} {read_corners {ss tt ff}}
  {read_liberty -corner ff $slice_views/sssp_slice_ff.lib} {read_liberty -corner ff $slice_views/sssp_slice_ff.lib
read_liberty -corner tt $slice_views/sssp_slice_tt.lib}
  {foreach corner {ss ff}} {foreach corner {ss tt ff}}
}
foreach {from to} $names {
  if {[string first $from $text] < 0} {
    error "flow/tile/eco_swap.tcl no longer names $from"
  }
}
eval [string map $names $text]
