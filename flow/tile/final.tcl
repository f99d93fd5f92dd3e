# Final database, DEF and netlist of the routed tile: flow/common/final.tcl,
# read from the tile's trim stage (eco_trim.tcl) in place of
# 5_3_eco.odb.
# The common script stays as it is, since the slice's stage digests cover it.

set script [open $::env(ROOT)/flow/common/final.tcl]
set text [read $script]
close $script
if {[string first 5_3_eco.odb $text] < 0} {
  error "flow/common/final.tcl no longer reads 5_3_eco.odb"
}
eval [string map {5_3_eco.odb 5_9_trim.odb} $text]
