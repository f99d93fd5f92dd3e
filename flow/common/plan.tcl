# Floorplan numbers that both levels share (um)

# placement site and row
set site_width 0.054
set row_height 0.27

# Tile bands. The strips and the band are whole rows, the channel and the
# side margins whole multiples of 0.432 um (8 sites and 9 M5 tracks), so every
# slice copy sits on the site grid and its M5 pins on the tile's M5 tracks.
set tile_strip 6.21
set tile_band 30.24
set tile_channel 11.664
set tile_side_target 5.0
set slice_grid_x 0.432

# Slice core inset from its die, 20 sites and 4 rows
set slice_margin 1.08

# Slice utilization after placement: cells and taps (no fill or decap) plus
# macros, over the core
set slice_utilization 0.52

# Placed cell area over the synthesized and scan-replaced cells. On the first
# netlists the timing-driven placer's resizing took back 2.7% and repair_design
# added 0.1%.
set slice_repair_growth 0.98

# Macro keep-out: rows are cut this far around every macro
set macro_halo 2.0
