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
in `runs/slice_place.png`, and the routed tile of `signoff-tile-10` in
`runs/tile_eco_slew1.png`.

## Status

The slice is **signed off**: its whole `signoff` run ends in SIGNOFF PASS,
with +5.0 ps setup and +2.8 ps hold on extracted parasitics, no slew miss,
0.350% IR drop on VDD and 0.408% on VSS, and clean DRC and LVS (run
`signoff-slice-4`; `signoff-slice-5` rebuilt the slice from an empty build
folder and gave the same figures). Its figures are in `runs/signoff.csv`.

The tile is **signed off** too: its latest whole `signoff` run
(`signoff-tile-10`, on the layout of the ECO's eighth stage) ends in
**SIGNOFF PASS**: 30 checks pass and none is open. Setup is met by +9.6 ps
and hold by +0.2 ps (at TT; +0.3 ps at FF) in every mode and corner, and
no pin is over the 320 ps slew limit (the worst is 0.316 ns at
place18087/A). Routing, the DRC deck (740 of 3,698 windows), LVS, IR drop
(1.930% on VDD, 2.294% on VSS, against 2.5%), power (563.1 mW), clocks,
the bench, gate-level simulation, the RTL proof, equivalence, crossings
and the constraint checks pass, and the record check finds every figure
within 2% of `runs/signoff.csv` (written by `signoff-tile-8`). The
gate-level scan shift passes on all 136 chains (run `scanshift-tile-9`).
The ECO runs in eight stages: clock edits and repair on the extracted tile
(`eco-repair-tile`), a new route (`eco-tile`), threshold-flavour swaps on
the routed tile (`eco-swap-tile`), a patch on the routed tile
(`eco-patch-tile`) that balances both clock trees again on the extracted
wires, skews the clock of the registers that miss setup, splits the
scan-enable fan-out, resizes the drivers of the long nets and puts head
buffers on them, adds delay cells for hold, cuts back the band's supply
straps where they ended 72 nm under the north slices, and routes only the
changed nets with the channels beside the slices closed below M7, a round
of threshold swaps on the patched tile (`eco-touch-tile`), a hold and
long-net ECO (`eco-hold-tile`: M7 spacing for the crossing nets at the
slew limit, mid buffers for the long nets along the band, delay cells for
the hold misses that the patch's route left, and a route of the changed
nets), a last round of swaps timed with the extraction read before the
constraints (`eco-last-tile`), which gives the paths from the ring's input
ports 40 ps of hold in the flow's timer, since their budgets count from a
register that the flow and sign-off pick differently, and a route of the
crossing nets still at the slew limit (`eco-slew-tile`): each gets the
free M7 track nearest its pins over its slice and global-route guides of
its own, since the global router had sent them to the channels between the
slices, where the detailed router left M7 for the channels' M5 and M3; the
last swaps then run again. The routed tile is in
`runs/tile_eco_slew1.png`, and its M7 over slice 1 and part of slice 2 in
`runs/tile_eco_slew1_m7.png`.

One target is still missed, and it is the project's own check, not one of
`signoff`'s: clock skew. Flat timing across the hierarchy (run `flat-10`)
meets setup (+5.0 ps) and hold (+0.7 ps) in every mode, and clock
insertion (584.3 ps against 590 ps), but skew is 139.8 ps against 100 ps,
with the derate's spread on the common clock path taken back as the design
review's R9 budgets it (144.5 ps over whole paths; runs `flat-10`,
`targets-11`). The top's own registers spread from 439.8 ps (the band's
memory path) to 584.3 ps (the south strip; the useful-skew leaves reach
578.6 ps), and the slices' registers alone from 451.7 to 563.5 ps, with
the slices' roots 11.8 ps apart. With the roots lined up the slices alone
would read about 96.5 ps by estimate, so the tile's tree must bring the
slice roots together and the top's registers inside the slices' window;
`runs/route-14.rst` has a probe of clock-buffer flavour swaps for that
(skew-probe-1), the next trial. Every open item stands in
`signoff/pending`; `runs/route-14.rst` records this session's runs, and
the earlier ones are in `runs/route-9.rst` to `runs/route-13.rst`.

The patch trials that led here are kept in branches. `patch-6` (resized
drivers, head buffers and M7 spacing for 241 long nets) took signoff's
slew count from 142 to 64, but its route left the channels beside the
slices open, so the spaced crossing nets ran round the slices on M2 and
M3, and its port head nets went unannotated through bracketed names (run
`signoff-tile-p6`). `patch-7` added a 0.16 um M6 and M7 clock trunk,
balanced on an estimate of it; the band's wide M6 net broke into narrow
pieces and hold failed by 38.7 ps (run `eco-patch-7`). `patch-8` and
`patch-9` mended the names and closed the channels in the patch's route
(68 slews, run `signoff-tile-p9`), but the patch's route moved a neighbour
off the clk trunk's M7 track, the clk launch came 31 ps earlier and the
ring paths failed hold by 24.8 ps. `patch-10`, which adds the hold and
last stages, is the flow on main.

The RTL is frozen as of commit 344de7c. Later RTL changes need a reason from
a report, a review finding or a failing test.

| Target (specification) | Measured | Source |
|---|---|---|
| core clock 900 MHz (1.111 ns), SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | slice: +5.0 ps routed, extracted; tile: +9.6 ps after its ECO; flat: +5.0 ps | runs `signoff-slice-5`, `signoff-tile-10`, `flat-10` in `runs/README.rst` |
| hold at FF, 8 ps uncertainty | slice: +2.8 ps; tile: +0.2 ps at TT and +0.3 ps at FF, met in every mode; flat: +0.7 ps at FF | runs `signoff-slice-5`, `signoff-tile-10`, `flat-10` |
| clock insertion at most 590 ps, skew at most 100 ps (flat, SS) | insertion 439.8 to 584.3 ps (meets), skew 139.8 ps with the common path credited, 144.5 ps over whole paths (misses) | runs `flat-10`, `targets-11` |
| relaxations per cycle, sustained workload, at least 15.0 | 15.998 (RELAX_PEAK in the busiest 1,024-cycle window) | bench `test=workload`, sign-off bench check |
| BIST result readable on the ring within 20,000 core cycles | 5,239 cycles ring port to ring port; 5,139 in the core | bench `test=bist` |
| both 12-cycle latencies | remote update writes its bank in cycle 9; next-bucket pop in cycle 7 | RTL assertions in every bench run |
| coverage at least 90% of lines and branches | 99.6% of lines, 99.1% of branches | `scripts/coverage.sh`, in CI |
| slice at 52% utilization | 51.9% after placement, 53.5% after the clock tree and repair; core 189.648 x 179.550 um, die 191.808 x 181.710 um | runs `place-3`, `grt-2` |
| tile 2:1, channels at most 12 um | 853.2 x 426.6 um, channels 11.664 um, band 49.68 um, strips 6.21 um | tile trial floorplan |
| slice cells (at most 150,000, twice the trial synthesis) | 75,060 cells, 16,885 um2 with macros | synthesis |
| top cells (at most 70,000, twice the trial synthesis) | 35,079 cells, 4,687 um2 | synthesis |
| SLVT at most 25% of cells | slice 0.1%, tile 3.1% | run `targets-11` (`scripts/check_targets.py`) |
| scan: 16 chains per slice, 8 at the top, within 10% | slice 15 of 627 flops and one of 626; top 827 and 828 | `doc/test.rst` |
| IR drop 3% (0.5% slice, 2.5% tile), DRC, LVS | slice: 0.350% VDD, 0.408% VSS, DRC and LVS clean; tile: 1.93% VDD, 2.29% VSS, LVS clean, routing rules and DRC deck clean (740 of 3,698 windows) | runs `signoff-slice-5`, `signoff-tile-10` |

Mutants: the bench catches 27 of 30 drawn over all modules at the tile (bar
26) and 15 of 20 in control logic (bar 14); the slice's draw passes too. See
`runs/bench_mutants.rst`. A four-state reset check in Icarus passes and is in
CI; the gate-level scan shift passes on the routed netlists of both levels.

## Building and testing

The test command that CI runs is `.ci/run`, which calls `make ci`: the
`signoff` function checks of both levels (lock, design, bench, mutants), line
and branch coverage with its self-check, the four-state reset check, the
patch stage's SPEF pin mover's self-test (`scripts/spef_repin_selftest.sh`),
the self-tests of the clock skew script (`scripts/clock_skew.py`) and of
the targets check, the
slice flow through placement, the floorplan and scan check, the case
generator's check, and `signoff run --early` on both levels.

The flow runs by level and stage: `make synth-slice`, `place-slice`,
`cts-slice`, `grt-slice`, `route-slice`, `final-slice` (DEF, netlist and GDS),
`abstract-slice` (the LEF and one Liberty view a corner for the tile), and the
same stages for the tile. `make views` writes the hand-off views of both
levels, and `make signoff` rebuilds both levels to GDS and runs `signoff` at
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
