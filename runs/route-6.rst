Route 6: the tile's timing ECO, first part
==========================================

Runs of 2026-12-24. All figures come from the logs of the runs named here,
at SS (ss) and FF (ff) with 5% OCV in the flow's own sessions, on the
database that tile-route-3 routed (route-5.rst).

What signoff-tile-2 showed
--------------------------

- The worst setup path (-127.1 ps, ``u_xbar.g_input[4].u_input.head_distance[23]_reg``
  to ``u_xbar.output_distance[215]_reg``) lost 92 ps to skew: its launch tap
  (``clk_band_tap1``) saw the clock 92 ps after its capture tap
  (``clk_band_tap2``). The tree stage had balanced the taps on placement
  estimates; the routed spines differ (the half0 spine carries two repair
  buffers that half1 does not).
- The worst hold path (-84.9 ps at FF, ``u_ring_head.req_addr[14]_reg`` to
  ``req_addr[0]_reg/SI``) lies in the ring clock's tree. Its 147 registers
  stand in two groups, 81 in the north strip and 66 at the top of the band,
  190 um apart across the north slices. The tree builder's upper buffers
  fell inside a slice, and the legaliser strung all of them along the band's
  top row (x 343 to 507 um), so six leaf nets ran 190 um up the middle
  channel to buffers beside the north registers. Two of those nets differed
  by 35 fF and the two leaves by 120 ps at FF. The same nets gave the clock
  slew of 89.9 ps at TT.

What the ECO's first part does (flow/tile/eco.tcl, eco_clock.tcl)
-----------------------------------------------------------------

It reads the routed tile, extracts it, and then:

1. builds the ring clock's tree again by hand: a root beside the pin, a
   branch buffer over each group, and leaf buffers (BUFx8) over clusters of
   at most 12 registers within 30 um;
2. balances the two ring branches, the eight clk taps and the eight slice
   clock buffers on the extracted arrivals, with BUFx4 delay buffers after
   each point;
3. delays the ring clock to clk's arrival, since the two are related clocks
   in shift mode;
4. repairs slew, setup (10 ps margin) and hold (10 ps margin), legalises
   only the new and resized cells, and takes every wire off for the second
   part (eco_route.tcl: global route, fill, detailed route).

Changed nets get placement estimates; every other net keeps its extracted
parasitics, read again from a copy of the SPEF without the changed nets
(spef_without.py).

Trials
------

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - After the clock edits (setup / hold)
     - After repair, on these parasitics
     - Hold buffers
   * - eco-repair-1
     - ring tree rebuilt, delays ahead of each point, whole SPEF read again
     - -112.95 / -233.94 ps
     - +10.49 / +10.02 ps
     - 1,191
   * - eco-repair-2
     - SPEF read again without changed nets, ring clock delayed to clk
     - -122.22 / -48.28 ps
     - +10.56 / +10.02 ps
     - 1,007
   * - eco-repair-3
     - delay buffers after each point, not ahead of it
     - -110.03 / -45.05 ps
     - +10.42 / +10.02 ps
     - 733

In eco-repair-1 a delay buffer ahead of a point made it earlier: read whole,
the old SPEF section of the net into the point had no node for the new
buffer's pin, so that pin saw no wire. In eco-repair-2 the nets into the
taps and slice buffers were left out of the SPEF and took placement
estimates, which ran up to 36 ps early on those 100 to 200 um nets, so the
balance chased its own target over four rounds (516 to 555 ps). With the
delays after each point (eco-repair-3) those nets keep their extracted
parasitics; after four rounds the clk points stood between 533.3 and
555.6 ps, and the top's registers between 538.6 ps (1st percentile) and
571.2 ps at SS, with one register at 345.1 ps not yet traced. The ring
clock's registers stand at 573.2 to 573.8 ps, with one at 675.9 ps (the
single register of the band group at x 296 um, on a leaf of its own).

eco-repair-3 took 973 s at 8 threads: 387 slew buffers, 50 setup buffers
and 115 resized cells, 733 hold buffers (most on ``u_mem_path``'s slice
response registers and on the ring head's SE pins, whose scan_en now meets
a ring clock 500 ps later), utilization 78.7% of the core after repair.
Before the ECO the extraction read setup -127.08 ps, hold -84.94 ps and 699
slew misses.

Not done
--------

The second part (global route, fill and detailed route of the repaired
tile, about 100 minutes at 12 threads) was started and stopped after a few
minutes so that the session could land; it has not run. So the ECO's
effect on routed timing, on the ring clock's slew and on the 3 M7 markers
is not known, the tile's final database and GDS still come from tile-route-3
before the ECO, and signoff-tile-2 remains the latest tile sign-off.
The balance does not converge to one round: its step (24 ps a BUFx4) is
coarse against the tap's own speed-up when its load becomes a BUFx4.
