Top placement at the slow corner
================================

This run took ``fte_top`` through detailed placement with the four lanes as
hardened blocks, read as the lane's abstract (LEF) and its slow timing view,
in functional mode at the slow corner::

    make top-place

Synthesis and floorplan
-----------------------

The first top synthesis gave 33,028 cells (buffers and ties aside), 4,125
flops and 533,929 um2 of cells with scan flops, against the plan's estimate of
15,000 cells. With 266,081 um2 of SRAMs, 54% of the top's own area needs
1,481,500 um2. Four lane outlines of 809.76 x 1,262.52 um take 4,089,353 um2,
so a 2:1 core is 3,338.40 x 1,670.76 um with 33.12 um channels and a spine
408 um high. At the last run's netlist (31,221 cells) the floorplan stage
measured::

    core 3338.40 x 1670.76 um, 5577665 um2
    hardened blocks 4089353 um2
    available 1488312 um2
    cells 31223, 514763 um2
    macros 266081 um2
    utilization 52.5%

Four top chains were stitched with lockup latches where a chain passes
between the ``clk`` tree and the ring clock mux. The 60 flops of the TAP
stay unscanned.

Results
-------

.. list-table::
   :header-rows: 1

   * - lane view
     - WNS (ns)
     - TNS (ns)
     - worst path
   * - lane placed, no clock tree
     - -0.403
     - -4.001
     - ``scan_in[6]`` into ``u_lane0``
   * - same, scan pins split east and west
     - -0.329
     - -3.525
     - ``scan_in[9]`` into ``u_lane1``
   * - lane with its clock tree
     - -0.065
     - -0.103
     - multiplier in ``u_xform.g_unit[1]``
   * - same, later top RTL (31,221 cells)
     - -0.002
     - -0.002
     - multiplier in ``u_xform.g_unit[2]``

The top RTL changed between the last rows. One revision in between gave
-0.372 ns on a 45-gate multiplier path in ``u_xform.g_unit[1]``, so the
transform's multipliers decide the top's slack. In the last run, hold at
placement with ideal clocks is +0.631 ns, utilization of the own area is
52.5% at the floorplan and 55.2% after repair, and four chains of 1,021 to
1,022 flops carry 16 lockup latches. Stage times on 4 threads: synthesis
52 s, floorplan 14 s, global placement 140 s, placement 122 s.

Cause and fix
-------------

The first timing view was written from the placed lane, whose clock net
still drove 1,546 flops unbuffered. Its clock pin showed 4.6 pF and a clock
tree path of 4.36 to 6.03 ns, so the top saw every lane input 4.4 ns too
early. The lane abstract is now written after the lane's clock tree
(insertion 1.3 to 1.5 ns, 0.118 pF at the pin), and the lane scan inputs
pass with margin.

Estimates: the lane enters as a placed abstract with a clock tree and no
routing, and top timing is ideal-clocked without the top's own tree. Not
checked: hold after a tree, routing, the fast corner and the test modes.
