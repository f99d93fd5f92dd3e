place-0: slice global placement, reset fan-out
===============================================

The first global placement of the slice (trial netlist, queue depth 8) missed
by 135.7 ps. Every one of the worst paths started at the ``rst_n`` pin, whose
partition budget leaves 778 ps, and ended at a flop deep in the update unit::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_update/bank[3].pipeline.compare_slot_select[0]_reg
     300.0  300.0 ^ input external delay
      ... eight buffers of the reset tree ...
    1181.2   data arrival time
    -135.7   slack (VIOLATED)

The slice's synchronous reset reached all 11,000 flops from the pin in one
cycle, through a buffer tree of about 850 ps. We changed the RTL so that
``sssp_slice`` registers the reset at the pin and copies it once per unit
(update, bucket, fetch, and the rest), each copy a kept flop, so each unit's
reset tree starts from a register with a whole cycle. The reset now leaves
every slice two cycles later, which the specification's reset table states.

.. list-table::
   :header-rows: 1

   * - Figure
     - place-0
     - place-1
   * - worst path
     - ``rst_n`` to the update unit
     - slice output pin register to ``mem_req_addr[12]``
   * - WNS (ps)
     - -135.7 (global placement)
     - -43.9 (detailed placement)
