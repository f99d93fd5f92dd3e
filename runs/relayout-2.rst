The tile routed and its ECO
===========================

Runs of 2026-12-27, continuing ``relayout-1.rst``: the tile of the current
RTL, on ``slice-rebuild-4``'s views, from ``tile-rebuild-2``'s global route.

The route at 12 threads
-----------------------

``tile-rebuild-2``'s route had taken 86 and 81 minutes for its first two
passes at 8 threads (10.7 CPU-hours each) and was lost with the round's
stop. The tile's routing sessions are now pinned at 12 threads in the
Makefile (``ROUTE_THREADS``), and ``make final-tile THREADS=8`` resumed
from the global route (``tile-rebuild-3``). The route took 5,175 s and
ended clean:

.. list-table::
   :header-rows: 1

   * - Pass
     - Violations after it
     - Minutes
   * - 0
     - 23,317
     - 34
   * - 1
     - 4,822
     - 35
   * - 2 to 7
     - 4,138, 140, 10, 3, 3, 0
     - 17

Up to the third pass each count is the one that ``tile-rebuild-2`` reached
at 8 threads.

The routed tile on its own extraction
-------------------------------------

The route stage's report reads the global-route estimates again (-81.08
ps). The timing ECO's first session extracts the routed tile with the
kit's rules, and there the tile read much worse:

.. list-table::
   :header-rows: 1

   * - Figure
     - global route, estimates
     - route, extraction
   * - setup WNS / TNS
     - -81.08 / -2,136.4 ps
     - -131.56 / -10,351.4 ps
   * - hold (SS, TT, FF)
     - -12.49 ps
     - -32.14 ps
   * - pins over the 320 ps slew limit
     - 130
     - 400, worst 516 ps

The worst path is the same (``u_xbar.g_input[0].u_input.head_vertex[13]``
to ``g_input[3].u_input.head_distance[1]``). Its nets carry 5 to 15% more
capacitance extracted than estimated, and its cells are small for their
loads: the launching SDFHx1 drives 22 fF at 286 ps of slew (176 ps from
clock to QN), an INVx1 drives eight loads, an OR4x1 twelve, and two BUFx2
drive 19 and 36. Along 15 such stages the extra capacitance adds 64 ps to
the arrival. The placement's repair had left many nets near the slew
limit on placement estimates; routed, 400 pins passed it.

Order of the timing ECO
-----------------------

``eco-dry-1`` ran the ECO's first session and the flavour stage by hand on
the global route with estimated parasitics. The hold rounds stopped 33
endpoints (head registers of the crossbar's inputs 3 and 7) because a hold
cell on a D pin that also ends the worst setup paths costs those paths its
delay, and the SL swaps that would pay for it came only in the later
flavour stage. The first session now gives the setup paths of each stopped
endpoint SL cells (same footprint, so its second session keeps their
wires) and runs the hold rounds again. In ``eco-dry-1`` that took the
stopped endpoints from -5.77 ps of hold to +8.00 ps with 33 swaps.

On the routed tile's extraction the first ECO session (before the slew
repair was added) stopped 51 endpoints, gave their setup paths 114 SL
cells, which took setup from -131.56 to -23.38 ps, and left hold at -4.63
ps on 4 endpoints after 419 hold cells.

Slew repair in the timing ECO
-----------------------------

The tile's ECO had no slew repair: the flavour stage swaps a slow driver
to SL, which cannot take 516 ps under 320. The resizer's timing repair
crashed on a routed tile in the global router's callbacks (eco-patch-1),
but its slew repair, in a session that loads no global route, ran clean
(``trial-rd-1``: 185 buffers and 9 resized cells in 17 s; 400 misses to 98
on the timer's count with the new nets unrouted). The first session now
runs ``repair_design -slew_margin 10 -cap_margin 10`` after the clock
balance, and its cells reach the second session as edits like the others.
On the routed tile it inserted 441 buffers on 341 nets and resized 41
cells, and the timer's count fell from 400 to 61.

tile-rebuild-4: delay cells as repeaters
----------------------------------------

The first run with the slew repair (``tile-rebuild-4``) routed its ECO
clean but read -293.75 ps of setup (TNS -11,139.7), -19.83 ps of hold and
334 slew misses on the ECO route's extraction. The session had not set the
platform's cells not to use, so the repair took ``HB1xp67`` delay cells
for repeaters. On the worst path (``u_bucket_ctrl.pending_in[150]`` to
``minimum[14]``) one of them, ``wire27051``, took 347 ps. The repair's
repeaters were also the cells that the legalisation moved furthest: 68 of
the 1,055 new or resized cells moved more than 10 um and 124 more than
2 um, up to 93 um (``wire26939``). The repair sets a repeater on the
net's Steiner tree, and 51 of those 68 stood over a slice, where the tile
has no rows (a check of the edit list against ``5_3_timing.odb``). The ECO's detailed route then worked like a whole
route: 16,002 violations after its first pass, clean after many more, and
the session took 5,644 s. The first session now sets the cells not to use
before the repair (``tile-rebuild-5``).

tile-rebuild-5
--------------

With the platform's cells set aside, the first session (1,220 s) read:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - extraction of the route
     - -131.56
     - -32.14
     - 400 slew misses
   * - slew repair
     -
     -
     - 457 buffers on 345 nets, 30 resized; 97 misses on the timer's count, new nets unrouted
   * - useful skew
     - -131.56
     - -35.59
     - 37 buffers on 87 leaves
   * - hold rounds, SL on blocked setup paths, hold rounds
     - -23.39
     - -4.63
     - 122 SL cells for 51 blocked endpoints; 422 hold cells on 423 endpoints, 3 left blocked

Its second session again moved new cells up to 94 um in legalisation and
had 1,718 nets to route. Its detailed route left 16,148 violations after
its first pass, 2,069 after its second and 42 after its 11th, and was
still running when the round closed, so the flavour stage, the final stage and everything after them
did not run.

Where the slews come from
-------------------------

``slew-cmp-1`` read the 352 pins over the limit at SS on the route's
extraction (``tile-rebuild-3``, flow SDC) and timed the same routed netlist
again on placement and on global-route estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - placement estimate
     - global-route estimate
   * - extracted slew over estimated, median
     - 1.36
     - 1.15
   * - extracted slew over estimated, 90th percentile
     - 1.87
     - 1.38
   * - of the 352, over 320 ps on the estimate
     - 22
     - 
   * - of the 352, over 256 ps (a 20% margin)
     - 193
     - 

So a slew margin in the placement's repair would need 30 to 45% to catch
most of them, and one at global route about 20%. Of the 352 pins, 80 are
inputs of the register ring's link buffers and 190 inputs of plain logic
gates.

What was not run, and what is next
----------------------------------

- The tile's ECO did not finish, so its flavour and final stages, its
  sign-off, flat timing, ``check-targets``, the tile's gate-level scan
  shift, its views and chain description, the budgets and the BIST
  gate-level run were not run on the current RTL.
- The ECO's large route comes from the number of new cells (about 900) and
  from repeaters set over the slices. Both follow from the routed tile's
  slews and setup, which the placement's repair judged on estimates that
  read 5 to 15% less capacitance than the extraction. Next: repair slew
  with a margin before the route (about 20% at global route, or 30 to 45%
  at placement, ``slew-cmp-1``), so that fewer nets reach the ECO.
- The ECO's repair now holds the 1,034 crossing nets, so that no repeater
  stands over a slice (``trial-rd-2``: 389 buffers on 280 nets, none over
  a slice, 147 misses left on the timer's count). This change came after
  ``tile-rebuild-5``'s first session and has run only in that trial, not
  on a route; since the first session's script changed, the next ``make
  final-tile`` runs the timing ECO again from the route.
- ``eco-dry-1`` ran on estimates, not on an extraction, and its scripts
  were scratch copies; the changes it led to ran on the real route only in
  ``tile-rebuild-3`` to ``tile-rebuild-5``.
- ``trial-rd-1`` counted slew misses with the timer's own estimate for the
  unrouted new nets; the routed count after the ECO is known only for
  ``tile-rebuild-4`` (334, with delay cells as repeaters).
