# Slice, functional mode, 1.111 ns
set mode func
source [file join [file dirname [info script]] slice_common.sdc]
