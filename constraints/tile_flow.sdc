# Tile, the flow's single mode: functional timing with scan_en and test_mode free
set mode flow
source [file join [file dirname [info script]] tile_common.sdc]
