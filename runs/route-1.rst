First clock trees and routes
============================

These runs took both levels past placement for the first time. The slice ran
through ``make`` from synthesis; the tile ran as a trial by hand on views of
the slice written from its clock-tree database (``ABSTRACT_SOURCE``), since the
slice's final views did not exist yet. Timing is at SS and FF with 5% OCV, 33
ps setup and 8 ps hold uncertainty, and the flow's own parasitics: placement
estimates, then global-route estimates.

Slice clock tree
----------------

The tree builder put the nine SRAM clock pins on a macro tree of their own,
which clocked them well apart from the flops. They now leave the clock net for
the build and each gets a BUFx12f beside the nearest leaf buffer, fed from that
leaf's input. The SRAM arrival went from 297 ps to within the flops' spread.

.. list-table::
   :header-rows: 1

   * - Slice, run cts-2 (``make``)
     - SS
     - FF
   * - register clock arrival p1 / p50 / p99 (ps)
     - 238.5 / 248.1 / 260.1
     - 144.7 / 151.1 / 167.9
   * - setup WNS after repair (ps)
     - +2.8
     -
   * - hold WNS after repair (ps)
     -
     - +8.5 (3,364 hold buffers, 1,637 endpoints)
   * - global route (run grt-2)
     - 0 overflow, 24.5% usage, setup +0.7 ps
     - hold +10.0 ps (508 more buffers)

Most hold endpoints are scan inputs between neighbouring flops, since the flow
SDC leaves ``scan_en`` free so that shift paths get hold repair.

Slice detailed route
--------------------

Three attempts stopped with ``DRT-0255`` (no path to a pin):

1. ``clkbuf_macro_2_clk`` to L2's clock pin, with clock nets held to M4 to
   M6. The SRAM pins are 24 nm squares on M4 between the M4 tracks, and the
   SRAM's M1 to M4 obstruction covers them, so the clock net had no way in.
   Clock nets may now use M2 to M6.
2. Global route then stopped during repair with ``GRT-0229`` (an edge counter
   at 65535). The tree's double-spacing rule on its root nets comes off before
   global route, as the flow notes for ``GRT-0183``.
3. Eleven nets of bank 1's pins. Moving bank 1 and bank 2 by a site, so that
   their pins hold an M3 track, did not help. The cause is a power strap pair
   that stands where the rows end, 1.8 um from bank 1's pin edge: each rail
   gets an M2 to M5 via stack there, a fence on M3 and M4 every 0.27 um. The
   power grid is now built with M3 and M4 blocked for 4 um beside every SRAM
   pin edge, so no stack goes there. The site step stays, since it costs
   nothing.

Two more attempts followed:

4. Clock nets back on M4 to M6, with only the SRAM clock buffer's net typed as
   a signal, since an SRAM pin can be reached only through an M3 jog. With
   every clock net on M2 to M6 the banks' pins had become unreachable in
   attempts 2 and 3, though we have not shown that the clock layers were the
   cause. This time global route stopped in its incremental update after
   hold repair, again with an edge counter at 65535 (``GRT-0229``).
5. Repair on global-route parasitics without incremental routing, then a
   second full global route (30 s on the slice). The repair then worked on
   stale parasitics for the nets it changed, and the second route left setup
   at -85.6 ps (TNS -503.5 ps, ``u_bucket/scan.keep_match`` to the scan output
   FIFO) and hold at +6.4 ps. Its detailed route stopped again on eleven nets
   of bank 1's pins (``DRT-0255``), with the strap fence gone and the clock
   nets on M4 to M6.

So the cause of the failures at bank 1 is still open. Attempt 1 reported no
failure at bank 1 in its first iteration, with the macros on their first
sites, clocks on M4 to M6 and the tree's double-spacing rules in place (it
stopped on L2's clock pin, so bank 1 was not routed to the end). Every later
attempt had the rules taken off, and bank 1 failed in each. The next step is to read the failing route boxes
(75.81 to 79.80 um, bank 1's pin edge at 79.056 um) in the router's maze log,
and to route one attempt with the rules kept and incremental repair off.

Tile band and global route
--------------------------

With the 30.24 um band the first global route of the tile ended with a total
overflow of 401,599, most of it in the band centre where the crossbar sat at
86% placement density, and around the slices, which block M1 to M6 in their
abstract. The band is now 49.68 um and the tile 853.2 x 426.6 um. The trial
route then reached 0 overflow after 22 extra iterations (19 minutes).

.. list-table::
   :header-rows: 1

   * - Tile trial
     - band 30.24 um
     - band 49.68 um
   * - placed WNS (ps)
     - -33.0
     - -49.3
   * - global route overflow
     - 401,599 (stopped)
     - 0
   * - setup WNS at global route, before repair (ps)
     - not reached
     - -294.1 (``u_mem_path.rsp_data_band`` from the south strip)

Repair on global-route parasitics then stopped on ``GRT-0228`` in the south
strip. The worst paths were wires of 200 um and more between the south strip
and the band, left on M2 and M3 by the layer assignment. A second trial with
resistance-aware assignment (``global_route -resistance_aware``) reached 0
overflow with setup at -45.5 ps before repair, and its ``repair_design`` then
stopped on ``GRT-0183``. The tile's global route stage is now resistance-aware
without repair, so that the tile reaches detailed route; the tile has not
been routed with it yet.

Tile clock
----------

A single tree over the tile (trial cts-1) put the top's registers between
336 and 720 ps and the south strip's registers last, and the slices' trunk
reached their pins at 340 ps. The tile clock is now a spine: a root at the
pin, band and south spines to half buffers midway between slice clock pins,
a tap per strip and column with a local tree below it, and a buffer beside
each slice pin. Each tap is then delayed to the latest. Clock nets run on M6
and M7.

.. list-table::
   :header-rows: 1

   * - Tile trial
     - single tree
     - spine of taps
   * - top register arrival p1 / p50 / p99 at SS (ps)
     - 458.6 / 475.1 / 570.4
     - 505.5 / 531.0 / 542.5
   * - slice registers (pin plus the slice's mean of 216.3 ps)
     - about 570
     - 518 to 520
   * - hold buffers
     - (run stopped)
     - 1,286

Flow SDC
--------

``scan_en`` into the 140 ``ring_clk`` flops was first given nine core cycles
by a multicycle path counted at the start. OpenSTA moved the capture edge by
``ring_clk`` periods instead and asked for 71 ns of hold, and the repair
strung hundreds of hold buffers on ``scan_en``. The window is now a
``set_max_delay 9999`` and a ``set_min_delay 0``; the trial's worst hold
became +12.2 ps on that path with no buffers.

What was not run
----------------

No level has a routed database, GDS or sign-off run from these runs. The
tile trial figures are on the slice's clock-tree views, not its final ones.
