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

Control survivors 93, 100, 101, 104 and 105 remain (rescan in slice 2 and a
queue match that ignores the valid bit); the draw passes with them, and they
are listed as weaknesses in the verification notes.

The twelve runs now simulate 385,795 core cycles, 34 to 38 s together on this
machine under load, close to the 40 s that the bench may take.
