# A slice floorplan with wrong settings, for the check's own test
set macro_halo 0.5
set_routing_layers -signal M2-M7 -clock M4-M7
