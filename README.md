# Soldotna-SSSP

Soldotna-SSSP is the single-source shortest-path tile of a graph accelerator.
It runs delta-stepping over a graph held in HBM3, relaxing up to sixteen edges
a cycle at 900 MHz in ASAP7. The tile is eight copies of one hardened slice
partition (`sssp_slice`, 4,096 vertices and eight SRAMs each) around a top
level (`sssp_tile`) that holds the 8x8 update crossbar, the memory request and
response paths, bucket control, the BIST sequencer and the register ring head.
The specification is in `doc/spec.rst` and the ports and registers in
`doc/interface.rst`.

![Tile after placement](runs/tile_place.png)

The picture is the tile after placement (run `tile-place-1` in
`runs/README.rst`, with the first 30.24 um band): slices 0 to 3 in the south
row, 4 to 7 mirrored in the north row, the top logic in the central band and
the port strips along the north and south edges. The slice's own placement is
in `runs/slice_place.png`, the routed tile of `signoff-tile-10` in
`runs/tile_eco_slew1.png`, and the routed tile of the current RTL
(`tile-rebuild-8`, not signed off) in `runs/tile_rebuild8.png`.

## Status

This round mended five faults in the design that had been laid out
(`runs/repairs-1.rst`):

- **Lost update in rescan mode.** The fill pass at the end of a heavy
  phase overwrote the head register, so a heavy update that reached a
  rescanning slice during the pass was never opened and the vertices
  reached only through it kept 0xFFFFFFFF. The head now takes the pass's
  result only when it is lower (commit b4db7ce). The bench's `landing` run
  fails without the mend.
- **Ring reset release.** At a ring reset alone, the ring head's
  core-state synchronizer could leave reset an edge after the ring side and
  refuse the third packet with an error. It is now a two-stage data
  synchronizer of the core's reset state on `ring_clk`, set to 1 by the ring
  reset, the value its input has while the core runs (commit 904401e, then
  the core-state crossing below). `scripts/ring_release.sh`, in CI, makes
  each synchronizer flop on `ring_rst_n` resolve an edge late and shows the
  refusal on the old ring head.
- **Core-state crossing.** The first mend of the ring reset release cleared
  that synchronizer from the core's reset register on `clk`, so `core_ready`
  fell between `ring_clk` edges and a request sampled then could get two
  responses or none. `core_ready` now changes only at `ring_clk` edges.
  `scripts/ring_release.sh` fails any flop whose asynchronous control is not
  a reset pin of its own clock, and its selftest shows that on the ring head
  of commit 904401e.
- **Post-route clock stage.** The tile's timing stage moved every tap back
  to the latest slice and added useful skew without a bound. It now keeps
  the clock stage's targets, and its useful skew leaves no register later
  than the latest clk arrival of the balanced tree.
- **Scan timing in the hand-off views.** `make views` now writes a `shift`
  Liberty model per corner beside the `func` one.

Both RTL mends change the layouts, so both levels were laid out again
(`runs/relayout-1.rst`). The slice is signed off on the current RTL:
`slice-rebuild-4`, on the frozen outline of 191.808 x 181.710 um, routed
clean and read +9.80 ps setup and +5.04 ps hold after an ECO of 632
threshold swaps, and its whole sign-off run `signoff-slice-8` read SIGNOFF
PASS with 30 checks passed and none open. The first rebuild of the mended
slice (`slice-rebuild-3`, `signoff-slice-7`) had failed IR drop on VSS
(0.568% against 0.5%) under clock buffers that stood where the rails beside
an SRAM's pin edge have no via stack, and its die had grown past the
34,900 um2 goal. The slice's clock stage now moves clock buffers off those
rail ends, and drop reads 0.27% on VDD and 0.25% on VSS. The slice's
hand-off views are published from `signoff-slice-8`.

The tile is laid out to GDS on the current RTL but not signed off. Its
layout, `tile-rebuild-8` (`runs/tile_rebuild8.png`), is the one that `make
signoff` builds with the flow at commit 3da1004, on the slice of
`slice-rebuild-7` (signed off again as `signoff-slice-9`, SIGNOFF PASS,
with the same figures as `signoff-slice-8`). After the route the tile
takes seven ECO stages: the timing ECO, the flavour swaps, the closing ECO,
a slew stage that routes each crossing net of one load still at 300 ps or
more again on a free M7 track next to its pins (63 nets; the flow's timer
went from 76 to 42 pins over the slew limit), a last pass of the flavour
swaps, a hold stage that puts delay cells on the endpoints still under
10 ps of hold (33 cells, 26 of them at the ring head's response registers,
which missed hold by 7.76 ps in `shift` mode before it) and routes them,
and a trim pass of the flavour swaps, which found nothing to swap. On the
flow's own timer the result reads +7.40 ps setup, +9.94 ps hold and 38
slew misses. Sign-off's timing group on it is `tile-timing-13`:

- **Setup** met in every mode and corner, +7.40 ps at SS.
- **Hold** met in every mode and corner, +9.94 ps at FF in `shift`
  (-7.76 ps before the hold stage, `tile-timing-12`).
- **Clock slew at TT** met (no register clock pin over 60 ps).
- **Data slew** missed: 22, 19 and 37 pins over 320 ps at SS, TT and FF,
  worst 430 ps at `wire21281/A`, whose input net crosses a slice row to
  four pins and so was left by the slew stage, which takes nets of one
  load. These nets cross a slice row, where no repeater can stand.

On a new machine with an empty build folder, `make` lays both levels out
again from committed files. The slice repeats exactly: `slice-rebuild-8`
and its whole run `signoff-slice-10` (SIGNOFF PASS) give the same figures
and views as before. The tile does not: `tile-rebuild-9` (commit 1d692a4)
repeats `tile-rebuild-8`'s placement, clock and ring figures and its 183
global-route overflows, but its timing differs from the global route on
(-74.13 ps against -64.29 ps there; -116.49 ps and 125 slew misses against
-91.85 ps and 93 on the route's extraction; -45.33 ps, hold -6.81 ps and
76 slew misses after the timing ECO's route), while a second run of its
global route on the same machine repeats its figures
(`tile-grt-repeat-1`). So the tile that `make signoff` builds on another
machine need not be `tile-rebuild-8`: the figures here and in
`signoff/pending` are `tile-rebuild-8`'s. After its flavour stage
`tile-rebuild-9` read +5.98 ps setup, +2.62 ps hold and 60 slew misses on
the flow's own timer; its closing ECO's route was running when this round
closed, and its later stages, its final stage and sign-off have not run on
it.

Sign-off's whole run has not run on `tile-rebuild-8`'s final layout. On the layout before the
hold and trim stages (`signoff-tile-12`, the whole run) it read SIGNOFF
OPEN with 28 checks passed, DRC, LVS, IR drop, clocks, levels, the power
record and the function checks among them, and slack, electrical and the
cell-area record open, each under its pending row; the hold stage changed
only 33 cells and 66 nets, and its route was clean. The tile's views,
`func` and `shift` models included, are built from the current layout and
published under `tile-timing-13`.

Flat timing (`flat-11`) and the targets check (`targets-12`) ran on the
layout before the hold stage: +7.4 ps setup, hold -0.4 ps at SS and -0.6
ps at FF in `func` and `bist` (one and two endpoints) and -7.8 ps at FF in
`shift`, clock insertion up to 609.4 ps against 590 ps and skew 174.0 ps
against 100 ps (192.6 ps over whole paths), both misses. The latest leaves
hang behind the timing ECO's useful-skew buffers; the hold stage changed no
clock net. Every miss stands in `signoff/pending` with its figure. The
gate-level scan shift, the chain description, the budgets and the BIST
gate-level run have not run on this layout, so `doc/chains_tile.rst`, the
budget tables and the BIST record still come from the earlier round.

The tile's last layout that was signed off is the earlier round's `eco-slew-1`,
made by the flow at commit 3327975 and signed off as `signoff-tile-10`, on
the slice of `signoff-slice-5` (both SIGNOFF PASS; flat timing `flat-10`
met setup, hold and insertion and missed skew at 139.8 ps against 100 ps).
It predates every mend above and carries four of the five faults: the lost
update in rescan mode, the refused third packet after a ring reset alone,
the post-route clock stage's unbounded moves (its 139.8 ps of skew), and
hand-off views without scan timing. Its ring head is the one before commit
904401e, so it does not carry the core-state crossing. It is kept only as
the record of that round, and the table below marks its figures.

The clock trees and the tile's structure were reworked in the round
before this one:

- **Clock trees** (`runs/skew-1.rst`). The tile's tree runs one trunk from
  the pin to the band centre, with a buffer midway on each spine, taps
  balanced to the slices' mean arrival and stray registers rehung. The
  slice's tree stage balances whole branches by buffer strength. Judged by
  flat timing after the clock stage on placement estimates (`make
  flat-cts`), skew went from 109.7 to 91.6 ps (tile-cts-probe-12) and the
  earlier rebuild's own clock stage read 98.1 ps (flat-cts-1). On global
  route band tap 1 reads 23 ps later than on those estimates and its
  leaves spread over 51 ps (`repair-probe-1`), so the routed skew is not
  yet known.
- **Structure ahead of the route** (`runs/tile-restructure-1.rst`). The
  strap cut, driver sizing, head buffers, scan-enable split, ring tree and
  the crossing nets' M7 come from the grid, placement, a ring stage and
  global route, so the routed tile needs seven ECO stages (`eco-timing-tile`,
  `eco-flavours-tile`, `eco-close-tile`, `eco-slew-tile`, `eco-last-tile`,
  `eco-hold-tile` and `eco-trim-tile`). The eight ECO stages that made `signoff-tile-10`
  are no longer in the flow. Their scripts are kept, outside the build and
  CI, in `flow/tile/legacy_eco/`, and they run at commit b68ca61, whose
  Makefile has their targets. On the earlier clock tree this structure routed clean but read
  -136.1 ps of setup after its route (`restructure-route-1`).

The hand-off views (`views/`, `views/MANIFEST`), chain descriptions
(`doc/chains_slice.rst`, `doc/chains_tile.rst`), the BIST description and
its gate-level run (`doc/bist.rst`, `bist-gate-1`), the collar-slack note
(`doc/collar.rst`, `collar-2`), the partition budgets (`doc/budgets.rst`,
`budgets-1`) and the integration notes are made by committed scripts from
the layouts. The slice's views, its chain description and the collar note
come from `signoff-slice-8` (`signoff-slice-9` rebuilt the same views). The
tile's views come from `tile-rebuild-8` after its hold and trim stages
(`tile-timing-13`), which is not signed off; its chain description, the BIST run, the pin table and the
budget tables still come from the earlier round's layouts. Every open item
stands in `signoff/pending`.

The RTL was frozen at commit 344de7c. Since then it has changed only for
the two mends above, each with a test that fails without it.

| Target (specification) | Measured | Source |
|---|---|---|
| core clock 900 MHz (1.111 ns), SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | current RTL: slice +9.8 ps; tile +7.40 ps in sign-off's timing group (every mode) and +7.4 ps flat (before the hold stage). Earlier round, before the mends: slice +5.0 ps, tile +9.6 ps, flat +5.0 ps | runs `signoff-slice-9`, `tile-timing-13`, `flat-11`; `signoff-slice-5`, `signoff-tile-10`, `flat-10` in `runs/README.rst` |
| hold at FF, 8 ps uncertainty | current RTL: slice +5.0 ps; tile +9.94 ps at FF in sign-off's timing group, every mode met; flat, before the tile's hold stage, -0.6 ps at FF in `func` and `bist` (two endpoints) and -7.8 ps in `shift` (misses), not yet run after it. Earlier round: slice +2.8 ps; tile +0.2 ps at TT and +0.3 ps at FF; flat +0.7 ps at FF | runs `signoff-slice-9`, `tile-timing-13`, `flat-11`; `signoff-slice-5`, `signoff-tile-10`, `flat-10` |
| clock insertion at most 590 ps, skew at most 100 ps (flat, SS) | current RTL: insertion 416.8 to 609.4 ps, skew 174.0 ps with the common path credited and 192.6 ps over whole paths (both miss). Earlier round's layout: 439.8 to 584.3 ps, 139.8 ps | runs `flat-11`, `targets-12`; `flat-10`, `targets-11` |
| relaxations per cycle, sustained workload, at least 15.0 | 15.998 (RELAX_PEAK in the busiest 1,024-cycle window) | bench `test=workload`, sign-off bench check |
| BIST result readable on the ring within 20,000 core cycles | 5,239 cycles ring port to ring port, RTL and gate level; 5,139 in the core | runs `bench-bist-1`, `bist-gate-1` |
| both 12-cycle latencies | local update 4, remote update 9, next-bucket pop 7 cycles, in list and rescan mode | end-to-end monitors over every bench run, `scripts/latency_monitors.sh` (run `latency-1`, in CI) |
| coverage at least 90% of lines and branches | 99.7% of lines (1,782 of 1,787), 99.2% of branches (643 of 648) | `scripts/coverage.sh`, in CI |
| slice at 52% utilization | earlier round: 51.9% after placement, core 189.648 x 179.550 um, die 191.808 x 181.710 um; current RTL: 52.1% of the same core, die 191.808 x 181.710 um (34,853 um2 in sign-off, within the 34,900 um2 goal) | runs `place-3`, `grt-2`; `slice-frozen-1`, `signoff-slice-8` |
| tile 2:1, channels at most 12 um | 853.2 x 426.6 um (ratio 2.0000), channels 11.664 um, band 49.68 um, strips 6.21 um | `tile-rebuild-2`, `tile-rebuild-6` and `tile-rebuild-7` floorplans |
| slice cells (at most 150,000, twice the trial synthesis) | 75,533 cells after synthesis, 66,910 in the layout's count | `signoff-slice-8` |
| top cells (at most 70,000, twice the trial synthesis) | 34,711 cells, 4,655 um2 | synthesis of `tile-rebuild-6` and `tile-rebuild-7` (the same count as `tile-rebuild-1`'s) |
| SLVT at most 25% of cells | slice 0.9%, tile 2.2% | run `targets-12` (`scripts/check_targets.py`) |
| scan: 16 chains per slice, 8 at the top, within 10% | slice 15 of 627 flops and one of 626; top 827 and 828 | `doc/test.rst` |
| IR drop 3% (0.5% slice, 2.5% tile), DRC, LVS | current RTL: slice 0.27% VDD, 0.25% VSS, DRC and LVS clean; tile before its hold stage 2.29% on the worse rail, LVS clean, DRC deck clean (740 of 3,698 windows), not yet run after it. Earlier round: slice 0.350% VDD, 0.408% VSS; tile 1.93% VDD, 2.29% VSS, LVS clean, routing rules and DRC deck clean (740 of 3,698 windows) | runs `signoff-slice-8`, `signoff-tile-12`; `signoff-slice-5`, `signoff-tile-10` |

Mutants: the bench catches 27 of 30 drawn over all modules at the tile (bar
26) and 19 of 20 in control logic (bar 14; 104 differs only when a clear
meets a fill pass, which no run start allows); the slice catches 28 of 30
and 19 of 20. See
`runs/bench_mutants.rst`, which also records the `joins` run: a fault in
the update unit that built the landing input's least flag from lane 0
against lane 1 passed every earlier run, and `joins` fails it
(`bench-mutant-46`). A four-state reset check in Icarus passes and is in
CI, and so is a check of the ring reset release with each synchronizer flop
on `ring_rst_n` resolving one edge late and of every asynchronous control's
source (`scripts/ring_release.sh`); the
gate-level scan shift passes on the routed netlists of the slice
(`scanshift-slice-11`, current RTL) and of the earlier round's tile
(`scanshift-tile-10`). The worst functional path through an SRAM collar has
+9.8 ps at SS (bank 2's read data through 50.4 ps of bypass, the slice's
worst path; run `collar-2`), and the one set of slice
budgets holds at all eight placements (least setup +136.4 ps at SS, hold
+18.1 ps at FF; run `budgets-1`).

## Building and testing

The test command that CI runs is `.ci/run`, which calls `make ci`: the
`signoff` function checks of both levels (lock, design, bench, mutants), line
and branch coverage with its self-check, the four-state reset check, the
ring reset release check with its self-test, the
patch stage's SPEF pin mover's self-test (`scripts/spef_repin_selftest.sh`),
the self-tests of the clock skew script (`scripts/clock_skew.py`), of
the targets check and of the pin table reader, the end-to-end latency
monitors with their self-test (`scripts/latency_monitors.sh`), the slice
flow through placement, the floorplan and scan check, the case generator's
check, and `signoff run --early` on both levels.

The flow runs by level and stage: `make synth-slice`, `place-slice`,
`cts-slice`, `grt-slice`, `route-slice`, `final-slice` (DEF, netlist and GDS),
`abstract-slice` (the LEF and one Liberty view a corner for the tile), and the
same stages for the tile, where the clock stage is followed by the ring
tree (`ring-tile`) and the route by seven ECO stages (`eco-timing-tile`,
`eco-flavours-tile`, `eco-close-tile`, `eco-slew-tile`, `eco-last-tile`,
`eco-hold-tile`, `eco-trim-tile`). `make flat-cts` times both levels flat after their
clock stages on placement estimates, which is how a clock tree is judged
before routing. `make views` writes the hand-off views of both levels into
`build/<level>/views`; `make views RUN=<run>` (or `views-publish`) also
copies the LEF, Liberty, SDC and chain files into `views/` and renews
`views/MANIFEST`, which gives every view's SHA-256, the GDS, SPEF and
netlist included, since those are not committed. `make chains` writes the
chain descriptions, `scripts/bist_gate.sh` runs BIST on the final netlists,
`scripts/collar_slack.py` and `scripts/budget_slack.py` write the collar
and budget tables. `make signoff` rebuilds both levels to GDS and runs `signoff` at
each level with the project's own checks: `make flat-timing` (both levels'
netlists and parasitics, all eight slice copies, SS and FF in every mode),
`make check-targets` (utilization, outline, channels, chains, SLVT share,
insertion and skew), and `scripts/scan_shift.sh`. `build/` holds every result
and may be a link to a cache folder.

Tools the project needs, all used where they are installed: the `signoff`
sign-off command (the project's sign-off; configurations in `signoff/`),
OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and
Python 3. The ASAP7 platform of OpenROAD-flow-scripts is read from
`$FLOW_HOME/platforms/asap7`.

## Rebuilding

`make signoff` on a clean checkout rebuilds both levels from the RTL and
runs every check. Each stage stores the digest of its inputs' contents next
to its database, so a run that stops resumes where it stopped: run `make
signoff` again with the same `build/` (which may be a link to a cache
folder). The detailed router's result depends on its thread count, so the
routing stages are pinned in the Makefile (8 threads for the slice, 12 for the tile);
the other stages repeat at the default of 4. Across machines the slice
repeats exactly (`slice-rebuild-8`), but the tile does not: from its global
route on, `tile-rebuild-9` read other timing than `tile-rebuild-8`, though
its global route repeats on one machine (`tile-grt-repeat-1`); the cause
is not found.

Wall times of this round's rebuild on a new machine, other runs sharing
it (seconds; slice from slice-rebuild-6 and its views, tile from
tile-rebuild-7):

| Stage | Slice | Tile |
|---|---|---|
| floorplan, grid | 75 | 186 |
| placement | 767 | 264 |
| clock tree (and the tile's ring tree) | 297 | 226 + 122 |
| global route | 1,481 | 537 |
| detailed route (slice 8 threads, tile 12) | 3,120 | 5,062 |
| ECO, final, GDS | 233 | timing ECO 1,053 and its route session 3,931; flavours 570; final 11 and the GDS stream |
| abstract (three corners) | 250 | |
| views (three corners, nine SDC, three shift models; the sessions' sum) | 738 | not yet run |

The slice's placement and clock stages ran at the default of 4 threads.
The tile's stages before its route ran at 8 (`make final-tile THREADS=8`),
and whether they repeat at 4 has not been checked.
`signoff` took 5,422 s for the slice beside the tile's route, flat timing
takes about 30 minutes and the tile's gate-level scan shift about 20, so a
rebuild with all checks takes most of a working day.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the tile testbench and the SRAM macro models |
| `model/` | functional model and case generator |
| `tests/cases/` | generated bench cases |
| `constraints/` | SDC for each level and mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, clock tree, routing and view scripts |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, test, integration and verification notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
