Design review
=============

The plan was reviewed against the block owner's requirements before any RTL
was written, by readers who had no part in it. Each finding below was shown
with a failing case. The table gives the fix that is now in the specification
and the bench run or sign-off check that covers it. Findings from later
reviews are appended in the same form.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With delta 16, a source whose first 400 edges land in bucket 12 and
       whose last lands in bucket 1 leaves the first bucket-1 entry far down
       the future list, so the first pop comes about 100 cycles after the
       last idle flag. Rescan mode also had no bound.
     - high
     - A head register per slice keeps one vertex of the lowest pending
       bucket, updated on every append and move, dropped appends included.
       The first pop after an advance comes from it in cycle 7, in list and
       rescan mode.
     - bench ``test=latency`` and ``test=overflow``, with the RTL assertion
       on the pop cycle
   * - R2
     - In rescan mode a light update lowers a vertex whose word the scan has
       already passed, and its append is dropped because the list is full.
       The vertex is never popped at its new distance.
     - high
     - A pass over bucket ``j`` repeats while any append to ``j`` was
       dropped since the pass began, and a slice reports idle only after a
       pass with no drop. One more pass after the heavy phase fills the head
       register.
     - bench ``test=overflow``, distances checked against the model
   * - R3
     - The start-of-run clear had the lowest bank priority. A remote update
       to slice 0 vertex 0x3FC could compare against the previous run's
       distance, or the clear could erase the source's 0.
     - high
     - Every slice clears first and the tile waits for quiet. Only then is
       the source written and bucket 0 started.
     - bench ``test=random`` (back-to-back runs with a new source)
   * - R4
     - With one-entry crossbar inputs the credit loop allowed about 0.2
       updates per slice per cycle. Head-of-line blocking holds saturated
       uniform traffic near 0.62.
     - high
     - Input FIFOs of 6 entries cover the credit loop, landing FIFOs have 8
       entries. The peak workload is conflict-free and the specification
       states the uniform rate.
     - bench ``test=workload`` (``relax_per_cycle``) and ``test=uniform``
   * - R5
     - Every vertex also costs a row-offset burst and up to one alignment
       burst, so at degree 16 the memory side allows about 13.5 relaxations
       a cycle and 15.0 cannot be shown on an ordinary graph.
     - high
     - Whole aligned 32-byte bursts, the last offset burst kept, the rate
       derived by degree, and the sustained workload defined.
     - bench ``test=workload``
   * - R6
     - A core reset alone cleared the request state while the HBM controller
       still returned beats of old requests, and a run started right after
       reset took them as its own edges.
     - high
     - The core reset lasts at least 256 cycles, longer than the 192-cycle
       longest round trip, and the response port drops every beat during
       reset.
     - bench ``test=reset_core``
   * - R7
     - A lockup latch between ``ring_clk`` and ``clk`` flops had no timing
       check in ``shift`` because the clocks were asynchronous there too.
     - high
     - In ``shift`` both clocks come from one tester source in phase and are
       timed as related clocks.
     - shift-mode timing at SS and FF, scan shift simulation
   * - R8
     - The BIST enable was held constant in both ``func`` and ``bist``, so
       its paths were timed in no mode. A BIST start during a run overwrote
       the banks.
     - high
     - ``func`` leaves the enable free with a two-cycle multicycle path from
       its register, backed by the sequencer's two quiet cycles and an RTL
       assertion. ``bist`` holds it at 1. A BIST start is refused unless the
       tile is quiet and no run is active.
     - bench ``test=bist_conflict``, the assertion, timing in ``func`` and
       ``bist``
   * - R9
     - The 100 ps skew split spent all of it on nominal spread, while the 5%
       derate on about 440 ps of unshared clock path adds about 44 ps.
     - high
     - Skew planned at 25 ps in a slice, 15 ps between slice pins and 15 ps
       for the top's sinks, with 45 ps kept for the derate. Insertion
       planned at 240 plus 280 ps nominal.
     - the project's insertion and skew script on flat timing
   * - R10
     - Scaled from measured ASAP7 drops, the tile grid would lose about 2.4%
       with point bumps, over a 2% share.
     - medium
     - The 3% limit is split as 0.5% in a slice and 2.5% in the tile, with
       each bump modelled as points on the M9 straps under its pad.
     - ``signoff`` ir at both levels

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The distances of a finished run had no way out of the tile, since no
       ring access reached a distance bank, and a bench that compared the
       SRAM models from inside would still pass.
     - high
     - A ring read of ``0x8000 + V`` returns the distance of tile vertex
       ``V`` through the slice's ring node and the bank's pop-read port. It
       is refused with an error response during a run or BIST.
     - every bench run that checks distances reads them this way
   * - S2
     - The kept row-offset burst survived into the next run, so a new graph
       at the same addresses was fetched with the old offsets.
     - high
     - ``CLEAR`` invalidates the kept burst in every slice.
     - bench ``test=random``, which loads a new graph at the same addresses
       between runs
   * - S3
     - Nothing refused a run start during BIST, so the clear and the source
       write never reached the banks and the run read March data.
     - high
     - A run start is refused from the acceptance of the BIST command until
       4 cycles after BIST ends.
     - bench ``test=bist_conflict``
   * - S4
     - The first global route of the tile overflowed in the band centre. The
       crossbar sat there at 86% placement density, and the slices block M1
       to M6, so no horizontal top wire can leave the band or the strips.
     - high
     - The band is built at 49.68 um in place of 30.24 um, and the side
       margins grow to keep the 2:1 outline.
     - tile global route (``runs/README.rst``)
   * - S5
     - A single clock tree over the tile put the top's registers between 336
       and 720 ps, with the south strip's registers last and the slices'
       registers after a 360 ps trunk, beyond the 590 ps insertion limit.
     - high
     - The tile clock is a spine of taps: a root at the pin, band and south
       spines to half buffers midway between slice clock pins, a tap per
       strip and column with a local tree, and each tap delayed to the
       latest. Clock nets run on M6 and M7.
     - flat timing (``make flat-timing``) and ``scripts/check_targets.py``

Closure review
--------------

The first routed tile met timing through eight ECO stages but missed the
skew target, and its checks had gaps. These findings were worked from the
routed tile's reports and from the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The tile tree split at the root buffer beside the pin, so sinks in
       different slices shared 5 ps of credited path and the derate counted
       on the rest. flat-10 read 139.8 ps of skew against 100 ps.
     - high
     - One trunk runs from the root up the middle channel to a buffer at the
       band centre, which every sink takes, the south strip's too. A buffer
       midway on each half spine keeps both halves alike, so the eight slice
       pins arrive within 3 ps with no delay buffer.
     - ``make flat-cts`` (runs/skew-1.rst), then flat timing of the rebuilt
       tile
   * - C2
     - The slice tree spread 32.5 ps nominal at SS against 25 ps planned: the
       fourth-level branch next to the root arrived 10 ps early and bank 3's
       corner, behind 45 to 70 um of fourth-level wire, 18 ps late.
     - medium
     - The slice's tree stage steps whole branches along a ladder of buffer
       strengths until their earliest and latest leaves sit in a 22 ps
       window (26.8 ps nominal after it). The late corner is left as it is.
     - cts-5 (runs/skew-1.rst)
   * - C3
     - Every tap was delayed to the latest sink, a stray register in the
       south strip hung 84 um from its clock buffer, and the ECO stages
       added useful skew to the crossbar's and memory path's registers, so
       the top's sinks stood outside the slices' window.
     - high
     - Taps are balanced to the slices' mean arrival, without the derate,
       and registers more than 20 um from their clock buffer are rehung.
       The post-route timing stage keeps the same targets, and the useful
       skew it adds leaves no register later than the latest clk arrival
       of the balanced tree, so it cannot widen the clock's window.
     - tile-cts-probe-12 (runs/skew-1.rst), then flat timing of the rebuilt
       tile
   * - C4
     - Both 12-cycle latencies were checked only by assertions on single
       stages, so a stage added or a bypass lost elsewhere on the way would
       pass, and no run measured a latency end to end.
     - medium
     - Monitors follow each uncontended update by its identity from its lane
       to its bank write, and each advance from the tile's last idle cycle
       to every slice's pop, in list and rescan mode (local 4, remote 9,
       advance 7 cycles).
     - ``scripts/latency_monitors.sh`` in CI, with its 3-cycle self-test
   * - C5
     - Control mutants 93, 100, 101, 104 and 105 (rescan passes in slice 2,
       a queue match that ignores its valid bit, the head register's pop)
       survived the bench.
     - medium
     - Cases ``passes``, ``heads`` and ``requeue`` catch 93, 100, 101 and
       105. Mutant 104 differs only when ``CLEAR`` meets a fill pass, which
       no run start allows, and stays listed.
     - ``signoff`` mutants (runs/bench_mutants.rst)
   * - C6
     - The tile reached sign-off through eight ECO stages, and several of
       them mended structure: M7 tracks and guides for the crossing nets,
       the channels closed below M7, the band's strap ends cut back under
       the north slices, the scan-enable fan-out split, driver sizing and
       head buffers on the long nets, and a net named from one run's
       database routed again for pin access. A rebuild from empty could not
       repeat them.
     - high
     - Each fix moved to the stage that makes the structure: strap ends in
       the power grid, drivers, head buffers and the scan-enable split in
       placement, the ring tree in a stage after the clock tree, and the
       channels closed up to M7 (a lane left for the clock trunk) with a
       check of every crossing net's guides in global route. After the
       route two ECO stages remain: clock balance to the clock stage's
       targets, useful skew inside the clock's window and hold cells, then
       threshold swaps. No script names a net or instance. On
       the earlier clock tree this routes clean but misses setup by 136 ps
       after its route, on the band's crossbar paths. On the new tree and
       the rebuilt slice, with the clock stage repairing setup to a 40 ps
       margin, global route reads -81.1 ps with every crossing net on M7
       over the slices. Routed clean (tile-rebuild-3), the tile reads
       -131.6 ps, -32.1 ps of hold and 400 slew misses on its own
       extraction: the placement's repair leaves small drivers near the
       slew limit on estimated parasitics, and the extraction adds 5 to 15%
       to their loads. The timing ECO now repairs slew with the resizer
       and gives blocked hold endpoints' setup paths SL cells first; the
       repair's repeaters set over a slice were moved up to 94 um by the
       legalisation (the repair now holds the crossing nets, trial-rd-2,
       not yet run on the route), and the ECO's route then takes as long
       as a whole route. The fix is not complete: the tile has no routed layout that
       meets its targets, and the next step is slew margin in the
       placement's repair so that the ECO stays small.
     - runs/tile-restructure-1.rst (restructure-route-1), tile-rebuild-2
       (runs/relayout-1.rst), tile-rebuild-3 to tile-rebuild-5
       (runs/relayout-2.rst)
   * - C7
     - The slice's VSS dropped 0.568% against 0.5% beside bank 2's pin
       edge. The grid keeps M3 and M4 clear for 4 um there, so those rails
       have no via stack and are fed from one end, and the clock stage had
       put four clock buffers within 3 um of that spot.
     - high
     - The slice's clock stage moves every clock buffer that lands between
       an SRAM's pin edge and the first stacked strap to just past that
       strap, before the tree balance. Drop reads 0.27% on VDD and 0.25%
       on VSS.
     - signoff-slice-8 (runs/relayout-1.rst)
