collar-1: slack through the SRAM collars of the routed slice
=============================================================

Run of 2026-12-26. The collar figures of the test document came from the
first placed slice, with placement parasitics and ideal clocks, and covered
only the distance banks' read bypass. This run measures every macro and pin
group on the signed-off slice of ``signoff-slice-5``: its sign-off netlist,
the SS parasitics that sign-off extracted, ``constraints/slice_func.sdc``
with its 5% derate and 10% on the SRAM models, and propagated clocks.

Command, from the repository root, one thread::

    python3 scripts/collar_slack.py --out <folder> --update doc/collar.rst

The command took 4 min 15 s, nearly all of it in ``sta`` running
``scripts/collar_slack.tcl`` (about 1.3 GB). The session found every driver
annotated and the same worst setup slack as sign-off's ``func`` report at
SS::

    Found 0 unannotated drivers.
    Found 0 partially unannotated drivers.
    worst setup slack 5.0230

The table in the collar document (Soldotna-SSSP SRAM collars) is this run's.
Its main lines:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Path
   * - least slack through a collar
     - +26.5 ps
     - bank 1 read data through the bypass and the update compare into
       ``u_bank1/addr_q[6]_reg``
   * - collar cells on it
     - 74.8 ps
     - bypass OA21x2 41.8 ps, select OA21x2 33.0 ps
   * - the same path without them
     - +101.3 ps
     -
   * - select, on the worst paths
     - 22.5 to 47.6 ps
     - AO21x1 or OA21x2, one per bit
   * - bypass, on the worst paths
     - 27.7 to 74.0 ps
     - OA21x2, one per bit
   * - register to macro pin, least
     - +754.8 ps
     - L1 write data, no collar cell
   * - BIST compare, least
     - +491.3 ps
     - bank 1 output to ``u_bank1/u_collar.fail_reg``

Against the placement-level figures that it replaces:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First placement
     - ``collar-1``
   * - parasitics and clocks
     - placement, ideal
     - SS extraction, propagated
   * - macros measured
     - the four banks' read data
     - all eight, four pin groups each
   * - bypass delay
     - 28.6 to 74.8 ps (all 512 bank cells)
     - 27.7 to 74.0 ps (worst path of each group)
   * - bank 2 read data to ``u_update/bank[2].pipeline.queue.room_reg``
     - +35.3 ps
     - +44.8 ps
   * - least slack through a collar
     - +35.3 ps (bank 2)
     - +26.5 ps (bank 1, address loop)

The banks' worst paths cross the collar twice: a read goes through the
bypass into the update pipeline's compare, which decides the next address
and enables, and these go through the select into the wrapper register. On
the lists and the staging SRAM every functional path through a collar keeps
more than 450 ps.

``python3 scripts/collar_slack.py --selftest --out <folder>`` refused all six
damaged copies of this run (a missing report, a read path whose bypass is not
known, a cut report, unannotated drivers, a 1,000 ps capture edge, an unknown
line) and printed ``COLLAR SLACK SELFTEST PASS``. The script also stopped on
a missing netlist (``collar_slack: ... is missing``, exit 1).

Not checked: hold, the FF corner and the ``bist`` and ``shift`` modes; paths
other than the worst of each group, so a path that is not the worst today
may be the worst without the collar; the load and slew that removing a cell
would change; the BIST broadcast in the tile. The SRAMs are abstract fakeram
models (one typical corner, 218 ps from clock to data, 50 ps setup and hold),
so every figure that starts or ends at a macro pin is an estimate.
