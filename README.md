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
`runs/README.rst`): slices 0 to 3 in the south row, 4 to 7 mirrored in the
north row, the top logic in the central band and the port strips along the
north and south edges. The slice's own placement is in `runs/slice_place.png`.

## Status

The design is **not signed off**. RTL, bench, constraints and the flow through
placement exist for both levels; the slice's placed timing is within the
trial target and the tile's is not. Clock tree, routing, GDS, hand-off
views beyond the slice abstract, and the whole `signoff` run are still to come.
Every open item stands in `signoff/pending`.

| Target (specification) | Measured | Source |
|---|---|---|
| core clock 900 MHz (1.111 ns), SS 0.63 V 100 C, 5% OCV, 33 ps setup uncertainty | slice WNS -6.9 ps, TNS -6.9 ps after placement, ideal clocks, placement parasitics | run `place-2` |
| tile timing at 1.111 ns | clk group WNS -40.4 ps (126 endpoints, TNS -2.61 ns); overall WNS -3,290 ps from the flow SDC timing `scan_en` against clk at 140 ring_clk SE pins | run `tile-place-2`, open |
| relaxations per cycle, sustained workload, at least 15.0 | 15.998 (RELAX_PEAK in the busiest 1,024-cycle window) | bench `test=workload`, sign-off bench check |
| BIST result readable on the ring within 20,000 core cycles | 5,239 cycles ring port to ring port; 5,139 in the core | bench `test=bist` |
| both 12-cycle latencies | remote update writes its bank in cycle 9; next-bucket pop in cycle 7 | RTL assertions in every bench run |
| slice at 52% utilization | 52.0% after placement, core 189.648 x 179.550 um | run `place-1` |
| tile 2:1, channels at most 12 um | 814.32 x 407.16 um, channels 11.664 um, band 30.24 um, strips 6.21 um | run `tile-place-1` |
| slice cells (plan 50,000, synthesis at most 75,000) | 75,060 cells, 16,885 um2 with macros | trial synthesis |
| top cells (plan 32,000) | 35,079 cells, 4,687 um2 | trial synthesis |
| SLVT at most 25% of cells | 0% (LVT only) | trial synthesis |
| scan: 16 chains per slice, 8 at the top, within 10% | slice 16 chains, equal within one flop | run `place-1` |
| clock insertion 590 ps, skew 100 ps, IR 3%, DRC, LVS | not measured: no clock tree or routing yet | open |

Mutants: the bench catches 27 of 30 drawn over all modules at the tile (bar
26) and 15 of 20 in control logic (bar 14); the slice's draw passes too. See
`runs/bench_mutants.rst`.

## Building and testing

The test command that CI runs is `.ci/run`, which calls `make ci`: the
`signoff` function checks of both levels (lock, design, bench, mutants), the
slice flow through placement, the floorplan and scan check, the case
generator's check, and `signoff run --early` on both levels.

Other targets: `make synth-slice`, `make place-slice`, `make abstract-slice`,
`make synth-tile`, `make place-tile`, `make check-floorplan`. `build/` holds
every result and may be a link to a cache folder.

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
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts |
| `signoff/` | sign-off configurations, the specification's limits, open items |
| `designs/` | design descriptions read by `signoff` |
| `doc/` | specification, interface, test, integration and verification notes, design review |
| `runs/` | table of runs and records of the runs that decided something |
