seymouria-fte plan
==================

The engine turns each camera column of an inline reflectometer (512 samples
of 16 bits) into a film thickness. The top resamples the column to uniform
wavenumber, transforms it to find the dominant fringe, and refines the peak
into a starting thickness. It then hands the resampled column and the start
value to one of four identical fit lanes, which run Gauss-Newton on the
thickness and return a 64-bit result. The design has two levels: ``fte_lane``,
hardened once and placed four times as ``u_lane0`` to ``u_lane3``, and
``fte_top``, which holds the spine logic, its three SRAMs and the lanes.
Ports, registers and packets are specified in the interface document.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - level
     - job
   * - ``fte_spec_in``
     - top
     - port register, two-entry skid buffer, column framing and padding
   * - ``fte_resampler``
     - top
     - streaming linear interpolation, one output a cycle
   * - ``fte_xform``
     - top
     - 256-point complex transform in four radix-4 passes, real split, power
   * - ``fte_peak``
     - top
     - peak search over the recipe's bins, three-point refinement, start value
   * - ``fte_dispatch``
     - top
     - lane credits, lane choice, samples and start transfer to the lane
   * - ``fte_collect``
     - top
     - lane results back in column order onto ``res_*``
   * - ``fte_ring_node``
     - top
     - ring packets on ``ring_clk``, request and acknowledge bridge into the core
   * - ``fte_regs``
     - top
     - registers, access rules, table access, lane configuration bus
   * - ``fte_tap``
     - top
     - IEEE 1149.1 TAP on ``tck``
   * - ``fte_mbist``
     - both
     - March C- controller for all memories of its level in parallel
   * - ``fte_lane_in``
     - lane
     - lane input registers, buffer fill, start queue, credits
   * - ``fte_lane_fit``
     - lane
     - phase, trig lookup, residual, Jacobian, 40-bit accumulators
   * - ``fte_lane_div``
     - lane
     - serial divider for the step
   * - ``fte_lane_ctrl``
     - lane
     - iterations, convergence, limits, result register and handshake
   * - ``fte_lane_cfg``
     - lane
     - lane registers and table writes from the configuration bus

Shared wrappers: ``fte_sram_512x32``, ``fte_sram_256x64``, ``fte_sram_512x64``,
``fte_sram_256x32`` and ``fte_sram_512x16`` (one per macro geometry),
``fte_clock_gate``, ``fte_clock_mux``, ``fte_sync`` and ``fte_reset_sync``.

Data flow
---------

A column enters at ``fte_spec_in``. A column is started only once
``fte_dispatch`` holds a credit for some lane buffer. The resampler then makes
one output sample for each of the 512 table entries and writes it, in the same
cycle, to the lane buffer (over ``in_wr_*``) and into transform memory 0 or 1,
four samples to a 64-bit word. The transform overwrites its memory, so the
lane's copy is the only one kept. Four passes ping-pong between the two
memories and leave the result in the memory where the column started. The real
split and the peak search read that memory while the next column loads into
the other one. The start value and tag follow on ``in_start_*``. The lane fits
the column and returns its result, and ``fte_collect`` releases the results
in column order.

Arithmetic
----------

All values are two's complement unless called unsigned. ``x >>> n`` is an
arithmetic shift right (rounding toward minus infinity). ``sat_n(x)`` clamps
x to the range of an n-bit signed number. ``trunc(a / b)`` rounds toward zero.
The reference model computes exactly this, bit for bit.

Column framing
~~~~~~~~~~~~~~

The samples of a column are s[0] to s[511]. Samples missing after an early
``spec_last`` are 0.

Resampling
~~~~~~~~~~

For output k = 0 to 511, with table entry k holding ``INDEX`` and ``FRAC``:

* i[k] = max(``INDEX``\ [k], i[k-1]), with i[-1] = 0. If ``INDEX``\ [k] <
  i[k-1], the column is flagged ``TABLE_ORDER``.
* lo = s[i], hi = s[i+1], or hi = s[511] when i = 511.
* y[k] = lo + ((``FRAC`` * (hi - lo)) >>> 16), where hi - lo is 17 bits and
  the product 33 bits. y[k] always fits 16 bits.

Because indices never decrease, output k can be made as soon as sample i+1
has arrived, so the unit needs no column memory. Output k goes to the lane
buffer as sample k and to the transform memory as x[k].

Transform
~~~~~~~~~

The 512 real samples form 256 complex values z[n] = x[2n] + j x[2n+1], each
part 16 bits. Transform memory word w holds x[4w] in bits 15:0, x[4w+1] in
31:16, x[4w+2] in 47:32 and x[4w+3] in 63:48, that is z[2w] and z[2w+1].

Twiddles. For e = 0 to 255, W(e) = (C(e), S(e)) with
C(e) = floor(16384 cos(2 pi e / 256) + 0.5) and
S(e) = floor(-16384 sin(2 pi e / 256) + 0.5). For the split, V(k) uses
2 pi k / 512 in the same way, for k = 0 to 255, so W(e) = V(2e).

Complex multiply by a twiddle (c, s):
re = sat_16((a_re c - a_im s + 8192) >>> 14),
im = sat_16((a_re s + a_im c + 8192) >>> 14).

Pass p = 0 to 3 uses the quarter length q = 64, 16, 4, 1. For each block base
b = 0, 4q, 8q and so on below 256, and each j = 0 to q-1, with
a_m = z[b + j + m q]:

* first rank: t0 = (a0 + a2) >>> 1, t2 = (a0 - a2) >>> 1,
  t1 = (a1 + a3) >>> 1, t3 = (a1 - a3) >>> 1, each part separately;
* second rank: y0 = (t0 + t1) >>> 1, y2 = (t0 - t1) >>> 1,
  y1 = ((t2_re + t3_im) >>> 1, (t2_im - t3_re) >>> 1),
  y3 = ((t2_re - t3_im) >>> 1, (t2_im + t3_re) >>> 1);
* with e = j 64 / q: z'[b+j] = y0, z'[b+j+q] = y1 W(e),
  z'[b+j+2q] = y2 W(2e), z'[b+j+3q] = y3 W(3e).

Every sum is formed at 17 bits before its shift, so nothing saturates in the
ranks. After four passes, Z[k] (the transform divided by 256) stands at
position r(k), the base-4 digit reversal of k (four digits). For q of 4 or
more, butterflies j and j+1 read and write the same four words, and for q = 1
one butterfly reads and writes two words, so each pass reads and writes every
word once, at the same address in the other memory.

Real split and power, for bins k of interest:

* A = Z[k], B = conj(Z[(256 - k) mod 256]).
* E = ((A_re + B_re) >>> 1, (A_im + B_im) >>> 1),
  D = ((A_re - B_re) >>> 1, (A_im - B_im) >>> 1).
* U = (D_im, -D_re) multiplied by V(k) as above.
* X = E + U, each part 17 bits; P[k] = X_re^2 + X_im^2, 34 bits unsigned.

Peak
~~~~

lo = min(max(``LO``, 1), 254) and hi = min(max(``HI``, lo), 254). The peak
bin m is the lowest k in lo to hi with the largest P[k]. With
Pm = P[m-1], P0 = P[m], Pp = P[m+1]:

* num = Pp - Pm and den = 2 (2 P0 - Pm - Pp), at 37 bits, so a larger
  right neighbour moves the peak up.
* If den <= 0, delta = 0 and the column is flagged ``FLAT_PEAK``. Otherwise
  delta = trunc(num 256 / den), clamped to -128 to 128.
* f = 256 m + delta (unsigned, 16 bits, bins in 1/256).
* start value d0 = (f ``SCALE``) >> 8, 24 bits unsigned.

Fit
~~~

The lane's datapath width W is the parameter ``FIT_WIDTH`` of ``fte_lane``,
the same for all lanes. The shift sh = max(0, 2W - 31). One iteration with
estimate d (24 bits unsigned) runs over i = 0 to 511, with the buffered sample
s_i and model entry (``SLOPE``, ``OFFSET``, ``AMP``):

* phase theta = ((``SLOPE`` d) >>> 8 + ``OFFSET``) mod 65536, with the
  product at 41 bits signed; trig entry t = theta bits 15:8 gives
  (``COS``, ``DSIN``);
* model m = sat_16((``AMP`` ``COS``) >>> 15);
* residual r = sat_W(s_i - m);
* u = sat_16((``AMP`` ``DSIN``) >>> 15) and Jacobian J = sat_W((u ``SLOPE``) >>> 13);
* S_jr += (J r) >>> sh, S_jj += (J J) >>> sh, S_rr += (r r) >>> sh, all three
  sums 40 bits and cleared at the start of each iteration.

At W = 16 a product is 32 bits and 31 after the shift, so 512 of them fit in
40 bits; below 16 bits no shift is needed. After the last sample:

* If S_jj = 0 the fit ends with ``ZERO_DIVISOR``, thickness d.
* Otherwise step = trunc(256 S_jr / S_jj), clamped to -32767 to 32767, and
  d' = d + step, clamped to 0 to 2^24 - 1. The iteration count n goes up by 1.
* If the magnitude of step is at most ``TOLERANCE`` the fit ends, thickness d'.
* Else if n = max(``MAX_ITER``, 1) the fit ends with ``NOT_CONVERGED``,
  thickness d'.
* Else the next iteration starts with d = d'.

The result carries the thickness, bits 39:16 of the last iteration's S_rr,
n, and the flags of the lane and of the top.

The hardware makes no assumption about the tables' contents. A recipe for a
real film stack holds, for each sample, the phase slope and offset of the top
film's fringe and its amplitude, and the trig table holds
``COS`` = round(32767 cos(2 pi (t + 0.5) / 256)) and
``DSIN`` = round(-25736 sin(2 pi (t + 0.5) / 256)), the values at the middle
of each step, because the lookup truncates theta. The factor 25736 = 2 pi 2^12 makes
J the derivative of the model with respect to d in units that give the
Gauss-Newton step directly: with theta in 1/65536 turn and d in 1/256 units,
dm/dd = -``AMP`` sin(theta) ``SLOPE`` 2 pi / 2^24. J is then 256 dm/dd, so
256 S_jr / S_jj is the Gauss-Newton step in thickness LSBs.

Cycle budget
------------

.. list-table::
   :header-rows: 1

   * - item
     - cycles
     - note
   * - lane iteration
     - 512 + at most 40
     - pipeline drain at most 16, divide at most 20, update and restart at most 4
   * - lane column at 14 iterations
     - 7,728
     - the next buffer is already loaded, so the lane runs back to back
   * - four lanes
     - 1,932 a column
     - against 2,000, 3.4% margin
   * - top column at full input rate
     - about 1,120
     - resampling about 560, transform 4 x (128 + 12); split and peak overlap the next load

The lanes set the rate. The accumulators add every cycle and the next
iteration must start at most 40 cycles after the last sample, so the
accumulate loop cannot be pipelined further.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - level
     - macro
     - wrapper
   * - resampler table
     - top
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - ``fte_sram_512x32``
   * - transform memory 0, 1
     - top
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ``fte_sram_256x64``
   * - model table
     - lane
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - ``fte_sram_512x64``
   * - trig table
     - lane
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - ``fte_sram_256x32``
   * - spectrum buffer 0, 1
     - lane
     - RM_IHPSG13_1P_512x16_c2_bm_bist
     - ``fte_sram_512x16``

A 512-word read takes 6.4 ns at the slow corner and leaves about 1.2 ns of the
8.333 ns cycle after derates and uncertainty, so read data always goes
straight into a flop. Each wrapper has these ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``clk``, ``scan_en``
     - in
     - core clock; ``scan_en`` is the test enable of the wrapper's clock gate
   * - ``req``, ``write``, ``addr``, ``wdata``, ``wmask``
     - in
     - functional access: read or write in the cycle where ``req`` is high; ``wmask`` bits set are written
   * - ``bist_en``
     - in
     - the macro takes its BIST port; switched only with the memory idle for a cycle on each side
   * - ``bist_req``, ``bist_write``, ``bist_addr``, ``bist_wdata``
     - in
     - BIST access, all bits written
   * - ``rdata``
     - out
     - read data from the wrapper's output register, valid from the second cycle after the read request and held until the next read

The wrapper drives the macro's ``A_*`` and ``A_BIST_*`` pins from these inputs,
ties ``A_DLY`` high and clocks ``A_CLK`` and ``A_BIST_CLK`` from its own clock
gate (``fte_clock_gate``), enabled by either request. Its output register is
clocked by ``clk`` and loads in the cycle after each read.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 8.333 ns (func, capture, bist), 40 ns (shift)
     - core, both levels
   * - ``ring_clk``
     - 40 ns
     - ring node, top only
   * - ``tck``
     - 50 ns
     - TAP only, never scanned

``ring_clk`` and ``tck`` are asynchronous to ``clk``. Every crossing goes
through ``fte_sync`` (two flops) or is held data qualified by a synchronized
request. Held crossing registers have no reset.

``fte_reset_sync`` releases each reset through two flops. The ring and TAP
resets assert asynchronously. The core reset also asserts through the flops:
a core reset that asserted asynchronously could change an SRAM's address or
enable just before a clock edge and disturb stored words, and tables must
survive ``rst_n``. With the assertion on a clock edge, every memory pin
changes on an ordinary timed path. The lane resynchronizes the top's
synchronized reset in the same way. In ``test_mode`` each synchronizer passes
its reset input straight through, so the tester controls reset.

``test_mode`` sits in a flop of the TAP that ``trst_n`` and ``rst_n`` both
clear, so it never comes up set after a functional reset. The integration
notes require ``trst_n`` at power-up.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - note
   * - ``func``
     - 0
     - 0
     - 8.333 ns
     - ring and TAP running
   * - ``shift``
     - 1
     - 1
     - 40 ns
     - ring flops on ``clk`` through ``fte_clock_mux``; reset synchronizers bypassed
   * - ``capture``
     - 0
     - 1
     - 8.333 ns
     - at-speed launch and capture, same clocking as shift
   * - ``bist``
     - 0
     - 0
     - 8.333 ns
     - memories on their BIST ports, engine idle

In capture, ``ring_clk`` is stopped and the reset synchronizers are
bypassed, so ``ring_in_*`` and ``rst_n`` run from the tester straight to the
ring flops and to the reset pin of every flop, the lanes' included. Neither
is launched by a clock at speed. The tester changes both only on shift edges
and holds them from the last shift edge until after the capture edge. The SDC
therefore keeps the 40% budget of ``ring_in_*`` and bounds their paths by one
ring period (40 ns) in capture, and it bounds ``rst_n`` there by one shift
period (40 ns) where the other modes use one core period. The path from
``rst_n`` through the top and on to a lane's flops takes more than the
8.333 ns of a core period, which flat timing showed at -1.775 ns before this
bound. In practice ``rst_n`` stays high from the SCAN_MODE load to the end of
the test, because a low ``rst_n`` also clears ``test_mode``. The scan
simulation drives new random values on ``ring_in_*`` on every shift cycle,
and it fails if a capture edge sees ``ring_in_*`` or ``rst_n`` changed.

Test
----

Sixteen scan chains: four at the top and three in each lane, each within 5%
of the longest at its level. Flops become sg13g2_sdfrbpq_1 at floorplan, and
chains are stitched in placement order after global placement. A lockup latch
(sg13g2_dllrq_1, reset tied high) goes wherever consecutive elements hang on
different clock-gate outputs or clock roots. No chain starts or ends on a ring
flop or on a synchronizer's first stage. Scan ports are declared in the RTL,
outputs tied low until stitched. ``scan_en`` and ``test_mode`` reach the lanes
without a register.

March C- runs on all 19 memories at core speed, all memories of a level in
parallel. Its elements are: up write 0; up read 0 write 1; up read 1 write 0;
down read 0 write 1; down read 1 write 0; down read 0, with the data
backgrounds all zeros and all ones. A memory fails when any read differs.

Floorplan
---------

Utilization is standard-cell plus macro area over the available core area,
measured at floorplan with scan flops in place and before timing repair. For
the top, the available area is the core less the lane outlines, so the
channels count as top area. The lane is sized first, with every flop
counted as sg13g2_sdfrbpq_1. The outlines were first drawn from the first
synthesis of each level and are now derived from the frozen netlists, as
below.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - derivation
   * - lane cells
     - 246,405 um2
     - frozen netlist, with scan flops
   * - lane macros
     - 290,210 um2
     - model table, trig table, two spectrum buffers
   * - lane core
     - 801.12 x 1,281.42 um
     - 536,615 um2 at 52% is 1,031,952 um2; the width holds the 784.48 um
       model table with 8 um each side, and the height is 339 rows of
       3.78 um, which gives 52.3%
   * - lane outline
     - 809.76 x 1,288.98 um
     - 4.32 um and 3.78 um margins
   * - top cells and macros
     - 528,284 + 266,081 um2
     - frozen netlist with scan flops, resampler table and two transform
       memories
   * - top own area
     - 1,471,046 um2
     - at 54%
   * - top core
     - 3,357.12 x 1,685.88 um
     - four lane outlines (4,175,058 um2) plus the own area at 2:1, the
       height rounded up to whole rows and one row more, 446 rows: the frozen
       netlist gave 54.0% on 445 rows, and the look-ahead divider (RTL
       freeze) took the cells to 536,277 um2, 54.5% on 445 rows and 54.0% on
       446
   * - channels
     - 39.36 um
     - lanes flush with the south, west and east core edges, 82 tracks of
       0.48 um
   * - spine
     - 397 um high
     - above the lanes

One more row in the lane (52.0%) would need channels of 42 um at the top,
past the 40 um that the specification allows, so the lane stays at 52.3%.
The first top synthesis gave 33,028 cells against the estimate of 15,000, so
the top core is larger and the spine higher than first planned. Most of the
difference is the transform, whose three complex multipliers are shared with
the split, the power and the resampler.

Every SRAM is placed R0 or MX, never rotated, because its signal pins are all
on one edge and its Metal4 supply stripes must cross the Metal5 straps. Halos
are 20 um on the pin side of each macro and reach 2.4 um past its sides,
so that no cell's NWell comes within the kit's 1.8 um of PWell of the
macro's at a corner. In the lane the model table lies
along the south edge (MX, pins north), spectrum buffer 0 faces the datapath
band from above at the east edge (R0, pins south), and spectrum buffer 1
stands above it. The trig table sits in the north-west corner (R0, pins
south). It first shared the row of spectrum buffer 0, which left a 147 um gap
as the only way up for Metal2 and Metal4, and global routing overflowed
across both macros. The lane's pins lie on the east half of its north edge
on Metal4, from x = 424 um. At the top the resampler table sits at
the north-west corner over the west half of lane 0, and the two transform
memories sit on the north edge either side of the centre with 31.04 um
between them for the ``clk`` pin and the trunk, kept free of cells, because
cells there overflowed global routing at the memories' inner ends. Spectrum ports are on the
west edge, result ports on the east edge, and the ring, TAP, scan, clock and
reset pins on the north edge.

Measured outline
~~~~~~~~~~~~~~~~

The outlines below are measured from the databases of the release 1.6
build (runs/release.rst), with the utilization behind them. The
specification fixes the die area as a goal at RTL freeze: at most
1,055,000 um2 for ``fte_lane`` and 5,740,000 um2 for ``fte_top``, the outlines
that the starting utilization gives on the frozen netlists. Both outlines are
within it (1,043,764 um2 and 5,699,713 um2). Utilization at floorplan is the
figure of ``scripts/check_floorplan.tcl`` against the target with a tolerance
of half a point.

.. list-table::
   :header-rows: 1

   * - level
     - die
     - core
     - utilization
   * - ``fte_lane``
     - 809.76 x 1,288.98 um (1.044 mm2)
     - 801.12 x 1,281.42 um (1.027 mm2)
     - 52.3% at floorplan (target 52%), 56.2% in the final database
       (19,189 cells, 286,608 um2, and 290,210 um2 of SRAMs)
   * - ``fte_top``
     - 3,365.76 x 1,693.44 um (5.700 mm2)
     - 3,357.12 x 1,685.88 um (5.660 mm2)
     - 54.0% (54.04%) of the own area (1,484,644 um2) at floorplan, with
       536,277 um2 of cells and 266,081 um2 of SRAMs (release 1.5, one row
       lower: 54.51% of 1,471,954 um2)

Clock tree
----------

The clock enters at the middle of the top's north edge, through the gap
between the transform memories. Each lane builds its own tree from its north
pin. The top's tree is drawn by a script from the floorplan rather than left
to the tree builder, because the builder's tree spread the top's own sinks
over 0.39 ns and left the lanes' registers out of line with them, which gave
1.08 ns of skew flat.

* A root buffer at the south end of the gap drives two branches.
* The lane branch reaches each lane's ``clk`` pin through a tap beside the
  pin. The taps are joined in pairs at their midpoints and the pairs at
  theirs, so the four pins see equal wire. This branch is the short one,
  because a lane's own tree adds about 1.7 ns behind its pin at slow.
* The spine branch is an H-tree at mid-height of the spine. Its eight leaves
  are region buffers at the centres of eight regions of equal width, and the
  top's registers go to the tap of their region. The builder builds the
  clusters below each tap, below the ring clock mux and on ``tck``, and
  nothing else.
* Each SRAM clock gate hangs on its region's leaf through a tap of its own,
  and the ring clock mux on the spine's root, so its shift and capture
  branch is balanced with the rest.

The script then lines the groups up. It times the tree with placement
parasitics, takes each group's mean arrival at its registers and SRAM pins
(for a lane, the pin arrival plus the mean of the shortest and longest
insertion delay of its timing view) and pads the early groups with buffers
ahead of their taps. The branch that is early as a whole is padded first at
its feed, then single groups until each is within 0.04 ns of the target.

The skew budget of 0.6 ns flat is split as follows. A lane's own registers
spread over about 0.25 ns at slow and the top's over about 0.15 ns. Lined up
on the same mean, the two spreads overlap, which leaves about 0.2 ns for the
mismatch between the groups' means, the padding steps and the difference
between corners. The top's tree is lined up at slow, and at fast the lane
and top means stay within 0.01 ns of each other on the placement estimate,
because both are built mostly of buffers. Routed, the release build reads
3.04 ns of insertion at slow against the 5.1 ns limit and 0.429 ns of skew
at slow (0.123 ns at fast), with the lanes in line with the top's
registers. A development build read 0.606 ns, because the two halves of
its lane branch routed with different delay and the lane view's insertion
exceeds the lanes' flat arrivals by about 0.1 ns. Lining the lanes up
again on the routed database, against the flat arrivals, would remove that
dependence on routing.
Registers at ports must sit within 300 ps of the mean arrival. The lane
views are written after the lane's tree, one corner per session, because a
view from the untreed lane showed 4.6 pF at its clock pin and shifted every
lane input by 4.4 ns.

Power grid
----------

Supply nets are ``VDD`` and ``VSS``, and each SRAM's ``VDDARRAY!`` joins
``VDD``. The lane grid has Metal1 rails, 2 um Metal5 straps at a 12 um pitch
over the SRAMs crossing their upright Metal4 supply pins, and 3 um TopMetal1
straps at a 60 um pitch, which are the lane's supply pins. The top adds 4 um
TopMetal2 straps at a 60 um pitch over the whole core, joined to the lanes'
TopMetal1 pins and to its own TopMetal1 straps. The supply enters through five
TopMetal2 pins a rail on each of the north and south die edges. Release 1.0
had them on the outermost straps, behind the other rail's strap. Release
1.1 brings each to the die edge on a stub, through a gap in the outermost
strap where the stub belongs to the other rail (Supply taps at the die
edge).

Static drop is linear in current, so 2% at 1.25 times full-load power is 1.6%
at the workload's power. It is split as 1.0% for the top grid and 0.6% inside
a lane. Power is taken from the sustained workload over the window in which
all four lanes iterate while the transform runs, which the top bench prints
as ``full_load_start_ns`` and ``full_load_end_ns``.

Lane port budgets
-----------------

Every ``in_*``, ``res_*``, ``cfg_*`` and ``bist_*`` port of the lane joins a
register inside the lane to a register of the top's slice beside the lane's
pin window. The top's flow moves each slice flop that serves one lane over
its pin after global placement, because the placer left some of them over a
millimetre away. Each port path is therefore one half of a short flop-to-flop path,
and the lane gets a fixed budget in nanoseconds rather than a share of the
period. As at the top, the delays count from the mean clock arrival at the
lane's registers.

Outside the lane, an input path holds the slice flop's clock-to-output, the
route from the slice to the pin, and the time by which the slice flop may be
clocked after the lane's registers. An output path holds the same route, the
slice flop's setup time, and the time by which the slice flop may be clocked
before them. Skew is at most 0.6 ns across all core registers of both levels,
so 0.6 ns covers the clock difference either way. Figures are for
sg13g2_sdfrbpq_1 at the slow corner with 5% derate and 15 fF of load.

.. list-table::
   :header-rows: 1

   * - item
     - input (ns)
     - output (ns)
   * - slice flop, clock-to-output or setup
     - 0.37
     - 0.37
   * - route from the slice to the pin, one buffer
     - 0.25
     - 0.25
   * - clock arrival difference
     - 0.60
     - 0.60
   * - sum
     - 1.22
     - 1.22
   * - budget (``set_input_delay`` and ``set_output_delay`` ``-max``)
     - 1.5
     - 1.5

The 0.28 ns above the sum leaves room for hold buffers that the top may add on
these nets. Inside the lane about 6.2 ns remain (8.333 ns less the budget,
250 ps of uncertainty and the port register's setup), enough to reach a port
register anywhere below the pin window. The budgets are the same in every mode,
and at the 40 ns shift clock they are easily met.

The minimum delay is -0.15 ns in both directions, so the lane holds its
outputs and absorbs its inputs 0.15 ns past the mean arrival. The top's tree
clocks the slice flops within about 0.075 ns of the lanes' mean register
arrival, and variation on the two unshared branches of the clock, each
about 1 ns long at fast, adds about 0.08 ns. Without this margin, flat
timing read -0.044 ns of hold on a lane's outputs where the top's run on
the lane's view passed. Hold inside the boundary is then closed by each
level on its own side.

The other lane ports have no register on the top side. ``scan_in`` and
``scan_out`` connect straight to the top's scan ports and take the same budget,
40% of the ``clk`` period, which is 16 ns in shift. ``test_mode`` is held
by case analysis in every mode, and so is ``scan_en`` except in capture,
where it takes a 20 ns input delay and is bound by three ``clk`` periods: the
tester's 16 ns after the last shift edge and 4 ns for the top's ``scan_en``
tree. ``rst_n`` carries the
top's synchronized core reset, which the lane synchronizes again, so the lane
treats it as asynchronous and bounds it to one ``clk`` period.

RTL freeze
----------

The RTL is frozen as of commit 07eaeac. The lane has been routed and signed
off from it once, and coverage reaches 100% of lines and branches at
the lane and 99.5% and 99.2% at the top, with each exclusion's reason in the
sign-off configuration. A later RTL change needs a reason from a report, a
review or a failing test, named in its commit.

Five changes have been made since. The transform's complex multiply formed two
17 x 9 products and their sum in one cycle, which missed setup by 1.005 ns
at slow in the top's full sign-off run of the flow of commit b21fb03. Each
unit now registers its four partial products apart and sums them with the
rounding constant in the next cycle, into the same ``unit_sum``, so the
results and their timing in cycles are unchanged.

The second change follows the top's full sign-off run of the flow of commit
f259361, which missed setup by 0.183 ns on the paths from
``u_xform.pass[0]`` to the units' operand registers. The last-pass flag was
decoded from ``pass`` and steered both the first rank's swap and the slot
selection, about 400 loads from one register. The transform now keeps six
registered copies of the flag, two for the rank swap and one for each
output slot, loaded when ``pass`` advances, so each copy always equals
``pass == 3``. The copies are declared ``(* keep *)``, and synthesis keeps
their flops, which it would otherwise merge into one.

The third change follows the top's sign-off run in the release build of
commit cc8e976 (runs/release.rst), which missed setup by 0.291 ns on eight
paths into ``u_peak.delta``. Each ran from the divisor register through the
divider's 37-bit subtraction and then through the 9-bit negation that gave
the offset its sign, in the last divide step. The peak search now holds the
offset as a magnitude (``delta_magnitude``) and gives it the numerator's
sign in the next state, where the offset is added to the bin position. The
numerator is not written between the curvature step and that addition, so
the sum, the start value and their timing in cycles are unchanged; the
subtraction now ends at a register. The start point of those paths is named
``u_peak.numerator[0]`` in the netlists, because synthesis merges that flop
with ``u_peak.denominator[1]``: both take the parity of the lower and upper
neighbour powers. In the top's sign-off run of the release build of commit
cd0056b the bench passes, coverage reads 99.5% of lines and 99.3% of
branches, mutants 96.7% and 80.0% in control, and no path of the divider
misses.

The fourth change mends the ring node's framing after ``ring_rst_n``. A ring
reset that ended inside a run of back-to-back packets left the node
counting the first valid flit as the head of a packet, so flits 1 to 3 of a
foreign packet could be taken as a request of its own. The node now takes
and forwards nothing until it has seen a cycle with ``ring_in_valid`` low
(interface, Register ring). The top's bench test ``ring_reset_run`` fails on
the node before the change and passes after it.

The fifth change follows the top's sign-off run in the release build of
commit eda1a83 (runs/release.rst), which missed setup by 0.171 ns at slow
on 22 paths of the peak search's divider, ``u_peak.remainder[1]`` to
``remainder[19]``. Each step ran through the 37-bit subtraction, then took
its sign through a fanout tree to the select of all 36 remainder bits. The
divider now decides each quotient bit one step ahead. A register
(``quotient_bit``) holds whether twice the remainder reaches the
denominator, and the remainder's select comes from it. Because the remainder
stays below the denominator, the next bit compares four times the remainder
with three times the denominator (after a subtraction) or with the
denominator itself, and both comparisons run beside the step. Three times the
denominator is loaded in CHECK. The outputs and their timing in cycles are
unchanged, which ``tests/peak_divider`` proves against the previous module
by induction. In the release 1.5 build (runs/release.rst) the divider's
worst endpoint, ``u_peak.remainder[30]``, has +0.16 ns at slow, and the
netlist holds 28,881 cells, 634 more than before.


Releases 1.1 and 1.2 change no RTL. Release 1.2 closes the top's last
setup miss on the kit's own cell views by taking the rebuffer chains of the
global-route repair out in the flow, so no sign-off report gave a reason to
touch the RTL, and the bench, coverage and mutant figures of its sign-off
runs equal those of release 1.1.
