# Tile, scan shift mode, both clocks at 10 ns
set mode shift
source [file join [file dirname [info script]] tile_common.sdc]
