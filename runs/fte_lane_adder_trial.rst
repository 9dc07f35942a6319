fte_lane: trial with Han-Carlson carry networks
================================================

A trial of the lane, built from commit b752596 in a folder of its own with
three settings changed.

- ``flow/fte_lane/setup.tcl``: ``level_adder_map han-carlson.v`` and
  ``level_abc_script abc_depth.script``, the top's synthesis settings of
  commit b752596.
- ``flow/fte_lane/routing.tcl``: global-route adjustments Metal3 0.35 and
  Metal5 0.10, in place of 0.50 and 0.15.

Why
---

The lane's signed-off run missed setup by 0.141 ns on the divider's first
step, from ``u_fit.sum_jj`` to ``u_div.quotient[0]``, a 42-bit carry chain.
Synthesized alone and timed without wires at the slow corner, ``fte_lane_div``
had 1.06 ns of slack with the lane's area script and 4.13 ns with the
Han-Carlson map and the depth-first script, for 17% more area in that
module.

Figures
-------

Setup at the slow corner, as the flow reports it after each stage (on the
correlated wire RC before routing, on the global route's layer RC after
it, and on extracted parasitics from the detailed route on):

.. list-table::
   :header-rows: 1

   * - stage
     - committed lane (07eaeac)
     - trial
   * - synthesis: cells, cell area with scan flops
     - 15,927, 238,609 um2
     - 15,660, 246,391 um2
   * - repair after the tree
     - -0.684 ns
     - +0.087 ns
   * - global route, after its repair
     - -0.049 ns
     - +0.674 ns
   * - detailed route, extracted
     - -0.489 ns
     - -1.458 ns
   * - final, after the ECO
     - -0.473 ns
     - -0.171 ns
   * - sign-off ``slack`` (setup, hold)
     - -0.141 ns, +0.094 ns
     - +0.084 ns, +0.068 ns
   * - sign-off ``electrical``: SRAM input pins over slew at slow
     - 23
     - 19

The sign-off figures of the trial come from ``signoff run
signoff/fte_lane.toml --only slack,electrical`` on its final database. With
Metal3 at 0.50 the trial's global route ended with 33 overflow after 59
iterations, over the spectrum memories; at 0.35 it had none.

Reading
-------

The prefix carry networks close the lane's setup at sign-off. The flow's own
figures show a second fault: setup is 0.67 ns to spare on the global
route's estimate and 1.46 ns short once extracted, in the committed lane as
in the trial. The global route's estimate reads the technology LEF's layer
RC, which has about half the extracted wire capacitance and a quarter of
the resistance of the correlated values that the placement estimates use,
so repair at global route sizes cells for wires that are too light. A
second trial, from the first trial's clock tree, sets each routing layer's
RC to the correlated values before global routing (``set_layer_rc`` for
every corner, the LEF's values scaled by 4.02 in resistance and 1.88 in
capacitance, then by the corner's extraction scale):

.. list-table::
   :header-rows: 1

   * - stage
     - first trial
     - second trial, layer RC correlated
   * - global route, after its repair
     - +0.674 ns
     - -0.076 ns
   * - detailed route, extracted
     - -1.458 ns
     - +0.522 ns
   * - slew, capacitance and fanout misses, detailed route, extracted
     - 32
     - 4

With the layer RC correlated, the global route's estimate lies within
0.6 ns of the extracted figure, on the safe side, where it was 2.1 ns
optimistic.

Both settings of the second trial are now the lane's own (commit fa02f35),
and its build was taken over unchanged up to the detailed route. Its final
stage was run again with the new ECO, see runs/fte_lane_route.rst.
