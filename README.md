# seymouria-fte

seymouria-fte is the film-thickness engine of an inline reflectometer, the
main compute block of a camera-head chip. It takes each camera column (512
samples of 16 bits), resamples it to uniform wavenumber, finds the dominant
fringe with a 256-point transform, and fits the top film's thickness by
Gauss-Newton in one of four fit lanes, returning one 64-bit result a column.
It is built for IHP SG13G2 at 120 MHz as four hardened `fte_lane` partitions
under `fte_top`, with 19 SRAMs, scan, March C- memory BIST and an IEEE 1149.1
TAP.

![fte_top with its four lanes, routed](runs/fte_top_final.png)

The design is **not signed off**: it is signed off only when both levels
give SIGNOFF PASS and every own check passes. Both levels were rebuilt by one
`make signoff` from a clean checkout of commit cd0056b, which took 2 h 4 min
(runs/release.rst). Release 1.0 is not marked, because that build is not
signed off.

- The top is **SIGNOFF FAIL** on one check: setup misses by 0.028 ns at
  slow on one endpoint of 9,510 (`u_xform.last_pass_rank[0]` to a unit
  operand register). In the make signoff run `levels` failed too, with the
  lane's first run; the top's run repeated on the same build after the lane
  rerun passes 29 checks, levels among them. DRC, LVS, electrical,
  crossings, gate simulation and the rest pass.
- The lane's run in that build failed gate simulation alone (28 checks
  passed), on two faulty-memory runs of the bench whose faults never reached
  the gate netlist's memories. The bench is fixed in a439703, and the lane's
  run was repeated on the same build: **SIGNOFF PASS**, 29 checks.
- Flat timing across both levels meets skew (0.415 ns against 0.6 ns),
  insertion (2.954 ns), hold in every mode and every fast figure; at slow it
  misses setup by 0.202 ns on the same top path and by 0.037 ns on one more.
- Scan through all 16 chains, March C- on all 19 memories, the four-state
  check and the floorplan check pass on the final netlists.

Every miss stands in `signoff/pending` with its cause and the attempts made.
The RTL is frozen as of commit 07eaeac, with three changes since (plan, RTL
freeze).

## Targets and results

"Release" is the `make signoff` of commit cd0056b from a clean checkout
(runs/release.rst); "lane rerun" is the lane's sign-off run repeated on that
build with the bench of commit a439703.

| target | limit | measured | run |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, release |
| lane, full sign-off | SIGNOFF PASS | release: FAIL, 28 passed, gatesim failed (bench fault naming); lane rerun: **PASS**, 29 passed | release, lane rerun, runs/signoff.csv |
| lane setup and hold, every mode, three corners | 0 | setup +0.382 ns at slow, hold +0.042 ns | release |
| lane electrical, DRC, LVS, routing, antennas, power | within limits, clean, clean, 0, none | pass (the two slews of cc8e976 are gone), clean, clean, 0, none, 35.6 mW | release |
| top, full sign-off | SIGNOFF PASS | release: FAIL, 28 passed, slack (setup -0.028 ns at slow, 1 endpoint) and levels (the lane's first run); top rerun after the lane rerun: FAIL, 29 passed, slack alone | release, top rerun, runs/signoff.csv |
| top DRC, electrical, crossings, LVS, gate simulation, power | clean, within limits | clean (taps on the grid), pass, pass, clean, pass, 196.7 mW | release |
| static IR drop, each rail, top and lane added, at 1.25 times full load | 2% | VDD 1.124%, VSS 1.052% (`scripts/ir_combined.py`; top 0.834% and 0.804%, lane 0.065% and 0.038%) | release, lane rerun |
| core skew through the hierarchy | 0.6 ns | 0.415 ns at slow, 0.154 ns at fast, every mode | release, flat timing |
| insertion through the hierarchy | 5.1 ns | 2.954 ns at slow | release, flat timing |
| flat setup and hold, every mode | 0 | setup -0.202 ns at slow (top's `u_xform.last_pass_rank[0]`, 2 endpoints), +1.810 ns at fast; hold +0.023 ns | release, flat timing |
| capture from `rst_n` | 0 | bound by one shift period, met | release, flat timing |
| starting utilization | lane 52%, top own area 54%, each within half a point | lane 52.3%, top 53.8% | release, `scripts/check_floorplan.tcl` |
| die area | lane at most 1,055,000 um2, top at most 5,740,000 um2 | 1,043,764 um2, 5,686,990 um2 | release |
| channels between lanes | at most 40 um | 39.36 um | release |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 515/515/515, top 1,064/1,064/1,063/1,063 with 16 lockup latches; every chain shifts, loads, captures and unloads through the top ports, and the simulation agrees with the test access map | release, own checks |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass, MBIST_STATUS 0xD555555555 | release, own checks |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,660, top 28,039 | release, synthesis reports |
| coverage, lines and branches | 90% | lane 100% / 100%; top 99.5% / 99.3% | release |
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
| `signoff/`, `designs/` | sign-off configuration and design descriptions per level |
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
    make top-eco              # fte_top on the lane's views, routed, two ECO rounds, GDS
    make signoff              # both levels to GDS from a clean checkout, both full sign-off runs, own checks
    make own-final            # scan, BIST, four-state, floorplan and flat timing checks on the final files
    make lane-synth FIT_WIDTH=18   # a trial width in a folder of its own
    make lane-picture top-picture PICTURE_STAGE=final

The stages after the clock tree are in `flow/routed.mk`: repair at the slow
and fast corners together, hold repair in shift and capture, global and
detailed routing with antenna repair, extraction in sessions of their own,
the ECO, and a second ECO round on a fresh extraction in a folder of its own
(`build/fte_lane_eco`, `build/fte_top_eco`), whose database and GDS are the
level's final ones. The project's own flat timing script across both
levels is `tests/flat_timing`.

## Test command

    make ci

This is what `.ci/run` calls, after it installs make, g++, perl and NumPy
where they are missing. It runs `signoff run --only
lock,design,bench,coverage` and the mutants check at both levels, takes the
lane through global placement and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`) and to its constraints (`signoff run
--early`), runs the early sign-off on the top's synthesized netlist, the
model check, a fresh run of the test case generators against the committed
cases, and the four-state reset check. It ends with a line of the form
`N passed, N failed`; the last run (commit cc8e976) gave 27 passed, 0 failed
in about 24 minutes beside other runs.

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
| GDS | `fte_top.gds` (four lanes merged), `fte_lane.gds` | `build/fte_top_eco/final.gds`, `build/fte_lane_eco/final.gds` |
| netlist | `fte_top.v`, `fte_lane.v` | each level's final database |
| LEF abstract | `fte_top.lef`, `fte_lane.lef` | each level's final database; the top's supply pins are its 10 TopMetal2 taps a rail |
| Liberty, slow, typical, fast | `fte_top_CORNER.lib`, `fte_lane_CORNER.lib` | the final database and that corner's SPEF, one session a corner, ideal drivers; the top on the lane views beside it |
| SPEF, three corners | `fte_top_CORNER.spef`, `fte_lane_CORNER.spef` | each level's `final_extracted_CORNER.spef` |
| SDC, func, shift, capture, bist | `fte_top_MODE.sdc`, `fte_lane_MODE.sdc` | `constraints/*.sdc` resolved on the final database with the slow and fast SPEF |

`scripts/ir_combined.py` adds the top's and the lane's static drop per rail
from their sign-off runs (same full-load window), scales the sum by 1.25 and
holds it to 2%.

## Open items

Every sign-off item that is not met stands in `signoff/pending` with its
figure, its cause and the attempts made. Beyond those:

- A development build of the same flow failed `crossings`, because its scan
  chain ran from the ring reset synchronizer's first stage into a lockup
  latch, and read 0.606 ns of flat skew, because its lane branch routed
  unevenly. The release build has neither. Scan stitching keeps a latch off
  a synchronizer's output from commit dc05e95 on, not yet built in full.
  Lining the lanes up again on the routed database, against flat arrivals,
  would guard the skew.
- The lane's two slews and the top's last setup paths are for an ECO round
  on a fresh extraction, which the lane does not have yet.
- The top's supply taps sit on the outermost TopMetal2 straps of each rail,
  behind the other rail's strap, and TopMetal2 is the top layer, so a parent
  cannot reach every tap on that layer (doc/integration.rst).
- The remaining mutant survivors are read-register reloads of data that the
  macro still holds, an internal tag counter bit and a reset that every fit
  start repeats, none of which shows at the ports.
- The lane's TopMetal1 straps were left at 3 um: the drop at 1.25 times full
  load is 1.13% on VDD against 2%, so the margin is not needed.
- `signoff run --release` ran on the lane (SIGNOFF FAIL on the slews and on
  the mutants of the design's own bench, since mended), not on the top,
  whose plain run already fails.
- `make views` ran on the release build after its `make signoff` and wrote
  all 26 views with every check passing; the views are not committed.
