fte_lane to GDS and its first full sign-off
===========================================

Current build (flow of commit 9d9ca88)
--------------------------------------

Only the ECO changed, so the lane was taken again from its routed
database. The ECO now reads the flow's extracted parasitics scaled by 1.2,
lists every pin over a slew or capacitance limit there, reads the true
parasitics again and sizes up each such pin's driver (buffering the net
where the driver is an SRAM). Design repair alone had left ``place3767/X``
at the limit. Delay cells are barred from design repair, because with
``buf_1`` and ``buf_2`` barred it had used them as fanout buffers. The round
sized up six drivers, buffered three nets for fanout, mended hold with six
buffers and routed 71 nets again.

``signoff run signoff/fte_lane.toml --record`` on this build gave
**SIGNOFF PASS**: 28 checks passed, and the others had nothing to judge at
this level (frozen, rebuilt, levels, goals, faults, record). A first run of
the same build failed only because ``signoff/pending`` still held the
electrical row and ``runs/signoff.csv`` the old setup figure.

.. list-table::
   :header-rows: 1

   * - figure
     - flow of 81e684b
     - flow of 9d9ca88
   * - setup slack, slow corner, sign-off
     - +0.358 ns
     - +0.706 ns
   * - hold slack, fast corner, sign-off
     - +0.050 ns
     - +0.048 ns
   * - electrical misses
     - ``place3767/X`` at 300.1 fF against 300 fF
     - none
   * - cell area after routing, power
     - 282,843 um2, 35.3 mW
     - 282,907 um2, 35.3 mW
   * - clock latency, skew, clock slew at typical
     - not recorded
     - 1.666 ns, 0.250 ns, 59 ps

Build of the flow of commit 81e684b
-----------------------------------

The lane is now synthesized with Han-Carlson carry networks and the
depth-first ABC script, as the top is, and its global route reads layer RC
correlated to the kit's extraction (runs/fte_lane_adder_trial.rst). The ECO
no longer repairs to a 30% margin and uses no buffer below ``buf_4``. Its
round on the routed lane repaired three fanout and one capacitance misses
with three buffers and mended seven hold endpoints with five, where the old
ECO had buffered 32 nets and left SRAM inputs over their slew limit.

``signoff run signoff/fte_lane.toml --record`` on this build gave
**SIGNOFF OPEN**: 27 checks passed and ``electrical`` is open with one pin.
Setup and hold are met in every mode at both corners. An earlier run of the
same build also failed ``slack``, only because ``signoff/pending`` still
listed the old setup miss, and the row was removed before the recorded
run.

.. list-table::
   :header-rows: 1

   * - figure
     - before (07eaeac)
     - now
   * - synthesized cells (signoff count), cell area after routing
     - 17,161, 274,909 um2
     - 17,585, 282,843 um2
   * - utilization at floorplan (own check), after routing
     - 52.5%, 56.2%
     - 53.4%, 57.0%
   * - setup slack, slow corner, sign-off
     - -0.141 ns
     - +0.358 ns
   * - hold slack, sign-off
     - +0.094 ns
     - +0.050 ns
   * - setup after the ECO, flow's own extraction
     - -0.473 ns
     - +0.163 ns
   * - electrical misses
     - 23 SRAM input slews
     - ``place3767/X`` at 300.1 fF against 300 fF
   * - power over the workload window, wire length
     - 34.6 mW, 1,011,000 um
     - 35.3 mW, 1,044,050 um
   * - static IR drop, each rail
     - 0.056%
     - 0.05%

The remaining miss is a buffer from placement whose net the ECO's repair
measured at exactly its limit on the flow's extraction. Sign-off's own
extraction reads 0.1 fF more. A repair margin of a few percent on
capacitance alone would cover it. It was not run, because the lane's views
would change under the top's run of this session.

The figures below are those of the previous build (RTL as of commit
07eaeac, the ECO with a 30% margin).

The lane was taken from its clock tree to a routed, filled and streamed
layout with the stages in ``flow/routed.mk`` and then signed off in full with
``signoff run signoff/fte_lane.toml --record``. The recorded verdict is
**SIGNOFF OPEN**: 26 checks passed, and slack and electrical are open on
``signoff/pending``. The run is recorded in ``runs/signoff.csv`` (RTL as of
commit 07eaeac, flow as of the commit that adds antenna repair to the ECO).
A first full run, with the ECO before that change, passed 25 checks and had
four antenna nets open.

.. image:: fte_lane_final.png

Figures of the recorded run
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - die, core
     - 809.76 x 1262.52 um, 801.12 x 1254.96 um (1.022 and 1.005 mm2)
   * - placed cells, cell area
     - 19,248 cells, 274,909 um2 (56.2% with the SRAMs, 52.5% at floorplan)
   * - wire, vias
     - 1,010,997 um (Metal2 277,348, Metal3 345,863, Metal4 312,728, Metal5 75,058), 124,930 vias
   * - router violations, DRC, LVS, antennas
     - 0, 0 markers, clean, none
   * - setup slack, slow corner
     - -0.141 ns in func, capture and bist (7 of 3,509 endpoints), shift +22.4 ns
   * - hold slack
     - +0.094 ns (fast), +0.330 ns (slow)
   * - clock
     - mean arrival 1.63 ns at slow, skew 0.204 ns, port skew 0.024 ns, clock slew 66 ps at typical
   * - power, workload window
     - 34.6 mW (macros 11.5, clock 6.8), 100.1 us
   * - static IR drop
     - 0.056% (0.68 mV)
   * - coverage, mutants
     - 100% lines and branches, 86.7% and 85% caught

Open items
----------

**Setup.** The worst path runs from ``u_fit.sum_jj`` into the divider's first
step and on to ``quotient[0]``. Synthesis left the 42-bit add and subtract of
the non-restoring step, and the 40-bit accumulators, as ripple-carry chains
of about 60 gates. With the wires of the routed lane this gives 9.86 ns of
arrival against 9.39 ns of required time at our own extraction. The
depth-first ABC script (now used at the top) cut the unwired arrival at
``u_div`` from 7.57 to 6.74 ns in a trial, for 12.7% more cell area, which
the lane's 52% floorplan target cannot absorb without a taller core.

**Electrical.** Twenty-three SRAM input pins exceed the macro's slew limit at
the slow corner, 17 at typical and 10 at fast (worst ``A_BIST_REN`` of both
spectrum buffers, 1.76 ns against 0.595 ns). These nets come from the BIST
and address muxes. The ECO's ``repair_design`` buffers them with small cells
on estimated wires. In the first run, with no margin, 12 pins were over; a
30% slew margin made it 23, so the margin does not help and the drivers of
the SRAM inputs need sizing instead.

**Antenna.** In the first run four nets broke the antenna ratio (worst 336
against 200 on Metal4 at ``u_fit.jj_term[14]``), because the ECO routed 89
nets again without repairing antennas afterwards. The ECO now repeats
antenna repair and routing until the checker is clean (19 nets found and
mended), and the recorded run has none.

How the lane got here
---------------------

- Global routing first overflowed without end. The trig table shared the row
  of spectrum buffer 0, and the 147 um gap between them was the only way up
  for Metal2 and Metal4, which every macro blocks. With the trig table in the
  north-west corner the lane routes globally with no overflow in 9 s.
- Estimates after the tree used the technology LEF's Metal3 RC. On the routed
  lane the extraction held 1.76 times more wire capacitance than the
  placement estimate (1,824 nets sampled), and the first extracted slack was
  -1.07 ns where global route had shown -0.18 ns. With correlated RC the
  repair sees the long nets, and the extracted slack came to -0.49 ns before
  the ECO.
- Setup repair strung 44 buffers in a row on a side path (``rebuffer*``).
  The repair stage now removes chains of three or more and repairs again
  without buffering: slow setup went from -0.609 to -0.043 ns at that stage.
- Repair runs with ``scan_en`` free. Under the functional case analysis its
  net of 1,546 loads stayed unbuffered, with a 14 ns slew.
- ``extract_parasitics`` drops the router's patches, and the ECO's
  incremental route then stopped on non-orthogonal wires (DRT-1010). The
  extraction now runs in sessions of its own that never save.

Not run on the lane: its own scan and BIST simulations, flat timing and the
four-state check, which need the top's final netlist and run from there.
