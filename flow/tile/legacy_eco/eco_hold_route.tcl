# Tile timing ECO, sixth part, second session: the hold ECO's edits
# (eco_hold.tcl) made on the touched tile as read, the new and resized cells
# legalised, and only the changed nets routed again
#
# This is the patch's second session (flow/tile/eco_patch_route.tcl) as it
# stands, read from the touched database and the hold ECO's edits; that
# script is not edited, since the patch stage's digest covers it. No net is
# routed again for pin access here (net23071 was routed so in the patch's
# route), and the strap ends that the patch cut back stand further than
# strap_end_near from the slices, so none is cut again.

set script [open $::env(ROOT)/flow/tile/eco_patch_route.tcl]
set text [read $script]
close $script
set names {
  5_4_eco_swap.odb 5_6_eco_touch.odb
  eco_patch_edits.tcl eco_hold_edits.tcl
  eco_patch_in.def eco_hold_in.def
  congestion_patch.rpt congestion_hold.rpt
  reports/strap_ends.txt reports/strap_ends_hold.txt
  5_patch_drc.rpt 5_hold_drc.rpt
  5_5_eco_patch.odb 5_7_eco_hold.odb
  eco_patch_after.spef eco_hold_after.spef
  {report_stage eco_patch} {report_stage eco_hold}
  {set access_reroute {net23071}} {set access_reroute {}}
  {read_corners {ss ff}} {read_corners {ss tt ff}}
  {read_liberty -corner ff $slice_views/sssp_slice_ff.lib} {read_liberty -corner ff $slice_views/sssp_slice_ff.lib
read_liberty -corner tt $slice_views/sssp_slice_tt.lib}
  {extract_for_timing $out_dir/eco_patch_after.spef {ss ff}} {extract_for_timing $out_dir/eco_hold_after.spef {ss tt ff}}
}
foreach {from to} $names {
  if {[string first $from $text] < 0} {
    error "flow/tile/eco_patch_route.tcl no longer names $from"
  }
}
eval [string map $names $text]
