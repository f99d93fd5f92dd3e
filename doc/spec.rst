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
in ``model/``. The sizes quoted here come from the trial synthesis and the
first placement of the slice. Where they rest on the SRAM models, which exist
at the typical corner only, they are estimates.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 26 56

   * - Item
     - Name
     - Notes
   * - slice level
     - ``slice`` (``sssp_slice``)
     - hardened partition, eight instances
   * - tile level
     - ``tile`` (``sssp_tile``)
     - top logic and the eight slices
   * - core clock
     - ``clk``
     - 1.111 ns in ``func`` and ``bist``, 10 ns in ``shift``
   * - ring clock
     - ``ring_clk``
     - 10 ns, asynchronous to ``clk`` in ``func`` and ``bist``
   * - core reset
     - ``rst_n``
     - active low, asynchronous assert, synchronized release
   * - ring reset
     - ``ring_rst_n``
     - active low, asynchronous assert, synchronized release
   * - sizing parameter
     - ``RELAX_QUEUE_DEPTH``
     - entries per distance-bank queue, 4 to 16, set to 4

The slices see only ``clk``. The top synchronizes ``rst_n`` with a two-stage
reset synchronizer and sends each slice its own registered synchronous reset,
placed next to the slice. The slice registers that reset at its pin and copies
it into one register per unit (update, bucket, fetch and the rest), so every
unit's reset tree starts from a flop and has a whole cycle. Every slice flop
has a synchronous reset and a scan twin. Only the reset and clock-crossing
synchronizers of the top keep asynchronous resets.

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
after BIST has ended. ``SOURCE``, ``DELTA_LOG2``, ``ROW_BASE`` and
``EDGE_BASE`` are copied into the transport registers at the start, so the
slices see them constant for the whole run even if they are written meanwhile.

1. **Clear.** The top broadcasts ``CLEAR``. Every slice writes
   ``0xFFFFFFFF`` to all 1,024 words of its four distance banks (256 cycles),
   empties its lists and its head register, invalidates its kept row-offset
   burst, leaves rescan mode and clears its relaxation counter, its drop
   counter and its error bits. The top waits until the tile is quiet, so no
   update can meet a stale distance.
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

The tile is **quiet** when every slice reports idle, the crossbar is empty with
every landing credit home, and the memory request path of the top is empty. A
slice counts its outstanding bursts in its own idle flag. A slice's idle flag
and its credit returns pass through the same number of registers on their way
to the bucket control, so an update that is still on a wire keeps the tile
from being quiet. After each command the bucket control ignores the idle flags
for exactly 5 cycles, the time a command takes to come back as an idle flag.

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

The unit takes the bounds of bucket ``j`` from the command: a distance is in
bucket ``j`` from ``cmd_index << delta_log2`` up to, but not including,
``(cmd_index + 1) << delta_log2``.

* **Append.** An update that improves a distance appends (vertex, bucket) to
  the current list if the bucket is ``j`` and to the future list if it is
  above. Appends never wait. Pushes collect in a 16-entry write buffer per
  list, which writes four entries to the macro as one word. While the buffer
  holds more than 11 entries, the pushes of a cycle are refused together.
* **Drops.** Every refused list entry (an append, a move or an L2 push) is
  dropped, counted in ``S_DROPS`` and puts the slice in rescan mode.
* **Pop.** A popped entry gets its distance read through the update unit. If
  the distance is in bucket ``j`` the vertex is handed to the edge fetch unit
  with its distance and pushed to L2. If it is in a higher bucket (a tag alias
  or a later bucket) it moves to the future list. If it is in a lower bucket
  it is stale and is dropped. An entry whose tag differs from the low 4 bits
  of ``j`` skips the read and moves at once when the head register already
  holds bucket ``j+1``, because no move can then lower the head. At
  ``delta_log2`` 0 these moves can be many. A list pops about four entries
  every 5 to 6 cycles.
* **Head register.** It keeps the lowest bucket of every append and move to
  the future list since the last ``LIGHT``, dropped appends included, with the
  full 32-bit bucket number and the first vertex seen in that bucket with its
  distance. An append reaches the head register 4 cycles after the append
  register (cycle 14 of a remote update), and ``bucket_pending`` shows it a
  cycle later. On a tie the vertex already held wins, then the lower bank within
  a cycle, then an append over a move. At a ``LIGHT`` command whose number
  matches the head, the head vertex is loaded into the pop register at the end
  of the command's cycle, so it reaches the fetch unit in the next cycle
  whatever the list order, in list and rescan mode alike. The head is then
  emptied and tracks the new future appends. The head pop is not pushed to L2,
  because its own list copy (or the heavy-phase scan) puts it there. A head
  vertex that is also in the list is popped twice, which costs one fetch and
  changes no result. In list mode the head can open a bucket whose vertex has
  since moved lower, so a bucket with no vertex left can be opened. That costs
  a phase and changes no result.
* **Rescan mode.** Once a slice drops an entry it stays in rescan mode until
  the next ``CLEAR``. In rescan mode a scan of all 4,096 distances (the same
  word of all four banks each cycle, 16 distances a cycle, 256 cycles when
  nothing matches) is a pop source beside the lists. In the light phase the
  scan pops every vertex whose distance is in bucket ``j``. A pass over bucket
  ``j`` repeats while any entry to bucket ``j`` has been dropped since that
  pass began, and the slice reports idle only after a pass with no drop. L2
  takes no pushes in rescan mode, and in the heavy phase the scan pops every
  vertex in bucket ``j`` in its place. L2 is emptied at every ``LIGHT`` and,
  in rescan mode, at ``HEAVY``. At the end of every heavy phase in rescan mode
  a fill pass finds the lowest distance above bucket ``j`` over all reached
  vertices. It loads the head register with that vertex only if its bucket is
  below the head's and below any append or move that reaches the head in the
  same cycle; otherwise the head keeps what it holds or takes, because an
  append made after the pass read its word is not in the pass's result. No result depends on list capacity, only the
  run time does.

Edge fetch unit
~~~~~~~~~~~~~~~

For each popped vertex ``V`` with distance ``d`` and phase, the unit reads
``row[V]`` and ``row[V+1]`` and then the neighbor list.

* The last requested row-offset burst is the kept burst, which holds eight
  offsets. A vertex whose offsets are in it costs no offset request. If that
  burst is still in flight, the vertex takes its word as the beat arrives. A
  vertex with ``V % 8 == 7`` needs the next burst too. ``CLEAR`` invalidates
  the kept burst, so a run never uses offsets of an earlier graph.
* Edge bursts are issued from ``EDGE_BASE/32 + row[V]/8`` to
  ``EDGE_BASE/32 + (row[V+1]-1)/8``. Words outside ``row[V]`` to
  ``row[V+1]-1`` in the first and last burst are discarded. A vertex with no
  edges costs only its offsets. Offset requests go ahead of edge requests.
* An edge request is issued only when the 128x64 staging SRAM has room for all
  four of its beats, because the memory response has no back-pressure. A
  40-entry FIFO records the type of every outstanding burst (up to 32 edge
  bursts and two offset bursts per queued vertex).
* A context queue of 4 entries in flops keeps the source distance, phase and
  edge range of each vertex in flight, so the offsets of the next vertex are
  fetched while the edges of the current one stream.
* A request leaves the slice pin 2 cycles after its grant. A beat can be
  read from the staging SRAM in the cycle after its write.
* The slice's request credit counter starts at 4, the depth of the top's
  request FIFO for the slice.

Relax lanes
~~~~~~~~~~~

Two lanes each take one edge a cycle from the staging SRAM, lane 0 the word at
the lower address of a beat and lane 1 the other. A lane adds the weight to
the source distance and passes the edge only if its weight class matches the
phase (light: weight below delta, heavy: weight at or above delta). Every
in-range edge of the matching class counts as one relaxation, including edges
then dropped for their sum or their destination.

* A sum above ``0xFFFFFFFE`` is dropped and sets ``ERROR.sum_overflow``.
  Note that no graph of this tile can reach it, because a shortest path has at
  most 32,767 edges of weight 255 (8,355,585 in all) and an unreached vertex is
  never popped. The check stays as a guard for the distance format.
* A destination with any of bits 23 to 15 set is dropped and sets
  ``ERROR.dest_range``.
* A destination whose slice number equals the slice's own is a local update
  to the update unit. Otherwise it is a remote update to the crossbar port,
  which takes one update a cycle from the two lanes together. Lane 0 has
  priority. When both lanes hold a remote update, lane 1 waits a cycle and the
  staging read stalls.

Update unit
~~~~~~~~~~~

Updates arrive from both lanes and from the landing input, up to three a
cycle, each carrying a local vertex and a distance. Each of the four banks has
a relax queue of ``RELAX_QUEUE_DEPTH`` entries and its own read, compare and
write pipeline on its single-port macro.

* Updates of one cycle to the same vertex form a group that takes one queue
  entry with the least distance (ties go to the lower source: lane 0, lane 1,
  landing). An update whose vertex is already queued lowers that entry by
  minimum and takes no new entry.
* A source (a lane or the landing input) stalls while the bank it needs has
  fewer than three free entries. The bank keeps this as a registered flag.
* ``CLEAR`` drops every queue and pipeline stage, then clears the bank.
* A write stores the whole 128-bit word. A read driven in the cycle before a
  write to the same word is driven reaches the macro ahead of that write, so
  its compare takes the word from the last-write register instead. No read is issued in a
  write cycle. Two updates to one word in flight therefore both take effect.
* An update that does not improve costs one port cycle, an improving one two.
* The bank port serves, in order of priority: the start-of-run clear, update
  writes, update reads from the queue head, pop reads, then scan reads. A pop
  read gets a bank only when that bank's queue and compare stage are empty,
  and a scan read needs all four banks free and yields to pop reads. Ring
  distance reads use the pop read port behind the bucket unit. A pop read and
  an update to one vertex are ordered by this priority, and the pop sees the
  write's value if the write is issued first, or the old value if not. Either
  order gives the right result, because an improved vertex is appended again.
  Pops and scans can wait without bound while a bank keeps receiving updates.

An update accepted from the landing input in cycle 6 of the latency table below
goes through these steps. Each row names the registers that hold the update in
that cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 55 35

   * - Cycle
     - Step
     - Registers (``sssp_update_bank``)
   * - 6
     - accepted, joins a queue entry or takes a new one
     - none yet
   * - 7
     - queue head, read driven to the wrapper
     - ``queue.entry_*``
   * - 8
     - macro reads at the end of the cycle
     - ``read_stage_*``, wrapper ``addr_q``
   * - 9
     - compare with the read word, or with the last-write word if that was
       the same word, write driven
     - ``compare_*``
   * - 10
     - macro writes at the end of the cycle, append to the bucket unit
     - wrapper ``wdata_q``, ``last_write_*``, ``append_*``

Collars, ring node and test
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SRAM sits in a wrapper with its BIST collar. Every SRAM input is driven
straight from a register in the wrapper, and the collar's BIST select sits
ahead of that register. In ``test_mode`` the read data is replaced by the
registered write data (a scan-observable bypass). That mux is the only gate
that the collar adds to a functional path. Scan and BIST are described in the
test document (Soldotna-SSSP test).

The slice ring node executes core-ring accesses addressed to its slice: its
status and error registers, its counters, and distance reads. A passing packet
takes 2 cycles from pin to pin.

Top units
---------

Crossbar
~~~~~~~~

The crossbar has eight inputs and eight outputs of one update each (15-bit
vertex in, 12-bit vertex out, 32-bit distance). The output is
``vertex[14:12]``.

* Each input stage is a head register in front of a 5-entry ring buffer, 6
  entries in all, credited to the slice (``xbar_out_credit``). An update that
  finds the stage empty goes straight into the head register.
* Each output takes one update a cycle, picking among the input heads that
  target it by round robin, starting after the last input granted.
* Every other input head that holds the same vertex is merged into the granted
  update by minimum and consumed in the same cycle.
* Each slice has an 8-entry landing FIFO credited to the crossbar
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
The request valid drops at the first clock edge of a core reset.

The HBM controller returns the last beat of a burst at most 192 core cycles
after the request is accepted. A beat on a lane with no request outstanding is
dropped and sets ``ERROR.rsp_orphan`` in that slice. A request is outstanding
from the cycle its slice issues it, also while it waits in the top's request
FIFO.

Bucket control and termination
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

It holds the phase and bucket number, runs the start-of-run sequence, decides
quiet, takes the minimum pending bucket and drives ``term_busy``,
``term_done`` and ``term_error``. ``ERROR`` and ``term_error`` are the
registered OR of the slices' sticky error bits.

Run counters
~~~~~~~~~~~~

``RELAX_TOTAL`` sums the slices' relaxations of the run. ``RELAX_PEAK`` keeps
the busiest 1,024-cycle window, the windows aligned to the first cycle in which
``term_busy`` is seen at the slice pins, and the last partial window counts.
``RUN_CYCLES`` counts from the cycle of the start write to the first cycle of
``term_done``. ``term_busy`` rises in the cycle after the start write, so
``RUN_CYCLES`` is one more than the number of cycles in which ``term_busy`` is
1. ``XBAR_TOTAL`` counts loads of the crossbar output registers
during the run, so a merged group counts once. All four are cleared by a run
start.

BIST sequencer
~~~~~~~~~~~~~~

A write of 1 to ``CTRL.bist`` starts it. It is refused with an error response
unless no run or BIST is active and the tile is quiet. It clears the fail bits,
holds every SRAM chip enable low for two cycles, raises the BIST enable, runs
March C- on all 64 collars at once, holds the chip enables low for two cycles,
drops the enable and waits two more cycles. March C- runs once with a solid
background and once with a checkerboard:
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)``, over
addresses 0 to 255, one operation a cycle. The 128-word staging macro takes
the operations with address bit 7 clear and writes through its write port and
reads through its read port. ``BIST_FAIL_LO`` and ``BIST_FAIL_HI`` hold one
sticky fail bit per macro.

The whole test takes 5,139 core cycles, counted from the cycle in which the
command reaches the core side:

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
     - first March operation
   * - +5,128
     - last March operation (5,120 in all)
   * - +5,137
     - BIST enable falls
   * - +5,139
     - ``STATUS`` shows BIST done with its pass bit

Seen from the ring port, with the command and the polling reads at 100 MHz,
the bench measures 5,239 core cycles, well under the 20,000-cycle limit. A run
start is refused for 4 cycles after BIST is done.

Paths from the BIST enable register are a two-cycle multicycle path, because
no chip enable is high within two cycles of a change of the enable. An RTL
assertion in ``sssp_slice`` checks this on every change.

Ring head
~~~~~~~~~

It joins the chip's register ring on ``ring_clk``. A request whose ``hop``
field is not zero passes to ``ring_out`` with ``hop`` decreased by one, one
ring cycle later. A request with ``hop`` zero is for this tile. It crosses into
``clk`` through a four-phase request and acknowledge handshake with two-stage
synchronizers, travels the core ring through the top's registers and the eight
slices in turn, and its response crosses back and leaves on ``ring_out`` in
the first cycle in which no packet is passing. Responses pass unchanged. The
head takes one request at a time. A request that arrives before the previous
response has left on ``ring_out`` is answered with an error response at once.
While the core is in reset, every request is answered with an error response.
The head learns the core's reset state from a two-stage data synchronizer
of the core's reset register on ``ring_clk``. Its output (``core_ready``)
changes only at ``ring_clk`` edges: it falls two ring cycles after the core
enters reset and rises two ring cycles after the core leaves it. A request
accepted in the two ring cycles after the core enters reset still gets one
response, an error, because the core side of the handshake runs on the ring
reset and answers every request with an error while the core is in reset.
The request, acknowledge and core-state synchronizers take their reset
straight from ``ring_rst_n``. At a release of that reset while the core
runs, their inputs equal their reset values (request and acknowledge 0; the
core state 1, its value while the core runs), so the release changes none of
them. If the core is in reset then, ``core_ready`` falls an edge or two later,
and a request gets an error response either way.

Latencies
---------

Both fixed latencies are met by register placement. Cycle ``n`` is the cycle in
which the named register holds the update or the decision. The remote update is
counted from the lane register (cycle 1) to the cycle in which its write is
driven into the bank wrapper (cycle 9), so it reaches its bank write in 9
cycles without contention. The next bucket is counted from the slice's idle pin
register to the pop register.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Remote update
     - Next bucket
   * - 1
     - lane register (``sssp_relax_lane`` ``update_*``)
     - slice idle pin register (``sssp_slice`` ``bucket_idle``)
   * - 2
     - slice crossbar-out pin register (``sssp_slice`` ``xbar_out_*``)
     - top input register (``sssp_bucket_ctrl`` ``idle_in``)
   * - 3
     - crossbar input head register (``sssp_xbar_input`` ``head_*``)
     - quiet and minimum register (``sssp_bucket_ctrl`` ``quiet``,
       ``minimum``)
   * - 4
     - merge, output register (``sssp_xbar`` ``output_*``)
     - advance register (``sssp_bucket_ctrl`` ``issue_*``)
   * - 5
     - transport register (``sssp_xbar`` ``out_*``)
     - transport register (``sssp_bucket_ctrl`` ``cmd_*``)
   * - 6
     - slice crossbar-in pin register (``sssp_slice`` ``xbar_in_*_q``), through
       the landing FIFO bypass into the update unit
     - slice command register (``sssp_slice`` ``cmd_*_q``)
   * - 7
     - relax queue entry, read driven
     - pop register (``sssp_bucket`` ``pop_*``), head vertex at the fetch unit
   * - 8
     - wrapper input register, macro read
     -
   * - 9
     - compare stage, write driven
     -
   * - 10
     - wrapper input register, macro write, append register
     -

The limit for both is 12 cycles, in list mode and in rescan mode alike. An
input stage and a landing FIFO add no cycle when they are empty. A local update
is accepted in the cycle it sits in the lane register, so its write is driven
3 cycles later.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Reset
     - Minimum length
     - Outcome
   * - ``rst_n`` alone
     - 256 ``clk`` cycles
     - Every core register, list pointer, credit and request count returns to
       its reset value. A run or BIST in progress is abandoned and ``term_*``
       reads 0. Response beats are dropped while in reset and until every
       slice has left reset, up to 5 cycles after release (the synchronizer,
       the top's per-slice register, and the slice's pin and unit reset
       registers). SRAM contents are kept. The ring side answers every
       request with an error while the core is in reset. A request sampled
       at the first three ``ring_clk`` edges after ``rst_n`` rises may be
       answered with an error, and from the fourth edge on every request is
       served.
   * - ``ring_rst_n`` alone
     - 4 ``ring_clk`` cycles
     - The ring access in progress is lost (no response). The core keeps
       running, and a core-ring access in flight completes and is discarded.
       Packets on ``ring_in`` are dropped during reset. Packets sampled at
       the first two ``ring_clk`` edges after ``ring_rst_n`` rises are
       dropped, and from the third edge on they are served. A release
       inside the recovery window of a ``ring_clk`` edge is taken at that
       edge or at the next, and the count starts there.
   * - both
     - the longer of the two
     - As both of the above.

The core reset's length covers the longest memory round trip (192 cycles) with
margin, so no beat of an old request can answer a new one. A request can still
be taken at the first clock edge after ``rst_n`` falls, and its beats are
dropped. After that edge no request leaves the tile until the reset ends.

Throughput
----------

A slice relaxes at most two edges a cycle, and its lane delivers exactly two
edges a cycle. A vertex of degree ``d`` costs ``d/8`` edge bursts, about one
burst for its offsets and up to one for alignment, so the memory side allows
about ``16 * (d/8) / (d/8 + 2)`` relaxations a cycle per tile: 12.8 at degree
64, 15.1 at degree 256 and 15.8 at degree 1,024. Remote updates add a second
limit of one per slice per cycle.

The fetch unit reaches these rates only while the staging SRAM covers the
memory round trip. With degree-1,024 vertices the lanes are busy 0.99 of the
time at a 100-cycle latency and 0.86 at a fixed 140-cycle latency, and less at
the 192-cycle worst case. At degree 64 they are busy about half the time.

The top counts relaxations in ``RELAX_TOTAL`` and keeps the busiest aligned
1,024-cycle window of the run in ``RELAX_PEAK``. ``relax_per_cycle`` is
``RELAX_PEAK / 1024``, and the goal is at least 15.0. The sustained workload
has vertices of degree 1,024 or more, a delta of 256 or more so that every
edge is light, and at most half of each slice's edges remote, in a pattern in
which no two slices send to one output in a cycle.

Sizes and margins
-----------------

Cell counts
~~~~~~~~~~~

The trial synthesis (``flow/synth/synth.tcl``, ASAP7, SS) gives the slice
below, with ``RELAX_QUEUE_DEPTH`` at 4. Counts are ASAP7 cells, and the wrapper
rows include their macro.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Unit
     - Cells
     - Area (um2)
   * - bucket unit (``sssp_bucket``)
     - 30,986
     - 3,768.6
   * - update unit (``sssp_update``)
     - 22,739
     - 2,631.9
   * - fetch unit and lanes (``sssp_fetch``)
     - 10,953
     - 1,387.8
   * - ring node (``sssp_slice_ring``)
     - 885
     - 115.3
   * - distance bank wrapper, each of 4
     - 1,024
     - 1,491.9
   * - list wrapper, each of 3
     - 548
     - 751.0
   * - staging wrapper
     - 495
     - 334.4
   * - slice's own logic (pin registers, landing FIFO, counters)
     - 3,262
     - 426.9
   * - slice in all
     - 75,060
     - 16,885.4

The eight macros take 8,005.5 um2 of that total by their LEF outlines, so the
standard cells come to about 8,880 um2. The floorplan stage counts 78,735
instances in the same netlist, with 9,043 um2 of standard cells and 10,031
flops, and sizes the outline from those figures. The top (slices as
boxes) has 35,071 cells, of which 31,768 are logic cells, with 6,632 flops and
12 synchronizer flops in 4,687 um2. Of the top, the crossbar takes about 16,900
cells (its input stages about 11,000), the memory path 6,900, the bucket
control 3,500, the counters 750, the BIST sequencer 216, and the ring head and
resets about 1,400.

The specification's cell ceilings are set at twice each level's count at
trial synthesis, rounded: 150,000 cells for the slice and 70,000 for the top.
Each level also has a goal on its die area at the frozen outline, 34,900 um2
for the slice (191.808 x 181.710 um) and 364,000 um2 for the tile (853.2 x
426.6 um).

``RELAX_QUEUE_DEPTH`` sets the size of the update unit. At depth 8 it
synthesized to 37,700 cells and at depth 4 to 22,800. We set 4, the lowest
depth the specification allows, because the slice came out well above the
first estimate of 25,000 cells.

Slice outline
~~~~~~~~~~~~~

The floorplan script sizes the core so that placed cells, taps and macros fill
52% of it. Each plain flop grows by 0.0729 um2 when it becomes a scan flop,
and placement took back 2% of the cell area on the first netlist:

.. list-table::
   :header-rows: 1
   :widths: 50 25

   * - Item
     - um2
   * - cells, 9,043 plus 731 for scan, times 0.98
     - 9,578
   * - taps (estimate)
     - 112
   * - macros
     - 8,006
   * - core at 52%
     - 34,030

The tile needs the slice wider than tall by
``(2 band + 4 strip - 3 channel - 2 side) / 4 = (60.48 + 24.84 - 34.992 - 10) / 4 = 10.08 um``
(see the tile outline below). That gives a core of 189.648 x 179.550 um and a
die of 191.808 x 181.710 um with a 1.08 um margin, the width rounded up to
0.432 um. The first placement was made on the trial netlist before the last
changes, with a core of 200.016 x 189.810 um at 52% (48.3% after placement).
The four distance banks stand on the south edge, L0 and L1 in the north-west
corner, the staging SRAM and L2 in the north-east corner, and every pin is on
M5 along the north edge.

Tile outline
~~~~~~~~~~~~

The tile is a 2:1 rectangle. From south to north it stacks a 0.54 um margin,
a 6.21 um strip for the HBM port registers, slices 0 to 3 in R0, the band
that holds the crossbar and the rest of the top, slices 4 to 7 in MX with
their pin edges facing the band, a 6.21 um strip for the controller, ring and
scan ports, and the margin. Across it has a side margin, four slices with
11.664 um channels between them, and the same margin. The side margin takes
whatever keeps the ratio at 2:1, rounded to 0.432 um so that every slice copy
sits on the site grid and its M5 pins on the tile's M5 tracks.

The plan gave the band 30.24 um, and the slice outline above is shaped for
that band, which would leave side margins of about 6 um. The first global
route of the tile overflowed in the band centre, where the crossbar sat at 86%
placement density. No top wire can cross a slice below M7, so every
horizontal top wire runs in the band or a strip. The band is therefore built
at 49.68 um (23 times 2.16 um, so whole rows and M4 tracks), and the side
margins grow to keep the ratio. With the slice die above:

* height ``2 x 0.54 + 2 x 6.21 + 2 x 181.710 + 49.68 = 426.6 um``
* side ``(2 x 426.6 - 4 x 191.808 - 3 x 11.664) / 2 = 25.488 um``
* width ``2 x 25.488 + 4 x 191.808 + 3 x 11.664 = 853.2 um``

Buffers and lists
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Store
     - Size
     - Reason
   * - staging SRAM
     - 128 beats
     - 32 bursts, which cover a 128-cycle round trip at one beat a cycle. The
       pipeline around it leaves about 118 cycles of cover, so the lanes lose
       rate above that latency.
   * - L0, L1, L2
     - 1,024 entries
     - a quarter of the slice's vertices. Rescan mode takes over when one
       overflows.
   * - list write buffer
     - 16 entries
     - four appends and one move a cycle, written four to a word
   * - crossbar input stage
     - 6 entries
     - the credit loop from the slice's credit counter through the input
       stage and back is 5 cycles
   * - landing FIFO
     - 8 entries
     - the credit loop from the output grant to the returned landing credit is
       6 cycles
   * - top request FIFO
     - 4 entries per slice
     - credited, one burst a cycle per pseudo-channel
   * - outstanding-burst FIFO
     - 40 entries
     - 32 edge bursts and two offset bursts for each of 4 queued vertices

Clock and power budgets
~~~~~~~~~~~~~~~~~~~~~~~

The clock insertion delay is planned at 240 ps from the tile pin to the slice
pins and 280 ps inside a slice, 520 ps nominal. With the 5% derate that is 546
ps, within the 590 ps limit. The skew budget of 100 ps is split as 25 ps among
the sinks of one slice, 15 ps between the slice pins and 15 ps among the top's
own sinks, with 45 ps kept for the derate. The 5% derate, applied early and late to
about 440 ps of unshared clock path, adds about 44 ps.

The 3% IR-drop limit is split as 0.5% inside a slice and 2.5% in the tile
grid. Each bump is modelled as points on the M9 straps under its pad.

Slice partition budgets
-----------------------

One set of budgets holds for all eight placements, because every functional
port of the slice is registered at the slice pin and again in a transport
register of the top. Each port gets 850 ps outside the slice at SS, with a
minimum of 0, against the mean clock arrival.

Inside, the slice keeps ``1111 - 850 - 33 = 228 ps`` for a pin register's clock
to output and its buffer, or for a buffer and the setup time. At SS the pin
register takes 49 ps from clock to QN and a BUFx4 into 10 fF another 47 ps, and
on the input side a BUFx4 takes 26 ps and the setup 16 ps. With the 5% derate,
30 ps of register skew and about 60 ps of route to the pin, this stays below
200 ps. The first placement measured 119 ps on the output path.

Outside, the top spends about 360 ps of the 850 ps:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Part
     - ps
   * - transport register and buffer
     - 100
   * - band crossing and up to 330 um of M7 with a repeater
     - 150
   * - far input buffer and setup
     - 45
   * - skew
     - 30
   * - uncertainty
     - 33

The reset pin gets 300 ps, because the top's reset register stands next to the
slice (about 150 ps with its band crossing). The scan ports get 5 ns in
``shift``, the tile's 4 ns scan budget plus 1 ns of route across the tile.
Every port is driven by a BUFx4 and loaded with 10 fF.

Test plan
---------

One self-checking tile testbench tests both levels and every slice where it
stands. Its runs are listed in the verification notes (Soldotna-SSSP
verification) and cover the sustained workload, random graphs checked against
the model at several ``delta_log2`` values, list overflow and rescan, both
latencies, back-to-back runs with a new source and with a new graph at the
same addresses, each reset alone and both together, an access to each port in
the first cycle after each reset, a ring access during core reset, BIST with a
planted fault, a BIST start during a run and a run start during BIST.

The twelve runs reach 99.6% of the RTL's lines and 99.1% of its branches. The
RTL is frozen from commit 344de7c on. A later change needs a reason from a
timing or sign-off report, a finding of the design review or a failing test,
and that reason goes into the review table.

Slice internals
---------------

The slice is split into units that meet at the interfaces below. Every unit
uses its own copy of the slice's synchronous active-low reset. A ``valid`` and
``ready`` pair transfers in a cycle in which both are 1.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - Module
     - File
     - Contents
   * - ``sssp_slice``
     - ``rtl/sssp_slice.sv``
     - pin registers, command decode, landing FIFO, SRAM wrappers, idle,
       errors, counters
   * - ``sssp_update``
     - ``rtl/sssp_update.sv``
     - source grouping, pop and scan grants, clear
   * - ``sssp_update_bank``
     - ``rtl/sssp_update_bank.sv``
     - one bank's pipeline and append register
   * - ``sssp_update_queue``
     - ``rtl/sssp_update_queue.sv``
     - one bank's relax queue
   * - ``sssp_bucket``
     - ``rtl/sssp_bucket.sv``
     - head register, pop pipeline, phase, drops
   * - ``sssp_bucket_list``
     - ``rtl/sssp_bucket_list.sv``
     - one list with its write buffer
   * - ``sssp_bucket_scan``
     - ``rtl/sssp_bucket_scan.sv``
     - rescan and fill passes
   * - ``sssp_fetch``
     - ``rtl/sssp_fetch.sv``
     - offsets, requests, staging, context queue, crossbar port
   * - ``sssp_relax_lane``
     - ``rtl/sssp_relax_lane.sv``
     - one lane
   * - ``sssp_slice_ring``
     - ``rtl/sssp_slice_ring.sv``
     - core-ring node
   * - ``sssp_sram_256x128``
     - ``rtl/sssp_sram_256x128.sv``
     - distance bank wrapper with collar
   * - ``sssp_sram_256x64``
     - ``rtl/sssp_sram_256x64.sv``
     - list wrapper with collar
   * - ``sssp_sram_128x64``
     - ``rtl/sssp_sram_128x64.sv``
     - staging wrapper with collar
   * - ``sssp_bist_collar``
     - ``rtl/sssp_bist_collar.sv``
     - pattern, compare and fail bit
   * - ``sssp_fifo``
     - ``rtl/sssp_fifo.sv``
     - flop FIFO, shared by all units
   * - ``sssp_sync``
     - ``rtl/sssp_sync.sv``
     - two-stage synchronizer
   * - ``sssp_clock_gate``
     - ``rtl/sssp_clock_gate.sv``
     - ICG wrapper

SRAM wrapper side
~~~~~~~~~~~~~~~~~

A unit drives a wrapper's ``ce``, ``we``, ``addr`` and ``wdata`` (and for the
staging SRAM ``wen``, ``waddr``, ``wdata``, ``ren``, ``raddr``) from its logic
in cycle ``t``. The wrapper registers them at the end of ``t`` (the BIST mux
sits ahead of that register), the macro performs the operation at the end of
``t+1``, and for a read ``rdata`` is valid in cycle ``t+2`` straight from the
macro through the test bypass mux. A unit registers ``rdata`` in ``t+2`` or
uses it with little logic.

Commands
~~~~~~~~

``sssp_slice`` registers ``bucket_cmd_valid``, ``bucket_cmd``,
``bucket_index`` and ``bucket_source`` at its pins (cycle 6 of the
next-bucket latency) and passes the registered command to every unit as
``cmd_valid``, ``cmd[1:0]``, ``cmd_index[31:0]``. ``CLEAR`` starts the bank
clear in the update unit, empties the lists and head in the bucket unit and
invalidates the kept burst in the fetch unit. ``SOURCE`` is turned into an
update (``bucket_source``, distance 0) on the landing input of the update unit,
ahead of the landing FIFO, so the source is written and appended like any
improved vertex. ``LIGHT`` and ``HEAVY`` go to the bucket unit. ``delta_log2``,
``row_base`` and ``edge_base`` come from the pins through one register each.

Update unit ports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Signal
     - Dir
     - Meaning
   * - ``lane_valid[1:0]``, ``lane_ready[1:0]``
     - in/out
     - local update from lane 0 and lane 1
   * - ``lane_vertex[2][11:0]``, ``lane_distance[2][31:0]``
     - in
     - vertex and distance of each lane
   * - ``land_valid``, ``land_ready``
     - in/out
     - landing input (the source update, the landing FIFO head or the bypass)
   * - ``land_vertex[11:0]``, ``land_distance[31:0]``
     - in
     - vertex and distance of the landing input
   * - ``pop_rd_valid``, ``pop_rd_ready``
     - in/out
     - read one distance (for a pop or the ring)
   * - ``pop_rd_vertex[11:0]``, ``pop_rd_tag``
     - in
     - vertex, and a tag returned with the data (1 for the ring)
   * - ``pop_rd_rvalid``, ``pop_rd_rtag``, ``pop_rd_distance[31:0]``
     - out
     - 3 cycles after the transfer, from a register, with every write driven
       before the read applied
   * - ``scan_rd_valid``, ``scan_rd_ready``, ``scan_rd_word[7:0]``
     - in/out
     - read one word of all four banks
   * - ``scan_rd_rvalid``, ``scan_rd_data[511:0]``
     - out
     - 3 cycles after the transfer, from a register, bank ``b`` in bits
       ``128b+127`` to ``128b``
   * - ``append_valid[3:0]``, ``append_vertex[4][11:0]``,
       ``append_distance[4][31:0]``
     - out
     - one per bank, from a register in the cycle after the write is driven
   * - ``busy``
     - out
     - any queue entry, pipeline stage, append or clear
   * - ``bank_*`` (four sets)
     - out/in
     - wrapper side of the four distance banks

Bucket unit ports
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Signal
     - Dir
     - Meaning
   * - ``cmd_*``, ``delta_log2[4:0]``
     - in
     - commands and delta
   * - ``append_*``
     - in
     - from the update unit
   * - ``pop_valid``, ``pop_ready``
     - out/in
     - vertex handed to the fetch unit
   * - ``pop_vertex[11:0]``, ``pop_distance[31:0]``, ``pop_heavy``
     - out
     - with its distance and phase
   * - ``pop_rd_*``, ``scan_rd_*``
     - out/in
     - reads through the update unit
   * - ``downstream_busy``
     - in
     - fetch, lanes, update unit, landing FIFO or a pin register busy
   * - ``idle``
     - out
     - own state empty and ``downstream_busy`` low
   * - ``pending_valid``, ``pending[31:0]``
     - out
     - head register bucket
   * - ``rescan``, ``drops[31:0]``
     - out
     - rescan mode and refused list entries since ``CLEAR``
   * - ``list_*`` (three sets)
     - out/in
     - wrapper side of L0, L1, L2

Fetch unit and lanes
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - Signal
     - Dir
     - Meaning
   * - ``pop_*``
     - in
     - from the bucket unit
   * - ``row_base[26:0]``, ``edge_base[26:0]``, ``slice_id[2:0]``,
       ``delta_log2[4:0]``
     - in
     - from the pin registers
   * - ``mem_req_valid``, ``mem_req_addr[26:0]``
     - out
     - to the pin register
   * - ``mem_req_credit``
     - in
     - from the pin register
   * - ``mem_rsp_valid``, ``mem_rsp_data[63:0]``
     - in
     - from the pin register
   * - ``lane_*``
     - out/in
     - local updates to the update unit
   * - ``xbar_out_*``, ``xbar_out_credit``
     - out/in
     - remote updates, through the pin register
   * - ``relax[1:0]``
     - out
     - relaxations this cycle
   * - ``error_sum``, ``error_dest``, ``error_orphan``
     - out
     - one-cycle pulses
   * - ``busy``
     - out
     - any vertex, request, beat, lane or remote update in flight
   * - ``stage_*``
     - out/in
     - wrapper side of the staging SRAM
