Soldotna-SSSP integration notes
===============================

The tile is a hard macro of 814.32 x 407.16 um (with the current slice
outline) that sits between the HBM controller on its south edge and the chip
controller on its north edge. It runs on two clocks, ``clk`` at 1.111 ns and
``ring_clk`` at 10 ns, and joins the chip's register ring for every register
access. The ports are listed in the interface document (Soldotna-SSSP
interface) and the test ports are explained in the test document
(Soldotna-SSSP test).

Port budgets
------------

The budgets below are the external delays that the tile's constraints
(``constraints/tile_*.sdc``) and sign-off limits (``signoff/tile.limits.toml``)
assume, against the mean clock arrival at the tile. Every input is driven by a
BUFx4 and every output loaded with 10 fF in the tile's timing.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 14 30

   * - Ports
     - Clock
     - Input max (ps)
     - Output max (ps)
     - Modes
   * - ``mem_req*_ready``, ``mem_rsp_*``
     - clk
     - 450
     -
     - ``func``, ``bist``, ``shift``
   * - ``mem_req*_valid``, ``mem_req*_addr``, ``mem_req*_lane``
     - clk
     -
     - 500
     - ``func``, ``bist``, ``shift``
   * - ``term_*``
     - clk
     -
     - 610
     - ``func``, ``bist``, ``shift``
   * - ``ring_in_*``, ``ring_out_*``
     - ring_clk
     - 4,000
     - 4,000
     - all
   * - ``scan_in*``, ``scan_out*``
     - clk
     - 4,000
     - 4,000
     - ``shift``
   * - ``rst_n``, ``ring_rst_n``
     -
     - 1,111 max delay to the synchronizers
     -
     - all

Every minimum delay is 0. The scan ports are false paths in ``func`` and
``bist``, where ``scan_en`` and ``test_mode`` are 0.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Signal
     - Requirement
   * - ``clk``
     - 1.111 ns in ``func`` and ``bist``, 10 ns in ``shift``. Uncertainty 33 ps
       for setup and 8 ps for hold, with a 5% on-chip derate.
   * - ``ring_clk``
     - 10 ns in every mode. Asynchronous to ``clk`` in ``func`` and ``bist``.
       In ``shift`` it must come from the same tester source as ``clk`` and in
       phase, because top scan chain 0 crosses from ``ring_clk`` to ``clk``
       flops.
   * - ``rst_n``
     - Active low, asserted asynchronously, at least 256 ``clk`` cycles. The
       release is synchronized inside. SRAM contents survive it.
   * - ``ring_rst_n``
     - Active low, asserted asynchronously, at least 4 ``ring_clk`` cycles.
       Packets in the first 2 ring cycles after release are dropped.

The 256-cycle core reset covers the HBM controller's longest round trip of
192 cycles, so the controller must not hold a beat for an old request longer
than that. No request leaves the tile during a core reset, and the request
valid falls at the first clock edge of the reset.

Clock insertion from the tile's ``clk`` pin is planned at 520 ps nominal (240
ps to the slice pins and 280 ps inside a slice), 546 ps with the derate,
within the 590 ps the chip allows. The skew budget is 100 ps.

Register ring
-------------

The tile is one stop on the chip's register ring. A packet carries ``hop``,
``cmd``, ``addr`` and ``data``. A request with ``hop`` zero is for this tile.
Any other request leaves one ring cycle later with ``hop`` decreased by one,
and responses pass unchanged. The tile answers its own request with a response
(``cmd`` 2 for ok, 3 for error) in the first ring cycle with no packet to
pass. The controller must wait for each response before it sends the next
request to this tile, because a second request is answered with an error at
once. While the core is in reset every request is answered with an error.

A run is started by writing ``SOURCE``, ``DELTA_LOG2``, ``ROW_BASE`` and
``EDGE_BASE``, then 0x1 to ``CTRL``. Its end is seen on ``term_done`` or in
``STATUS``, and the distances are read back at ``0x8000`` plus the vertex.

Floorplan
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - outline
     - 2:1, 814.32 x 407.16 um with the slice die of the trial netlist
       (191.808 x 181.710 um). The outline follows the slice, so it changes
       with the final netlist.
   * - south edge
     - ``clk`` at the centre. HBM response lanes ``k`` and ``k+4`` under
       slice column ``k``, pseudo-channel 0's request port under column 1 and
       pseudo-channel 1's under column 2.
   * - north edge
     - scan chains of slices ``k`` and ``k+4`` over column ``k``. Resets,
       ``ring_clk``, the ring ports, ``term_*``, ``scan_en``, ``test_mode``
       and the top's chains over the middle channel.
   * - pins
     - all on M5, 0.024 x 0.288 um, on the M5 track grid
   * - routing
     - signals on M2 to M7, the slices use M1 to M6 and are crossed on M7
       only

Slices 0 to 3 stand in R0 above the south strip and slices 4 to 7 in MX below
the north strip, with the 30.24 um band of top logic between the two rows.

Power
-----

The tile grid runs M1 and M2 rails, M5 and M6 straps at 5.4 um, M7 straps at
10.8 um, M8 straps 1.6 um wide at a 20 um pitch and M9 straps 1.6 um wide at a
40 um pitch for each net. The chip's bumps must stand on a 40 um pitch for
each rail, over the M9 straps of their net, with the VDD and VSS bumps
alternating along the straps. The tile's M7 straps drop onto the slices' M6
supply pins. The band's M7 VDD straps end 0.57 um under the north slices'
edge (the ECO's patch cuts them back by 0.5 um, with via arrays of 10 rows
to the M8 strap along that edge), so that a signal can step from M7 to M6
beside them. The IR-drop limit is 3% of the supply, 0.5% inside a slice and
2.5% in the tile grid.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Make target or source
     - State today
   * - netlist
     - ``synth-slice``, ``synth-tile`` (``build/<block>/synth/synth.v``)
     - built for both levels, without scan
   * - placed database
     - ``place-slice``, ``place-tile`` (``build/<block>/3_place.odb``)
     - slice placed, tile not yet
   * - scan chain file
     - written by ``place-*`` (``build/<block>/scan/chains.tsv``)
     - slice only
   * - slice LEF and Liberty (SS, TT, FF)
     - ``abstract-slice`` (``build/slice/abstract/``)
     - target exists, not yet built
   * - SDC
     - ``constraints/tile_func.sdc``, ``tile_shift.sdc``, ``tile_bist.sdc``
     - written for every mode
   * - tile LEF and Liberty
     - still to come
     - no target yet
   * - routed database, GDS, SPEF
     - still to come
     - no target yet

Slice partition budgets
-----------------------

All eight slices are one hardened block with one set of budgets. Every
functional port of the slice is registered at its pin and again in a transport
register of the top, so the top may spend 850 ps outside the slice on any
functional port, with a minimum of 0. The reset port gets 300 ps and the scan
ports 5 ns in ``shift``. The derivation is in the specification (Slice
partition budgets).
