Integration notes
=================

``fte_top`` is delivered as one hard block for the camera-head chip. It
holds the spine logic, three SRAMs and four placed copies of the hardened
``fte_lane``, and it is built with every layer of the IHP SG13G2 stack up to
TopMetal2. The chip sees a 3,365.76 x 1,689.66 um rectangle (5.687 mm2)
with signal pins on its north, west and east edges, twenty supply taps on
TopMetal2, three clocks (core, register ring and TAP) and three resets. The
ports and their behaviour are specified in the interface specification,
and the scan chains and TAP instructions in the test access notes.

Figures below come from the build of commit cc8e976, one ``make signoff``
from a clean checkout, unless a figure names another run. Release 1.0 is
the build of commit 0eab5a5 (runs/release.rst), with the same outline, pins
and taps; its figures that differ are: clock insertion through the
hierarchy 2.931 ns at slow and 1.232 ns at fast, skew 0.410 ns and
0.155 ns (flat timing on the cell views that the sign-off reads), top
power at full load 196.7 mW, the top's own static drop 0.834% (VDD) and
0.804% (VSS), combined per rail at 1.25 times full-load power 1.124% and
1.052%. The lane's abstract views of that build are written from its
second ECO round.

Views
-----

``make views`` writes the hand-off set into ``build/views`` from the final
databases of both levels (the top's after its second ECO round). The lane
views come with them because the top's timing views are built on the
lanes' own.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``fte_top.gds``
     - the top with its four lane instances, all cells and SRAMs included
   * - ``fte_top.v``, ``fte_lane.v``
     - final netlists, without supply pins
   * - ``fte_top.lef``, ``fte_lane.lef``
     - abstracts: pins, supply pins and obstructions
   * - ``fte_top_CORNER.lib``, ``fte_lane_CORNER.lib``
     - timing views at ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
       ``fast_1p32V_m40C``, functional mode
   * - ``fte_top_CORNER.spef``, ``fte_lane_CORNER.spef``
     - extracted parasitics at the same three corners
   * - ``fte_top_MODE.sdc``, ``fte_lane_MODE.sdc``
     - constraints of the modes ``func``, ``shift``, ``capture`` and ``bist``

The SDC files are the project's constraints resolved on the routed
database. Port delays count from the mean clock arrival at the registers,
so each delay names a register clock pin with ``-reference_pin``, and the
SDC must be read with the final netlist and its parasitics. The timing views
are written with ideal drivers at the ports, as the top itself reads the
lanes, so the parent's own driver and wire are timed in the parent.

Outline and pins
----------------

Every position and size in these notes is read from the routed top
database (``build/fte_top_eco/final.odb``), except the supply taps, whose
positions are those of the later grid fix described under Supply. They are
set by the top's floorplan and power grid scripts, so every build from these
scripts has the same geometry. Positions are given with the die's lower
left corner at 0, 0.

The core is 3,357.12 x 1,682.10 um (5.647 mm2, 445 rows of 3.78 um) and
sits 4.32 um inside the east and west die edges and 3.78 um inside the
north and south edges. The four lanes stand in a row along the south edge,
which has no pins, flush with the core's south, west and east edges. A
39.36 um channel separates neighbouring lanes (x = 814.08 to 853.44,
1,663.20 to 1,702.56 and 2,512.32 to 2,551.68), and it carries routes only.
The lanes reach up to y = 1,292.76, and the spine fills the core above them
with its three SRAMs along the north edge.

.. list-table::
   :header-rows: 1

   * - instance
     - cell
     - lower left x, y (um)
     - size (um)
   * - ``u_lane0``
     - ``fte_lane``
     - 4.32, 3.78
     - 809.76 x 1,288.98
   * - ``u_lane1``
     - ``fte_lane``
     - 853.44, 3.78
     - 809.76 x 1,288.98
   * - ``u_lane2``
     - ``fte_lane``
     - 1,702.56, 3.78
     - 809.76 x 1,288.98
   * - ``u_lane3``
     - ``fte_lane``
     - 2,551.68, 3.78
     - 809.76 x 1,288.98
   * - resampler table
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 4.32, 1,494.54
     - 416.64 x 191.34
   * - transform memory 0
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 882.72, 1,567.10
     - 784.48 x 118.78
   * - transform memory 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1,698.24, 1,567.10
     - 784.48 x 118.78

Pins are 0.30 x 1.00 um on Metal4 on the north edge and 1.00 x 0.30 um on
Metal3 on the west and east edges, each touching the die edge. Positions
are pin centres. The north pins are centred at y = 1,689.16, the west pins
at x = 0.50 and the east pins at x = 3,365.26.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - position (um)
   * - north
     - ``clk``, ``rst_n``
     - Metal4
     - x = 1,682.40 and 1,687.20
   * - north
     - ``ring_clk``, ``ring_in_data[15:0]``, ``ring_in_valid``,
       ``ring_out_data[15:0]``, ``ring_out_valid``, ``ring_rst_n``
     - Metal4
     - x = 480.00 to 530.40, 1.44 apart, in that order
   * - north
     - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - Metal4
     - x = 535.20 to 559.20, 4.80 apart, in that order
   * - north
     - ``scan_in[9:0]``, ``scan_out[9:0]``
     - Metal4
     - x = 600.00 to 627.36, 1.44 apart, ``scan_in`` and ``scan_out`` of
       each bit side by side
   * - north
     - ``scan_en``, ``scan_in[15:10]``, ``scan_out[15:10]``
     - Metal4
     - x = 2,520.00 to 2,537.28, 1.44 apart, ``scan_en`` first, then
       ``scan_in`` and ``scan_out`` of each bit side by side
   * - west
     - ``spec_data[15:0]``, ``spec_last``, ``spec_ready``, ``spec_valid``
     - Metal3
     - y = 1,299.90 to 1,322.58, 1.26 apart
   * - east
     - ``res_data[63:0]``, ``res_ready``, ``res_valid``
     - Metal3
     - y = 1,299.90 to 1,381.80, 1.26 apart

Bus bits run in ascending order (``spec_data[0]`` lowest, ``ring_in_data[0]``
westmost). The spectrum and result pins lie level with the spine, above the
lanes, so the sensor deserializer and the result receiver are best placed to
the west and east of the block at that height.

Keep-outs and routing
---------------------

The block uses every routing layer. Signals are routed on Metal2 to
TopMetal2 at the top and on Metal2 to Metal5 inside the lanes, with Metal1
at the cell pins of both levels, and the supply grids use Metal1, Metal5,
TopMetal1 and TopMetal2. The abstract therefore obstructs Metal1 to
TopMetal2 across the whole width of the block, from y = 3.15 um up to the
north edge, and the parent routes no wire across the block. Because
TopMetal2 is the top layer of the kit, no chip supply strap can pass over
the block either. The parent reaches the signal pins from outside the die
edge on the pin's own layer.

Supply
------

Supply nets are ``VDD`` and ``VSS`` (each SRAM's array supply joins
``VDD``). The top's grid has Metal1 rails, 3 um TopMetal1 straps and 4 um
TopMetal2 straps, both at a 60 um pitch, and the TopMetal2 straps join the
lanes' TopMetal1 pins. The southmost TopMetal2 strap of each rail, which
carries the lanes' current to the south taps, is widened to 22 um (``VSS``)
and 18 um (``VDD``) with a full TopVia2 array at every TopMetal1 crossing.

The supply enters through five taps a rail on the northmost and five on the
southmost TopMetal2 strap of that rail, twenty in all. Every tap is a
10 x 4 um TopMetal2 pin shape, and the parent must connect every one of
them, because the sign-off feeds the grid there and nowhere else. The taps
lie at the same five x positions on every strap, with their west ends at a
tenth, three tenths, half, seven tenths and nine tenths of the core width
from the core's west edge, rounded down to the 5 nm manufacturing grid. On
the two widened straps they cover the 4 um along the strap's south side.

The positions below are those of the grid fix in the top's power grid script
(``flow/fte_top/pdn.tcl``, commit 4939824), which has not yet been built.
The taps' west ends lie at x = 340.030, 1,011.455, 1,682.880, 2,354.300 and
3,025.725 um. The release build's taps were off the grid by up to 2 nm,
and the top's sign-off DRC failed them (``topmetal2_pin_Offgrid``, 64
shapes).

.. list-table::
   :header-rows: 1

   * - rail
     - strap
     - strap y (um)
     - strap width (um)
     - tap centre y (um)
     - tap centre x (um)
   * - ``VDD``
     - northmost
     - 1,657.78 to 1,661.78
     - 4
     - 1,659.78
     - 345.030, 1,016.455, 1,687.880, 2,359.300, 3,030.725
   * - ``VSS``
     - northmost
     - 1,627.78 to 1,631.78
     - 4
     - 1,629.78
     - the same five
   * - ``VSS``
     - southmost
     - 7.78 to 29.78
     - 22
     - 9.78
     - the same five
   * - ``VDD``
     - southmost
     - 37.78 to 55.78
     - 18
     - 39.78
     - the same five

The taps sit on the straps, away from the die edge, because TopMetal2 runs
east and west here and a stub to the edge would cross the other rail's strap.
Note that the northmost ``VDD`` strap and the southmost ``VSS`` strap are the
outermost on their edges, so the other rail's taps on each edge lie behind
them.

Power and static drop
~~~~~~~~~~~~~~~~~~~~~

Power is taken over the window of the top bench's sustained workload in
which all four lanes iterate while the transform runs, at the typical
corner and at 120 MHz. The top's figure counts each lane at the power that
the lane's run in the same build reports.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
   * - full-load window of the ``workload`` test
     - 1,204.54 us to 1,304.69 us
     - both sign-off runs below
   * - power, whole block, full load
     - 196.9 mW
     - top sign-off run, release build
   * - power, one lane, full load
     - 35.6 mW
     - lane sign-off run, release build

The static drop limit is 2% per rail at 1.25 times full-load power. Drop is
linear in current, so that is 1.6% at full load, shared as 1.0% for the
top's grid (from the taps to the lanes' pins and the top's own cells) and
0.6% inside a lane. Each level's sign-off run measures its own share at
full-load power. The top's run draws each lane's current at the lane's
TopMetal1 pins, and the lane's run feeds those pins as ideal supplies, so
the two shares add up. ``scripts/ir_combined.py`` adds them per rail from
the two runs' reports and scales the sum by 1.25.

.. list-table::
   :header-rows: 1

   * - rail
     - top's grid
     - lane
     - sum at full load
     - at 1.25 times full load
     - limit of 2%
   * - ``VDD``
     - 0.835%
     - 0.066%
     - 0.900%
     - 1.126%
     - met
   * - ``VSS``
     - 0.804%
     - 0.038%
     - 0.842%
     - 1.053%
     - met

All figures in the table come from ``scripts/ir_combined.py``. It takes the
top's and the lane's shares from their sign-off runs in the release build.

Clock
-----

``clk`` enters at the middle of the north edge, in the 31.04 um gap between
the two transform memories (x = 1,667.20 to 1,698.24), and a trunk along
the spine feeds the top's registers and a tap at each lane's ``clk`` pin.
Each lane builds its own tree from there. There is no clock output, and
``ring_clk`` and ``tck`` each reach only their own small domain.

.. list-table::
   :header-rows: 1

   * - figure
     - limit at slow
     - slow
     - fast
     - run
   * - insertion, ``clk`` port to registers through the hierarchy
     - 5.1 ns
     - 3.036 ns
     - 1.253 ns
     - flat timing, release build
   * - skew over all core registers and SRAM clock pins of both levels
     - 0.6 ns
     - 0.429 ns
     - 0.123 ns
     - flat timing, release build
   * - spread of the top's own registers
     -
     - 0.252 ns
     -
     - flat timing, release build
   * - spread of each lane's own registers
     -
     - 0.240 ns
     -
     - flat timing, release build
   * - lane, mean arrival at its registers from its ``clk`` pin
     - 1.8 ns (budget)
     - 1.678 ns
     -
     - lane sign-off run, release build
   * - lane, largest distance of a port register from that mean
     -
     - 0.085 ns
     -
     - lane sign-off run, release build

The flat timing figures hold in every mode. At slow the lanes' registers
arrive at 2.607 to 2.866 ns and the top's at 2.785 to 3.017 ns.

The chip's clock tree must treat the block's ``clk`` pin as a sink with the
insertion given above. The port budgets below count from the registers'
mean arrival, so the parent balances its own registers that face the engine
against that arrival and not against the pin.

Port timing
-----------

Each budget is the time left outside the block, set as the ``-max`` input or
output delay from the mean clock arrival at the block's registers. The
``-min`` delay is 0 on every port of the table below. The block is timed
with an ``sg13g2_buf_4`` driving every input and 10 fF on every port.
``clk`` is 8.333 ns in ``func``, ``capture`` and ``bist`` and 40 ns in
``shift``, ``ring_clk`` is 40 ns and ``tck`` is 50 ns.

.. list-table::
   :header-rows: 1

   * - ports
     - share
     - ``func``
     - ``shift``
     - ``capture``
     - ``bist``
   * - ``spec_valid``, ``spec_data``, ``spec_last``, ``spec_ready``
     - 65% of ``clk``
     - 5.416 ns
     - 26.0 ns
     - 5.416 ns
     - 5.416 ns
   * - ``res_valid``, ``res_data``, ``res_ready``
     - 45% of ``clk``
     - 3.750 ns
     - 18.0 ns
     - 3.750 ns
     - 3.750 ns
   * - ``ring_in_*``, ``ring_out_*``
     - 40% of the ring flops' clock
     - 16.0 ns (``ring_clk``)
     - 16.0 ns (``clk``)
     - 3.333 ns (``clk``)
     - 16.0 ns (``ring_clk``)
   * - ``tms``, ``tdi``, ``tdo``, ``tdo_en``
     - 40% of ``tck``
     - 20.0 ns
     - 20.0 ns
     - 20.0 ns
     - 20.0 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 40% of ``clk``
     - 3.333 ns
     - 16.0 ns
     - 3.333 ns
     - 3.333 ns

The spectrum port is the tight one. With 65% of the period outside, the
block keeps 2.917 ns for its port register and for ``spec_ready``, which
leaves a flop directly. For example, ``spec_data`` from a deserializer
flop on the chip's clock tree must reach the pin within the 65% budget,
counted from the block's mean register arrival and with the chip's wire
included.

Inside the block the lane's constraints differ on one point. The lane's
slice ports (``in_*``, ``res_*``, ``cfg_*`` and ``bist_*``) face the
registers of the top's slices, and their ``-min`` delay is -0.15 ns in both
directions, so the lane holds its outputs and absorbs its inputs 0.15 ns
past its mean register arrival. This hold margin at the boundary is set in
``constraints/fte_lane.sdc`` and explained in the plan's section on lane port
budgets. The lane's scan ports keep a ``-min`` delay of 0.

In ``capture`` the ring inputs launch nothing at speed, because
``ring_clk`` is stopped and the tester holds ``ring_in_*`` through the
capture edge. Their paths into the ring flops are therefore bound by one
ring period (40 ns) in that mode. In ``capture`` the tester also changes
``rst_n`` only on shift edges and holds it through every capture cycle, so
its paths, which run past the bypassed synchronizer to every flop of both
levels, are bound by one shift period (40 ns) in that mode. The resets have
no hold check and are bound as follows:

.. list-table::
   :header-rows: 1

   * - reset
     - bound
   * - ``rst_n``
     - one ``clk`` period, and one shift period (40 ns) in ``capture``
   * - ``ring_rst_n``
     - one ``ring_clk`` period in ``func`` and ``bist``, one ``clk``
       period in ``shift`` and ``capture``
   * - ``trst_n``
     - one ``tck`` period

Resets
------

The three resets are active low and independent. Each is released
through a two-flop synchronizer on its own clock, so that clock must run
while the reset is held. ``ring_rst_n`` and ``trst_n`` assert at once.
``rst_n`` asserts through its synchronizer too, on a ``clk`` edge, because
an asynchronous assertion could disturb a stored SRAM word and the tables
must survive ``rst_n``.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles, with ``clk`` running
     - the core at both levels and ``test_mode``, not the tables
   * - ``ring_rst_n``
     - 4 ``ring_clk`` cycles
     - the ring node
   * - ``trst_n``
     - 2 ``tck`` cycles
     - the TAP, its instruction (to ``IDCODE``), ``test_mode`` and the
       BIST request

At power-up the chip must hold all three low until their clocks have run
for the lengths above. ``trst_n`` must be asserted at power-up, because the
TAP's controller and instruction register power up at random and no other
reset clears them. The resets may then be released in any order. A ring
access that arrives while the core is still in reset is answered
``RESET``, and the spectrum port can take a sample in the first cycle after
``rst_n`` ends.

Test modes
----------

``scan_en`` comes from the chip and ``test_mode`` from the block's own TAP.
Both are held static for the whole of a mode.

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``ring_clk``
   * - ``func``
     - 0
     - 0
     - 120 MHz
     - running
   * - ``shift``
     - 1
     - 1
     - 25 MHz
     - held low
   * - ``capture``
     - 0
     - 1
     - 120 MHz
     - held low
   * - ``bist``
     - 0
     - 0
     - 120 MHz
     - running

Scan is entered with the engine idle by loading ``SCAN_MODE`` (0100) into
the TAP's instruction register. ``test_mode`` is set at Update-IR. It
bypasses the reset synchronizers and moves the ring flops onto ``clk``, so
the tester must hold ``rst_n`` and ``ring_rst_n`` high throughout, since a
pulse on ``rst_n`` clears ``test_mode``. Scan is left by updating any other
instruction, by Test-Logic-Reset, by ``trst_n`` or by ``rst_n``. After scan
every flop holds test data, so the core must be reset with ``rst_n`` before
functional use.

Memory BIST runs with ``clk`` at 120 MHz and ``scan_en`` and ``test_mode``
low. Update-DR of ``MBIST_CTRL`` (0101) with 1 requests it. The engine
closes the spectrum port at the next column boundary and starts March C- on
all 19 memories once it is idle. ``MBIST_STATUS`` (0110) reads zeros until
every memory is done, then done and fail for each memory, with bit 39 set
when all passed. Update-DR of ``MBIST_CTRL`` with 0 returns the memories to
function, and the tables must then be loaded again because BIST overwrites
them.

Sign-off
--------

Both levels are signed off: in the release build of commit 0eab5a5 the
lane's sign-off run gives SIGNOFF PASS (29 checks, and 30 with
``--release``) and the top's SIGNOFF PASS (30 checks, and 31 with
``--release``). The project's flat timing across both levels meets setup,
hold, skew and insertion in every mode at slow and fast, on the cell views
that the sign-off reads. What that leaves out:

- The sign-off reads the flow platform's cell Liberty (revision 0.1.3);
  the kit's own files (revision 0.1.4) are about 2% slower at slow, and on
  them a development build of the released top read flat setup -0.038 ns
  on one endpoint inside the top (``u_xform.read_memory_delay[1]`` to
  ``u_xform.split_e[22]``). A chip that times with the kit's newer views
  sees that path.

DRC at the top was run with the kit's main rules only, because the extra
rules take over an hour on a die of this size. The combined static drop is
the sum of two separate runs, and the lane's share is that of one lane
instance under the workload, taken to hold for the other three. The timing
views cover the functional mode only. The chip must take timing in the test
modes from the SDC files with the netlist and parasitics.
