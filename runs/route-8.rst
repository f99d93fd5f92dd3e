Tile: the patched layout signed off in part; crossing nets onto M7
==================================================================

Runs of 2026-12-24 (fourth session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's.

signoff-tile-4 (on eco-patch-1)
-------------------------------

``make final-tile THREADS=4`` on eco-patch-1's database (11 s, then the
GDS), then ``signoff run signoff/tile.toml -j 8 --only`` every check but
drc, gatesim and rtl: 1,749 s, SIGNOFF PARTIAL, 18 checks pass, three open.

- slack: setup -14.2 ps at SS in func and bist, 20 of 15,515 endpoints,
  TNS -182.7 ps, core_rst_n_reg/QN to u_mem_path.rsp_data_band[6]_reg/D
  (the reset's fanout on long wires, as in signoff-tile-3). Hold is met in
  every mode and corner: +12.3 ps SS, +9.5 ps TT, +4.7 ps FF in func and
  bist; +10.9 ps SS, +9.3 ps TT, +4.7 ps FF in shift. The shift-mode miss of
  signoff-tile-3 (-59.9 ps) is gone: the patch's delay cells serve.
- electrical: 312 slew misses at SS (255 TT, 264 FF), worst 1.091 ns at
  wire1620/A; the patch did not touch these nets.
- routing: 5 of 6 items pass. The 200 nets on M8 are gone (M8 wire length
  0 um); the rules item finds the 2 M7 spacing markers that the patch's
  route left (VDD and net20877 at 284.318 238.036 um, VDD and net20909 at
  673.118 238.036 um).
- passes: clocks (clock slew 30.8 ps), IR drop (1.930% VDD at
  g_slice[5].u_slice, 2.294% VSS at g_slice[2].u_slice, against 2.5%), LVS,
  equivalence, crossings, grid, power (563.18 mW), parasitics, corners, sdc,
  constrained, exceptions, placement, macros, size, structure, levels.

signoff-tile-4-drc, the DRC deck alone (``--only drc -j 4``): PASS, 3 of 3
items, 7,908 s, on 740 of the die's 3,698 windows (signoff's default draw);
655,947 markers lie in 18 rules that stock blocks break too and are not
judged. The M8 spacing markers of signoff-tile-3-drc are gone. The two M7
markers that the router and signoff's routing item report were not among
the deck's findings on the windows drawn; whether a window covered them was
not checked.

flat-6 and targets-6
--------------------

``make flat-timing FLAT=build/flat6 THREADS=4`` on signoff-tile-4's
exported netlist and parasitics with signoff-slice-5's slice, 1,510 s, three
sessions at a time:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Insertion
     - Skew
   * - func, bist
     - SS
     - -14.2 ps (20)
     - -182.7 ps
     - +15.8 ps
     - 502.7 to 642.7 ps
     - 140.0 ps
   * - func, bist
     - FF
     - +160.1 ps
     - 0
     - +2.8 ps
     - 309.5 to 423.6 ps
     - 114.0 ps
   * - shift
     - SS
     - +885.1 ps
     - 0
     - +10.9 ps
     - 502.7 to 642.7 ps
     - 140.0 ps
   * - shift
     - FF
     - +961.1 ps
     - 0
     - +2.8 ps
     - 309.5 to 423.6 ps
     - 114.0 ps

The FF sessions each took about 9 GB: three of them beside a detailed
route (13 GB and growing) and the DRC deck left 3 GB free, so the route
(its own process) was held with SIGSTOP for about 10 minutes until they
ended.

``make check-targets FLAT=build/flat6`` (targets-6): insertion 642.7 ps
(limit 590) and skew 140.0 ps (limit 100) fail; SLVT 0.1% slice, 3.0% tile
(1,316 of 44,298 cells), utilization, outline, channels and chains pass.
Each target script refused its planted bad input in the self-test.

``scripts/scan_shift.sh tile build/tile/6_final.v build/slice/6_final.v``
(scanshift-tile-4): 136 of 136 chains shift as their chain files say, 1,084
cycles, 1,273 s.

Why the slews stay: the crossing nets run in the channels' rims
----------------------------------------------------------------

The slew misses are on two-pin nets between a buffer in a port strip and
one in the band, at the same x. A look at their wires in eco-patch-1's
database: wire1620/A's net has 216 um of M3, 50 of M2, 23 of M4, 38 of M5
for 188 um of height; net22777 (south strip x 469 to band) 199 um of M3 and
69 um of M2. The M2 is the run along the strip to the nearest channel and
back, and the M3 climbs the channel. The slices' abstracts block M1 to M6
from 1.08 um inside their edges, so each channel offers its 11.664 um plus
a free rim of 1.08 um on each side, all on the resistive lower layers. The
one net of the worst list that the route put on M7 (wire1634/A, 202 um of
M7) still carries 40 to 45 um each of M2 to M5 and 7.8 kohm in the own
extraction, and misses at 833 ps. Over 190 um, M7 alone (about 10 ohm/um
from that net's share) would give some 40 ps of wire delay, well inside the
320 ps limit; the channels hold no rows, so no repeater can stand there.

The fix follows the plan (top signals cross the slices on M7 only):
flow/tile/channels.tcl closes M2 to M6 in the global router for each gap
between and beside the slices, at the slice rows' height, and grt.tcl and
eco_route.tcl call it. Judged at global route from the existing clock-tree
database (4_cts.odb of tile-route-3's flow), 3 threads:

.. list-table::
   :header-rows: 1

   * - Run
     - Gaps closed
     - WNS
     - TNS
     - Hold
     - Slew misses
     - Overflow
   * - tile-grt-8 (runs/route-5.rst)
     - none
     - -64.7 ps
     - -2,586.2 ps
     - -37.0 ps
     - 518
     - 146
   * - tile-m7-grt-1
     - the gaps alone
     - -54.7 ps
     - -3,399.7 ps
     - -70.9 ps
     - 443
     - 131
   * - tile-m7-grt-2
     - the gaps and 1.5 um into each slice
     - -42.3 ps
     - -1,277.2 ps
     - -68.2 ps
     - 411
     - 132

tile-m7-grt-1 still sent the worst nets up the channels, in the 0.57 um
gcell column that straddles the slice edge (a guide on M3 at x 420.66 to
421.23 um from y 7.4 to 187.5 um), so the closed regions now reach 1.5 um
into the slices. In tile-m7-grt-2 the worst nets of before run straight up
on M7 (182 to 188 um each), and no strip-to-band net is left in the worst
slew list: its head is _39318_/B at 623 ps and the scan enable's SE pins
at up to 495 ps, which are fanout slews that the ECO repair mends on
extracted parasitics. Hold reads worse on the estimate (-68.2 against
-37.0 ps); the stage reports no hold path, and which paths got faster was
not examined. The ECO stage's hold repair comes after the route. The estimate's slews are on placement-era RC for each
layer, so the extracted figures after the route decide.

tile-m7-route-1
---------------

``make route-tile TILE=build/tile_m7 THREADS=8``, with tile-m7-grt-2 as its
global route (the same script and inputs, stamped by hand; the folder links
the floorplan to clock-tree databases and the netlist of build/tile): 7,966
s, about 10 minutes of it held (see flat-6), 3 violations left, each an M7
spacing between a VDD strap and a signal via at y 238.0 um (below).

A trial sign-off of this route before any ECO (``signoff run`` on a copy of
the tile configuration that points at build/tile_m7, checks size,
placement, routing, parasitics, slack, clocks, electrical and corners; its
final database and GDS were written from the route by hand) gave, beside
signoff-tile-2 on tile-route-3, the route of the earlier floorplan before
its ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-tile-2 (tile-route-3)
     - trial on tile-m7-route-1
   * - setup (SS, func and bist)
     - -127.1 ps (503)
     - -77.9 ps (291, TNS -7,136 ps), the same crossbar path
   * - hold
     - -84.9 ps at FF
     - -117.5 ps at SS in shift (u_ring_head.req_addr[7]_reg to
       u_ring_core.addr[7]_reg); -24.1 ps at FF in func
   * - slew over 320 ps at SS
     - 692 pins, worst 1.184 ns
     - 548 pins, worst 0.811 ns at _39318_/B
   * - routing
     - 3 M7 spacing markers
     - the same 3 M7 spacing markers

The strip-to-band nets now cross on M7 (wire21196/A's net: 186 um of M7,
39 of M6, 31 of M2, 21 of M3, 18 of M5), but still miss: 571 ps at
wire21196/A, whose net reads 5.57 kohm and 57 fF in signoff's extraction,
driven by a BUFx6f before the ECO. A distributed line of that RC alone
rises in about 0.9 RC, some 290 ps, so these nets stay near the 320 ps
limit whatever drives them; 61 of the 548 misses are such ``wire``
buffers' inputs. Wider M7 wires for these nets, or repeater rows in the
channels, are what is left (not tried).

The ring clock's slew (88.7 ps at TT on 31 pins) and port skew (45 of 654
port registers over 55.6 ps at SS) fail here as they did before the ECO on
the earlier floorplan; the ECO rebuilds the ring tree and balances clk.

The three M7 markers: the band's core-grid M7 straps end at y 238.068 um,
just under the north slices (which start at 238.14 um), and a signal net's
M6-to-M7 via stands 84 nm to the side of the strap's end (VDD strap at x
283.740 to 284.284 um, net20877's via at 284.368 238.032 um). The same two
nets had the same markers after the patch stage; the router cannot clear
them, and the DRC deck of signoff-tile-4-drc did not report them on the
windows it drew. Not yet mended.

eco-repair-4
------------

``make eco-repair-tile TILE=build/tile_m7 THREADS=8`` with the fixed
balance target, 763 s. On its own extraction before any edit: setup -77.93
ps, hold -117.50 ps, 563 slew misses. The clock balance found the latest
point at clk_band_tap2 (543.2 ps) and left it as the target: no point
passed it by more than 5.2 ps (clk_slice2 and clk_slice6 at 548.4 ps).
The points started 30 to 50 ps later than in eco-repair-3 (slice buffers
507.2 to 525.2 ps against 457.3 to 487.8), although the clock nets' wires
are the same length on the same layers in both routes; whether the denser
M7 beside the clock spine (coupling) explains it was not checked. Repair:
275 buffers on 238 nets for slew, 31 for setup, 457 hold buffers (733 and
387 in eco-repair-3); afterwards setup +10.46 ps and hold +10.00 ps on
the extraction with the changed nets estimated.

Its route (``make eco-tile``, 12 threads) was started and stopped after
16 minutes, in pin access, for eco-repair-5.

eco-repair-5
------------

The latest point of eco-repair-4, clk_band_tap2, stood behind four BUFx4
delay buffers that the clock-tree stage had added on placement estimates
(55.7, 23.8, 22.9 and 26.2 ps in its hold path at SS), so the balance,
which only adds delay, lifted every other point to it. The ECO now takes
the tree stage's delay buffers off every tap and slice buffer first
(remove_delays_before in flow/tile/eco_clock.tcl) and balances from there.
eco-repair-5 ran flow/tile/eco.tcl by hand on tile-m7-route-1 into a folder
of its own at 3 threads (12 minutes), and its results were moved into
build/tile_m7 with the stage's stamp:

- 54 delay buffers taken off; the latest point is then clk_slice4 at 487.2
  ps, and after one round of delays every point lies between 468.4 and
  487.3 ps (eco-repair-4: 520.3 to 548.4 ps). The south strip's taps had
  been delayed furthest (219.9 to 268.8 ps without their delays, 9 to 11
  buffers each now).
- The ring clock's root: 17 delay buffers, to 478.1 ps against the target
  of 487.3 ps.
- Repair: 275 buffers on 238 nets for slew, 34 for setup, 452 hold
  buffers; setup +10.17 ps and hold +10.01 ps on the extraction with the
  changed nets estimated.

tile-m7-eco-route-1 and eco-swap-2
----------------------------------

``make eco-tile TILE=build/tile_m7 THREADS=12`` on eco-repair-5 (the ECO's
route from scratch, channels closed): 5,209 s, and its detailed route ended
with 0 violations, the three M7 markers at the north slices' edge included.
Its global route's estimate read setup -56.96 ps; on its own extraction:
setup -102.06 ps (TNS -4,652.0 ps), hold -136.03 ps (u_ring_head.
response_error_reg to scan_lockup_0, the lockup latch on ring_clk), 298
slew misses, the worst 659 ps at _39345_/B; strip-to-band nets still miss
by up to 270 ps (wire20982/A 591 ps, wire21196/A 520 ps).

``make eco-swap-tile TILE=build/tile_m7 THREADS=12`` (eco-swap-2), 3
minutes: 123 slew swaps, then 949 swaps to SL on setup paths and 261 to
slower flavours on hold paths; 1,264 cells changed in all. Own extraction afterwards: setup
-12.51 ps (TNS -74.81 ps), hold -129.98 ps, 230 slew misses. eco-swap-1 on
the earlier floorplan read -13.09 ps (TNS -162.0 ps), -59.91 ps and 325.

The hold miss is the patch stage's to mend (eco-patch-tile: delay cells
ahead of the hold endpoints, its route about two hours), then final,
signoff, flat timing and the target checks. None of these ran on this
layout in the session. At the session's end build/tile_m7 became build/tile
(the floorplan to clock-tree databases and the netlist copied in from the
earlier folder, unchanged), and the earlier folder, with eco-patch-1, was
kept as build/tile_ecopatch1; at HEAD, make's stamps in build/tile are
current up to eco-swap-tile.

Picture
-------

``tile_m7_route.png`` is tile-m7-route-1 before its ECO (the picture of the
trial's final database): the pink vertical wires over the slices are the
M7 crossings from the port strips to the band, which the earlier layout ran
up the channels (``tile_eco_swap.png``).
