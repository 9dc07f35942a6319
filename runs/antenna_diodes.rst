Antenna diodes at macro edges (releases 1.7 and 1.8)
====================================================

The sign-off's antenna check is OpenROAD's ``check_antennas``, which reads
an SRAM and a hardened lane from their LEF alone. A net that crosses an
SRAM's or a lane's edge is therefore judged without the metal and gates
inside the macro. The kit's KLayout antenna deck sees them, but passes most
such nets, because it counts a diode or driver even where only a higher
metal joins it to the gate. ``scripts/antenna_strict.sh`` runs that deck
with both points changed (each layer's ratio is zero only where a diffusion
of more than 0.16 um2 joins the gate through the layers up to that one).

Release 1.6
-----------

The lane of release 1.6 was built again from a clean checkout of 08ce83a
(``make lane-eco THREADS=4``, from the same ``hold_capture.odb`` as the
1.7 build, whose stages up to there are unchanged). The strict check fails
on it, with three SRAM input gates over the limit (each gate is listed once
per layer and once per transistor)::

    FAIL    Ant.b_Metal3       ratio 233.68         at (386.870, 154.137) um
    FAIL    Ant.b_Metal3       ratio 251.13         at (408.290, 151.502) um
    FAIL    Ant.b_Metal4       ratio 249.45         at (682.130, 699.830) um
    antenna_strict: FAIL 28 failing, 36 standing within 1.1 times the limit, 31 rules, top cell fte_lane

The first two lie inside ``u_model.u_macro`` below its address pins, the
third inside ``g_spectrum[1].u_spectrum.u_macro``. The check gives the gate,
not the pin, so the net is not named. The repair after global routing
holds the wire outside the SRAM to 70% of the limit (``-ratio_margin
30``), with the SRAM's gate area from its LEF, but the wire inside the
macro counts too, so a net on which the driver joins only on Metal4 can
end over the limit.

The top of release 1.6 was not built again, so its nets are not listed
here. A top net into a lane input reaches gates inside the lane, whose gate
area the top's ``check_antennas`` does not have, and the top's diode beside
the lane pin counts only from the layer that joins it.

Fix
---

``flow/common/diodes.tcl`` runs at both levels before global routing. It
puts an ``sg13g2_antennanp`` beside each of these gates:

* every SRAM input pin, in release 1.7 in the first rows of the SRAM's
  halo under its pins, which is cleared for them and then closed again
  behind them (since commit 48ca3ec past the halo, below);
* every gate driven by an input port;
* at the top, every lane input pin (2 um above it) and every top gate that
  a lane output drives, as release 1.6 did.

A band of 2.4 um at an SRAM's pin edge stays blocked. The first build of
the step put a diode row 2 um under the trig table, and the lane's sign-off
run failed DRC on it::

    fail rule/NW.b1: 1 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (212.96, 1165.41) in fte_lane

A cell's NWell reaches 0.39 um past its row, and there the macro's NWell
is near its edge. With the band, the nearest diode row ends 3.78 to
5.96 um from an SRAM's pin edge in the lane.

The step adds 729 diodes in the lane (622 at SRAM pins, farthest 13.5 um
from its pin) and 1,625 at the top. In a trial of the step on the
lane, the repair after global routing added 42 diodes, against 81 on the
same database without the step; in the 1.7 build it added 76 in the lane
and 91 at the top.

Lane
----

On the lane of the 1.7 build (commit 54f755d) the strict check passes,
with one gate of ``u_model.u_macro`` at 201.89 from Metal2 up, within the
1.1 times the limit that may stand::

    stands  Ant.b_Metal2       ratio 201.89         at (760.240, 187.738) um
    antenna_strict: PASS 0 failing, 12 standing within 1.1 times the limit, 31 rules, top cell fte_lane

KLayout took 309 s on two threads (253 s on the 1.6 lane). After the
lane's second ECO round the flow's extraction reads setup +0.337 ns at
slow and hold +0.027 ns at fast, against +0.339 ns and +0.022 ns for the
1.6 lane built again.

Top
---

The strict check passes on the top's supply-tap GDS of the 1.7 build, with
the lanes' layout merged in. Two gates stand: the lane gate above, and one
top gate at 201.51 from Metal3 up::

    stands  Ant.b_Metal3       ratio 201.51         at (1942.965, 1426.020) um
    antenna_strict: PASS 0 failing, 22 standing within 1.1 times the limit, 31 rules, top cell fte_top

KLayout took 961 s on four threads. The same check on the top's detailed
routing, before the ECO rounds, gave the same 22 items. Global routing
reads setup -0.364 ns on estimates, detailed routing -0.427 ns, and the
first ECO round brings the top to +0.043 ns.

Keep-out
--------

The plan keeps a halo of at least 20 um on the pin side of each macro, and
the floorplan check on the final databases now fails on all seven SRAMs::

    keep_out       u_trig.u_macro 2.4 um on the south (pin) side                        FAIL
    keep_out       u_xform.g_memory[0].u_memory.u_macro 2.4 um on the south (pin) side  FAIL

The diodes stand in the halo's first rows, and only the 2.4 um band and
the rows behind the diodes are blocked. The check runs in CI on the lane's
global placement, where there are no diodes yet, so CI passes. This miss
stands in ``signoff/pending``.

Diodes past the halo (trial)
----------------------------

A trial lane put each SRAM pin diode in the first free row past the 20 um
halo, at the pin's x, and left the halo as the floorplan made it (a copy of
``flow/common/diodes.tcl`` with the clearing, the band and the second
blockage taken out). It ran from the 1.7 build's ``hold_capture.odb``
through both ECO rounds at four threads. Legalisation moved cells by up to
53.9 um around the diode rows. Against the 1.7 lane:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.7 lane (diodes in the halo)
     - trial (diodes past the halo)
   * - global route, setup at slow (estimates)
     - -0.541 ns
     - -0.121 ns
   * - diodes from the repair after global routing (both passes)
     - 76
     - 70 (64 and 6)
   * - second ECO round, setup at slow, hold at fast
     - +0.337 ns, +0.027 ns
     - +0.394 ns, +0.019 ns
   * - keep-out on the pin side
     - 2.4 um
     - 20.0 um at all four SRAMs
   * - strict antenna check
     - PASS, one gate standing at 201.89
     - PASS, none standing

The nearest cell to an SRAM pin edge is then 20.34 to 22.68 um away. The
flow takes this placement after release 1.7 (commit 48ca3ec), and the top
has not been laid out on it. Its diode step is the trial's,
less an unused helper. A build of that commit at eight threads, from the
same ``hold_capture.odb``, gives a lane ``final.odb`` byte-identical to the
trial's, and its sign-off run gives SIGNOFF PASS, 29 checks, with setup
+0.111 ns at slow (``capture``, on ``scan_en``) and hold +0.027 ns at fast.

Release 1.8
-----------

The release build of commit 5a4de25 (runs/release.rst) lays both levels
out with the diodes past the halo. The step adds 729 diodes in the lane and
1,625 at the top, as in 1.7; the repair after the top's global routing adds
65 (1.7: 91), and the lane's 70. The floorplan check on both final
databases, which now also counts the cells inside each keep-out, passes at
all seven SRAMs::

    keep_out       u_xform.g_memory[0].u_memory.u_macro 20.0 um on the south (pin) side PASS
    keep_out_cells u_xform.g_memory[0].u_memory.u_macro 0 cells in its keep-out         PASS
    blockage_cells 0 cells in 7 placement blockages                                     PASS

On release 1.7's final databases the same check fails on every SRAM, with
224 to 728 cells in a lane SRAM's keep-out and 392 to 810 at the top, the
first of them antenna diodes. Its count of cells in the hard placement
blockages passes there. On a copy of the 1.8 top's final database with one
buffer moved into the channel blockage between lanes 0 and 1 (x = 814.08
to 853.44 um), that count fails::

    blockage_cells 1 cells in 7 placement blockages, e.g. rebuffer13777                 FAIL

The strict check passes at both levels. The lane has no item standing
(KLayout 359 s on two threads). At the top, two gates at x = 2754.87 um
stand at 200.88 from Metal3 up, 10 items (KLayout 1,350 s on four
threads)::

    stands  Ant.b_Metal3       ratio 200.88         at (2754.870, 1567.580) um
    antenna_strict: PASS 0 failing, 10 standing within 1.1 times the limit, 31 rules, top cell fte_top
