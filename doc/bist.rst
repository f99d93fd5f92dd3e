Soldotna-SSSP memory BIST
=========================

The tile tests its 64 SRAMs with one March C- sequencer in the top
(``sssp_bist_seq``) and one collar in each SRAM wrapper
(``sssp_bist_collar``). The sequencer issues one March operation a cycle and
broadcasts it to all eight slices, so every macro of the tile sees the same
operation, at the same address and in the same cycle. Each collar turns the
operation into a macro access of its own, compares what its macro returns
with the expected data and keeps a sticky fail bit. The chip controller
starts the test and reads the result over the register ring. Inside the
tile the test takes 5,139 core cycles, a count fixed by the sequencer's
states. The registers and ports are listed in the interface document
(Soldotna-SSSP interface), and scan test is described in the test document
(Soldotna-SSSP test).

Starting BIST and reading the result
------------------------------------

BIST is started and read through the top's registers, with ordinary ring
requests (``hop`` 0, ``cmd`` 0 for a read and 1 for a write). Every request
gets a response with the same address, ``cmd`` 2 when it is served and 3 when
it is refused, and the read data in ``data``. The controller issues one
request at a time and waits for its response:

.. list-table::
   :header-rows: 1
   :widths: 6 24 25 45

   * - Step
     - Request
     - Response
     - Meaning
   * - 1
     - read ``STATUS`` (0x0001)
     - ``cmd`` 2, data 0x20
     - the tile is quiet (bit 5) with no run (bit 0) and no BIST (bit 2)
       active. Bit 1 of an earlier run and bits 3 and 4 of an earlier BIST
       may also be set.
   * - 2
     - write ``CTRL`` (0x0000), data 0x2
     - ``cmd`` 2
     - BIST has started. ``cmd`` 3 means the start was refused and nothing
       started.
   * - 3
     - read ``STATUS``, repeated
     - ``cmd`` 2, data 0x24
     - BIST is active (bit 2). Repeat until bit 3 (BIST done) is set.
   * - 4
     - the last read of step 3
     - ``cmd`` 2, data 0x38 or 0x28
     - done, with bit 4 set for a pass and clear for a fail
   * - 5
     - read ``BIST_FAIL_LO`` (0x0008) and ``BIST_FAIL_HI`` (0x0009)
     - ``cmd`` 2, the fail bits
     - both 0 on a pass. Each bit set names one failing macro (see the map
       below).

With a run done earlier, ``STATUS`` also has bit 1 set in steps 3 and 4 (0x26,
0x3A or 0x2A). Done, pass and the fail bits hold their values until the next
BIST start, and runs leave them alone. A core reset clears them and
abandons a BIST in progress. BIST leaves March data in every SRAM, which the
next run overwrites with its own ``CLEAR``.

In both testbenches a STATUS read takes 6 ring cycles from the ring port and
back, and the next one goes out 2 ring cycles after the response, so the
polls are 72 core cycles apart (the clean run of ``bist-gate-1`` polled 72
times). From the start request to the STATUS response that shows done, the
test takes 5,239 core cycles (``bist_cycles``) against the specification's
limit of 20,000 (runs ``bench-bist-1`` and ``bist-gate-1`` below).

The March test
--------------

The sequencer runs March C- twice, first on the solid background and then on
the checkerboard. Each element covers every address, one operation a cycle:

.. list-table::
   :header-rows: 1
   :widths: 12 34 24 30

   * - Element
     - Addresses
     - Operations
     - Operations a background
   * - 0
     - 0 up to 255
     - w0
     - 256
   * - 1
     - 0 up to 255
     - r0, w1
     - 512
   * - 2
     - 0 up to 255
     - r1, w0
     - 512
   * - 3
     - 255 down to 0
     - r0, w1
     - 512
   * - 4
     - 255 down to 0
     - r1, w0
     - 512
   * - 5
     - 0 up to 255
     - r0
     - 256

That is 2,560 operations a background and 5,120 for the test. Data 0 is the
background and data 1 its inverse. The solid background is all zeros. On the
checkerboard, bit ``i`` of word ``a`` is ``i[0] XOR a[0]``, so a 128-bit word
at an even address reads 0xAAAA...AAAA for data 0 and the word at the next
address 0x5555...5555. A read and the write after it at the same address go in
consecutive cycles.

The staging SRAM has 128 words. Its collar takes only the operations with
address bit 7 clear and leaves its macro idle for the other half of each
element. It writes through the macro's write port and reads through its read
port, with every bit of the write mask set. The 256-word macros take every
operation.

How the 64 macros run together
------------------------------

An operation passes the same registers on its way to every macro, so all 64
run in lock step:

.. list-table::
   :header-rows: 1
   :widths: 8 42 50

   * - Cycle
     - Registers
     - What happens
   * - n
     - sequencer broadcast (``bist_valid``, ``bist_write``, ``bist_addr``,
       ``bist_invert``, ``bist_checker``)
     - the operation leaves the top on one bus to all slices
   * - n+1
     - slice BIST pin registers (``bist_*_q``)
     - each collar forms the chip enable, write enable, address and pattern
       and the wrapper's select passes them on
   * - n+2
     - wrapper input registers (``ce_q``, ``we_q``, ``addr_q``, ``wdata_q``)
     - the macro performs the operation at the end of the cycle
   * - n+3
     - macro output, collar's returned pattern
     - a read is compared with the expected data and a mismatch sets the
       fail bit

The collar counts a read only while its registered BIST enable is high, and
it compares the raw macro output, ahead of the test bypass. The expected data
is rebuilt from the three pattern bits (checkerboard, ``addr[0]``, invert)
that follow the read through the collar, so no 128-bit expected word is
stored. The fail bits pass the slice's pin register to the top, where they
form ``BIST_FAIL_LO`` and ``BIST_FAIL_HI``, and the sequencer sets the pass
bit when all 64 are clear at the end.

Around the March operations the sequencer keeps quiet cycles, so that no
functional chip enable is high within two cycles of a change of the BIST
enable. Counted from the cycle in which the start command reaches the core
side:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Cycle
     - Event
   * - +4
     - fail bits cleared in every collar
   * - +7
     - BIST enable at the slice pins
   * - +9
     - first March operation at the slice pins
   * - +5,128
     - last March operation (5,120 in all)
   * - +5,137
     - BIST enable falls at the slice pins (high for 5,130 cycles)
   * - +5,139
     - ``STATUS`` shows BIST done with its pass bit

The count is fixed by the sequencer's states: one clear cycle, two to settle,
two with the enable up ahead of the first operation, the 5,120 operations, six
to drain the last compare into the fail bits, two with the enable still up and
three to let it fall, plus the few cycles that the command and the status take
in the ring head's core side. The other 100 of the 5,239 cycles seen at the
ring port are the ring head's crossings in both directions and the wait for
the next STATUS poll. A run start is refused for 4 cycles after BIST is done.

Result registers
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Register
     - Access
     - BIST fields
   * - 0x0000
     - ``CTRL``
     - W
     - bit 1 starts BIST. A write with bits 0 and 1 both set is refused.
   * - 0x0001
     - ``STATUS``
     - R
     - bit 2 BIST active, bit 3 BIST done, bit 4 BIST pass (valid while bit
       3 is set), bit 5 quiet
   * - 0x0008
     - ``BIST_FAIL_LO``
     - R
     - fail bits 0 to 31, slices 0 to 3
   * - 0x0009
     - ``BIST_FAIL_HI``
     - R
     - fail bits 32 to 63 in bits 0 to 31, slices 4 to 7

Macro ``m`` of slice ``s`` is fail bit ``8s+m``. The table gives the register
bit of every macro, with the fail bit in parentheses where it differs:

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 10 10 10 10 10 10 12

   * - Slice
     - Register
     - bank 0 (``u_bank0``)
     - bank 1 (``u_bank1``)
     - bank 2 (``u_bank2``)
     - bank 3 (``u_bank3``)
     - L0 (``u_list0``)
     - L1 (``u_list1``)
     - L2 (``u_list2``)
     - staging (``u_stage``)
   * - 0
     - LO
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 1
     - LO
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - 2
     - LO
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
   * - 3
     - LO
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - 4
     - HI
     - 0 (32)
     - 1 (33)
     - 2 (34)
     - 3 (35)
     - 4 (36)
     - 5 (37)
     - 6 (38)
     - 7 (39)
   * - 5
     - HI
     - 8 (40)
     - 9 (41)
     - 10 (42)
     - 11 (43)
     - 12 (44)
     - 13 (45)
     - 14 (46)
     - 15 (47)
   * - 6
     - HI
     - 16 (48)
     - 17 (49)
     - 18 (50)
     - 19 (51)
     - 20 (52)
     - 21 (53)
     - 22 (54)
     - 23 (55)
   * - 7
     - HI
     - 24 (56)
     - 25 (57)
     - 26 (58)
     - 27 (59)
     - 28 (60)
     - 29 (61)
     - 30 (62)
     - 31 (63)

For example, ``BIST_FAIL_HI`` reading 0x00020000 is fail bit 49, bank 1 of
slice 6 (``g_slice[6].u_slice``). The banks are the 256x128 distance banks,
L0 and L1 the 256x64 bucket lists, L2 the 256x64 settled list and the staging
SRAM the 128x64 register file.

Refused requests
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Outcome
   * - ``CTRL.bist`` while a run or BIST is active, or while the tile is not
       quiet
     - error response, nothing starts
   * - ``CTRL.start`` while BIST is active or within 4 cycles after it is
       done
     - error response, no run starts
   * - ``CTRL`` with bits 0 and 1 both set
     - error response
   * - distance read (0x8000 plus the vertex) while a run or BIST is active
     - error response
   * - ``STATUS``, ``BIST_FAIL_LO``, ``BIST_FAIL_HI`` and slice registers
       during BIST
     - served

Timing
------

BIST runs at speed on the 1.111 ns core clock. The ``bist`` mode of both
levels times it with the enable held at 1, as the sequencer holds it for the
whole test: the constraints set it by case analysis on the sequencer's eight
enable flops at the top and on each slice's ``bist_enable_q_reg``, so the
collars' test legs and compare paths are timed as single-cycle paths.

In ``func`` the enable is a live signal, and the paths from
``bist_enable_q_reg`` in each slice are a two-cycle multicycle path (setup 2,
hold 1). That holds because of the quiet cycles above: no functional chip
enable is high in the two cycles before or the two cycles after a change of
the enable, so the wrapper registers behind the selects are never used in the
cycle after it changes. An assertion in ``sssp_slice`` checks this on every
change, and ``a_enable_quiet`` in the sequencer checks that no operation is
issued within two cycles of one. The sequencer has one enable flop for each
slice, placed near it, and the slice registers the enable once more in
``bist_enable_q_reg``, the one register that the multicycle path starts from.
Sign-off times both levels in ``func``, ``bist`` and ``shift``, and
runs ``signoff-slice-5`` and ``signoff-tile-10`` meet setup and hold in all
three.

The collars' cost on the functional paths is in the collar document
(Soldotna-SSSP SRAM collars).

Checks
------

The RTL testbench covers BIST in two runs (``+test=bist`` with a stuck bit
planted in bank 2 of slice 3, and ``+test=bist_conflict``). The gate-level
run below repeats the test on the routed netlists.

``scripts/bist_gate.sh`` simulates the signed-off tile netlist with the eight
copies of the slice netlist (``build/tile/6_final.v`` and
``build/slice/6_final.v`` by default, which hold the scan flops) in Icarus
Verilog, with the ASAP7 cell models of the scan shift (see the test document,
Gate-level shift) and the behavioural SRAM models in ``tb/models/``. The
testbench (``tb/bist_gate_tb.sv``) drives the ring with the steps above,
with the phases and poll spacing of the RTL testbench, so its ``bist_cycles``
compares with the RTL figure. It also counts the cycles of enable and the
operations at every slice's pins. Each ``--fault SLICE,MACRO,WORD,BIT`` adds
a run with a stuck-at-1 bit planted in that macro model, in which the
testbench also tries a run start, a second BIST start and a distance read
during BIST, all of which must be refused. The script fails if the clean run
reports any fail bit, if a fault run reports any fail bit but the expected
one, if a simulation ends without its result or past ``--timeout``, or if the
netlist is missing or does not compile. ``scripts/bist_gate.sh --selftest``
judges the logs of the last run against wrong expectations (the clean log as
a fault, the fault log as clean, the neighbouring fail bit, another macro, a
cut log) and a missing netlist, and passes only if each is refused.

.. list-table::
   :header-rows: 1
   :widths: 26 14 16 44

   * - Figure
     - Value
     - Run
     - Note
   * - ``bist_cycles``, RTL
     - 5,239
     - ``bench-bist-1``
     - ring port to ring port, ``+test=bist``
   * - ``bist_cycles``, gate level
     - 5,239
     - ``bist-gate-1``
     - the clean run, the same polls
   * - enable at each slice's pins
     - 5,130 cycles
     - ``bist-gate-1``
     - all eight slices, in every run
   * - March operations at each slice's pins
     - 5,120
     - ``bist-gate-1``
     - all eight slices, in every run
   * - stuck bit 77 of word 200, bank 1 of slice 6
     - fail bit 49 alone
     - ``bist-gate-1``
     - ``BIST_FAIL_HI`` 0x00020000, ``STATUS`` 0x28, the three requests
       refused
   * - stuck bit 3 of word 100, staging SRAM of slice 0
     - fail bit 7 alone
     - ``bist-gate-1``
     - ``BIST_FAIL_LO`` 0x00000080, ``STATUS`` 0x28, the three requests
       refused

``bench-bist-1`` is ``signoff run signoff/tile.toml --only bench`` on the RTL
(16 of 16 items pass). ``bist-gate-1`` is ``scripts/bist_gate.sh --fault
6,1,200,77 --fault 0,7,100,3``, with its record in the runs folder. The
gate-level run has no delays, so it shows the netlist's function and its
cycle count, while the timing is left to sign-off. It does not try a BIST
start during a run or a run start within the 4 cycles after BIST, which the
RTL testbench covers.
