Lane width trial synthesis
==========================

We synthesized ``fte_lane`` at ``FIT_WIDTH`` 14, 16 and 18 to choose the width
that comes nearest the planned 17,000 cells per lane. Each width goes to a
folder of its own, and the RTL default stays at 16::

    make lane-synth FIT_WIDTH=14     # build/fte_lane_w14
    make lane-synth                  # build/fte_lane
    make lane-synth FIT_WIDTH=18     # build/fte_lane_w18

Synthesis is Yosys with ``read_slang``, a flat lane, the SRAMs as black boxes
and ABC's delay-driven mapping at 8.333 ns on the slow corner. Cells are
counted without ABC's buffers and the tie cells, which the floorplan stage
removes or splits. The cell area with scan flops counts every flop as
sg13g2_sdfrbpq_1, as placed.

.. list-table::
   :header-rows: 1

   * - FIT_WIDTH
     - cells
     - flops
     - ABC buffers
     - cell area with scan flops (um2)
   * - 14
     - 14,709
     - 1,507
     - 1,103
     - 223,533
   * - 16
     - 15,838
     - 1,546
     - 1,167
     - 237,864
   * - 18
     - 16,816
     - 1,569
     - 1,242
     - 248,711

A width of 18 comes nearest 17,000 (1.1% under it), and 16 is 6.8% under.
Each run takes about 30 s on one core.

The lane RTL was still changing during the day. An earlier run on the first
complete lane RTL gave 14,712, 15,542 and 16,696 cells, so the choice is the
same on both.

If the width moves to 18, the lane core grows from 332 to 343 rows
(1,296.54 um) at 52%. The top then no longer fits both limits at 2:1: 54% of
its own area needs 43 um channels, and 40 um channels give about 55%.

Choice
------

We keep ``FIT_WIDTH`` at 16. The requirements' 17,000 cells a lane is a
placed figure (four lanes and 15,000 at the top make the 83,000 placed cells),
so we also took both widths through placement and the lane's clock tree with
the same floorplan::

    make lane-cts                    # build/fte_lane
    make lane-cts FIT_WIDTH=18       # build/fte_lane_w18

.. list-table::
   :header-rows: 1

   * - FIT_WIDTH
     - synthesized cells
     - cells after the clock tree
     - against 17,000
     - placed WNS (ns)
   * - 16
     - 15,838
     - 18,280
     - +7.5%
     - -0.130
   * - 18
     - 16,816
     - 19,409
     - +14.2%
     - -0.017

Placement, the tree and timing repair add about 2,400 cells at either width,
so 16 is nearest the estimate once placed, while 18 would only be nearest in
the synthesized count. Width 18 would also need 43 um channels at the top to
hold 54% of its own area at 2:1, over the 40 um limit. The slack difference
is placement noise at this stage, because the worst path at both widths is
the 40-bit accumulate loop and the reset tree's recovery check, which do not
depend on the width.
