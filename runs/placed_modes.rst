Placed timing in every mode
===========================

Both placed levels were timed again in each of the four modes, one OpenROAD
session a mode, at the slow corner with placement parasitics and ideal
clocks (``make lane-modes top-modes``). The databases are those of
fte_lane_place (lane RTL of commit c8e86cd) and fte_top_place (top RTL of
commit 255ee81)::

    lane func:    worst slack max -0.130 tns max -0.523 worst slack min -0.444
    lane shift:   worst slack max 23.251 tns max 0.000 worst slack min -0.445
    lane capture: worst slack max -0.130 tns max -0.523 worst slack min -0.444
    lane bist:    worst slack max -0.130 tns max -0.523 worst slack min -0.444
    top func:     worst slack max -0.002 tns max -0.002 worst slack min -0.503
    top shift:    worst slack max 4.185 tns max 0.000 worst slack min -0.503
    top capture:  worst slack max -0.002 tns max -0.002 worst slack min -0.503
    top bist:     worst slack max -0.002 tns max -0.002 worst slack min -0.503

Setup is within the -0.42 ns allowed at placement in every mode. Capture and
bist time the same paths as func at the same period, and shift has 40 ns.

Hold is not repaired at this stage, and the worst hold paths are SRAM inputs.
The 512 x 64 model table asks for 0.795 ns of hold on ``A_DIN`` at the slow
corner, so a configuration register driving it straight misses by 0.444 ns
even with ideal clocks::

    u_cfg.wdata[30]$_DFF_PN0_/Q  ->  u_model.u_macro/A_DIN[62]
    0.401 data arrival, 0.845 data required, -0.444 slack (VIOLATED)

The macro's clock also comes through its clock gate, which makes this worse
once the tree is built. Hold repair after the tree must therefore add delay
on every SRAM input net (a few hundred a lane), and the floorplan keeps the
20 um halos on the pin side free for those buffers. Not checked here: the
fast corner, and hold after a tree.
