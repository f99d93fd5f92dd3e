# Slice, scan shift mode, 10 ns
set mode shift
source [file join [file dirname [info script]] slice_common.sdc]
