Tile: the crossing nets routed straight over the slices
=======================================================

Runs of 2026-12-26 (tenth session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's. The runs start from main's build of eco-last-1
(runs/route-13.rst).

Where the spaced crossing nets' M7 went
---------------------------------------

A global route of eco-last-1's database with the 15 nets of
signoff-tile-8's slew misses taken off (M2 to M7, the channels closed
below M7 as in the ECO routes; read with odb, net guides) put every one
of them on M7 in a channel between two slices, not over a slice: x 224.6
to 229.7 um (between slices 0 and 1) for the six nets whose pins stand at
x 271 to 300 um, and x 427.5 to 433.2 um (between slices 1 and 2) for the
nine at x 466 to 494 um. Each reached its channel by up to 70 um of M4 or
M6 along the strip and the band. The detailed router then used the M5 and
M3 of the channel and of the slice's 1.08 um side rim (outside the
abstract's blockage) in place of the M7 guide: net24728 ran along x 432.4
to 432.6 um on M4, M5 and M6 jogs from y 6 to 223 um. Over the slices M7
is nearly empty: at y 50, 100 and 150 um the routed DEF has about 50
signal wires and 20 supply straps in each 50 um of width (about 780
tracks).

The hold side was read first, on the hold ECO's extraction: the 15 nets'
loads have 127 ps or more of hold at SS, TT and FF, and a straight M7
crossing takes less than half of their wire delay away, so no delay cell
went with them.

eco-slew-1: an eighth ECO stage
-------------------------------

Commit 3327975, ``make eco-slew-tile`` (flow/tile/eco_slew.tcl,
m7_columns.py, eco_slew_last.tcl), on eco-last-1, 12 threads:

- 24 nets with a slew of 290 ps or more at a load that carries the
  library's limit and pins 150 um or more apart in y (the 15 of
  signoff-tile-8 and 9 between 297.5 and 318.1 ps in the flow's timer);
  none refused.
- Each got the free M7 track nearest its pins (m7_columns.py on the
  session's DEF: 0.2 um clear of every other M7 shape over the crossing,
  and two global-route columns or more from the other nets' tracks; all
  within 7.0 um of their pins' mean x) and guides of its own: the pins'
  gcells on M1 to M3, a row of gcells from each pin to the track's column
  on M2 to M6, and the column on M7 from strip to band. Only these nets
  lost their wires.
- Detailed route: 38 violations after the first pass, 0 after the
  second; 3,943 s for the session, peak 23.1 GB; no antenna violation.
- Each net now has 185.2 to 189.7 um of M7 and under 11 um on all other
  layers (net22898: 187.3 um of M7, where it had none).
- Own extraction: setup +9.61 ps, hold +0.57 ps, no slew miss (15
  before).
- Second session (the last swap stage's script as it stands, on this
  layout and extraction): 256 cells to R flavour for hold under 10 ps;
  the ring ports kept their 40 ps (worst +27.4 ps in this timer, nothing
  to swap); setup +9.61 ps, hold +0.86 ps, no slew or capacitance miss,
  412 s.

The route moved the clk trunk's neighbours away: nine of the old routes
ran in the channel between slices 1 and 2, beside clk_root_clk's M7 at x
427.472 um (runs/route-13.rst). The band's earliest register came 4.9 ps
earlier in flat-10 than in flat-9 (439.8 against 444.7 ps), and skew grew
by as much (below).

Thread counts pinned
--------------------

The detailed router's result depends on its thread count. The Makefile
now runs the ECO sessions that route at the count that made the layout
on record, whatever THREADS says: the patch's two sessions and the hold
route at 10 (eco-patch-9, eco-hold-1), the slew stage's two sessions at
12 (eco-slew-1). The other sessions ran at the default of 4, as their
logs in main's build folder say.

signoff-tile-9 and signoff-tile-10
----------------------------------

signoff-tile-9 (whole run on eco-slew-1, -j 10, stopped after its timing
groups): no pin over the slew limit at any corner or mode (worst 0.316 ns
at place18087/A); the electrical check failed only on its pending item,
since nothing failed under tile:electrical any more. The row was taken
off and the run stopped; its layout, netlist and extraction stayed in its
folder for flat-10.

signoff-tile-10 (whole run on eco-slew-1, -j 10, in its own folder,
3,578 s for its DRC group): **SIGNOFF PASS**, 30 checks pass, none open
(N/A: frozen, antenna, rebuilt, faults).

- slack: setup +9.6 ps at SS (u_xbar.g_input[4].u_input.head_vertex[4]
  into u_xbar.g_input[7].u_input.head_distance[28]); hold +0.2 ps at TT
  (ring_in_cmd[0] into u_ring_head.ring_out_cmd[0]_reg), +0.3 ps at FF
  (mem_rsp_data[189] into u_mem_path.rsp_data_band[189]_reg) and +3.2 ps
  at SS, the same in func, shift and bist.
- electrical: no pin over the slew limit (worst 0.316 ns at
  place18087/A), no capacitance miss.
- routing clean; the DRC deck judged 0 markers on 740 of the die's 3,698
  windows (651,648 markers in 19 rules that stock blocks break too are not
  judged); LVS clean (metal and vias traced to the cells' pins).
- IR drop 1.930% on VDD, 2.294% on VSS; power 563.1 mW (workload, TT).
- record: all 22 items within 2% of runs/signoff.csv as signoff-tile-8
  wrote it (setup 9.606 against 9.594 ps, hold 0.211 ps as recorded,
  power 563.1 against 563.12 mW; wire length 1.0394e6 um).

flat-10, targets-11 and scanshift-tile-9
----------------------------------------

flat-10 (``make flat-timing`` on signoff-tile-9's netlist and extraction,
all modes at SS and FF, 1,897 s): setup +5.0 ps, hold +0.7 ps at FF (+6.8
ps at SS), insertion 584.3 ps (439.8 ps earliest), skew 139.8 ps with the
common path credited (144.5 ps over whole paths). The worst pair is
u_mem_path.rsp_valid_band[0]_reg (584.3 ps late) against
u_mem_path.u_channel0.g_fifo[3].u_fifo.store[0][1]_reg (439.8 ps early),
with 4.7 ps of credit at clk_root/Y.

Read by slice from flat-10's func SS clock tree (late maximum, early
minimum, their difference without credit): slices 0 and 4 551.3 / 451.7
(99.6 ps), slices 1 and 5 562.1 / 461.3 (100.8), slices 2 and 6 563.5 /
462.3 (101.2), slices 3 and 7 555.6 / 455.2 (100.4), the top's own
registers 584.3 / 439.8 (144.5). Two registers in different slices share
only the path to clk_root/Y, so the slices alone are 107.1 ps apart with
the credit (563.5 less 451.7 less 4.7): even with the top's registers
inside the slices' range the skew would miss. Each slice's own tree
spreads over about 50 ps before the 5% derate, by estimate with the
derate taken off whole paths (slice 6: 563.5 / 1.05 = 536.7 ps against
462.3 / 0.95 = 486.6 ps), where the design review's R9 plans 25 ps.

targets-11 (``make check-targets`` on flat-10): insertion passes (584.3
ps against 590 ps), skew fails (139.8 ps against 100 ps); SLVT 0.1% slice,
3.1% tile; utilization, outline, channels and chains pass, and every
self-test refuses its bad input.

scanshift-tile-9 (``scripts/scan_shift.sh tile`` on eco-slew-1's netlist):
136 of 136 chains shift as their chain files say, 1,084 cycles, 1,176 s.

What is left
------------

- Skew (the project's own target check). Read from flat-10's func SS
  clock tree: the slices' roots (g_slice[i].u_slice/clkbuf_0_clk/Y) arrive
  at 356.8 ps (slices 0 and 4), 360.6 (3, 7), 367.4 (1, 5) and 368.6 ps
  (2, 6), late; 3,724 of the top's 6,479 registers arrive early before
  462.3 ps (the band taps' leaves) and 534 late after 563.5 ps (the south
  strip's taps and the crossbar's useful-skew leaves). With the eight
  slice roots at one arrival, the slices alone would read about 96.5 ps
  (slice 6's own 101.2 ps less the 4.7 ps credit), so the top's registers
  must fit inside the slices' window and the slice roots must line up.
- skew-probe-1 (a scratch session on eco-slew-1's database and extraction,
  flow timer at SS, TT and FF; its script is not in the repository): the
  clock buffers take flavour swaps without new wires. The top two levels
  of the four band taps to R (8 cells) made the band's registers about 22
  ps later (late arrival at SS, clk_band_tap1's first 401 sinks 516.5 to
  544.7 ps before, 539.1 to 567.2 ps after); the top five levels of the
  four south taps' delay chains to SL (20 cells) made the south strip
  about 20 ps earlier (clk_south_tap0 571.7 to 584.3 ps before, 552.0 to
  564.6 ps after). Setup stayed at +9.61 ps; hold went from +4.2 to +16.6
  ps at SS and from +0.9 to +12.7 ps at TT, and to -0.69 ps at FF on one
  endpoint (u_xbar.g_input[7].u_input.head_distance[28], one of the three
  that the hold ECO could not mend for setup). The whole band trees to R
  (730 cells) made them about 80 ps later, the whole south trees to SL (133
  cells) about 64 ps earlier. A uniform shift does not serve, though:
  the crossbar's useful-skew leaves (clkbuf_leaf_*_clk_band_tap1_clk_skew_*,
  583.8 ps late in flat-9) hang below clk_band_tap1, so its top levels to
  R would make them about 22 ps later still, and making them earlier takes
  the setup that they give the crossbar's head registers (+9.6 ps now).
  The next trial is a swap-only clock stage that shifts each tap and each
  slice root by its own amount, read on every sink (this probe read the
  first 401 sinks of each tap, late arrivals only) and checked by flat
  timing.
- How much room there is, from flat-10's func SS clock tree (late and
  early arrivals): the crossbar's useful-skew leaves (182 registers) 534.1
  to 578.6 ps late, 466.5 to 504.4 ps early; the band's other registers
  (5,777) 503.6 to 557.4 ps late, 439.8 to 484.7 ps early; the south
  strip's (520) 559.7 to 584.3 ps late, 490.0 to 514.0 ps early. With the
  4.7 ps credit, every late arrival must stand within 104.7 ps of every
  early one. Kept where they are, the useful-skew leaves (which the
  crossbar's setup of +9.6 ps rests on) allow no early arrival before
  473.9 ps; the slices would then have to come about 22 ps later (their
  latest register near 585.5 ps, inside the 590 ps insertion limit), the
  south strip at least 6 ps earlier, and the band's other registers,
  which span 117.6 ps from their earliest early to their latest late
  arrival, more than the 104.7 ps allowed, need each tap shifted by its
  own amount and their own spread cut. This is arithmetic on flat-10's
  figures, not a run.
- Hold margins are thin at sign-off: +0.3 ps at FF on
  mem_rsp_data[189] into u_mem_path.rsp_data_band[189]_reg, where the
  flow's timer reads +0.86 ps; the ring ports keep their 40 ps in the
  flow's timer (+27.4 ps worst, nothing left to swap).
- The slew stage picks tracks from a DEF parse (m7_columns.py) that does
  not read the supply nets' generated via arrays, which lie inside their
  straps' width; it takes tech via pads as 0.064 by 0.160 um.
