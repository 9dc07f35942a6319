Test access
===========

The engine is tested through an IEEE 1149.1 TAP on ``tck`` and sixteen scan
chains on the north-edge scan ports. The TAP has no boundary register. It
reads the IDCODE, puts the core into scan mode and starts and reads the March
C- memory BIST. Scan shifts at 25 MHz and captures at the functional period of
8.333 ns, both through the core clock tree. The chain and memory tables at
the end are generated from the netlists, and the scan and BIST netlist
simulations are checked against them.

TAP
---

The instruction register is 4 bits long. Capture-IR loads 0001, so the first
two bits out of ``tdo`` during Shift-IR are 1 and then 0.
Test-Logic-Reset selects ``IDCODE``. Every code that is not listed below
selects the 1-bit bypass register. Registers shift least significant bit
first, between ``tdi`` and ``tdo``.

.. list-table:: TAP instructions
   :header-rows: 1
   :widths: 8 16 18 6 52

   * - code
     - instruction
     - data register
     - bits
     - function
   * - 0001
     - ``IDCODE``
     - identification
     - 32
     - captures the IDCODE below
   * - 1111
     - ``BYPASS``
     - bypass
     - 1
     - captures 0
   * - 0100
     - ``SCAN_MODE``
     - bypass
     - 1
     - sets ``test_mode`` at Update-IR, which holds it until another instruction is updated or a reset clears it
   * - 0101
     - ``MBIST_CTRL``
     - BIST request
     - 1
     - captures the current request, and Update-DR loads the new one (1 requests a run, 0 ends it)
   * - 0110
     - ``MBIST_STATUS``
     - BIST status
     - 40
     - captures the held status once every memory is done, and all zeros before

The IDCODE is 0x1F7E0001.

.. list-table:: IDCODE
   :header-rows: 1

   * - bits
     - field
     - value
   * - 31:28
     - version
     - 0x1
   * - 27:12
     - part number
     - 0xF7E0
   * - 11:1
     - manufacturer
     - 0x000
   * - 0
     - fixed by the standard
     - 1

``tms`` and ``tdi`` are sampled on the rising edge of ``tck`` and ``tdo``
changes on the falling edge, so the tester takes ``tdo`` just before the
next rising edge. ``tck`` runs at up to 20 MHz. The sequences below all start
and end in Run-Test/Idle.

.. list-table:: TAP sequences
   :header-rows: 1
   :widths: 24 40 24 12

   * - access
     - ``tms``
     - ``tdi``
     - ``tck`` cycles
   * - reset
     - 1 1 1 1 1 0
     - any
     - 6
   * - instruction
     - 1 1 0 0, then 0 0 0 1 while shifting, then 1 0
     - the code, least significant bit first, on the four shift cycles
     - 10
   * - data register of n bits
     - 1 0 0, then n cycles with 1 on the last, then 1 0
     - the data, least significant bit first
     - n + 5

Loading ``SCAN_MODE`` is therefore ``tms`` 1 1 0 0 0 0 0 1 1 0 with ``tdi``
0 0 0 0 0 0 1 0 0 0. An ``IDCODE`` read takes 37 cycles and an
``MBIST_STATUS`` read 45, which is 2.25 us at 20 MHz.

``trst_n`` must be asserted at power-up. The TAP resets and the core reset
act on the TAP as follows.

.. list-table:: TAP resets
   :header-rows: 1
   :widths: 24 18 14 16 28

   * - event
     - controller
     - instruction
     - ``test_mode``
     - BIST request
   * - ``trst_n`` low for at least 2 ``tck`` cycles
     - Test-Logic-Reset
     - ``IDCODE``
     - cleared
     - cleared, which stops a run
   * - five ``tck`` cycles with ``tms`` high
     - Test-Logic-Reset
     - ``IDCODE``
     - cleared
     - kept
   * - ``rst_n`` low
     - kept
     - kept
     - cleared at once
     - kept, so a requested run starts again after the reset
   * - Update-IR of any instruction but ``SCAN_MODE``
     - unchanged
     - the new one
     - cleared
     - kept

``trst_n`` asserts at once and is released through two ``tck`` flops. The
controller leaves reset on the second rising ``tck`` edge after ``trst_n``
rises and follows ``tms`` from the third. Note
that ``rst_n`` clears ``test_mode`` but leaves the instruction as it was.
After a core reset in scan mode the tester must load ``SCAN_MODE`` again,
because ``test_mode`` is only set at an Update-IR.

Scan
----

Every flop of both levels is a sg13g2_sdfrbpq_1 with its scan enable on
``scan_en``, except the TAP's, which run on ``tck`` and are not scanned. There
are four chains at the top on ``scan_in[3:0]`` and ``scan_out[3:0]``, and
three in each lane, where chain j of lane k is on bit 4+3k+j. The lane chains
connect straight to the top ports with no register between, so a lane chain
has the same length at the top ports as in the lane. The tables under `Chain and memory maps`_ give each chain's
ports, length, end flops and clock branches, and the position of each lockup
latch, with flops counted from 0 at ``scan_in``.

In ``test_mode`` the ring node's flops take ``clk`` through the ring clock
mux (``u_ring_clock_mux``), a branch that the clock tree balances with the
rest of the core tree. A lockup latch (sg13g2_dllrq_1, reset tied high) sits
wherever consecutive flops of a chain hang on different clock roots. It is
gated on ``GATE_N`` by the launching flop's clock. It is transparent while
that clock is low and holds while it is high, so the next flop takes the right
bit even when its own clock edge comes later. At the top these are the crossings
between the core tree and the ring clock mux branch. Every lane flop hangs on
the lane's own tree, so the lane chains have none. A lockup latch is not a
scan cell and adds no bit to a chain. No chain starts or ends on a ring flop
or on the first stage of a synchronizer.

Entering scan mode
~~~~~~~~~~~~~~~~~~

#. Power up with ``trst_n``, ``rst_n`` and ``ring_rst_n`` low and ``clk``
   running for at least 8 cycles.
#. Release all three resets. They stay high for the rest of the test.
#. Reset the TAP with ``tms`` high for five ``tck`` cycles and go to
   Run-Test/Idle. Read the IDCODE if wanted.
#. Load ``SCAN_MODE``. ``test_mode`` rises on the ``tck`` edge that leaves
   Update-IR.
#. Hold ``ring_clk`` low and leave the TAP in Run-Test/Idle. ``tck`` may stop.

The engine must be idle when ``SCAN_MODE`` is loaded, because ``test_mode``
switches the ring clock and bypasses the reset synchronizers at once.

Shift and capture
~~~~~~~~~~~~~~~~~

Shift runs with ``scan_en`` high at 25 MHz (40 ns), a slow rate chosen to
keep the supply drop of a full shift low. ``scan_in`` is driven and
``scan_out`` is sampled with 40% of the 40 ns period (16 ns) outside the
chip, as for the other scan ports. A load takes as many cycles as the longest
chain, so a shorter chain gets as many don't-care bits at the start of its
load as it is shorter. The first bit out of a chain is the state of its last
flop.

For a capture, ``scan_en`` falls after the last shift edge, and the capture
pulses come at the functional period of 8.333 ns (one pulse for a plain
capture, a launch pulse and a capture pulse for an at-speed test). ``scan_en``
rises again before the first shift edge of the unload. The ``scan_en`` tree
needs a settle time at both changes:

* ``scan_en`` falls no sooner than the last shift edge and no later than
  16 ns after it, and the launch pulse comes no sooner than 25 ns (three
  ``clk`` periods) after the last shift edge.
* ``scan_en`` rises no sooner than the last capture edge and no later than
  16 ns after it, and the first shift edge of the unload comes no sooner than
  25 ns after the last capture edge.

From the last shift edge until after the last capture edge the tester must
hold the following inputs still:

* ``ring_in_valid`` and ``ring_in_data``, because ``ring_clk`` is stopped and
  their paths into the ring flops are only timed to one ring period (40 ns)
  in capture.
* ``rst_n``, which in capture reaches the reset pin of every core flop
  directly and is timed to one shift period. ``rst_n`` changes only on shift
  edges and stands still through every capture cycle. In practice it stays
  high throughout, because a low ``rst_n`` also clears ``test_mode``.
* ``ring_rst_n`` and ``trst_n``, which stay high (``trst_n`` low clears
  ``test_mode``).

The spectrum and result ports keep their functional budgets in capture and
can be driven as in function.

Resets in scan mode
~~~~~~~~~~~~~~~~~~~

In shift and capture ``test_mode`` bypasses the reset synchronizers. The top's
core reset synchronizer (``u_core_reset_sync``), its ring reset synchronizer
(``u_ring_reset_sync``) and each lane's own (``u_reset_sync``) pass their
reset input straight through, so ``rst_n`` and ``ring_rst_n`` act on the flops
directly and asynchronously. The synchronizer flops are themselves on the
chains and are loaded and captured like any other. The TAP's reset
synchronizer is never bypassed.

Leaving scan mode
~~~~~~~~~~~~~~~~~

Lower ``scan_en``, then end ``test_mode`` with an Update-IR of another
instruction (``IDCODE`` or ``BYPASS``), a TAP reset, ``trst_n`` or ``rst_n``.
The flops keep the last pattern, so the core must then be reset with
``rst_n`` for at least 8 ``clk`` cycles and ``ring_rst_n`` for 4 ``ring_clk``
cycles before function. A ``rst_n`` pulse alone both ends scan mode and
clears the core.

Memory BIST
-----------

March C- tests all 19 SRAMs through their BIST ports at core speed. Each level
has its own controller (``u_mbist``), which runs every memory of the level in
parallel, and the four lanes run together with the top. The request comes
from ``MBIST_CTRL`` on ``tck`` and is synchronized into ``clk`` by two flops.
The core then waits two more cycles and until the engine is idle with no
table access under way. While the request stands, the spectrum port closes
at the next column boundary and the engine takes no new column.

.. list-table:: March C- elements
   :header-rows: 1

   * - element
     - address order
     - operations
   * - M0
     - up
     - write 0
   * - M1
     - up
     - read 0, write 1
   * - M2
     - up
     - read 1, write 0
   * - M3
     - down
     - read 0, write 1
   * - M4
     - down
     - read 1, write 0
   * - M5
     - down
     - read 0

The backgrounds are solid, all zeros and all ones over the whole word, with
every bit written. Both controllers count 512 addresses, one access a cycle.
The 256-word memories (transform memories and trig tables) sit out the upper
half of the count. A memory fails when any read differs from the expected
background. The wrapper registers ``A_DOUT``, and the compare follows one
cycle later, so a read is judged three cycles after its request.

A run is 10 x 512 = 5,120 access cycles, or 42.7 us at 120 MHz. Counted from
the RTL, the request synchronizer, the start and drain of the controllers and
the register stages between the lanes and the top add about 16 cycles, so the
all-done bit is set about 5,136 core cycles after the request reaches
``clk``.

The memory BIST simulation of the development build whose tables are given
below (the top after clock tree synthesis, the lane after detailed routing)
first read the all-done bit 45.5 us (5,688 core cycles) after the request's
Update-DR. That figure includes up to two status reads of 2.25 us, the
instruction load and the synchronization in the TAP.

Running a BIST
~~~~~~~~~~~~~~

#. Load ``MBIST_CTRL`` and shift a 1 through its 1-bit register. The request
   is set at Update-DR.
#. Load ``MBIST_STATUS`` and read its 40 bits over and over. It reads all
   zeros until every memory is done, because the TAP takes the status only
   once it has synchronized the all-done bit.
#. Once bit 38 is 1, bit 39 gives the result, and the other bits give done
   and fail for each memory.
#. Load ``MBIST_CTRL`` and shift a 0 to end the request. Done and fail bits
   clear and the memories return to their functional ports.

A BIST run overwrites every table, so software loads the tables again
afterwards. Ending the request during a run stops it within a few cycles,
and so does ``trst_n``, but a TAP reset by ``tms`` does not. The
``MBIST_STATUS bits`` table under `Chain and memory maps`_ gives every status
bit with its memory instance. Memory m has its done bit at 2m and its fail
bit at 2m+1. The memory numbers follow the RTL's status register, and the
last column is the compare bit of the level's controller. The generator
checks each instance and macro in the netlists, and finds the compare bit by
tracing back from the controller's compare flop through the wrapper's output
register to the macro's ``A_DOUT``.

.. list-table:: MBIST_STATUS read-outs
   :header-rows: 1
   :widths: 16 34 50

   * - value
     - reading
     - run
   * - 0xD555555555
     - all 19 memories passed
     - the final netlists of both levels, as recorded in *fte_top: routed, streamed and signed off once* (run of the flow of commit 9d9ca88), and the development build whose tables are given below
   * - 0x555555D555
     - lane 1 model table failed, all others passed
     - the development build whose tables are given below, with bit 63 of word 300 of the lane 1 model table stuck at 1 (case lane1_model_one of tests/mbist/faults.sh)
   * - 0x0000000000
     - no run has finished
     - the read before the request in every run of tests/mbist

In the failing example bit 15 is the fail bit of memory 7, and bit 39 is low.

Checking the map
----------------

``tests/scan/run.sh`` and ``tests/mbist/run.sh`` run
``tests/scan/check_map.py`` after their simulations, and fail when it finds a
difference. It compares these tables with what the simulations used: the
instruction codes, register lengths and IDCODE of ``rtl/fte_tap.sv`` and of
``tests/scan/tap_driver.svh``, the instructions that each testbench loads and
the number of bits it shifts under each, the chain ports, lengths and end
flops of the testbench's chain tables, the lockup latches and clock branches
traced in the simulated netlists, and the memory names and status bits that
the BIST testbench reports. It also decodes each read-out above with the
status bit table.

The tables below are regenerated on new netlists with::

   scripts/test_map.py --top build/fte_top_taps/final.v --lane build/fte_lane_eco/final.v --run "RUN"

where RUN names the run that wrote the netlists. Databases (``.odb``) are
accepted as well. To simulate other netlists than the ones below, write their
tables to a file of their own with ``--output`` and name it in
``TEST_MAP_TABLES`` for the run scripts.

Chain and memory maps
---------------------

.. include:: test_access_tables.rst
