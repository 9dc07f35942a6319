fte_top: routed, streamed and signed off once
=============================================

Run of commit b752596 on the lane's views of 07eaeac
-----------------------------------------------------

- Synthesis with Han-Carlson carry networks and ``abc_depth.script``:
  27,901 cells (516,777 um2) against 30,530; utilization at floorplan 52.5%.
- Repair after the tree: -1.354 ns at slow (the transform's multiplier,
  ``u_xform.g_unit[1].second`` to ``product_low``), hold met.
- Global routing with Metal3 at 0.25 and Metal5 at 0.05: no overflow
  (Metal3 58%, Metal5 38% used). Setup after its repair -0.010 ns on the
  LEF layer RC.
- Detailed routing: 0 violations, two antenna rounds (40, then 7 nets).
  Extracted: -2.075 ns at slow, 300 electrical misses.
- ECO: 621 endpoints, 2,928 nets routed again, 172 antenna nets repaired.
- Full sign-off (``signoff run signoff/fte_top.toml --record``, main DRC
  rules only): SIGNOFF FAIL. DRC, LVS, routing, antenna, grid, macros,
  clocks, crossings, equivalence and gate simulation pass. Open: setup
  -2.245 ns at slow (338 of 9,178 endpoints), hold +0.012 ns; 169 slews
  (the test_mode net, held by case analysis, is left out by repair); VSS
  drop 1.12%; 16 lockup latches not listed under [[allow]]; the lane's run
  is OPEN. Power 193.4 mW.
- The global route's estimate was 2 ns optimistic against extraction; the
  lane trial with correlated layer RC (runs/fte_lane_adder_trial.rst) shows
  the fix.

Earlier run
-----------

The top was rebuilt on the routed lane's views (slow, typical and fast, each
written in a session of its own) and taken through its clock tree, repair at
the slow and fast corners, and hold repair in shift and capture. Global
routing did not converge, so the top has no routed database, no GDS and no
sign-off run yet. Figures are from flow commit 9fc067b and RTL 07eaeac.

.. image:: fte_top_hold_capture.png

Synthesis
---------

The area-first ABC script left 40-bit carry chains rippling through 30 to 60
gates. Timed without wires at the slow corner, the worst top register
(``u_peak.delta``) arrived at 10.2 ns. The depth-first script cut that to
7.8 ns and gave 30,530 logic cells instead of 31,221, for 5% more cell area.
The top now uses it. Utilization of the top's own area is 54.1% at
floorplan (target 54%).

Clock tree
----------

Each lane's ``clk`` pin has its own ``sg13g2_buf_16`` tap, placed beside the
pin before the tree is built, so that the builder balances the four lanes
through equal depths against the insertion of the lane's timing view (1.72 ns
at slow). The ring clock mux is held on ``clk`` while the tree is built, so
its branch is balanced for shift and capture.

The project's flat timing script (``tests/flat_timing``) read the routed
lane's netlist (before its second ECO) and extracted parasitics in all four copies, with the top's
repaired netlist and its placement estimate:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - insertion
     - flat skew
     - top skew
     - lane skew
   * - func, slow
     - -3.398 ns (485)
     - +0.001 ns
     - 3.82 ns
     - 1.155 ns
     - 0.680 ns
     - 0.269 ns
   * - func, fast
     - +1.881 ns
     - -0.036 ns (24)
     - 1.68 ns
     - 0.549 ns
     - 0.322 ns
     - 0.125 ns

Shift, capture and bist give the same clock figures. Insertion through the
hierarchy is within the 5.1 ns limit, but the flat skew is about twice the
0.6 ns limit at the slow corner. The tap trial on placed estimates with the
technology LEF's wire RC had shown 0.53 ns; with the correlated RC the top's
own registers already spread over 0.68 ns.

Timing after repair
-------------------

With the correlated wire RC, repair at both corners ended at -3.40 ns of
setup at slow, with hold met (+0.05 ns fast). The worst paths are in the
transform units, for example ``u_xform.g_unit[2].operand`` to
``product_high``. Their cells are spread along the 3.3 mm spine, and small
gates drive nets of 0.16 pF with 2.4 ns of slew.

Global routing
--------------

Global routing kept reporting overflow and, through 28 rounds of extra
iterations, disabled the clock tree's non-default rules one net at a time. A
diagnostic run with those rules removed ended after ten iterations with
25,133 overflow, 80% usage on Metal3 and 54% on Metal5. Of the 13,049
overflowing gcells, 10,573 have no capacity at all. They lie over the lanes,
whose abstract blocks Metal1 to TopMetal1, and the rest crowd the spine
under the transform memories.

The picture shows why: placement spread top cells down the three 33 um
channels between the lanes, and their nets then have no horizontal layer but
TopMetal2 to cross a lane. A trial from the same netlist with the channels
blocked for placement, routed globally on the tree for ten iterations,
overflowed by 2,974 instead of 25,133 (Metal3 826, Metal5 2,057, usage 69%
and 53%). The floorplan now blocks the channels; the figures above are from
the run before that change. Rebuilt with the blockages on the lane's second
ECO views, the top's repair ended at -1.695 ns of setup at slow (from
-3.40 ns) with hold met, and its global routing was still iterating when
this record was written. A second trial that left Metal5 free over the
lanes in a copy of the lane abstract gave exactly the same figures, so the
abstract edit did not reach the router and the question is open.

Checks on these netlists
------------------------

- Scan shift simulation through all 16 chains (``tests/scan``) on the top's
  repaired netlist with the routed lane netlist (before its second ECO) in
  each lane: passed.
- March C- through the TAP (``tests/mbist``) on the same netlists: all 19
  memories passed.
- Floorplan check (``scripts/check_floorplan.tcl``) on the routed lane and
  the repaired top: passed, with chains of 515/515/515 flops in the lane and
  1,022/1,022/1,022/1,021 at the top, and 52.6% and 54.1% utilization at
  floorplan.
