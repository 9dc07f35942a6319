fte_top: routed, streamed and signed off once
=============================================

Run of the flow of commit 9d9ca88
---------------------------------

.. image:: fte_top_final.png

The top was built again from synthesis, on the lane views of its signed-off
build (runs/fte_lane_route.rst), with three changes against the run below:

- Each transform unit registers its four 17 x 9 partial products apart and
  sums them in the next cycle (plan, RTL freeze). The old multiply had two
  products and their sum in one cycle and missed setup by 1.005 ns.
- The ECO bars delay cells from design repair. With ``buf_1`` and
  ``buf_2`` barred, design repair had used ``dlygate4sd3_1`` as fanout
  buffers (``fanout17617``, ``fanout17628``, ``fanout17629``), each putting
  about 2 ns on a rank, split, peak or collector path. The ECO also sizes up
  every driver that is over a slew or capacitance limit on the extraction
  scaled by 1.2, and buffers such nets where an SRAM drives them: 122
  drivers and 35 SRAM output nets here.
- In capture, the ring inputs are bounded by one ring period, since the
  tester holds them through the capture edge (plan, Test). Sign-off lists
  them as a static crossing in that mode.

A second build, which shifted each high product alone so that all five
terms of ``unit_sum`` shared one carry-save tree, was stopped at global
route: it read -1.539 ns there against -0.302 ns for this build, with its
worst paths at SRAM data inputs and behind a weak gate on a long wire.

``signoff run signoff/fte_top.toml --record`` (main DRC rules only, as
before) gave **SIGNOFF OPEN**: 28 checks pass, levels among them now that the
lane passes. Open are slack and electrical, each with a handful of pins:

.. list-table::
   :header-rows: 1

   * - figure (setup at slow unless noted)
     - run of b21fb03
     - run of 9d9ca88
   * - repair after the tree
     - -0.915 ns
     - -0.727 ns (scan_en paths, which sign-off holds by case analysis)
   * - global route, before and after its repair
     - -2.315 ns, -1.683 ns
     - -1.374 ns, -0.302 ns
   * - ECO: endpoints, nets routed again, time
     - 196, 1,485, 54 min
     - 77, 1,298, 46 min
   * - after the ECO, flow's extraction
     - -1.235 ns, hold +0.047 ns at fast
     - -0.349 ns, hold -0.079 ns at fast
   * - sign-off setup (func), hold
     - -1.005 ns (67 endpoints), +0.068 ns
     - -0.168 ns (5 of 9,499 endpoints), -0.035 ns (2 endpoints)
   * - sign-off setup in capture
     - -1.638 ns (232 endpoints, ring inputs)
     - -0.168 ns (the same 5 endpoints as func)
   * - sign-off electrical misses at slow
     - 5 slews, 33 capacitances
     - 2 slews (2.538 ns against 2.507), 2 capacitances (303.3 fF against 300)
   * - SRAM output loads at typical and fast
     - up to 80.1 fF against 64
     - within 64 fF
   * - power, IR drop, clock skew
     - 196.2 mW, 0.80%, not recorded
     - 196.9 mW, 0.80%, 0.503 ns (sign-off's own figure)

The setup misses run from ``u_xform.pass[0]`` to the unit operand
registers, a control net with a wide fanout. The hold misses are two SRAM
data inputs of the transform memories (``unit_parts`` into ``A_DIN``), whose
drivers the ECO sized up for slew: hold repair in the same round brought
them to +0.021 ns, and they read -0.079 ns once the touched nets were routed
and extracted.

The project's own checks on these final netlists: scan (chains of 1,063,
1,062, 1,062 and 1,062 flops at the top with 16 lockup latches, 515 x 3 in
each lane), March C- on all 19 memories, the four-state check and
``scripts/check_floorplan.tcl`` (top 53.4%, channel 33.12 um) pass. Flat
timing fails: setup -0.349 ns and hold -0.079 ns on the flow's extraction,
skew 1.086 ns against 0.6, insertion 3.76 ns, and -1.773 ns in capture from
``rst_n`` to the lanes' flops, where the reset synchronizers are bypassed
and the top's and the lane's share of one period together exceed it.

Second ECO round (flow of commit f259361)
-----------------------------------------

``final.tcl`` ran again on this run's final database and extraction
(``make top-eco``, build/fte_top_eco). It sized up 10 drivers, buffered one
SRAM output net and six nets for fanout, and routed 170 nets again.
``signoff run signoff/fte_top.toml --record`` gave **SIGNOFF OPEN**, 28
passed: hold is met (+0.057 ns), capacitances pass, setup is -0.183 ns on
two endpoints behind ``u_xform.pass[0]`` (the ECO sizes only, without
buffering), and two slews read 2.511 ns against 2.507. Own checks on these
netlists: scan, March C-, four-state and floorplan pass; flat timing fails
(setup -0.368 ns, hold -0.044 ns on lane 3 outputs, skew 1.082 ns, capture
-1.775 ns from ``rst_n``).

Run of commit b21fb03 on the lane's views of that time
------------------------------------------------------

The top was built again from its floorplan on the views of the current lane
(runs/fte_lane_route.rst), with four changes against the run below:

- The global route's estimates read layer RC correlated to the kit's
  extraction, as the lane's do. Setup read there is now about 0.5 ns
  pessimistic against the extracted figure, where it was 2 ns optimistic.
- The ECO repairs to the real limits, with no buffer smaller than
  ``buf_4``. The old 30% margin had buffered 435 nets on estimated wires.
- The test_mode net from the TAP flop to the lanes is repaired after the
  tree, with its case analysis lifted for that step only.
- The southmost TopMetal2 strap of each rail is 22 um (VSS) and 18 um (VDD)
  wide, with a TopVia2 array at every TopMetal1 crossing. A static model of
  the grid showed that half of the drop at the lanes ran along their
  TopMetal1 straps, and most of the rest through the two cuts at each lane
  strap and along the 4 um strap into the taps.

The structure check's lockup latches and reserved result bits are now listed
under ``[[allow]]``.

``signoff run signoff/fte_top.toml --record`` (main DRC rules only, as
before) gave **SIGNOFF OPEN**: 27 checks pass, DRC, LVS, routing, antenna,
grid, IR drop, power (196.2 mW), structure, crossings, clocks, equivalence and
gate simulation among them. Open are slack, electrical, and levels, since the
lane's own run is OPEN. The figures are in runs/signoff.csv and the misses in
signoff/pending.

.. list-table::
   :header-rows: 1

   * - figure (setup at slow unless noted)
     - run of b752596
     - run of b21fb03
   * - repair after the tree
     - -1.354 ns
     - -0.915 ns
   * - global route, before and after its repair
     - -0.010 ns after (LEF layer RC)
     - -2.315 ns, -1.683 ns
   * - detailed route, extracted; electrical misses
     - -2.075 ns; 300
     - -1.191 ns; 125
   * - ECO: endpoints, nets routed again, time
     - 621, 2,928, 128 min
     - 196, 1,485, 54 min
   * - after the ECO, flow's extraction; electrical misses
     - -2.595 ns; not counted
     - -1.235 ns, hold +0.047 ns at fast; 45
   * - sign-off setup (func), hold
     - -2.245 ns, +0.012 ns
     - -1.005 ns (67 of 9,174 endpoints), +0.068 ns
   * - sign-off electrical misses at slow
     - 169
     - 38 (5 slews, 33 capacitances)
   * - sign-off static drop, VSS and VDD
     - 1.12%, under 1%
     - 0.78%, 0.80%

The worst functional path is still the transform's complex multiply, from
``u_xform.g_unit[1].operand`` to ``product_low``, two signed products and
their sum in one cycle. A synthesis trial with Yosys's radix-4 Booth
multipliers made it 0.76 ns longer without wires, because each product then
gets its own final adder. About 2.9 ns of that path's 8 ns are buffers that
ABC inserts, which a later trial should look at. In capture mode sign-off
also finds ``ring_in_data`` into ``u_ring_node.fifo_data`` at -1.638 ns
(232 endpoints).

Own checks on the final netlists and databases (``make own-final``):

- Scan: 16 chains shift, load, capture and unload through the top ports, top
  chains 1,022/1,022/1,022/1,021 with 16 lockup latches, lane chains
  515/515/515. The structure check had failed the first final netlist on 24
  false faults, counting the antenna diodes on the lane scan nets as chain
  loads. It now passes over cells without outputs.
- March C- through the TAP: all 19 memories pass, MBIST_STATUS
  0xD555555555.
- Four-state reset check: pass.
- check_floorplan on both final databases: pass (top 52.5%, widest channel
  33.12 um, lane 53.4%).
- Flat timing on both netlists and each level's extracted parasitics:
  FAIL. Insertion 3.66 ns at slow (limit 5.1), flat skew 1.013 ns (limit
  0.6, the top's own 0.388 ns and each lane's 0.273 ns), setup -1.235 ns
  in func and bist and -2.329 ns in capture, and hold -0.020 ns at fast on
  nine lane outputs into the top's slice flops (``u_lane2`` ``res_data`` to
  ``slice_res_data[135]``), which the top's own run on the lane's view
  reads at +0.047 ns.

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
