Soldotna-SSSP specification
===========================

Soldotna-SSSP is the single-source shortest-path tile of our graph
accelerator. It computes shortest distances over a directed graph with 8-bit
edge weights by delta-stepping, and it is built in ASAP7 at 900 MHz as eight
copies of one hardened slice partition (``sssp_slice``) around a top level
(``sssp_tile``). Each slice owns 4,096 vertices and eight SRAMs, so the tile
holds 32,768 vertices and 64 SRAMs. The tile sits on a pair of HBM3
pseudo-channels that return 512 bits of edges per cycle, 64 bits to each
slice, and that rate sets the 1.111 ns core clock.

The ports and registers are listed in the interface document (Soldotna-SSSP
interface). This document gives the behaviour, the pipeline, the sizes and the
margins, and it is the reference for the testbench and for the functional model
in ``model/``.

Levels, clocks and modes
------------------------

=================  ========================  ==================================================
Item               Name                      Notes
=================  ========================  ==================================================
slice level        ``slice`` (``sssp_slice``) hardened partition, eight instances
tile level         ``tile`` (``sssp_tile``)   top logic and the eight slices
core clock         ``clk``                   1.111 ns in ``func`` and ``bist``, 10 ns in ``shift``
ring clock         ``ring_clk``              10 ns, asynchronous to ``clk`` in ``func`` and ``bist``
core reset         ``rst_n``                 active low, asynchronous assert, synchronized release
ring reset         ``ring_rst_n``            active low, asynchronous assert, synchronized release
sizing parameter   ``RELAX_QUEUE_DEPTH``     entries per distance-bank queue, 4 to 16
=================  ========================  ==================================================

The slices see only ``clk``. The top synchronizes ``rst_n`` with a two-stage
reset synchronizer and sends each slice a registered synchronous reset, so every
slice flop has a synchronous reset and a scan twin. Only the reset and
clock-crossing synchronizers of the top keep asynchronous resets.

In ``shift`` both clocks run at 10 ns from one tester source and in phase. In
``bist`` the core clock runs at speed and the BIST enable is held at 1.

Formats
-------

A tile vertex number has 15 bits. Bits 14 to 12 select the slice and bits 11
to 0 the local vertex. Local vertex ``v`` lives in distance bank ``v[1:0]``,
word ``v[9:2]``, slot ``v[11:10]`` (bits ``32*slot+31`` to ``32*slot`` of the
128-bit word).

Distances are 32-bit unsigned. ``0xFFFFFFFF`` means unreached. The bucket of a
distance ``d`` is ``d >> delta_log2``, where ``delta_log2`` is a register from
0 to 31, so delta is ``2**delta_log2``. An edge is light when its weight is
below delta and heavy otherwise.

The graph is held in HBM in compressed sparse row form:

* The row offset of tile vertex ``V`` is the 32-bit word at byte address
  ``ROW_BASE + 4*V``. The table has 32,769 words. The edges of ``V`` are edge
  words ``row[V]`` to ``row[V+1]-1``.
* Edge word ``i`` is at byte address ``EDGE_BASE + 4*i``. Bits 23 to 0 hold
  the destination vertex and bits 31 to 24 the weight. Destination bits 23 to
  15 must be zero.
* ``ROW_BASE`` and ``EDGE_BASE`` are 32-byte aligned byte addresses. Bits 4 to
  0 of the registers are ignored.

A memory request is one aligned 32-byte burst, given by its burst address (the
byte address shifted right by 5). It returns as 4 beats of 64 bits on the
requesting slice's response lane, beat ``b`` holding bytes ``8b`` to ``8b+7``
of the burst, little-endian, so bits 31 to 0 hold the word at the lower
address.

A run
-----

A run starts with a write of 1 to ``CTRL.start``. The top refuses it (error
response, nothing changes) while a run or BIST is active, or until 4 cycles
after BIST has ended.

1. **Clear.** The top broadcasts ``CLEAR``. Every slice writes
   ``0xFFFFFFFF`` to all 1,024 words of its four distance banks (256 cycles),
   empties its lists and its head register, invalidates its kept row-offset
   burst, leaves rescan mode and clears its relaxation counter. The top waits
   until the tile is quiet, so no update can meet a stale distance.
2. **Source.** The top sends ``SOURCE`` with the source's local vertex to the
   slice that owns it. That slice writes distance 0 and sets its head
   register to (source, bucket 0). The top waits for quiet.
3. **Light phase of bucket j.** The top broadcasts ``LIGHT`` with bucket
   number ``j`` (0 for the first). Each slice pops the vertices of bucket
   ``j``, fetches their edges and relaxes the light ones. Improved vertices of
   bucket ``j`` are appended to the current list and popped again in the same
   phase. When the tile is quiet the phase ends.
4. **Heavy phase.** The top broadcasts ``HEAVY``. Each slice drains its
   settled list and relaxes the heavy edges of those vertices. When the tile
   is quiet again, every slice's head register holds its lowest pending
   bucket.
5. **Advance.** The top takes the lowest pending bucket over all slices. If
   there is one it broadcasts ``LIGHT`` with it and goes to step 3, in the same
   cycle as the quiet decision (see the next-bucket latency below). If no slice
   has a pending bucket the run ends: ``term_done`` rises and ``term_busy``
   falls.

A vertex is settled in bucket ``j`` when it is popped with a distance in bucket
``j``. Distances only ever fall, and an update writes the bank only if it
improves the stored distance.

The tile is **quiet** when every slice reports idle, every crossbar credit is
home and no memory request is outstanding at the top. A slice's idle flag and
its credit returns pass through the same number of registers on their way to
the bucket control, so an update that is still on a wire keeps the tile from
being quiet. After each command the bucket control ignores the idle flags for
the 5 cycles that a command takes to come back as an idle flag.

Slice units
-----------

Bucket unit
~~~~~~~~~~~

Lists L0 and L1 hold 1,024 entries each in a 256x64 macro, four 16-bit entries
to a word. An entry holds a 12-bit local vertex (bits 11 to 0) and a 4-bit
bucket tag (bits 15 to 12, the low 4 bits of the bucket number). The two lists
swap roles at each ``LIGHT`` command whose bucket differs from the current
one: the current list holds bucket ``j`` and is drained, and the future list
takes every append whose bucket is above ``j``. L2, the settled list, takes
every vertex popped with a distance in bucket ``j`` during the light phase and
is drained in the heavy phase. Every list is a FIFO.

* **Append.** An update that improves a distance appends (vertex, bucket) to
  the current list if the bucket is ``j`` and to the future list if it is
  above. Appends never wait. An append that finds its list full is dropped,
  and the slice enters rescan mode.
* **Pop.** A popped entry gets its distance read (Slice internals gives the
  one case that skips it). If the distance is in bucket ``j`` the vertex is
  handed to the edge fetch unit with its distance and appended to L2. If it is
  in a higher bucket (a tag alias or a later bucket) it moves to the future
  list. If it is in a lower bucket it is stale and is dropped.
* **Head register.** It keeps the lowest bucket of every append and move to
  the future list since the last ``LIGHT``, dropped appends included, with the
  full 32-bit bucket number and the first vertex seen in that bucket with its
  distance. At a ``LIGHT`` command for
  bucket ``j`` whose number matches the head, the head vertex is the first
  pop, so the first pop after an advance takes a fixed number of cycles
  whatever the list order. The head is then emptied and tracks the new future
  appends. A head vertex that is also in the list is popped twice, which costs
  one fetch and changes no result.
* **Rescan mode.** Once a slice drops an append it stays in rescan mode until
  the next ``CLEAR``. In rescan mode a scan of all 4,096 distances (the same
  word of all four banks each cycle, 16 distances a cycle, 256 cycles when
  nothing matches) is a pop source beside the lists. In the light phase the
  scan pops every vertex whose distance is in bucket ``j``. A pass over bucket
  ``j`` repeats while any append to bucket ``j`` has been dropped since that
  pass began, and the slice reports idle only after a pass with no drop. In
  the heavy phase the scan pops every vertex in bucket ``j`` (in place of L2).
  After the heavy phase one more pass finds the lowest bucket above ``j`` over
  all reached vertices and loads the head register before the slice reports
  idle. No result depends on list capacity, only the run time does.

Edge fetch unit
~~~~~~~~~~~~~~~

For each popped vertex ``V`` with distance ``d`` and phase, the unit reads
``row[V]`` and ``row[V+1]`` and then the neighbor list.

* The unit keeps the last row-offset burst, which holds eight offsets. A
  vertex whose offsets are in the kept burst costs no offset request. A vertex
  with ``V % 8 == 7`` needs the next burst too. ``CLEAR`` invalidates the kept
  burst, so a run never uses offsets of an earlier graph.
* Edge bursts are issued from ``EDGE_BASE/32 + row[V]/8`` to
  ``EDGE_BASE/32 + (row[V+1]-1)/8``. Words outside ``row[V]`` to
  ``row[V+1]-1`` in the first and last burst are discarded. A vertex with no
  edges costs only its offsets.
* A request is issued only when the 128x64 staging SRAM has room for all four
  of its beats, because the memory response has no back-pressure. The SRAM
  holds 32 bursts, which covers a round trip of 128 cycles at full rate.
* A context queue of 4 entries in flops keeps the source distance, phase and
  edge range of each vertex in flight, so the offsets of the next vertex are
  fetched while the edges of the current one stream.
* The slice's request credit counter starts at 4, the depth of the top's
  request FIFO for the slice.

Relax lanes
~~~~~~~~~~~

Two lanes each take one edge a cycle from the staging SRAM, lane 0 the word at
the lower address of a beat and lane 1 the other. A lane adds the weight to
the source distance and passes the edge only if its weight class matches the
phase (light: weight below delta; heavy: weight at or above delta). Each
passed edge counts as one relaxation.

* A sum above ``0xFFFFFFFE`` is dropped and sets ``ERROR.sum_overflow``.
* A destination with any of bits 23 to 15 set is dropped and sets
  ``ERROR.dest_range``.
* A destination whose slice number equals the slice's own is a local update
  to the update unit. Otherwise it is a remote update to the crossbar port,
  which takes one update a cycle from the two lanes together. When both lanes
  hold a remote update, lane 1 waits a cycle and the staging read stalls.

Update unit
~~~~~~~~~~~

Updates arrive from both lanes and from the landing FIFO, up to three a
cycle, each carrying a local vertex and a distance. Each of the four banks has
a relax queue of ``RELAX_QUEUE_DEPTH`` entries.

* An update whose vertex is already in its bank's queue, or which meets
  another update to the same vertex in the same cycle, is merged by minimum in
  that cycle and takes no new entry.
* A source (lane or landing FIFO) stalls while the queue of the bank it needs
  has fewer than three free entries.
* Each bank runs read, compare and write on its single-port macro. The write
  happens only if the new distance is below the stored one, and then the
  vertex is appended to the bucket unit with its new bucket.
* A write stores the whole 128-bit word, so an update whose word is already
  between read and write takes the word from the pipeline, never from the
  SRAM. Two updates to one word in flight therefore both take effect.
* The bank port serves, in order of priority: the start-of-run clear and the
  source write, update writes, update reads, pop reads, then scan reads and
  ring distance reads. A pop read and an update to one vertex in the same cycle
  are ordered by this priority, and the pop sees the write's value if the write
  is issued first, or the old value if not. Either order gives the right
  result, because an improved vertex is appended again.

Collars, ring node and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM sits in a wrapper with its BIST collar. Every SRAM input is driven
straight from a register in the wrapper, and the collar's BIST select sits
ahead of that register. In ``test_mode`` the read data is replaced by the
registered write data (a scan-observable bypass). That mux is the only gate
that the collar adds to a functional path.

The slice ring node executes core-ring accesses addressed to its slice: its
status and error registers, its counters, and distance reads.

Top units
---------

Crossbar
~~~~~~~~

The crossbar has eight inputs and eight outputs of one update each (15-bit
vertex in, 12-bit vertex out, 32-bit distance). The output is
``vertex[14:12]``.

* Each output takes one update a cycle, picking among the input FIFO heads
  that target it by round robin, starting after the last input granted.
* Every other input head that holds the same vertex is merged into the granted
  update by minimum and consumed in the same cycle.
* Each input has a 6-entry FIFO, credited to the slice (``xbar_out_credit``),
  and each slice has an 8-entry landing FIFO credited to the crossbar
  (``xbar_in_credit``). No ready signal crosses the band in one cycle.
* Conflict-free traffic moves one update per slice per cycle. Under saturated
  uniform traffic head-of-line blocking holds the rate near 0.6 update per
  slice per cycle.

Memory paths
~~~~~~~~~~~~

Pseudo-channel 0 serves slices 0, 1, 4 and 5, and pseudo-channel 1 serves
slices 2, 3, 6 and 7. Each request port takes one burst a cycle, with a
round-robin arbiter over its four slices' request FIFOs (4 entries each,
credited). When two slices request one pseudo-channel in the same cycle, the
one after the last granted slice in the order 0, 1, 4, 5 (or 2, 3, 6, 7) goes
first. ``mem_reqN_lane`` names the requesting slice, and the controller returns
the beats on that response lane, in request order per lane, with no
back-pressure. Response lane ``k`` passes two register stages to slice ``k``.

The HBM controller returns the last beat of a burst at most 192 core cycles
after the request is accepted. A beat on a lane with no request outstanding is
dropped and sets ``ERROR.rsp_orphan`` in that slice.

Bucket control and termination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It holds the phase and bucket number, runs the start-of-run sequence, decides
quiet, takes the minimum pending bucket and drives ``term_busy``,
``term_done`` and ``term_error``.

BIST sequencer
~~~~~~~~~~~~~~

A write of 1 to ``CTRL.bist`` starts it. It is refused with an error response
unless no run is active and the tile is quiet. It clears the fail bits, holds
every SRAM chip enable low for two cycles, raises the BIST enable, runs March
C- on all 64 collars at once, holds the chip enables low for two cycles,
drops the enable and waits two more cycles. March C- runs once with a solid
background and once with a checkerboard:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, over
addresses 0 to 255, one operation a cycle. The 128-word staging macro takes
the operations with address bit 7 clear and writes through its write port and
reads through its read port. ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` hold one
sticky fail bit per macro. The whole test takes 5,144 core cycles.

Paths from the BIST enable register are a two-cycle multicycle path, because
no chip enable is high within two cycles of a change of the enable. The bench
asserts this on every BIST run.

Ring head
~~~~~~~~~

It joins the chip's register ring on ``ring_clk``. A packet whose ``hop``
field is not zero passes to ``ring_out`` with ``hop`` decreased by one, one
ring cycle later. A request with ``hop`` zero is for this tile. It crosses into
``clk`` through a four-phase request and acknowledge handshake with two-stage
synchronizers, travels the core ring through the top's registers and the eight
slices in turn, and its response crosses back and leaves on ``ring_out`` in
the first cycle in which no packet is passing. Responses pass unchanged. The
head takes one request at a time; a request that arrives while one is in
progress is answered with an error response at once. While the core is in
reset, every request is answered with an error response.

Latencies
---------

Both fixed latencies are met by register placement. The stages are numbered
from the register named first.

=====  ==========================================  ==============================================
Cycle  Remote update, from the lane register       Next bucket, from the last idle flag
=====  ==========================================  ==============================================
1      slice crossbar-out pin register             slice idle pin register
2      top crossbar input FIFO                     top input register
3      merge, output register                      quiet and minimum register
4      transport register                          advance register
5      slice crossbar-in pin register              transport register
6      landing FIFO (bypassed when empty)          slice input register
7      relax queue entry                           head vertex handed to the edge fetch unit
8      bank read issued                            
9      compare, write data registered              
10     bank write issued                           
=====  ==========================================  ==============================================

The limit for both is 12 cycles, in list mode and in rescan mode alike. An
input FIFO and a landing FIFO add no cycle when they are empty. A local update
reaches its write in 4 cycles.

Resets
------

================  ============================  ===================================================
Reset             Minimum length                Outcome
================  ============================  ===================================================
``rst_n`` alone   256 ``clk`` cycles            Every core register, list pointer, credit and
                                                request count returns to its reset value. A run or
                                                BIST in progress is abandoned and ``term_*`` reads
                                                0. Response beats are dropped while in reset and
                                                for the 3 cycles of the synchronizer and slice
                                                reset register after release. SRAM contents are
                                                kept. The ring side answers every request with an
                                                error while the core is in reset.
``ring_rst_n``    4 ``ring_clk`` cycles         The ring access in progress is lost (no response).
alone                                           The core keeps running, and a core-ring access in
                                                flight completes and is discarded. Packets on
                                                ``ring_in`` are dropped during reset and for the 2
                                                ring cycles of the synchronizer after release.
both              the longer of the two         As both of the above.
================  ============================  ===================================================

The core reset's length covers the longest memory round trip (192 cycles) with
margin, so no beat of an old request can answer a new one. No request leaves
the tile while the core is in reset.

Throughput
----------

A slice relaxes at most two edges a cycle, and its lane delivers exactly two
edges a cycle. A vertex of degree ``d`` costs ``d/8`` edge bursts, about one
burst for its offsets and up to one for alignment, so the memory side allows
about ``16 * (d/8) / (d/8 + 2)`` relaxations a cycle per tile: 12.8 at degree
64, 15.1 at degree 256 and 15.8 at degree 1,024. Remote updates add a second
limit of one per slice per cycle.

The top counts relaxations in ``RELAX_TOTAL`` and keeps the busiest aligned
1,024-cycle window of the run in ``RELAX_PEAK``. ``relax_per_cycle`` is
``RELAX_PEAK / 1024``, and the goal is at least 15.0. The sustained workload
has vertices of degree 1,024 or more, a delta of 256 or more so that every
edge is light, and at most half of each slice's edges remote, in a pattern in
which no two slices send to one output in a cycle.

Test plan
---------

One self-checking tile testbench tests both levels and every slice where it
stands. Its runs are listed in the verification notes and cover the sustained
workload, random graphs checked against the model at several ``delta_log2``
values, list overflow and rescan, both latencies, back-to-back runs with a new
source and with a new graph at the same addresses, each reset alone and both
together, an access to each port in the first cycle after each reset, a ring
access during core reset, BIST with a planted fault, a BIST start during a run
and a run start during BIST.

Slice internals
---------------

The slice is split into units that meet at the interfaces below. Every unit
uses the slice's synchronous active-low reset ``rst_n``. A ``valid`` and
``ready`` pair transfers in a cycle in which both are 1.

=======================  ==============================  =========================================
Module                   File                            Contents
=======================  ==============================  =========================================
``sssp_slice``           ``rtl/sssp_slice.sv``           pin registers, command decode, SRAM
                                                         wrappers, idle, errors, counters, ring node
``sssp_update``          ``rtl/sssp_update.sv``          relax queues, bank pipelines, clear
``sssp_bucket``          ``rtl/sssp_bucket.sv``          lists, head register, scan, phase
``sssp_fetch``           ``rtl/sssp_fetch.sv``           offsets, requests, staging, context queue
``sssp_relax_lane``      ``rtl/sssp_relax_lane.sv``      one lane
``sssp_slice_ring``      ``rtl/sssp_slice_ring.sv``      core-ring node
``sssp_sram_256x128``    ``rtl/sssp_sram_256x128.sv``    distance bank wrapper with collar
``sssp_sram_256x64``     ``rtl/sssp_sram_256x64.sv``     list wrapper with collar
``sssp_sram_128x64``     ``rtl/sssp_sram_128x64.sv``     staging wrapper with collar
``sssp_bist_collar``     ``rtl/sssp_bist_collar.sv``     pattern, compare and fail bit
``sssp_fifo``            ``rtl/sssp_fifo.sv``            flop FIFO, shared by all units
``sssp_sync``            ``rtl/sssp_sync.sv``            two-stage synchronizer
``sssp_clock_gate``      ``rtl/sssp_clock_gate.sv``      ICG wrapper
=======================  ==============================  =========================================

SRAM wrapper side
~~~~~~~~~~~~~~~~~

A unit drives a wrapper's ``ce``, ``we``, ``addr`` and ``wdata`` (and for the
staging SRAM ``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr``) from its logic
in cycle ``t``. The wrapper registers them at the end of ``t`` (the BIST mux
sits ahead of that register), the macro performs the operation at the end of
``t+1``, and for a read ``rdata`` is valid in cycle ``t+2`` straight from the
macro through the test bypass mux. A unit registers ``rdata`` in ``t+2`` or
uses it with little logic. A distance bank read issued in cycle 8 of the
latency table therefore has its wrapper register loaded at the end of cycle 7.

Commands
~~~~~~~~

``sssp_slice`` registers ``bucket_cmd_valid``, ``bucket_cmd``,
``bucket_index`` and ``bucket_source`` at its pins (cycle 6 of the
next-bucket latency) and passes the registered command to every unit as
``cmd_valid``, ``cmd[1:0]``, ``cmd_index[31:0]``. ``CLEAR`` starts the bank
clear in the update unit, empties the lists and head in the bucket unit and
invalidates the kept burst in the fetch unit. ``SOURCE`` is turned into an
update (``bucket_source``, distance 0) on the landing input of the update unit,
so the source is written and appended like any improved vertex. ``LIGHT`` and
``HEAVY`` go to the bucket unit. ``delta_log2``, ``row_base`` and
``edge_base`` come from the pins through one register each.

Update unit ports
~~~~~~~~~~~~~~~~~

======================================  =====  ==============================================
Signal                                  Dir    Meaning
======================================  =====  ==============================================
``lane_valid[1:0]``, ``lane_ready[1:0]`` in/out local update from lane 0 and lane 1
``lane_vertex[2][11:0]``,               in     vertex and distance of each lane
``lane_distance[2][31:0]``
``land_valid``, ``land_ready``          in/out landing FIFO head (or the source update)
``land_vertex[11:0]``,                  in
``land_distance[31:0]``
``pop_rd_valid``, ``pop_rd_ready``      in/out read one distance (for a pop or the ring)
``pop_rd_vertex[11:0]``                 in
``pop_rd_tag``                          in     returned with the data
``pop_rd_rvalid``, ``pop_rd_rtag``,     out    3 cycles after the transfer, from a register,
``pop_rd_distance[31:0]``                      with any write in flight applied
``scan_rd_valid``, ``scan_rd_ready``    in/out read word ``scan_rd_word[7:0]`` of all four banks
``scan_rd_rvalid``,                     out    3 cycles after the transfer, from a register,
``scan_rd_data[511:0]``                        bank ``b`` in bits ``128b+127`` to ``128b``
``append_valid[3:0]``                   out    one per bank: the write improved a distance
``append_vertex[4][11:0]``,             out    from a register, in the cycle after the write
``append_distance[4][31:0]``                   is issued
``busy``                                out    any queue entry, pipeline stage, append or clear
``bank_*`` (four sets)                  out/in wrapper side of the four distance banks
======================================  =====  ==============================================

Bucket unit ports
~~~~~~~~~~~~~~~~~

======================================  =====  ==============================================
Signal                                  Dir    Meaning
======================================  =====  ==============================================
``cmd_*``, ``delta_log2[4:0]``          in     commands and delta
``append_*``                            in     from the update unit
``pop_valid``, ``pop_ready``            out/in vertex handed to the fetch unit
``pop_vertex[11:0]``,                   out    with its distance and phase
``pop_distance[31:0]``, ``pop_heavy``
``pop_rd_*``, ``scan_rd_*``             out/in reads through the update unit
``downstream_busy``                     in     fetch, lanes, update unit or landing FIFO busy
``idle``                                out    own state empty and ``downstream_busy`` low
``pending_valid``, ``pending[31:0]``    out    head register bucket
``rescan``, ``drops[31:0]``             out    rescan mode and dropped appends since ``CLEAR``
``list_*`` (three sets)                 out/in wrapper side of L0, L1, L2
======================================  =====  ==============================================

The head register holds vertex, full bucket number and distance, so the first
pop after an advance needs no bank read. A list entry's distance is read
through ``pop_rd_*`` when it is popped, and the read decides between a pop, a
move and a drop. An entry whose tag differs from the low 4 bits of ``j`` skips
the read and moves at once when the head register already holds bucket
``j+1``, because no move can then lower the head. Every other entry is read.

Fetch unit and lanes
~~~~~~~~~~~~~~~~~~~~

======================================  =====  ==============================================
Signal                                  Dir    Meaning
======================================  =====  ==============================================
``pop_*``                               in     from the bucket unit
``row_base[26:0]``, ``edge_base[26:0]`` in
``slice_id[2:0]``                       in
``mem_req_valid``, ``mem_req_addr``     out    to the pin register
``mem_req_credit``                      in
``mem_rsp_valid``, ``mem_rsp_data``     in     from the pin register
``lane_*`` to the update unit           out/in local updates
``xbar_out_*``, ``xbar_out_credit``     out/in remote updates, through the pin register
``relax[1:0]``                          out    relaxations this cycle
``error_sum``, ``error_dest``,          out    one-cycle pulses
``error_orphan``
``busy``                                out    any vertex, request, beat, lane or remote
                                               update in flight
``stage_*``                             out/in wrapper side of the staging SRAM
======================================  =====  ==============================================
