Soldotna-SSSP verification
==========================

The tile is verified by one self-checking testbench, ``sssp_tile_tb`` in
``tb/``, written from the specification (Soldotna-SSSP specification) and the
interface document (Soldotna-SSSP interface). It instantiates the whole tile
with its eight slices, plays the HBM controller (``tb/sssp_tb_hbm.sv``) and
the chip's register ring (``tb/sssp_tb_ring.sv``), and sees the design only
through the tile's ports. Every distance and register it checks is read over
the register ring. Each run is chosen with ``+test=<name>`` and ends by
printing ``BENCH PASS`` or ``BENCH FAIL`` with the reason.

Model and cases
---------------

``model/sssp_model.py`` is a functional model of delta-stepping on the tile's
graph format, with no notion of cycles. For a graph, a source and
``delta_log2`` it gives the final distances, the vertices settled per bucket,
the ideal relaxation count (the sum of the out-degrees of all reached
vertices) and the error bits a run must raise.

``model/gen_cases.py`` builds the graphs, runs the model and writes the case
files in ``tests/cases/``: memory images (``*.mem``), run files (``*.run``)
with the configuration and the expected results, ``runs.txt`` with the
plusargs of every run and ``summary.txt``. All files are generated and say so
in their first line. They are rebuilt and compared with the committed ones
by::

    python3 model/gen_cases.py          # write tests/cases/
    python3 model/gen_cases.py --check  # exit 1 on any difference

After each run the bench reads ``STATUS``, ``ERROR``, the counters, every
slice's ``S_STATUS``, ``S_ERROR``, ``S_RELAX`` and ``S_DROPS`` and the
distances listed in the run file, and compares them with the model. A
``RELAX_TOTAL`` below the ideal count fails, and so does a slice relaxation
sum that differs from ``RELAX_TOTAL``. ``S_DROPS`` must be zero exactly in the
slices that the case expects to enter rescan mode.

On every cycle the bench also checks the port rules: no unknown on the
``term_*`` outputs or on a valid request, ``term_*`` at 0 during core reset,
``term_busy`` and ``term_done`` never both 1, ``term_busy`` rising only after
an accepted start and falling only as ``term_done`` rises. The HBM model
checks every request: none during core reset, each lane on its own
pseudo-channel, every burst inside the memory image, no request changed before
it is taken, and never more beats outstanding on a lane than the staging SRAM
holds. It returns the four beats of a burst in request order per lane, the
last 23 to 96 cycles after acceptance by default (192 at most), with a per-run
share of stall cycles.

Every run starts with a power-on reset of both domains. The bench holds both
resets high at time 0 and pulls them low 0.1 ns later, before the first edge
of either clock, so the synchronizers see the asynchronous assert that the
specification gives them. A gate-level run starts its flops from random values
or from all ones, and the bench judges nothing before the reset has reached
them. The ``term_*`` rules apply from the third core edge in reset,
``ring_out`` is checked from the second ring edge in reset, and the RTL
assertions are held off until the core reset is released.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Run
     - What it checks
   * - ``+test=workload``
     - the sustained workload (degree 1,024, every edge light, no output
       conflicts), distances and counters, and the ``relax_per_cycle``
       figure
   * - ``+test=uniform``
     - uniform remote traffic with 20% memory stalls, and the
       ``xbar_per_slice_cycle`` figure
   * - ``+test=random +seed=1``
     - a random graph at ``delta_log2`` 0 and 4 with a new source, then a
       new graph at the same addresses at ``delta_log2`` 31 (the kept burst
       must not survive ``CLEAR``), all checked against the model
   * - ``+test=random +seed=2``
     - the same with ``delta_log2`` 2, 4 and 8 and out-of-range
       destinations, so ``ERROR.dest_range`` is expected
   * - ``+test=overflow``
     - graphs that overflow the lists in slices 1 and 4, so rescan mode,
       repeated passes and the fill pass are exercised, with heavy edges from
       the late leaves, distances checked. The "passes" run then overflows
       the future lists of slices 2 and 6, and their passes meet scan words
       with a single match, one of them waiting in the second store slot
       behind a word with three. In the "landing" run slice 0 rescans and
       three heavy updates from slice 5 reach word 0 of slice 0 during its
       fill pass, after the pass has read that word, each a bucket below the
       one before. The head must keep the lowest of them rather than load the
       fill result, or their buckets are never opened and their witnesses
       stay unreached
   * - ``+test=latency``
     - the next-bucket and remote-update latencies in list mode and in rescan
       mode, as cycles from the last response beat to the marked offset
       request, then the "heads" run, in which every slice opens bucket 1
       from its head register and all eight offset requests must be taken
       within 3 cycles of the first
   * - ``+test=reset_core``
     - a core reset with bursts outstanding and a ring access in flight,
       ring accesses refused during reset, a run right after the reset, every
       register at its reset value, an orphan beat after release, and the
       clearing write to ``S_ERROR``
   * - ``+test=reset_ring``
     - a ring reset in the middle of an access during a run, packets during
       the reset and in the first ring cycles after it, and the run finishing
       unharmed
   * - ``+test=reset_both +seed=3``
     - both resets together at up to 12 phases across one ring transfer,
       each followed by a run
   * - ``+test=bist +sram_fault=... +sram_fault_addr=... +sram_fault_bit=5``
     - BIST with one stuck bit planted in bank 2 of slice 3, the pass bit, the
       exact fail bit and the ``bist_cycles`` figure
   * - ``+test=bist_conflict``
     - a clean BIST, a run start and a distance read during BIST (both
       refused), and a BIST start during the "banks" run (refused, run and
       fail bits unharmed). The banks run sends back-to-back updates to the
       four slots of one word from both lanes and checks a witness vertex.
       The "requeue" run then improves vertices of every bank of every slice
       a second time, from lane 0, lane 1 and the landing input, after their
       first relax queue entries have left, so that a freed entry at each of
       the four queue positions still holds the vertex. In the "joins" run
       lane 0 and the landing input carry the same vertex in the same cycle
       in slices 2, 4 and 6, the landing distance lower and lane 1's higher,
       and the target must take the landing distance
   * - ``+test=ports``
     - ring forwarding, the wait for a free ring cycle, unmapped addresses,
       read-only and writable fields, a request during another, distance reads
       and a second start during a run, a ring access in the first cycle after
       a core reset, slice registers read during a run, and register writes
       read back with the core clock at 2.9, 4.3, 5.3 and 7.7 ns

Figures
-------

All twelve runs pass. They simulate 477,893 core cycles, 44 s of processor time together on this machine under load (the bench without the "joins" run took as long at the same time).

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Figure
     - Value
     - Note
   * - ``relax_per_cycle``
     - 15.998 (CI check on a clean checkout)
     - goal at least 15.0
   * - ``bist_cycles``
     - 5,239
     - ring port to ring port, limit 20,000
   * - ``xbar_per_slice_cycle``
     - 0.180
     - uniform traffic, over the whole run including the clear and idle
       cycles, so it is not the saturated rate

The latency run also prints the cycles from the last response beat to the
offset request of a marked vertex. These include the memory latency of the HBM
model (23 to 40 cycles in this run) and the fetch of the vertex's offsets, so
they are a record and not the 12-cycle limit.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure
     - List mode
     - Rescan mode
   * - ``*_next_bucket_request_cycles``
     - 184
     - 283
   * - ``*_remote_update_request_cycles``
     - 33
     - 22

The 12-cycle limits themselves are measured end to end by the latency
monitors in ``tb/sssp_latency_monitor.sv``. They watch registers inside the
slices and the top, which the sign-off bench must not do, so they run in a
build of their own: ``sssp_latency_top`` instantiates the unchanged tile
testbench and the monitors. An update is followed by its identity (slice,
vertex, distance) from the cycle it leaves its relax lane to the cycle its
bank write is driven, and it counts only if it met no contention: every
place it passes is empty as it enters (crossbar input stage, landing FIFO,
its bank's queue, read and compare stages), no other crossbar head asks for
its output, and no other source or later update joins it at its bank. The
advance is counted from the first cycle of the all-idle stretch that ends in
the advance (every slice's idle pin at 1, crossbar and memory path empty) to
the cycle in which the pop register of each slice whose head holds the new
bucket takes a vertex of it. A figure is the cycle
of the last event minus the first, plus one, as the specification numbers
the stages. An update counts for rescan mode when the slice that sends or
writes it is in rescan mode. The monitors fail the run (``BENCH FAIL``) when
an event takes more than 12 cycles, and after the latency test's rescan run
when one of the six saw no event. ``+latency_limit=N`` lowers all six limits
and ``+<figure>_limit=N`` one of them. ``scripts/latency_monitors.sh`` builds
them with Verilator, runs every bench run of ``designs/tile.json`` and prints
each figure's worst case over all runs, failing when a run fails, a figure
is over 12 cycles or no run printed it; ``--selftest`` runs the latency case
with every limit at 3 cycles and passes only when that fails. CI runs both.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (``+test=latency``)
     - List mode
     - Rescan mode
   * - ``update_latency_local_*``
     - 4
     - 4
   * - ``update_latency_remote_*``
     - 9
     - 9
   * - ``advance_latency_*``
     - 7
     - 7

These are the specification's cycles (local write driven 3 cycles after the
lane register, remote write in cycle 9, pop register in cycle 7). Most
updates of the latency graphs meet contention, so the six figures rest on 6,
1, 2, 1, 2 and 1 events (in the order of the table, list mode first). Run
with the other eleven tests, the monitors see hundreds more and find the
same worst cases wherever they see events (the BIST run has none).

The fixed stages are also checked by RTL assertions: ``a_next_bucket`` in
``sssp_bucket_ctrl`` (advance to the slice pins in 2 cycles), the head-pop
check in ``sssp_slice`` (pop register in the cycle after ``LIGHT``) and
``a_fast_path`` in ``sssp_xbar`` (input head to transport register in 2
cycles). Inside the sign-off bench, the "heads" run checks the head pop from
the ports: all eight slices must have the offsets of their head vertex taken
within 3 cycles of one another (a pseudo-channel takes one request a cycle
from four slices). It measured 3 cycles, 27 cycles after the last response
beat.

Sign-off
--------

The sign-off configuration (``signoff/tile.toml`` and ``designs/tile.json``)
builds the bench with the tile RTL and the SRAM models in ``tb/models/``,
runs it once for each plusargs line of ``designs/tile.json`` with a 40 s limit,
and takes the ``FIGURE`` lines as the figures it compares with the goals in
``signoff/tile.limits.toml``. The slice's configuration (``designs/slice.json``)
runs the same bench with slice 0 (``dut.g_slice[0].u_slice``) as the design
under test, so the slice is verified where it stands in the tile.

Ring reset release
------------------

In the sign-off bench every flop on ``ring_rst_n`` sees its release at the
same edge, so two of them resolving one release differently cannot show there.
``scripts/ring_release.sh`` covers that case in Icarus. It converts the RTL as
the four-state reset check does and lists every flop with an asynchronous
control in the flattened design. Each control must be a reset pin of the
flop's own clock (``ring_rst_n`` on ``ring_clk``, ``rst_n`` or ``ring_rst_n``
on ``clk``). A register of the other clock there would change the flop between
its own clock's edges, which a zero-delay simulation cannot show, and each
such flop is a failure. All 12 synchronizer flops pass.

The script then writes a force block for each of the 10 flops on
``ring_rst_n`` into ``tb/ring_release_tb.v``. With the core running, the bench
holds ``ring_rst_n`` low for 4 ring cycles and releases it 0.2 ns before a
``ring_clk`` edge. The first release finds the flops that take a value other
than their reset value at that edge (the first stages of ``u_ring_reset`` and
``u_ring_core_reset``). The core-state synchronizer is set to 1 by the ring
reset and its input is 1 while the core runs, so it does not move. Each later
release makes one combination of the moving flops resolve one edge of its own
clock late, by forcing the flop back to its reset value after the edge and
releasing it before the next. Read requests go to the first three edges of
the ring side's count, and a release passes when requests 1 and 2 get nothing
and request 3 gets one OK response. All 4 releases pass.

``--selftest`` runs the script on two earlier ring heads and passes only when
each is refused. In the first the core-state synchronizer is a reset
synchronizer on ``ring_rst_n`` (``tests/cases/ring_head_core_sync_on_ring_reset.sv``),
and request 3 is answered with an error. In the second it is cleared by
``core_rst_n_reg`` (``tests/cases/ring_head_core_sync_on_core_reset.sv``), and
its two flops are reported as cleared from ``clk``. CI runs the check and its
selftest.

Coverage
--------

Line and branch coverage of the RTL is measured over all twelve runs by
``scripts/coverage.sh`` (``make coverage``). The script builds the bench with
Verilator's line coverage (``--coverage-line --coverage-user``) from the RTL,
bench and SRAM models of the sign-off configuration, with its X settings. It
runs every line of ``tests/cases/runs.txt`` with ``+period_ns=1.111``, merges
the data of the runs with ``verilator_coverage`` and writes
``build/coverage/summary.txt``. The summary gives the figures of every file
in ``rtl/`` and the total, and lists every point that was not hit. The script
fails if a run fails or if either total is below 90%. Both levels count
together, because the slices are simulated inside the tile, and bench files
are left out.

Verilator puts one point on each block of statements and one on each arm of a
decision. We count a line as a source line that belongs to a block or an arm,
hit when any point that holds it was reached, and a branch as one arm of an
if, else-if, case item or ternary operator. Verilator keeps the points of each
module parameterization apart, and we merge them by source position, so a line
counts as hit when any instance reached it. Continuous assignments without a
ternary operator carry no point and are not counted.

``scripts/coverage.sh --selftest`` shows that the bar can fail. It reuses the
data of the last full run and builds nothing. The summary must fail for the
first run alone (the workload) and for the merged data with every count set to
0, and the self-check passes only if both fail.

The last run of ``scripts/coverage.sh`` gave these figures. On this machine
the build takes about 170 s and the twelve runs about 47 s. Verilator skips the
build when no source has changed since the last one.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Data
     - Lines
     - Branches
     - Result
   * - all twelve runs
     - 1,782 of 1,787 (99.7%)
     - 643 of 648 (99.2%)
     - pass
   * - workload run alone (self-check)
     - 1,595 of 1,787 (89.3%)
     - 532 of 648 (82.1%)
     - fail, as required

No point is excluded. These are the points that no run hits:

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Point
     - Reason
   * - ``sssp_update_queue.sv`` line 211, the ``default`` item of the tail
       update
     - Three new entries in one cycle need both lanes and the landing input
       to bring updates for three different vertices of one bank at once. It
       can be reached, but no case graph does it.
   * - ``sssp_sram_128x64.sv`` line 87 and ``sssp_sram_256x64.sv`` line 78,
       the ``test_mode`` arm of the read bypass
     - The bench holds ``test_mode`` at 0. The same arm in
       ``sssp_sram_256x128.sv`` reads as hit only because Verilator counts
       both arms of a ternary operator on data wider than 64 bits at every
       evaluation.
   * - ``sssp_slice_ring.sv`` lines 126 to 129, the error response to a
       distance write
     - Not reachable in the tile. The top answers a distance write itself and
       never sends one around the core ring.
   * - ``sssp_ring_core.sv`` line 204, the read data of a packet that comes
       back as a request
     - Not reachable in the tile. Every address sent around the core ring
       names a slice, and that slice always answers.

Because parameterizations are merged, a few arms count as hit although some
instances never take them. For example, only the distance bank collars ever set
their fail bit (the planted fault), never the list or staging collars.

What is not checked
-------------------

* The two-cycle rule for the BIST enable (no chip enable within two cycles of
  a change) is checked only by the RTL assertion in ``sssp_slice``, because
  the bench has no access inside the tile.
* ``ERROR.sum_overflow`` is never raised. No graph of this tile can reach it,
  so it stays a guard only.
* ``RELAX_PEAK`` is only bounded, not checked against an exact value. It must
  not exceed ``RELAX_TOTAL`` or 16,384, must not be 0 after relaxations, and
  must be large enough for ``RELAX_TOTAL`` to fit in the run's windows.
* The 4-cycle refusal of a run start after BIST cannot be hit from the ring,
  because a ring access takes longer than that. Only the refusal during BIST
  is tested.
* Verilator simulates in two states, so the bench's checks for unknown values
  on the outputs cannot fire there.
* The gate-level scan shift was simulated once on the first placement and is
  not part of the bench.

Known weaknesses
----------------

* Pop reads and scan reads of a bank can wait without bound while that bank
  keeps receiving updates, because updates have priority on the bank port.
  This follows the priority order, and no bound is given.
* The lanes lose rate when the memory round trip grows beyond the cover of
  the staging SRAM (about 118 cycles). At a fixed 140-cycle latency they are
  busy 0.86 of the time at degree 1,024, and less at the 192-cycle worst
  case. The workload figure is measured with the HBM model's default
  latencies of 23 to 96 cycles and no stalls.
* At degree 64 the lanes are busy only about half the time, well below the
  memory bound of 12.8 relaxations a cycle per tile.
