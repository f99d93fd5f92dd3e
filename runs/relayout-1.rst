Both levels laid out again
==========================

Runs of 2026-12-27, on the RTL with both mends of ``repairs-1.rst``. The
slice was laid out on its frozen outline with one change to its clock
stage, and signed off. The tile was then laid out on the slice's new views.

Slice IR drop at the rail ends
------------------------------

``signoff-slice-7`` failed its IR check on VSS, 0.568% against 0.5%. The
worst node was ``u_bucket/bucket_mask[28]_reg`` at (115.5, 84.2) um, in the
first row segment right of bank 2's SRAM, whose pin edge faces right. The
power grid keeps M3 and M4 clear for 4 um beside every pin edge so that the
router can reach the pins, and so the rails there have no via stack up to
the M5 straps. Between the macro's halo and the first strap past the
keep-out (5.4 um here) each rail is fed from one end only. The solver's
current file shows the rail at y = 84.24 um carrying its whole load to the
stack at x = 120.18 um.

A leaf buffer and the SRAM clock buffer stood on that rail, and two tree
buffers in the row above, all within 3 um. Some lines of the solver's
voltage file, worst first:

.. code-block:: text

   u_bucket/bucket_mask\[28\]_reg,VSS,M1,115.5330,84.2400,0.003978
   clkbuf_macro_6,VSS,M1,116.6400,84.2400,0.003956
   clkbuf_leaf_887_clk,VSS,M1,116.5320,84.2400,0.003956
   FILLER_308_2151,VSS,M1,117.2610,84.2400,0.003313
   clkbuf_7_29__f_clk,VSS,M1,75.3300,71.2800,0.002686

The next hot spot (2.7 mV, left of bank 1's pin edge) was also a clock
buffer in a pin-edge strip. Clock buffers switch twice a cycle and
draw the most current of any cell, so the clock stage now moves every clock
buffer that lands in such a strip along its row to 0.5 um past the first
stacked strap (``clear_rail_ends`` in ``flow/slice/cts.tcl``). The moves
are 0.6 to 5.3 um, before the tree balance, so the balance sees them. On
``slice-rebuild-4`` 92 buffers moved and one (``clkbuf_macro_5``, beside
bank 3) was back in a strip after legalisation. The comment above the
procedure names bank 6 for the worst strip. It was bank 2's, and the
comment will be put right with the slice's next change, since any edit to
the script starts the slice's layout again.

slice-rebuild-4
---------------

The slice started from ``slice-frozen-1``'s placement (the frozen outline,
191.808 x 181.710 um) and ran ``make abstract-slice``: the clock stage at 4
threads, the routing stages at their pinned 8.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement (``slice-frozen-1``)
     - -8.80
     -
     -
   * - clock tree
     - +27.07
     - +8.30
     - registers 227.5 to 259.0 ps at SS, 434 s
   * - global route
     - -18.36
     - +10.0
     - three repair rounds, 2,430 s
   * - route, own extraction
     - -7.94
     - +7.89
     - 0 violations, 3,759 s, peak 28.2 GB
   * - ECO (threshold swaps)
     - +9.80
     - +5.04
     - 628 cells to SL, 4 slower, 281 s

The hold figure fell by 2.9 ps with the SL swaps, and the hold swaps found
nothing more to slow that kept 20 ps of setup at its output. The views'
insertion at SS is 202.9 ps (``slice-rebuild-3``: 202.0 ps).

The slice's sign-off
--------------------

The views were published from the layout first (``make views-slice
SLICE_RUN=signoff-slice-8``), and the two pending rows that
``signoff-slice-7`` had left (IR drop and die area) were taken off. The
whole run (``signoff run signoff/slice.toml -j 4``) read SIGNOFF PASS with
30 checks passed and none open:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 4049 s
   PASS  gatesim      24 of 24 items passed, 4626 s
   PASS  drc          3 of 3 items passed, 5193 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS slice: 30 passed; not applicable: frozen, antenna, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-7
     - signoff-slice-8
   * - IR drop, VDD / VSS
     - 0.422% / 0.568%
     - 0.27% / 0.25%
   * - die area
     - 34,984 um2
     - 34,853 um2
   * - setup / hold
     - +7.88 / +7.74 ps
     - +9.80 / +5.04 ps
   * - power
     - 68.42 mW
     - 68.46 mW

Tile trials on a provisional slice abstract
-------------------------------------------

While the slice routed, the tile was taken to global route on an abstract
written from the slice's clock-tree database with estimated parasitics
(``ABSTRACT_SOURCE``). Its LEF is identical to the routed slice's. Its SS
insertion read 215.6 ps against the routed 202.9 ps, so these runs judge
the tile's structure only, and nothing from them reaches a hand-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-trial-1
     - tile-trial-2
   * - clock stage's setup repair
     - no margin
     - 40 ps margin
   * - setup after the clock stage, estimates
     - +3.04 ps
     - +28.38 ps
   * - global route setup WNS / TNS
     - -99.12 / -3,990.8 ps
     - -61.85 / -5,095.5 ps
   * - global route hold
     - -25.07 ps
     - -19.26 ps
   * - overflow
     - 84
     - 102

Global route reads the crossbar's paths about 100 ps worse than placement
estimates. The margin won 37 ps on the worst path for 416 resized cells
(310 of them threshold swaps) and 31 buffers, and it is now in
``flow/tile/cts.tcl``. The larger TNS comes from more endpoints a few ps
short, which the flavours stage swaps cheaply. Both trials passed the
corrected crossing-net check (1,037 nets, none with M7 or lower layers in a
gap).

tile-rebuild-2
--------------

The tile was laid out from its floorplan on the slice's new views with the
margin in its clock stage (``make final-tile THREADS=8``, the route at its
pinned 8 threads). The die is 853.2 x 426.6 um again, since the slice is
back on its frozen outline.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement
     - -41.33
     -
     - 450 s
   * - clock tree
     - +38.26
     - +8.07
     - 408 s
   * - ring tree
     - +41.42
     - +10.00
     - 228 s
   * - global route
     - -81.08 (TNS -2,136.4)
     - -12.49
     - 39 overflows, 767 s

The worst path at global route runs from
``u_xbar.g_input[0].u_input.head_vertex[13]`` to
``g_input[3].u_input.head_distance[1]``. Every crossing net keeps its M7
over the slices (1,034 nets, 180.5 mm, none in a gap outside the trunk
lane). TNS and overflow came out below both trials', on views whose
insertion is 12.7 ps less than the trial abstract's.

The detailed route's first pass took 5,164 s with the slice's sign-off
running beside it and left 23,317 violations (peak 17.6 GB). The second
pass took 4,884 s and left 4,822 (peak 18.0 GB), the third 4,138, and the
fourth was at 80% with 1,002 when the round closed, so the route has no
result. restructure-route-1 had
5,377 after its second pass and routed clean after eight.

What was not run
----------------

- The tile's route did not finish in this round, so its ECO stages, final
  stage, sign-off, flat timing, ``check-targets``, the tile's gate-level
  scan shift, its views and chain description were not run on the current
  RTL. The post-route timing stage's bounded useful skew (``repairs-1.rst``)
  has still not run on a routed tile.
- The slice's hold after its ECO (+5.04 ps) leaves less room than before
  for the 4 to 6 ps that flat timing has read worse inside a block.
- The collar note, the partition budgets and the BIST gate-level run still
  come from the earlier round's layouts.
