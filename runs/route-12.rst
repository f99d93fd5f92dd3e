Tile: the long nets routed, a wide clock trunk, and skew with the common path credited
======================================================================================

Runs of 2026-12-25 (eighth session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's. Every patch run starts from the same ECO route
and swaps as eco-patch-5 (tile-m7-eco-route-1, eco-swap-2), at 10 threads.

eco-patch-6, third start: the pin without an access point
---------------------------------------------------------

Branch patch-6, commit c384418. The second start of eco-patch-6
(route-11.rst) stopped in the router's third pass with DRT-1231, "Pin
u_mem_path.rsp_data_band[180]_reg/SE does not have access point". The
router's worker takes in each pin that its net's wires touch inside the
worker's box and stops if none of the pin's access points lies in the box.
On the routed tile, net23071 (a scan-enable net) ran an M2 wire along the
flop's SE pin (M2 from x 491.881 to 492.899 um) that ended at x 491.910 um,
a gcell edge (gcell 863 of 570 nm) and the edge of a third-pass worker, 29
nm inside the pin's left end; the pin's access points (the preferred one at
x 492.885 um, read from the database) stand at its right end. The left
worker had markers in that pass, took the pin in through the wire, and
found no access point. In eco-patch-5 that worker had no markers in the
third pass. The route session now takes net23071's wire off and routes it
again from its access points (``access_reroute``, eco_patch_route.tcl).

The route: 1,193 nets to route (793 with their wires taken off);
8,124 violations after the first pass (34 min), 919 after the second (38
min), then 496, 23, 4, 4 and 0; 5,062 s, peak 22.5 GB. On its own
extraction: setup -2.77 ps (u_xbar.g_input[0].u_input.head_vertex[6]_reg
to g_input[7].u_input.head_distance[2]_reg), hold -29.93 ps, **65 slew
misses** (eco-patch-5: 142). eco-touch on it (``make final-tile`` in the
branch): setup +11.52 ps, hold -13.35 ps at u_ring_head.req_data[19]_reg
(then [9], [6] and [25], -6.87 to -5.68 ps), 65 slew misses.

Those hold misses are the timer's, not the layout's: the nine head buffers
that the patch put after ports (ring_in_data[6], [9], [11], [16], [17],
[19], [24], [25] and scan_in[74]) were named after the port bit with plain
brackets (``ring_in_data[11]_head``), the extraction wrote the names
escaped, and the timer found neither cell nor net in the SPEF (STA-1648
and STA-1650 for each), so each 190 um net from the head buffer to
u_ring_head counted as no wire. Before the patch those paths had 74 to
92 ps of hold. The patch now names a head buffer after its net with the
brackets and backslashes made underscores (``ring_in_data_11__head``).
eco-patch-6 is not signed off; eco-patch-7 carries all of it.

signoff-tile-p6: parasitics, slack and slew on eco-patch-6
----------------------------------------------------------

``signoff run signoff/tile.toml --only parasitics,slack,electrical -j 1``
in the branch's folder, on eco-patch-6 after its eco-touch (SIGNOFF FAIL,
609 s for each group, beside another route):

- parasitics fails: 18 of 46,417 loaded nets have no or partial
  parasitics, the port head buffers' nets (ring_in_data[11] and the rest),
  as the flow's own timer found.
- slack: setup +11.5 ps; hold -13.8 ps at FF on those nets
  (ring_in_data[19] to u_ring_head.req_data[19]_reg), and -4.9 ps at SS on
  66 endpoints from the mem_rsp_data ports into
  u_mem_path.rsp_data_band (mem_rsp_data[424]: the port's budget counts
  from u_xbar.credit[19]_reg's clock at 463 ps, the capture register's
  clock comes at 570 ps behind clk_south_tap2's eleven delay buffers).
  The flow's own timer had passed these after eco-touch's hold swaps (3 ps
  margin).
- electrical: 64 slew misses at SS (60 TT, 61 FF; signoff-tile-7: 142,
  75, 65). The ring links' 42 are gone but one; what is left is mostly the
  crossing nets' far wire buffers, and the spaced ones among them got
  worse: worst 1.151 ns at wire22865/A (signoff-tile-7: 0.627 ns). In the
  routed database the spaced net22865 runs 136 um of M2 and 264 um of M3
  around the slices where eco-patch-5 had 185 um of M7: the rule gives M7
  alone its spacing, and the global router, short of spaced M7 tracks over
  the slices, took the lower layers through the channels. eco-patch-7 does
  not space these nets.

flat-crpr-1: skew with the common path credited
-----------------------------------------------

Commit 329cacd. The design review's R9 budgets the 5% derate on the clock
path that two far sinks do not share (about 440 ps, so about 44 ps of the
100 ps). The flat script measured skew as the latest late arrival less the
earliest early arrival, which counts the derate on the shared trunk too.
It now also writes the clock tree behind every sink (each driver pin with
the driver of its cell's clock input, from the timing graph's wire and cell
arcs) and scripts/clock_skew.py finds the worst pair with the derate's
spread on their last common driver pin taken back (skew_common).
check_targets.py holds skew_common to 100 ps and prints the whole-path
figure beside it. clock_skew.py's self-test checks it against a search over
every pair on 200 random trees, and refuses a tree with a missing parent,
two roots, a cycle, a late arrival before its early one, an unparsed line
or no sink.

On flat-8's inputs (signoff-tile-7's tile netlist and extraction, func at
SS, 580 s): 12,214 driver pins, 86,799 sinks; skew_common **122.5 ps**
(whole path 141.6 ps): late u_xbar.g_input[2].u_input.head_distance[17]_reg
616.2 ps, early u_mem_path.rsp_data_band[217]_reg 489.1 ps, common point
clk_root/Y (credit 4.6 ps). By group (scripts run on the tree file):

- within one slice: 55.3 to 55.5 ps (late 557.6 to 601.5 ps, early 485.8
  to 523.0 ps over the eight copies; each copy spans 31 ps late);
- across the slices alone: 98.2 ps (g_slice[6] late 601.5 ps against
  g_slice[0] early 485.8 ps, common clk_band/Y);
- the top's own registers alone: 122.5 ps (late 541.7 to 616.2 ps, early
  474.5 to 538.7 ps): the useful-skew leaves of clk_band_tap1 and the
  south strip's earliest registers set it.

eco-patch-7: the wide clk trunk, the skew window and the long nets
------------------------------------------------------------------

Branch patch-7 (commits a1564e5 to 91c57a7, on patch-6), first session.

- The wide trunk. The top's tree reached a slice's clock pin about 352 ps
  after the tile pin (plan 240 ps) through six repeater stages of 28 to
  87 ps, each a long minimum-width net: 186 um of M7 from clk_root up the
  middle channel, 99, 140 and 104 um of M6 along the band to each half
  buffer, and about 300 um (M6 and M7) from each half buffer to its slice
  buffers and taps; M6 and M7 have about 12 ohm a micrometre at 0.032 um.
  The eight nets of the trunk from clk_root's output to the band's points
  (clk_root_clk, net23175, clk_band_clk, net23181, net23179, net23180,
  clk_band_half0_clk, clk_band_half1_clk) get a rule of 0.16 um on M6 and
  M7 (the kit's next width in its width table) with 0.072 um spacing (its
  spacing for wires wider than 0.033 um). The south branch along the die
  edge keeps its wires: the edge strip is the tile's most crowded routing.
  The first session times the wide nets on a copy of the extraction with
  their resistance times 0.2 and capacitance times 1.6, an estimate
  (flow/tile/spef_scale.py, with a self-test in CI that is seen to fail on
  a scaler that leaves the total or the capacitors as they were); the
  route session's extraction replaces it.
- The balance can now take delay buffers off a point: the target is the
  latest arrival that no point can go under by taking off its own delay
  buffers, and a point gets the nearest whole number of 24 ps steps. On
  the estimate the band's points came 45 to 50 ps earlier and the south
  taps, which carried 9 to 11 delay buffers, lost 2 or 3 each: points
  475.7 to 494.2 ps on this timer (eco-patch-5: 505.4 to 540.1 ps before
  its balance, 517.4 to 540.1 after). With floor in place of the nearest
  step (first trial), the four far slices stayed 18 to 20 ps early.
- The skew window: no useful skew takes a leaf's latest register more than
  17 ps past the points' target. 16 buffers on 19 leaves (eco-patch-5: 26;
  each leaf that had two now has one); setup +13.98 ps after it on this
  timer. A second trial also delayed every top leaf with a register more
  than 17 ps before the target: 145 buffers on 149 leaves of clk_band_tap1,
  whose registers (455 to 471 ps) lie within the slices' spread anyway; it
  was taken out.
- Hold repair as before (363 cells on 362 endpoints, 9 stopped by setup),
  then the split fan-out (10 nets) and the long nets of eco-patch-6 (241
  nets, 98 drivers resized, 96 head buffers, 115 spaced, one refused),
  with the head buffers named without brackets. On this timer, before the
  route: setup +10.47 ps, hold -2.19 ps (u_mem_path.rsp_data_band[7]_reg,
  one of the endpoints stopped by setup; [6] at -0.19 ps).

The route (``THREADS=10``, 1,355 nets to route, 859 with their wires
taken off, 71 strap ends cut back): 8,183 violations after the first pass,
534 after the second, then 431, 53, 17, 6, 6 and 0; 3,793 s, peak 21.3
GB. On its own extraction: setup -9.62 ps (TNS -123.5 ps), hold -38.68 ps,
87 slew misses. eco-touch on it (hold swaps aimed at 10 ps): 14 slew
swaps, 107 cells to SL for setup, 991 cells slower for hold; setup +7.08
ps, hold still -38.68 ps, 341 paths under 10 ps with nothing left to swap.

The hold misses are shift paths between registers of different band taps
(u_xbar.g_input[3].u_input.store[3][45]_reg to write_ptr[0]_reg/SI: the
launch comes through clk_band_tap2 at 318.9 ps, the capture through
clk_band_tap1 at 417.3 ps at FF). The points on the routed wires, read
the same way as the balance reads them: band taps and slices 496.8 to
539.1 ps, south taps 458.2 to 467.2 ps, where the estimate gave 475.7 to
494.2 ps for all sixteen. The wide trunk did not come out as drawn: in the
routed database net23181 (max_length23182 to wire23180, 140 um along the
band) has 19 wide M6 pieces and its path runs through 101 M4, 85 M3, 62
M5 and 34 M2 segments at their default widths, since the band's M6 has no
run of five free tracks (0.16 um with 0.072 um either side) over its
length; its stage read 84.0 ps at FF (clk_band_half0's side), against
38.6 ps for wire23181 on the east side. clk_root_clk (185 um up the middle
channel) is on wide M7 as drawn. So the band's west half came later than
the estimate and the south taps, which had lost their delay buffers for
it, came early.

The whole sign-off run on it was stopped after its first groups (lock,
rebuilt, frozen and antenna not applicable; size, placement, structure,
design, grid, bench, equiv, crossings and coverage passed), to leave the
machine to eco-patch-8; eco-patch-7 is not carried into the flow. What it
shows: a wide rule for a clock net in the band needs the tracks kept free
(a routing blockage or a pre-route of the trunk before the signal nets),
and the balance must run on the routed trunk, not on an estimate.

targets-9: the targets on flat-crpr-1
-------------------------------------

``make check-targets FLAT=build/flat_crpr_probe`` on main's layout
(eco-touch-1): insertion 616.2 ps (limit 590) and skew 122.5 ps with the
common path credited (limit 100; 141.6 ps over whole paths) fail; SLVT
0.1% slice and 2.9% tile, utilization (slice 53.5%), outline (tile 853.2
by 426.6 um), channels and chains pass.

eco-patch-8: the long nets without spacing
------------------------------------------

Branch patch-8 (commits 98ab309 to c42b660): eco-patch-6 with the access
fix, no M7 spacing, the head buffers named without brackets and eco-touch's
hold swaps aimed at 10 ps; no trunk or balance change. First session as
eco-patch-6's (setup +10.32 ps, hold +0.09 ps before the route; 241 long
nets, 98 drivers resized, 96 head buffers, none spaced). The route: 7,657
violations after the first pass, 566 after the second, then 341, 29, 2, 2
and 0; 3,718 s. Own extraction: setup -0.81 ps, hold -30.69 ps, 85 slew
misses; eco-touch: setup +4.71 ps, hold -24.80 ps (879 cells slower, 176
paths under 10 ps left), 84 slew misses.

signoff-tile-p8 (whole run, -j 8, stopped after its first 16 groups so
that eco-patch-9 could route alone): parasitics pass (the names are
mended); size, placement, structure, design, grid, equiv, bench, coverage,
corners, crossings, macros, gatesim and rtl pass.

- slack fails on hold alone (setup +8.2 ps at SS in func and bist): in
  shift, -24.8 ps at FF (30 endpoints), -23.2 ps at TT (39), -22.9 ps at SS
  (20), on the paths from u_ring_core (clk) into u_ring_head (ring_clk),
  such as resp_data[19]_reg to response_data[19]_reg, whose data path is
  two cells: against eco-patch-5 the capture (ring_clk, 375.4 ps at FF)
  is the same and the launch came 31 ps earlier (resp_data[19]_reg's
  clock at 304.7 ps, 335.8 ps in signoff-tile-7), all of it in the stage
  after clk_root, whose 186 um net up the middle channel had 24.6 fF of
  load against 39.2 fF (35.1 ps against 65.8 ps; eco-patch-9, with the
  crossing nets back on M7, reads the same 24.6 fF, so they are not the
  cause, and the cause is not yet found); in func and bist -2.5 ps at TT (10 endpoints, mem_rsp_data[188]
  into u_mem_path.rsp_data_band[188]_reg) and -0.2 ps at FF, where the flow
  times SS and FF only.
- electrical: 84 slew misses at SS (79 TT, 79 FF), worst 1.080 ns at
  wire22946/A. In the routed database net22946 (driver wire22947, resized
  from BUFx6f to BUFx12f) runs 132 um of M2 and 190 um of M3 round slice 1
  through the channel where eco-patch-5 had 185 um of M7; net22925 and
  net22865 the same. The spacing was not the cause: the patch's route
  session never closed the channels below M7, as the ECO's route
  (eco_route.tcl, channels.tcl) and the tile's global route do, so every
  crossing net that the patch routes again takes the channels. Only a few
  had been routed again before (eco-patch-5); the long-nets edit reroutes
  98 of them.

eco-patch-9: the channels closed in the patch's route
-----------------------------------------------------

Branch patch-9 (commit 686c893): eco-patch-8 with the channels between and
beside the slices closed below M7 in the patch's route session
(close_channels_below_m7 of channels.tcl, as the ECO's route does), and
eco-touch timing TT as well as SS and FF; the route session ran on
eco-patch-8's first session (its edits are the same). The route: 9,742
violations after the first pass, 1,157 after the second, then 417, 14 and
0; 3,585 s. Own extraction: setup -0.88 ps, hold -30.52 ps, 68 slew
misses; eco-touch: setup -1.25 ps (16 cells to SL, nothing left to swap),
hold -24.84 ps (950 cells slower, 197 paths under 10 ps left), 68 slew
misses.

signoff-tile-p9 (whole run, -j 10; the groups read at the time of
writing):

- parasitics, power, corners, gatesim, macros, rtl and the function
  groups pass.
- electrical: 68 slew misses at SS (60 TT, 59 FF), worst 0.739 ns at
  wire20982/A; the crossing nets are back on M7 (wire22946/A 0.433 ns,
  1.080 ns in signoff-tile-p8), against 142 pins and 0.627 ns on main's
  layout (signoff-tile-7).
- slack: setup +7.4 ps at SS; hold fails as in signoff-tile-p8: in shift
  -24.8 ps at FF (30 endpoints), -22.9 ps at TT (32), -21.7 ps at SS (21),
  u_ring_core into u_ring_head, with the same clock arrivals (launch 304.7
  ps, capture 375.5 ps at FF); in func and bist -1.7 ps at TT (3
  endpoints) and -0.4 ps at FF (1) at mem_rsp_data[188].

flat-p9 (``make flat-timing`` in the branch's folder on signoff-tile-p9's
netlist and extraction, func at SS read before the run was stopped, 580 s):
setup -0.2 ps (one endpoint), hold +6.7 ps; insertion 584.2 ps (latest,
u_mem_path.rsp_valid_band[0]_reg) and skew 139.7 ps with the common path
credited (144.4 ps over whole paths; earliest early 439.8 ps at
u_mem_path.u_channel0.g_fifo[3].u_fifo.store[0][1]_reg). The faster trunk
brings insertion under 590 ps and spreads the top's registers further. The
sign-off run and the other flat sessions were stopped after these reads,
to check main's last commit.

So the long-nets edit with the channels closed takes the slews from 142 to
68 pins, but its route moves the clk launch of u_ring_core 31 ps earlier
than eco-patch-5's did, and the ring paths' two-cell data paths leave
eco-touch nothing to slow down; the first session's hold repair, which runs
before the route, cannot see it. The patch is not carried into the flow.
