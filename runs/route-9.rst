Tile: the new layout's patch, balanced on its routed wires, and its sign-off
============================================================================

Runs of 2026-12-25 (fifth session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's.

Why eco-swap-2 missed hold by 130 ps
------------------------------------

A look at eco-swap-2's worst hold path (u_ring_core.resp_data[19]_reg, on
clk, to u_ring_head.response_data[19]_reg, on ring_clk, in the flow's
mode, where the two clocks are related as in shift mode) on its own
extraction: the launch register's clock arrives at 479.5 ps, the capture
register's at 685.4 ps. The ring clock passes its root's chain of 17 BUFx4
delay buffers (ring_clk_root at 473.6 ps) and then spends 166.9 ps from
ring_clk_root's output to ring_clk_band's output: the root's net runs about
200 um from the north edge to the band's branch buffer (193 um of M7, 19
of M6; 54 fF of wire, 3.6 kohm in the extraction for the branch net
below it). The ring registers in the band thus clocked 200 ps after the clk
registers that feed them, and their mean stood at 650.2 ps against 525.3
ps for the ring registers in the north strip.

The ECO's first part (flow/tile/eco.tcl) had balanced the ring root to
478.1 ps, so the new tree's nets were timed as if they had no wire. A
probe on eco-swap-2's database shows why: eco.tcl's ``annotate`` runs
``estimate_parasitics -placement`` and then ``read_spef`` of the SPEF
without the changed nets, and that read takes away every estimate. With
the SPEF alone the path above reads -130.0 ps; with the placement estimate
alone -82.3 ps (ring_clk_root_clk: 37.3 fF of wire against 53.9 fF
extracted); with the estimate and then the SPEF, as annotate does it,
+15.5 ps, and the root's net shows 0.00 fF of wire. Every net that the
ECO's clock edits made or changed was an ideal wire in its balance; the
clk points, balanced there within 19 ps (468.4 to 487.3 ps), lie between
493.4 and 540.1 ps on eco-swap-2's extraction.

The patch stage now balances both clocks again on the routed tile's
extraction before its hold repair (flow/tile/eco_patch.tcl):

- each clk point (eight taps, eight slice buffers) that is a whole delay
  step (24 ps) or more before the latest gets that many BUFx4 after it;
- the ring root's delay chain loses as many buffers as the band's ring
  registers are late against the latest clk point;
- the north branch of the ring tree gets delay buffers to meet the band.

Where a new buffer takes over a routed net's driver or load pin, the
timer would find no node for it in the extracted SPEF and time that net as
an ideal wire too. flow/tile/spef_repin.py writes a copy of the SPEF that
names the new pin at the old pin's node (the cells stand within a few um),
and the stage fails if a move finds no pin. scripts/spef_repin_selftest.sh
checks both (a valid move renamed in the net's three sections, a move from
a pin that is not on the net refused) and runs in CI; it was seen to fail
on two broken copies of the script (the refusal taken out; the rename
undone).

The hold repair that follows now starts each failing endpoint with the
smallest delay cell and sizes it up (HB1 to HB4) or adds another one round
by round, and takes a step back where the endpoint's setup slack falls
under the smaller of its slack before the patch and 10 ps. A first trial of
the balance with the previous repair (one HB4 cell a round) moved hold from
-21.45 to +5.16 ps but setup from -12.51 to -46.79 ps (TNS -593.0 ps).

eco-patch-2
-----------

``make final-tile THREADS=12`` on eco-swap-2 (build/tile; make's stamps
current from the floorplan to eco-swap-tile): the patch's first session
(375 s), its route (5,226 s, of which the detailed route's first two
passes over the whole die took most), then the final stage and the GDS.
The first attempt of the route session stopped at once: the clock edits'
global_connect had put the new cells' supply pins on VDD and VSS, and the
edit list carried those nets' pin lists (fillers included); the first
session now leaves the supply nets to the second session's global_connect.
After this run a comment was added to eco_patch.tcl (commit 9b6d1fd) and the
stage's stamp and the final stage's were written again by hand for the
changed digest; no code changed.

First session, on eco-swap-2's extraction (the flow's single mode, SS and
FF loaded):

- clk points 493.4 to 540.1 ps before; eight got one BUFx4 each, and all
  sixteen then lie between 517.4 and 540.1 ps;
- ring band 650.2 ps: four of the root's 17 delay buffers taken off, band
  548.1 ps; ring north 423.4 ps: five BUFx4 after the north branch, 560.8
  ps; 17 clock buffers added or taken off in all;
- hold after the clock edits -21.45 ps (from -129.98 ps), setup unchanged at
  -12.51 ps;
- hold repair: 162 delay cells on 163 endpoints in three rounds; one step
  taken back for setup (u_xbar.g_input[7].u_input.head_distance[28]_reg/D,
  which keeps +1.98 ps of hold); setup -12.51 ps, hold +1.98 ps.

Second session: 175 cells placed (at most 8.5 um moved), 501 nets routed
again, among them the 154 nets that tile-m7-eco-route-1 had taken onto M8
(the ECO route's top layer); 3 router violations left after 64 passes, the
M7 spacing markers at y 238.0 um (below). On its own extraction: setup
-11.96 ps (TNS -71.35 ps), hold +1.77 ps, 233 slew misses.

signoff-tile-5
--------------

``signoff run signoff/tile.toml -j 10`` on eco-patch-2, every check (the
first whole run on the tile; flat-7 and the scan shift ran beside it):
3,905 s, SIGNOFF FAIL, 25 checks pass, drc fails, and routing, slack,
electrical and record are open on their pending rows.

- slack: setup -26.8 ps at SS in func and bist, 33 of 15,515 endpoints,
  TNS -391.6 ps, mem_req0_ready to u_mem_path.u_channel0.mem_addr[4]_reg/D.
  The port's input delay (450 ps) counts from a register clocked at 564.0
  ps; the capture register is clocked at 480.5 ps, and the port's net
  crosses the south slices on M7 (189 ps from wire4323's output through
  place20154). Setup at TT +113.9 ps, FF +188.4 ps; shift +4,564 ps.
  Hold is met in every mode and corner: +12.6 ps SS, +9.8 ps TT (+8.0 ps
  in shift), +1.8 ps FF, the last at head_distance[28]_reg/D, the endpoint
  whose delay cell the patch took back for setup.
- electrical: 222 slew misses at SS (154 TT, 154 FF), worst 0.880 ns at
  _39345_/B; of the 222 at SS, 77 are scan-enable pins (SE) in the
  crossbar, 58 the inputs of the ``wire`` buffers on crossing nets, 43 the
  ring links' buffers and 44 other pins.
- routing: the 3 M7 spacing markers of the patch's route (VDD and
  net15446 at 467.894, net20877 at 284.318, net20909 at 673.118, all at
  y 238.036 um); no open, no short, no wire above M7.
- drc: 3 of 4 items pass on the 740 of 3,698 windows drawn; M7.S.1 fails
  with 2 markers at (467.90, 238.04) and (467.88, 238.04) um, the first of
  the routing markers above: there the signal's M7 stands 10 nm beside the
  VDD strap's end.
- record: runs/signoff.csv has no tile row (a passing run is needed).
- passes: lock, design, bench (16 items), coverage, mutants, gatesim (24
  items; the tile's first), size, equiv, rtl (the tile's first), structure,
  crossings, placement, macros, grid, power (563.08 mW), ir (1.930% VDD at
  g_slice[5].u_slice, 2.294% VSS at g_slice[2].u_slice, against 2.5%),
  lvs, corners, parasitics, clocks (clock slew 34.1 ps at TT; port skew
  19.8 ps at SS against 55.6 ps), sdc, constrained, exceptions, levels,
  goals (15.998 relaxations a cycle, BIST in 5,239 cycles). frozen,
  antenna, rebuilt and faults are N/A.

The M7 markers: the band's core-grid M7 straps end at y 238.068 um with
their M7-to-M8 via arrays (236.74 to 238.068 um), under the M8 strap that
runs along the band's top edge, 72 nm below the north slices (238.14 um).
The north slices' own M7 straps start at 238.14 um 0.54 um to the west of
the band's, so a crossing net that rises on M7 beside a band strap passes
its end. Three such nets keep their M6-to-M7 via there in every route but
tile-m7-eco-route-1. A routing blockage on M7 beside each band strap's
upper end, or straps that end lower, is the fix still to make in the flow;
either needs a new route.

flat-7, targets-7 and the scan shift
------------------------------------

``scripts/flat_timing.sh`` on signoff-tile-5's exported netlist and
parasitics with signoff-slice-5's slice, every mode at SS and FF, two
sessions at a time (beside the sign-off run; ``make flat-timing`` runs three
at a time): 1,923 s.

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
     - -39.0 ps (48)
     - -889.7 ps
     - +19.4 ps
     - 474.2 to 601.5 ps
     - 127.3 ps
   * - func, bist
     - FF
     - +173.4 ps
     - 0
     - +1.8 ps
     - 294.1 to 427.9 ps
     - 133.8 ps
   * - shift
     - SS
     - +882.1 ps
     - 0
     - +13.7 ps
     - 474.2 to 601.5 ps
     - 127.3 ps
   * - shift
     - FF
     - +961.2 ps
     - 0
     - +1.8 ps
     - 294.1 to 427.9 ps
     - 133.8 ps

The worst flat setup path is signoff's (mem_req0_ready into
u_channel0.mem_addr[4]_reg), 12 ps worse flat, where the port budget's
reference register takes the slices' registers into the mean.

``make check-targets FLAT=build/flat7`` (targets-7): insertion 601.5 ps
(limit 590, flat-6 642.7 ps) and skew 127.3 ps (limit 100, flat-6 140.0 ps)
fail; SLVT 0.1% slice and 2.8% tile (1,245 of 43,961 cells), utilization,
outline, channels and chains pass; each target script refused its planted
bad input in the self-test.

``scripts/scan_shift.sh tile build/tile/6_final.v build/slice/6_final.v``
(scanshift-tile-5): 136 of 136 chains shift as their chain files say, 1,084
cycles, 1,188 s. The chain file is the placement's (build/tile/scan), copied
from the earlier folder, whose placement database is the same file (cmp).

eco-repair-6: the ECO's first part with estimated nets (trial)
---------------------------------------------------------------

The fix for the ECO's first part: ``estimate_parasitics -placement
-spef_file`` writes the estimate, and spef_without.py puts the changed
nets' estimated sections (scaled from fF and kohm to the extraction's pF
and ohm) into the copy of the SPEF in place of their extracted ones, so
that one read gives both. A probe on eco-swap-2's database with the ring
root's net so treated read the path above at -55.6 ps (89.6 ps for the
ring root's stage against 166.9 ps extracted; ideal, +15.5 ps). The
change, with a self-test of the merge, is kept in the branch
``next-eco-estimate`` and not on main, because main's flow is the one that
built signoff-tile-5's layout and the change has not yet been routed.

eco-repair-6 ran that flow/tile/eco.tcl on tile-m7-route-1 in a scratch
folder at 4 threads (12.5 minutes):

- ring tree: band branch 158.3 ps, north 102.4 ps (two delay buffers to
  168.1 ps); eco-repair-5 read both at 70 ps;
- clk points, after the tree stage's 54 delay buffers came off: latest
  537.8 ps (clk_slice1; eco-repair-5 487.2 ps, eco-swap-2's extraction of
  that ECO's route 540.1 ps); after one round every point lies between
  519.8 and 542.2 ps;
- ring root: 16 delay buffers, 564.6 ps against 542.2 ps;
- after the clock edits setup -77.27 ps and hold -82.21 ps (eco-repair-5:
  -67.25 and -25.25 ps), the worst hold on the band's rsp_data registers;
- repair: 275 slew buffers on 238 nets, 37 for setup, 1,027 hold buffers on
  728 endpoints (eco-repair-5: 452 on 442); afterwards setup +10.02 ps and
  hold +10.01 ps.

Whether the larger hold repair answers real skew or the estimate's error
(the ring root's net reads 37 fF estimated against 54 fF extracted) is
for its route to show.

Its ECO route (tile-next-eco-route-1: ``make eco-tile`` from the branch's
worktree into a folder of its own, with eco-repair-6's results stamped by
hand, 12 threads, beside the CI run): 4,397 s, global route overflow 143,
detailed route with 0 violations. On its own extraction: setup -123.14 ps
(TNS -9,283.3 ps; worst path u_xbar.g_input[0].u_input.head_vertex[13]_reg
to u_xbar.g_input[3].u_input.head_distance[8]_reg) and hold -69.28 ps
(u_ring_head.response_error_reg to scan_lockup_0), against -102.06 ps
(TNS -4,652.0 ps) and -136.03 ps for tile-m7-eco-route-1. Hold is better
and setup worse, so the branch stays off main; its swaps and patch have
not run, and the setup paths were not read.

What is left, and the next steps
--------------------------------

- Setup (33 endpoints at SS): the mem_req0_ready paths. A repeater on the
  crossing net, or a later clock for u_channel0's address registers (they
  sit 84 ps before the budget's reference), each needs a patch route.
- The ECO's first part on main still balances on ideal wires for the nets
  it edits (the ring-to-clk paths carry about 20 hold buffers each from
  eco-repair-5); eco-repair-6 above is the fix, to be judged after its ECO
  route and brought onto main with a new ECO route, swaps and patch.
- M7 markers: the routing blockage beside the band straps' upper ends.
- Slews: 77 scan-enable pins, 58 crossing nets, 43 ring-link inputs.
- Each patch route re-runs the detailed router's first two passes over the
  whole die (29 and 27 minutes at 12 threads in eco-patch-2) for some
  500 changed nets.

Picture
-------

``tile_eco_patch2.png`` is eco-patch-2's final database (OpenROAD's
save_image, all layers).
