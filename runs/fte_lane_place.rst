Lane placement at the slow corner
=================================

This run took ``fte_lane`` at ``FIT_WIDTH`` 16 from the RTL through detailed
placement and the clock tree, with the functional-mode constraints at the slow
corner (slow_1p08V_125C, the SRAMs' slow views, 5% derates and 250 ps setup
uncertainty), and wrote the abstract that the top reads::

    make lane-cts        # synth, floorplan, global, place, cts
    make lane-abstract   # build/fte_lane/fte_lane.lef, fte_lane_slow_1p08V_125C.lib

Floorplan
---------

The lane core is 801.12 x 1,254.96 um (332 rows), from the first synthesis
with scan flops at 52%. At this run's netlist the floorplan stage measured::

    core 801.12 x 1254.96 um, 1005374 um2
    cells 15840, 237873 um2
    macros 290210 um2
    utilization 52.5%

The model table sits MX along the south edge, the trig table and spectrum
buffer 0 R0 in the row above a 240 um datapath band, and spectrum buffer 1 R0
above buffer 0. Pins take 345 um of the north edge's east half on Metal4.
The outline is 809.76 x 1,262.52 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - utilization
     - note
   * - global placement, scan stitched
     - -0.32
     - -2.24
     - 52.5%
     - 3 chains of 516, 515, 515 flops, no lockup latch
   * - detailed placement
     - -0.130
     - -0.523
     - 53.9%
     - 17,741 cells after repair, hold +1.09 ns with ideal clocks
   * - clock tree
     - -0.221
     - -2.051
     -
     - insertion 1.54 ns, no repair after the tree

The worst path is the accumulate loop (``u_fit.first_sample`` to
``u_fit.sum_rr[39]``), the 40-bit add that the plan keeps in one cycle. It
is within the -0.42 ns that placement may leave. Stage times on 4 threads:
synthesis 28 s, floorplan 6 s, global placement 69 s, placement 56 s, clock
tree 37 s.

What failed on the way
----------------------

- ``place_macro`` snaps a macro to the track grid unless told ``-exact``. It
  pushed both spectrum buffers 0.42 um past the core's east edge, and the
  macro check stopped the floorplan stage (``g_spectrum[0].u_spectrum.u_macro
  leaves the core``). The macros are now placed exactly.
- Timing-driven global placement adds buffers that have no supply
  connection until ``global_connect``; the supply check stopped the stage
  with 3,102 open supply pins. Each stage now connects again before its checks.
- The SCD pins of the new scan flops are unconstrained endpoints until the
  chains are stitched, so ``check_setup`` runs at the floorplan before the
  swap and again after stitching.
- After ``repair_tie_fanout`` the timer keeps stale constants in the same
  session, and at the top it reported 197 tie-driven pins as unconstrained.
  The ties are now split at the end of the global stage, and the next
  session reads them cleanly.
- The first chain order started in the south-west corner, about 1.5 mm from
  the scan pins. Each chain now takes every third flop of a serpentine that
  starts at the pins, out on the even ones and back on the odd ones, so it
  starts and ends beside them.

Not checked here: hold after the tree, routing, and every mode but ``func``.
