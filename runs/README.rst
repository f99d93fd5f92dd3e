Runs
====

Each row is one run of the flow or of a sign-off check that decided something.
Timing is at SS (0.63 V, 100 C) with 5% OCV and 33 ps of setup uncertainty,
ideal clocks and placement parasitics unless the row says otherwise. Hold is
at FF after the clock tree.

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 10 10 8 8 8 18

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area
   * - synth-1
     - slice
     - synthesis, queue depth 8
     - not timed
     - 
     - 
     - 
     - 
     - 79,257 cells
   * - synth-2
     - slice
     - synthesis, queue depth 4
     - +108.7 (no wires)
     - 0
     - +4.8
     - 
     - 
     - 75,060 cells, 16,885 um2 with macros
   * - synth-2
     - tile
     - synthesis, slices as boxes
     - +154.4 (no wires)
     - 0
     - +4.8
     - 
     - 
     - 35,079 cells, 4,687 um2
   * - place-0
     - slice
     - global placement
     - -135.7
     - -3,308.8
     - 
     - 
     - 
     - 48.3% utilization
   * - place-1
     - slice
     - detailed placement
     - -43.9
     - -67.7
     - 
     - 
     - 
     - 52.0%, core 189.648 x 179.550 um
   * - place-2
     - slice
     - placement, dont-use list, second repair
     - -6.9
     - -6.9
     - 
     - 
     - 
     - 51.9%
   * - tile-place-2
     - tile
     - placement, tie fan-out and port buffering
     - -40.4 (clk), -3,289.9 (all)
     - -2,610 (clk)
     - 
     - 
     - 
     - die 814.32 x 407.16 um
   * - tile-place-1
     - tile
     - placement on the slice abstract
     - -3,327.8
     - -452,247
     - 
     - 
     - 
     - die 814.32 x 407.16 um

   * - place-3
     - slice
     - placement, SRAMs stepped onto M3 tracks
     - -9.3
     - -9.3
     -
     -
     -
     - 51.9%
   * - cts-2
     - slice
     - clock tree and repair
     - +2.8
     - 0
     - +8.5
     -
     -
     - 53.4%, 3,364 hold buffers
   * - grt-2
     - slice
     - global route and repair
     - +0.7
     - 0
     - +10.0
     - 0
     -
     - 53.5%
   * - route-1 to route-3
     - slice
     - detailed route
     - stopped (``DRT-0255``)
     -
     -
     -
     -
     - see ``route-1.rst``
   * - grt-3
     - slice
     - clock hop to SRAMs as a signal, clocks on M4 to M6
     - not reached
     -
     -
     -
     -
     - stopped (``GRT-0229`` during repair)
   * - grt-4, route-5
     - slice
     - repair without incremental routing, second full global route
     - -85.6
     - -503.5
     - +6.4
     - 0
     - stopped (``DRT-0255``, bank 1)
     - 53.4%
   * - cts-3
     - slice
     - SRAMs lifted onto M4 tracks; tree, repair with 30 ps setup margin
     - +24.8
     - 0
     - +7.1
     -
     -
     - see ``route-2.rst``
   * - grt-5
     - slice
     - resistance-aware, critical nets first, best of three repair rounds
     - -1.4
     - -5.0
     - +9.8
     - 0
     -
     - 53.4%
   * - route-6, eco-3
     - slice
     - detailed route; extracted parasitics, no ECO needed
     - +1.15
     - 0
     - +3.43
     - 0
     - 0 (router)
     - 523,790 um of wire
   * - eco-1, eco-2
     - slice
     - ECO trials (incremental; full reroute)
     - crash; -46.8
     -
     - ; +5.5
     -
     -
     - not used, see ``route-2.rst``
   * - signoff-slice-1
     - slice
     - whole sign-off, three modes
     - +1.15
     -
     - +3.43
     -
     - open
     - FAIL: slew, routing rules, DRC, IR, gatesim
   * - tile-trial-cts
     - tile
     - spine clock, band 49.68 um, slice clock-tree views
     - +2.7
     - 0
     - +8.4
     -
     -
     - 1,286 hold buffers
   * - tile-trial-grt
     - tile
     - global route
     - -294.1 before repair
     -
     -
     - 0
     -
     - repair stopped (``GRT-0228``)
   * - grt-6
     - slice
     - global route, 3 repair rounds, 25% slew margin
     - +1.6
     -
     - +9.5
     - 0
     -
     - 53.5%, 0 slew misses
   * - route-7
     - slice
     - detailed route
     -
     -
     -
     -
     - 0
     - 521,036 um, 5 iterations
   * - eco-4
     - slice
     - ECO, extracted
     - +4.55
     - 0
     - +2.66
     -
     -
     - passes the database through
   * - signoff-slice-2
     - slice
     - whole sign-off, three modes
     - +10.9
     - 0
     - +2.66
     -
     - 0
     - IR 0.563% open; 68.5 mW
   * - tile-grt-2
     - tile
     - global route, M7 over the slices
     - -9.9
     - -33.8
     - -18.7
     - 0
     -
     - 367 slew misses
   * - tile-route-2
     - tile
     - detailed route
     -
     -
     -
     -
     - 0
     - 1,025,273 um, 96 min
   * - tile-eco-2
     - tile
     - ECO, extracted, before repair
     - -84.6
     -
     - -42.7
     -
     -
     - stopped in its reroute
   * - signoff-tile-1
     - tile
     - whole sign-off on tile-route-2
     - -73.6
     -
     - -42.7
     -
     -
     - IR 4.26%, 392 slew misses
   * - slice-next-2
     - slice
     - detailed route, shortened keep-out
     - +5.02 (extracted)
     - 
     - +2.84
     - 0
     - 0
     - 523,156 um, 41 min; 9 slew misses
   * - signoff-slice-3
     - slice
     - whole sign-off, stopped after the verdicts
     - 
     - 
     - 
     - 
     - 
     - IR passes; 9 slew misses by 1.3 ps
   * - signoff-slice-4
     - slice
     - whole sign-off, two drivers in SLVT
     - +5.0
     - 
     - +2.8
     - 
     - 0
     - SIGNOFF PASS; IR 0.350% / 0.408%; 68.47 mW
   * - grid-1
     - tile
     - own drop analysis of six grids
     - 
     - 
     - 
     - 
     - 
     - 4.26% old grid, 1.92% taken
   * - tile-place-next
     - tile
     - placement, strips, old slice views
     - -46.6
     - -1,070.8
     - 
     - 
     - 
     - ideal clocks
   * - tile-cts-3
     - tile
     - clock tree, strips, new grid
     - +4.8
     - 0
     - +8.1
     - 
     - 
     - placement parasitics
   * - tile-grt-3
     - tile
     - global route, ring head in the north strip
     -
     -
     -
     - 27,342 after 5 iterations
     -
     - stopped
   * - tile-grt-4
     - tile
     - global route, M7 every 5.4 um everywhere
     -
     -
     -
     - 28,338 after 5 iterations
     -
     - stopped
   * - flat-2
     - tile and slice
     - flat timing, func at SS
     - -93.0
     - -3,933.3
     - -1.8
     - 
     - 
     - skew 134.5 ps, insertion 418.5 to 553.0 ps
   * - tile-eco-trial
     - tile
     - incremental ECO on tile-route-2
     - +10.1 (estimated)
     - 
     - +10.0
     - 0
     - 10,730
     - stopped in detailed route
   * - flat-3
     - tile and slice
     - flat timing, every mode at SS and FF
     - -93.0
     - -3,933.3
     - -42.7
     -
     -
     - skew 134.5 ps at SS, 102.9 ps at FF
   * - tile-grt-5
     - tile
     - global route, M7 dense over the slices only
     -
     -
     -
     - 32,566 (31,503 on M6)
     -
     - failed on overflow (GRT-0116), 118 min
   * - slice-rebuild-1
     - slice
     - synthesis to views, empty build folder
     - +5.0 (extracted)
     - 0
     - +2.8
     - 0
     - 0
     - same figures as slice-next-2
   * - signoff-slice-5
     - slice
     - whole sign-off on the rebuilt slice
     - +5.0
     -
     - +2.8
     -
     - 0
     - SIGNOFF PASS; figures as signoff-slice-4
   * - probe-p0 to p4
     - tile
     - global route, 5 iterations, flow and router variants
     -
     -
     -
     - 23,509 to 42,845
     -
     - M6 overflow at the slices' pin edges in every variant
   * - probe-p5
     - tile
     - global route, 5 iterations, ring links buffered
     -
     -
     -
     - 815 (73 on M6)
     -
     -
   * - tile-place-5
     - tile
     - placement, ring links buffered
     - -46.56
     -
     -
     -
     -
     - 306 ring-link buffers
   * - tile-cts-4
     - tile
     - clock tree
     - +4.13
     - 0
     - +8.08
     -
     -
     - placement parasitics
   * - tile-grt-6
     - tile
     - global route, 100 iterations
     -
     -
     -
     -
     -
     - stopped at iteration 33 after 30 min
   * - tile-grt-7
     - tile
     - global route, 10 iterations, repair round
     - -64.72
     - -2,586.2
     - -37.01
     - 146
     -
     - repair stopped after 25 min
   * - tile-grt-8
     - tile
     - global route, 10 iterations
     - -64.72
     - -2,586.2
     - -37.01
     - 146 (67 on M6)
     -
     - 518 slew misses
   * - tile-route-3
     - tile
     - detailed route of tile-grt-8, 12 threads
     -
     -
     -
     -
     - 3
     - 1,044,601 um, 89.5 min
   * - signoff-tile-2
     - tile
     - every layout and timing check but drc, gatesim, rtl
     - -127.1
     -
     - -84.9
     -
     - 3
     - FAIL; IR 1.93% / 2.29% passes; 692 slew misses; 562.97 mW
   * - flat-4
     - tile and slice
     - flat timing, every mode at SS and FF
     - -127.1
     - -17,036.5
     - -84.9
     -
     -
     - skew 147.7 ps at SS, 108.3 ps at FF
   * - targets-4
     - tile and slice
     - own target checks on flat-4
     -
     -
     -
     -
     -
     - skew fails; SLVT, insertion, outline pass
   * - eco-repair-1
     - tile
     - ECO clock edits and repair, whole SPEF read again
     - +10.49 (own parasitics)
     - 0
     - +10.0
     -
     -
     - 1,191 hold buffers
   * - eco-repair-2
     - tile
     - ECO, changed nets out of the SPEF, ring clock delayed
     - +10.56 (own parasitics)
     - 0
     - +10.0
     -
     -
     - 1,007 hold buffers
   * - eco-repair-3
     - tile
     - ECO, delays after each clock point; not routed
     - +10.42 (own parasitics)
     - 0
     - +10.0
     -
     -
     - 733 hold buffers, 387 slew buffers
   * - tile-eco-route-1
     - tile
     - ECO route of eco-repair-3 from scratch, 12 threads
     - -129.4
     - -11,155.3
     - -62.9
     -
     - 0
     - 5,488 s; 392 slew misses
   * - eco-swap-trial
     - tile
     - threshold swaps on tile-route-3 (trial)
     - -4.6
     -
     - -82.4
     -
     -
     - 3,034 swaps; 582 slew misses
   * - eco-swap-1
     - tile
     - threshold swaps on tile-eco-route-1
     - -13.1
     - -162.0
     - -59.9
     -
     -
     - 1,131 swaps; 325 slew misses
   * - signoff-tile-3
     - tile
     - every check but drc, gatesim, rtl, on eco-swap-1
     - -13.1
     -
     - -59.9 (shift)
     -
     - 0
     - FAIL; 306 slews; 200 nets on M8; clocks pass; IR 1.93% / 2.29%
   * - signoff-tile-3-drc
     - tile
     - drc alone on eco-swap-1, 740 of 3,698 windows
     -
     -
     -
     -
     - 4
     - FAIL; M8.S.4 once, M8.S.5 three times, on the M8 wires
   * - flat-5
     - tile and slice
     - flat timing, every mode at SS and FF
     - -13.1
     - -162.0
     - -59.9
     -
     -
     - insertion 502.5 to 642.7 ps, skew 140.2 ps at SS
   * - targets-5
     - tile and slice
     - own target checks on flat-5
     -
     -
     -
     -
     -
     - insertion and skew fail; SLVT 0.1% / 3.0%
   * - eco-patch-1
     - tile
     - delay cells for hold, changed and M8 nets routed alone, 8 threads
     - -14.16 (own parasitics)
     - -182.7
     - +4.74
     -
     - 2 (router)
     - 7,241 s; 331 slew misses
   * - signoff-tile-4
     - tile
     - every check but drc, gatesim, rtl, on eco-patch-1
     - -14.2
     - -182.7
     - +4.7
     -
     - 2
     - PARTIAL; 312 slews; no M8 wire; hold met; IR 1.93% / 2.29%
   * - flat-6
     - tile and slice
     - flat timing, every mode at SS and FF
     - -14.2
     - -182.7
     - +2.8
     -
     -
     - insertion 502.7 to 642.7 ps, skew 140.0 ps at SS
   * - targets-6
     - tile and slice
     - own target checks on flat-6
     -
     -
     -
     -
     -
     - insertion and skew fail; SLVT 0.1% / 3.0%
   * - signoff-tile-4-drc
     - tile
     - drc alone on eco-patch-1, 740 of 3,698 windows
     -
     -
     -
     -
     - 0
     - PASS, 7,908 s
   * - scanshift-tile-4
     - tile and slice
     - gate-level scan shift on eco-patch-1's netlist
     -
     -
     -
     -
     -
     - 136 of 136 chains, 1,273 s
   * - tile-m7-grt-1
     - tile
     - global route, M2 to M6 closed in the channels
     - -54.7
     - -3,399.7
     - -70.9
     - 131
     -
     - 443 slew misses; nets still in the channels' rims
   * - tile-m7-grt-2
     - tile
     - global route, channels closed 1.5 um into the slices
     - -42.3
     - -1,277.2
     - -68.2
     - 132
     -
     - 411 slew misses, none on strip-to-band nets
   * - tile-m7-route-1
     - tile
     - detailed route of tile-m7-grt-2, 8 threads; trial sign-off
     - -77.9
     - -7,136
     - -117.5 (shift)
     -
     - 3
     - 7,966 s; 548 slew misses
   * - eco-repair-4
     - tile
     - ECO on tile-m7-route-1, balance target held
     - +10.46 (own parasitics)
     -
     - +10.0
     -
     -
     - latest point 543.2 ps; 457 hold buffers
   * - eco-repair-5
     - tile
     - ECO, tree stage's delay buffers taken off first
     - +10.17 (own parasitics)
     -
     - +10.0
     -
     -
     - latest point 487.2 ps; 452 hold buffers
   * - tile-m7-eco-route-1
     - tile
     - ECO route of eco-repair-5 from scratch, 12 threads
     - -102.06
     - -4,652.0
     - -136.03
     -
     - 0
     - 5,209 s; 298 slew misses
   * - eco-swap-2
     - tile
     - threshold swaps on tile-m7-eco-route-1
     - -12.51
     - -74.81
     - -129.98
     -
     -
     - 1,264 swaps; 230 slew misses
   * - eco-patch-2
     - tile
     - clocks balanced on routed wires, hold cells HB1 up; changed and M8 nets routed alone, 12 threads
     - -11.96 (own parasitics)
     - -71.35
     - +1.77
     -
     - 3 (router)
     - 5,226 s; 175 cells; 233 slew misses
   * - signoff-tile-5
     - tile
     - whole run on eco-patch-2, -j 10, 3,905 s
     - -26.8
     - -391.6
     - +1.8
     -
     - 3 (rules), 2 (deck)
     - FAIL (drc); open routing, slack, electrical, record; 222 slews; 25 checks pass
   * - flat-7
     - tile and slice
     - flat timing, every mode at SS and FF, 2 sessions at a time
     - -39.0
     - -889.7
     - +1.8
     -
     -
     - insertion 474.2 to 601.5 ps, skew 127.3 ps at SS; 1,923 s
   * - targets-7
     - tile and slice
     - own target checks on flat-7
     -
     -
     -
     -
     -
     - insertion and skew fail; SLVT 0.1% / 2.8%
   * - scanshift-tile-5
     - tile and slice
     - gate-level scan shift on eco-patch-2's netlist
     -
     -
     -
     -
     -
     - 136 of 136 chains, 1,188 s
   * - eco-repair-6
     - tile
     - ECO with estimated changed nets (branch next-eco-estimate), 4 threads
     - +10.02 (own parasitics)
     -
     - +10.0
     -
     -
     - ring tree 158.3 ps; clk target 537.8 ps; 1,027 hold buffers
   * - tile-next-eco-route-1
     - tile
     - ECO route of eco-repair-6 from scratch, 12 threads
     - -123.14
     - -9,283.3
     - -69.28
     - 143
     - 0
     - 4,397 s
   * - eco-patch-3
     - tile
     - patch with wide M7 (0.16 um) on 701 long nets and strap-end keep-outs, 12 threads (branch next-wide-m7)
     -
     -
     -
     -
     - 16,971 (router, first pass)
     - stopped in the second pass; first pass 1 h 28 min; RECTONLY, shorts and spacing on M7
   * - eco-patch-4
     - tile
     - patch with useful skew (16 buffers), split fan-out (10 nets) and strap-end keep-outs, 12 threads (branch next-patch-4)
     - +10.32 (own parasitics, before its route)
     - 0
     - +1.98
     -
     - 22 (router, 43rd pass)
     - out of memory in the router's 44th pass (49 GB), 95 min; nothing kept
   * - eco-patch-4-probe
     - tile
     - eco-patch-4's sessions by hand in a scratch folder, router stopped after 4 passes, 12 threads
     - -3.52 (own parasitics)
     - -3.99
     - +1.11
     -
     - 34 (router): 30 M6 shorts over the north slices, 2 M7 at keep-outs, 2 M3
     - 370 s + 3,644 s; 143 slew misses
   * - eco-patch-5
     - tile
     - patch with useful skew (26 buffers, 25 ps target), split fan-out (10 nets), band strap ends cut back 0.5 um (71 straps, 142 via arrays), 10 threads
     - -3.62 (own parasitics)
     - -3.62
     - +1.37
     -
     - 0 (router, 7 passes)
     - 3,887 s route session, 22.3 GB; 142 slew misses
   * - signoff-tile-6
     - tile
     - whole run on eco-patch-5, -j 10, 4,681 s
     - -3.6
     - -3.6
     - +1.4
     -
     - 0 (rules), 0 (deck)
     - FAIL only on the stale pending rows of routing and drc; open slack, electrical, record; 142 slews
   * - eco-touch-1
     - tile
     - threshold swaps on eco-patch-5 (flow/tile/eco_touch.tcl)
     - +3.76 (own parasitics)
     - 0
     - +1.37
     -
     -
     - 13 swaps, 174 s
   * - signoff-tile-7
     - tile
     - whole run on eco-touch-1, -j 10
     - +9.0
     - 0
     - +1.4
     -
     - 0 (rules), 0 (deck)
     - OPEN: 28 checks pass; open electrical (142 slews) and record; 3,443 s
   * - flat-8
     - tile and slice
     - flat timing on signoff-tile-7's tile, every mode at SS and FF
     - +3.9
     - 0
     - +1.4
     -
     -
     - insertion 474.5 to 616.2 ps, skew 141.6 ps at SS; 1,990 s
   * - targets-8
     - tile and slice
     - own target checks on flat-8
     -
     -
     -
     -
     -
     - insertion and skew fail; SLVT 0.1% / 2.9%
   * - scanshift-tile-7
     - tile and slice
     - gate-level scan shift on eco-touch-1's netlist
     -
     -
     -
     -
     -
     - 136 of 136 chains, 1,087 s
   * - eco-patch-6
     - tile
     - eco-patch-5 with spacing, resizing and head buffers for 241 long nets at the slew limit (branch patch-6), scratch folder
     -
     -
     -
     -
     - 8,116 (router, first pass)
     - first start ended by the kernel for memory in its second pass; second start: 8,116, then 908, then the router stopped in its third pass (DRT-1231, no access point for u_mem_path.rsp_data_band[180]_reg/SE); 241 nets, 98 resized, 96 head buffers, 115 spaced
   * - eco-patch-6 (third start)
     - tile
     - as above, with net23071 routed again from its access points (commit c384418), 10 threads
     - -2.77 (own parasitics)
     - -3.18
     - -29.93
     -
     - 0 (router, 7 passes)
     - 5,062 s route session, 22.5 GB; 65 slew misses; eco-touch after it: +11.52, hold -13.35 ps on the nine port head nets that the timer left unannotated
   * - signoff-tile-p6
     - tile
     - ``--only parasitics,slack,electrical -j 1`` on eco-patch-6 with its eco-touch (branch folder)
     - +11.5
     - 0
     - -13.8
     -
     -
     - FAIL parasitics (18 nets unannotated: the port head buffers' bracketed names); hold -4.9 ps at SS on 66 mem_rsp_data endpoints, -13.8 ps at FF on the unannotated nets; 64 slews, worst 1.151 ns at wire22865/A (spaced crossing nets rerouted on M2 and M3)
   * - flat-crpr-1
     - tile and slice
     - flat timing of func at SS on signoff-tile-7's tile, with the clock tree and the skew with the common path credited (commit 329cacd)
     - +3.9
     - 0
     - +18.9
     -
     -
     - skew_common 122.5 ps (whole path 141.6); within a slice 55.4, across slices 98.2, top alone 122.5; 580 s
   * - eco-patch-7
     - tile
     - eco-patch-6 with the clk trunk on 0.16 um M6/M7, point balance that can take delay buffers off, skew window on useful skew, no M7 spacing, bracket-free head names (branch patch-7), 10 threads
     - -9.62 (own parasitics)
     - -123.5
     - -38.68
     -
     - 0 (router, 8 passes)
     - 3,793 s route session, 21.3 GB; 87 slew misses; the band's wide M6 net broke into M2 to M5 pieces, band points 29 to 81 ps after the south taps; eco-touch: +7.08, hold -38.68 ps; its sign-off run stopped after its first groups
   * - targets-9
     - tile and slice
     - own target checks on flat-crpr-1 (main's layout, eco-touch-1)
     -
     -
     -
     -
     -
     - insertion 616.2 ps and skew_common 122.5 ps fail (whole path 141.6); SLVT 0.1% / 2.9%
   * - eco-patch-8
     - tile
     - eco-patch-6 without M7 spacing, with bracket-free head names and touch hold swaps at 10 ps (branch patch-8), 10 threads
     - -0.81 (own parasitics)
     - -0.81
     - -30.69
     -
     - 0 (router, 7 passes)
     - 3,718 s route session; 85 slew misses; eco-touch: +4.71, hold -24.80 ps, 84 slew misses
   * - signoff-tile-p8
     - tile
     - whole run on eco-patch-8 with its eco-touch, -j 8, stopped after 16 groups
     - +8.2
     - 0
     - -24.8
     -
     -
     - parasitics pass; slack fails on hold (shift, u_ring_core into u_ring_head; 10 TT endpoints in func); 84 slews, worst 1.080 ns: the patch's route left the channels open, so the resized crossing nets ran round the slices on M2 and M3
   * - eco-patch-9
     - tile
     - eco-patch-8 with the channels closed below M7 in the patch's route, eco-touch timing TT (branch patch-9), 10 threads
     - -0.88 (own parasitics)
     - -0.88
     - -30.52
     -
     - 0 (router, 5 passes)
     - 3,585 s route session; 68 slew misses; eco-touch: -1.25, hold -24.84 ps
   * - signoff-tile-p9
     - tile
     - whole run on eco-patch-9 with its eco-touch, -j 10 (groups read while it ran)
     - +7.4
     - 0
     - -24.8
     -
     -
     - parasitics pass; 68 slews, worst 0.739 ns (crossing nets back on M7); hold fails in shift (u_ring_core into u_ring_head) and by 1.7 ps at TT in func
   * - flat-p9
     - tile and slice
     - flat timing of func at SS on signoff-tile-p9's netlist and extraction (other sessions stopped)
     - -0.2
     - -0.2
     - +6.7
     -
     -
     - insertion 584.2 ps, skew_common 139.7 ps (whole path 144.4)
   * - eco-hold-1
     - tile
     - hold and long-net ECO on eco-patch-9 with its eco-touch (branch patch-10): 90 crossing nets M7-spaced, 29 mid buffers, 84 delay cells, route of 310 nets, 10 threads
     - +9.59 (own parasitics)
     - 0
     - +1.19
     -
     - 0 (router, 5 passes)
     - 5,494 s route session, peak 30.5 GB; 15 slew misses
   * - signoff-tile-p10
     - tile
     - whole run on eco-hold-1 in the branch's folder, -j 10, stopped in its DRC group
     - +9.6
     - 0
     - -6.1 (TT)
     -
     -
     - routing and IR pass, DRC and LVS not reached; 15 slews, worst 0.547 ns (spaced crossing nets off M7); hold misses from ring_in_* whose budgets count from another register than the flow's
   * - flat-p10
     - tile and slice
     - flat timing on signoff-tile-p10's netlist and extraction, all modes at SS and FF, 1,918 s
     - +5.0
     - 0
     - -2.0
     -
     -
     - insertion 583.8 ps, skew_common 134.2 ps (whole path 139.2)
   * - eco-last-1
     - tile
     - threshold swaps on eco-hold-1 timed with the extraction read before the constraints; 40 ps for the paths from ring_in_*
     - +9.59 (own parasitics)
     - 0
     - +1.19
     -
     - unchanged
     - 193 cells swapped, no wire changed
   * - signoff-tile-8
     - tile
     - whole run on eco-last-1 (main, merged patch-10), -j 10, --record
     - +9.6
     - 0
     - +0.2 (TT)
     -
     - 0 (deck, 740 of 3,698 windows)
     - SIGNOFF OPEN, 28 pass; open: electrical (15 slews at SS, worst 0.547 ns); IR 1.930% VDD, 2.294% VSS; 563.12 mW; figures recorded
   * - flat-9
     - tile and slice
     - flat timing on signoff-tile-8's netlist and extraction, all modes at SS and FF
     - +5.0
     - 0
     - +0.7
     -
     -
     - insertion 583.8 ps (444.7 ps earliest), skew_common 134.2 ps (whole path 139.2)
   * - targets-10
     - tile and slice
     - scripts/check_targets.py on flat-9 and signoff-tile-8's layout
     -
     -
     -
     -
     -
     - insertion passes (583.8 ps); skew fails (134.2 ps); SLVT 0.1% slice, 3.1% tile
   * - scanshift-tile-8
     - tile
     - gate-level scan shift on eco-last-1's netlist, 1,125 s
     -
     -
     -
     -
     -
     - 136 of 136 chains pass, 1,084 cycles
   * - eco-slew-1
     - tile
     - 24 crossing nets at 290 ps or more routed again on free M7 tracks over their slices with guides of their own, then the last swaps again (commit 3327975), 12 threads
     - +9.61 (own parasitics)
     - 0
     - +0.86
     -
     - 0 (router)
     - 38 violations after the first pass, 0 after the second; 3,943 s, peak 23.1 GB; 185 to 190 um of M7 a net; 256 cells swapped; no slew miss in the flow's timer (15 before)
   * - signoff-tile-9
     - tile
     - whole run on eco-slew-1, -j 10, stopped after its timing groups
     - +9.6
     - 0
     - +0.3 (FF)
     -
     -
     - no slew over the limit (worst 0.316 ns at place18087/A); electrical failed only on the pending row that nothing failed under any more, which was then taken off
   * - signoff-tile-10
     - tile
     - whole run on eco-slew-1, -j 10, pending row tile:electrical removed
     - +9.6
     - 0
     - +0.2 (TT)
     -
     - 0 (deck, 740 of 3,698 windows)
     - SIGNOFF PASS, 30 pass, none open; no slew over the limit (worst 0.316 ns); IR 1.930% VDD, 2.294% VSS; 563.1 mW; record within 2%
   * - flat-10
     - tile and slice
     - flat timing on signoff-tile-9's netlist and extraction (eco-slew-1), all modes at SS and FF, 1,897 s
     - +5.0
     - 0
     - +0.7
     -
     -
     - insertion 584.3 ps (439.8 ps earliest), skew_common 139.8 ps (whole path 144.5)
   * - targets-11
     - tile and slice
     - scripts/check_targets.py on flat-10 and eco-slew-1's layout
     -
     -
     -
     -
     -
     - insertion passes (584.3 ps); skew fails (139.8 ps); SLVT 0.1% slice, 3.1% tile
   * - scanshift-tile-9
     - tile
     - gate-level scan shift on eco-slew-1's netlist, 1,176 s
     -
     -
     -
     -
     -
     - 136 of 136 chains pass, 1,084 cycles

   * - bench-bist-1
     - tile
     - RTL bench, test=bist (signoff run --only bench)
     -
     -
     -
     -
     -
     - 16 of 16 items pass; bist_cycles 5,239 ring port to ring port
   * - bist-gate-1
     - tile
     - gate-level BIST on signoff-tile-10's and signoff-slice-5's netlists (scripts/bist_gate.sh, Icarus), clean and two planted faults
     -
     -
     -
     -
     -
     - 5,239 cycles; each fault found at exactly its fail bit (49, 7); see ``bist-gate-1.rst``
   * - collar-1
     - slice
     - paths through the SRAM collars on signoff-slice-5's extraction, func at SS (scripts/collar_slack.tcl)
     - +26.5
     -
     -
     -
     -
     - worst path through a collar (bank 1 read to address); +101.3 ps without the collar's 74.8 ps; see ``collar-1.rst``
   * - scanshift-slice-10
     - slice
     - gate-level scan shift on signoff-slice-5's netlist, for the chain descriptions, 84 s
     -
     -
     -
     -
     -
     - 16 of 16 chains pass, 883 cycles
   * - scanshift-tile-10
     - tile
     - gate-level scan shift on signoff-tile-10's netlist, for the chain descriptions, 1,183 s, 9.6 GB
     -
     -
     -
     -
     -
     - 136 of 136 chains pass, 1,084 cycles
   * - latency-1
     - tile
     - end-to-end latency monitors over the twelve bench runs (scripts/latency_monitors.sh)
     -
     -
     -
     -
     -
     - local 4, remote 9, advance 7 cycles in list and rescan mode; the 3-cycle self-test fails as it should
   * - budgets-1
     - tile and slice
     - slack of each slice port group at each of the eight placements, flat timing on flat-10's netlists and extraction, func, shift and bist at SS and FF, 3,891 s (scripts/budget_slack.py)
     - +136.4
     -
     - +18.1 (FF)
     -
     -
     - the one set of budgets holds at all eight placements; see ``budgets-1.rst`` and doc/budgets.rst
   * - pins-1
     - tile
     - pin table of the integration notes from signoff-tile-10's DEF (scripts/pin_table.py)
     -
     -
     -
     -
     -
     - 975 signal pins on the south and north edges, M5
   * - bumps-1
     - tile
     - scripts/bump_points.py on signoff-tile-10's database
     -
     -
     -
     -
     -
     - the same bump points as signoff/tile.toml
   * - restructure-p4
     - tile
     - structural fixes in grid, placement, ring stage and global route (signoff-tile-10's slice views and netlist, the earlier clock stage), global route at 8 threads
     - -71.65 (-45.64 with ideal clocks)
     - -1,492.0
     - -21.34
     - 231
     -
     - crossing nets: 174.6 mm of M7 over the slices, none in the gaps outside the trunk lane; 331 pins over the slew limit (411 before); see ``tile-restructure-1.rst``
   * - flat-cts-0
     - tile and slice
     - flat timing after the clock trees, placement estimates (cts-2 and the recorded tile tree), func at SS
     -
     -
     -
     -
     -
     - insertion 463.1 to 577.8 ps, skew_common 109.7 ps (whole path 114.8)
   * - cts-5
     - slice
     - clock tree with the branch balance (balance_tree), then repair, 239 s
     - +24.8
     - 0
     - +6.7
     -
     -
     - registers 239.4 to 266.2 ps nominal from the slice pin (26.8 ps; cts-2 32.5 ps)
   * - slice-rebuild-1
     - slice
     - cts-5 routed (grt 1,542 s, route 2,473 s, both at 8 threads), ECO stage, final and views
     - +7.8 (own extraction)
     - 0
     - +0.6
     - 0
     - 0 (router)
     - ECO: nothing to repair; slice views' insertion 207.0 ps at SS (198.9 ps before)
   * - tile-cts-probe-12
     - tile and slice
     - trunk to the band centre, midway spine buffers, taps to the slices' mean, stray registers rehung; flat after the clock trees with cts-5
     -
     -
     -
     -
     -
     - insertion 481.1 to 589.3 ps, skew_common 91.6 ps (whole path 108.2); see ``skew-1.rst``
   * - flat-cts-1
     - tile and slice
     - flat timing of the rebuild's tile clock and ring stages (placement estimates) with slice-rebuild-1 routed and extracted, func at SS
     - +1.2
     - 0
     - +16.0 (SS)
     -
     -
     - insertion 457.4 to 572.1 ps, skew_common 98.1 ps (whole path 114.7); hold +4.4 ps at FF; see ``skew-1.rst``
   * - signoff-slice-6
     - slice
     - whole run on slice-rebuild-1 (-j 4, 3,358 s)
     - +7.8
     -
     - +3.1 (shift SS)
     -
     - 0
     - SIGNOFF FAIL: 27 pass; port_buffers (scan_in[0] straight into a flop's SI), IR drop VSS 0.834% at clkbuf_macro_0 (179.7, 178.7 um), rebuilt (views not yet published from this layout); fixed in the scripts for slice-rebuild-2
   * - slice-rebuild-2
     - slice
     - slice from placement again: a buffer after each scan_in port, SRAM clock buffers back at their leaf's place; place 1,859 s, grt 1,579 s, route 2,331 s (8 threads)
     - -7.90 (own extraction)
     - -14.38
     - +2.10
     - 0
     - 0 (router)
     - the ECO stage's repair_timing stopped with a segmentation fault on the 2 setup endpoints (u_bucket/scan.output_fifo.store[0][18]); the slice has no final database on this flow yet
   * - restructure-route-1
     - tile
     - detailed route of restructure-p4 (make route-tile, 8 threads, 6,296 s, 18.2 GB), then the timing stage's first session by hand (restructure-eco-1)
     - -136.14 (-86.54 with ideal clocks)
     - -13,088.2
     - -49.61
     -
     - 0 (router)
     - routes clean; 506 pins over the slew limit; the crossbar's and bucket control's paths lost their margin at global route, and the two-stage ECO cannot close setup on this layout; see ``tile-restructure-1.rst``
   * - slice-rebuild-3
     - slice
     - the slice from synthesis with the fill-pass mend (commit b4db7ce): place 1,019 s, clock 235 s (+22.31 / +7.77 ps), grt 1,759 s (-2.50 ps, TNS -6.17), route 3,553 s (8 threads, peak 28.3 GB), ECO of flavour swaps only 269 s; slice views' insertion 202.0 ps at SS
     - +7.88 (own extraction, after the swaps; -5.16 before)
     - 0
     - +7.74
     - 0
     - 0 (router)
     - 37 swaps, 23 to SL for setup and 14 slower for hold; the first ECO session stopped in its swap script on a name with brackets, mended in commit ff4771b
   * - repair-probe-1
     - tile
     - the tile on the committed slice views (signoff-slice-5's, insertion 198.9 ps) with the new clock tree, to global route (4 threads): place 296 s, clock 291 s (+4.45 / +8.63 ps on estimates), ring 145 s, grt 767 s; its route was stopped to free memory for the slice's
     - -81.81 (global route)
     - -6,062.0
     - -36.29
     - 355
     -
     - band tap 1 read 530.3 ps at global route against 506.9 ps on placement estimates and its leaves 512.0 to 563.2 ps; the worst path launches under it and captures under band tap 2 (130 ps of clock between them with the derate)
   * - tile-rebuild-1
     - tile
     - the tile from synthesis on slice-rebuild-3's views, both mends in (``make eco-flavours-tile THREADS=4``): pdn 194 s, place 335 s (-34.09 ps), clock 410 s (+3.80 / +7.95 ps), ring 229 s, grt 907 s; stopped by the crossing-net check
     - -107.01 (global route)
     - -14,105.6
     - -43.55
     - 118
     -
     - FLW-0041: 3 of 1,016 crossing nets with M7 in a gap (ring_in_data_7__head_net, ring_in_data_8__head_net, net21609, 180 um each); worst path u_xbar.after_last[6] to g_input[7].head_distance[11] under band tap 1 (1,134 ps of data, 28 ps of skew after the credit)
   * - tile-route-probe-1
     - tile
     - detailed route of tile-rebuild-1's global route by hand (route.tcl, 8 threads), then the ECO stages; stopped after 5,280 s in the first pass, with 13,790 to 16,716 violations at 80 to 90% of it, to free the machine for signoff-slice-7 and CI
     -
     -
     -
     -
     -
     - no routed figure
   * - signoff-slice-7
     - slice
     - signoff's whole run on slice-rebuild-3 (``signoff run signoff/slice.toml -j 4``, 5,200 s under load), views published from it first (``make views-slice SLICE_RUN=signoff-slice-7``)
     - +7.88 (sign-off)
     - 0
     - +7.74 (sign-off, FF)
     -
     - deck clean
     - SIGNOFF FAIL: 28 pass, LVS, equivalence, gate-level simulation and rebuilt (17 of 17) included; ir fails on VSS (0.568% against 0.5% at u_bucket/bucket_mask[28]_reg, 115.5 by 84.2 um, under clkbuf_4_9_0_clk, clkbuf_macro_6 and clkbuf_7_73__f_clk; VDD 0.422%), goals fails on die_area_um2 (34,984 against 34,900: the die follows the netlist's 75,533 cells)
   * - slice-frozen-1
     - slice
     - floorplan with the frozen outline (191.808 x 181.710 um), placement and clock tree of the current netlist (``make grt-slice``, 4 threads): placement -8.80 ps, clock +26.15 / +8.04 ps with sinks 230.8 to 259.0 ps at SS; global route read -29.85 ps before its repair rounds and was left running when the round closed
     - +26.15 (clock tree)
     - 0
     - +8.04
     -
     -
     - 17,693 um2 placed, 52% utilization
   * - slice-rebuild-4
     - slice
     - slice-frozen-1's placement with the clock stage's rail-end clearing (commit f6eff5b; 92 clock buffers moved, one left in a strip after legalisation), then the flow to its views (``make abstract-slice``): clock 434 s (+27.07 / +8.30 ps, registers 227.5 to 259.0 ps at SS), grt 2,430 s (-18.36 ps after three repair rounds), route 3,759 s (8 threads, peak 28.2 GB), ECO 281 s
     - +9.80 (own extraction, after the swaps; -7.94 before)
     - 0
     - +5.04
     - 0
     - 0 (router)
     - 632 swaps, 628 to SL for setup and 4 slower for hold; die 191.808 x 181.710 um
   * - signoff-slice-8
     - slice
     - signoff's whole run on slice-rebuild-4 (``signoff run signoff/slice.toml -j 4``, 5,422 s beside the tile's route), views published from it first (``make views-slice SLICE_RUN=signoff-slice-8``)
     - +9.80 (sign-off)
     - 0
     - +5.04 (sign-off)
     -
     - deck clean
     - SIGNOFF PASS, 30 pass, none open: IR drop 0.27% VDD and 0.25% VSS, die 34,853 um2, 68.46 mW, LVS, equivalence, gate-level simulation and rebuilt (17 of 17) included
   * - scanshift-slice-11
     - slice
     - gate-level scan shift on signoff-slice-8's netlist (``scripts/scan_shift.sh slice``), then ``doc/chains_slice.rst`` written again from the new views, 146 s
     -
     -
     -
     -
     -
     - 16 of 16 chains pass, 883 cycles
   * - collar-2
     - slice
     - paths through the SRAM collars on signoff-slice-8's extraction, func at SS (``scripts/collar_slack.py --update doc/collar.rst --run collar-2``), 382 s
     - +9.8
     -
     -
     -
     -
     - worst path through a collar (bank 2's read data through its bypass, 50.4 ps), also the slice's worst path; +60.2 ps without the bypass
   * - tile-trial-1
     - tile
     - the tile to global route on a trial slice abstract (slice-rebuild-4's clock-tree database, estimated parasitics, SS insertion 215.6 ps), stages by hand at 4 threads: place 384 s (-23.23 ps), clock 451 s (+3.04 / +8.02 ps), ring 219 s, grt 798 s
     - -99.12 (global route)
     - -3,990.8
     - -25.07
     - 84
     -
     - crossing check passes (1,037 nets, 181.0 mm of M7 over the slices, none in the gaps); worst path u_xbar.g_input[4].head_distance[29] to output_distance[201], band tap 1 to band tap 2
   * - tile-trial-2
     - tile
     - tile-trial-1's placement with the clock stage's setup repair at a 40 ps margin (commit 67c68f9): clock 490 s (+28.38 ps), ring 262 s, grt 748 s
     - -61.85 (global route)
     - -5,095.5
     - -19.26
     - 102
     -
     - worst path u_xbar.after_last[1] to g_input[7].count[2]; the repair resized 416 cells (310 of them to a faster flavour) and added 31 buffers
   * - tile-rebuild-2
     - tile
     - the tile from its floorplan on slice-rebuild-4's views (``make final-tile THREADS=8``): pdn 263 s, place 450 s (-41.33 ps), clock 408 s (+38.26 / +8.07 ps), ring 228 s (+41.42 / +10.00 ps), grt 767 s; the route's first two passes took 5,164 s and 4,884 s (23,317 and 4,822 violations) and its third was under way when the round closed
     - -81.08 (global route)
     - -2,136.4
     - -12.49
     - 39
     -
     - crossing check passes (1,034 nets, 180.5 mm of M7 over the slices, none in the gaps); worst path u_xbar.g_input[0].head_vertex[13] to g_input[3].head_distance[1]
   * - tile-rebuild-3
     - tile
     - ``make final-tile THREADS=8`` from tile-rebuild-2's global route: detailed route at 12 threads, 5,175 s, clean (pin access 3.6 min; passes of 34 and 35 minutes, then 140, 10, 3, 3 and 0 violations); first session of the timing ECO on the route's extraction: -131.56 ps (TNS -10,351.4), hold -32.14 ps, 400 slew misses up to 516 ps against 320; clocks balanced (1 ring buffer), useful skew 37 buffers on 87 leaves, hold 419 cells on 420 endpoints with 114 SL swaps on the setup paths of 51 stopped endpoints: -23.38 ps, hold -4.63 ps. Stopped in the ECO's route to add the slew repair
     - -131.56 (extracted, before the ECO)
     - -10,351.4
     - -32.14
     -
     - 0
     - worst path u_xbar.g_input[0].head_vertex[13] to g_input[3].head_distance[1] (SDFHx1 driving 22 fF at 286 ps slew, INVx1 into 8 loads, BUFx2 into 36); the stage's own report reads -81.08 ps on global-route estimates
   * - tile-rebuild-4
     - tile
     - ``make final-tile THREADS=8`` from tile-rebuild-3's route with the slew repair in the timing ECO (commit f2394c5): first session 441 buffers on 341 nets and 41 resized cells (400 slew misses to 61 on the timer's count), useful skew 37 buffers, hold cells and SL swaps as in tile-rebuild-3 (-23.38 ps, hold -4.63 ps, 1,055 cells new or resized, 1,645 nets); second session: legalisation moved new cells up to 93 um (3,003 um in all), 1,739 nets routed, detailed route 16,002 violations after its first pass and clean after many more, 5,644 s for the session; the flavour stage was stopped
     - -293.75 (extracted, after the ECO's route)
     - -11,139.7
     - -19.83
     -
     - 0
     - the repair took HB1xp67 delay cells as repeaters (the session had not set the platform's cells not to use): wire27051 added 347 ps to u_bucket_ctrl.pending_in[150] to minimum[14]; 334 slew misses
   * - tile-rebuild-5
     - tile
     - ``make final-tile THREADS=8`` from tile-rebuild-3's route with the platform's cells not to use set before the slew repair (commit 0fed799): first session 1,220 s, repair 457 buffers on 345 nets and 30 resized cells (400 slew misses to 97 on the timer's count), useful skew 37 buffers on 87 leaves, 122 SL swaps on the setup paths of 51 stopped endpoints, 422 hold cells on 423 endpoints, 3 stopped; 1,069 cells new or resized, 1,664 nets; second session: legalisation moved new cells up to 94 um, 1,718 nets to route; its detailed route left 16,148 violations after its first pass, 2,069 after its second and 42 after its 11th, and was still running when the round closed
     - -23.39 (first session, new nets unrouted)
     - -424.2
     - -4.63
     -
     -
     - not finished; the flavour stage, final, sign-off and views not run
   * - trial-rd-2
     - tile
     - trial-rd-1 with the platform's cells not to use set and the 1,034 crossing nets held (set_dont_touch) through the repair (2 threads)
     - 
     -
     -
     -
     -
     - 302 nets found, 389 buffers on 280 nets and 28 resized cells, none set over a slice; slew misses 400 to 147 on the timer's count with the extraction read again
   * - slew-cmp-1
     - tile
     - the 352 pins over the slew limit at SS on tile-rebuild-3's route extraction (flow SDC), timed again on the same routed netlist with placement and with global-route estimates (one session by hand, 2 threads)
     -
     -
     -
     -
     -
     - extracted over estimated slew: median 1.36 (placement) and 1.15 (global route), 90th percentile 1.87 and 1.38; 22 of the 352 over 320 ps on the placement estimate, 193 over 256 ps; 80 are ring link buffer inputs
   * - trial-rd-1
     - tile
     - the resizer's slew repair (``repair_design``) by hand on tile-rebuild-3's routed database with its extraction read, no global route loaded (2 threads)
     - -131.56
     -
     -
     -
     -
     - 187 nets found, 185 buffers and 9 resized cells in 17 s, no crash; slew misses 400 to 98 on the timer's count with the new nets unrouted (118 with the extraction read again)
   * - eco-dry-1
     - tile
     - the timing ECO's first session and the flavour stage, each by hand on tile-rebuild-2's global route with estimated parasitics in place of the extraction (2 threads; scratch copies of the scripts, nothing written back): before the change, useful skew added 24 buffers on 71 leaves (-81.08 to -56.54 ps), and 33 of 256 hold endpoints, all head registers of the crossbar's inputs 3 and 7, were stopped by setup with hold at -5.77 ps; with the stopped endpoints' setup paths in SL first (33 cells), -8.07 ps and hold +8.00 ps with 256 delay cells. The flavour stage alone on the same database: 891 swaps, -81.08 to +8.23 ps
     - -8.07 (estimates)
     - -78.2
     - +8.00
     -
     -
     - not a layout; decides the order of the timing ECO's setup and hold steps
   * - place-margin-1
     - tile
     - the tile's placement of the current top netlist (commit a32dc02) on the published slice views, by hand at 3 threads into a folder of its own, five ways: as committed; with ``-slew_margin 30`` and ``45`` (``-cap_margin 15``) on both repairs; with the same margins on the last repair only, the crossing nets held (295 to 322 s each)
     - -42.80 as committed; -97.72 and -112.74 on both repairs; -42.81 and -42.81 on the last only
     - -1,000.6; -4,976.1 and -5,627.4; -1,001.7 and -1,007.0
     -
     -
     -
     - data pins over 180 ps on the placement estimate: 5,436 as committed, 4,087 and 1,763 on the last repair only; over 256 ps 1,974, 1,117 and 1,098, the rest on held crossing nets and slice inputs; 885 and 1,951 more cells. On both repairs the margin set buffers on the crossing nets before their drivers were sized (9 head buffers instead of 69). The flow takes 45% on the last repair
   * - tile-trial-3
     - tile
     - the current top netlist to global route with the placement's 45% slew margin (commit 447660a), on a trial slice abstract from this round's slice clock-tree database (estimated parasitics, SS insertion 215.6 ps, as tile-trial-1), stages by hand at 4 threads: place 301 s (-62.66 ps), clock 425 s (+5.47 / +4.05 ps), ring 179 s (+0.10 / +10.02 ps), grt 674 s
     - -19.28 (global route)
     - -508.6
     - -29.36
     - 131
     -
     - crossing check passes (999 nets, 174.2 mm of M7 over the slices, none in the gaps); overflow 74 on M6 and 54 on M7; worst path u_ring_head.req_data[20] to u_ring_core.data[20]; hold, timed again by hand on the database with placement and global-route estimates: 53 endpoints under 0 at global route and none on placement estimates, 46 of them ring head registers, most fed from ``u_ring_core.resp_data`` on clk (about 43 ps worse than on placement estimates) or from the ``ring_in`` ports; not routed, since the slice's route ran beside it
   * - slice-rebuild-5
     - slice
     - the slice again from synthesis on a new machine (``make abstract-slice THREADS=4``, commit a32dc02, whose slice RTL and flow are those of slice-rebuild-4): place 953 s (-8.80 ps), clock 397 s (+27.07 / +8.30 ps), grt 1,826 s (-18.36 ps), route 3,395 s (8 threads, peak 28.3 GB), ECO 386 s, final 11 s, abstract 87 to 106 s a corner (SS insertion 202.9 ps); then ``make views-slice``
     - +9.80
     - 0
     - +5.04
     - 0
     - 0 (router)
     - the same layout as slice-rebuild-4: the views that make views-slice built (netlist, SPEF, LEF, Liberty of both modes at three corners, every SDC, chain file) match views/MANIFEST's signoff-slice-8 rows byte for byte; the GDS does not, since the stream writes its date into it, and slice-rebuild-4's GDS is not kept to compare past the dates. The slice's sign-off was not run again on it; its record is signoff-slice-8
   * - tile-rebuild-6
     - tile
     - the tile from its floorplan on slice-rebuild-5's abstract (``make final-tile THREADS=8``, commit 067966a: the mended ring head and the placement's slew margin): pdn 189 s, place 255 s (-40.43 ps), clock 265 s (+0.77 / +8.08 ps; setup repair to +34.09 ps, then 2,992 hold buffers on 918 endpoints), ring 132 s (+0.77 / +10.06 ps), grt 558 s; the detailed route at 12 threads was under way when the round closed
     - -101.63 (global route)
     - -8,169.8
     - -83.04
     - 177
     -
     - crossing check passes (1,000 nets, 174.4 mm of M7 over the slices, none in the gaps); 236 setup endpoints under 0, 77 of them from ``core_rst_n_reg`` (worst to ``u_mem_path.rsp_data_band[40]``, 1,100 ps through the reset's buffer tree from band tap 2 to the south strip), the rest from the crossbar's input heads and ``after_last``; 104 hold endpoints under 0, 63 of them ring head registers fed from ``u_ring_core`` on clk or from the ``ring_in`` ports (up to 98 ps worse than on placement estimates), 26 scan inputs in the crossbar
   * - place-margin-2
     - tile
     - tile-rebuild-6 without the placement's slew margin (the placement script before commit 447660a), from tile-rebuild-6's grid, by hand at 3 threads beside its route: place 280 s (-39.96 ps), clock 399 s (+10.18 / +8.04 ps, 2,987 hold buffers), ring 186 s (+6.33 / +10.04 ps), grt 826 s
     - -112.05 (global route)
     - -6,568.1
     - -12.52
     - 109
     -
     - worst path again from ``core_rst_n_reg``, so that path does not come from the margin; against it the margin cost 68 overflows (M6 94 against 44) and 70 ps of hold on the ring head's crossing registers, and gained 10 ps of setup at global route. tile-rebuild-6's route was left running

Records: ``place-0.rst`` (the reset fan-out), ``place-1.rst`` (the scan port
exception and the placed figures), ``bench_mutants.rst`` (the bench and its
mutants), ``route-1.rst`` (clock trees, the tile band, and the first routes),
``route-2.rst`` (the slice routed), ``route-3.rst`` (router patches, the tile's
top layer, both levels rebuilt and signed off as far as they go),
``route-4.rst`` (the slice signed off, the tile's grid and strips, flat
timing), ``route-5.rst`` (both levels rebuilt, the tile's M6 overflow and
its ring links), ``route-6.rst`` (the tile ECO's clock edits and repair),
``route-7.rst`` (the tile ECO routed, threshold swaps, the patch, sign-off),
``route-8.rst`` (the patched tile signed off in part, the crossing nets
moved onto M7), ``route-9.rst`` (the new layout's clocks balanced on its
routed wires, and its whole sign-off run), ``route-10.rst`` (two patch
trials on that layout: wide M7 for the long nets, and useful skew with a
split fan-out and strap-end keep-outs; neither converged), ``route-11.rst``
(the strap ends cut back, useful skew and a last swap stage: setup, hold,
routing and DRC met at the tile; the long nets' trial), ``route-12.rst``
(the long nets routed, the wide clock trunk, and skew with the common path
credited), ``route-13.rst`` (the hold and long-net ECO, the ring ports'
budget reference, and the tile's whole run on main's new layout),
``route-14.rst`` (the crossing nets routed straight over the slices, and
the tile's whole run on that layout), ``skew-1.rst`` (the slice and tile
clock trees judged after the clock stage), ``tile-restructure-1.rst`` (the
tile's structural fixes moved ahead of the route), ``repairs-1.rst`` (four
faults mended before the next layout), ``relayout-1.rst`` (both levels
laid out again on the mended RTL), ``relayout-2.rst`` (the tile routed,
its extraction against global route, and the timing ECO's order and slew
repair), ``bist-gate-1.rst`` and
``collar-1.rst``.

tile-place-1 is the first placement of the top on the slice's abstract and
timing views. Its worst path in the flow's report runs from the crossbar's
output register (``u_xbar.out_distance``) to the ring head's output register
on ``ring_clk``, and the next from ``mem_req0_ready`` into the request
arbiter. We have not yet read these paths against the slice views, so the
cause is still open; the figure is the flow's own report, not a sign-off
timing run.

tile-place-2 explains most of tile-place-1: the whole miss of -3.29 ns is in
the ``ring_clk`` group, where the flow SDC times ``scan_en`` (4 ns input
delay on clk, nine-cycle multicycle) into the SE pins of the 140 ``ring_clk``
flops. That is a fault of the flow constraints, still to be fixed in
``constraints/tile_common.sdc``. The clk group misses by 40.4 ps over 126
endpoints, 79 in the memory path and 44 in the crossbar.
