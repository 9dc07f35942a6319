# seymouria-fte

seymouria-fte is the film-thickness engine of an inline reflectometer, the
main compute block of a camera-head chip. It takes each camera column (512
samples of 16 bits), resamples it to uniform wavenumber, finds the dominant
fringe with a 256-point transform, and fits the top film's thickness by
Gauss-Newton in one of four fit lanes, returning one 64-bit result a column.
It is built for IHP SG13G2 at 120 MHz as four hardened `fte_lane` partitions
under `fte_top`, with 19 SRAMs, scan, March C- memory BIST and an IEEE 1149.1
TAP.

![fte_lane routed](runs/fte_lane_final.png)

The design is **not signed off**. The lane is routed, streamed to GDS and
signed off in full: **SIGNOFF OPEN**, 26 checks passed, with setup
(-0.141 ns at slow) and 23 SRAM input slews open (runs/fte_lane_route.rst). The top is routed (no global-route
overflow, 0 router violations), streamed to GDS and run through the full
sign-off once at commit b752596: **SIGNOFF FAIL**, recorded in
runs/signoff.csv, with setup -2.245 ns at slow, 169 slews, VSS drop 1.12%
and 16 unlisted lockup latches open (signoff/pending,
runs/fte_top_route.rst). The RTL is frozen as of commit 07eaeac
(plan, RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, commit 255ee81 |
| lane, routed, full sign-off | SIGNOFF PASS | OPEN: 27 passed; electrical open (one pin at 300.1 fF against 300) | runs/fte_lane_route.rst, runs/signoff.csv |
| lane setup and hold, every mode, three corners | 0 | setup +0.358 ns at slow, hold +0.050 ns | lane sign-off run, flow of 81e684b |
| lane DRC, LVS, routing, antennas, IR drop, power | clean, clean, 0, none, 0.6% | 0 markers, clean, 0 violations, none, 0.05%, 35.3 mW | lane sign-off run, flow of 81e684b |
| top, routed, full sign-off | SIGNOFF PASS | FAIL at b752596: DRC, LVS, routing, antenna, clocks, crossings pass; slack, electrical, ir, structure, levels open | runs/fte_top_route.rst, runs/signoff.csv |
| top setup and hold, sign-off | 0 | setup -2.245 ns at slow, hold +0.012 ns | top sign-off run, b752596 |
| core skew, insertion through the hierarchy | 0.6 ns, 5.1 ns | 1.155 ns, 3.82 ns at slow (routed lane, repaired top, flat timing script) | runs/fte_top_route.rst |
| lane clock | insertion at most 1.8 ns | 1.72 ns (view), mean arrival 1.63 ns, skew 0.204 ns; not yet read again on the current build | lane sign-off run of the 07eaeac build |
| starting utilization | lane 52%, top own area 54% | lane 53.4% (57.0% routed), top 52.5% at floorplan | scripts/check_floorplan.tcl |
| channels between lanes | at most 40 um | 33.12 um | scripts/check_floorplan.tcl |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 515/515/515, top 1,022/1,022/1,022/1,021 with 16 lockup latches; shift and capture pass on the routed lane netlist (before its second ECO) with the repaired top netlist | tests/scan, runs/fte_top_route.rst |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass on the routed lane netlist (before its second ECO) with the repaired top netlist, MBIST_STATUS 0xD555555555 | tests/mbist |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,660, top 27,901 | synthesis reports |
| coverage, lines and branches | 90% | lane 100% / 100% (97.7% / 96.1% from the top bench alone); top 99.5% / 99.2% | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 17; top 27 / 15 (second draw 29 / 20) | sign-off mutants check |

The estimate of 15,000 cells at the top is missed by a factor of two. Most of
it is the transform, which needs six real 17 x 17 multiplies a cycle to hold
the port closed for only about 560 cycles a column (see the run record). The
die and core outlines of both levels are in the plan (Measured outline).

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

    make lane-final lane-gds lane-views   # fte_lane to a routed, extracted database, GDS and timing views
    make top-final top-gds                # fte_top on the lane's views (global routing overflows today)
    make signoff              # both levels to GDS from a clean checkout, both full sign-off runs, own checks
    make own-final            # scan, BIST, four-state, floorplan and flat timing checks on the final files
    make lane-synth FIT_WIDTH=18   # a trial width in a folder of its own
    make lane-picture top-picture PICTURE_STAGE=final

The stages after the clock tree are in `flow/routed.mk`: repair at the slow
and fast corners together, hold repair in shift and capture, global and
detailed routing with antenna repair, extraction in sessions of their own,
the ECO and the GDS. The project's own flat timing script across both
levels is `tests/flat_timing`.

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run --only lock,design,bench`
and then the mutants check at both levels, takes the lane through global
placement and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`) and to its constraints (`signoff run
--early`), runs the early sign-off on the top's synthesized netlist, and runs
the model check and the four-state reset check. It ends with a line of the
form `N passed, N failed`; the last run (commit 9fc067b) gave 24 passed,
0 failed in about 25 minutes beside other runs.

## Open items

Every sign-off item that is not met stands in `signoff/pending` with its
figure. Beyond those:

- The top's global routing overflows: placement spread top cells down the
  channels between the lanes, and the lane abstract leaves them no
  horizontal layer but TopMetal2. The floorplan now blocks the channels for
  placement, which cut the overflow of a ten-iteration trial from 25,133 to
  2,974 and took the top's setup after repair from -3.40 to -1.70 ns. The
  top's global routing with it had not finished in this session.
- Top setup is -3.40 ns after repair on placement estimates; the transform's
  cells spread along the 3.3 mm spine. The top's own flat skew is 0.68 ns.
- The lane's worst setup paths are 40- and 42-bit ripple-carry chains in the
  accumulators and the divider. The depth-first ABC script fixes that at the
  top, but at the lane it costs 12.7% of cell area, more than its 52%
  floorplan target allows.
- SRAM input slews in the lane: a 30% slew margin in the ECO's repair made
  them worse (12 to 23 pins at slow); the drivers need sizing instead.
- `make signoff` has not been run end to end from a clean checkout; its steps
  were run one by one.
- `scripts/check_floorplan.tcl` counts only `sg13g2_sdfrbpq_*` as scan flops
  and traces chains through buffers and delay cells alone.
- `flow/common/routed.tcl` still holds an unused single-session version of
  `read_level_parasitics`, kept so that the stages already built need no
  rerun; `flow/common/extraction.tcl` replaces it.
- Surviving mutants that only a faulty memory could expose (BIST fail
  detection, idle SRAM reads) are listed in the mutants reports; the bars
  are met at both levels.
