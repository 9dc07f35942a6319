Integration notes
=================

``fte_top`` is delivered as one hard block for the camera-head chip. It
holds the spine logic, three SRAMs and four placed copies of the hardened
``fte_lane``, and it is built with every layer of the IHP SG13G2 stack up to
TopMetal2. The chip sees a 3,365.76 x 1,693.44 um rectangle (5.700 mm2)
with signal pins on its north, west and east edges, supply pins on
TopMetal2 at its north and south edges, three clocks (core, register ring
and TAP) and three resets. The ports and their behaviour are specified in
the interface specification, and the scan chains and TAP instructions in
the test access notes.

These notes describe release 1.8: the logic of release 1.5 (the
look-ahead divider of the peak search and the ring node's framing after
``ring_rst_n``) on the outline of release 1.6, laid out afresh with an
antenna diode beside each gate that a net across an SRAM's or a lane's
edge reaches, the SRAMs' diodes past their halos, and with its twenty
supply pin shapes at the north and south die edges (Supply taps at the die
edge). Every figure below comes from the release 1.8 build
(runs/release.rst), one ``make signoff`` from a clean checkout continued
in the same folder on commit 5a4de25, and names the run of that build that
produced it. All timing figures are on the
kit's own views (cell Liberty revision 0.1.4), which the flow, both
sign-off runs and flat timing read alike.

Views
-----

``make views`` writes the hand-off set into ``build/views`` from the final
databases of both levels, the top's after the supply-tap change
(``build/fte_top_taps``) and the lane's after its second ECO round
(``build/fte_lane_eco``). The lane views come with them because the top's
timing views are built on the lanes' own.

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

Every position and size in these notes is read from the top's final
database (``build/fte_top_taps/final.odb``). They are set by the top's
floorplan and power grid scripts and by the supply-tap change, so every
build from these scripts has the same geometry. Positions are given with
the die's lower left corner at 0, 0.

The core is 3,357.12 x 1,685.88 um (5.660 mm2, 446 rows of 3.78 um) and
sits 4.32 um inside the east and west die edges and 3.78 um inside the
north and south edges. The four lanes stand in a row along the south edge,
which has no signal pins, flush with the core's south, west and east edges. A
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
     - 4.32, 1,498.32
     - 416.64 x 191.34
   * - transform memory 0
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 882.72, 1,570.88
     - 784.48 x 118.78
   * - transform memory 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 1,698.24, 1,570.88
     - 784.48 x 118.78

Pins are 0.30 x 1.00 um on Metal4 on the north edge and 1.00 x 0.30 um on
Metal3 on the west and east edges, each touching the die edge. Positions
are pin centres. The north pins are centred at y = 1,692.94, the west pins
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
TopMetal2 over the whole outline of the block, and the parent routes no
wire across the block. Because TopMetal2 is the top layer of the kit, no
chip supply strap can pass over the block either. The parent reaches every
pin from outside the die edge on the pin's own layer.

The abstract carries no antenna values. Inside the block every gate that an
input pin drives has an antenna diode beside it, so a long chip wire into an
input pin does not put the block's gates at risk. An output's driver
reaches its pin only through the pin's own layer (Metal3 or Metal4), which
the chip's wiring below that layer does not see, so the chip must protect
its own gates on an output net. Inside the top, each lane input pin, each
SRAM input pin and each top gate that a lane drives has a diode beside it
too.

Supply
------

Supply nets are ``VDD`` and ``VSS`` (each SRAM's array supply joins
``VDD``). The top's grid has Metal1 rails, 3 um TopMetal1 straps running
north and south and 4 um TopMetal2 straps running east and west, both at a
60 um pitch, and the TopMetal2 straps join the lanes' TopMetal1 pins. The
southmost TopMetal2 strap of each rail carries the lanes' current to the
south pins. It is widened to 22 um (``VSS``) and 18 um (``VDD``), with a
full TopVia2 array at every TopMetal1 crossing.

Each rail has one pin with ten shapes, five on the north edge and five on
the south edge. Every shape is 20 x 4 um on TopMetal2 and touches the die
edge, at y = 1,689.44 to 1,693.44 um on the north edge and y = 0 to 4 um on
the south edge. A shape is the last 4 um of a 20 um wide TopMetal2 stub
that runs from one of the rail's straps to the edge.

On each edge the strap nearest the edge belongs to one rail, called the
outer rail below (``VDD`` on the north edge and ``VSS`` on the south edge),
and the other rail's strap lies behind it. The outer rail's stubs start at
the outermost strap, at a tenth, three tenths, half, seven tenths and nine
tenths of the core width, where the 1.0 taps stood. The inner rail's stubs
start at their own strap and cross the outermost strap through a 30 um gap
cut in it, which leaves 5 um of clear space on either side of the stub.
The gaps lie midway between the outer stubs (near two, four, six and eight
tenths of the core width) and near the east end of the strap, so that each
piece of a cut strap is fed from its middle. On the south edge a gap cuts
both ``VSS`` shapes of that strap, the 4 um strap and the widening laid
over it. The pieces of a cut strap stay joined to their rail through the
TopVia2 arrays at their TopMetal1 crossings.

.. list-table::
   :header-rows: 1

   * - rail
     - edge
     - strap of the stubs, y (um)
     - stub length (um)
     - pin shapes, x (um)
   * - ``VDD``
     - north, outer rail
     - 1,657.78 to 1,661.78
     - 35.66
     - 330.030 to 350.030, 1,001.455 to 1,021.455, 1,672.880 to 1,692.880,
       2,344.305 to 2,364.305, 3,015.730 to 3,035.730
   * - ``VSS``
     - north, inner rail
     - 1,627.78 to 1,631.78
     - 65.66
     - 665.745 to 685.745, 1,337.170 to 1,357.170, 2,002.590 to 2,022.590,
       2,696.015 to 2,716.015, 3,296.300 to 3,316.300
   * - ``VSS``
     - south, outer rail
     - 7.78 to 29.78
     - 29.78
     - 330.030 to 350.030, 1,001.455 to 1,021.455, 1,672.880 to 1,692.880,
       2,344.305 to 2,364.305, 3,015.730 to 3,035.730
   * - ``VDD``
     - south, inner rail
     - 37.78 to 55.78
     - 55.78
     - 656.745 to 676.745, 1,326.170 to 1,346.170, 1,994.590 to 2,014.590,
       2,664.015 to 2,684.015, 3,298.300 to 3,318.300

Each gap is 5 um wider than its stub on either side, so the gaps in the
outermost straps run from x = 660.745, 1,332.170, 1,997.590, 2,691.015 and
3,291.300 um on the north edge and from x = 651.745, 1,321.170, 1,989.590,
2,659.015 and 3,293.300 um on the south edge, each 30 um long.

The parent must connect all twenty shapes. The sign-off feeds the grid at
the pin shapes at the die edge and nowhere else, so the static drop below
includes the stubs and the cut straps. The middle north ``VDD`` shape lies
over the ``clk`` and ``rst_n`` pins, which the parent reaches on Metal4
beneath the supply connection.

Ring connection
~~~~~~~~~~~~~~~

TopMetal2 is the kit's highest layer, the pins are on it, and the abstract
obstructs every layer over the block. The chip's supply wires therefore
meet the shapes on TopMetal2 from outside the die edge, and wherever the
two rails cross, that crossing lies outside the die on TopMetal1, under a
TopMetal2 wire of the other rail. Two TopMetal2 rings along one edge cannot
both be whole and both reach their shapes on TopMetal2 alone.

The ring nearest the block should carry the edge's outer rail (``VDD`` on
the north edge and ``VSS`` on the south edge), which keeps the block's
order. Since every shape is at the die edge, the opposite order also works,
with the rails exchanged in what follows. The inner rail's ring runs
further out and reaches its shapes in one of two ways:

- The near ring stays whole. Each inner-rail shape is extended a short way
  on TopMetal2, a TopVia2 array takes it down to a TopMetal1 finger that
  passes under the near ring, and a second TopVia2 array takes it up into
  the far ring.
- The near ring is cut at each inner-rail shape, as the block cuts its
  outermost strap, and the inner rail runs on TopMetal2 from the shape
  through the cut to the far ring. The near ring's pieces are then joined
  under each cut on TopMetal1, since otherwise they meet only through the
  block's grid.

The first way puts the crossing in the inner rail's path and the second in
the outer rail's. The examples below use the two westmost shapes of each
edge, with 20 um rings 5 um apart on TopMetal2. The ring positions are
examples for the chip's own floorplan, and either way serves on either
edge.

On the north edge the ``VDD`` shape at x = 330.030 to 350.030 is extended
north on TopMetal2 into a ``VDD`` ring at y = 1,708.44 to 1,728.44, 15 um
outside the edge. The ``VSS`` ring runs at y = 1,733.44 to 1,753.44. The
``VSS`` shape at x = 665.745 to 685.745 is extended on TopMetal2 to
y = 1,703.44, 5 um short of the ``VDD`` ring, where a TopVia2 array takes
it down to a TopMetal1 finger of the same width. The finger runs from the
die edge under the ``VDD`` ring to y = 1,753.44 and rises into the ``VSS``
ring through a second TopVia2 array.

On the south edge the ``VSS`` shape at x = 330.030 to 350.030 is extended
south on TopMetal2 into a ``VSS`` ring at y = -35.00 to -15.00, 15 um
outside the edge, and the ``VDD`` ring runs at y = -60.00 to -40.00. The
``VSS`` ring is cut from x = 651.745 to 681.745, the x of the block's own
gap, and the ``VDD`` shape at x = 656.745 to 676.745 is extended south on
TopMetal2 through that cut into the ``VDD`` ring, 5 um clear of each cut
end. A TopMetal1 bridge from x = 641.745 to 691.745, across the ring's
width, joins the two pieces of the ``VSS`` ring through a TopVia2 array in
the 10 um of each piece next to the cut.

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
     - both sign-off runs
   * - power, whole block, full load
     - 200.1 mW
     - top sign-off run
   * - power, one lane, full load
     - 36.1 mW
     - lane sign-off run

The static drop limit is 2% per rail at 1.25 times full-load power. Drop is
linear in current, so that is 1.6% at full load, shared as 1.0% for the
top's grid (from the pin shapes to the lanes' pins and the top's own cells)
and 0.6% inside a lane. Each level's sign-off run measures its own share at
full-load power. The top's run feeds its grid as ideal supplies at the
twenty pin shapes at the die edge and draws each lane's current at the
lane's TopMetal1 pins. The lane's run feeds those pins as ideal supplies,
so the two shares add up. ``scripts/ir_combined.py`` adds them per rail
from the two runs' reports and scales the sum by 1.25.

.. list-table::
   :header-rows: 1

   * - rail
     - top's grid
     - lane
     - sum at full load
     - at 1.25 times full load
     - limit of 2%
   * - ``VDD``
     - 0.941%
     - 0.056%
     - 0.996%
     - 1.246%
     - met
   * - ``VSS``
     - 0.837%
     - 0.037%
     - 0.875%
     - 1.093%
     - met

Each share comes from that level's sign-off run, and the sums from
``scripts/ir_combined.py`` on the two runs.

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
     - 3.043 ns
     - 1.257 ns
     - flat timing
   * - skew over all core registers and SRAM clock pins of both levels
     - 0.6 ns
     - 0.471 ns
     - 0.171 ns
     - flat timing
   * - spread of the top's own registers
     -
     - 0.221 ns
     - 0.090 ns
     - flat timing
   * - spread of each lane's own registers
     -
     - 0.259 ns
     - 0.127 ns
     - flat timing
   * - lane, mean arrival at its registers from its ``clk`` pin
     - 1.8 ns (budget)
     - 1.688 ns
     -
     - lane sign-off run
   * - lane, largest distance of a port register from that mean
     -
     - 0.084 ns
     -
     - lane sign-off run

Flat timing (``tests/flat_timing``) runs across both levels on the kit's
views, and its figures hold in every mode. At slow the lanes' registers and
SRAM clock pins arrive at 2.57 to 2.85 ns and the top's at 2.82 to
3.04 ns.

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
   * - ``scan_in``, ``scan_out``
     - 40% of ``clk``
     - 3.333 ns
     - 16.0 ns
     - 3.333 ns
     - 3.333 ns
   * - ``scan_en``
     - held, except in ``capture``
     - held at 0
     - held at 1
     - 16.0 ns (40% of the shift period), bound by three ``clk`` periods
     - held at 0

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
levels, are bound by one shift period (40 ns) in that mode.

``scan_en`` is the one test input that moves at speed, at the change from
shift into capture and back. The tester moves it with its shift timing,
within 16 ns after the last shift edge, and gives the launch pulse no sooner
than three ``clk`` periods (25 ns) after that edge. It raises ``scan_en``
again within 16 ns after the last capture edge, and the first shift edge of
the unload comes no sooner than 25 ns after that edge. In ``capture`` its
paths to the scan enable of every flop and SRAM clock gate are therefore
bound by three ``clk`` periods, which leaves the block about 9 ns for its
``scan_en`` tree, and their hold is checked at the edge that ``scan_en``
follows. The lane takes a 20 ns input delay on ``scan_en`` in ``capture``,
which gives the top's ``scan_en`` tree 4 ns ahead of the lane's port. In
the other modes ``scan_en`` is held by case analysis.

The resets have no hold check and are bound as follows:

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
``RESET``. After ``rst_n``, ``CTRL.RUN`` is 0, so the spectrum port stays
closed until software sets ``RUN``. A ring access in the first cycle after
``rst_n`` ends is served normally.

Test modes
----------

``scan_en`` comes from the chip and ``test_mode`` from the block's own TAP.
``test_mode`` is held static for the whole of a mode. ``scan_en`` is static
in ``func``, ``shift`` and ``bist``, and in ``capture`` it moves between the
last shift edge and the launch pulse, and again after the last capture edge
(`Port timing`_).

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
     - falls after the last shift edge, rises after the last capture edge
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

In the release 1.8 build both levels give SIGNOFF PASS. The lane's sign-off
run (``signoff/fte_lane.toml``) gives SIGNOFF PASS with 29 checks, and the
top's run on the supply-tap database (``signoff/fte_top_taps.toml``)
SIGNOFF PASS with 31 checks, on the kit's own cell and SRAM views; both
pass with ``--release`` too. The top's run holds the cells, logic,
outline, signal pins and every layer below TopMetal2 to those of the top
before the supply-tap change. Flat timing across both levels meets setup,
hold, skew and insertion in every mode at slow and fast. Setup is
+0.038 ns at slow in the top's run, +0.035 ns flat, and +0.111 ns in the
lane (``capture``, on ``scan_en``). Hold is +0.022 ns at fast and
+0.085 ns at slow in the top's run, +0.021 ns flat and +0.027 ns in the
lane. A chip that adds its own derates or uncertainty on top of these
should time the block flat. DRC of the handed-off GDS runs the kit's main
and extra rules. The strict antenna check passes on both final GDS files.
The SRAMs' keep-out on the pin side is 20 um deep and free of cells at
all seven SRAMs, as the plan sets it.

What the sign-off leaves out:

- The combined static drop is the sum of two separate runs, and the lane's
  share is that of one lane instance under the workload, taken to hold for
  the other three.
- The timing views cover the functional mode, with ``scan_en`` left free so
  that they carry its checks. The chip must take timing in the test modes
  from the SDC files with the netlist and parasitics.
