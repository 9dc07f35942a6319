# seymouria-fte

seymouria-fte is the film-thickness engine of an inline reflectometer, the
main compute block of a camera-head chip. It takes each camera column (512
samples of 16 bits), resamples it to uniform wavenumber, finds the dominant
fringe with a 256-point transform, and fits the top film's thickness by
Gauss-Newton in one of four fit lanes, returning one 64-bit result a column.
It is built for IHP SG13G2 at 120 MHz as four hardened `fte_lane` partitions
under `fte_top`, with 19 SRAMs, scan, March C- memory BIST and an IEEE 1149.1
TAP.

![fte_top after detailed placement](runs/fte_top_place.png)

The design is **not signed off**. Both levels are placed at the slow corner in
functional mode; clock trees at the top, routing, GDS and the full sign-off
runs are still to come.

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, commit 255ee81 |
| setup, slow corner, placed, every mode | WNS within -0.42 ns at placement, 0 at sign-off | lane -0.130 ns, top -0.002 ns (func, capture, bist), shift positive; lane RTL c8e86cd, top RTL 255ee81 | runs/placed_modes.rst |
| setup and hold, all modes, both corners, routed | 0 | not run | |
| core skew, insertion through the hierarchy | 0.6 ns, 5.1 ns | lane tree alone: insertion 1.54 ns; top tree not built | runs/fte_lane_place.rst |
| static IR drop at 1.25 x full-load power | 2% (top 1.0%, lane 0.6%) | not run | |
| starting utilization | lane 52%, top own area 54% | lane 52.5%, top 52.5% | runs/fte_lane_place.rst, runs/fte_top_place.rst |
| channels between lanes | at most 40 um | 33.12 um | runs/fte_top_place.rst |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 516/515/515, top 1,022/1,022/1,022/1,021 with 16 lockup latches; shift and capture pass on the placed netlists (`make scan-sim`), final netlist not yet | runs/fte_top_place.rst, tests/scan |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass on the RTL (`top:tap`) and on the placed netlists, MBIST_STATUS 0xD555555555 (`make mbist-sim`); final netlist not yet | tests/mbist |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,838, top 31,221 | runs/lane_width_trial.rst, runs/fte_top_place.rst |
| coverage, lines and branches | 90% | lane 98.8% / 97.6%; top passes | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 17; top 27 / 15 (second draw 29 / 20) | sign-off mutants check |

The estimate of 15,000 cells at the top is missed by a factor of two. Most of
it is the transform, which needs six real 17 x 17 multiplies a cycle to hold
the port closed for only about 560 cycles a column (see the run record).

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

    make lane-place          # fte_lane: synthesis, floorplan, global and detailed placement
    make lane-cts lane-abstract
    make top-place           # fte_top on the lane's abstract and slow timing view
    make lane-synth FIT_WIDTH=18   # a trial width in a folder of its own
    make lane-modes top-modes      # placed timing in func, shift, capture and bist
    make scan-sim mbist-sim        # scan shift and memory BIST on the stitched netlists

## Test command

    make ci

This is what `.ci/run` calls. It runs `signoff run --only lock,design,bench`
and then the mutants check at both levels, takes the lane through global
placement and holds it to the floorplan and scan targets
(`scripts/check_floorplan.tcl`) and to its constraints (`signoff run
--early`), runs the early sign-off on the top's synthesized netlist, and runs
the model check and the four-state reset check. It ends with a line of the
form `N passed, N failed`; the last run before this commit gave 24 passed,
0 failed in about 18 minutes.

## Open items

Every sign-off check that needs a routed database stands in
`signoff/pending` with its figure. Beyond those:

- The top has no clock tree yet, and neither level is routed. Hold is not
  repaired: SRAM inputs ask for about 0.8 ns at the slow corner
  (runs/placed_modes.rst).
- The top synthesizes to 31,221 cells against the plan's 15,000, within the
  1.5 times that the size check allows over the 30,000 ceiling.
- The crossings between `clk`, `ring_clk` and `tck` have no `[[crossing]]`
  entries yet, because the check needs the final netlist.
- The lane's power will be taken from the top's workload window once the
  lane's sign-off bench is the top bench at `dut.u_lane0`; today the lane's
  configuration has no `[power]` table.
- Surviving mutants that only a faulty memory could expose (BIST fail
  detection, idle SRAM reads) are listed in the mutants reports; the bars
  are met at both levels.
