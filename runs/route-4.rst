Slice signed off, tile grid and strips, flat timing
===================================================

Runs of the session after ``route-3.rst``. Timing is at SS and FF with 5%
OCV, 33 ps setup and 8 ps hold uncertainty.

Slice
-----

The slice was rebuilt from its power grid on the shortened pin-side keep-out
(run slice-next-2: global route +2.3 ps setup and +9.7 ps hold, detailed
route clean after its optimisation iterations, 523,156 um, 41 min at 8
threads). The flow's own extraction in the ECO stage read +5.02 ps setup,
+2.84 ps hold and 9 slew misses, and with setup and hold met the stage passed
the database through.

signoff-slice-3 (stopped once its verdicts were in) passed IR drop and every
other check that had finished, and failed on slew alone: 9 pins over the
320 ps limit at SS by at most 1.3 ps (``u_bucket/_42031_/A 0.3213 ns``), on
two nets driven by ``OA21x2`` and ``BUFx3`` in LVT. The resizer had passed
them on its own estimates. The ECO stage now takes the SLVT cell of the same
footprint for each driver of a pin over its limit when setup and hold meet.
It reads the routed database afresh for the swap, since its own copy lost the
router's patches in extraction, and needs no new placement or route. Two
drivers were swapped (``u_bucket/_37050_``, ``u_bucket/place5867``).

signoff-slice-4, the whole run with ``--record``, ends in SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff-slice-2
     - signoff-slice-4
   * - setup (worst mode, SS)
     - +10.9 ps
     - +5.0 ps
   * - hold (worst mode and corner)
     - +2.66 ps
     - +2.84 ps
   * - slew misses at SS
     - 0
     - 0 (worst 307.5 ps)
   * - IR drop VDD / VSS (limit 0.5%)
     - 0.563% / not read
     - 0.350% / 0.408%
   * - power
     - 68.5 mW
     - 68.47 mW
   * - DRC, LVS, routing, gate-level bench, mutants
     - pass
     - pass

Its figures are in ``runs/signoff.csv``.

Tile power grid
---------------

signoff-tile-1 read 4.26% of drop at the slices' centres against the tile's
2.5%. A drop analysis of our own (run grid-1: OpenROAD's solver on the tile's
power-grid database, each slice loaded with its 68.5 mW, VDD fed at the same
bump points) gave the same 4.26% on the old grid. Binned over the tile, the
cells above and below each slice column lost up to 20 mV, so the loss was in
the upper grid, not inside the slices. Each slice draws about 98 mA through
the M7 straps over it, and the bumps feed one 1.6 um M9 strap of each net
every 40 um.

.. list-table::
   :header-rows: 1

   * - Variant (pitch of each net's straps)
     - M7
     - M8
     - M9
     - drop
   * - a (old grid)
     - 10.8
     - 20
     - 40
     - 4.26%
   * - b
     - 10.8
     - 10
     - 8
     - 2.44%
   * - d
     - 5.4
     - 20
     - 8
     - 2.70%
   * - c
     - 5.4
     - 10
     - 8
     - 1.52%
   * - e
     - 5.4
     - 10
     - 16
     - 1.83%
   * - f
     - 5.4
     - 10
     - 20
     - 1.92%
   * - g (taken)
     - 5.4 over the slices, 10.8 elsewhere
     - 10
     - 20
     - 1.93%

M8 matters most, then M7. Variant f keeps the V8 arrays to about a tenth of
c's and leaves the bumps on a 40 um pitch, now on every other M9 strap of
their net (``scripts/bump_points.py``). Its M7 straps, though, took 15% of
M7's routing resources, and the tile's global route on it did not converge
(tile-grt-4: still in its overflow iterations after 50 minutes; a probe with
five iterations left 28,338 overflows on M6, and its M6 route guides were
densest in the band centre, around the crossbar). Variant g puts the extra M7
straps over the slices only, in a grid of each slice's own, and leaves the
band's M7 as it was. Cell power (18 mW of the tile's
563 mW) was left out of these runs, so sign-off's figure will be a little
higher.

Tile strips
-----------

The worst setup paths of signoff-tile-1 came from the ports: the response
registers ``rsp_data_band`` sat in the band, 200 um of resistive wire from
their pins (-73.6 ps). The ring head sat in the band centre, where the
crossbar packs the rows, and the legaliser put its clock tree's leaf buffers
up to 226 um from their sinks (84.4 ps of clock slew at TT on 30 pins).

Fences two rows of bins tall made the global placer diverge (GPL-0304), so
after global placement the response registers, with each one's D gate, move
to the south strip below their places. The first version also moved the
ring head, with its input gates, to the north strip within 40 um of the
centre. In its trial placement (tile-place-next) the worst setup path moved
from the response inputs to ``mem_req1_ready`` into the request arbiter
(-46.6 ps). A version that moved the registers without their D gates had
left the synchronous-reset AND gates in the band, and the input path ran up
and back down (-146.7 ps). After the clock tree (tile-cts-3) no ``ring_clk``
leaf buffer lay more than 25 um from its sinks.

The global route on that placement (tile-grt-3) did not converge: a probe
with five overflow iterations left 27,342 overflows, 24,916 of them on M6.
The regions that its congestion report lists lay at the north centre (x 400
to 450 um, y 375 to 425 um), where the ring ports stand within 16 um of edge
and the ring head and its gates filled the strip, so the ring head was put
back where the placer puts it. Those regions add up to only about 4,600
overflows, though, and the probes of tile-grt-4 and tile-grt-5, without the
ring head in the strip, still left 28,338 and 30,163 on M6, and tile-grt-5
ended with 31,503 on M6 after its overflow iterations (GRT-0116). So the move was
not shown to be the cause, and the ring clock's slew stays open. A run with
M7's adjustment cut to 0.10 overflowed as well.

Global route in session 4 (tile-grt-2) converged in 16 minutes. Since then
the tile has the new M8 and M9 straps, the dense M7 over the slices, the
response registers in the south strip, and the rebuilt slice, whose LEF is
byte for byte the same. Which of these fills M6 is not found yet. The next
step is one probe each with the old grid and with the registers left in the
band.

Flat timing
-----------

The script passed each SPEF file's ``*DIVIDER`` to the timer. Signoff's slice
SPEF declares ``|``, and the Verilog reader stores the slice's flat names
with the slash escaped (``u_fetch\/_18908_``), which the SPEF reader finds
only while ``/`` is the divider. Every file is now read with ``/``. A slice
that is not annotated in full stops the session. That check was seen to fail
on a SPEF whose name map had the slashes replaced (65,907 drivers
unannotated in each slice).

Run flat-2 (func at SS only, signoff-tile-1's tile with the slice of
signoff-slice-3, all eight slices annotated in full):

.. list-table::
   :header-rows: 1

   * - setup WNS
     - setup violators
     - hold WNS
     - insertion
     - skew
   * - -93.0 ps
     - 167
     - -1.8 ps
     - 418.5 to 553.0 ps
     - 134.5 ps

Run flat-3 then timed every mode at SS and FF on signoff-tile-1's tile and
signoff-slice-4's slice (2,007 s, two sessions at a time):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - setup WNS
     - hold WNS (violators)
     - insertion
     - skew
   * - func, bist
     - SS
     - -93.0 ps (167)
     - -1.8 ps (9)
     - 418.5 to 553.0 ps
     - 134.5 ps
   * - func, bist
     - FF
     - +74.6 ps
     - -24.1 ps (72)
     - 277.1 to 380.0 ps
     - 102.9 ps
   * - shift
     - SS
     - +729.4 ps
     - -35.4 ps (11)
     - 418.5 to 553.0 ps
     - 134.5 ps
   * - shift
     - FF
     - +833.4 ps
     - -42.7 ps (76)
     - 277.1 to 380.0 ps
     - 102.9 ps

The worst setup path is ``u_mem_path.u_channel0.mem_valid_reg`` to the
output ``mem_req0_valid``, which read -80.0 ps in signoff-tile-1 with the
slices timed from their views. Hold in shift at FF (-42.7 ps) equals
signoff-tile-1's. Run targets-3 (``make check-targets``
on flat-3 and signoff-tile-1's database) passes insertion (553.0 ps against
590 ps), the SLVT share (0.1% in the slice, 0.5% at the top), utilization,
outline, channels and chains, and fails skew (134.5 ps against 100 ps).

Tile ECO without a full reroute
-------------------------------

A trial of an incremental ECO on tile-route-2 (extraction and repair in
sessions of their own, incremental global route of the changed nets, then
detailed route) repaired to +10.1 ps setup and +10.0 ps hold on the
resizer's parasitics with 1,167 buffers (761 of them for slew at a 25%
margin) and 138 resized cells, and routed the 2,040 changed nets globally
in 45 s. The detailed router's first iteration then took 48 minutes, as long
as on the whole tile, and left 10,730 violations (2,987 M6 shorts), so the
trial was stopped. It is not in the flow.
