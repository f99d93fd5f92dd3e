budgets-1: slack through the slice port groups at all eight placements
======================================================================

The slice is signed off with one set of port budgets, and until now the
only evidence that the set holds at every placement was the flat timing's
worst path of the whole tile. This run measures each port group of each
slice instance in flat timing, in every mode at SS and FF, for the budgets
document (Soldotna-SSSP slice partition budgets). The inputs are those of
``flat-10``: the routed tile netlist and SS and FF extraction of
``signoff-tile-9`` (the same as ``signoff-tile-10``'s apart from the SPEF's
date line) and the
slice netlist and extraction of ``signoff-slice-5``.

Command, from the repository root, one thread, one ``sta`` session at a
time::

    python3 scripts/budget_slack.py --out <folder> --update doc/budgets.rst

Each session sources ``scripts/flat_timing.tcl`` unchanged and then reads
the slack at the far side of every slice pin (``scripts/budget_slack.tcl``).
The six sessions took 612 to 686 s each (3,891 s in all), and the one
session whose memory was read peaked at 9.3 GB.
Every driver of every slice was annotated, and each session's worst slack
is the one that ``flat-10`` reported for the same mode and corner::

    g_slice[0].u_slice: 0 drivers unannotated, 0 partly annotated
    ...
    func ss: session setup +5.02 hold +6.84; least through slice pins setup +136.40
      (slice 3 ring_bist out, ring_out_data[1]), hold +50.82 (slice 1 memory out, mem_req_addr[21])
    func ff: session setup +225.92 hold +0.69; least through slice pins setup +458.26
      (slice 3 ring_bist out, ring_out_data[1]), hold +18.09 (slice 2 crossbar out, xbar_out_distance[22])
    shift ss: session setup +882.16 hold +6.84; least through slice pins setup +5349.02
      (slice 2 scan in, scan_in[2]), hold +50.82 (slice 1 memory out, mem_req_addr[21])

In every session the least setup and hold entries were timed again as the
timer's own worst path through the same pins (``find_timing_paths
-through``) and agreed to the 0.01 ps that the tables print.

.. list-table:: Least slack through any slice pin, over the eight placements
   :header-rows: 1
   :widths: 16 28 28 28

   * - Mode
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Hold at SS (ps)
   * - func
     - +136.4, ring link slice 3 to 4
     - +18.1, slice 2 crossbar out
     - +50.8, slice 1 memory out
   * - bist
     - +136.4, ring link slice 3 to 4
     - +18.1, slice 2 crossbar out
     - +50.8, slice 1 memory out
   * - shift
     - +5,349.0, slice 2 scan in
     - +18.1, slice 2 crossbar out
     - +50.8, slice 1 memory out

Against what the documents held before:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Before
     - ``budgets-1``
   * - slice's share of a port path
     - 119 ps on the output path, first placement
     - not measured
   * - slack by port group and placement
     - none
     - 9 groups in func and bist, 11 in shift, at each of the 8 slices, SS
       and FF
   * - least setup through a slice pin (SS)
     - not known apart from the tile's worst path (+5.0 ps, ``flat-10``)
     - +136.4 ps
   * - least hold through a slice pin (FF)
     - not known apart from the tile's worst path (+0.7 ps, ``flat-10``)
     - +18.1 ps

The scan group has no path in ``func`` and ``bist``, as the SDC sets it.
In ``shift`` every group is timed, since the scan flops' Liberty keeps
setup and hold checks on D that no value of SE turns off, so the functional
groups show their hold slack again with 10 ns of setup.

The script had one fault after the run: a slice pin left open at the top
has no net outside, and the session stopped with ``invalid command name
"NULL"`` instead of naming the group. The guard for it was added after the
six sessions, and it changes nothing where every pin is connected. A
session of ``func`` at SS with the committed scripts (``budgets-1-confirm``,
648 s, 9.3 GB at its peak) gave the same table, byte for byte. The
formatter's closing sentence was reworded afterwards, and the tables were
written again from the same six session tables with ``--reuse``.

Failures seen on bad input
--------------------------

* A copy of the tile netlist with the eight crossbar connections of
  ``g_slice[5].u_slice`` left open, ``func`` at SS without parasitics
  (194 s): ``Error: budget_slack.tcl, 190 no path through slice 5 crossbar
  in, slice 5 crossbar out``, and the script ended with ``budget_slack:
  FAIL`` and exit 1.
* ``--timeout 60`` on a real session: ``budget_slack: FAIL: func_ss: sta
  ran past 60 s and was stopped``, exit 1, and no ``sta`` was left running.
* ``python3 scripts/budget_slack.py --out <folder> --selftest`` refused
  seven damaged copies of this run (a timed group with no path at one
  placement, a table without its end line, a missing session, a missing
  placement, a table of another corner, an unknown line, a flat report whose
  worst slack differs from the table's) and printed ``BUDGET SLACK SELFTEST
  PASS``.

pins-1 and bumps-1
------------------

For the integration notes, ``python3 scripts/pin_table.py --update
doc/integration.rst`` (``pins-1``) wrote the pin table from the PINS section
of ``build/tile/6_final.def``, which is byte for byte the DEF that
``signoff-tile-10`` exported: 975 signal pins, all M5 0.024 x 0.288 um on
the M5 tracks, on the south and north edges only, and the two M9 supply
pins. Its self-test refused seven damaged samples (pin count, pin off the
edge, pin off the tracks, unknown line, missing end, rotated pin, missing
ground pin). ``bumps-1`` ran ``scripts/bump_points.py`` on the final
database into a copy of the tile's sign-off configuration: 210 bumps on
each rail, the same points as the committed configuration.

Not checked
-----------

TT and the flow's own mode were not timed. The run gives the slack of
whole paths, not the share of the 850 ps that each side of a pin takes.
Ports tied or left unused at the top carry no path and are only counted.
