Route 7: the tile's ECO routed, threshold swaps, a patch, sign-off
===================================================================

Runs of 2026-12-24 (third session). All figures come from the logs and
reports of the runs named here. The tile's stages are those of the
Makefile at the commit that records this file: eco-repair-tile (route-6),
eco-tile, eco-swap-tile, eco-patch-tile and final-tile.

tile-eco-route-1 (eco-tile)
---------------------------

The second part of the ECO (flow/tile/eco_route.tcl) routed eco-repair-3
from scratch with 12 threads in 5,488 s: global route in 6 min 38 s, then
detailed route down to 0 violations. On its own extraction:

- setup -129.39 ps, TNS -11,155.28 ps (the global-route estimate had read
  -38.25 ps), hold -62.85 ps, 392 slew misses;
- the worst setup path runs from ``core_rst_n_reg`` into
  ``u_mem_path.rsp_data_band[6]_reg``: the reset's fanout buffers drive long
  wires (one stage of 268 ps behind a BUFx6f);
- the worst hold paths run in shift mode from clk's registers into the ring
  clock's (``u_ring_core.resp_data[19]_reg`` to
  ``u_ring_head.response_data[19]_reg/D``): the ring clock now arrives
  76 ps after clk at SS on average (639 against 563 ps, signoff-tile-3), and
  shift mode times the two as related clocks.

The first part had reached +10 ps on its own parasitics (eco-repair-3).
Routed from scratch, every net took a new path, so the extracted slack of
the nets that the first part had kept moved too.

eco-swap-1 (eco-swap-tile)
--------------------------

A new stage (flow/tile/eco_swap.tcl, eco_vt.tcl) swaps threshold flavours
on the routed tile, which needs no new placement or route: drivers of slew
misses and every cell on a failing setup path take SL, and the inner cells
of failing hold paths take the next slower flavour where their own setup
slack is 20 ps or more. Swaps go in batches; the parasitics are read again
after each, since the timer drops a net's parasitics when a pin on it is
reconnected.

Two faults found on the way, each in a trial on the signed-off slice: the
timer lists a path's pins from its end back to the clock source, so a first
version swapped the clock tree's buffers; and a fast corner's cell put in
made the slow corner fast too, so the cell comes from the slow library.

.. list-table::
   :header-rows: 1

   * - Run
     - Database
     - Swaps
     - Setup (ps)
     - Hold (ps)
     - Slew misses
   * - eco-swap-trial
     - tile-route-3, before the ECO
     - 263 slew, 1,982 setup, 944 hold
     - -127.08 to -4.55
     - -84.94 to -82.44
     - 699 to 582
   * - eco-swap-1
     - tile-eco-route-1
     - 220 slew, 856 setup, 89 hold (1,131 cells)
     - -129.39 to -13.09 (TNS -162.0)
     - -62.85 to -59.91
     - 392 to 325

The swaps cannot mend hold paths with no inner cell (a register's output
straight into the next one's pin) or wires whose own RC sets the slew.

signoff-tile-3
--------------

``signoff run`` on eco-swap-1's layout (final-tile), every check but drc,
gatesim, rtl and the RTL-level function checks (``--only``, so no
sign-off), 8 cores, 1,721 s. Verdict SIGNOFF FAIL:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-2 (before the ECO)
     - signoff-tile-3
   * - setup (SS, func and bist)
     - -127.1 ps (503 endpoints)
     - -13.1 ps (19 of 15,515), core_rst_n_reg to
       u_mem_path.rsp_data_band[6]_reg
   * - hold
     - -84.9 ps at FF, every mode
     - func and bist met (+10.7 ps SS, +4.9 TT, +3.0 FF); shift -59.9 ps SS,
       -39.6 TT, -25.4 FF (29 endpoints), u_ring_core.resp_data[19]_reg to
       u_ring_head.response_data[19]_reg/D
   * - slew over 320 ps
     - 692 pins at SS
     - 306 at SS, 255 TT, 264 FF; worst 1.091 ns at wire1620/A
   * - clocks
     - ring_clk slew 89.9 ps at TT (limit 60)
     - every item passes (clock slew 30.8 ps); the pending row is stale
   * - routing
     - 3 M7 spacing markers
     - 0 router violations, 0 shorts; 200 nets have wires on M8
       (577 um in all), in the band's centre
   * - IR drop
     - 1.93% VDD, 2.29% VSS
     - 1.93% VDD, 2.29% VSS (pass)
   * - power
     - 562.97 mW
     - 563.18 mW

signoff-tile-3-drc: the drc check alone on the same layout (``--only drc``,
4 cores, 8,163 s), on 740 of the die's 3,698 windows: 4 markers, all M8
spacing (M8.S.4 at 483.92 229.38 um; M8.S.5 at 389.36 204.50 um and twice
near 379.7 225.3 um), on the wires that the router took onto M8. signoff
leaves 656,470 markers in 25 rules that its stock blocks break too
unjudged.

LVS, equivalence, crossings, grid, macros, placement, structure, size,
corners, parasitics, sdc, constrained, exceptions and levels pass.

The slew misses are wires, not drivers: ``wire1620/A`` is the far end of a
net from ``wire24940`` (in the band at y 206 um) to ``wire1620`` (in the
north strip at y 423 um), 217 um of it on M3 up a channel between two
north slices. The channels hold no cells, so nothing can repeat such a net
between the band and a strip; the placement-based estimate that the
first part repaired on took the average layer, not M3.

flat-5 and targets-5
--------------------

``make flat-timing FLAT=build/flat5`` on signoff-tile-3's netlist and
parasitics with signoff-slice-5's (1,427 s, three sessions):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - setup WNS (violators)
     - hold WNS (violators)
     - insertion
     - skew
   * - func, bist
     - SS
     - -13.1 ps (19)
     - +10.9 ps
     - 502.5 to 642.7 ps
     - 140.2 ps
   * - func, bist
     - FF
     - +161.2 ps
     - +2.8 ps
     - 309.5 to 423.6 ps
     - 114.0 ps
   * - shift
     - SS
     - +885.1 ps
     - -59.9 ps (29)
     - 502.5 to 642.7 ps
     - 140.2 ps
   * - shift
     - FF
     - +961.1 ps
     - -25.4 ps (29)
     - 309.5 to 423.6 ps
     - 114.0 ps

``make check-targets FLAT=build/flat5`` (targets-5): insertion now fails
(642.7 ps at ``g_slice[7].u_slice/u_bank3/wdata_q[5]_reg/CLK`` against
590 ps; flat-4 read 563.8 ps), skew fails (140.2 ps against 100 ps), SLVT
passes (slice 0.1%, tile 3.0% of 44,247 cells), as do utilization, outline,
channels and chains. The ECO's balance raised every clk point to the latest
one and delayed the ring clock to match, so the whole tree moved later.

eco-patch-1 (eco-patch-tile)
----------------------------

A new stage (flow/tile/eco_patch.tcl, eco_patch_route.tcl) keeps the routed
wires. Its first session reads eco-swap-1's database and the extraction of
tile-eco-route-1 (the swaps changed no wire) and, where a hold endpoint
misses by less than 5 ps of margin, puts a delay cell (HB4xp67) ahead of
its pin, timing each batch on the extracted parasitics; it writes only the
list of edits. The second session makes the edits on the routed database
as read, legalises the new cells with every other cell held, takes the
wires off the changed nets and the 200 nets on M8, routes them by an
incremental global route and a detailed route that keeps every other wire,
and extracts the result.

The resizer could not serve here: on this database its buffer removal
crashed in the global router's estimate of a buffered net, and with that
move left out a resize crashed in the global router's database callback.
A trial that grew each buffer on the failing reset paths by one drive
moved the worst setup slack from -13.1 to -94.1, -56.6 and -10.1 ps over
three rounds, with 114 cells resized (each larger buffer loads the long
wire before it), so the stage leaves setup as the swaps leave it.

eco-patch-1, first session: 51 hold endpoints under 5 ps, one delay cell
each; hold -59.91 to +5.07 ps and setup unchanged at -13.09 ps on the
extracted parasitics, with the new nets not yet routed. The second session
(302 nets to route, wires of 251 taken off, 51 cells legalised with at most
11.0 um of displacement) reached the detailed route with every changed
net guided. That route does not stay local: its first pass worked over the
whole tile and left 5,089 violations (from 26 at 10% of the pass), and its
second pass stood at 2,808 violations at 60%, about 80 minutes in at 8
threads. From its third pass on it held 3, then 2 violations, and it
ended after its 64 passes, 7,241 s in all for the second session, with 2
M7 spacing markers between VDD and a signal net at the north slices' edge
(x 284.3 and 673.1 um, y 238.0 um: two of the three that tile-route-3 had
left) and no antenna violation. On its own extraction: setup -14.16 ps
(TNS -182.74 ps), hold +4.74 ps, 331 slew misses at the flow's limits.
Whether the 200 nets left M8 was not checked. The stage finished minutes
before the session landed, so final-tile, signoff and flat timing have not
run on it: signoff-tile-3, signoff-tile-3-drc and flat-5 stay on
eco-swap-1's layout, and the patch's figures here are the flow's own.

Picture
-------

``tile_eco_swap.png`` is the routed tile of eco-swap-1 (final-tile's
picture): the eight slices, the band between the rows and the port strips
along the north and south edges.
