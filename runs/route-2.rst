Slice pins on tracks, global route and detailed route
=====================================================

Runs of the session after ``route-1.rst``. Timing is at SS and FF with 5%
OCV, 33 ps setup and 8 ps hold uncertainty.

Cause of the failures at bank 1's pins
--------------------------------------

A probe of the global-routed database of run grt-4 read every SRAM signal
pin against the track grids. The fakeram pins are 24 nm squares on M4 at the
macro's west (or, mirrored, east) edge, 0.288 um apart, under the macro's
M1 to M4 obstruction. With the macro's origin on the row grid (y = 1.080 um)
each pin centre lay at 0.036 um past an M4 track, that is half the 0.048 um
pitch off the grid, on all 267 pins of every bank and all 139 pins of every
list SRAM. The register file's pins were on the tracks. An off-track pin can
be reached on M4 only by a stub that takes two tracks, or by a via from M5
whose M4 enclosure runs into the obstruction. The routing box that failed,
x 75.81 to 79.80 um, is the 2 um strip between bank 1's pin edge
(x = 79.056 um) and the end of the rows, where bank 1's pins meet the
densest logic.

Fix: the floorplan lifts each SRAM by less than an M4 pitch, up or down, so
that every signal pin's centre lies on an M4 track (the banks by 24 nm, the
lists by 18, 42 and 24 nm). The M3 site step stays. The macro check allows
an origin that far off the row grid.

Trial: the old global-routed database (run grt-4) with every SRAM lifted
in place and one detailed-route iteration at 6 threads. Iteration 0 ended
with 27,439 violations and no ``DRT-0255``, where every attempt before had
stopped on bank 1's pins. Run route-6 on the rebuilt flow then routed the
slice clean (below).

Global route
------------

The rebuilt flow (floorplan with the lifted SRAMs, then placement and the
clock tree with 30 ps of setup margin in repair, run cts-3: setup +24.8 ps,
hold +7.1 ps) reached global route with the old settings first (run grt-5a):

.. list-table::
   :header-rows: 1

   * - Global route
     - setup WNS (ps)
     - hold WNS (ps)
   * - first route, before repair
     - -90.1
     -
   * - repair round 1, routed again in full
     - -12.2
     - +7.7
   * - repair round 2, routed again in full
     - -151.2
     - +9.9

Round 2 changed 3 cells and added 35 hold buffers, and the full reroute then
detoured the worst path's nets in ``u_bucket`` (a BUFx5 at 184 ps and an
AOI22x1 at 198 ps, with 565 ps slews against a 320 ps limit). Global routing
is not stable under small changes where it has to remove overflow, so a
repair round's result depends on the reroute more than on the repair.

Run grt-5 changed two things: ``global_route`` assigns layers by resistance
and routes the 5% of nets with the least slack first
(``-resistance_aware -critical_nets_percentage 5``), and the repair rounds
keep each round's database and carry the best setup slack on.

.. list-table::
   :header-rows: 1

   * - Global route, run grt-5
     - setup WNS (ps)
     - hold WNS (ps)
   * - first route, before repair
     - -4.9
     -
   * - round 1
     - -6.4
     - +5.7
   * - round 2 (goes on)
     - -1.4
     - +9.8
   * - round 3
     - -5.8
     - +9.9

Overflow was 0 after each route; usage 24.3% (M2 39.1%, M3 38.4%). Run
grt-5 ran by hand with the committed script at 8 threads, in the make
environment, and its stamp holds make's digest of the stage
(``make slice-digests``).

Detailed route, run route-6
---------------------------

``make route-slice`` at 8 threads on run grt-5, with fill of every
threshold flavour placed first: 40.5 minutes, 24 GB.

.. list-table::
   :header-rows: 1

   * - Iteration
     - violations
     - wire length (um)
     - vias
   * - 0
     - 27,439
     - 526,322
     - 908,634
   * - 1
     - 4,363
     - 524,148
     - 895,661
   * - 2
     - 3,181
     - 523,784
     - 895,242
   * - 3
     - 113
     - 523,801
     - 895,007
   * - 4
     - 6
     - 523,790
     - 894,978
   * - 5 (guide tiles)
     - 0
     - 523,790
     - 894,977

No ``DRT-0255`` in any iteration. ``check_antennas`` found 0 net and 0 pin
violations; the kit has no antenna rules, so that figure says nothing about
antenna ratios. On global-route estimates the routed slice still shows max
slew misses in ``u_bucket`` (worst 353.8 ps against 320 ps) and setup at
-1.35 ps; the ECO stage works on extracted parasitics.

Slice ECO
---------

Extraction of route-6 with the kit's rules (OpenRCX, SPEF read back for SS
and FF) gave setup +1.15 ps and hold +3.43 ps, with 96 max-slew misses and
no capacitance miss.

Run eco-1 followed the published recipe for a metal ECO on a routed block:
fill removed, ``global_route -start_incremental``, repair (10 buffers for 13
slew misses, 57 hold buffers to a 10 ps margin, no setup change),
legalisation of the new cells only (67 cells, largest move 1.1 um), the
wires of the 132 touched nets taken off, ``global_route -end_incremental``,
fill, detailed route. The incremental global route printed nothing in a
session that had read a routed database, and the detailed route's first
iteration reported 868 broken nets (``checkConnectivity break``, 13,661
pins not reached), most of them nets the repair had not touched, and then
crashed (exit 139). The ECO stage therefore routes the repaired level again
from scratch: every wire comes off, then a full global route (the same
settings as the global route stage) and detailed route. Setup repair in the
ECO keeps 10 ps to spare for the new route.

Run eco-2 did that. Its detailed route ended clean after 7 iterations and
``check_antennas`` found nothing, but on extracted parasitics the new route
was worse everywhere: setup -46.8 ps (TNS -175.7 ps) against +1.15 ps
before, hold +5.5 ps, and the worst slew 492.6 ps in ``u_update`` against
354 ps before. The resizer in the ECO saw only 13 of the 96 extracted slew
misses, since it works on its own estimates for the nets it changes. So
slew and capacitance misses alone no longer start an ECO round; a round
runs only for a setup or hold miss on extracted parasitics. Route-6 meets
both, so the ECO stage passes it through (run eco-3), and its slew misses
stay open for sign-off. Slews need margin before detailed route, at global
route (``repair_design -slew_margin``), which is not in the flow yet.

Final slice and first whole sign-off run
----------------------------------------

``make abstract-slice`` wrote the final database, DEF, netlist and GDS from
eco-3 and the views one corner a session from extracted parasitics. Mean
register insertion in the views: 203.7 ps at SS, 157.5 ps at TT, 131.2 ps
at FF.

Run signoff-slice-1 (``signoff run signoff/slice.toml``, all checks, three
modes) ended SIGNOFF FAIL. Its figures: setup slack +1.15 ps, hold slack
+3.43 ps, 63,241 timed endpoints, power 68.5 mW, wire length 523,790 um,
75,052 synthesized cells, die 34,853 um2. The checks antenna, placement,
structure, grid, equiv, rtl, coverage, crossings, parasitics, corners,
slack, macros, clocks and power found nothing; they failed only because
their pending rows were still listed, and those rows are gone. Open misses,
each in ``signoff/pending``:

- electrical: max slew over 320 ps on 80 pins at SS, worst 402.7 ps on the
  ``scan_en`` pins of ``u_bucket``;
- routing: signoff's own rule check finds corner-spacing misses on M2 to M6
  and 20,069 M2 minimum-area misses, where the router reported none;
- drc: M2.S.6, M3.S.6, M4.S.2, V1.M2.EN.2 (22,470), V1.S.3, and 7 M2
  database wires missing from the GDS (the same 7 hold LVS open);
- ir: 0.868% on VDD and 0.538% on VSS against 0.5%, at the register file;
- gatesim: every bench run on the synthesis netlist fails at cycle 0
  ("term outputs are not 0 during core reset"), cause not read yet;
- record: no ``runs/signoff.csv`` row.

The tile's make flow was started on the final slice views and stopped at
its floorplan when the session ended; it has not been built on them.
