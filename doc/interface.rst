Soldotna-SSSP interface
=======================

This page gives every port and register of the tile (``sssp_tile``) and of
the slice partition (``sssp_slice``), with the outcome wherever two requests
meet on one address or resource. Behaviour is in the specification
(Soldotna-SSSP specification). All core-side signals are sampled on the rising
edge of ``clk``, ring-side signals on the rising edge of ``ring_clk``, and
every output is driven from a register unless the table says otherwise.

Tile ports
----------

================================  =====  ========  ======  ===============================================
Port                              Dir    Clock     Edge    Meaning
================================  =====  ========  ======  ===============================================
``clk``                           in               south   core clock, 1.111 ns
``rst_n``                         in               north   core reset, active low, asynchronous assert
``ring_clk``                      in               north   register ring clock, 10 ns
``ring_rst_n``                    in               north   ring reset, active low, asynchronous assert
``mem_req0_valid``                out    clk       south   pseudo-channel 0 request valid
``mem_req0_ready``                in     clk       south   pseudo-channel 0 takes the request
``mem_req0_addr[26:0]``           out    clk       south   burst address (byte address / 32)
``mem_req0_lane[2:0]``            out    clk       south   requesting slice, the response lane
``mem_req1_*``                    \      clk       south   the same for pseudo-channel 1
``mem_rsp_valid[7:0]``            in     clk       south   beat valid, one bit per lane
``mem_rsp_data[511:0]``           in     clk       south   lane ``k`` is bits ``64k+63`` to ``64k``
``term_busy``                     out    clk       north   a run is active
``term_done``                     out    clk       north   the last run ended; cleared by a start
``term_error``                    out    clk       north   a sticky error bit is set (``ERROR`` not zero)
``ring_in_valid``                 in     ring_clk  north   packet valid
``ring_in_hop[3:0]``              in     ring_clk  north   tiles still to pass; 0 is this tile
``ring_in_cmd[1:0]``              in     ring_clk  north   0 read, 1 write, 2 response ok, 3 response error
``ring_in_addr[15:0]``            in     ring_clk  north   register address
``ring_in_data[31:0]``            in     ring_clk  north   write data or read data
``ring_out_*``                    out    ring_clk  north   the same fields, to the next tile
``scan_en``                       in     clk       north   scan shift enable
``test_mode``                     in               north   test mode (bypasses SRAM read data)
``scan_in[135:0]``                in     clk       north   chains 0 to 127: slice ``k`` chains ``16k`` to ``16k+15``; 128 to 135: top
``scan_out[135:0]``               out    clk       north   the chains' outputs
================================  =====  ========  ======  ===============================================

A request transfers in a cycle in which ``mem_reqN_valid`` and
``mem_reqN_ready`` are both 1. The valid, address and lane hold until then.
Each lane returns exactly four beats for each request, in request order, with
no back-pressure, the last at most 192 cycles after the transfer.

Register ring
~~~~~~~~~~~~~

The chip controller issues one request at a time and waits for its response.
A request with ``hop`` zero is executed by this tile, which sends the response
(``cmd`` 2 or 3) with the same ``hop`` and ``addr``, read data in ``data``
(zero for a write). A packet with ``hop`` not zero leaves one ring cycle later
with ``hop`` decreased by one. A response passes unchanged. The tile's own
response leaves in the first cycle with no packet to pass.

=====================================  ==============================================
Case                                   Outcome
=====================================  ==============================================
request while one is in progress       error response at once, the first continues
any request while the core is in reset error response
register access to an unmapped address error response
write to a read-only register          error response, nothing changes
``CTRL.start`` during a run or BIST    error response, nothing starts
``CTRL.bist`` during a run or while    error response, nothing starts
the tile is not quiet
distance read during a run or BIST     error response
packet during ring reset, or within    dropped, no response
2 ring cycles after its release
=====================================  ==============================================

Register map
~~~~~~~~~~~~

Addresses are 16-bit word addresses. ``addr[15]`` set selects a distance, and
``addr[14:0]`` is the tile vertex. Otherwise ``addr[15:12]`` is 0 for the
top's registers, or 1 for a slice's, with ``addr[10:8]`` the slice.

==========  ===============  ====  =================================================
Address     Name             Acc   Fields
==========  ===============  ====  =================================================
0x0000      ``CTRL``         W     bit 0 ``start`` (run), bit 1 ``bist``
0x0001      ``STATUS``       R     bit 0 run active, 1 run done, 2 BIST active, 3 BIST done,
                                   4 BIST pass, 5 quiet, 6 light phase, 7 heavy phase
0x0002      ``SOURCE``       RW    bits 14:0 source tile vertex
0x0003      ``DELTA_LOG2``   RW    bits 4:0
0x0004      ``ROW_BASE``     RW    bits 31:5 byte address of the row-offset table
0x0005      ``EDGE_BASE``    RW    bits 31:5 byte address of the edge table
0x0006      ``BUCKET``       R     current bucket number
0x0007      ``ERROR``        R     sticky, OR of the slices' and the top's bits
0x0008      ``BIST_FAIL_LO`` R     fail bit of macros 0 to 31
0x0009      ``BIST_FAIL_HI`` R     fail bit of macros 32 to 63
0x000A      ``RELAX_TOTAL``  R     relaxations of the last or current run
0x000B      ``RELAX_PEAK``   R     relaxations in the busiest aligned 1,024-cycle window
0x000C      ``RUN_CYCLES``   R     core cycles from the start write to ``term_done``
0x000D      ``XBAR_TOTAL``   R     updates delivered by the crossbar outputs
0x1s00      ``S_STATUS``     R     slice ``s``: bit 0 idle, 1 rescan mode
0x1s01      ``S_ERROR``      RW    slice ``s``: bit 0 sum overflow, 1 destination range,
                                   2 orphan response beat
0x1s02      ``S_RELAX``      R     slice ``s``: relaxations since ``CLEAR``
0x1s03      ``S_DROPS``      R     slice ``s``: appends dropped since ``CLEAR``
0x8000 +    distance         R     distance of tile vertex ``V``
``V``
==========  ===============  ====  =================================================

Macro ``m`` of slice ``s`` is fail bit ``8s+m``: 0 to 3 the distance banks, 4
and 5 the lists L0 and L1, 6 the settled list L2, 7 the staging SRAM.
``ERROR`` bit 0 is sum overflow, bit 1 destination range and bit 2 an orphan
response beat, each the OR over the slices. A slice clears its bits at every
``CLEAR`` and on any write to its ``S_ERROR``, which is the one slice register
that takes a write.

Slice ports
-----------

================================  =====  =========================================================
Port                              Dir    Meaning
================================  =====  =========================================================
``clk``                           in     core clock
``rst_n``                         in     synchronous reset, active low, from a top register
``slice_id[2:0]``                 in     static slice number
``mem_req_valid``                 out    one burst request
``mem_req_addr[26:0]``            out    burst address
``mem_req_credit``                in     one request FIFO entry freed at the top
``mem_rsp_valid``                 in     beat valid
``mem_rsp_data[63:0]``            in     beat data
``xbar_out_valid``                out    remote update valid
``xbar_out_vertex[14:0]``         out    tile vertex
``xbar_out_distance[31:0]``       out    distance
``xbar_out_credit``               in     one crossbar input FIFO entry freed
``xbar_in_valid``                 in     update for this slice
``xbar_in_vertex[11:0]``          in     local vertex
``xbar_in_distance[31:0]``        in     distance
``xbar_in_credit``                out    one landing FIFO entry freed
``bucket_cmd_valid``              in     command strobe
``bucket_cmd[1:0]``               in     0 ``CLEAR``, 1 ``SOURCE``, 2 ``LIGHT``, 3 ``HEAVY``
``bucket_index[31:0]``            in     bucket number of ``LIGHT`` and ``HEAVY``
``bucket_source[11:0]``           in     local source vertex of ``SOURCE``
``bucket_delta_log2[4:0]``        in     static during a run
``bucket_row_base[26:0]``         in     static during a run
``bucket_edge_base[26:0]``        in     static during a run
``bucket_idle``                   out    nothing left to do in the current phase
``bucket_pending_valid``          out    the head register holds a pending bucket
``bucket_pending[31:0]``          out    the head register's bucket number
``bucket_relax[1:0]``             out    relaxations in this cycle, 0 to 2
``bucket_error[2:0]``             out    sticky error bits
``ring_in_valid``                 in     core-ring packet valid
``ring_in_cmd[1:0]``              in     0 read, 1 write, 2 response ok, 3 response error
``ring_in_addr[15:0]``            in     address
``ring_in_data[31:0]``            in     data
``ring_out_*``                    out    the same fields
``bist_enable``                   in     collars select BIST (two-cycle path)
``bist_valid``                    in     one March operation
``bist_write``                    in     1 write, 0 read and compare
``bist_addr[7:0]``                in     word address
``bist_invert``                   in     data is the inverted background
``bist_checker``                  in     checkerboard background, else solid
``bist_clear``                    in     clears the fail bits
``bist_fail[7:0]``                out    sticky fail bit per macro
``scan_en``                       in     scan shift enable
``test_mode``                     in     test mode
``scan_in[15:0]``                 in     chain inputs
``scan_out[15:0]``                out    chain outputs
================================  =====  =========================================================

Core ring
~~~~~~~~~

The core ring passes one packet at a time through the top and then slices 0
to 7. A slice node passes a packet on one cycle later unless it is a request
(``cmd`` 0 or 1) with ``addr[15:12]`` equal to 1 and ``addr[10:8]`` equal to
its ``slice_id``, or ``addr[15]`` set and ``addr[14:12]`` equal to its
``slice_id``. It then executes the request and sends the response in its place
when done, after a bounded number of cycles (a distance read waits for a free
bank cycle). A packet that returns to the top still as a request is answered
with an error response.

BIST data
~~~~~~~~~

The data written and expected by a collar is the background: all zeros for a
solid background, or for a checkerboard bit ``i`` equal to ``i[0] XOR
addr[0]``; each inverted when ``bist_invert`` is 1. A read operation's data is
compared two cycles after ``bist_valid``; a mismatch sets the macro's fail bit.
The staging SRAM's collar ignores operations with ``bist_addr[7]`` set.
