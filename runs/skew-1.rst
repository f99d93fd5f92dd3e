Clock skew: the slice tree and the tile tree, judged after the clock tree
=========================================================================

Runs of 2026-12-26 (eleventh session). flat-10 read the routed tile at
139.8 ps of skew with the common path credited, against the specification's
100 ps, and 584.3 ps of insertion against 590 ps (runs/route-14.rst). Each
trial here is judged by flat timing after the clock trees, on
placement-estimated parasitics of both levels (``flow/common/estimate.tcl``
writes the netlist and SPEF of a clock-tree database; ``make flat-cts`` runs
``scripts/flat_timing.sh`` on them, func at SS). No trial was routed. Setup
and hold in these runs are read before the tree stage's repair and mean
nothing; only insertion and skew are compared.

The baseline is flat-cts-0: the committed slice tree (cts-2) and the tile
tree as the recorded flow built it (``build/tile/4_cts.odb``, before any
ECO). It reads 109.7 ps with the common path credited (114.8 ps over whole
paths) and 463.1 to 577.8 ps of insertion. The ECO stages took the routed
tile from there to 139.8 ps with their delay chains and useful skew.

How the skew is made up
-----------------------

flat-cts-0's clock tree, read by group (late and early arrivals at SS,
5% derate):

.. list-table::
   :header-rows: 1

   * - Sinks
     - Late (ps)
     - Early (ps)
   * - each slice, 10,039 registers and SRAM pins
     - 532 to 575
     - 464 to 500
   * - band taps, 5,967 registers
     - 527 to 558
     - 463 to 489
   * - south strip taps, 520 registers
     - 535 to 578
     - 472 to 509

Late and early arrivals of one sink differ by about 14% of its insertion,
not 10%: the derate also slows the slews that the next stage sees. Two
sinks that share only the root buffer (5 ps of credit) therefore stand
about 75 ps apart before any nominal spread, and the slices' own sinks
alone read 106 ps. Three things add to that:

- The slice tree spreads 32.5 ps nominal at SS (cts-2, 234.9 to 267.4 ps
  from the slice pin; 1st to 99th percentile 21.6 ps). The early end is one
  fourth-level branch next to the root (``clkbuf_4_6_0_clk``, its leaves
  at 234.9 to 244.6 ps), the late end bank 3's corner, where
  ``clkbuf_4_5_0_clk`` drives ten branch buffers over 45 to 70 um of wire
  and its leaves reach 267.4 ps (``u_bank3/wdata_q`` registers). The list
  macros' clock pins come next at 262 to 267 ps.
- The tile tree splits at the root buffer, so the eight slices share 5 ps
  of credited path.
- Each tap is delayed to the latest sink, and the south strip's trees have
  stray registers: ``u_mem_path.rsp_data_band[383]`` hangs 84 um from the
  buffer that clocks it, 18 ps after its neighbours, and is the latest
  sink in every trial below.

Attempt 1: the slice tree
-------------------------

The slice tree stage gained a balance pass (``balance_tree`` in
``flow/common/clock.tcl``): whole branches step along a ladder of buffer
strengths (BUFx2 to BUFx16f) until their earliest and latest leaves are
inside a 22 ps window around the median. Probes on the placed slice, each
about 3 minutes:

.. list-table::
   :header-rows: 1

   * - Probe
     - Change
     - Registers, first to last (ps)
   * - cts-2
     - committed tree
     - 234.9 to 267.4 (32.5)
   * - cts-4
     - leaves stepped up when late, down when early
     - 237.9 to 273.7 (35.8)
   * - cts-probe-a
     - late last-level branches split in two
     - 239.0 to 269.5 (30.5)
   * - cts-probe-c
     - tree buffers all BUFx16f
     - 239.2 to 270.3 (31.1)
   * - cts-probe-d
     - branch buffers moved to their leaves' centre
     - 239.0 to 268.0 (29.0)
   * - cts-probe-h
     - window on each branch's first and last leaf
     - oscillates, 26 and 32 ps
   * - cts-probe-j
     - as h, a buffer never steps back; leaves may step up
     - 240.4 to 272.6 (32.2)
   * - cts-5
     - as j, leaves only step down
     - 239.4 to 266.2 (26.8)

A stronger leaf loads its branch and makes its siblings later, and a split
branch loads the buffer above it, so the late corner does not come in by
swaps or splits at its own level. What helped is slowing the early branch
as a whole: cts-5 steps ``clkbuf_4_6_0_clk`` from BUFx12f to BUFx8, and the
spread falls from 32.5 to 26.8 ps nominal, against 25 ps planned. The late
corner (266.2 ps) is unchanged, so the slice's insertion is not cut.

Attempt 2: the tile tree
------------------------

``flow/tile/cts.tcl`` now runs one trunk from the root buffer at the
``clk`` pin up the middle channel to a buffer at the band centre
(``clk_centre``), which every sink takes, the south strip's too: the south
spine runs back down the channel. Each spine has a buffer midway to each
half buffer. Slice buffers are delayed to the latest slice, each tap to the
slices' mean, with delay buffers that can also be taken out and a trim of
the point's own buffer strength, and all of it without the derate, since
the slice views' insertion is nominal. The slice views' insertion is taken
with a 31.6 ps slew at the clock pin, the slew that the tile's slice
buffers give (an ideal edge read 5 ps early). Registers more than 20 um
from their clock buffer move to the nearest buffer of their strip's trees.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile tree
     - Slice tree
     - Insertion (ps)
     - Skew, credited (ps)
     - Credit (ps)
   * - flat-cts-0
     - committed
     - cts-2
     - 463.1 to 577.8
     - 109.7
     - 5.0
   * - tile-cts-probe-0
     - committed script, slice views from cts-2's tree
     - cts-2
     - 464.5 to 594.6
     - 125.1
     - 5.0
   * - tile-cts-probe-1
     - trunk to the band centre, taps to the slices' mean
     - cts-2
     - 485.1 to 612.7
     - 106.4
     - 15.1
   * - tile-cts-probe-3
     - and a buffer midway on each half spine
     - cts-2
     - 478.0 to 600.6
     - 107.5
     - 15.1
   * - tile-cts-probe-4
     - and no second band buffer at the centre
     - cts-2
     - 476.9 to 597.9
     - 104.2
     - 15.3
   * - tile-cts-probe-7
     - and balance without derate, 20 um sink clusters, whole delay steps
       only past three quarters
     - cts-2
     - 476.9 to 596.1
     - 101.2
     - 18.0
   * - tile-cts-probe-7
     - as above
     - cts-5
     - 481.1 to 596.1
     - 97.0
     - 18.0
   * - tile-cts-probe-8
     - eight taps a strip
     - cts-5
     - 461.7 to 604.0
     - 127.0
     - 15.3
   * - tile-cts-probe-12
     - tile-cts-probe-7 with stray registers rehung (143 to a nearer
       buffer, 8 buffers of their own)
     - cts-5
     - 481.1 to 589.3
     - 91.6
     - 15.3

The trunk raises the credit from 5 to 15 to 18 ps. Left to the clock net
repair, the west half spine got two repeaters and the east one, and the
east slices arrived 35 ps early (tile-cts-probe-1); with a buffer midway
on each spine the eight slices arrive within 3 ps of one another with no
delay buffer (tile-cts-probe-3). The taps now sit inside the slices'
window, except the south strip's stray register. Eight taps a strip loaded
the half buffers and moved the slices 12 ps later; it was dropped.

With both trees, tile-cts-probe-7 and cts-5 read 97.0 ps with the common
path credited, but 596.1 ps of insertion, over the 590 ps limit, both set
by the south strip's stray register (late 596.1 ps). With stray registers
rehung (tile-cts-probe-12, the committed script), both targets are met
after the clock trees: 91.6 ps with the common path credited (108.2 ps
over whole paths) and 481.1 to 589.3 ps of insertion. The worst pair is
``u_bucket_ctrl.pending_in[121]_reg`` late at 588.0 ps against
``g_slice[0].u_slice/u_update/bank[3].pipeline.queue.entry_valid[2]_reg``
early at 481.1 ps, common ``clk_centre/Y`` (15.3 ps of credit). The latest
sink is still ``u_mem_path.rsp_data_band[383]_reg``, now on a buffer of
its own (589.3 ps).

These are placement estimates, and the margins are thin. The slice's mean
insertion reads 216.0 ps on placement estimates of cts-2's tree and 198.9
ps routed and extracted (the views of signoff-slice-5), so routing may
well take insertion down, but nothing here shows what it does to the
skew. The rebuild routes this tree and reads it again with extracted
parasitics.

Attempt 3: the paths that wanted useful skew
--------------------------------------------

Not run; this is the reading that it would start from. The useful skew of
the routed tile came from the patch stage's setup repair
(runs/route-10.rst, route-11.rst): its leaves sat under ``clk_band_tap1``,
and the misses it answered were mostly paths from ``mem_req0_ready`` into
``u_mem_path.u_channel0``'s address registers, with the crossbar's input
heads next. flat-cts-1 shows the same path as the worst input path of the
rebuild at its clock stage, the worst of that run (+1.2 ps on placement
estimates): the port's 450 ps input delay counts from the mean
clock arrival, the net crosses slice 1 to the band (135 ps in a BUFx12f
repeater), and ``ready`` then passes about twelve gates of the request
arbiter before ``mem_addr[6]``. The cause is logic, not placement:
``ready`` is used early in the arbiter's next-state logic. The fix at its
cause is an RTL change in the memory path channel that computes the next
request for both values of ``ready`` and uses ``ready`` only as the select
of the last multiplexer ahead of the request registers, which would cut
about ten gates from the path and leave the tree balanced. It is not made
here: the RTL is frozen, and the rebuild's route will show whether the
reworked tree needs useful skew at all.

The rebuild's clock stage
-------------------------

flat-cts-1 times the rebuild's first tile clock and ring stages (committed
scripts, placement estimates) against the routed slice of slice-rebuild-1
(cts-5's tree, netlist and parasitics as signoff-slice-6 extracted them),
func at SS: setup +1.2 ps, hold +16.0 ps, insertion 457.4 to 572.1 ps and
98.1 ps of skew with the common path credited (114.7 ps over whole paths).
The worst pair is
``g_slice[6].u_slice/u_bucket/scan.level2_key[67]_reg`` late at 570.7 ps
against ``u_ring_core.core_ring_addr[11]_reg`` early at 457.4 ps (band tap
0), common ``clk_centre/Y`` (15.2 ps of credit). The routed slice spreads
wider than its estimate (its registers 527.0 to 570.7 ps late), and the
slices alone read 96.8 ps, so the margin is thin. That tile stage was
stopped at global route when the slice was rebuilt again with buffered
scan inputs; its figures are those of the same scripts.
