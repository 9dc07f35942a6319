Top with the look-ahead divider, and the lanes' clock taps
==========================================================

Release 1.4 missed setup at the top by 0.171 ns at slow, on 22 endpoints of
the peak search's divider (runs/release.rst). Each path ran from a
remainder bit through the 37-bit subtraction (about 6.1 ns), then took the
sign through a fanout tree of 0.6 ns to the select of all 36 remainder bits.
The ECO found no move on it. Commit 74f7dcb changes the RTL instead (plan,
RTL freeze): a register now holds the next quotient bit, the select reads
that register, and the next bit is compared beside the step.
``tests/peak_divider`` proves that the outputs and their timing in cycles
are unchanged.

Development build of 8fa5c04
----------------------------

The build folder was a copy of the release 1.4 build, so the lane's
databases were release 1.4's (byte-identical to 1.3's). ``make top-taps
THREADS=8`` redid the top from synthesis. Synthesis gave 28,881 cells
(1.4: 28,247) and 4,353 flops.

.. list-table:: Top, slow corner, functional mode
   :header-rows: 1

   * - stage
     - release 1.4
     - 8fa5c04
   * - placement
     - +0.026 ns
     - +0.170 ns
   * - global route, before repair
     - -1.791 ns (``u_peak.remainder[15]``)
     - -1.623 ns
   * - global route, end
     - -0.968 ns
     - -0.413 ns (``u_xform.g_unit[1].product_high_re[24]``)
   * - detailed route, extracted
     - -0.781 ns
     - -0.809 ns (``u_xform.g_unit[2].operand[9]``)
   * - first ECO round, extracted
     - -0.184 ns
     - +0.002 ns, hold +0.053 ns (slow), +0.009 ns (fast)
   * - supply-tap ECO, extracted
     - -0.184 ns
     - +0.004 ns, hold +0.054 ns (slow), +0.022 ns (fast)

The detailed route's worst path ran from ``u_xform.transform_active``
through a string of ``buf_1`` and ``buf_2`` cells that placement had
left on a long net. The first ECO round sized eight of them up and buffered
five weak drivers, and its setup repair read +0.040 ns. The divider's
worst endpoint is now ``u_peak.remainder[30]`` at +0.16 ns
(``quotient_bit`` +0.52 ns).

A sign-off run of the slack check alone on this build's supply-tap
database read::

    FAIL  slack        84 of 85 items passed, 144 s
            fail pending/setup/*/slow_1p08V_125C: nothing fails under the pending row fte_top_taps:slack:setup/*/slow_1p08V_125C: remove the row
    figures: period_ns=8.333 setup_slack_ns=0.004839 hold_slack_ns=0.021739

The row was removed (commit d8836aa).

Flat timing failed on core skew alone::

    func     slow_1p08V_125C  0.004     0           0.054    0   ...   3.054         0.615    0.207        0.240   ...   FAIL
    func slow_1p08V_125C: flat clk skew 0.615 ns, limit 0.6

Release 1.4 read 0.528 ns. The earliest register was lane 0's at 2.439 ns
(1.4: 2.495 ns) and the latest the transform's at 3.054 ns (1.4: 3.023 ns).
The top's tree is the same script, and its padding balanced the lanes
identically on placement estimates (2.342 ns at each lane group in both
builds). Routed, the lanes' clk pins came apart:

.. list-table:: Late arrival of clk at each lane's pin, slow corner
   :header-rows: 1

   * - lane
     - release 1.4
     - 8fa5c04
     - 8fa5c04, taps of lanes 0 and 1 at ``buf_8``
   * - 0
     - 1.108 ns
     - 1.050 ns
     - 1.090 ns
   * - 1
     - 1.112 ns
     - 1.058 ns
     - 1.097 ns
   * - 2
     - 1.119 ns
     - 1.083 ns
     - 1.083 ns
   * - 3
     - 1.118 ns
     - 1.119 ns
     - 1.119 ns

The branch from ``lane_clock_root`` to the pair buffer of lanes 0 and 1 took
0.305 ns against 0.358 ns in release 1.4.

The lanes' clock taps
---------------------

Commit 914d470 gives the ECO a step for this. Before its first round each
lane's clock tap (a ``buf_16`` beside the lane's clk pin) is sized down,
one drive at a time, while the lane's pin stays no later than the latest
lane pin. On the slow corner's extraction a ``buf_8`` adds about 40 ps and a
``buf_4`` about 165 ps. On this build the step took lanes 0 and 1 to
``buf_8`` and left lanes 2 and 3 alone (lane 2 at ``buf_8`` would reach
1.124 ns, past lane 3). The resized taps' nets are routed again with the
round's other edits.

A trial of the first round with the step (6 threads, from this build's
``droute.odb``) ended at +0.002 ns, hold +0.053 ns at slow and +0.011 ns at
fast, as without it. The lanes' pins then spread over 36 ps instead of
69 ps, and lane 2's earliest register becomes the flat minimum, at about
2.472 ns. The release 1.5 build (runs/release.rst) ran the step in its ECO,
and its flat timing reads core skew at 0.581 ns at slow.

Not done: the tree's padding still balances on placement estimates, so a
later layout can come apart in the same way. The ECO step mends only lanes
that arrive early, and never speeds up a late one.
Wider channels
--------------

The release 1.5 build's floorplan check failed on the top's starting
utilization, 54.51% of its own area against 54% within half a point
(runs/release.rst). A trial widened each of the three channels by one
0.48 um track, to 39.84 um, which would give 54.4%. It started from the
development build's folder and stopped in placement::

    [WARNING PSM-0038] Unconnected shape on net VDD at (1670.400um, 1685.660um) - (1696.800um, 1686.100um), layer: Metal1.
    [ERROR PSM-0069] Check connectivity failed on VDD.

The core grew by 1.44 um, so its centre, and with it the gap between the
two transform memories, moved 0.72 um east. The TopMetal1 straps keep
their pitch of 60 um from the core's west edge, and the Metal1 rails in the
gap, which end 1 um short of the strap at x = 1,697.8 um, no longer reach
it. The trial was not taken further. The floorplan of release 1.5 stands.

A core one row taller (commit 6f4f8ab) keeps the width, the centre and the
strap grid. Its own area is 1,484,644 um2, and the same cells and SRAMs give
54.04%. A trial from the same folder passed placement with both supply nets
connected (PSM-0040) and setup +0.022 ns at placement, and the floorplan
check on its placed database reads::

    utilization    54.0% of 1484644 um2 (target 54% within 0.5 points)                  PASS

Its supply pins fail there only because the supply-tap ECO has not run.
That layout had not been taken further than the timing repair after the
clock tree when this record was written.

Taller core, routed
-------------------

The development build of 6f4f8ab (``make top-taps THREADS=7``, resumed
from global routing) reached detailed routing at -0.377 ns at slow, hold
+0.043 ns at fast. Its first ECO round left -0.322 ns after routing and
extraction, at ``u_xform.g_unit[1].product_low_re[23]``::

    1.056   10.529 ^ _56315_/X (sg13g2_xor2_1)
    0.402   10.931 ^ place6313/X (sg13g2_buf_1)

The xor2_1 stands at x = 2,531 um and the buf_1 before the product
register at x = 2,211 um, 320 um away. The ECO moves a far buffer next to
its driver only when the buffer is the stronger, and it buffered the far
loads of weak gates only when the load was not a buffer, so neither step
took this stage. Commit ac318b8 buffers a weak gate's far load whatever its
kind; buffers that were moved stand next to their drivers by then and are
not taken twice. The development build was stopped there.

The release build of 3105e1a (runs/release.rst) gave a ``droute.odb``
byte-identical to this build's. Its first ECO round ran on ac318b8's
script, buffered the xor2_1's net and two others at their drivers, and
read -0.195 ns after extraction, now on ``u_xform.rank_a[79]``, a path of
25 cells from a transform memory's read register. The second round's
fanout repair put two buffers on one net, which its setup repair read on
estimates as +0.122 ns, and its extraction read -0.278 ns on four rank
registers. The supply-tap ECO then stopped::

    Error: supply_taps.tcl, 250 supply_taps: no place for the north inner stub at 1347.17 um within 30.0 um

One signal net, a buf_16 next to the ring node driving 2,300 um to logic
at x = 3,060 um, ran on TopMetal2 at y = 1,637 to 1,639 um from x = 745 to
3,063 um, between the north ``VSS`` strap and the ``VDD`` strap above it,
across the places of three of the five north ``VSS`` stubs. The core one
row taller left 3.78 um more between the straps and the die edge.

Two trials on that build's databases:

* A third ECO round on the second round's database and extraction sized
  up three cells and read +0.122 ns at slow and hold +0.046 ns at fast
  after extraction.
* On the second round's database, that net routed again with TopMetal2
  blocked from each edge to 5 um past the strap behind the outermost one
  left no DRC or antenna violation, and the supply-tap ECO then placed all
  twenty stubs, at the positions of release 1.5.

Commit 54a08c2 makes both part of the flow: a third round for the top
(``build/fte_top_eco3``) and the band step (``eco/supply_band.tcl``,
``build/fte_top_band``), whose database the supply-tap ECO starts from.
The lane's first ECO round on ac318b8's script is byte-identical to the
one on the script before it.
