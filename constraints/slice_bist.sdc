# Slice, BIST mode, at speed with the enable held at 1
set mode bist
source [file join [file dirname [info script]] slice_common.sdc]
