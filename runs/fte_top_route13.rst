Top on the release 1.3 netlist: register slices and global routing
==================================================================

The ring node change of release 1.3 (plan, RTL freeze) touches a few dozen
cells, but synthesis and placement of the whole top came out different, and
the first top build of the new RTL (development, flow of commit 5a90278)
stopped at global route::

    [ERROR DPL-0036] Detailed placement failed.
    Error: groute.tcl, 27 DPL-0036

Diagnosis
---------

Global routing took 33 extra iterations to clear its overflow. Before the
stage's repair it read setup -5.555 ns and hold -2.829 ns at slow, against
-1.409 ns in release 1.2 (runs/closure.rst). ``repair_design`` then put
1,124 buffers on 802 nets, and 83 of its wire buffers found no row.

The worst path ran from ``u_lane2/cfg_done`` to the slice flop
``cfg_done[2]``, a 0.905 pF net with a 4.66 ns slew. The flop stood at
x = 923 um, over lane 1, 1,402 um from its pin. Its route guides went down
the channel between lanes 0 and 1 to the die's south edge, along Metal5
under the lanes, and up the channel between lanes 2 and 3, about 4.3 mm.
22 nets had guides below the lanes' top edge, all of them at lane pins, and
the wire buffers placed along those routes were the ones that found no row.

The placer had left 115 of the 401 slice flops fed by lane outputs more than
200 um from their pins in x (``cfg_rdata`` bits of lane 3 about 770 um),
although the lane's port budgets assume a slice beside its pin (plan, Lane
port budgets).

Trials
------

All on the first build's databases, each at global route:

.. list-table::
   :header-rows: 1

   * - change
     - outcome
   * - the capture bound of ``scan_en`` in every mode, so that the repair after the tree uses it
     - dropped: in the functional mode it reaches the ring flops on ``ring_clk`` with no common period, -12.9 ns, and the repair put 711 buffers on it
   * - the lanes' ``scan_en`` checks left out of the repair after the tree
     - repair stage -1.376 ns (the lanes' ``scan_en`` pins) to -0.681 ns; global route still 33 extra iterations, -4.17 ns and hold -3.155 ns before repair
   * - slice flops held in a region over each lane's pin window (``dbRegion``, inclusive)
     - global placement diverged (GPL-0305, and GPL-0307 with the regions clipped to the core)
   * - slice flops moved over their pins after global placement (417 flops, 104,970 um in all)
     - none further than 200 um from its pin; placement +0.026 ns with ideal clocks (+0.056 ns before), repair -0.749 ns; global route still 34 extra iterations, -2.040 ns before repair, and DPL-0036 on 51 wire buffers
   * - with the slices moved, Metal3 at 0.15 and Metal5 at 0 (route only)
     - 4 extra iterations, 3,776,140 um, -1.64 ns, no net below the lanes
   * - with the slices moved, Metal4 at 0.10, Metal5 and both top layers at 0 (route only)
     - 4 extra iterations, 3,790,648 um, -1.66 ns, no net below the lanes
   * - with the slices moved, routing blocked in the channels and along the south edge (route only)
     - stopped after 41 extra iterations
   * - with the slices moved, Metal4 at 0.10, Metal5 at 0, both top layers at 0.10 (route only, run later)
     - 10 extra iterations, 3,817,735 um, -1.66 ns

Fix
---

The flow now moves each slice flop that serves one lane over its pin after
global placement (``flow/fte_top/global.tcl``), leaves the lanes'
``scan_en`` checks out of the repair after the tree
(``flow/common/repair.tcl``, runs/scan_enable.rst), and routes the top with
Metal4 at 0.10 and Metal5, TopMetal1 and TopMetal2 at 0
(``flow/fte_top/routing.tcl``). Metal3 keeps 0.25, because it carries most
of the top's wire.

With all three the global-route stage of the development build of commit
6bc7e42 read:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.2
     - release 1.3 flow
   * - after global routing, before repair
     - -1.409 ns
     - -1.663 ns, hold +0.201 ns
   * - after the setup repair (1,022 buffers)
     - -0.161 ns
     - -0.689 ns
   * - chained rebuffers taken out
     - 81
     - 228
   * - after the second setup repair, without buffering
     - -0.130 ns
     - -0.654 ns
   * - end of the stage (29 hold buffers, 100 jumpers, 93 diodes)
     - -0.224 ns
     - -0.968 ns

Detailed routing converged more slowly than before: 27,893 violations
after the first pass, then 6,336, 5,811, 435, 45 and 19, eight (seven on
TopMetal2) over three iterations, and none after the twelfth. The two
antenna rounds after it routed again from 5,444 and 470 violations, each to
none; the stage took about 70 minutes.

The worst paths at the end of global route run through the transform's
multipliers, from ``u_xform.g_unit[1].operand`` to
``product_high_re``, about 28 cells with the capture flop clocked 0.3 ns
before the launching one.

The rest of the flow and the sign-off of the same code (release build,
runs/release.rst), setup at slow:

.. list-table::
   :header-rows: 1

   * - step
     - release 1.2
     - release 1.3
   * - detailed route, extracted
     - -0.165 ns
     - -0.781 ns, hold -0.185 ns
   * - first ECO round, extracted
     - +0.026 ns
     - -0.838 ns, hold +0.018 ns
   * - second ECO round, extracted
     - +0.026 ns
     - -0.652 ns, hold +0.015 ns
   * - sign-off of the supply-tap database
     - +0.033 ns
     - -0.641 ns, 31 endpoints, 3.701 ns in all

The ECO rounds did not move these paths: the worst in the sign-off run runs
from ``u_xform.g_unit[1].first[16]`` to ``product_high_re[24]``, and its
last gate, a ``nor2b_2``, drives 148 fF to the flop in 0.82 ns. The miss is
listed in ``signoff/pending``. Not tried yet: placing or sizing that last
stage, an ECO that buffers a weak gate driving a long wire (the ECO moves
only far buffers), and useful skew on the product registers, which are
clocked about 0.28 ns before the launching ones.
