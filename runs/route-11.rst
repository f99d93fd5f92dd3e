Tile: strap ends cut back, useful skew, a last swap stage, and the long nets
============================================================================

Runs of 2026-12-25 (seventh session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's. Every run starts from the same ECO route and
swaps as eco-patch-2 (tile-m7-eco-route-1, eco-swap-2).

eco-patch-5: the patch with useful skew, a split fan-out and cut strap ends
---------------------------------------------------------------------------

Commit 6fdd032 (flow/tile/eco_patch.tcl, flow/tile/eco_patch_route.tcl),
``make eco-patch-tile THREADS=10``:

- Useful skew as in eco-patch-4 (runs/route-10.rst), with a target of 25
  ps on the flow's own timer in place of 15 ps: in eco-patch-4-probe the
  route of the new and changed nets took 13.8 ps off the worst endpoint.
  26 BUFx4 on 19 leaves of clk_band_tap1 (setup -12.51 to +26.46 ps, hold
  -22.49 ps before the repair). The hold repair then placed 255 delay cells
  on 255 endpoints and stopped at three for setup
  (u_xbar.g_input[7].u_input.head_distance[28], [30], [31]); after it
  setup +10.32 ps and hold +0.09 ps with the new nets unrouted. The larger
  target thus bought no setup margin before the route: the repair's setup
  guard (10 ps) takes it back on the endpoints that are both hold- and
  setup-bound.
- The split fan-out of eco-patch-4: 10 nets, 8 of them on the scan enable.
- The band's strap ends: the band's M7 straps of the core grid ended 72 nm
  under the north slices, each with a 17-row via array up to the M8 strap
  along the slices' edge (y 236.74 to 238.34 um), and the slices' own M7
  straps stand 0.54 um beside them. A crossing net that comes down over a
  slice on M7 can step onto M6 only under the slice's edge, and where its
  track runs beside a band strap its via stood 10 nm from the strap's end
  (signoff-tile-5's 3 routing markers and 2 M7.S.1 markers). The route
  session now cuts each M7 supply strap that ends within 0.1 um of a slice
  back by 0.5 um and remakes its via arrays to M8 with the rows that stay
  inside (17 to 10 rows; the arrays keep their far edge and rule): 71
  straps, 142 via arrays (two coincident arrays a strap, as the grid
  generator left them). Only supply metal goes, so the routed wires stay
  legal, and no keep-out stands in the global router's way. The session
  fails if a strap is too short, a via is not a generated array to the
  layer above, or a remade array leaves the strap.
- The router now writes its markers every 4 passes
  (``-drc_report_iter_step 4``), so that a stopped run leaves them.

The route session routed 762 nets (458 had their wires taken off, 154 of
them for wire on M8). The detailed router's passes: 4,654 violations after
the first (28 min), 441 after the second (29 min), then 331, 26, 2, 2 and 0
(seven passes, the last five in 4 min); the session took 3,887 s with a
peak of 22.3 GB at 10 threads. On its own extraction: setup -3.62 ps
(u_xbar.g_input[0].u_input.head_vertex[6]_reg to
g_input[7].u_input.head_distance[31]_reg), hold +1.37 ps, 142 slew misses
(eco-patch-2: -11.96 ps, +1.77 ps, 233).

signoff-tile-6: the whole run on eco-patch-5
--------------------------------------------

``signoff run signoff/tile.toml -j 10`` on eco-patch-5 (4,681 s, with
another route running beside it): SIGNOFF FAIL with 25 checks passing.

- routing and drc: nothing fails under their pending rows, and each
  fails only on that ("nothing fails under the pending row ...: remove the
  row"). Every other item of the two checks passes: no routing-rule item
  fails, and the DRC deck judges no marker on its 740 windows of 3,698 (its
  652,430 markers in the 19 rules that stock blocks break too are not
  judged). The strap ends are clean.
- slack: setup -3.6 ps at SS in func and bist, one endpoint of 15,515
  (the path above; the own extraction read -3.62 ps, so on this layout the
  two extractions agree); hold +1.4 ps at FF. signoff-tile-5 read -26.8 ps
  on 33 endpoints.
- electrical: 142 slew misses at SS (75 TT, 65 FF), worst 0.627 ns at
  _39345_/B (signoff-tile-5: 222, 0.880 ns). No scan-enable pin is left
  among them.
- IR drop 2.294% (as before), power 563.14 mW.

eco-touch-1: swaps for the last setup miss
------------------------------------------

A fifth ECO stage (commit 6bd49f8, flow/tile/eco_touch.tcl,
``make eco-touch-tile``): eco_swap.tcl as it stands, read from the patched
database and timed on the patch's own extraction, through the same string
map that flow/tile/final.tcl uses on the common final script (the third
stage's script is not edited, since its stage digest covers it). No slew
swap applied; 13 cells on the two paths under 3 ps went to SL in one round
and two of them (_61343_ and patch_hold_42) back to L for hold: setup -3.62
to +3.76 ps, hold +1.37 ps, 174 s. No wire changes; final.tcl now reads
this stage's database.

signoff-tile-7: the whole run on eco-touch-1
--------------------------------------------

The pending rows tile:routing, tile:drc and tile:slack came out before it.

``make final-tile`` and ``signoff run signoff/tile.toml -j 10`` on
eco-touch-1 (3,443 s): **SIGNOFF OPEN**, 28 checks passing, open only
electrical (slew) and record; nothing fails outside the pending list.

- slack: setup +9.0 ps at SS in func and bist (the worst of every mode and
  corner), hold +1.4 ps at FF; every item of 54 passes.
- routing (6 items) and drc (3 items, 740 of 3,698 windows) pass.
- electrical: 142 slew misses at SS (75 TT, 65 FF), worst 0.627 ns at
  _39345_/B, as in signoff-tile-6: 58 inputs of wire buffers on the
  crossing nets, 42 ring_link_buf inputs and 42 others. No scan-enable pin.
- IR drop 1.930% on VDD (g_slice[5]) and 2.294% on VSS (g_slice[2])
  against 2.5%; power 563.14 mW; clocks, LVS, gate-level simulation,
  equivalence, the RTL proof, crossings and the constraint checks pass.
- record: runs/signoff.csv gets a tile row only from a passing run.

Flat timing and targets
-----------------------

``make flat-timing FLAT=build/flat8`` (flat-8: signoff-tile-7's tile
netlist and extraction with signoff-slice-5's slice, every mode at SS and
FF, 1,990 s): setup +3.9 ps at SS in func and bist (882.1 ps in shift),
+200.9 ps at FF; hold +18.9 ps at SS in func and bist, +14.1 ps in shift,
+1.4 ps at FF; no endpoint misses in any mode. flat-7 read -39.0 ps on 48
endpoints.

``make check-targets FLAT=build/flat8`` (targets-8): insertion 616.2 ps
(limit 590; flat-7 601.5 ps) and skew 141.6 ps (limit 100; flat-7 127.3
ps) fail; SLVT 0.1% slice and 2.9% tile (1,261 of 44,090 cells),
utilization, outline, channels and chains pass; each target script refused
its planted bad input in the self-test. The latest sink is now a top
register behind the useful skew's buffers
(u_xbar.g_input[2].u_input.head_distance[17]_reg, 616.2 ps late, 538.7 ps
early); the earliest is as before (u_mem_path.u_channel0 FIFO, 474.5 ps
early). The useful skew that met setup thus moved insertion and skew 14.7
and 14.3 ps further from their limits: a leaf's delay buffers are bounded
by its registers' own setup slack, not by the insertion limit.

``scripts/scan_shift.sh tile build/tile/6_final.v build/slice/6_final.v``
(scanshift-tile-7, on eco-touch-1's netlist, which has the split
scan-enable buffers): 136 of 136 chains shift as their chain files say,
1,084 cycles, 1,087 s. The chain file is the placement's, as in
scanshift-tile-5.

The clock's insertion and skew, read again
------------------------------------------

A probe of flat-7 (signoff-tile-5's layout) listed the late and early
arrival of clk at every register and SRAM clock pin (86,799 pins):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Late arrival (ps)
     - Early arrival (ps)
   * - slices 0 and 4
     - 557.4 to 588.5
     - 485.6 to 511.7
   * - slices 3 and 7
     - 562.0 to 593.6
     - 489.4 to 515.9
   * - slices 1, 2, 5 and 6
     - 567.9 to 601.5
     - 494.9 to 523.0
   * - top (6,487)
     - 541.3 to 595.2
     - 474.2 to 519.1

The flat script's skew is the latest late arrival less the earliest early
one, so the 5% derate counts on the whole clock path, the shared trunk
included: one slice alone spans 102.9 ps (slice 0: 588.5 late, 485.6
early). At about 560 ps of nominal insertion the derate takes some 56 ps
of the 100 ps, against the plan's 44 ps on 440 ps of unshared path. The
clock path to a slice's pin (the flow's timer on eco-patch-2, late, with
derate) shows where the time goes: clk_root 30.4 ps, the trunk's repeater
wire23176 116.9 ps, clk_band 145.2 ps, the band's repeaters
max_length23182 and wire23180 232.4 ps, clk_band_half0 289.6 ps, the
slice buffer 350.6 ps, the slice's pin 352.5 ps: 352 ps where the plan
has 240 ps, most of it in the repeater stages on minimum-width M7 and M6.
The top's registers hang 3 to 8 levels further down (clk_band_tap1's tree:
543.3 ps at a leaf). Lowering the insertion by about 60 ps (faster trunk
and band wires) would bring both targets within reach; balancing the
points alone cannot, since the latest slices are on points without added
delay.

eco-patch-6: the long nets at the slew limit (not finished)
-----------------------------------------------------------

Branch patch-6 (commit 598651a on 6fdd032) adds to the patch's first
session an edit for the nets at the slew limit (a load or driver pin with
the library's 320 ps limit at 300 ps or more on the own timer; the slices'
pins carry no limit): M7 spacing of 0.16 um (two free tracks on each side)
for the nets that span 150 um or more across the die's height, where their
hold slack allows; drivers under x12 resized to BUFx12f or INVx11 of their
own threshold; and a head buffer (BUFx12f) after a slice's pin, a port or
a register. Signoff's extraction of eco-patch-2 gave the crossing net of
mem_req0_ready 63.7 fF, 51.3 fF of it coupling, and 3.66 kohm, while the
slices' M7 held 60 to 150 of about 2,200 free tracks, so spacing, not
width, is the lever (the wide rule of eco-patch-3 broke RECTONLY).
First session (557 s): 241 nets, 98 drivers resized, 96 head buffers, 115
nets spaced, 1 edit refused for setup. A first selection that also took
the slices' pins and a 280 ps threshold chose 636 nets (405 resizes) and
was dropped before its route.

Its route (scratch folder, 4 then 10 threads) ran beside signoff-tile-6
and signoff-tile-7: 8,116 violations after the first pass, 2,761 at 80% of
the second, when the kernel ended it for memory (20.6 GB, the largest
process, marked to go first) as flat-8's sessions started. A second start
of the route session at 10 threads, beside the CI run, read 8,116
violations after the first pass (29 min) and 908 after the second, and
stopped in the third with an error: the router found no access point for
u_mem_path.rsp_data_band[180]_reg/SE (DRT-1231). Not looked into yet: a
new or resized cell legalised beside that register may cover the pin's
access, since eco-patch-5's route of the same placement without these
edits had none. Nothing of it was kept; its edits and scripts are in the
branch.

Next steps
----------

- The long nets: find what blocks the SE pin's access in eco-patch-6
  (the cells that its legalisation moved beside the register), route it
  alone on the machine, then
  eco-touch, signoff and flat timing; the 142 slews of signoff-tile-7 are
  58 wire-buffer inputs (crossing nets), 42 ring_link_buf inputs and 42
  others, the sets that its edits aim at.
- Insertion and skew: spacing rules on the clock trunk, the band's
  repeaters and halves (as for the crossing nets), then the balance of the
  points again on the routed wires; the useful skew bounded so that no
  leaf's registers arrive after the latest slice sink.
