Soldotna-SSSP interface
=======================

The tile (``sssp_tile``) talks to the HBM controller on its south edge and to
the chip controller and the register ring on its north edge. Inside, eight
slice partitions (``sssp_slice``) meet the top through the ports listed here.
Behaviour is in the specification (Soldotna-SSSP specification). All core-side
signals are sampled on the rising edge of ``clk`` and ring-side signals on the
rising edge of ``ring_clk``. Every output is driven from a register.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 28 7 10 8 47

   * - Port
     - Dir
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     -
     - south
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     -
     - north
     - core reset, active low, asynchronous assert
   * - ``ring_clk``
     - in
     -
     - north
     - register ring clock, 10 ns
   * - ``ring_rst_n``
     - in
     -
     - north
     - ring reset, active low, asynchronous assert
   * - ``mem_req0_valid``
     - out
     - clk
     - south
     - pseudo-channel 0 request valid
   * - ``mem_req0_ready``
     - in
     - clk
     - south
     - pseudo-channel 0 takes the request
   * - ``mem_req0_addr[26:0]``
     - out
     - clk
     - south
     - burst address (byte address / 32)
   * - ``mem_req0_lane[2:0]``
     - out
     - clk
     - south
     - requesting slice, the response lane
   * - ``mem_req1_*``
     -
     - clk
     - south
     - the same four signals for pseudo-channel 1
   * - ``mem_rsp_valid[7:0]``
     - in
     - clk
     - south
     - beat valid, one bit per lane
   * - ``mem_rsp_data[511:0]``
     - in
     - clk
     - south
     - lane ``k`` is bits ``64k+63`` to ``64k``
   * - ``term_busy``
     - out
     - clk
     - north
     - a run is active
   * - ``term_done``
     - out
     - clk
     - north
     - the last run ended, cleared by a start
   * - ``term_error``
     - out
     - clk
     - north
     - ``ERROR`` is not zero
   * - ``ring_in_valid``
     - in
     - ring_clk
     - north
     - packet valid
   * - ``ring_in_hop[3:0]``
     - in
     - ring_clk
     - north
     - tiles still to pass, 0 is this tile
   * - ``ring_in_cmd[1:0]``
     - in
     - ring_clk
     - north
     - 0 read, 1 write, 2 response ok, 3 response error
   * - ``ring_in_addr[15:0]``
     - in
     - ring_clk
     - north
     - register address
   * - ``ring_in_data[31:0]``
     - in
     - ring_clk
     - north
     - write data or read data
   * - ``ring_out_valid``, ``ring_out_hop[3:0]``, ``ring_out_cmd[1:0]``,
       ``ring_out_addr[15:0]``, ``ring_out_data[31:0]``
     - out
     - ring_clk
     - north
     - the same fields, to the next tile
   * - ``scan_en``
     - in
     -
     - north
     - scan shift enable, static outside ``shift``
   * - ``test_mode``
     - in
     -
     - north
     - test mode, replaces SRAM read data by the registered write data
   * - ``scan_in[135:0]``
     - in
     - clk
     - north
     - chains 0 to 127 are slice ``k`` chains ``16k`` to ``16k+15``, 128 to
       135 are the top's
   * - ``scan_out[135:0]``
     - out
     - clk
     - north
     - the chains' outputs

A request transfers in a cycle in which ``mem_reqN_valid`` and
``mem_reqN_ready`` are both 1. The valid, address and lane hold until then.
Each lane returns exactly four beats for each request, in request order, with
no back-pressure, the last at most 192 cycles after the transfer. The beats
of one burst may have idle cycles between them, and the first may come in the
cycle after the transfer. The request valid falls at the first clock edge of
a core reset, even with a request pending. A request can still be taken at
the first clock edge after ``rst_n`` falls, and its beats are dropped. After
that edge no request leaves the tile until the reset ends. ``term_busy`` and
``term_done`` are both 0 after reset.

Register ring
-------------

The controller sends this tile one request at a time and waits for its
response. Packets for other tiles may pass meanwhile.
A request (``cmd`` 0 or 1) with ``hop`` zero is executed by this tile, which
sends the response (``cmd`` 2 or 3) with ``hop`` zero, the request's ``addr``,
and read data in ``data`` (zero for a write or an error). A request with
``hop`` not zero leaves one ring cycle later with ``hop`` decreased by one. A
response passes unchanged whatever its ``hop``. The tile's own response leaves
in the first ring cycle with no packet to pass.

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses. ``addr[15]`` set selects a distance, and
``addr[14:0]`` is the tile vertex. Otherwise ``addr[15:12]`` is 0 for the
top's registers and 1 for a slice's, with ``addr[10:8]`` the slice ``s``. Every
register is 32 bits, and bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 7 12 53

   * - Address
     - Name
     - Acc
     - Reset
     - Fields
   * - 0x0000
     - ``CTRL``
     - W
     - 0
     - bit 0 ``start`` (run), bit 1 ``bist``. A write with both bits set is
       refused. A write with neither is accepted and does nothing. Reads
       return 0.
   * - 0x0001
     - ``STATUS``
     - R
     - 0x20
     - bit 0 run active, 1 run done, 2 BIST active, 3 BIST done, 4 BIST pass,
       5 quiet, 6 light phase, 7 heavy phase
   * - 0x0002
     - ``SOURCE``
     - RW
     - 0
     - bits 14:0 source tile vertex
   * - 0x0003
     - ``DELTA_LOG2``
     - RW
     - 0
     - bits 4:0
   * - 0x0004
     - ``ROW_BASE``
     - RW
     - 0
     - bits 31:5 byte address of the row-offset table
   * - 0x0005
     - ``EDGE_BASE``
     - RW
     - 0
     - bits 31:5 byte address of the edge table
   * - 0x0006
     - ``BUCKET``
     - R
     - 0
     - number of the current bucket, or of the last bucket after a run
   * - 0x0007
     - ``ERROR``
     - R
     - 0
     - bit 0 sum overflow, 1 destination range, 2 orphan response beat, each
       the OR over the slices' ``S_ERROR``
   * - 0x0008
     - ``BIST_FAIL_LO``
     - R
     - 0
     - fail bits of macros 0 to 31
   * - 0x0009
     - ``BIST_FAIL_HI``
     - R
     - 0
     - fail bits of macros 32 to 63
   * - 0x000A
     - ``RELAX_TOTAL``
     - R
     - 0
     - relaxations of the last or current run
   * - 0x000B
     - ``RELAX_PEAK``
     - R
     - 0
     - relaxations in the busiest aligned 1,024-cycle window of the run
   * - 0x000C
     - ``RUN_CYCLES``
     - R
     - 0
     - core cycles from the start write to the first cycle of ``term_done``,
       one more than the cycles in which ``term_busy`` is 1
   * - 0x000D
     - ``XBAR_TOTAL``
     - R
     - 0
     - updates delivered by the crossbar outputs in the run, a merged group
       counting once
   * - 0x1s00
     - ``S_STATUS``
     - R
     - 0x1
     - bit 0 idle, bit 1 rescan mode
   * - 0x1s01
     - ``S_ERROR``
     - RW
     - 0
     - bit 0 sum overflow, 1 destination range, 2 orphan response beat, all
       sticky. Any write clears all three, whatever its data.
   * - 0x1s02
     - ``S_RELAX``
     - R
     - 0
     - relaxations since ``CLEAR``
   * - 0x1s03
     - ``S_DROPS``
     - R
     - 0
     - refused list entries since ``CLEAR`` (appends, moves and L2 pushes)
   * - 0x8000 + ``V``
     - distance
     - R
     - kept
     - distance of tile vertex ``V``

Field rules:

* ``SOURCE``, ``DELTA_LOG2``, ``ROW_BASE`` and ``EDGE_BASE`` take a write at
  any time, also during a run. The slices use the copy taken at the start.
  Write bits outside the fields are ignored.
* ``STATUS.quiet`` is 0 for a few cycles after reset, then 1 while the tile is
  idle, so ``STATUS`` reads 0x20 once the tile has settled. ``S_STATUS`` reads
  0x1 in the same way. Run done and BIST done stay set until the next start of the same
  kind. BIST pass is valid while BIST done is 1.
* ``ERROR`` and ``term_error`` follow the slices' bits one cycle late. The
  slices clear their bits at every ``CLEAR`` (the start of a run) and on a
  write to their ``S_ERROR``.
* ``S_STATUS.idle`` lags the slice's idle flag by one cycle.
* ``RELAX_TOTAL``, ``RELAX_PEAK``, ``RUN_CYCLES`` and ``XBAR_TOTAL`` are
  cleared by a run start and hold their values after the run.
* Macro ``m`` of slice ``s`` is fail bit ``8s+m`` of the 64 bits formed by
  ``BIST_FAIL_HI`` and ``BIST_FAIL_LO``. Macros 0 to 3 are the distance
  banks, 4 and 5 the lists L0 and L1, 6 the settled list L2 and 7 the staging
  SRAM.
* Distances keep their values through a core reset, because the SRAMs are not
  cleared. A run's ``CLEAR`` sets them to ``0xFFFFFFFF``.

Ring access outcomes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - request that arrives before the previous response has left
     - error response at once, the first continues
   * - any request while the core is in reset
     - error response. A request that the core has not answered when the
       reset asserts is answered with an error, and one it has already
       answered keeps its answer. A request sampled at the first three
       ``ring_clk`` edges after ``rst_n`` rises may be answered with an
       error, and from the fourth edge on every request is served.
   * - top address 0x000E to 0x0FFF, or ``addr[15:12]`` from 2 to 7
     - error response
   * - slice address 0x1s04 to 0x1sFF, or 0x1800 to 0x1FFF
     - error response from the slice named by ``addr[10:8]``
   * - write to a read-only register, or a distance write
     - error response, nothing changes
   * - ``CTRL.start`` during a run or BIST, or within 4 cycles after BIST
     - error response, nothing starts
   * - ``CTRL.bist`` during a run or BIST, or while the tile is not quiet
     - error response, nothing starts
   * - distance read during a run or BIST
     - error response
   * - slice register read during a run or BIST
     - served, with the live value
   * - packet during ring reset, or sampled at the first two ``ring_clk``
       edges after ``ring_rst_n`` rises
     - dropped, no response. From the third edge on packets are served.

Slice ports
-----------

Every input except ``clk``, ``scan_en``, ``test_mode`` and ``scan_in`` is
registered at the slice pin, and every output comes from a register next to
the pin. The reset is registered at the pin and then copied once per unit.

.. list-table::
   :header-rows: 1
   :widths: 30 7 63

   * - Port
     - Dir
     - Meaning
   * - ``clk``
     - in
     - core clock
   * - ``rst_n``
     - in
     - synchronous reset, active low, from a top register next to the slice
   * - ``slice_id[2:0]``
     - in
     - static slice number
   * - ``mem_req_valid``
     - out
     - one burst request
   * - ``mem_req_addr[26:0]``
     - out
     - burst address
   * - ``mem_req_credit``
     - in
     - one request FIFO entry freed at the top (4 credits after reset)
   * - ``mem_rsp_valid``
     - in
     - beat valid
   * - ``mem_rsp_data[63:0]``
     - in
     - beat data
   * - ``xbar_out_valid``
     - out
     - remote update valid
   * - ``xbar_out_vertex[14:0]``
     - out
     - tile vertex
   * - ``xbar_out_distance[31:0]``
     - out
     - distance
   * - ``xbar_out_credit``
     - in
     - one crossbar input entry freed (6 credits after reset)
   * - ``xbar_in_valid``
     - in
     - update for this slice
   * - ``xbar_in_vertex[11:0]``
     - in
     - local vertex
   * - ``xbar_in_distance[31:0]``
     - in
     - distance
   * - ``xbar_in_credit``
     - out
     - one landing FIFO entry freed (the crossbar starts with 8)
   * - ``bucket_cmd_valid``
     - in
     - command strobe
   * - ``bucket_cmd[1:0]``
     - in
     - 0 ``CLEAR``, 1 ``SOURCE``, 2 ``LIGHT``, 3 ``HEAVY``
   * - ``bucket_index[31:0]``
     - in
     - bucket number of ``LIGHT`` and ``HEAVY``
   * - ``bucket_source[11:0]``
     - in
     - local source vertex of ``SOURCE``
   * - ``bucket_delta_log2[4:0]``
     - in
     - static during a run
   * - ``bucket_row_base[26:0]``
     - in
     - static during a run
   * - ``bucket_edge_base[26:0]``
     - in
     - static during a run
   * - ``bucket_idle``
     - out
     - nothing left to do in the current phase. It covers a command from
       the second clock edge after ``bucket_cmd_valid`` is sampled.
   * - ``bucket_pending_valid``
     - out
     - the head register holds a pending bucket
   * - ``bucket_pending[31:0]``
     - out
     - the head register's bucket number
   * - ``bucket_relax[1:0]``
     - out
     - relaxations in this cycle, 0 to 2
   * - ``bucket_error[2:0]``
     - out
     - sticky error bits, as ``S_ERROR``
   * - ``ring_in_valid``
     - in
     - core-ring packet valid
   * - ``ring_in_cmd[1:0]``
     - in
     - 0 read, 1 write, 2 response ok, 3 response error
   * - ``ring_in_addr[15:0]``
     - in
     - address
   * - ``ring_in_data[31:0]``
     - in
     - data
   * - ``ring_out_valid``, ``ring_out_cmd[1:0]``, ``ring_out_addr[15:0]``,
       ``ring_out_data[31:0]``
     - out
     - the same fields, to the next slice
   * - ``bist_enable``
     - in
     - collars select BIST (two-cycle path from its pin register)
   * - ``bist_valid``
     - in
     - one March operation
   * - ``bist_write``
     - in
     - 1 write, 0 read and compare
   * - ``bist_addr[7:0]``
     - in
     - word address
   * - ``bist_invert``
     - in
     - data is the inverted background
   * - ``bist_checker``
     - in
     - checkerboard background, else solid
   * - ``bist_clear``
     - in
     - clears the fail bits
   * - ``bist_fail[7:0]``
     - out
     - sticky fail bit per macro
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``test_mode``
     - in
     - test mode, straight to the SRAM bypass muxes
   * - ``scan_in[15:0]``
     - in
     - chain inputs
   * - ``scan_out[15:0]``
     - out
     - chain outputs

Every output of the slice is 0 after reset. Both credit outputs and the idle
flag pass through one register each.

Core ring
~~~~~~~~~

The core ring passes one packet at a time through the top and then slices 0
to 7. A slice node passes a packet on 2 cycles after it enters the slice,
unless it is a request (``cmd`` 0 or 1) with ``addr[15:12]`` equal to 1 and
``addr[10:8]`` equal to its ``slice_id``, or ``addr[15]`` set and
``addr[14:12]`` equal to its ``slice_id``. It then executes the request and
sends the response in its place. A register access sends its response 3
cycles after the request enters the slice, one more than a passing packet,
and a distance read waits for a free cycle of its bank behind the bucket unit's
reads. A packet that returns to the top still as a request is answered with an
error response.

BIST data
~~~~~~~~~

The data written and expected by a collar is the background: all zeros for a
solid background, or for a checkerboard bit ``i`` equal to ``i[0] XOR
addr[0]``. Each is inverted when ``bist_invert`` is 1. A read operation's data
is compared two cycles after the collar sees ``bist_valid``, on the raw macro
output, and a mismatch sets the macro's fail bit. A collar compares only while
its registered enable is high. The staging SRAM's collar ignores operations
with ``bist_addr[7]`` set. The fail bit reaches the slice pins 5 cycles after
the last operation.

Meeting requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - two updates to one vertex in one cycle in a slice (lanes and landing
       input)
     - merged by minimum into one relax queue entry, ties to the lower source.
       If the vertex is already queued, that entry is lowered instead.
   * - two updates to one 128-bit word in flight
     - both take effect. No read is issued in a write cycle, and a read issued
       just before a write to its word compares with the last-write register.
   * - a pop read and an update on one bank
     - the update goes first. The pop read waits until the bank's queue and
       compare stage are empty, and returns the distance as of the last write
       driven before it.
   * - a pop read and a scan read
     - the pop read goes first. A scan read needs all four banks free.
   * - a ring distance read and a pop read
     - the pop read goes first.
   * - an append to a full list
     - dropped and counted in ``S_DROPS``. The slice enters rescan mode until
       the next ``CLEAR``, and the head register still sees the append.
   * - the source update and a landing update
     - the source goes first, the landing FIFO waits.
   * - two lanes with a remote update each
     - lane 0 takes the crossbar port, lane 1 and the next beat wait a cycle.
   * - two slices requesting one pseudo-channel
     - the first after the last granted slice in the order 0, 1, 4, 5 (or 2,
       3, 6, 7) goes. The other waits in its 4-entry request FIFO.
   * - two crossbar inputs with the same vertex
     - merged by minimum into one delivered update and both consumed in the
       same cycle. ``XBAR_TOTAL`` counts one.
   * - two crossbar inputs to one output with different vertices
     - round robin, starting after the last granted input. The other waits.
   * - a register write during a run
     - ``SOURCE``, ``DELTA_LOG2``, ``ROW_BASE`` and ``EDGE_BASE`` are written
       and used by the next run

Ring accesses that meet a run, BIST or a reset are in the ring access outcomes
above.
