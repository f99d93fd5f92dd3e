Bench and mutants
=================

The tile testbench (``tb/sssp_tile_tb.sv``) was written from the
specification and runs twelve cases. The ``signoff`` bench check builds it
with Verilator around the whole RTL and runs every case.

First run: eleven of twelve passed. ``test=ports`` failed::

    BENCH FAIL: read of 0x1701 refused (test ports, run small_2, cycle 20116)

The top refused every slice register access during a run, while the interface
refuses only distance reads during a run or BIST (slice registers do not touch
the banks). The ring core was changed to pass slice register accesses at any
time. Second run: 16 of 16 items passed, 12 cases in 31 s of simulation.

First mutants run at the tile (``signoff run signoff/tile.toml --only
mutants``): 22 of 30 drawn over all modules were caught (73%, the bar is 85%).
The control-logic draw passed. The survivors needed better tests: same-vertex
and same-word updates from both lanes in back-to-back cycles, rescan passes
that depend on the upper banks, read-back of every ring write at several core
clock periods (a request crosses to the core in the same ring cycle at
1.111 ns, so a wrong write flag only shows with a slower core clock), and more
slices in rescan mode.

The bench gained a "banks" case (one hub per slice sending paired edges to the
four slots of one word, with a witness vertex that reads low if a queue entry
keeps a stale distance), a second overflowing slice with heavy edges from its
late leaves, and a ``ports`` phase that writes and reads back registers with
the core clock at 2.9, 4.3, 5.3 and 7.7 ns.

Second run, in the CI check on a clean checkout:

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - tile
     - 27 of 30 (bar 26)
     - 15 of 20 (bar 14)
   * - slice
     - passed (13 set aside by the tool's RAM rule and redrawn)
     - passed

Three tile survivors cannot be seen at any output, and we say why rather than
change the design:

* ``sssp_bucket_scan.sv:98``, bit 2 of the scan's in-flight count forced to
  0. A scan read returns exactly 3 cycles after it is accepted and at most one
  is accepted a cycle, so the count never exceeds 3.
* ``sssp_sram_256x64.sv:55``, list 0's chip-enable register without reset.
  Its write enable and address registers keep their reset, so the mutant adds
  only reads of word 0 during reset, and no read data is used before the
  list's own reset-cleared read state asks for it.
* ``sssp_sync.sv:14``, the request synchronizer's first stage without reset.
  It differs only until the first core edge after the ring reset's release,
  and its only reader, the ring core, is held in reset over both edges by its
  own reset synchronizer.

Control survivors 93, 100, 101, 104 and 105 remained (rescan in slices 2 and
6, the head pop of slice 5 and a queue match that ignores the valid bit); the
draw passed with them.

The twelve runs then simulated 385,795 core cycles, 34 to 38 s together on
this machine under load, close to the 40 s that the bench may take.

Latency monitors and the control survivors
------------------------------------------

The README's latency line came from single-stage RTL assertions. We wanted
both 12-cycle limits measured end to end, but the ``design`` check refuses a
bench that names anything inside ``dut`` or binds into it (its
``bench/inside`` item), and the gate-level runs could not see those names
anyway. The monitors therefore live in ``tb/sssp_latency_monitor.sv`` with a
top of their own, ``sssp_latency_top``, which instantiates the unchanged tile
testbench. The build command is in the verification notes. It is not part of
the ``signoff`` bench, so ``designs/*.json`` and ``signoff/*.toml`` are
unchanged. An update is followed by its identity (slice, vertex, distance)
from the cycle it leaves its relax lane to the cycle its bank write is
driven, and counts only if every place it passes was empty as it entered. The
advance is counted from the first all-idle cycle with the crossbar and memory
path empty to each slice's pop of the new bucket. On ``+test=latency``::

    FIGURE update_latency_local_list 4
    FIGURE update_latency_local_rescan 4
    FIGURE update_latency_remote_list 9
    FIGURE update_latency_remote_rescan 9
    FIGURE advance_latency_list 7
    FIGURE advance_latency_rescan 7

These are the specification's cycles 4 (local), 9 and 7, within the 12-cycle
limit. The other eleven tests give the same worst cases. Each monitor fails
when its limit is driven below the measured value, for example::

    +update_latency_local_list_limit=3
    BENCH FAIL: slice 1 lane 0 local update of slice 1 vertex 3000 distance 34:
      left its lane in cycle 2157, accepted by the update unit 2157 took 4 cycles, more than 3
    +update_latency_remote_rescan_limit=8
    BENCH FAIL: slice 6 lane 0 remote update of slice 1 vertex 77 distance 41:
      left its lane in cycle 43333, crossbar input 43334, head 43335, granted 43335,
      slice pin 43338, accepted by the update unit 43338 took 9 cycles, more than 8
    +advance_latency_rescan_limit=6
    BENCH FAIL: slice 6 popped bucket 1 in cycle 43247, the tile went idle in cycle 43241
      took 7 cycles, more than 6

The other three fail the same way (local rescan at 3, remote list at 8,
advance list at 6). A first version that sorted remote updates by the mode
of the writing slice alone failed with ``monitor update_latency_remote_rescan
saw no event``, because the latency graph sends no remote update into the
rescanning slice. An update now counts for rescan mode when the slice that
sends or writes it rescans.

Three cases were added to ``model/gen_cases.py`` (``python3
model/gen_cases.py --check`` passes), each as one more run of an existing
test, so the bench keeps its twelve runs:

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Case
     - Test
     - What it catches
   * - ``passes``
     - ``overflow``
     - Slices 2 and 6 overflow their future lists in a heavy phase and
       rescan. Their bucket 4 pass meets words with one match outside bank
       0, slot 0, one of them behind a word with three matches. A wrong
       ``last`` flag hands out slot 0 of bank 0 as well, whose unreached
       vertex has no row burst, so the memory model fails (93). The last
       fill pass finds nothing, and an inverted ``fill_found`` opens bucket
       0x7FFFFFF (100).
   * - ``heads``
     - ``latency``
     - Every slice opens bucket 1 from its head register behind 64 later
       entries. The eight offset requests must be taken within 3 cycles of
       the first; without the head pop slice 5 comes 115 cycles late (101).
   * - ``requeue``
     - ``bist_conflict``
     - In every bank of every slice, four vertices are improved a second
       time from lane 0, from lane 1 and from the landing input after their
       first queue entries have left, so each freed entry still holds its
       vertex at each of the four queue positions. A match that ignores the
       valid bit drops the second update (105).

Before they were run as mutants, the new cases were tried on a scratch copy
of the RTL with each fault switchable by plusarg: the ``last`` flag forced
to 0 at each of its three assignments and ``fill_found`` inverted in slices 2
and 6, the head pop removed in each of the eight slices, and the stale match
for all 384 combinations of slice, bank, source and entry. Every one failed
the bench. The landing group of ``requeue`` first passed with the stale
match, because its relay opened bucket 1 from the head register and also
left its list, so its updates came twice; a decoy now opens the bucket.

Mutant results before and after (the draws are the tool's and did not
change). The slice's "before" run is the same command on a copy of the
commit before this work:

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - All modules
     - Control logic
   * - tile ``mut1`` (before)
     - 27 of 30 (bar 26)
     - 15 of 20 (bar 14), survivors 93, 100, 101, 104, 105
   * - tile ``final`` (after)
     - 27 of 30
     - 19 of 20, survivor 104
   * - slice ``slice_before``
     - 28 of 30, 13 set aside
     - 18 of 20, survivors 93 (a stale match of the same kind, in bank 0
       of the slice) and 107
   * - slice ``final_slice``
     - 28 of 30, 13 set aside
     - 19 of 20, survivor 107

93 and 100 are now caught by ``test=overflow``, 101 by ``test=latency`` and
105 by ``test=bist_conflict``. 104 (``sssp_bucket_scan.sv:281``,
``level2_valid`` in slice 2 ignoring ``clear``) differs only when ``CLEAR``
reaches the slice while its fill tree holds a word. A fill pass runs only in
a heavy phase and keeps the slice from reporting idle until it ends, and
``CLEAR`` is sent only by a run start, which the bucket control takes only
in its idle state, reached when a quiet tile has ended the previous run. A core reset clears the tree with its
synchronous reset. No test can reach it without a design change. A probe in
the scratch copy saw no such cycle in any of the twelve runs.

Slice survivor 107 (``sssp_update.sv:106``, ``!join_12`` stuck at 1 in the
landing input's lead flag) was not part of this work and is not answered
yet.

The added runs take the bench from 385,795 to 448,082 core cycles. The
``bench`` checks report 33.7 s (``final``) and 32.1 s (``final_slice``) of
processor time for the twelve runs, under the 40 s that the bench may take,
against 25.6 s for the unchanged bench in ``slice_before`` on the same
afternoon. The three new runs cost about 4.5 s: ``requeue`` 2.2 s, mostly its
384 distance reads over the ring, ``passes`` 1.7 s and ``heads`` 0.6 s. The
runs of this work were:

.. code-block:: text

    signoff run signoff/tile.toml --only mutants -j 4 --out <folder>                         # mut1
    signoff run signoff/tile.toml --only lock,design,bench,mutants -j 4 --out <folder>       # final
    signoff run signoff/slice.toml --only lock,design,bench,mutants -j 4 --out <folder>      # final_slice
    signoff run signoff/slice.toml --only lock,design,bench,mutants -j 4 --out <folder>      # slice_before, on a copy
    build/latency/bench +test=latency +period_ns=1.111                                       # monitors

Lane 0 and the landing input on one vertex
------------------------------------------

The update unit groups its three sources (relax lanes 0 and 1, and the
landing input for updates from other slices) by vertex and marks the one with
the least distance of each group. The relax queue takes only the marked
source's distance. A one-line fault in ``sssp_update.sv`` (line 120) passed
every check that CI runs, at the tile and at the slice. It builds the landing
input's flag from ``source_order[0]`` (lane 0 against lane 1) in place of
``source_order[1]`` (lane 0 against the landing input)::

    assign source_least[2] = source_accept[2] && (!join_02 || !source_order[0]) && (!join_12 || !source_order[2]);

It matters only when lane 0 and the landing input carry the same vertex in
the same cycle and both are accepted (``join_02``), and lane 1's distance,
which is driven even when lane 1 is idle, orders against lane 0's otherwise
than the landing distance does. If the landing distance is below lane 0's and
lane 1's is not, no source of the group is marked. The queue then lowers no
entry for the group. A queued entry of the vertex keeps its distance, and a
new entry keeps the distance of the slot's last occupant, which the bank
writes and appends if it is below the stored one. If lane 1 is below lane 0
and the landing distance is not, both are marked and the entry takes the OR
of the two distances. In the failing run below, ERROR and the counters
passed their checks, and only a distance read back showed the fault.

A probe in a scratch copy counted the ``join_02`` cycles over the twelve runs.
There were four (``ports`` and both ``random`` tests), and in none did the two
flags differ. No case sent a lane 0 update and a landing update of one vertex
at the same time on purpose, and the landing group of ``requeue`` has
vertices of its own and comes a bucket after the lanes.

The new ``joins`` case is a third run of ``+test=bist_conflict``, after
``requeue``, so the bench keeps its twelve runs. Hubs in slices 2, 4 and 6
send four targets each on lane 0, 64 beats per target at distance 14, with a
heavy self-loop (distance 200) on lane 1. A relay in the next slice sends each
target one update through the crossbar (distances 1 to 4) about half-way
through the target's beats. A first version also had a pair in slices 0 and
1, but the hub in the source's own slice started about 40 cycles ahead of
the others and none of its relay's updates met its targets. With the probe
on the correct RTL, 11 of the 12 landing updates met a lane 0 update of their
target, 17 to 64 cycles into beats that took 64 to 91 cycles. The twelfth
came in a cycle without a lane 0 update. In each of the 11 the fault marks no
source.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Run
     - RTL and bench
     - Result
   * - ``bench-mutant-46-old``
     - fault, bench before ``joins``
     - 16 of 16 items pass
   * - ``bench-mutant-46``
     - fault, with ``joins``
     - 15 of 16, ``test=bist_conflict`` fails in ``joins`` after ``banks``
       and ``requeue`` pass
   * - ``bench-clean-46``
     - correct, with ``joins``
     - 16 of 16 pass, ``design`` 14 of 14
   * - ``bench-clean-46-slice``
     - correct, with ``joins``, slice configuration
     - 15 of 15 pass

The fault fails on the first target of slice 2 (local vertex 300), which
keeps lane 0's 14::

    BENCH FAIL: distance of vertex 8492 reads 0x0000000e, expected 0x00000001 (test bist_conflict, run joins, cycle 59765, time 66399000)

On the correct RTL::

    INFO run joins passed: 1315 cycles, 3258 relaxations (ideal 3252), peak 1719, crossbar 24, 19 distances

The case takes the bench from 473,996 to 477,893 core cycles. Layout jobs
were loading the machine, so the processor time of the twelve runs moved
with the load more than with the case:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Runs
     - Before
     - After
   * - ``bench-base-46`` and ``bench-clean-46``, at different times
     - 38.8 s
     - 46.9 s
   * - the same two benches, back to back
     - 44.1 s
     - 44.3 s
   * - ``bench-clean-46-slice``
     -
     - 37.3 s

The back-to-back pair is the fair comparison, and the case costs about
0.25 s. Under that load both benches are above the 40 s that the bench may
take. The ``mutants`` check was not repeated (the RTL and so the draw are
unchanged), nor were coverage and the latency monitors over the new run. The
runs were:

.. code-block:: text

    signoff run signoff/tile.toml --only bench -j 3 --out <folder>            # bench-base-46, on a copy before joins
    signoff run signoff/tile.toml --only bench -j 3 --out <folder>            # bench-mutant-46-old, that copy with the fault
    signoff run signoff/tile.toml --only bench -j 3 --out <folder>            # bench-mutant-46, a copy with joins and the fault
    signoff run signoff/tile.toml --only lock,design -j 3 --out <folder>      # on a copy with joins
    signoff run signoff/tile.toml --only bench -j 3 --out <folder>            # bench-clean-46, on that copy
    signoff run signoff/slice.toml --only bench -j 2 --out <folder>           # bench-clean-46-slice
