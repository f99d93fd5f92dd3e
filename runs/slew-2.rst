Tile: slew across the slice rows, clock slew at TT and the closing ECO
======================================================================

Runs of 2026-12-30. Timing is at SS with 5% OCV on the flow's own
extraction unless a line says otherwise.

What tile-timing-11 left
------------------------

Sign-off's timing group on tile-rebuild-7 (``signoff run signoff/tile.toml
--only timing``) met setup at +3.37 ps and failed three checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Where
   * - slack (hold)
     - -11.91 ps at FF, -4.38 ps at TT
     - ``u_bucket_ctrl.bucket[13]`` QN to ``u_bucket_ctrl.minimum[18]`` SI
   * - electrical (slew)
     - 65 pins over 320 ps at SS, 60 at TT and FF
     - worst ``wire21281_se1/A`` 626 ps, ``wire21281/A`` 623 ps
   * - clocks (slew at TT)
     - 68 of 6,634 clock pins over 60 ps
     - worst ``u_bucket_ctrl.pending_in[52]_reg/CLK`` 75.9 ps

The flavour stage changes no wire, so it could not mend any of them: the
hold path runs straight from a register's QN, with no cell to slow, and the
flow's own limits do not include sign-off's clock slew at TT.

Scan enable across the slice rows
---------------------------------

The two worst pins were the input of a scan-enable buffer and of its split
copy. Placement splits every scan-enable net with more than 16 loads and
put each copy on the buffer's own input net. Where that net crosses a slice
row (about 188 um of M7 with no room for a repeater), every copy added a
pin at its far end. Some crossing nets of the tree also ended directly in
up to ten SE pins of the south strip's lane registers.

Commit 0a77d4d hangs a copy off its buffer's output when the buffer's input
crosses a row, and gives the far pins of each crossing scan-enable net a
buffer of their own at their centre, so that every such net ends in one
pin. Trial se-cross-1 placed the tile alone on the committed slice views,
with estimated parasitics:

.. list-table::
   :header-rows: 1

   * - Placement
     - Pins over 320 ps
     - Worst
     - Setup
   * - split as before
     - 102
     - 429.8 ps, ``wire21273_se1/A``
     - -48.78 ps
   * - copies hung off their buffer
     - 84
     - 398.6 ps, a south lane register's SE
     -
   * - and far-end buffers
     - 50
     - 398.6 ps, ``output21222/A``
     - -50.22 ps

Every pin left over the limit is on a net that crosses a slice row, which
both repairs hold.

Clock slew at TT
----------------

The timing ECO gives a leaf useful skew with a chain of BUFx4 after it, and
the last BUFx4 drove the leaf's whole register load. The chain's last
buffer now takes the leaf buffer's own master. The flavour stage also
reports clock-pin slew at TT and gives the driver of every pin over 57 ps
its SL twin, and the new closing ECO sizes such drivers up a drive at a
time.

The closing ECO
---------------

``eco-close-tile`` runs after the flavour stage, on its extraction: clock
buffers a drive up, the slew repair with the crossing nets held, and hold
cells at a 10 ps margin. Its edits are routed by the timing ECO's second
session (``ECO_STAGE=close``). A placement-only copy of the tile checked
that the session runs to its edit list. It has not run on a routed tile.

tile-rebuild-8
--------------

``make route-tile THREADS=8`` and then ``make eco-flavours-tile
THREADS=8`` at commit 89b40c5, on slice-rebuild-7 (the slice again from
committed files, route clean in 2,894 s).

.. list-table::
   :header-rows: 1

   * - Stage
     - tile-rebuild-7
     - tile-rebuild-8
   * - place
     - -40.43 ps
     - -40.43 ps
   * - global route
     - -102.31 ps (TNS -5,106.3), hold -13.48 ps, 155 overflows
     - -64.29 ps (TNS -3,984.9), hold -6.67 ps, 183 overflows
   * - route, own extraction
     - -141.84 ps, hold -30.17 ps, 175 slew misses
     - -91.85 ps (TNS -11,351.4), hold -37.08 ps, 93 slew misses
   * - timing ECO, first session
     - -66.21 ps, hold -11.58 ps
     - -45.86 ps (TNS -1,504.9), hold +8.00 ps
   * - timing ECO's route
     - -66.06 ps, hold -14.87 ps, 76 slew misses
     - -42.65 ps (TNS -1,486.0), hold -13.80 ps, 93 slew misses
   * - flavour stage
     - +3.37 ps, hold -11.91 ps, 65 slew misses
     - +5.42 ps, hold -6.43 ps, 80 slew misses, no clock pin over 60 ps at TT

The route took 5,085 s at 12 threads (peak 19.6 GB), clean, and the timing
ECO's route session 3,770 s, clean. The timing
ECO's first session balanced the clocks with 3 delay buffers, repaired slew
from 93 to 72 misses with 999 crossing nets held, put 39 useful-skew
buffers on 95 leaves, 70 SL cells on the setup paths of 36 stopped
endpoints and 432 hold cells.

What the routed tile's slew misses are
--------------------------------------

A probe on the route's extraction (crossing-slew-1) listed the 93 pins over
the limit by net. 48 nets cross a slice row and 8 do not (the timing ECO's
repair serves those). Of the crossing nets, all but one end in one pin, and
most are driven by a BUFx12f or BUFx16f repeater, yet read 400 to 580 ps.
Five are driven by BUFx2 hold buffers that the clock stage's hold repair
put on crossing nets after placement had sized their drivers, the worst at
741 ps (``place18445/A``). The wires are the cause:

.. code-block:: text

    [INFO GRT-0240] Net net15786 detailed route wire length: 301.64um
        Layer M2   : 14.37um
        Layer M3   : 36.32um
        Layer M4   : 39.75um
        Layer M5   : 16.99um
        Layer M6   :  3.93um
        Layer M7   : 190.27um

Each crossing takes its 190 um of M7 and then 100 to 150 um of M2 to M5 to
reach pins that stand well to the side of its column. Sizing the eight
BUFx2 hold buffers that drive crossing nets up to BUFx12f in a probe
(crossing-drivers-1) took the count from 93 to 85 and the worst hold-buffer
net from 741 to 500 ps. So the remedy lies in the wires: the crossing's M7
column next to its pins, or its pins next to the column, as the earlier
round's slew stage did with straight M7 tracks (``flow/tile/legacy_eco/eco_slew.tcl``).
That is not yet in the flow.

The flavour stage made 1,572 swaps (54 of them for slew). Its clock-slew
report read no register clock pin over 60 ps at TT before its swaps, so it
swapped none: on the flow's own extraction the chains that end in the
leaf's master meet sign-off's clock slew. Hold is left at -6.43 ps.

The closing ECO's first session (``make eco-close-tile``) then read 77 slew
misses, repaired them to 59 with the new nets unrouted, sized no clock
buffer, and added 223 hold cells at a 10 ps margin (+10.00 ps hold, setup
+5.42 ps). Its route session (448 nets, 3,590 s, ``5_5_close.odb``) then
read -22.70 ps setup, -7.80 ps hold and 76 slew misses on its own
extraction: the new route moved setup by 28 ps, so a flavour pass must
follow the closing ECO's route before the final stage. That is not yet in
the flow.

Not run
-------

The final stage, sign-off, flat timing and the
checks after them have not run on tile-rebuild-8, so none of its figures
above is sign-off's. The slew misses on crossing nets (about 50 pins) will
stay until their wires change.
