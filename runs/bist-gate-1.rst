bist-gate-1: March C- BIST on the routed tile netlist
=====================================================

Run of 2026-12-26. BIST had been simulated on the RTL only. This run repeats
it on the signed-off netlists, the tile of ``signoff-tile-10`` with eight
copies of the slice of ``signoff-slice-5`` (``build/tile/6_final.v`` and
``build/slice/6_final.v``, which hold the scan flops), and checks that the
cycle count and the fail-bit map are those of the RTL. The netlists that
sign-off exported (``layout/final.v`` in its folders) hold the same
instances by type and name (44,307 in the tile, the eight slices among them,
and 75,303 in the slice), without the taps, fill and decap, which the script
drops as well.

Commands, from the repository root::

    signoff run signoff/tile.toml --only bench -j 3 --out <folder>     # bench-bist-1
    scripts/bist_gate.sh --out <folder> --jobs 3 --fault 6,1,200,77 --fault 0,7,100,3
    scripts/bist_gate.sh --selftest --out <folder>

``bench-bist-1`` ran the twelve RTL bench runs in 74 s: 16 of 16 items pass
and ``bench_bist_cycles=5239``, from ``+test=bist`` with a stuck bit in bank
2 of slice 3. ``bist-gate-1`` compiled the netlists in Icarus Verilog in 62 s
(7.6 GB at its peak) and ran its three simulations side by side, 1,176 to
1,185 s each at 3.5 GB, 1,250 s in all. It printed::

    clean: pass, no fail bit, bist_cycles 5239, simulation 1185 s
    FIGURE bist_cycles 5239
    fault_6_1_200_77: fault in g_slice[6].u_slice.u_bank1/u_macro found at fail bit 49 (0x0002000000000000) and no other, refusals checked, simulation 1176 s
    fault_0_7_100_3: fault in g_slice[0].u_slice.u_stage/u_macro found at fail bit 7 (0x0000000000000080) and no other, refusals checked, simulation 1182 s
    compile 62 s, in all 1250 s
    BIST GATE PASS (clean run and 2 planted faults)

From the clean run's log::

    BIST_GATE start accepted, request at the ring port in core cycle 399
    BIST_GATE STATUS 0x00000038 after 72 polls, response left the ring port in core cycle 5638
    BIST_GATE BIST_FAIL_HI 0x00000000 BIST_FAIL_LO 0x00000000
    BIST_GATE slice 0 pins: enable high 5130 cycles, 5120 operations

and the same enable and operation counts for the other seven slices. Each
fault run shows its planted bit, the three refusals and ``STATUS`` 0x28::

    bist_gate_tb.dut.g_slice[0].u_slice.u_stage/u_macro.fault_setup: bit 3 of word 100 stuck at 1
    BIST_GATE refused as it should: a run start during BIST
    BIST_GATE refused as it should: a BIST start during BIST
    BIST_GATE refused as it should: a distance read during BIST
    BIST_GATE BIST_FAIL_HI 0x00000000 BIST_FAIL_LO 0x00000080
    BIST_GATE fail bit 7: slice 0 macro 7

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - RTL
     - Gate level (``bist-gate-1``)
   * - ``bist_cycles``, ring port to ring port
     - 5,239 (``bench-bist-1``)
     - 5,239
   * - BIST enable at each slice's pins
     - 5,130 cycles (the sequencer's states)
     - 5,130 cycles
   * - March operations at each slice's pins
     - 5,120 (the sequencer's states)
     - 5,120
   * - planted fault found at
     - bit 26, bank 2 of slice 3 (``bench-bist-1``)
     - bit 49, bank 1 of slice 6, and bit 7, staging of slice 0

Two things had to be mended on the way. The first gate-level attempt stopped
at the first ring response with "ring_out packet is unknown", although every
field printed known: Icarus's ``$isunknown`` returns 1 for the concatenation
of the four port nets. The testbench now checks each field on its own. The
testbench's ring driver first drove a request from a rising ring edge, and
on the RTL (in Verilator) it counted fewer cycles than the tile testbench,
because the request could be sampled at that same edge. It now drives at the
falling edge, so the tile samples each request two ring edges after the last
response, as the tile testbench's driver does, and the netlist gives the tile
testbench's 5,239.

The script's own failures were shown once each. A netlist path that does not
exist stops it before anything runs (``bist_gate: ... is missing``, exit 1).
A tile netlist with a missing semicolon stops it at compilation
(``syntax error``, ``bist_gate: compilation failed``). ``--timeout 100``
compiled (59 s) and then stopped both simulations (``bist_gate: clean timed
out after 100 s``, ``BIST GATE FAIL``). ``--selftest`` on this run's logs
refused all six cases (the clean log as a fault, the fault log as clean, the
neighbouring fail bit, another macro's path, a log cut before its result, a
missing netlist) and printed ``BIST GATE SELFTEST PASS``. Its first version
cut the log after 20 lines, which left the whole result in, so the cut case
passed and the self-test failed. It now cuts the log ahead of the fail bits.

Not checked: timing, since the simulation has no delays; a BIST start during
a run and a run start in the 4 cycles after BIST, which only the RTL
testbench covers; a core or ring reset during BIST; faults other than a bit
that reads as 1 at one word, and macros other than the three that had one
(the SRAM models are behavioural and hold no coupling or transition faults).
