Release build of commit 914d470 (release 1.5)
=============================================

Release 1.5 changes the peak search's divider (commit 74f7dcb, plan, RTL
freeze) and adds a step to the ECO that sizes down the clock taps of lanes
reached early (commit 914d470). runs/fte_top_divider15.rst gives the
development build that led to both.

The repository was cloned afresh at commit 8fa5c04 into an empty folder,
with ``build`` linked to an empty cache folder, and built by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

The make started at 01:43:11. The checkout moved twice while the top was in
detailed routing:

* to d8836aa at 04:04:08, which empties ``signoff/pending``;
* to 914d470 at 04:13:30, which changes ``flow/common/eco.tcl`` alone.

The top's stages from the ECO on therefore ran on 914d470. The lane's ECO
rounds had run on 8fa5c04's script. The new step does nothing at the lane,
which has no lane instances, and a rerun of the lane's first round on
914d470's script gave a byte-identical database. The make ended with exit
status 2 at 05:48:43 (the log's last write): the top's floorplan check failed inside ``make
own-final``, which stopped it before flat timing. ``make flat-timing`` then
ran on the same build.

* The lane's databases after both ECO rounds are byte-identical to
  releases 1.3 and 1.4.
* The top's databases up to ``hold_capture.odb``, and its ``droute.odb``,
  are byte-identical to those of the development build of 8fa5c04.
  ``groute.odb`` differs in its bytes, with an identical log, as it did
  between releases 1.3 and 1.4.

Both sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``). No ``--release`` run was made on this build.

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29
checks, with the figures of releases 1.3 and 1.4 (setup +0.161 ns at slow
in capture on ``scan_en``, hold +0.027 ns, 36.1 mW). Its bench runs the top's
testbench with the new divider.

Top with supply taps
--------------------

``signoff run signoff/fte_top_taps.toml --record`` on the ECO's database:
**SIGNOFF PASS**, 31 checks::

    PASS  frozen       16 of 16 items passed, 291 s
    PASS  slack        84 of 84 items passed, 458 s
    PASS  lvs          12 of 12 items passed, 2080 s
    PASS  drc          3 of 3 items passed, 2937 s
    PASS  ir           2 of 2 items passed, 2954 s
    PASS  gatesim      24 of 24 items passed, 2988 s
    PASS  mutants      2 of 2 items passed, 3426 s
    SIGNOFF PASS fte_top_taps: 31 passed; not applicable: rebuilt, faults, record

Setup is +0.005 ns at slow, on ``u_xform.unit_sum[68]`` (1.4: -0.171 ns on
22 endpoints of the divider). Hold is +0.022 ns at fast, on
``u_xform.g_memory[1]`` A_DIN[21], and +0.043 ns at slow (1.4: +0.028 and
+0.034 ns).

Other figures:

* power 199.9 mW at full load;
* static drop 0.941% (VDD) and 0.837% (VSS), against the top's 1%;
* cell area 653,327 um2;
* cells added, removed and moved: 0, against the ECO's start;
* DRC with the kit's main and extra rules (862) clean;
* coverage 99.5% of lines and 99.3% of branches;
* mutants 96.7% and 80.0% in control.

Combined static drop at 1.25 times full load (``scripts/ir_combined.py``
on both runs), against a limit of 2%:

* VDD: 0.941% + 0.066% = 1.258%;
* VSS: 0.837% + 0.039% = 1.094%.

The ECO's rounds, extracted by the flow at slow:

* First round: +0.002 ns, hold +0.053 ns at slow and +0.011 ns at fast. It
  took the clock taps of lanes 0 and 1 to ``buf_8``, mended 21 drivers and
  8 nets over a slew or capacitance limit, moved 11 buffers next to their
  drivers, buffered five weak drivers, added seven hold buffers and sized up
  eight cells in setup repair.
* Second round: +0.004 ns, hold +0.054 ns at slow and +0.022 ns at fast. It
  sized up one driver and buffered one net over their limits, with no
  endpoint violating.

The divider's worst endpoint is ``u_peak.remainder[30]``, at +0.16 ns in
the flow's extraction (release 1.4: -0.184 ns at ``remainder[19]``).

Own checks
----------

``make own-final`` in the same build:

* Scan passes through all 16 chains (top 1,074, 1,073, 1,073 and 1,073
  flops with 16 lockup latches, lane 515 each). The simulation agrees with
  the map regenerated from these netlists, which ``doc/test_access_tables.rst``
  now holds.
* March C- passes on all 19 memories (``MBIST_STATUS`` 0xD555555555).
* The four-state reset check and the lane's floorplan check pass.
* The top's floorplan check fails on utilization alone::

    utilization    54.5% of 1471954 um2 (target 54% within 0.5 points)                  FAIL

  The cells and SRAMs take 802,358 um2 of the top's own area of
  1,471,954 um2, that is 54.51% (release 1.4: 793,491 um2, 53.91%). The
  outline is that of the frozen netlist, and the divider's change added
  about 8,900 um2.

``make flat-timing`` afterwards, on the same build, passes:

.. list-table:: Flat timing, release 1.5 build
   :header-rows: 1

   * - mode
     - setup at slow
     - setup at fast
     - hold
     - ``scan_en`` setup, hold (capture, slow)
   * - func, bist
     - +0.004 ns
     - +1.850 ns
     - +0.054 ns slow, +0.022 ns fast
     -
   * - capture
     - +0.004 ns
     - +1.850 ns
     - +0.054 ns slow, +0.022 ns fast
     - +0.775 ns, +0.684 ns
   * - shift
     - +3.983 ns
     - +4.460 ns
     - +0.054 ns slow, +0.022 ns fast
     -

Skew is 0.581 ns at slow and 0.213 ns at fast, against the limit of
0.6 ns. Insertion is 3.054 ns at slow.

``make rebuffer-chains`` on the same build finds no chained rebuffer in
either level's global-route or final database (top 518 rebuffers, lane
261). The top's global route took out 82 behind the first of their chains.
``make views`` wrote all 26 hand-off views into ``build/views`` without
error. ``tests/flat_timing/faults.sh`` catches all five of its planted
faults on this build's files::

    caught: missing_file (FAIL: missing inputs)
    caught: spef_nets (func slow_1p08V_125C: 5 nets without parasitics)
    caught: clock_delay (func slow_1p08V_125C: clk skew 2.102 ns in u_lane0, limit 0.6)
    caught: sdc_warning (func slow_1p08V_125C: sdc: 2 message lines)
    caught: scan_enable_settle (capture slow_1p08V_125C: scan_en setup slack -7.558 ns)

Release build of commit eda1a83 (release 1.4)
=============================================

Release 1.4 changes only the ECO on the routed database
(``flow/common/eco.tcl``; runs/fte_top_eco14.rst). The RTL, the
constraints and every stage before the ECO are those of release 1.3.

The repository was cloned afresh at commit 9cf6e7f into an empty folder,
with ``build`` linked to an empty cache folder, and built by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

The build did not run in one piece:

* The first make started at 20:51:20. It was stopped at 21:40:23 (SIGTERM,
  exit 143) while the top was in global route. Its sub-make for the top's
  stages went on through detailed routing, which ended at 22:48:54.
* The checkout was moved to 0e0848b at 22:21:32, and to 814860d at
  22:58:05. Each move changed ``flow/common/eco.tcl`` alone. The sub-make's
  first ECO round, on 0e0848b's script, was stopped at 22:58.
* A second make, on 814860d, redid the lane's ECO rounds. It was stopped
  during the top's first ECO round.
* The checkout was moved to eda1a83, again a change of
  ``flow/common/eco.tcl`` alone. A third ``make signoff THREADS=8
  SIGNOFF_ARGS=--record`` started at 23:10:40. It redid every stage whose
  inputs' content had changed: both of the lane's ECO rounds and its
  fast-corner view, the top's two ECO rounds, the supply-tap ECO, both
  sign-off runs and the own checks. It ended at 00:27:12 with exit status
  2: the top's sign-off run gives SIGNOFF OPEN, and flat timing fails.

Everything before the ECO was thus built from the clean checkout, and its
inputs are the same at eda1a83:

* The lane's databases after both ECO rounds are byte-identical to release
  1.3's: the lane's ECO has no setup violation and no pin swap to act on.
* The top's databases from the floorplan up to ``hold_capture.odb``, and
  its ``droute.odb``, are byte-identical to release 1.3's.
* ``groute.odb`` differs in its bytes. Its log and slack figures match
  release 1.3's line for line.

Both sign-off runs wrote their figures to ``runs/signoff.csv``
(``--record``). No ``--release`` run was made on this build.

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29
checks. The figures are release 1.3's:

* setup +0.161 ns at slow, in capture on ``scan_en``;
* hold +0.027 ns;
* power 36.1 mW.

Top with supply taps
--------------------

``signoff run signoff/fte_top_taps.toml --record`` on the ECO's database:
**SIGNOFF OPEN**. 30 checks pass, and slack fails on the row that
``signoff/pending`` holds::

    PASS  frozen       16 of 16 items passed, 234 s
    OPEN  slack        81 of 84 items passed, 811 s
            fail setup/func/slow_1p08V_125C: -0.17127 ns (at least 0), u_peak.remainder[1]$_DFFE_PN0P_/Q to u_peak.remainder[19]$_DFFE_PN0P_/D; 22 of 9510 endpoints miss, by 1.505 ns in all
    PASS  lvs          12 of 12 items passed, 1187 s
    PASS  ir           2 of 2 items passed, 2084 s
    PASS  drc          3 of 3 items passed, 2260 s
    PASS  mutants      2 of 2 items passed, 2605 s
    SIGNOFF OPEN fte_top_taps (not signed off): 30 passed; open: slack; not applicable: rebuilt, faults, record

The pending row still described release 1.3's miss when the run read it.
It was rewritten after the run.

Setup misses by 0.171 ns at slow in ``func``, ``capture`` and ``bist``, on
22 endpoints, 1.505 ns in all (1.3: -0.641 ns on 31 endpoints, 3.701 ns).
All 22 are in the peak search's divider.

Hold is +0.028 ns at fast, on ``u_xform.unit_parts[100]`` into the second
transform memory, and +0.034 ns at slow (1.3: +0.007 ns at slow).

Other figures:

* power 200.4 mW at full load;
* static drop 0.941% (VDD) and 0.837% (VSS), against the top's 1%;
* cell area 648,252 um2;
* cells added, removed and moved: 0, against the ECO's start;
* DRC with the kit's main and extra rules (862) clean;
* coverage 99.5% of lines and 99.3% of branches;
* mutants 96.7% and 80.0% in control.

Combined static drop at 1.25 times full load (``scripts/ir_combined.py``
on both runs), against a limit of 2%:

* VDD: 0.941% + 0.066% = 1.259%;
* VSS: 0.837% + 0.039% = 1.094%.

The ECO's rounds, extracted by the flow at slow:

* First round: -0.184 ns, hold +0.043 ns. It buffered the ``nor2b_2`` and a
  ``nor2_2`` at their drivers, added 26 hold buffers and resized 3 cells.
* Second round: -0.184 ns, hold +0.042 ns. Its setup repair resized one
  cell, which did not change the worst path.

Against release 1.3 (-0.838 and -0.652 ns), the transform's multiplier
paths now meet. The miss is in the peak search's divider, from
``u_peak.remainder[1]`` through the 37-bit subtraction and its sign to the
select of ``remainder[19]``. At detailed route that path read -0.167 ns.

Own checks
----------

``make own-final`` in the same build:

* Scan passes through all 16 chains (top 1,064, 1,064, 1,064 and 1,063
  flops with 16 lockup latches, lane 515 each). The simulation agrees with
  the map regenerated from these netlists; ``doc/test_access_tables.rst``
  differs from 1.3's only in its header.
* March C- passes on all 19 memories (``MBIST_STATUS`` 0xD555555555).
* The four-state reset check and the floorplan check of both levels pass.
* Flat timing fails on the top's setup miss alone:

.. list-table:: Flat timing, release 1.4 build
   :header-rows: 1

   * - mode
     - setup at slow
     - setup at fast
     - hold
     - ``scan_en`` setup, hold (capture, slow)
   * - func, bist
     - -0.184 ns (25 endpoints)
     - +1.902 ns
     - +0.042 ns slow, +0.028 ns fast
     -
   * - capture
     - -0.184 ns (25 endpoints)
     - +1.901 ns
     - +0.042 ns slow, +0.028 ns fast
     - +0.851 ns, +0.795 ns
   * - shift
     - +3.842 ns
     - +4.415 ns
     - +0.042 ns slow, +0.028 ns fast
     -

Skew is 0.528 ns at slow and 0.193 ns at fast, against the limit of
0.6 ns. Insertion is 3.023 ns at slow. ``tests/flat_timing/faults.sh`` was
not run on this build.

Release build of commit 6bc7e42 (release 1.3)
=============================================

The repository was cloned afresh at commit 6bc7e42 into an empty folder,
with ``build`` linked to an empty cache folder, and built once by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It started at 15:26:36 and ran without a restart or a change of checkout,
beside a development build of the same code that ran about 35 minutes
ahead of it. The lane's sign-off ran beside the top's build, the top
reached its supply-tap database at about 18:25, and the make ended at
19:10:33 with exit status 2: the top's sign-off run fails, and so does the
own checks' flat timing. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``). No ``--release`` run was made on this
build.

The lane's databases and timing views are byte-identical to those of the
first development build, whose lane was built on the flow of commit
5a90278: the top's new flow steps do not touch the lane. The top's
databases from the floorplan up to ``hold_capture.odb`` are byte-identical
to the development build's (runs/fte_top_route13.rst).

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29
checks. Setup +0.161 ns at slow, in capture, on ``scan_en`` into
``u_fit.jacobian[11]`` through the lane's ``scan_en`` tree, and +0.338 ns
in the other modes (1.2: +0.338 ns, with ``scan_en`` untimed); hold
+0.027 ns at fast. Power 36.1 mW at full load, static drop 0.066%, coverage
97.7% of lines and 96.2% of branches by the design's own bench alone,
mutants 93.3% and 90.0% in control.

Top with supply taps
--------------------

``signoff run signoff/fte_top_taps.toml --record`` on the ECO's database:
**SIGNOFF FAIL**, 30 of 31 checks pass, and slack fails::

    PASS  frozen       16 of 16 items passed, 304 s
    FAIL  slack        81 of 84 items passed, 968 s
            fail setup/func/slow_1p08V_125C: -0.64054 ns (at least 0), u_xform.g_unit[1].first[16]$_DFF_PN0_/Q to u_xform.g_unit[1].product_high_re[24]$_DFF_PN0_/D; 31 of 9510 endpoints miss, by 3.701 ns in all
    PASS  lvs          12 of 12 items passed, 1359 s
    PASS  ir           2 of 2 items passed, 1911 s
    PASS  drc          3 of 3 items passed, 2704 s
    PASS  mutants      2 of 2 items passed, 2825 s
    SIGNOFF FAIL fte_top_taps (not signed off): 30 passed; failed: slack; not applicable: rebuilt, faults, record

Setup misses by 0.641 ns at slow in ``func``, ``capture`` and ``bist``, on
31 endpoints into ``u_xform.g_unit[1].product_high_re``. The path is about
30 cells through one 17 x 17 multiply, and its last gate, a ``nor2b_2``,
drives 148 fF to the flop in 0.82 ns (runs/fte_top_route13.rst). Hold is
+0.007 ns at slow, on ``u_xform.unit_parts[80]`` into the second transform
memory. Power 200.4 mW at full load (1.2: 199.4 mW), static drop 0.941%
(VDD) and 0.837% (VSS) against the top's 1%, cell area 648,233 um2 (1.2:
638,066), cells added, removed and moved 0 against the ECO's start, DRC with
the kit's main and extra rules clean, coverage 99.5% of lines and 99.3% of
branches, mutants 96.7% and 80.0% in control. Combined static drop at 1.25
times full load (``scripts/ir_combined.py`` on both runs): VDD 0.941% +
0.066%, 1.259%; VSS 0.837% + 0.039%, 1.094%; limit 2%.

The miss is listed in ``signoff/pending``, added after this run.

The top's second-round database and its supply-tap database are
byte-identical to those of the development build, whose sign-off run read
the same setup miss (-0.64054 ns, 31 endpoints).

Own checks
----------

``make own-final`` in the same build: scan through all 16 chains passes
(top 1,064, 1,064, 1,064 and 1,063 flops with 16 lockup latches, lane 515
each), and the simulation agrees with the map regenerated from these
netlists (now ``doc/test_access_tables.rst``); March C- passes on all 19
memories (``MBIST_STATUS`` 0xD555555555); the four-state reset check and
the floorplan check of both levels pass (utilization 52.3% and 53.9%,
supply pins 5 of 5 a rail at north and south).

Flat timing fails. Its capture sessions printed the timer's warning that
``clk`` and ``tck`` share no period, twice each, which the script of
6bc7e42 counted as problems; the warning came from its own search from
``scan_en``. The script was mended (it now holds that warning back around
the search and requires every ``scan_en`` path to end on ``clk``) and run
again on the same final files (into
``build/flat_release13``). It fails on the top's setup miss alone:

.. list-table:: Flat timing, release 1.3 build, mended script
   :header-rows: 1

   * - mode
     - setup at slow
     - setup at fast
     - hold
     - ``scan_en`` setup, hold (capture, slow)
   * - func, bist
     - -0.652 ns (32 endpoints)
     - +1.902 ns
     - +0.015 ns
     -
   * - capture
     - -0.652 ns (32 endpoints)
     - +1.902 ns
     - +0.015 ns
     - +0.849 ns, +0.792 ns over 10,454 endpoints
   * - shift
     - +3.842 ns
     - +4.415 ns
     - +0.015 ns
     -

Skew is 0.529 ns at slow and 0.193 ns at fast, insertion 3.024 ns at slow.
``tests/flat_timing/faults.sh`` on the same files caught all five planted
faults, the settle time of two periods among them (``scan_en setup slack
-7.484 ns``).

Release build of commit 58ca595 (release 1.2)
=============================================

The repository was cloned afresh at commit 58ca595 into an empty folder,
with ``build`` linked to an empty cache folder, and built once by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It started at 04:35:03 and ran without a restart or a change of checkout.
The lane reached its final database at 04:56, the top its second ECO round
at 06:08 and the supply-tap ECO its database at 06:09. The make ended at
06:50:25, after 8,122 s (2 h 15 min) on 15 cores beside other runs, with
exit status 0: both sign-off runs give SIGNOFF PASS and every own check
passed. Both runs wrote their figures to ``runs/signoff.csv``
(``--record``). Then ``signoff run --release`` ran on each level in the
same checkout and build, each into a folder of its own (``--out
build/signoff_release/NAME``).

The lane's databases are byte-identical to those of release 1.1
(``build/fte_lane_eco/final.odb``): the lane has no rebuffer chain, so the
new step at global route takes nothing out there, and its timing views are
byte-identical too. The top's databases from the floorplan up to
``hold_capture.odb`` are byte-identical to 1.1's, and from global route on
they differ by the chain removal. The top's second-round database is
byte-identical to that of the development build of the same commit
(runs/closure.rst).

Both runs read the kit's own cell Liberty (``sg13g2_stdcell`` revision
0.1.4) and the kit's SRAM views through ``signoff/kit_views.toml``; up to
release 1.1 they read the flow platform's copies (revision 0.1.3).

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29
checks. Setup +0.338 ns at slow and hold +0.027 ns at fast (1.1 on the
older views: +0.382 and +0.042 ns), power 36.1 mW at full load (35.6 mW),
static drop 0.066%, coverage 100% of lines and branches, mutants 93.3% and
90.0% in control. ``signoff run signoff/fte_lane.toml --release`` on the same
build, in a folder of its own: **SIGNOFF PASS**, 30 checks.

Top with supply taps
--------------------

``signoff run signoff/fte_top_taps.toml --record`` on the ECO's database:
**SIGNOFF PASS**, 31 checks, in about 41 minutes::

    PASS  frozen       16 of 16 items passed, 206 s
    PASS  slack        84 of 84 items passed, 770 s
    PASS  ir           2 of 2 items passed, 1373 s
    PASS  mutants      2 of 2 items passed, 2414 s
    PASS  drc          3 of 3 items passed, 2445 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fte_top_taps: 31 passed; not applicable: rebuilt, faults, record

Setup +0.033 ns at slow (func, capture and bist), on
``u_xform.last_pass_rank[0]`` to ``u_xform.g_unit[2].operand[29]``; hold
+0.025 ns at fast, on ``u_xform.unit_parts[113]`` into the second transform
memory. On the same views the 1.1 top read setup -0.030 ns (the chain path
into ``u_xform.split_e[22]``, 1 of 9,508 endpoints) and hold +0.025 ns
(``signoff run --only timing`` on the release 1.1 databases).
Power 199.4 mW at full load (1.1: 196.7 mW), static IR drop 0.941% (VDD)
and 0.837% (VSS) against the top's 1%, cell area 638,066 um2 (1.1:
638,600), cells added, removed and moved 0 against the ECO's start, every
layer up to TopVia2 unchanged and two nets rerouted, DRC with the kit's main and extra
rules clean (862 rules), coverage 99.5% of lines and 99.3% of branches,
mutants 96.7% (29 of 30) and 80.0% in control (16 of 20). Combined static
drop at 1.25 times full load (``scripts/ir_combined.py`` on both runs):
VDD 0.941% + 0.066%, 1.258%; VSS 0.837% + 0.039%, 1.094%; limit 2%.

``signoff run signoff/fte_top_taps.toml --release`` on the same build, in a
folder of its own, from 06:56 to 07:17: **SIGNOFF PASS**, 32 checks (the
record check among them)::

    PASS  ir           2 of 2 items passed, 1003 s
    PASS  drc          3 of 3 items passed, 1120 s
    PASS  mutants      2 of 2 items passed, 1232 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fte_top_taps: 32 passed; not applicable: rebuilt, faults

Its DRC ran the kit's main rules (590 KLayout rules) and found nothing.
A release run leaves the extra rules out above 10,000 cells; the first run
above ran them with the main rules (862 in all) on the same GDS.

Own checks
----------

``make own-final``, part of ``make signoff``, on the ECO's final netlist and
database and the lane's (``build/fte_top_taps``, ``build/fte_lane_eco``),
passed every check:

- scan: 16 chains, 10,434 flops and 16 lockup latches, every chain
  shifted, loaded, captured and unloaded through the top ports, and the
  simulation agrees with the test access tables;
- memory BIST: March C- through the TAP passes on all 19 memories,
  ``MBIST_STATUS`` 0xD555555555;
- four-state reset check: pass (and 5 failures without reset, as it must);
- floorplan: lane 52.3% and top 53.8%, ``supply_pins`` five a rail on each
  of the north and south edges;
- flat timing on the kit's views (every view file read is under the kit's
  ``libs.ref``), every mode at slow and fast::

    mode     corner           setup_ns  hold_ns  insertion_ns  skew_ns  result
    func     slow_1p08V_125C  0.026     0.169    2.961         0.415    pass
    func     fast_1p32V_m40C  1.816     0.025    1.250         0.156    pass
    shift    slow_1p08V_125C  3.964     0.169    2.961         0.415    pass
    shift    fast_1p32V_m40C  4.452     0.025    1.250         0.156    pass
    capture  slow_1p08V_125C  0.026     0.169    2.961         0.415    pass
    capture  fast_1p32V_m40C  1.815     0.025    1.250         0.156    pass
    bist     slow_1p08V_125C  0.026     0.169    2.961         0.415    pass
    bist     fast_1p32V_m40C  1.816     0.025    1.250         0.156    pass

``make rebuffer-chains`` on this build::

    rebuffer_chains: build/fte_lane/groute.odb: 261 rebuffers, 0 of them in 0 chains, longest 0
    rebuffer_chains: build/fte_top/groute.odb: 655 rebuffers, 0 of them in 0 chains, longest 0
    rebuffer_chains: build/fte_lane_eco/final.odb: 261 rebuffers, 0 of them in 0 chains, longest 0
    rebuffer_chains: build/fte_top_taps/final.odb: 655 rebuffers, 0 of them in 0 chains, longest 0

On the release 1.1 build the top's held 89 in 8 chains (longest 26) at
global route and in its final database, one of them on a path of
-0.038 ns at slow on the kit's views, and the same target fails there.

``make views`` on this build wrote all 26 hand-off views with every check
passing; the top's LEF has ten TopMetal2 shapes a rail, all at the die
edge, at the same positions as in release 1.1.

What this build did not check: metal density and fill, gate simulation in
CI, and the four-state check on the final netlist (it simulates the RTL).
These are the README's Open items. The lanes are black boxes in the top's
DRC; the lane's ``--record`` run ran the kit's main and extra rules on its
GDS (862 rules, clean), and both ``--release`` runs the main rules only.

Release build of commit 7e999a2 (release 1.1)
=============================================

The repository was cloned afresh at commit bc0d124 into an empty folder,
with ``build`` linked to an empty cache folder, and built once by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It started at 00:26:34 and ran without a restart. The lane reached its
final database at 00:50, the 1.0 top its second ECO round at 01:55 and the
supply-tap ECO its database at 01:57. The checkout was moved on twice while
it ran, by fast-forward, and no stage that had run was run again:

- At 01:14, during the 1.0 top's routing, to commit e005ac5, which changes
  only the supply-tap ECO script (each piece of a cut strap fed from its
  middle, runs/supply_taps.rst). The ECO stage ran at 01:57 from that
  commit. No earlier stage reads the script.
- At 02:02, after the make had ended its own checks, to commit 7e999a2. In
  commits up to e005ac5 the own checks' scan and BIST simulations named no
  top database (``FINAL_SIMS`` was set before the ECO's rules were read), so
  ``make signoff`` stopped its own checks at the first step with "no netlist
  or database for fte_top". ``make -k own-final`` on the same build, from
  7e999a2, then ran every own check.

The 1.0 databases of this build are byte-identical to those of the release
1.0 build below (``build/fte_lane_eco/final.odb`` and
``build/fte_top_eco/final.odb``), and the ECO's database to that of the
development runs in runs/supply_taps.rst.

The make ended at 02:44:47, after 8,293 s (2 h 18 min) on 15 cores beside
other runs, with exit status 2: both sign-off runs give SIGNOFF PASS, and
the own checks had stopped as above. Both runs wrote their figures to
``runs/signoff.csv`` (``--record``). Then ``signoff run --release`` ran on
each level in the same checkout and build, each into a folder of its own
(``--out build/signoff_release/NAME``). The base top's own sign-off run is
no longer part of ``make signoff``: the ECO's run covers the top that is
handed off, and the 1.0 top is the database of release 1.0 below.

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29 checks,
with the figures of release 1.0 (setup +0.382 ns, hold +0.042 ns, 35.6 mW).
``signoff run signoff/fte_lane.toml --release`` on the same build, in a
folder of its own: **SIGNOFF PASS**, 30 checks.

Top with supply taps
--------------------

``signoff run signoff/fte_top_taps.toml --record`` on the ECO's database:
**SIGNOFF PASS**, 31 checks, in about 47 minutes::

    PASS  frozen       16 of 16 items passed, 273 s
    PASS  slack        84 of 84 items passed, 920 s
    PASS  ir           2 of 2 items passed, 1711 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  mutants      2 of 2 items passed, 2769 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS fte_top_taps: 31 passed; not applicable: rebuilt, faults, record

Setup +0.145 ns at slow (func, capture and bist), hold +0.042 ns at fast,
power 196.7 mW at full load, static IR drop 0.928% (VDD) and 0.825% (VSS),
cell area 638,600 um2, cells added, removed and moved 0, DRC with the
kit's main and extra rules clean (862 rules), coverage 99.5% of lines and
99.3% of branches, mutants 96.7% (29 of 30) and 80.0% in control (16 of
20). Combined static drop at 1.25 times full load
(``scripts/ir_combined.py`` on both runs): VDD 0.928% + 0.065%, 1.241%;
VSS 0.825% + 0.038%, 1.079%; limit 2%.

``signoff run signoff/fte_top_taps.toml --release`` on the same build, in a
folder of its own, started beside the first run's last checks with four
tools at a time (02:29 to 03:02): **SIGNOFF PASS**, 32 checks (the record
check among them)::

    PASS  drc          3 of 3 items passed, 1638 s
    PASS  mutants      2 of 2 items passed, 1987 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fte_top_taps: 32 passed; not applicable: rebuilt, faults

Its DRC ran the kit's main rules (590 KLayout rules) and found nothing.
A release run leaves the extra rules out above 10,000 cells; the first run
above ran them with the main rules (862 in all) on the same GDS.

Own checks
----------

``make -k own-final`` from 7e999a2 on this build, on the ECO's final netlist
and database and the lane's (``build/fte_top_taps``, ``build/fte_lane_eco``),
passed every check:

- scan: 16 chains (lane 515/515/515, top 1,064/1,064/1,063/1,063 with 16
  lockup latches), every chain shifted, loaded, captured and unloaded
  through the top ports, and the simulation agrees with the test access
  tables;
- memory BIST: March C- through the TAP passes on all 19 memories,
  ``MBIST_STATUS`` 0xD555555555;
- four-state reset check: pass;
- floorplan: lane 52.3% and top 53.8%, ``supply_pins`` five a rail on each
  of the north and south edges;
- flat timing (the sign-off's cell views), every mode at slow and fast::

    mode     corner           setup_ns  hold_ns  insertion_ns  skew_ns  result
    func     slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    func     fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass
    shift    slow_1p08V_125C  3.968     0.158    2.931         0.410    pass
    shift    fast_1p32V_m40C  4.454     0.041    1.232         0.155    pass
    capture  slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    capture  fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass
    bist     slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    bist     fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass

Flat timing on the kit's cell views (``CELL_VIEWS=kit``, functional mode at
slow) on this build reads setup -0.038 ns on one endpoint, as on the 1.0
development build (Open items in the README). ``make views`` on this build
wrote all 26 hand-off views with every check passing; the top's LEF has ten
TopMetal2 shapes a rail, all at the die edge.

Release build: make signoff from a clean checkout of commit 0eab5a5 (release 1.0)
=================================================================================

The repository was cloned afresh at commit 0eab5a5 into an empty folder,
with ``build`` linked to an empty cache folder, and built once by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It ran once, without a restart, from 16:13:54 to 18:31 (about 8,240 s,
2 h 17 min) on 15 cores beside other runs, and ended with exit status 0:
both sign-off runs give SIGNOFF PASS and every own check passes. Both runs
wrote their figures to ``runs/signoff.csv`` (``--record``). Then
``signoff run --release`` ran on each level in the same checkout and build,
each into a folder of its own (``--out build/signoff_release/NAME``), since
the sign-off command refuses ``--release`` with ``--record``; both give
SIGNOFF PASS. ``make views`` on the same build wrote all 26 hand-off views
with every check passing. This build is release 1.0.

What changed from the build of cd0056b below: the ECO moves a buffer that
stands at the far end of a long wire from a weaker driver next to it, on
setup-violating paths, and flat timing reads the sign-off's cell views
(runs/closure.rst, Top setup and the flat gap after cd0056b). The lane's
databases came out byte-identical to those of cd0056b.

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF PASS**, 29 checks.
Setup +0.382 ns at slow, hold +0.042 ns at fast, power 35.6 mW, static IR
drop 0.065%, cell area 286,608 um2, 0 DRC and router violations.

``signoff run signoff/fte_lane.toml --release`` on the same build, in a
folder of its own: **SIGNOFF PASS**, 30 checks (the record check among
them)::

    PASS  mutants      2 of 2 items passed, 799 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS fte_lane: 30 passed; not applicable: frozen, rebuilt, levels, faults

At a release only the design's own bench counts: coverage 97.7% of lines
and 96.2% of branches, mutants 90.0% (27 of 30) and 70.0% in control (14
of 20).

Top
---

``signoff run signoff/fte_top.toml --record``: **SIGNOFF PASS**, 30 checks::

    PASS  slack        84 of 84 items passed, 1036 s
    PASS  drc          3 of 3 items passed, 1675 s
    PASS  mutants      2 of 2 items passed, 2136 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS fte_top: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +0.145 ns at slow (func, capture and bist), hold +0.042 ns at fast,
power 196.7 mW at full load, static IR drop 0.834% (VDD) and 0.804% (VSS),
cell area 638,600 um2, 0 DRC and router violations, coverage 99.5% of
lines and 99.3% of branches, mutants 96.7% (29 of 30) and 80.0% in
control (16 of 20).

``signoff run signoff/fte_top.toml --release``: **SIGNOFF PASS**, 31 checks
(the record check among them), with the same figures.

The top's first ECO round moved one buffer (``place6229``, next to its
driver ``_59805_``); the flow's own extraction ends the second round at
-0.038 ns at slow on the kit's cell views (``u_xform.read_memory_delay[1]``
to ``u_xform.split_e[22]``), which the sign-off's views meet.

Own checks
----------

``make own-final`` (part of ``make signoff``), on the final netlists and
databases:

- scan: 16 chains (lane 515/515/515, top 1,064/1,064/1,063/1,063), every
  chain shifted, loaded, captured and unloaded through the top ports, and
  the simulation agrees with the test access tables;
- memory BIST: March C- through the TAP passes on all 19 memories,
  ``MBIST_STATUS`` 0xD555555555;
- four-state reset check: pass;
- floorplan: lane 52.3% and top 53.8% against 52% and 54% within half a
  point, chains and scan flop types as above;
- flat timing (the sign-off's cell views), every mode at slow and fast::

    mode     corner           setup_ns  hold_ns  insertion_ns  skew_ns  result
    func     slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    func     fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass
    shift    slow_1p08V_125C  3.969     0.158    2.931         0.410    pass
    shift    fast_1p32V_m40C  4.454     0.041    1.232         0.155    pass
    capture  slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    capture  fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass
    bist     slow_1p08V_125C  0.138     0.158    2.931         0.410    pass
    bist     fast_1p32V_m40C  1.848     0.041    1.232         0.155    pass

Combined static IR drop at 1.25 times full load (``scripts/ir_combined.py``
on both runs): VDD 0.834% + 0.065%, 1.124%; VSS 0.804% + 0.038%, 1.052%;
limit 2%.

Not run on this build: flat timing on the kit's cell views
(``CELL_VIEWS=kit``), which on the development build of the same top read
-0.038 ns on one endpoint (runs/closure.rst), and the kit's extra DRC
rules at the top (left out above 10,000 cells). (The lane's ``--record``
run of this build ran them on the lane: 862 rules, clean.)

Earlier build of cd0056b
========================

The repository was cloned afresh at commit cd0056b into an empty folder,
with ``build`` linked to an empty cache folder, and built by::

    make signoff THREADS=8 SIGNOFF_ARGS=--record

It was started three times in the same checkout and build folder: once with
``SIGNOFF_ARGS="--release --record"``, which the sign-off command refuses
("CI and releases compare figures with the record"), and once more before
that, stopped in the lane's global routing to remove stale pending rows
(which made the commit cd0056b). Stages whose inputs were unchanged were not
run again. From the first start to the end it took 7,445 s (2 h 4 min), the
last invocation 1 h 24 min, on 15 cores beside other runs. It ended with
exit status 2, because the top's sign-off and flat timing failed. Both
sign-off runs wrote their figures to ``runs/signoff.csv`` (``--record``).

What changed from the build of cc8e976 below: the lane's second ECO round on
a fresh extraction, ECO legalisation that moves only new and resized cells,
the peak search's offset signed a state later (plan, RTL freeze), the top's
supply taps on the 5 nm grid, and scan stitching that keeps lockup latches
off synchronizer outputs.

Lane
----

``signoff run signoff/fte_lane.toml --record``: **SIGNOFF FAIL**, 28 checks
pass and gate simulation fails::

    FAIL  gatesim      18 of 22 items passed, 1074 s
        fail synth/test=mbist_fault,fault_memory=7,sram_couple=u_lane1.u_model.,...:
        BENCH FAIL MBIST_STATUS d555555555, expected 555555d555
        fail synth/test=mbist_fault,fault_memory=4,sram_fault=u_lane0.u_trig.,...:
        BENCH FAIL MBIST_STATUS d555555555, expected 5555555755
        (and the same two on the final netlist)

The bench's memory model picked the faulty memory by a text in its instance
path, and the sign-off's gate simulation names a flattened memory
``u_lane0.u_u_trig.u_macro``, so the fault was never planted and BIST passed
where it had to fail. The model now matches whole instance names, each
allowed that extra ``u_`` (commit a439703, the bench alone); the rebuilt
gate bench then passes both runs on this netlist, and fails a run that
names the wrong memory. The lane's run was repeated on the same build with
that bench (lane rerun below).

Electrical passes: the second ECO round buffered five nets that the fresh
extraction showed near their limits, and the two slews of cc8e976 are gone.
Setup +0.382 ns, hold +0.042 ns, power 35.6 mW, cell area 286,610 um2.

Lane rerun
----------

``signoff run signoff/fte_lane.toml --record`` in the same checkout and
build, with the bench of commit a439703 (the memory model alone changed):
**SIGNOFF PASS**, 29 checks pass, gate simulation 22 of 22 runs. Mutants
90.0% and 70.0% in control by the design's own bench alone. Its figures are
those of the first run (setup +0.382 ns, hold +0.042 ns, 35.6 mW).

Combined static IR drop at 1.25 times full load (``scripts/ir_combined.py``
on the top's run and the lane rerun): VDD 0.834% + 0.065%, 1.124%; VSS
0.804% + 0.038%, 1.052%; limit 2%.

Top
---

``signoff run signoff/fte_top.toml --record``: **SIGNOFF FAIL**, 28 checks
pass::

    FAIL  slack        81 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.0284 ns, u_xform.last_pass_rank[0]
        to u_xform.g_unit[2].operand[32]; 1 of 9508 endpoints miss
        (the same in capture and bist)
    FAIL  levels       (the lane's run fails)

DRC passes (the taps are on the grid), and so do electrical, crossings,
LVS, gate simulation (22 runs, the faulty-memory runs among them) and
mutants (96.7%, 80.0% in control). Coverage 99.5% of lines and 99.3% of
branches. The divider's miss of cc8e976 is gone. Hold +0.042 ns, power
196.7 mW, top's own IR drop 0.83%.

The remaining endpoint is one of the last-pass flag copies into a unit's
operand register, which the ECO rounds left 0.028 ns short at the sign-off's
extraction.

After the lane rerun passed, ``signoff run signoff/fte_top.toml --record``
was repeated on the same build: **SIGNOFF FAIL**, 29 checks pass, levels
among them, and slack fails alone with the same endpoint (-0.0284 ns).

Own checks
----------

On the final netlists and databases (``make own-final``):

- Scan: shift, load, capture and unload through all 16 chains pass (top
  1,064/1,064/1,063/1,063 with 16 lockup latches, lane 515/515/515), and the
  simulation agrees with the test access map, generated from these netlists.
- March C- passes on all 19 memories (MBIST_STATUS 0xD555555555).
- The four-state reset check passes.
- The floorplan check passes at both levels (lane 52.3%, top 53.8%).
- Flat timing fails on setup at slow alone:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow, fast (ns)
     - hold slow, fast (ns)
     - insertion slow, fast (ns)
     - skew slow, fast (ns)
   * - func, capture, bist
     - -0.203 (2), +1.810
     - +0.131, +0.023
     - 2.954, 1.246
     - 0.415, 0.154
   * - shift
     - +3.964, +4.452
     - +0.131, +0.023
     - 2.954, 1.246
     - 0.415, 0.154

The two endpoints: ``u_xform.last_pass_rank[0]`` to
``u_xform.g_unit[2].operand[32]`` (-0.202 ns) and
``u_xform.read_memory_delay[1]`` to ``u_xform.split_e[22]`` (-0.037 ns).
Top registers spread 0.189 ns and the lanes 0.240 ns. Late clk arrival by
sink group in shift (ns)::

    group           slow            fast
    top registers   2.765 - 2.954   1.143 - 1.225
    top SRAMs       2.814 - 2.945   1.160 - 1.208
    ring flops      2.773 - 2.853   1.150 - 1.204
    u_lane0         2.539 - 2.779   1.091 - 1.203
    u_lane1         2.540 - 2.780   1.092 - 1.203
    u_lane2         2.621 - 2.861   1.135 - 1.246
    u_lane3         2.608 - 2.848   1.128 - 1.238

Earlier build: make signoff of commit cc8e976
=============================================


The repository was cloned afresh at commit cc8e976 into an empty folder,
with ``build`` linked to an empty cache folder, and built by one command::

    make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It started at 05:07 and took 10,761 s (2 h 59 min) on 15 cores, beside
other runs. It ended with exit status 2, because flat timing failed. The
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

``signoff run signoff/fte_top.toml --record``: **SIGNOFF FAIL**, 26 checks
pass::

    FAIL  drc          3 of 4 items passed
        fail rule/topmetal2_pin_Offgrid: 64 of '3.1 topmetal2_pin_Offgrid ...'
        at (340.03, 7.78) in fte_top, ...
    FAIL  electrical   37 of 38 items passed
        fail pending/*: nothing fails under the pending row fte_top:electrical
    OPEN  slack        81 of 84 items passed
        fail setup/func/slow_1p08V_125C: -0.29093 ns, u_peak.numerator[0] to
        u_peak.delta[7]; 8 of 9510 endpoints miss, by 1.705 ns in all
    FAIL  levels       (the lane's run fails)

Electrical itself passes: the two slews of the last top run are gone, and
only the stale pending row failed. Crossings passes in this build.

.. list-table::
   :header-rows: 1

   * - figure
     - release build
     - last recorded top (flow of f259361)
   * - setup at slow, endpoints
     - -0.291 ns, 8
     - -0.183 ns, 2
   * - hold
     - met (+0.209 ns at slow)
     - +0.057 ns
   * - power at full load
     - 196.9 mW
     - 196.9 mW
   * - IR drop, VDD and VSS (top's share, limit 1%)
     - 0.835%, 0.804%
     - 0.80%, 0.78%
   * - die, utilization of the own area at floorplan
     - 5,686,990 um2, 54.0%
     - 5,617,404 um2, 53.4%
   * - port registers from the mean clock arrival at slow
     - 0.066 ns (mean 2.738 ns)
     -

The tap shapes fell off the 5 nm grid because the taps sit at fifths of a
core width that is no longer a whole number of grid steps; they are snapped
from commit 4939824 on. Combined IR drop at 1.25 times full load
(``scripts/ir_combined.py`` on the two runs): VDD 1.126%, VSS 1.053%,
against 2%.

Own checks
----------

On the release build's final netlists and databases (``make own-final``):

- Scan: shift, load, capture and unload through all 16 chains pass (top
  1,064/1,064/1,064/1,063 with 16 lockup latches, lane 515/515/515), and the
  simulation agrees with the test access map, whose tables were generated
  from these netlists.
- March C- passes on all 19 memories (MBIST_STATUS 0xD555555555).
- The four-state reset check passes.
- The floorplan check passes at both levels (lane 52.3%, top 54.0%).
- Flat timing fails on setup alone:

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow, fast (ns)
     - hold slow, fast (ns)
     - insertion slow (ns)
     - skew slow, fast (ns)
   * - func, bist
     - -0.463 (12), +1.648
     - +0.187, +0.029
     - 3.036
     - 0.429, 0.123
   * - shift
     - +4.031, +4.477
     - +0.187, +0.029
     - 3.036
     - 0.429, 0.123
   * - capture
     - -0.463 (12), +1.648
     - +0.187, +0.029
     - 3.036
     - 0.429, 0.123

Late clk arrival by sink group in shift (ns)::

    group           slow            fast
    top registers   2.785 - 3.017   1.174 - 1.253
    top SRAMs       2.910 - 3.036   1.203 - 1.252
    ring flops      2.784 - 2.868   1.171 - 1.193
    u_lane0         2.607 - 2.847   1.130 - 1.240
    u_lane1         2.611 - 2.851   1.132 - 1.243
    u_lane2         2.627 - 2.866   1.143 - 1.253
    u_lane3         2.616 - 2.856   1.137 - 1.247

``make views`` ran afterwards in the same checkout and wrote all 26 views
(GDS, netlists, LEF, Liberty at three corners, SPEF at three corners and an
SDC for each mode, at both levels), with every view's check passing and a
second run redoing nothing.
