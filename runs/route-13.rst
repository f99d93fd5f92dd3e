Tile: hold and long-net ECO after the patch, and the port budgets' reference
============================================================================

Runs of 2026-12-26 (ninth session). Timing is at SS with 5% OCV unless a
line says otherwise; "own extraction" means the flow's extraction with the
kit's rules, not signoff's. The runs start from eco-patch-9 and its
eco-touch (branch patch-9, runs/route-12.rst), whose database and
extraction were copied into the branch's folder.

Why the ring paths lost their hold in eco-patch-8 and eco-patch-9
-----------------------------------------------------------------

clk_root_clk (clk_root/Y to clk_south and to wire23176, the repeater of the
trunk into the band) has the same route in eco-patch-5 and eco-patch-9: M7
at x 427.472 um from y 3.2 to 188.0 um, wire for wire (read from both
6_final.def). What changed is its neighbour: on eco-patch-5's layout
net22795 ran 182 um on the next M7 track (x 427.408 um, y 5.5 to 187.4 um);
the patch's route moved net22795, and no other M7 wire stands within 0.4
um of the trunk in eco-patch-9. So the trunk's load fell from 39.2 to 24.6
fF (signoff-tile-p9), its repeater's stage got 31 ps faster at FF, and the
clk launch into u_ring_core came earlier while the ring_clk capture in
u_ring_head stayed. The patch's first session had timed its hold cells on
the pre-patch extraction, which still had the neighbour.

eco-hold-1: a hold and long-net ECO on the touched tile
-------------------------------------------------------

Branch patch-10 (commits 9c264f8, 85bacab, 712cc0d), a sixth ECO stage
(``make eco-hold-tile``, flow/tile/eco_hold.tcl and eco_hold_route.tcl),
first session timed on eco-patch-9's own extraction at SS, TT and FF:

- long nets: 125 nets with a slew of 290 ps or more at a limited load; 90
  that cross a slice (pins 150 um or more apart in y) got the rule
  spaced_m7 (M7 spacing 0.16 um), each with its hold slack checked against
  half its wire delay (the lowest: ring_in_data[10], 87.5 ps of hold, 91.6
  ps of wire); 29 along the band (80 um or more in x, under 60 um in y) got
  a BUFx12f half way to their far loads; 6 were left. A wider M7 wire was
  not tried: the kit's deck wants V6 exactly as wide as the M7 above it
  (V6.M7.AUX.2) and no even multiple of the minimum width (M7.W.3).
- hold: 84 delay cells (HB1 to HB4) on 87 endpoints under 8 ps at any
  corner, in three rounds; 3 endpoints (u_xbar.g_input[7].u_input.
  head_distance[28, 30, 31]) stopped by setup; own timer hold -24.84 ps
  before, +1.11 ps after, setup -1.25 ps unchanged.
- The first session's procedures come from the patch's first session's
  text; rerun so, it wrote the same edits and log, byte for byte.
- Second session (the patch's route session as it stands, on the touched
  database and these edits), 10 threads: 310 nets routed, violations
  8,516, 1,281, 438, 4, 0; 5,494 s, peak 30.5 GB. Own extraction: setup
  +9.59 ps, hold +1.19 ps, 15 slew misses.

signoff-tile-p10 (whole run on eco-hold-1 in the branch's folder, -j 10,
stopped in its DRC group once eco-last-1 was made): size, placement,
structure, design, grid, bench, equiv, coverage, macros, gatesim,
crossings, parasitics, corners, power, rtl, mutants, exceptions, clocks,
constrained, sdc, IR and routing pass (lock read N/A in that folder).

- electrical: 15 slews at SS (14 TT, 14 FF), worst 0.547 ns at
  wire22762/A, all on spaced crossing nets. The rule cost them M7 tracks
  beside their ends: net24728 ran 190 um of M5 and 34 um of M7, net22898
  87 um of M3 and 102 um of M5 along slice 1's side rim (x 229.3 to 229.5
  um) and no M7, and nets that kept M7 detoured on M4 for up to 138 um.
  Nets that kept a straight M7 run gained: wire20982/A went from 0.739 to
  0.415 ns.
- slack: setup +9.6 ps; hold fails by 6.1 ps at TT (5 endpoints) and 2.0
  ps at FF (2) in every mode, from ring_in_addr and ring_in_data into
  u_ring_head.ring_out_* in the north strip.

The port budgets' reference
---------------------------

The tile's SDC counts each port's budget from the register nearest the
clock's mean arrival (at_mean_arrival). In signoff-tile-p10's func session
at TT that register is u_ring_head.u_ack_sync.data_out_reg, on the band's
ring_clk branch (early arrival 358.4 ps); in the flow's session (three
corners, the scan enable free) it is scan_lockup_0, and the flow's timer
read those paths at +21.9 ps. Reading the extraction before the
constraints did not change the flow's choice.

eco-last-1: swaps timed as sign-off times
-----------------------------------------

A seventh ECO stage (``make eco-last-tile``, flow/tile/eco_last.tcl,
commit 5c3cdf5): the hold ECO's extraction read before the constraints,
hold swaps to slower flavours under 10 ps at SS, TT and FF (136 cells;
140 paths left under 10 ps with nothing to swap), then the paths from
ring_in_* swapped until they have 40 ps (57 cells; worst ring path +27.4
ps on this timer, ring_out_addr[5] +32.3 ps). 193 cells in all, no wire
changed; setup +9.59 ps, hold +1.19 ps, 15 slew misses.

flat-p10 (``make flat-timing`` on signoff-tile-p10's netlist and extraction,
eco-hold-1, all modes at SS and FF, 1,918 s): setup +5.0 ps, hold -2.0 ps
at FF (2 endpoints, the ring ports of signoff-tile-p10), insertion 583.8
ps (444.7 ps earliest), skew 134.2 ps with the common path credited (139.2
ps over whole paths).

Main's new layout and its whole run
-----------------------------------

patch-10 was merged into main (the flow now runs eco-hold-tile and
eco-last-tile after eco-touch-tile), and the branch's stage results were
copied into main's build folder with their digests (``make -n final-tile``
then had nothing to do).

signoff-tile-8 (whole run on main, -j 10, ``--record``, 3,451 s for its
DRC group): SIGNOFF OPEN, 28 checks pass; open: electrical, on the pending
list. Setup +9.6 ps at SS, hold +0.2 ps at TT (ring_in_cmd[0] into
u_ring_head.ring_out_cmd[0]_reg) and +0.7 ps at FF, in every mode; 15
slews at SS (14 TT, 14 FF), worst 0.547 ns at wire22762/A, the same pins
as signoff-tile-p10; routing, the DRC deck (0 markers judged on 740 of
3,698 windows; 651,289 markers in 19 rules that stock blocks break too),
LVS, IR (1.930% VDD, 2.294% VSS), power (563.12 mW), parasitics, clocks,
crossings and the constraint groups pass. The record group wrote 20
figures to runs/signoff.csv and compared none; the next whole run compares
them.

flat-9 (``make flat-timing`` on signoff-tile-8's netlist and extraction,
all modes at SS and FF): setup +5.0 ps, hold +0.7 ps at FF (+14.5 ps at
SS), insertion 583.8 ps (444.7 ps earliest), skew 134.2 ps with the
common path credited (139.2 ps over whole paths): the worst pair is
u_mem_path.rsp_valid_band[0]_reg (583.6 ps late) against
u_mem_path.u_channel0.band_addr[84]_reg (444.7 ps early), common path up
to clk_root/Y only (4.7 ps of credit). The slices' registers lie between
450.4 and 568.7 ps; the top's own registers between 444.7 and 583.8 ps.

targets-10 (``make check-targets`` on flat-9): insertion passes (583.8
ps against 590 ps), skew fails (134.2 ps against 100 ps); SLVT 0.1% slice,
3.1% tile; utilization, outline, channels and chains pass, and every
self-test refuses its bad input.

scanshift-tile-8 (``scripts/scan_shift.sh tile`` on eco-last-1's netlist):
136 of 136 chains shift as their chain files say, 1,084 cycles, 1,125 s.

What is left
------------

- The 15 slews: the crossing nets need M7 tracks kept for them near their
  ends, not a spacing rule that the router cannot meet there; a pre-route
  or per-net track assignment of the crossing nets over the slices is the
  next trial. The global router did plan them on M7: in eco-last-1's
  database (read with odb, net guides) net22898 has 181 um of M7 guides and
  133 um of M4, net24728 217 um of M7; it was the detailed router that left
  M7 for M5 and M3 (net22898 has no M7 wire). In this incremental route the
  neighbours' wires stay where they are, so a spaced net finds no M7 track
  in its guides with 0.16 um free on both sides; ripping up the crossing
  nets' M7 neighbours with them, or routing the crossing nets before the
  rest, would let the rule be met. The M4 detours of up to 138 um were in
  the guides already.
- Skew: the top's own registers spread over 139 ps; the useful-skew leaves
  of the crossbar and the south strip's delay chains sit late, the band's
  memory path early.
- The ring ports' hold stands on a 40 ps margin in the flow's timer,
  because the port budgets' reference register differs between the flow's
  session and sign-off's; the worst ring port path came out at +0.2 ps in
  signoff-tile-8.
