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

Mutants at the tile (``signoff run signoff/tile.toml --only mutants``): 22 of
30 drawn over all modules were caught (73%, the bar is 85%). The control-logic
draw passed. The survivors:

.. list-table::
   :header-rows: 1

   * - Place
     - Change
   * - ``sssp_update_queue.sv:138``
     - same-cycle merge group pick stuck at 0
   * - ``sssp_bucket_scan.sv:98``
     - bit 2 of the in-flight count's reset value stuck at 0
   * - ``sssp_sram_256x64.sv:55``
     - list 0 chip-enable register loses its reset
   * - ``sssp_update_bank.sv:167``
     - bit 79 of the last-write register's reset value stuck at 1
   * - ``sssp_ring_head.sv:107``
     - ring request write flag inverted
   * - ``sssp_sync.sv:14``
     - the request synchronizer's first stage loses its reset
   * - ``sssp_bucket_scan.sv:97``
     - scan return word bit 4 stuck at 1
   * - ``sssp_bucket_scan.sv:204``
     - bit 240 of the scan store stuck at 1

Each needs a better test (same-vertex updates from both lanes and the landing
input in one cycle, rescan passes that depend on the upper banks, read-back of
every ring write, resets placed so a reset value is used). The item stays in
``signoff/pending`` until the bench catches them.
