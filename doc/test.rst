Soldotna-SSSP test
==================

The tile is tested with full scan for its logic and a March C- BIST for its 64
SRAMs. Scan is added by the physical flow after synthesis, so the RTL has no
scan logic and ties ``scan_out`` low. The BIST sequencer in the top and one
collar per SRAM are RTL. Both use the ports ``scan_en``, ``test_mode``,
``scan_in[135:0]`` and ``scan_out[135:0]`` described in the interface
document (Soldotna-SSSP interface).

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` at 1.111 ns, ``ring_clk`` at 10 ns, asynchronous
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the BIST enable held at 1
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns from one tester source and in phase

In ``test_mode`` each SRAM wrapper returns its registered write data in place
of the macro's read data, so the logic behind an SRAM can be loaded and
observed through the chains while the macro is bypassed.

Scan chains
-----------

Scan replacement runs on the floorplanned database, ahead of the power grid
(``flow/scan/scan_replace.tcl``). Every ``DFFHQNx*`` flop becomes its
``SDFHx*`` twin, with SE on ``scan_en`` and SI tied to the flop's own QN until
the chains are stitched. The synchronizers of the top (``DFFASRHQNx1``,
asynchronous reset) have no scan twin and stay out of the chains, 12 flops in
all. ``flow/scan/scan_stitch.tcl`` stitches the chains after global placement:

* The slice has 16 chains, from ``scan_in[15:0]`` to ``scan_out[15:0]``. In the
  tile, slice ``k`` uses tile ports ``16k`` to ``16k+15``.
* The top has 8 chains, from ``scan_in[135:128]`` to ``scan_out[135:128]``.
* The flops of a level are cut into as many columns by x as there are chains,
  of equal count, so chain lengths differ by one flop at most. Each column is
  walked down its west half and back up its east half, so both ends of a chain
  stay near the north edge, where the scan pins are.
* SDFH has only a QN output, so every flop inverts. A value shifted in
  reaches a flop inverted if an odd number of flops stand ahead of it.
* Top chain 0 holds the ``ring_clk`` flops. It starts on the one ``clk`` flop
  nearest to them, so that no scan port meets a ``ring_clk`` flop, then takes
  the ``ring_clk`` flops of the ring head and a lockup latch
  (``scan_lockup_0``, DLLx1, transparent low, on ``ring_clk``), and then its
  other ``clk`` flops.

Every build writes its chain file to ``build/<block>/scan/chains.tsv``, one
line per chain element with the columns ``chain``, ``order``, ``instance`` and
``inverted``. Order 0 is the ``scan_in`` port and the last order the
``scan_out`` port, and ``inverted`` is 1 where the stored value is the
inverse of the bit shifted in. Tester patterns should be built from this file
and never from an earlier build's.

On the first placement of the trial netlist the slice's 11,071 flops formed
fifteen chains of 692 flops and one of 691. A gate-level shift of all 16
chains, simulated with iverilog on the ASAP7 cell models for 1,500 cycles,
returned every pattern bit with 0 mismatches. The top has not been placed
yet. The trial synthesis gives it 6,632 flops outside the synchronizers, so
its chains will hold about 830 flops each, and chain 0 will hold the 140
``ring_clk`` flops of the ring head.

Scan ports are timed in ``shift`` with 4 ns outside the tile and 5 ns outside
a slice (the tile's 4 ns and 1 ns of route across it).

SRAM BIST
---------

Sequence
~~~~~~~~

The sequencer (``sssp_bist_seq``) broadcasts one March operation a cycle to
the collars of all 64 SRAMs. It runs March C- twice, first with a solid
background and then with a checkerboard:

``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``

Each element covers addresses 0 to 255, so a background takes 2,560
operations and the test 5,120. The 128-word staging SRAM takes only the
operations with address bit 7 clear, writes through its write port and reads
through its read port.

The background is all zeros for the solid pass. For the checkerboard, bit
``i`` of word ``a`` is ``i[0] XOR a[0]``. ``w1`` and ``r1`` use the inverted
background.

Before the first operation every functional chip enable is held low for two
cycles and the BIST enable rises. After the last it is held low again for two
cycles and the enable falls. The timing from the command reaching the core
side is:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - +4
     - fail bits cleared
   * - +7
     - BIST enable at the slice pins
   * - +9
     - first operation
   * - +5,128
     - last operation
   * - +5,137
     - BIST enable falls
   * - +5,139
     - ``STATUS`` shows BIST done and pass

A run start is refused until 4 cycles after BIST is done.

Collars and fail bits
~~~~~~~~~~~~~~~~~~~~~

Each collar compares the raw macro output with the expected background two
cycles after the read operation and counts a read only while its registered
BIST enable is high. A mismatch sets its sticky fail bit, which reaches the
slice pins 5 cycles after the last operation. Macro ``m`` of slice ``s`` is
fail bit ``8s+m``:

.. list-table::
   :header-rows: 1
   :widths: 15 35 50

   * - ``m``
     - Macro
     - Instance in the slice
   * - 0 to 3
     - distance banks (256x128)
     - ``u_bank0`` to ``u_bank3``
   * - 4, 5
     - lists L0 and L1 (256x64)
     - ``u_list0``, ``u_list1``
   * - 6
     - settled list L2 (256x64)
     - ``u_list2``
   * - 7
     - staging SRAM (128x64 register file)
     - ``u_stage``

Bits 0 to 31 are read in ``BIST_FAIL_LO`` and bits 32 to 63 in
``BIST_FAIL_HI``. For example, a fault in bank 2 of slice 3 sets bit 26 of
``BIST_FAIL_LO``.

Running BIST over the ring
~~~~~~~~~~~~~~~~~~~~~~~~~~

1. Read ``STATUS`` and check that no run is active (bit 0) and the tile is
   quiet (bit 5). A BIST start is refused otherwise.
2. Write 0x2 to ``CTRL``. An error response means the start was refused.
3. Poll ``STATUS`` until bit 3 (BIST done) is 1. From the ring port this took
   5,239 core cycles in the testbench.
4. Bit 4 of ``STATUS`` is the pass bit. On a fail, read ``BIST_FAIL_LO`` and
   ``BIST_FAIL_HI`` to find the macros.

BIST leaves March data in every SRAM, so the next run relies on its own
``CLEAR``, as always.

Collar cost on the functional paths
-----------------------------------

The collar adds exactly one 2:1 mux to each SRAM's read data, the test bypass
controlled by ``test_mode``. On the input side the BIST select sits ahead of
the wrapper's input register, so it costs nothing on the paths into the SRAM
pins. It only lengthens the path into the wrapper register, which starts from
the unit's logic and has the whole cycle.

We measured the bypass on the first placed slice (``build/slice/3_place.odb``)
with OpenSTA in OpenROAD, at SS with the ``func`` constraints, placement
parasitics and ideal clocks. Synthesis maps the mux to one OA21x2 per bit. The
512 cells on the distance bank read data (found as the cells driven by
``u_bank*/u_macro`` ``rd_out``) give:

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - Figure
     - ps
   * - bypass cell delay, lowest
     - 28.6
   * - bypass cell delay, median
     - 48.0
   * - bypass cell delay, mean
     - 49.3
   * - bypass cell delay, highest
     - 74.8
   * - worst slack of any path through them
     - +35.3

The worst path runs from ``u_bank2/u_macro`` through the compare of the
update pipeline to ``u_update/bank[2].pipeline.queue.room_reg``. The macro's
read data arrives 239.8 ps after the clock in this view, which includes the
10% derate on the typical-only SRAM model. The list and staging read paths
were not measured, and the figures must be repeated on the routed slice.
