Repairs for the next layout
===========================

Runs of 2026-12-27. Four faults were found in the design that had been laid
out: a lost update in rescan mode, the ring reset's release, the tile's
post-route clock stage and the hand-off views' scan timing. Each is mended
where it arises, with a test that fails before the mend, and both levels are
laid out again from synthesis.

Lost update in rescan mode
--------------------------

At the end of a heavy phase in rescan mode the fill pass loaded its result
into the head register unconditionally. A heavy update from another slice
that lands after the pass has read its word is appended and shows in the
head, and the fill result then overwrote it, so its bucket was never opened
and every vertex reached only through it kept 0xFFFFFFFF. The fill result is
now a bound: it is loaded only when the pass found a vertex and its bucket is
below the head's and below any append or move that reaches the head in the
same cycle (``rtl/sssp_bucket.sv``, commit b4db7ce).

The bench's ``landing`` run (``+test=overflow``, third run) puts slice 0 in
rescan mode with 1,120 appends in bucket 0, and a hub of slice 5 in bucket 5
whose 1,050 heavy self-loops hold back three heavy edges into word 0 of
slice 0 until its fill pass has read that word. A monitor in a scratch copy
of the bench printed the window:

.. code-block:: text

   HEAVY 5 sent                 cycle 82853
   fill pass starts             +516, word 0 read back at +520
   targets written              +587, +647, +708
   fill pass ends               +786

.. list-table::
   :header-rows: 1

   * - Bucket unit
     - Result of ``+test=overflow``
   * - before the mend (f5aec5d)
     - ``BENCH FAIL: RELAX_TOTAL reads 2534, below the ideal 2537 (test
       overflow, run landing)``; the head went from bucket 6 to 14 at the
       fill's end and buckets 6 to 8 were never opened
   * - after the mend
     - ``run landing passed: 20473 cycles, 2540 relaxations (ideal 2537)``,
       buckets 6, 7, 8 and 14 opened in turn

The window depends on how fast slice 0 scans and how fast the hub's edges
are relaxed. A change to either rate can move the targets out of the pass,
and the run would then pass on the faulty RTL too, so the self-loop counts
must be tuned again after such a change. The bench cannot check the window
itself, because signoff's design check forbids a bench that looks inside the
DUT.

Ring reset release
------------------

The core-state synchronizer of the ring head (``u_core_sync``) took its
reset from ``ring_rst_n`` with ``core_rst_n``, 1 while the core runs, at its
input. At a ring reset alone it and the ring side's own reset synchronizer
could resolve the release at different ``ring_clk`` edges, and the request
at the third edge then met ``core_ready`` at 0 and got an error. The
synchronizer is now a reset synchronizer of the core's reset state, reset by
``core_rst_n`` with its input tied to 1, so a ring reset alone leaves
``core_ready`` at 1 (commit 904401e). The SDC names the new crossing.

``scripts/ring_release.sh`` (in CI) lists every flop whose asynchronous reset
is ``ring_rst_n``, releases the reset 0.2 ns before a ``ring_clk`` edge and
makes each first stage with D at 1 resolve one edge late, in every
combination, then checks that the requests at the first two edges are
dropped and the third is served:

.. code-block:: text

   before the mend
   RING RELEASE: late u_ring_head.u_core_sync.first_stage
   RING RELEASE:   FAIL request 3 answered with an error
   RING RELEASE: done, 8 releases, 2 failed
   after the mend
   RING RELEASE: done, 4 releases, 0 failed
   RING RELEASE PASS

Its ``--selftest`` runs the unmended ring head (kept under ``tests/cases``)
and passes only if the refused request is reported. The check models a late
resolution at one release phase only, not an early one or an unknown value.

Post-route clock stage
----------------------

``eco_timing.tcl`` set every clk point's target to the latest of the 16
points and so moved every tap from the slices' mean, where the clock stage
puts it, back to the latest slice, and its useful skew had no bound. These
were the two causes that took the earlier tile from 109.7 to 139.8 ps of
skew. The stage now balances the slice buffers to the latest slice and the
taps to the slices' mean, without the derate, and a useful-skew leaf may not
end later than the latest clk arrival of the balanced tree. A trial of the
stage's clock and useful-skew part on the global route of
``repair-probe-1`` (global-route parasitics in place of the extraction)
moved no clk point, and gave 17 delay buffers to 16 leaves, each within the
window.

Hand-off views
--------------

``make views`` wrote Liberty models from the ``func`` constraints only, in
which the scan inputs have no timing group. It now also writes a ``shift``
model per corner, each in a session of its own, and the integration notes say
which model covers which mode.

The layouts
-----------

``slice-rebuild-3`` laid the slice out from synthesis with the fill-pass
mend (``make route-slice THREADS=8``, then ``make abstract-slice``). Its ECO
stage now makes threshold swaps only, since ``repair_timing`` had crashed on
``slice-rebuild-2``. The first session timed 37 swaps and then stopped in its
swap script, which looked cells up by the timer's names; the names are now
mapped to the database's (commit ff4771b).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - -28.84
     -
     - 1,019 s
   * - clock tree
     - +22.31
     - +7.77
     - sinks 230.0 to 265.1 ps at SS
   * - global route
     - -2.50
     -
     - no overflow, 1,759 s
   * - route, own extraction
     - -5.16
     - +7.64
     - clean after 8 passes, 3,553 s, 28.3 GB
   * - after the swaps
     - +7.88
     - +7.74
     - 23 cells to SL, 14 slower

``tile-rebuild-1`` then laid the tile out on those views and stopped at
global route on its own crossing-net check: three crossing nets had M7
guides in the column that the closed gaps leave at a slice's edge
(``net21609`` at x 26.22 to 26.79 um over slice 0, and the head nets of
``ring_in_data[7]`` and ``ring_in_data[8]`` at 419.52 to 420.09 um over slice
5). The check took a guide as over a slice only when its centre stood 1.5
um inside, so these counted as gaps although they lie over the slice. It now
takes a guide as over a slice when the guide lies wholly inside the slice's
span. On this route it reports no net in a gap, and with one of those guides
moved to x 222.0 um, between slices 0 and 1, it reports that net with 180 um
of M7 in a gap.

Setup at global route read -107.01 ps (TNS -14,105.6 ps) and hold -43.55
ps, with 118 overflows. The worst path runs from ``u_xbar.after_last[6]``
to ``u_xbar.g_input[7].u_input.head_distance[11]``, both under band tap 1,
through 16 gates (1,134 ps from clock to data, 175 ps of it the launching
register's QN into its load and 125 ps the last AO222). On the clock side,
band tap 1 reads 23 ps later on global route than on placement estimates in
``repair-probe-1`` and its leaves spread from 512.0 to 563.2 ps, so the tap's
own subtree adds skew that the clock stage did not see.

Sign-off of the slice
---------------------

``make views-slice SLICE_RUN=signoff-slice-7`` published the slice's views
from slice-rebuild-3, the new ``shift`` models among them, and ``signoff run
signoff/slice.toml -j 4`` then ran every check on that layout (5,200 s while
the tile routed beside it). 28 checks passed, and two failed:

.. code-block:: text

   FAIL  ir     fail drop/VSS: 0.56829 % (at most 0.5), 3.98 mV at
                u_bucket/bucket_mask[28]_reg (115.533, 84.24)
   FAIL  goals  fail die_area_um2: 34984 (at most 34900)
   SIGNOFF FAIL slice (not signed off): 28 passed; failed: ir, goals

Setup is +7.88 ps and hold +7.74 ps, the figures of the ECO's own
extraction. Within 3 um of the VSS drop's worst point stand three large
clock buffers, ``clkbuf_4_9_0_clk`` and ``clkbuf_macro_6`` (BUFx12f) and
``clkbuf_7_73__f_clk`` (BUFx16f), with 48 uW among them in the IR run. The
clock stage's branch balance steps buffers up to BUFx16f, and the SRAM clock
buffers stand at their leaf's place, so nothing keeps them apart. The die
follows the netlist: the floorplan sizes the core from the synthesized cell
area, and the fill-pass mend took synthesis from 75,060 to 75,533 cells, so
the die grew from 191.808 x 181.710 um to 192.240 x 181.980 um and the tile
to 854.064 x 427.140 um. The floorplan now holds the outline at 191.808 x
181.710 um, which puts the current netlist at 52.1% of the core; its
floorplan stage was run on slice-rebuild-3's netlist and nothing further.
The clock stage must still keep its large buffers apart. Both need a new
layout of the slice, which this round did not make.

tile-route-probe-1, a detailed route of tile-rebuild-1's global route by
hand, was stopped in its first pass after 5,280 s (13,790 to 16,716
violations at 80 to 90% of the pass) to leave the machine to the sign-off
run and CI. No routed figure of the new tile tree exists yet.
