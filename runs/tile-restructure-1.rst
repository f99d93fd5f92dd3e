Tile: structural fixes moved ahead of the route
===============================================

Runs of 2026-12-26. The tile reached sign-off (signoff-tile-10) through eight
ECO stages after its route, and several of them mended the layout's
structure rather than its last timing misses. Those fixes now sit in the
stage where the structure is made, so that a rebuilt tile needs the route and
two ECO stages. Timing is at SS with 5% OCV on global-route parasitics unless
a line says otherwise.

What moved where
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 22 22 32

   * - Fix
     - Was in
     - Now in
     - Form
   * - band's M7 strap ends under the north slices cut back by 0.5 um
     - patch route (eco_patch_route.tcl)
     - power grid (pdn.tcl)
     - the same cut and via-array trim, right after pdngen: 71 straps, 142
       arrays, as in eco-patch-5
   * - crossing nets' M7 kept over the slices
     - slew stage (eco_slew.tcl, m7_columns.py)
     - global-route setup (channels.tcl)
     - the gaps beside the slices closed from M2 to M7 instead of M2 to M6,
       a lane of M7 left for the clock trunk in the middle channel, and a
       check of every crossing net's guides that stops the stage
   * - one routing setup for every global route, full or incremental
     - copied into each route script (grt.tcl, eco_route.tcl, the patch and
       hold routes with M7 on top)
     - channels.tcl (tile_routing_setup)
     - the patch's route without it sent crossing nets round the slices
       (eco-patch-8)
   * - no signal on M8
     - patch route (nets on M8 routed again, nets_on_layer.py)
     - global route (check on guides) and the routes' sessions
     - the guides of tile-m7-eco-route-1 have none on M8, so its M8 wires
       came from the detailed router, most likely because pin access had run
       with M8 in range in the same session. The tile's route runs alone, and
       the timing ECO's incremental route runs no pin access
   * - drivers of the crossing nets
     - patch (BUFx12f or INVx11, head buffers after ports)
     - placement (place.tcl)
     - every crossing net, found by its pins, before the clock stage's repair
   * - scan-enable fan-out split
     - patch (10 nets split in two)
     - placement (place.tcl)
     - each net of the scan enable's buffer tree keeps at most 16 loads,
       leaves first, before the second repair round
   * - ring_clk tree built again by hand
     - ECO's first part (eco.tcl with eco_clock.tcl)
     - new stage after the clock stage (ring_clock.tcl, 4_2_ring.odb)
     - the same tree and balance on placement estimates, the ring root
       delayed to clk's mean arrival, then hold repair
   * - net23071 routed again for pin access
     - patch route (the net named)
     - timing ECO's route (eco_timing_route.tcl)
     - found by query: every net of the scan enable's buffer tree, and the
       nets of every cell that a new or moved cell abuts, lose their wires
       and are routed from their access points

The tile's own route kept the crossing nets on the M7 that their guides
gave them, in the gaps too: in tile-m7-route-1 one crossing net of 999 has
more than 10 um below M7 in a gap (an odb query of its wires). The ECO
routes that took crossing nets up again, with the gaps' M7 open and a
spacing rule on it, sent them onto the channels' M5 and M3. With the gaps
closed up to M7, a route of the tile, full or incremental, has no channel
to offer a crossing net.

The clock stage (cts.tcl) is left as it is, since the clock tree is being
designed again. The ring tree stage therefore runs after it as a stage of
its own, and belongs in the clock stage once the new tree takes it in.

The clock trunk's lane
----------------------

The gaps are closed in the global router only (region adjustments), so the
clock stage can still place the trunk's buffers in the middle channel and
the detailed router can reach them. That channel keeps M6 over its whole
width and 1.71 um of M7 (three gcell columns) centred on the clk pin. The
trunk of the present clock stage runs in the lane. Crossing nets next to
the channel use it too (31 in restructure-p4), and the check reports them
without failing, since the lane's M7 is as good a wire as M7 over a slice.

The check
---------

grt.tcl classifies each crossing net's guides (crossing_guides in
channels.tcl): M7 over the slices, M7 in the lane, M7 in the other gaps,
and M2 to M6 in the gaps. The stage writes its database and then fails if
any net has more than 1 um of M7 in a gap outside the lane, more than 10 um
of lower layers in a gap (a jog into the lane at a gap's end is a few um,
a climb up a channel 180 um), or any guide on M8. A crossing net has pins in
two of the south strip, the band and the north strip. The check was run
alone on earlier routes, where it must fail:

.. list-table::
   :header-rows: 1

   * - Database
     - M7 in other gaps
     - M2 to M6 in gaps
     - Result
   * - route of tile-route-3's flow, gaps open (tile_ecopatch1)
     - 35 nets, 6.3 mm
     - 241 nets, 43.5 mm
     - FLW-0041
   * - restructure-base (gaps closed up to M6)
     - 195 nets, 35.0 mm
     - 0
     - FLW-0041
   * - tile-m7-eco-route-1's ECO route
     - 187 nets, 33.6 mm
     - 0
     - FLW-0041
   * - restructure-p4
     - 0
     - 0
     - passes

No database at hand has a guide on M8, so that part of the check was not
seen to fail.

Runs
----

Every run read the slice views and the tile netlist that signoff-tile-10's
layout was built from. restructure-base, g1, g2 and g4 read the clock-tree
database of tile-m7-route-1's flow. Global route ran at 8
threads and gave the figures that tile-m7-grt-2 had at 3, so its thread
count is not pinned.

- restructure-base: ``make grt-tile THREADS=8`` with the scripts before this
  work. It repeats tile-m7-grt-2 figure for figure.
- restructure-g1: grt.tcl with the gaps closed up to M7 and a 2.28 um lane,
  on the same database (scratch folder). Ideal-clock setup went from -10.7
  to -47.3 ps. On its worst path one crossbar net (``_01239_``) took about
  55 um more of M3 and M5 in the band, where the overflow passes now run.
- restructure-g2: M7 at full capacity over the slices by region adjustments
  of 25% over the strips and band. The router's M7 resources read -550%,
  so the setting was dropped.
- restructure-p1: the first rebuild stopped in the clock stage, because
  the head buffers had put clk behind a buffer. Clock ports are now skipped.
- restructure-p2: rebuild to global route, whose script still read the
  clock stage's database. 313 overflows, 190 of them on M6.
- restructure-p3, restructure-g3: M7 without its 25% adjustment gave 176 to
  187 overflows but ideal-clock setup of -70.3 and -83.3 ps.
- restructure-g4: the same setting on the old clock-tree database stopped
  the global router (GRT-0229, an edge usage of 65535 in the band). M7 keeps
  its 25%.
- restructure-p4: ``make grt-tile THREADS=8`` with the committed scripts,
  from placement on. Placement, clock stage and ring stage gave exactly
  restructure-p3's figures, and the route exactly restructure-g5's (the same
  setting run by hand on restructure-p3's database).

Placement of restructure-p4 resized 681 drivers of crossing nets, put 61
head buffers after ports and added 321 scan-enable buffers (275 nets in the
tree), and read -40.21 ps setup and 67 slew misses on its own estimate.
The ring stage rebuilt the tree (17 leaves over 147 clock pins), gave the north
branch two delay buffers, delayed the ring root by 14 buffers to 514.7 ps
against clk's mean of 508.6 ps, and placed 266 hold buffers, leaving setup
at +9.29 ps and hold at +10.02 ps on placement estimates.

Global route before and after
-----------------------------

Setup with ideal clocks is the same route timed with the clocks' latency
taken away (a scratch session on each database), which leaves out the skew
between the clock stage's taps.

.. list-table::
   :header-rows: 1

   * - Figure
     - restructure-base
     - restructure-p4
   * - overflow after 10 passes
     - 132 (M6 56, M7 72, M2 2, M4 2)
     - 231 (M6 111, M7 58, M2 44, M4 18)
   * - wire length
     - 1,148,338 um
     - 1,166,200 um
   * - setup WNS / TNS
     - -42.31 / -1,277.2 ps
     - -71.65 / -1,492.0 ps
   * - setup with ideal clocks
     - -10.67 / -24.9 ps
     - -45.64 / -437.3 ps
   * - hold WNS
     - -68.19 ps
     - -21.34 ps
   * - pins over the slew limit
     - 411 (170 SE pins)
     - 331 (29 SE pins)
   * - crossing nets
     - 999
     - 1,002
   * - M7 of crossing nets over the slices
     - 140.4 mm
     - 174.6 mm
   * - crossing nets with M7 in the trunk lane / other gaps
     - 23 / 195 (35.0 mm)
     - 31 / 0
   * - nets with guides on M8
     - 0
     - 0

Every crossing net now runs its M7 over a slice or in the trunk lane, and
the scan enable's slews are gone from the estimate. The price is in the
band: overflow on M6 doubled, and the crossbar's worst paths lost 35 ps on
ideal clocks. restructure-g1 shows that the closure alone costs that much
on the old placement (-47.3 ps), so the band's own routing, not the new
placement, pays for the crossing nets' M7.

The route
---------

The global route was judged clean enough for the detailed route: every
crossing net on M7 over a slice or in the lane, nothing on M8, and overflow
of the order that the tile's route has always cleared. restructure-route-1
(``make route-tile THREADS=8``, the route's count now pinned to 8) took
6,296 s at a peak of 18.2 GB. Its passes left 26,169, 5,377, 5,131, 180, 3,
2, 2 and 0 violations, with 1,050,444 um of wire (none on M8), 650,691 vias
and no antenna violation. tile-route-3 had 26,380 and 5,962 after its first
two passes and 1,044,601 um.

The crossing nets' wires, read with odb, hold 187.7 mm of M7 and 35.0 mm on
M2 to M6 (tile-m7-route-1: 186.1 mm and 35.7 mm). Two of them have more than
10 um below M7 in a gap (net22837, 12.2 um, and ring_in_data_0__head_net,
22.0 um, at the middle channel's ends), against one in tile-m7-route-1.

The first session of the new timing stage (eco_timing.tcl, run by hand in a
scratch folder on this route, restructure-eco-1) extracted it at SS, TT and
FF:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-m7-route-1 (eco-repair-4)
     - restructure-route-1
   * - setup WNS / TNS
     - -77.93 ps / not read
     - -136.14 / -13,088.2 ps
   * - setup with ideal clocks
     - not read
     - -86.54 / -4,281.7 ps
   * - hold WNS
     - -117.50 ps
     - -49.61 ps
   * - pins over the slew limit
     - 563
     - 506

Hold and slew improved, setup did not. The 400 worst setup endpoints are
all in the crossbar (head_distance 132, output_distance 108, head_vertex
44) and u_bucket_ctrl.minimum (32), the paths that lost their margin at
global route. The stage's first session then added 24 clock delay buffers,
227 useful-skew buffers on 176 leaves and 754 hold cells on 652 endpoints
(37 endpoints stopped by setup): setup -108.44 ps and hold -43.12 ps before
its own route, with 1,004 cells new or resized and 1,739 nets changed.
That is no last-violation ECO. The chain after the route, as it stands,
cannot close setup on this layout.

The chain after the route
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Script
     - Work
   * - route-tile
     - route.tcl
     - fill and detailed route on M2 to M7, 8 threads pinned
   * - eco-timing-tile
     - eco_timing.tcl, eco_timing_route.tcl
     - clk points and ring branches balanced on the route's extraction,
       useful skew and hold cells at SS, TT and FF, found in one session,
       then made and their nets routed alone with the tile's routing setup
       (8 threads pinned)
   * - eco-flavours-tile
     - eco_flavours.tcl
     - threshold swaps for slew, setup and hold, and the ring ports' 40 ps,
       with the extraction read before the constraints
   * - final-tile
     - final.tcl
     - reads 5_4_flavours.odb

The old stages eco-repair, eco (its full route), eco-swap, eco-patch,
eco-touch, eco-hold, eco-last and eco-slew are out of the flow, and their
scripts out of the repository (they stand at commit b68ca61). eco-repair and its full route
existed for the ring tree, for slews of crossing nets in the channels and
for repair on extracted wires. The ring tree is now built before the route,
the crossing nets stay on M7, and the timing stage repairs by hand as the
patch did (but see below for setup). The three swap stages (eco-swap, eco-touch, eco-last) become one, after
the only ECO route. The patch's structural parts have moved (above), and its
clock balance, useful skew and hold cells form eco-timing. The hold stage's
spaced M7 was the cause of the 15 slew misses that eco-slew then mended, and
its hold cells answered a trunk neighbour that a later route had moved. The
timing stage's route keeps the gaps closed and puts no spacing rule on any
net, and the flavours stage times the layout after the last route, so
neither stage is needed.

What was not run or checked
---------------------------

- The timing stage's second session, the flavours stage and the final
  stage did not run in the flow's own folder, so nothing here is signed
  off.
- The crossbar's setup is the open problem. Closing the gaps up to M7 cost
  it about 35 ps at global route on the old placement (restructure-g1) and
  the extracted route reads -86.5 ps on ideal clocks. Whether the band's
  own placement or a setup repair before the route (the slice repairs at
  global route) wins this back was not tried. The old chain repaired setup
  on the extraction and routed the tile again (eco-repair), which this
  chain leaves out.
- The useful skew of the timing stage delayed 176 leaves on this layout
  and made most of the hold work. Its target (25 ps) was set on the old
  layout, where setup was within 13 ps.
- eco_timing.tcl still finds the clk points by the clock stage's names
  (clk_south_tap, clk_band_tap, clk_slice) and the ring tree by the ring
  stage's, and must follow the new clock tree.
- The mid buffers that the hold stage put on long nets along the band were
  not carried over; their slews are left to the swaps.
- The M8 part of the crossing check was not seen to fail, since no database
  at hand has a guide on M8.
