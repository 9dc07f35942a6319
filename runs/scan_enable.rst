scan_en timed into capture (release 1.3)
========================================

Up to release 1.2 both SDCs held ``scan_en`` by case analysis in all four
modes. Its input delay was therefore inert, and neither sign-off nor flat
timing ever timed its paths to the scan enables of about 10,400 flops and to
the test enables of the SRAM clock gates. The only stage that freed it was
the top's repair after the tree, which read -0.727 ns on ``scan_en`` paths in
the run of 9d9ca88 (runs/fte_top_route.rst), and nothing measured it again.

What the tester does
--------------------

``scan_en`` moves only between shift and capture. The tester drives it with
its shift timing, up to 40% of the 40 ns shift period (16 ns) after the last
shift edge, and gives the launch pulse no sooner than three ``clk`` periods
(25 ns) after that edge. On the way back it raises ``scan_en`` within 16 ns
of the last capture edge, and the first unload shift edge comes no sooner
than 25 ns after that edge. Test access (Shift and capture) states this
settle time, and the integration notes (Port timing) say what is constrained
in each mode.

Constraints
-----------

In ``capture`` both SDCs leave ``scan_en`` free, give it a ``-max`` input
delay of 16 ns at the top and 20 ns at the lane (4 ns for the top's tree
ahead of the lane's port), and bound its paths by a multicycle of three
periods, with the hold check moved back to the edge that ``scan_en``
follows. The other modes hold it as before. Both levels' Liberty views are
now written with ``scan_en`` free, so the top's sign-off times it into the
lanes through their setup arcs (2.53 ns at slow in the release 1.3 lane view).
The scan bench asserts the settle time at every ``clk`` edge: no edge may
come within 9 ns (25 ns less the tester's 16 ns) of a change of
``scan_en``.

The flow's repair after the tree frees ``scan_en`` in the functional mode,
where it keeps the functional 3.333 ns budget and a single period. At the
top that left no time for the lanes' own ``scan_en`` trees: the lanes'
pins read -1.377 ns there, which no repair at the top can mend and which
held the repair's worst slack. The repair now leaves the lanes' ``scan_en``
checks out (``set_disable_timing`` from ``clk`` to ``scan_en`` on each lane
instance), and the functional worst slack after it went from -0.866 to
-0.673 ns on the same placement. The lanes' bound in capture is timed at
sign-off.

Checks seen to fail
-------------------

- The scan bench run with ``+scan_en_late`` (``scan_en`` lowered 5 ns ahead
  of the capture edge) prints ``FAULT scan_en moved 5.000 ns before a clk
  edge, under 9.0 ns`` and fails; the normal run passes. Both ran on the
  top's ``hold_capture.odb`` with the lane's final database of the first
  development build. The first version of the check never fired, because
  Verilator took ``always @(scan_en)`` for combinational logic; it now runs
  on both edges of ``scan_en``.
- Flat timing (``tests/flat_timing/faults.sh``) plants a settle time of two
  periods in a copy of the top's SDC and requires the capture session to
  fail on ``scan_en setup slack``. On the release 1.3 build it read
  -7.484 ns and was caught, with the four older faults.
- The first flat timing run of the release build failed its capture
  sessions on a timer warning that its own ``scan_en`` search raised
  (``clk`` and ``tck`` share no period); the script now holds that warning
  back around the search and fails instead if any ``scan_en`` path ends on
  another clock (runs/release.rst).

The settle time is not repaired anywhere, because nothing missed it: the
lane reads +0.161 ns and flat timing +0.849 ns.

Figures
-------

.. list-table:: ``scan_en`` in capture, setup at slow
   :header-rows: 1

   * - level, build
     - worst ``scan_en`` path
     - slack
   * - ``fte_lane``, first development build (same lane as release 1.3), ``signoff --only timing``
     - ``scan_en`` to ``u_fit.jacobian[11]`` SCE, seven buffers, 4.0 ns from the pin
     - +0.161 ns, the lane's worst setup slack in any mode
   * - ``fte_top``, first development build, ``hold_capture.odb`` on placement parasitics
     - ``scan_en`` to ``u_lane0/scan_en`` through the lane's setup arc
     - +2.620 ns
   * - both levels flat, release 1.3 build, ``tests/flat_timing`` (mended script)
     - ``scan_en`` to ``u_lane3/u_fit.jacobian[11]`` SCE, through the top's and the lane's trees; 10,454 endpoints, all on ``clk``
     - +0.849 ns (hold +0.792 ns)
   * - ``fte_lane``, release 1.3 build, sign-off
     - as in the first development build
     - +0.161 ns
