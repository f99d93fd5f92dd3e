Router patches, the tile's top layer, and the slice rebuilt
===========================================================

Runs of the session after ``route-2.rst``. Timing is at SS and FF with 5%
OCV, 33 ps setup and 8 ps hold uncertainty.

Router patches lost in the ECO stage
------------------------------------

The whole slice run signoff-slice-1 found 20,069 M2 minimum-area misses,
corner spacing on M2 to M6 and the GDS rules M2.S.6, M3.S.6, M4.S.2,
V1.M2.EN.2 and V1.S.3, although the detailed router had reported none. The
ECO stage read the routed database, extracted it for timing, and wrote the
database at the end. Extraction rewrites every net's wire as one ordered path
and drops the router's patch rectangles:

.. list-table::
   :header-rows: 1

   * - Database
     - patch rectangles
     - nets with patches
   * - 5_2_route.odb (route-6)
     - 138,092
     - 49,005
   * - 6_final.odb (signoff-slice-1)
     - 0
     - 0

A patch is what lengthens a 28 nm via pad on M2 to the 37 nm that minimum
area and the V1 end-cap rule need, or fills the corner between two pads on
neighbouring tracks. With the route database streamed instead, a window of
the kit's deck went from 404 V1.M2.EN.2 and 49 M3.S.6 markers to none, and
ten sampled boxes of the router's own check went from 12 to 349 markers to
none. The seven M2 wires missing from the GDS were pin stubs that the
rewrite ended with a 3 nm piece, which KLayout joined into the path before
it ("Joining path ... short-edged").

Fix: the ECO stage copies the routed database when it repairs nothing, and
writes it before extraction when it does. The GDS stream also names the DEF
by its real path, since the .lyt's LEF paths count from the DEF's folder and
build/ can be a link.

Register-file drop
------------------

signoff-slice-1 read 0.868% of drop on VDD at the centre of u_stage's
register file (against 0.5%). The solver feeds a macro's 7 mW at its centre,
and from there the current ran 1.3 um along the M4 bars (0.096 um wide) to
the one VDD strap of the core grid that crossed the 8.36 um wide macro. The
register file now has a grid of its own: M5 straps of 0.12 um every 1.08 um,
the first 1.1 um clear of the pin edge, with vias to the bars and to the M6
straps. Its VIA45 count rose from 44 to 308 a net.

Slew at global route
--------------------

signoff-slice-1 also found 80 pins over the 320 ps slew limit at SS, worst
402.7 ps on the scan enable in ``u_bucket``. repair_design at global route
now keeps 25% of slew margin and 10% of capacitance margin.

The slice rebuilt
-----------------

From the power grid on, at 6 threads to global route and 8 for detailed
route:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - hold WNS (ps)
     - slew misses
     - note
   * - place-3
     - -7.1
     -
     -
     - 51.9%
   * - cts-4
     - +24.8
     - +7.1
     -
     - 53.4%
   * - grt-6, round 1
     - -2.9
     - +5.7
     - 76
     -
   * - grt-6, round 2
     - -2.8
     - +9.5
     - 4
     -
   * - grt-6, round 3 (kept)
     - +1.6
     - +9.5
     - 0
     - 53.5%, 0 overflow
   * - route-7
     - 
     - 
     - 
     - clean after 5 iterations, 35.5 min, 521,036 um
   * - eco-4 (extracted)
     - +4.55
     - +2.66
     - 0
     - passes the database through

The views' mean clock insertion is 201.0 ps at SS, 154.7 at TT and 128.5 at
FF (route-2 gave 203.7, 157.5 and 131.2).

The tile's top routing layer
----------------------------

The tile trial routed clean but its global route had 890 slew misses, up to
1.6 ns. Every net between the band and the north or south strip ran through
an 11.7 um channel between slices, on M3, with M2 detours of 100 um and more.
The router's capacity map showed M7 fully blocked over every slice, although
the slice's abstract obstructs only M1 to M6. A test route of two such nets
alone (8 s) showed the cause: with M7 as the top routing layer, both went
through the channels; with the range raised to M8, both ran straight over
the slices on M7. The global router blocks the top layer of the range over a
block whose obstructions reach the layer below it.

Fix: the tile's global route (and the ECO's) has M2 to M8 in range, with
M8's capacity adjusted to zero, so no guide uses it. Detailed routing keeps
M2 to M7.

Dropping the macro extension and the M7 adjustment alone (run grt-exp1) had
changed little: 809 slew misses, setup -29.1 ps. One round of repair on the
corrected route (run grt-exp3) found 664 slew misses at 25% margin, added
722 buffers and then hold buffers, and its next global route had not removed
its overflow after 75 minutes, so it was stopped. The tile goes to detailed
route unrepaired, and the ECO stage repairs on extracted parasitics.

The tile on the rebuilt slice
-----------------------------

The tile flow ran from the floorplan on the rebuilt slice's views, at 8
threads:

.. list-table::
   :header-rows: 1

   * - Stage
     - setup WNS (ps)
     - hold WNS (ps)
     - slew misses
     - note
   * - tile-cts-2
     - +1.2
     - +5.6
     - 31
     - 78.6% of the die, slices included
   * - tile-grt-2 (M7 over the slices)
     - -9.9
     - -18.7
     - 367
     - 0 overflow; the trial's route gave -32.7, -12.7 and 890
   * - tile-route-2
     - 
     - 
     - 
     - clean after 5 iterations, 96 min, 1,025,273 um
   * - tile-eco-2, extracted, before repair
     - -84.6
     - -42.7
     - 422
     - the trial on the clock-tree views gave -250.8, -95.3 and 1,054

Detailed routing took twice as long as the trial's (24,469 markers after
the first pass), since M7 now carries the crossing nets over the slices. The
ECO round took every wire off for a new route. At about two hours for the
route and the ECO's route together, it could not finish inside the session,
and it was stopped. The whole sign-off run of the tile (signoff-tile-1) was
made on the routed database before the ECO, streamed with the rebuilt
slice's GDS.

.. image:: tile_route.png

The routed tile (tile-route-2): M7 (pink) now carries the band's nets
straight over the slices to the port strips. The rebuilt slice is in
``slice_final.png``.

Sign-off runs
-------------

signoff-slice-2, the whole slice run on route-7, passes every check except
IR drop (``drop/VDD: 0.563 % (at most 0.5), 3.94 mV at u_bank2/hold7374
(115.317, 85.05)``). Routing, DRC and LVS are clean, the 24 gate-level bench
runs pass, and timing meets in all three modes at +10.9 ps setup and
+2.66 ps hold, with no slew miss. The register file's drop is gone. The rail
at y = 85.05 um lies just above bank 2, and the pin-side keep-out of the
power grid, which spans the whole macro height, left it without a via stack
for 4 um. The keep-out now stops 0.3 um inside each macro's top and bottom
edges. Run slice-next rebuilt the power grid with it (a VIA23 to VIA45 stack
at x = 114.97 um on that rail) and reached global route with +2.3 ps setup
and +9.7 ps hold, but was not routed in the session, so the figure is not
confirmed.

signoff-tile-1, the whole tile run on tile-route-2 before the ECO, with the
rebuilt slice's views and GDS, passes structure, crossings (with the ring
handshake, resets and scan input now listed), equivalence, the RTL proof,
the gate-level bench, DRC, LVS, routing, the grid and power, and fails on
setup -73.6 ps (the memory response inputs into ``rsp_data_band``), hold
-42.7 ps (ring-head scan and handshake paths), 392 slew misses at SS,
84.4 ps of clock slew at TT on 30 ``ring_clk`` pins, and IR drop (4.26% on
VDD at the centre of slice 7). An earlier trial run on the first tile route
with the old slice views had passed IR; the cause of the difference is not
read yet.

Scan shift passes on the slice's final netlist (16 chains, 883 cycles) and on
the routed tile with the final slice netlist (136 chains, 1,084 cycles); the
slice self-test still fails its broken chain.

Flat timing (run flat-1) read both netlists and signoff's SPEF files, after
the script learned signoff's capitalised file names (SS.spef). The timer then
found none of the slice's flattened cell names (``u_fetch/_18908_``) under
the slice instances, 6.8 million failed lookups a session, so the results
mean nothing and the run was stopped. Escaping the slashes in the SPEF name
map did not help. Flat timing, and the insertion and skew targets that rest
on it, stay open.
