# seymouria-fte

seymouria-fte is the film-thickness engine of an inline reflectometer, the
main compute block of a camera-head chip. It takes each camera column (512
samples of 16 bits), resamples it to uniform wavenumber, finds the dominant
fringe with a 256-point transform, and fits the top film's thickness by
Gauss-Newton in one of four fit lanes, returning one 64-bit result a column.
It is built for IHP SG13G2 at 120 MHz as four hardened `fte_lane` partitions
under `fte_top`, with 19 SRAMs, scan, March C- memory BIST and an IEEE 1149.1
TAP.

![fte_top with its four lanes, routed](runs/fte_top_taps_final.png)

**Release 1.8 is commit 5a4de25. Both levels give SIGNOFF PASS, and every
one of the project's own checks passes.** Since release 1.6:

- An antenna diode stands beside each gate that a net across an SRAM's or
  a lane's edge reaches, at both levels, before global routing
  (`flow/common/diodes.tcl`, runs/antenna_diodes.rst). The diodes of the
  SRAM input pins stand in the first free rows past each SRAM's 20 um
  halo, at the pin's x. The sign-off's antenna check reads the SRAMs and
  the lane from their LEF alone and had passed the 1.6 lane, on which the
  strict count finds three SRAM input gates over the limit (251.13
  against 200).
- The project's strict antenna check (`make antenna-strict`) runs the
  kit's antenna deck on each final GDS, counting a diode or driver only
  from the metal that joins it.
- The floorplan check on the final databases counts the cells inside each
  SRAM's keep-out and each hard placement blockage, besides the halo's
  depth.
- The four-state check runs four columns through the engine after reset
  and fails on RTL whose `split_pending` has no reset, which the old check
  and every CI test passed.

One `make signoff THREADS=8 SIGNOFF_ARGS=--record` from a clean checkout,
continued on 5a4de25 in the same folder, made release 1.8. The lane's
stages up to hold repair and the top's synthesis were taken from the
release 1.7 build, whose inputs they share (runs/release.rst).

- `fte_lane`: **SIGNOFF PASS** (29 checks; with `--release`, 30). Setup
  +0.111 ns at slow, in `capture` on `scan_en`, and +0.391 ns in the other
  modes; hold +0.027 ns.
- `fte_top_taps`: **SIGNOFF PASS** (31 checks). Setup +0.038 ns at slow,
  hold +0.022 ns at fast and +0.085 ns at slow. DRC with the kit's main and
  extra rules, LVS, gate simulation and static drop (VDD 0.941% against the
  top's 1%) pass. With `--release`, 32 checks pass.
- Own checks on the final netlists and databases: scan through all 16
  chains, March C- on all 19 memories, the four-state check, the floorplan
  check at both levels (20.0 um and no cell on the pin side of all seven
  SRAMs), the strict antenna check at both levels and flat timing across
  both levels (setup +0.035 ns, hold +0.021 ns, skew 0.471 ns, `scan_en`
  in capture +0.592 ns) pass.

Release 1.3 (6bc7e42) mended two faults of release 1.2:

- the ring node's framing after `ring_rst_n` inside a packet run (plan, RTL
  freeze; bench test `ring_reset_run`);
- the timing of `scan_en` into capture (runs/scan_enable.rst).

It also made the new netlist routable at the top
(runs/fte_top_route13.rst). All of this stands in 1.8.

![one VDD tap on the south edge, in its gap through the VSS strap](runs/fte_top_taps_gap.png)

What the sign-off does not cover, and the weaknesses known, are under Open
items below. The RTL is frozen as of commit 07eaeac, with five changes
since (plan, RTL freeze). Releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and
1.0 and their figures are kept in runs/release.rst.

## Targets and results

"Release" is the `make signoff` of release 1.8 (the code of commit
5a4de25), on the kit's own cell and SRAM views (runs/release.rst,
runs/signoff.csv). The figures of releases 1.7, 1.6, 1.5, 1.4, 1.3, 1.2,
1.1 and 1.0 are in runs/release.rst; the rows below give 1.7's where they
differ.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, release |
| lane, full sign-off | SIGNOFF PASS | **PASS**, 29 passed; `--release` PASS (30) | release |
| lane setup and hold, every mode, three corners | 0 | setup +0.111 ns at slow in `capture` (`scan_en`), +0.391 ns in the other modes; hold +0.027 ns (1.7: +0.076, +0.335 and +0.038 ns) | release |
| lane electrical, DRC, LVS, routing, antennas, power | within limits, clean, clean, 0, none | pass, clean, clean, 0, none, 36.1 mW | release |
| antennas across SRAM and lane edges, strict count on the final GDS | none over the limit (items up to 1.1 times it stand) | none; lane none standing, top two gates standing at 200.88 (1.7: lane one gate standing at 201.89, top two at 201.89 and 201.51; 1.6 lane: three SRAM input gates over, 251.13 at most) | release, `make antenna-strict` |
| top, full sign-off (`fte_top_taps`) | SIGNOFF PASS | **PASS**, 31 checks; `--release` PASS (32) | release |
| top setup and hold, every mode, three corners | 0 | setup +0.038 ns at slow, on the peak search's divider; hold +0.022 ns at fast and +0.085 ns at slow (1.7: setup +0.047 ns, hold +0.029 ns) | release |
| top DRC, electrical, crossings, LVS, gate simulation, power | clean, within limits | clean with the kit's main and extra rules, pass, pass, clean, pass, 200.1 mW | release |
| `scan_en` into capture, both levels | 0, settle time of three `clk` periods | lane +0.111 ns; flat across both levels +0.592 ns setup and +0.478 ns hold at slow (1.7: +0.231 and +0.826 ns) | release, sign-off and flat timing |
| ring reset inside a packet run | no register change, no response, nothing forwarded before an idle cycle | `ring_reset_run` passes, 16 release points over all four flits of a packet (fails on the 1.2 node) | `top:ring_reset_run`, release |
| supply pins | five TopMetal2 taps a rail on each of the north and south edges | 20 of 20 shapes at the die edge (VDD 5/5, VSS 5/5 at north and south) | release, `scripts/check_floorplan.tcl` |
| supply-tap ECO, metal only | no cell added, removed or moved | 0, 0, 0; no change on any layer below TopMetal2 (frozen, 16 of 16) | release, frozen check |
| static IR drop, each rail, top and lane added, at 1.25 times full load | 2% | VDD 1.246%, VSS 1.093% (`scripts/ir_combined.py`; top 0.941% and 0.837% against its 1%, lane 0.056% and 0.037%) | release |
| core skew through the hierarchy | 0.6 ns | 0.471 ns at slow, 0.171 ns at fast, every mode (1.7: 0.567 and 0.208 ns) | release, flat timing |
| insertion through the hierarchy | 5.1 ns | 3.043 ns at slow (1.7: 3.085 ns) | release, flat timing |
| flat setup and hold, every mode | 0 | setup +0.035 ns at slow, +1.751 ns at fast; hold +0.089 ns at slow and +0.021 ns at fast (1.7: setup +0.043 ns, hold +0.029 ns) | release, flat timing |
| chained rebuffers | none on a failing or near-failing path | none left at global route or in the final databases of either level (`make rebuffer-chains`) | release |
| capture from `rst_n` | 0 | bound by one shift period, met | release, flat timing |
| starting utilization | lane 52%, top own area 54%, each within half a point | lane 52.3%, top 54.0% (54.04%, 802,358 um2 in 1,484,644 um2) | release, `scripts/check_floorplan.tcl` |
| keep-out on each macro's pin side | at least 20 um, free of cells | 20.0 um and no cell at all seven SRAMs, no cell in any hard placement blockage, on both final databases (1.7: 2.4 um, antenna diodes in the halo) | release, `scripts/check_floorplan.tcl` |
| die area | lane at most 1,055,000 um2, top at most 5,740,000 um2 | 1,043,764 um2, 5,699,713 um2 | release |
| channels between lanes | at most 40 um | 39.36 um | release |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 515/515/515, top 1,074/1,073/1,073/1,073 with 16 lockup latches; every chain shifts, loads, captures and unloads through the top ports, and the simulation agrees with the test access map | release, own checks |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass, MBIST_STATUS 0xD555555555 | release, own checks |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,660, top 28,881 | release, synthesis reports |
| coverage, lines and branches | 90% | lane 97.7% / 96.2% by the design's own bench; top 99.5% / 99.3% | release |
| mutants | 85% of 30, 70% of 20 in control | lane 90.0% and 70.0% by the design's own bench alone; top 96.7% and 80.0% | release |

The estimate of 15,000 cells at the top is missed by a factor of two. Most of
it is the transform, which needs six real 17 x 17 multiplies a cycle to hold
the port closed for only about 560 cycles a column. The die and core
outlines of both levels are in the plan (Measured outline).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top and lane testbenches, the reference model `fte_model_pkg` |
| `tests/cases/` | generated test inputs and their generator, with the model's Python reference |
| `tests/four_state/`, `tests/faults/`, `tests/scan/`, `tests/mbist/`, `tests/peak_divider/`, `tests/antenna/` | the project's own checks |
| `constraints/` | SDC for each level, selecting the mode by `SIGNOFF_MODE` |
| `flow/` | OpenROAD stage scripts (`common/`, and setup, floorplan, power grid and clock files per level) |
| `eco/` | the band step and the supply-tap ECO (since release 1.1), run by make on a copy of the top's last ECO round |
| `signoff/`, `designs/` | sign-off configuration and design descriptions per level, and `fte_top_taps.toml` for the ECO's top |
| `doc/` | the plan (specification), the interface, the design review |
| `runs/` | run records and layout pictures |

## Building

The flow needs the machine's tools: Yosys with `read_slang`, OpenROAD and
OpenSTA, Verilator 5, Icarus Verilog 13, KLayout, Python 3 with NumPy,
ImageMagick (`convert`, for the pictures), the IHP SG13G2 PDK under
`$PDK_ROOT`, and the `signoff` command, which is the project's sign-off tool.
Every stage writes a database under `build/` and reruns only when the content
of its inputs changes.

    make lane-eco lane-views  # fte_lane routed, two ECO rounds, extracted, GDS and timing views
    make top-eco              # fte_top on the lane's views, routed, two ECO rounds, GDS (release 1.0)
    make top-taps             # a third ECO round, the band step and the supply-tap ECO, extracted, GDS
    make signoff              # all of the above from a clean checkout, sign-off of the lane and the ECO's top, own checks
    make own-final            # scan, BIST, four-state, floorplan and flat timing checks on the final files
    make antenna-strict       # the strict antenna check on both final GDS files
    make rebuffer-chains      # chained rebuffers at global route and in the final databases, timed
    make lane-synth FIT_WIDTH=18   # a trial width in a folder of its own
    make lane-picture top-picture PICTURE_STAGE=final

The stages after the clock tree are in `flow/routed.mk`: repair at the slow
and fast corners together, hold repair in shift and capture, global and
detailed routing with antenna repair, extraction in sessions of their own,
the ECO, and a second ECO round on a fresh extraction in a folder of its own
(`build/fte_lane_eco`, `build/fte_top_eco`); the lane's is its final
database and GDS. The top has a third round (`build/fte_top_eco3`), and
`eco/supply_taps.mk` then routes again any signal net on TopMetal2 in the
supply-stub bands (`build/fte_top_band`), copies that database into
`build/fte_top_taps` and runs the supply-tap ECO on it; that database and
its GDS are the top that is handed off. The
project's own flat timing script across both levels is `tests/flat_timing`.

## Test command

    make ci

This is what `.ci/run` calls, after it installs make, g++, perl and NumPy
where they are missing. It validates the ECO's sign-off
configuration, runs `signoff run --only lock,design,bench,coverage` and the mutants check at both levels, takes the
lane through global placement and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`) and to its constraints (`signoff run
--early`), runs the early sign-off on the top's synthesized netlist, the
model check, a fresh run of the test case generators against the committed
cases, the four-state check, the peak divider's proof and the strict
antenna check's test on drawn faults (`tests/antenna`). The four-state check
runs four columns through the engine after reset with every output watched
for unknown values, then the same bench without reset and on a copy of the
transform unit without the reset of `split_pending`, both of which must
fail. It ends with a line of the form
`N passed, N failed`; the run on commit 5a4de25, the release 1.8 code, gave 29 passed, 0 failed.

## Hand-off views

`make views` writes the views for chip integration into `build/views` from
the final databases of both levels (`make lane-handoff` and `make
top-handoff` do one level). It never starts the flow, so both levels must be
built first, and it fails when a source is missing, a view is empty or does
not start as its format does, or a writer's log holds an error. Logs are in
`build/views/logs`. Chip integration is described in `doc/integration.rst`,
and the TAP, chains and memory BIST in `doc/test_access.rst`.

| view | files in `build/views` | written from |
|---|---|---|
| GDS | `fte_top.gds` (four lanes merged), `fte_lane.gds` | `build/fte_top_taps/final.gds`, `build/fte_lane_eco/final.gds` |
| netlist | `fte_top.v`, `fte_lane.v` | each level's final database |
| LEF abstract | `fte_top.lef`, `fte_lane.lef` | each level's final database; the top's supply pins are ten TopMetal2 shapes a rail, all at the north and south die edges |
| Liberty, slow, typical, fast | `fte_top_CORNER.lib`, `fte_lane_CORNER.lib` | the final database and that corner's SPEF, one session a corner, ideal drivers; the top on the lane views beside it |
| SPEF, three corners | `fte_top_CORNER.spef`, `fte_lane_CORNER.spef` | each level's `final_extracted_CORNER.spef` |
| SDC, func, shift, capture, bist | `fte_top_MODE.sdc`, `fte_lane_MODE.sdc` | `constraints/*.sdc` resolved on the final database with the slow and fast SPEF |

`scripts/ir_combined.py` adds the top's and the lane's static drop per rail
from their sign-off runs (same full-load window), scales the sum by 1.25 and
holds it to 2%.

## Open items

Both levels give SIGNOFF PASS. `signoff/pending` lists the sign-off's
antenna check as a tool row, with the strict antenna check standing in.
What the sign-off and the own checks leave out, and the weaknesses known:

- Setup margin at the top is +0.038 ns at slow in sign-off and +0.035 ns
  flat, on the peak search's divider (`u_peak.numerator[0]` to
  `u_peak.remainder[35]`). Two ECO rounds mended this layout, and the
  third found nothing to mend. In release 1.6 the transform's product and
  rank registers bound it (runs/fte_top_divider15.rst).
- The top's tree pads its branches on placement estimates, and routed, the
  lanes' `clk` pins came apart again: on this layout the ECO slowed the
  taps of lanes 2 and 3 by one drive (runs/release.rst). It cannot speed up
  a late lane or a late region of the top. Core skew is 0.471 ns against
  0.6 ns.
- The lane's setup margin is set by `scan_en` in capture: +0.111 ns
  through its seven-buffer tree. Flat, `scan_en` into capture has
  +0.592 ns. Hold is thin: +0.027 ns in the lane, and at the top
  +0.022 ns at fast in sign-off and +0.021 ns in flat timing.
- The router is not kept out of the supply-stub bands: global and detailed
  routing may put signal wires on TopMetal2 there, and the band step
  routes them again afterwards (one net on this layout). A net that cannot
  be routed around the band stops the flow there, and the detour is timed
  only by the sign-off after it.
- The top's detailed routing took about an hour at 8 threads in the
  release 1.8 build, in two passes, one after antenna repair, beside a CI
  run.
- `remove_buffers` cannot run on a globally routed database here: it stops
  with a segmentation fault in the global router's net removal (OpenROAD
  26Q2). The flow unhooks the chained rebuffers by odb inside an
  incremental global route instead (`flow/common/routed.tcl`), and
  `make rebuffer-chains` counts the chains left at global route and in the
  final databases and times each one left; in the release 1.8 build there
  were none.
- The setup repair at global route still strings rebuffers; the flow takes
  them out after it rather than stopping the repair from making them.
- The ECO's setup repair reads a net that it has edited on placement
  estimates, and its hold repair reads such a net without wire. Neither is
  the routed figure; only the next round's extraction shows it. In the
  release 1.6 build the second round read its own fanout buffers as
  mending every path, and its extraction read -0.278 ns; the third round
  mended that. A round that errs the same way can still leave a miss.
- The top's own static drop on `VDD` is 0.941% at full load against its
  limit of 1% (1.5: 0.941%), since the pins sit at the die edge at the end
  of 20 um stubs (runs/supply_taps.rst). The combined figure at 1.25 times
  full load is 1.246%, against 2%.
- The ring connections in the integration notes are worked examples; the
  chip's own ring must still reach all twenty pin shapes.
- The four-state check simulates the RTL, not the final netlist, and runs
  one column for each lane at full rate without BIST, column errors or
  backpressure, so a flop without reset that only those paths read is not
  seen there. It simulates Yosys' elaboration, whose multiplexers merge
  unknown values more pessimistically than the RTL's `if` statements. The
  ECO changes no logic (the frozen and equivalence checks of its sign-off).
- The remaining mutant survivors are read-register reloads of data that the
  macro still holds, an internal tag counter bit and a reset that every fit
  start repeats, none of which shows at the ports.
- The lane's TopMetal1 straps were left at 3 um: the combined drop at 1.25
  times full load is 1.246% on VDD against 2%, so the margin is not needed.
- CI does not run gate simulation, so a bench fault of the gate-netlist
  kind shows only in a full sign-off run.
- The sign-off's antenna check (`check_antennas`) reads an SRAM and a
  lane from their LEF alone, so a net across their edges is judged
  without the metal and gates inside them, and the kit's antenna deck
  passes most such nets. This stands open in `signoff/pending` as a
  `tool:` row, and the project's strict antenna check
  (`make antenna-strict`, `scripts/antenna_strict.sh`) stands in on both
  final GDS files (runs/antenna_diodes.rst). It runs in `make signoff`
  only, since CI has no GDS; CI runs its test on drawn faults. It reports
  the gate's location, not the net, and an item inside a lane once, at
  the first of the four lanes.
- DRC: metal density is not checked and there is no fill. The lanes are
  black boxes in the top's DRC; the lane's GDS is checked by the lane's own
  run, whose `--record` run ran the kit's main and extra rules (862, clean).
  A `--release` run leaves the extra rules out above 10,000 cells, so both
  levels' `--release` runs ran the main rules only; the `--record` runs of
  the release 1.8 build ran both.
- `make views` wrote all 26 views from the release 1.8 build, with every
  check passing; the views are not committed. The top's views come from
  the supply-tap ECO's database.
