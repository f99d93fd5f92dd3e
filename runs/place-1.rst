place-1: slice detailed placement
==================================

The slice was placed through detailed placement on the netlist with queue
depth 4, the per-unit reset registers and the 16 stitched scan chains. The
flow's own report showed a WNS of -2,950 ps::

    Startpoint: bist_enable_q_reg (rising edge-triggered flip-flop clocked by clk)
    Endpoint: scan_out[13] (output port clocked by clk)
    2222.0 2222.0   clock clk (rise edge)
    -5000.0 -2811.0   output external delay
    -2950.6   slack (VIOLATED)

``bist_enable_q_reg`` had become the last flop of chain 13, and the two-cycle
multicycle path from it took precedence over the scan ports' own exception,
so the scan output was timed with a 5 ns budget in two cycles. The path does
not exist in ``func`` (scan outputs are false paths there), and it is not the
path that the exception is written for. We limited the BIST enable's
multicycle path to register endpoints (``-to [all_registers]``).

Timed again with ``constraints/slice_func.sdc`` on the same database (OpenSTA
in OpenROAD, SS, placement parasitics, ideal clocks), the slice misses by
43.9 ps, inside the 55 ps that the trial allows::

    mem_req_addr[12] (output)             228.00  271.89  -43.89 (VIOLATED)
    xbar_out_vertex[4] (output)           228.00  241.02  -13.02 (VIOLATED)
    u_update/bank[3].pipeline.queue.entry_distance[3][4]_reg/D  1049.02 1051.88 -2.86 (VIOLATED)

The two output misses are pin registers whose QN also feeds the next flop of a
scan chain, driving the port through an INVx1. Timing repair after placement
(not run in this stage yet) or a chain order that keeps pin registers at chain
ends will remove them. The update unit's queue entry is the merge-by-minimum
path, 3 ps short.

Not run: repair_timing, clock tree, hold, routing.
