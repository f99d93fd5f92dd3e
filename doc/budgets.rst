Soldotna-SSSP slice partition budgets
=====================================

The tile holds eight copies of one hardened slice (``sssp_slice``). Slices 0
to 3 stand in R0 on the south strip and slices 4 to 7 in MX under the north
strip, so every copy turns its pin edge towards the central band, where the
crossbar and the rest of the top logic sit. The slice is signed off once, so
its constraints carry a single set of port budgets, and that set must hold
at all eight placements. This note gives the budgets, where they come from,
and the slack that each port group reaches at each placement when the tile
is timed flat with all eight slices.

.. list-table:: Slice placements in the tile (layout of ``eco-slew-1``, signed off as ``signoff-tile-10``)
   :header-rows: 1
   :widths: 12 26 16 46

   * - Slice
     - Origin (um)
     - Orientation
     - Position
   * - 0, 4
     - 25.488, 6.750 and 25.488, 238.140
     - R0, MX
     - column 0, west end
   * - 1, 5
     - 228.960, 6.750 and 228.960, 238.140
     - R0, MX
     - column 1
   * - 2, 6
     - 432.432, 6.750 and 432.432, 238.140
     - R0, MX
     - column 2
   * - 3, 7
     - 635.904, 6.750 and 635.904, 238.140
     - R0, MX
     - column 3, east end

The slice die is 191.808 x 181.710 um and the columns are 203.472 um apart,
which leaves the 11.664 um channels between them.

Budgets
-------

The budgets are set in ``constraints/slice_common.sdc``, which the mode files
``slice_func.sdc``, ``slice_shift.sdc`` and ``slice_bist.sdc`` (and the
flow's ``slice_flow.sdc``) source after setting their mode. Every delay
counts from the mean clock arrival of the slice's own tree, every input is
driven by a BUFx4 and every output is loaded with 10 fF. ``clk`` has a period
of 1,111 ps (10 ns in ``shift``), 33 ps of setup and 8 ps of hold
uncertainty and a 5% derate, with 10% on the SRAM models.

.. list-table:: Port budgets of the slice, the same at every placement
   :header-rows: 1
   :widths: 14 42 6 9 9 20

   * - Group
     - Ports
     - Dir
     - Max (ps)
     - Min (ps)
     - Modes timed
   * - memory
     - ``mem_req_credit``, ``mem_rsp_valid``, ``mem_rsp_data[63:0]``
     - in
     - 850
     - 0
     - func, shift, bist
   * - memory
     - ``mem_req_valid``, ``mem_req_addr[26:0]``
     - out
     - 850
     - 0
     - func, shift, bist
   * - crossbar
     - ``xbar_in_valid``, ``xbar_in_vertex[11:0]``,
       ``xbar_in_distance[31:0]``, ``xbar_out_credit``
     - in
     - 850
     - 0
     - func, shift, bist
   * - crossbar
     - ``xbar_out_valid``, ``xbar_out_vertex[14:0]``,
       ``xbar_out_distance[31:0]``, ``xbar_in_credit``
     - out
     - 850
     - 0
     - func, shift, bist
   * - bucket control
     - ``bucket_cmd_valid``, ``bucket_cmd[1:0]``, ``bucket_index[31:0]``,
       ``bucket_source[11:0]``, ``bucket_delta_log2[4:0]``,
       ``bucket_row_base[26:0]``, ``bucket_edge_base[26:0]``
     - in
     - 850
     - 0
     - func, shift, bist
   * - bucket control
     - ``bucket_idle``, ``bucket_pending_valid``, ``bucket_pending[31:0]``,
       ``bucket_relax[1:0]``, ``bucket_error[2:0]``
     - out
     - 850
     - 0
     - func, shift, bist
   * - ring and BIST
     - ``ring_in_valid``, ``ring_in_cmd[1:0]``, ``ring_in_addr[15:0]``,
       ``ring_in_data[31:0]``, ``bist_enable``, ``bist_valid``,
       ``bist_write``, ``bist_addr[7:0]``, ``bist_invert``,
       ``bist_checker``, ``bist_clear``
     - in
     - 850
     - 0
     - func, shift, bist (``bist_enable`` held at 1 in bist)
   * - ring and BIST
     - ``ring_out_valid``, ``ring_out_cmd[1:0]``, ``ring_out_addr[15:0]``,
       ``ring_out_data[31:0]``, ``bist_fail[7:0]``
     - out
     - 850
     - 0
     - func, shift, bist
   * - reset
     - ``rst_n``
     - in
     - 300
     - 0
     - func, shift, bist
   * - scan
     - ``scan_in[15:0]``
     - in
     - 5,000
     - 0
     - shift
   * - scan
     - ``scan_out[15:0]``
     - out
     - 5,000
     - 0
     - shift
   * - scan
     - ``scan_en``, ``test_mode``
     - in
     - none
     - none
     - held at 0 in func and bist, at 1 in shift

``slice_id[2:0]`` has the functional budget too, but the top ties it to each
copy's number, so it carries no path. In ``func`` and ``bist`` the chain ends
are false paths, because no flop takes its scan input with ``scan_en`` at 0.
In ``shift`` the functional ports stay timed at the 10 ns clock, because the
scan flops' Liberty keeps its checks on D whatever the scan enable.
The path from the BIST enable's pin register is a two-cycle path in ``func``,
since the sequencer keeps every chip enable low for two cycles around a
change of the enable. Only the flow's own mode gives ``scan_en`` and
``test_mode`` a budget (5,000 ps over nine core cycles), because it leaves
them free to repair shift-mode hold.

Where the figures come from
---------------------------

Every functional input of the slice is registered at its pin and every
output comes from a register next to its pin (Soldotna-SSSP interface,
slice ports). The top registers each port again in a transport register in
the band or a strip (Soldotna-SSSP specification, slice partition budgets).
Each crossing is therefore a path from one register to another with at most
one band crossing between them, and the placements differ only in the
length of the top's wire. The budget gives the outside most of the cycle and keeps
``1111 - 850 - 33 = 228 ps`` for the slice's own part.

.. list-table:: The slice's own part of a port path at SS
   :header-rows: 1
   :widths: 50 16 34

   * - Part
     - ps
     - Note
   * - pin register, clock to QN
     - 49
     - output ports
   * - BUFx4 into 10 fF
     - 47
     - output ports
   * - BUFx4 and setup time
     - 26 + 16
     - input ports
   * - register skew from the mean arrival
     - 30
     -
   * - route between pin and register
     - about 60
     -
   * - total with the 5% derate
     - under 200
     - of the 228 ps left inside

The top spends about 360 ps of its 850 ps on the longest crossing, which
leaves close to 500 ps for the differences between placements:

.. list-table:: The top's part of a port path at SS
   :header-rows: 1
   :widths: 70 30

   * - Part
     - ps
   * - transport register and buffer
     - 100
   * - band crossing and up to 330 um of M7 with a repeater
     - 150
   * - far input buffer and setup
     - 45
   * - skew
     - 30
   * - uncertainty
     - 33

The reset gets 300 ps, because the top's reset register for each slice is
placed next to it (about 150 ps with its band crossing). The slice registers
the reset at its pin (``reset_pin_n_reg``, behind four hold buffers in the
routed netlist) and copies it once per unit, so the pin register sees the
same kind of path as a functional input, with 550 ps less room outside.
Note that the comment beside the reset budget in the SDC still describes an
unregistered reset that reaches every flop, which the routed netlist does
not have. The scan ports get the tile's 4 ns scan budget plus 1 ns of route
across the tile, at the 10 ns shift clock.

The core ring is the exception to the transport registers. It runs from
the top through slices 0 to 7 and back, and each link between two slices
goes from one slice's ``ring_out`` pin register through repeaters only to
the next slice's ``ring_in`` pin register (five buffers from slice 3 to
slice 4 in the routed netlist). A ring link is therefore timed twice in the tables
below, once as the outputs of one slice and once as the inputs of the next.
The link from slice 3 to slice 4 runs from the south row's east end to the
north row's west end and is the longest, so it is the one path on which the
two 850 ps budgets meet each other rather than a register of the top.

Slack at the eight placements
-----------------------------

Run ``budgets-1`` timed the tile flat in every mode at SS and FF, one
session for each, with ``scripts/budget_slack.py`` driving ``sta`` on
``scripts/budget_slack.tcl``. Each session is the flat timing session of
``scripts/flat_timing.tcl`` as it stands (sourced unchanged): the routed tile
netlist and extraction of ``signoff-tile-9`` (which ``flat-10`` timed, and
which differ from ``signoff-tile-10``'s only in the SPEF's date), the slice
netlist and extraction of ``signoff-slice-5`` read once under each of the
eight instances, the tile SDC of the mode with the slice SDC's additions (10% on
the SRAM models, the BIST enable's two-cycle path or its constant),
propagated clocks and a 5% derate.

For each instance ``g_slice[i].u_slice`` and each group, the script takes
the least setup and hold slack over all paths through the instance's pins
of that group, in both directions. A path through an input pin reaches a
leaf load inside the slice and a path through an output pin a leaf load
outside it, and those loads are reached only through the pin, so the least
slack at them is the least slack through the pin. In every session the
least entry of each table is timed again as the timer's own worst path
through the same pins, and the two must agree within 0.05 ps. The script
fails when a group that the SDC times has no path at some placement, when a
group that it leaves untimed has one, and when a session does not finish.

.. Budget slack tables, generated by scripts/budget_slack.py from run budgets-1

.. list-table:: Setup slack (ps) through the slice pins, SS / FF in each cell (run budgets-1)
   :header-rows: 1
   :widths: 16 6 7 9 9 9 9 9 9 9 9

   * - Group
     - Dir
     - Mode
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Slice 4
     - Slice 5
     - Slice 6
     - Slice 7
   * - memory
     - in
     - func
     - +657.6 / +845.0
     - +799.9 / +950.9
     - +763.8 / +932.0
     - +634.5 / +856.4
     - +640.4 / +844.3
     - +749.0 / +926.7
     - +672.9 / +884.2
     - +722.1 / +900.7
   * - memory
     - out
     - func
     - +687.5 / +846.8
     - +806.3 / +925.9
     - +759.0 / +883.2
     - +706.6 / +862.4
     - +727.1 / +848.2
     - +783.2 / +916.8
     - +752.1 / +890.1
     - +702.7 / +861.1
   * - crossbar
     - in
     - func
     - +469.5 / +730.2
     - +664.4 / +877.6
     - +648.4 / +843.3
     - +407.2 / +689.2
     - +378.2 / +677.2
     - +622.2 / +862.2
     - +703.2 / +853.7
     - +356.8 / +655.5
   * - crossbar
     - out
     - func
     - +349.4 / +632.3
     - +425.6 / +690.2
     - +438.1 / +699.5
     - +277.9 / +561.3
     - +288.7 / +570.5
     - +476.5 / +723.4
     - +493.1 / +735.9
     - +322.5 / +599.5
   * - bucket control
     - in
     - func
     - +279.2 / +569.1
     - +493.6 / +751.4
     - +481.6 / +784.2
     - +264.3 / +543.7
     - +282.5 / +569.0
     - +489.8 / +763.1
     - +480.1 / +790.4
     - +266.4 / +550.7
   * - bucket control
     - out
     - func
     - +421.9 / +650.0
     - +627.2 / +784.2
     - +646.0 / +823.9
     - +431.9 / +683.2
     - +510.1 / +719.2
     - +668.0 / +835.2
     - +678.3 / +839.5
     - +501.4 / +718.0
   * - ring and BIST
     - in
     - func
     - +337.7 / +609.2
     - +473.5 / +769.8
     - +454.0 / +698.3
     - +289.1 / +573.5
     - +136.4 / +458.3
     - +472.8 / +760.0
     - +455.3 / +720.2
     - +287.8 / +572.3
   * - ring and BIST
     - out
     - func
     - +212.9 / +569.5
     - +430.8 / +698.3
     - +463.7 / +747.2
     - +136.4 / +458.3
     - +245.7 / +590.8
     - +425.5 / +707.3
     - +474.7 / +739.3
     - +253.3 / +560.2
   * - reset
     - in
     - func
     - +679.0 / +885.4
     - +824.4 / +959.0
     - +785.4 / +937.5
     - +782.8 / +943.7
     - +712.1 / +890.4
     - +813.8 / +951.4
     - +778.4 / +931.1
     - +773.6 / +938.2
   * - memory
     - in
     - shift
     - +9546.6 / +9734.0
     - +9688.9 / +9839.9
     - +9652.8 / +9821.0
     - +9523.5 / +9745.5
     - +9529.4 / +9733.3
     - +9638.0 / +9815.7
     - +9561.9 / +9773.2
     - +9611.1 / +9789.7
   * - memory
     - out
     - shift
     - +9576.5 / +9735.8
     - +9695.3 / +9814.9
     - +9648.0 / +9772.2
     - +9595.6 / +9751.4
     - +9616.1 / +9737.2
     - +9672.2 / +9805.8
     - +9641.1 / +9779.1
     - +9591.7 / +9750.1
   * - crossbar
     - in
     - shift
     - +9358.5 / +9619.2
     - +9553.4 / +9766.6
     - +9537.4 / +9732.3
     - +9296.2 / +9578.2
     - +9267.2 / +9566.2
     - +9511.2 / +9751.2
     - +9592.2 / +9742.7
     - +9245.8 / +9544.5
   * - crossbar
     - out
     - shift
     - +9238.4 / +9521.3
     - +9314.6 / +9579.2
     - +9327.1 / +9588.5
     - +9166.9 / +9450.3
     - +9177.7 / +9459.5
     - +9365.5 / +9612.4
     - +9382.1 / +9624.9
     - +9211.5 / +9488.5
   * - bucket control
     - in
     - shift
     - +9168.2 / +9458.1
     - +9382.6 / +9640.4
     - +9370.6 / +9673.2
     - +9153.3 / +9432.7
     - +9171.5 / +9458.0
     - +9378.8 / +9652.1
     - +9369.1 / +9679.4
     - +9155.4 / +9439.7
   * - bucket control
     - out
     - shift
     - +9310.9 / +9539.0
     - +9516.2 / +9673.2
     - +9535.0 / +9712.9
     - +9320.9 / +9572.2
     - +9399.0 / +9608.2
     - +9557.0 / +9724.2
     - +9567.3 / +9728.5
     - +9390.4 / +9607.0
   * - ring and BIST
     - in
     - shift
     - +9226.7 / +9498.2
     - +9362.5 / +9658.8
     - +9343.0 / +9587.3
     - +9178.1 / +9462.5
     - +9025.4 / +9347.2
     - +9361.8 / +9649.0
     - +9344.3 / +9609.2
     - +9176.8 / +9461.3
   * - ring and BIST
     - out
     - shift
     - +9101.9 / +9458.5
     - +9319.8 / +9587.3
     - +9352.7 / +9636.2
     - +9025.4 / +9347.2
     - +9134.6 / +9479.8
     - +9314.5 / +9596.3
     - +9363.7 / +9628.3
     - +9142.3 / +9449.2
   * - reset
     - in
     - shift
     - +9568.0 / +9774.4
     - +9713.4 / +9848.0
     - +9674.4 / +9826.5
     - +9671.8 / +9832.7
     - +9601.1 / +9779.4
     - +9702.8 / +9840.4
     - +9667.4 / +9820.1
     - +9662.6 / +9827.2
   * - scan
     - in
     - shift
     - +5414.5 / +5593.3
     - +5380.1 / +5550.3
     - +5349.0 / +5523.1
     - +5449.5 / +5587.2
     - +5505.8 / +5689.3
     - +5529.8 / +5697.5
     - +5569.4 / +5724.5
     - +5555.2 / +5695.7
   * - scan
     - out
     - shift
     - +5448.3 / +5649.9
     - +5389.2 / +5622.0
     - +5381.4 / +5637.6
     - +5366.3 / +5614.8
     - +5485.8 / +5661.4
     - +5500.5 / +5678.1
     - +5473.3 / +5678.8
     - +5506.9 / +5714.7
   * - memory
     - in
     - bist
     - +657.6 / +845.0
     - +799.9 / +950.9
     - +763.8 / +932.0
     - +634.5 / +856.4
     - +640.4 / +844.3
     - +749.0 / +926.7
     - +672.9 / +884.2
     - +722.1 / +900.7
   * - memory
     - out
     - bist
     - +687.5 / +846.8
     - +806.3 / +925.9
     - +759.0 / +883.2
     - +706.6 / +862.4
     - +727.1 / +848.2
     - +783.2 / +916.8
     - +752.1 / +890.1
     - +702.7 / +861.1
   * - crossbar
     - in
     - bist
     - +469.5 / +730.2
     - +664.4 / +877.6
     - +648.4 / +843.3
     - +407.2 / +689.2
     - +378.2 / +677.2
     - +622.2 / +862.2
     - +703.2 / +853.7
     - +356.8 / +655.5
   * - crossbar
     - out
     - bist
     - +349.4 / +632.3
     - +425.6 / +690.2
     - +438.1 / +699.5
     - +277.9 / +561.3
     - +288.7 / +570.5
     - +476.5 / +723.4
     - +493.1 / +735.9
     - +322.5 / +599.5
   * - bucket control
     - in
     - bist
     - +279.2 / +569.1
     - +493.6 / +751.4
     - +481.6 / +784.2
     - +264.3 / +543.7
     - +282.5 / +569.0
     - +489.8 / +763.1
     - +480.1 / +790.4
     - +266.4 / +550.7
   * - bucket control
     - out
     - bist
     - +421.9 / +650.0
     - +627.2 / +784.2
     - +646.0 / +823.9
     - +431.9 / +683.2
     - +510.1 / +719.2
     - +668.0 / +835.2
     - +678.3 / +839.5
     - +501.4 / +718.0
   * - ring and BIST
     - in
     - bist
     - +337.7 / +609.2
     - +473.5 / +769.8
     - +454.0 / +698.3
     - +289.1 / +573.5
     - +136.4 / +458.3
     - +472.8 / +760.0
     - +455.3 / +720.2
     - +287.8 / +572.3
   * - ring and BIST
     - out
     - bist
     - +212.9 / +569.5
     - +430.8 / +698.3
     - +463.7 / +747.2
     - +136.4 / +458.3
     - +245.7 / +590.8
     - +425.5 / +707.3
     - +474.7 / +739.3
     - +253.3 / +560.2
   * - reset
     - in
     - bist
     - +679.0 / +885.4
     - +824.4 / +959.0
     - +785.4 / +937.5
     - +782.8 / +943.7
     - +712.1 / +890.4
     - +813.8 / +951.4
     - +778.4 / +931.1
     - +773.6 / +938.2

.. list-table:: Hold slack (ps) through the slice pins, SS / FF in each cell (run budgets-1)
   :header-rows: 1
   :widths: 16 6 7 9 9 9 9 9 9 9 9

   * - Group
     - Dir
     - Mode
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Slice 4
     - Slice 5
     - Slice 6
     - Slice 7
   * - memory
     - in
     - func
     - +114.5 / +34.3
     - +99.7 / +26.0
     - +102.2 / +33.0
     - +100.6 / +27.3
     - +111.5 / +31.6
     - +96.9 / +25.8
     - +104.5 / +31.1
     - +109.9 / +31.2
   * - memory
     - out
     - func
     - +179.0 / +95.5
     - +50.8 / +27.4
     - +107.9 / +57.6
     - +116.2 / +64.5
     - +140.7 / +89.6
     - +94.6 / +51.0
     - +104.6 / +57.8
     - +75.9 / +43.1
   * - crossbar
     - in
     - func
     - +223.0 / +98.5
     - +105.8 / +29.8
     - +137.5 / +48.3
     - +164.6 / +61.1
     - +167.3 / +57.3
     - +131.4 / +41.6
     - +123.8 / +41.0
     - +132.2 / +42.2
   * - crossbar
     - out
     - func
     - +238.1 / +137.4
     - +110.9 / +62.5
     - +74.0 / +18.1
     - +247.3 / +111.3
     - +229.6 / +137.4
     - +114.7 / +63.0
     - +75.8 / +33.4
     - +219.0 / +110.4
   * - bucket control
     - in
     - func
     - +338.7 / +178.4
     - +209.8 / +85.6
     - +158.8 / +68.4
     - +330.1 / +192.2
     - +262.5 / +147.8
     - +165.2 / +56.9
     - +158.5 / +65.1
     - +328.3 / +192.9
   * - bucket control
     - out
     - func
     - +206.5 / +117.5
     - +62.9 / +30.7
     - +83.1 / +43.5
     - +208.0 / +121.3
     - +70.8 / +44.4
     - +68.3 / +35.6
     - +86.9 / +45.0
     - +216.2 / +131.7
   * - ring and BIST
     - in
     - func
     - +132.9 / +42.7
     - +149.9 / +53.1
     - +137.9 / +46.0
     - +206.9 / +77.0
     - +129.7 / +39.4
     - +124.1 / +44.9
     - +95.4 / +24.9
     - +172.9 / +65.8
   * - ring and BIST
     - out
     - func
     - +290.4 / +143.9
     - +261.2 / +153.1
     - +277.9 / +147.9
     - +407.7 / +227.2
     - +286.9 / +146.3
     - +239.6 / +139.4
     - +250.3 / +133.3
     - +308.8 / +175.6
   * - reset
     - in
     - func
     - +234.7 / +102.5
     - +117.8 / +33.9
     - +140.8 / +47.0
     - +147.8 / +44.3
     - +214.6 / +95.4
     - +127.2 / +41.0
     - +146.4 / +53.0
     - +155.9 / +49.6
   * - memory
     - in
     - shift
     - +114.5 / +34.3
     - +99.7 / +26.0
     - +102.2 / +33.0
     - +100.6 / +27.3
     - +111.5 / +31.6
     - +96.9 / +25.8
     - +104.5 / +31.1
     - +109.9 / +31.2
   * - memory
     - out
     - shift
     - +179.0 / +95.5
     - +50.8 / +27.4
     - +107.9 / +57.6
     - +116.2 / +64.5
     - +140.7 / +89.6
     - +94.6 / +51.0
     - +104.6 / +57.8
     - +75.9 / +43.1
   * - crossbar
     - in
     - shift
     - +223.0 / +98.5
     - +105.8 / +29.8
     - +137.5 / +48.3
     - +164.6 / +61.1
     - +167.3 / +57.3
     - +131.4 / +41.6
     - +123.8 / +41.0
     - +132.2 / +42.2
   * - crossbar
     - out
     - shift
     - +238.1 / +137.4
     - +110.9 / +62.5
     - +74.0 / +18.1
     - +247.3 / +111.3
     - +229.6 / +137.4
     - +114.7 / +63.0
     - +75.8 / +33.4
     - +219.0 / +110.4
   * - bucket control
     - in
     - shift
     - +338.7 / +178.4
     - +209.8 / +85.6
     - +158.8 / +68.4
     - +330.1 / +192.2
     - +262.5 / +147.8
     - +165.2 / +56.9
     - +158.5 / +65.1
     - +328.3 / +192.9
   * - bucket control
     - out
     - shift
     - +206.5 / +117.5
     - +62.9 / +30.7
     - +83.1 / +43.5
     - +208.0 / +121.3
     - +70.8 / +44.4
     - +68.3 / +35.6
     - +86.9 / +45.0
     - +216.2 / +131.7
   * - ring and BIST
     - in
     - shift
     - +132.9 / +42.7
     - +149.9 / +53.1
     - +137.9 / +46.0
     - +206.9 / +77.0
     - +129.7 / +39.4
     - +124.1 / +44.9
     - +95.4 / +24.9
     - +172.9 / +65.8
   * - ring and BIST
     - out
     - shift
     - +290.4 / +143.9
     - +261.2 / +153.1
     - +277.9 / +147.9
     - +407.7 / +227.2
     - +286.9 / +146.3
     - +239.6 / +139.4
     - +250.3 / +133.3
     - +308.8 / +175.6
   * - reset
     - in
     - shift
     - +234.7 / +102.5
     - +117.8 / +33.9
     - +140.8 / +47.0
     - +147.8 / +44.3
     - +214.6 / +95.4
     - +127.2 / +41.0
     - +146.4 / +53.0
     - +155.9 / +49.6
   * - scan
     - in
     - shift
     - +138.5 / +71.4
     - +112.8 / +53.9
     - +135.5 / +84.0
     - +133.1 / +84.0
     - +118.4 / +48.4
     - +97.8 / +37.7
     - +95.0 / +47.4
     - +106.0 / +56.4
   * - scan
     - out
     - shift
     - +251.4 / +141.9
     - +290.7 / +169.0
     - +287.9 / +154.6
     - +259.2 / +135.8
     - +241.4 / +139.6
     - +249.1 / +146.9
     - +238.2 / +126.9
     - +234.5 / +121.7
   * - memory
     - in
     - bist
     - +114.5 / +34.3
     - +99.7 / +26.0
     - +102.2 / +33.0
     - +100.6 / +27.3
     - +111.5 / +31.6
     - +96.9 / +25.8
     - +104.5 / +31.1
     - +109.9 / +31.2
   * - memory
     - out
     - bist
     - +179.0 / +95.5
     - +50.8 / +27.4
     - +107.9 / +57.6
     - +116.2 / +64.5
     - +140.7 / +89.6
     - +94.6 / +51.0
     - +104.6 / +57.8
     - +75.9 / +43.1
   * - crossbar
     - in
     - bist
     - +223.0 / +98.5
     - +105.8 / +29.8
     - +137.5 / +48.3
     - +164.6 / +61.1
     - +167.3 / +57.3
     - +131.4 / +41.6
     - +123.8 / +41.0
     - +132.2 / +42.2
   * - crossbar
     - out
     - bist
     - +238.1 / +137.4
     - +110.9 / +62.5
     - +74.0 / +18.1
     - +247.3 / +111.3
     - +229.6 / +137.4
     - +114.7 / +63.0
     - +75.8 / +33.4
     - +219.0 / +110.4
   * - bucket control
     - in
     - bist
     - +338.7 / +178.4
     - +209.8 / +85.6
     - +158.8 / +68.4
     - +330.1 / +192.2
     - +262.5 / +147.8
     - +165.2 / +56.9
     - +158.5 / +65.1
     - +328.3 / +192.9
   * - bucket control
     - out
     - bist
     - +206.5 / +117.5
     - +62.9 / +30.7
     - +83.1 / +43.5
     - +208.0 / +121.3
     - +70.8 / +44.4
     - +68.3 / +35.6
     - +86.9 / +45.0
     - +216.2 / +131.7
   * - ring and BIST
     - in
     - bist
     - +132.9 / +42.7
     - +285.6 / +138.4
     - +276.9 / +162.5
     - +299.2 / +159.0
     - +355.1 / +226.6
     - +214.0 / +99.3
     - +277.4 / +153.9
     - +290.6 / +155.1
   * - ring and BIST
     - out
     - bist
     - +290.4 / +143.9
     - +261.2 / +153.1
     - +277.9 / +147.9
     - +407.7 / +227.2
     - +286.9 / +146.3
     - +239.6 / +139.4
     - +250.3 / +133.3
     - +308.8 / +175.6
   * - reset
     - in
     - bist
     - +234.7 / +102.5
     - +117.8 / +33.9
     - +140.8 / +47.0
     - +147.8 / +44.3
     - +214.6 / +95.4
     - +127.2 / +41.0
     - +146.4 / +53.0
     - +155.9 / +49.6

The SDC leaves these groups without a path, as intended: scan in, scan out
in func; scan in, scan out in bist. Every group is timed in shift.

.. End of the generated budget slack tables

Every group reaches positive setup and hold slack at all eight placements,
in every mode and at both corners, so the one set of budgets holds. The
least setup slack through any slice pin is +136.4 ps at SS, in ``func`` and
``bist``, on the ring link from slice 3's ``ring_out_data[1]`` to slice 4.
Of the ports that meet a transport register, the bucket control inputs of
slice 3 (+264.3 ps) and the crossbar outputs of slice 3 (+277.9 ps) keep the
least. The least hold slack is +18.1 ps at FF, on slice 2's
``xbar_out_distance[22]`` (+50.8 ps at SS, on slice 1's
``mem_req_addr[21]``). In ``shift`` the functional groups keep their hold
slack and more than 9 ns of setup, and the chains keep +5,349 ps of setup
(slice 2's ``scan_in[2]``).

The slack follows the distance from the band's centre, where the crossbar
and bucket control sit. On the bucket control inputs, for example, the
outer columns (slices 0, 3, 4 and 7) keep 264.3 to 282.5 ps of setup at SS
and the inner ones 480.1 to 493.6 ps. Apart from the ring, whose links
differ from slice to slice, a north slice reads within about 90 ps of the
south slice in its column (crossbar inputs of slices 0 and 4, +469.5 and
+378.2 ps at SS).

A few pins carry no path, and the script counts them apart from their
groups: slice 0's ``ring_in_cmd[1]``, which the top ties low, slice 7's
sixteen ``ring_out_addr`` pins, which the top leaves unused, ``bist_enable``
in ``bist``, and ``scan_en`` and ``test_mode`` in every mode (run
``budgets-1``).

Not checked
-----------

The TT corner and the flow's own mode were not timed. The tables give the
slack of whole paths, so they show that the budgets hold where the slice
sits today but not how the 850 ps divides between the two sides at each
pin. The slice's own part was measured only at the first placement (119 ps
on the output path, as the specification's slice partition budgets
record).
