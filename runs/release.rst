Release build: make signoff from a clean checkout of commit cc8e976
====================================================================

The repository was cloned afresh at commit cc8e976 into an empty folder,
with ``build`` linked to an empty cache folder, and built by one command::

    make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It started at 05:07 on 15 cores, beside other runs. The
lane's sign-off ran beside the top's build. Both sign-off runs wrote their
figures to ``runs/signoff.csv`` (``--record``).

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF FAIL**, 28 checks
pass and one fails::

    FAIL  electrical   33 of 37 items passed, 376 s
        fail slew/func/slow_1p08V_125C: 2 pins over; worst _29039_/A 2.557 ns
        (at most 2.507), _29037_/Y 2.554 ns (at most 2.507)

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - last signed-off lane (flow of 9d9ca88)
   * - setup, hold
     - +0.381 ns, +0.041 ns
     - +0.706 ns, +0.048 ns
   * - die, utilization at floorplan
     - 1,043,764 um2, 52.3%
     - 1,022,338 um2, 53.4%
   * - cell area, routed
     - 286,525 um2
     - 282,907 um2
   * - power at full load
     - 35.6 mW
     - 35.3 mW
   * - IR drop, VDD and VSS
     - 0.066%, 0.038%
     - 0.05%
   * - mean clock arrival at slow
     - 1.678 ns
     - 1.666 ns

The two slews are one net: an ``sg13g2_a22oi_1`` in the datapath band
driving a gate 707 um away. The flow's extraction before the ECO did not
flag it, and the ECO's own edits left it over the limit, so the ECO's limit
pass never saw it. The top mends this kind of miss in a second ECO round on
a fresh extraction; the lane has no such round yet.

``signoff run --release`` on the lane database: **SIGNOFF FAIL** on the same
two slews and on mutants, which at a release count the design's own bench
alone (the top's bench at ``u_lane0``): 83.3% against 85% and 65% in control
against 70%. The faulty-memory runs were in the lane bench's extra runs,
which do not count there. They are now in the design's own bench list too
(commit after cc8e976), and ``signoff run --only bench,mutants`` on the lane
then read 90.0% and 70.0% by the design's own bench alone.

Top
---

The top's part of the build had reached its second ECO round when this
record was written: after the first ECO the flow's extraction read setup
-0.482 ns at slow and hold -0.018 ns at fast. Its sign-off and the own
checks follow in this record once they finish. The development build of
the same flow gives the top's figures meanwhile (runs/closure.rst).

Own checks
----------

On the development build's final netlists: scan shift, load, capture and
unload through all 16 chains pass, with the simulation checked against the
test access map; March C- passes on all 19 memories (MBIST_STATUS
0xD555555555); the four-state check and the floorplan check (lane 52.3%,
top 54.0%) pass; flat timing fails (skew 0.606 ns, setup -0.435 ns at slow).
