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

**Release 1.3 is commit 6bc7e42, and its top is not signed off.** It mends
two faults of release 1.2 and lays both levels out anew:

- The ring node took flits 1 to 3 of a foreign packet as a request of its
  own when `ring_rst_n` ended inside a run of back-to-back packets. It now
  takes and forwards nothing until it has seen a cycle with `ring_in_valid`
  low (interface, Register ring; plan, RTL freeze). The top's bench test
  `ring_reset_run` fails on the old node and passes on the new one.
- `scan_en` was held by case analysis in every mode, so its paths to the
  scan enables were never timed. In `capture` it is now free at both levels,
  launched 16 ns after the last shift edge (20 ns at the lane's port) and
  bound by three `clk` periods to the launch pulse, in sign-off, in flat
  timing and in both levels' timing views (runs/scan_enable.rst). Test
  access (Shift and capture) gives the tester's settle time, and the scan
  bench asserts it.
- The new netlist did not route at the top on the old flow. The flow now
  moves the top's register slices over their lane pins after global
  placement, leaves the lanes' `scan_en` checks out of the functional
  repair, and gives global routing more of Metal4, Metal5 and the top layers
  (runs/fte_top_route13.rst).
- The floorplans and the supply-tap ECO are those of release 1.2; the ECO
  runs on the new top as before.

One `make signoff` from a clean checkout of 6bc7e42 built both levels and
the supply-tap ECO (runs/release.rst):

- `fte_lane`: **SIGNOFF PASS** (29 checks). Setup +0.161 ns at slow, in
  `capture` on `scan_en`, and +0.338 ns in the other modes; hold +0.027 ns.
- `fte_top_taps`: **not signed off**. Setup misses by 0.641 ns at slow in
  `func`, `capture` and `bist`, on 31 of 9,510 endpoints in the transform's
  multiplier unit 1 (`u_xform.g_unit[1].first` to `product_high_re`). The
  miss stands in `signoff/pending` with its cause. Every other check passes: 30 of 31, among them the frozen check, DRC with the kit's main and extra rules, LVS, gate simulation and static drop (VDD 0.941% against the top's 1%).
- Own checks on the final netlists and databases: scan through all 16
  chains, March C- on all 19 memories, the floorplan check and, on the RTL,
  the four-state reset check pass. Flat timing across both levels fails on
  the top's setup miss alone (-0.652 ns), and meets skew, insertion and hold;
  `scan_en` in capture has +0.849 ns.

![one VDD tap on the south edge, in its gap through the VSS strap](runs/fte_top_taps_gap.png)

Release 1.2 (commit 58ca595) is the last build in which both levels give
SIGNOFF PASS; it has the ring node fault and leaves `scan_en` untimed.
What the sign-off does not cover, and the weaknesses known, are under Open
items below. The RTL is frozen as of commit 07eaeac, with four changes
since (plan, RTL freeze). Releases 1.2, 1.1 and 1.0 and their figures are
kept in runs/release.rst.

## Targets and results

"Release" is the `make signoff` of release 1.3 from a clean checkout (the
code of commit 6bc7e42), on the kit's own cell and SRAM views
(runs/release.rst, runs/signoff.csv). The figures of releases 1.2, 1.1 and
1.0 are in runs/release.rst; the rows below give 1.2's where they differ.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, release |
| lane, full sign-off | SIGNOFF PASS | **PASS**, 29 passed (`--release` not run on this build; 1.2: PASS, 30 passed) | release |
| lane setup and hold, every mode, three corners | 0 | setup +0.161 ns at slow in `capture` (`scan_en`, untimed in 1.2), +0.338 ns in the other modes; hold +0.027 ns | release |
| lane electrical, DRC, LVS, routing, antennas, power | within limits, clean, clean, 0, none | pass, clean, clean, 0, none, 36.1 mW | release |
| top, full sign-off (`fte_top_taps`) | SIGNOFF PASS | **FAIL** on slack alone, 30 of 31 passed; the miss is listed in `signoff/pending` (1.2: PASS, 31 passed) | release |
| top setup and hold, every mode, three corners | 0 | setup **-0.641 ns** at slow in `func`, `capture` and `bist`, 31 endpoints, 3.701 ns in all; hold +0.007 ns at slow, into the second transform memory (1.2: +0.033 and +0.025 ns) | release |
| top DRC, electrical, crossings, LVS, gate simulation, power | clean, within limits | clean with the kit's main and extra rules (862 rules), pass, pass, clean, pass, 200.4 mW (1.2: 199.4 mW) | release |
| `scan_en` into capture, both levels | 0, settle time of three `clk` periods | lane +0.161 ns; flat across both levels +0.849 ns setup and +0.792 ns hold over 10,454 endpoints at slow (untimed in 1.2) | release, sign-off and flat timing |
| ring reset inside a packet run | no register change, no response, nothing forwarded before an idle cycle | `ring_reset_run` passes, 16 release points over all four flits of a packet (fails on the 1.2 node) | `top:ring_reset_run`, release |
| supply pins | five TopMetal2 taps a rail on each of the north and south edges | 20 of 20 shapes at the die edge (VDD 5/5, VSS 5/5 at north and south) | release, `scripts/check_floorplan.tcl` |
| supply-tap ECO, metal only | no cell added, removed or moved | 0, 0, 0; no change on any layer below TopMetal2 (frozen, 16 of 16) | release, frozen check |
| static IR drop, each rail, top and lane added, at 1.25 times full load | 2% | VDD 1.259%, VSS 1.094% (`scripts/ir_combined.py`; top 0.941% and 0.837% against its 1%, lane 0.066% and 0.039%; 1.2: 1.258% and 1.094%) | release |
| core skew through the hierarchy | 0.6 ns | 0.529 ns at slow, 0.193 ns at fast, every mode (1.2: 0.415 and 0.156 ns) | release, flat timing |
| insertion through the hierarchy | 5.1 ns | 3.024 ns at slow (1.2: 2.961 ns) | release, flat timing |
| flat setup and hold, every mode | 0 | setup **-0.652 ns** at slow in `func`, `capture` and `bist` (32 endpoints, the top's miss), +1.902 ns at fast; hold +0.015 ns (1.2: +0.026 and +0.025 ns). The run in the release build, with the flat timing script of 6bc7e42, also failed its capture sessions on two timer warnings of its own `scan_en` search; the script was mended and run again on the same files | release, flat timing |
| chained rebuffers | none on a failing or near-failing path | the top's global route took out 228 behind the first of their chains (1.2: 81); `make rebuffer-chains` was not run on this build | release |
| capture from `rst_n` | 0 | bound by one shift period, met | release, flat timing |
| starting utilization | lane 52%, top own area 54%, each within half a point | lane 52.3%, top 53.9% | release, `scripts/check_floorplan.tcl` |
| die area | lane at most 1,055,000 um2, top at most 5,740,000 um2 | 1,043,764 um2, 5,686,990 um2 | release |
| channels between lanes | at most 40 um | 39.36 um | release |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 515/515/515, top 1,064/1,064/1,064/1,063 with 16 lockup latches; every chain shifts, loads, captures and unloads through the top ports, and the simulation agrees with the test access map | release, own checks |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass, MBIST_STATUS 0xD555555555 | release, own checks |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,660, top 28,247 (1.2: 28,039) | release, synthesis reports |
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
| `tests/four_state/`, `tests/faults/`, `tests/scan/`, `tests/mbist/` | the project's own checks |
| `constraints/` | SDC for each level, selecting the mode by `SIGNOFF_MODE` |
| `flow/` | OpenROAD stage scripts (`common/`, and setup, floorplan, power grid and clock files per level) |
| `eco/` | the supply-tap ECO of release 1.1, run by make on a copy of the 1.0 top |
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
    make top-taps             # the supply-tap ECO on a copy of that database, extracted, GDS (release 1.1)
    make signoff              # all of the above from a clean checkout, sign-off of the lane and the ECO's top, own checks
    make own-final            # scan, BIST, four-state, floorplan and flat timing checks on the final files
    make rebuffer-chains      # chained rebuffers at global route and in the final databases, timed
    make lane-synth FIT_WIDTH=18   # a trial width in a folder of its own
    make lane-picture top-picture PICTURE_STAGE=final

The stages after the clock tree are in `flow/routed.mk`: repair at the slow
and fast corners together, hold repair in shift and capture, global and
detailed routing with antenna repair, extraction in sessions of their own,
the ECO, and a second ECO round on a fresh extraction in a folder of its own
(`build/fte_lane_eco`, `build/fte_top_eco`), whose database and GDS are the
level's final ones. For release 1.1, `eco/supply_taps.mk` copies the
top's final database into `build/fte_top_taps` and runs the supply-tap ECO
on it; that database and its GDS are the top that is handed off. The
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
cases, and the four-state reset check. It ends with a line of the form
`N passed, N failed`; the run on commit 6bc7e42 gave 27 passed, 0 failed
beside other runs.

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

The lane gives SIGNOFF PASS; the top does not. `signoff/pending` holds the
top's setup miss. What the sign-off and the own checks leave out, and the
weaknesses known:

- The top misses setup by 0.641 ns at slow on 31 endpoints, from
  `u_xform.g_unit[1].first` through one 17 x 17 multiply into
  `product_high_re`, about 30 cells. The last gate, a `nor2b_2`, drives
  148 fF to the capture flop in 0.82 ns, and the capture clock comes about
  0.28 ns before the launching one. On the new netlist the repair after the
  tree ended at -0.749 ns, global route at -0.968 ns (1.2: -0.224 ns), and
  the two ECO rounds at -0.838 and -0.652 ns (runs/fte_top_route13.rst).
  Synthesis of the whole top came out different with the ring node change
  (28,247 cells against 28,039). Ways not yet tried: placing or sizing that
  last stage, an ECO that also buffers weak gates driving long wires, and
  useful skew on the product registers.
- The lane's setup margin is now set by `scan_en` in capture: +0.161 ns
  through its seven-buffer tree. Hold is thin: +0.007 ns at slow at the top's
  sign-off, from `u_xform.unit_parts` into the second transform memory,
  +0.015 ns in flat timing and +0.027 ns in the lane.
- The new top's detailed routing took about 70 minutes and held at eight
  violations, seven of them on TopMetal2, for three iterations before it
  cleared them; TopMetal2 now has no global-route adjustment.
- `--release` runs, `make views` and `make rebuffer-chains` were not run on
  the release 1.3 build.
- `remove_buffers` cannot run on a globally routed database here: it stops
  with a segmentation fault in the global router's net removal (OpenROAD
  26Q2). The flow unhooks the chained rebuffers by odb inside an
  incremental global route instead (`flow/common/routed.tcl`), and
  `make rebuffer-chains` counts the chains left at global route and in the
  final databases and times each one left; in the release 1.2 build there
  were none.
- The setup repair at global route still strings rebuffers; the flow takes
  them out after it rather than stopping the repair from making them.
- The ECO's repair reads a net that it has edited without that net's
  extracted parasitics, so its own slack is not the routed one; the second
  ECO round on a fresh extraction is what shows the routed figure.
- The top's own static drop on `VDD` is 0.941% at full load against its
  limit of 1% (1.2: 0.941%), since the pins sit at the die edge at the end
  of 20 um stubs (runs/supply_taps.rst). The combined figure at 1.25 times
  full load is 1.259%, against 2%.
- The ring connections in the integration notes are worked examples; the
  chip's own ring must still reach all twenty pin shapes.
- The four-state reset check simulates the RTL, not the final netlist. The
  ECO changes no logic (the frozen and equivalence checks of its sign-off).
- The remaining mutant survivors are read-register reloads of data that the
  macro still holds, an internal tag counter bit and a reset that every fit
  start repeats, none of which shows at the ports.
- The lane's TopMetal1 straps were left at 3 um: the combined drop at 1.25
  times full load is 1.258% on VDD against 2%, so the margin is not needed.
- CI does not run gate simulation, so a bench fault of the gate-netlist
  kind shows only in a full sign-off run.
- DRC: metal density is not checked and there is no fill. The lanes are
  black boxes in the top's DRC; the lane's GDS is checked by the lane's own
  run, whose `--record` run ran the kit's main and extra rules (862, clean).
  A `--release` run leaves the extra rules out above 10,000 cells, so both
  levels' `--release` runs ran the main rules only (590); the `--record`
  runs of the same build ran both.
- `make views` ran on the release 1.2 build and wrote all 26 views with every
  check passing; the views are not committed. The top's views come from the
  ECO's database.
