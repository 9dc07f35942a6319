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

The design is **not signed off**. Both levels are routed, streamed to GDS
and signed off in full on the flow of commit 9d9ca88, and both runs are
recorded in runs/signoff.csv. The lane is **SIGNOFF PASS** with 28 checks
passed (runs/fte_lane_route.rst). The top is **SIGNOFF OPEN** with 28 checks
passed after a second ECO round (flow of f259361). Setup misses by
0.183 ns at slow on two endpoints, hold is met, and two slews are 0.2% over
their limit (runs/fte_top_route.rst,
signoff/pending). The RTL is frozen as of commit 07eaeac, with one change
since (plan, RTL freeze).

## Targets and results

| target | limit | measured | source |
|---|---|---|---|
| throughput, sustained workload | at most 2,000 cycles a column | 1,836 (full and half input rate) | `top:workload`, commit 255ee81 |
| lane, routed, full sign-off | SIGNOFF PASS | PASS: 28 passed | runs/fte_lane_route.rst, runs/signoff.csv |
| lane setup and hold, every mode, three corners | 0 | setup +0.706 ns at slow, hold +0.048 ns | lane sign-off run, flow of 9d9ca88 |
| lane DRC, LVS, routing, antennas, IR drop, power | clean, clean, 0, none, 0.6% | 0 markers, clean, 0 violations, none, 0.05%, 35.3 mW | lane sign-off run, flow of 9d9ca88 |
| top, routed, full sign-off | SIGNOFF PASS | OPEN: 28 passed (DRC main rules, LVS, routing, antenna, IR drop, levels among them); slack, electrical open | runs/fte_top_route.rst, runs/signoff.csv |
| top setup and hold, sign-off | 0 | setup -0.168 ns at slow (func, capture, bist; 5 endpoints), hold -0.035 ns at fast (2 endpoints) | top sign-off run, flow of 9d9ca88 |
| top static IR drop, power | 1.0% of the top's share | VSS 0.78%, VDD 0.80%, 196.9 mW | top sign-off run, flow of 9d9ca88 |
| core skew, insertion through the hierarchy | 0.6 ns, 5.1 ns | 1.086 ns, 3.76 ns at slow (both final netlists and extracted parasitics, flat timing script, flow of 9d9ca88); flat setup -0.349 ns, hold -0.079 ns, capture -1.773 ns from rst_n | runs/fte_top_route.rst |
| lane clock | insertion at most 1.8 ns | mean arrival 1.666 ns at slow, skew 0.250 ns, clock slew 59 ps at typical | lane sign-off run, flow of 9d9ca88 |
| starting utilization | lane 52%, top own area 54% | lane 53.4% (57.0% routed), top 53.4% at floorplan | scripts/check_floorplan.tcl |
| channels between lanes | at most 40 um | 33.12 um | scripts/check_floorplan.tcl |
| scan chains | 16, each within 5% of the longest at its level, shift simulation on the final netlist | lane 515/515/515, top 1,063/1,062/1,062/1,062 with 16 lockup latches; shift, capture and unload pass on both final netlists | tests/scan, runs/fte_top_route.rst |
| March C- on 19 SRAMs through the TAP | all pass on the final netlist, per-memory status | all 19 pass on both final netlists, MBIST_STATUS 0xD555555555 | tests/mbist |
| cells, synthesized (buffers and ties aside) | ceiling 34,000 lane, 30,000 top | lane 15,660, top 28,351 | synthesis reports |
| coverage, lines and branches | 90% | lane 100% / 100% (97.7% / 96.1% from the top bench alone); top 99.5% / 99.2% | sign-off coverage check |
| mutants | 26 of 30, 14 of 20 in control | lane 26 / 17; top 27 / 14 | sign-off mutants check |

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
    make top-final top-gds top-eco        # fte_top on the lane's views, then its second ECO round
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
form `N passed, N failed`; the last run (commit 466ede4) gave 24 passed,
0 failed in about 25 minutes beside other runs.

## Open items

Every sign-off item that is not met stands in `signoff/pending` with its
figure. Beyond those:

- The top's last misses (five setup endpoints behind `u_xform.pass[0]`,
  two SRAM data inputs at hold, four pins near their slew and capacitance
  limits) are for a second ECO round on the routed database.
- Flat timing fails the 0.6 ns skew limit (1.086 ns), reads hold -0.079 ns
  at fast where the top's run on the lane's view reads -0.035 ns, and finds
  -1.773 ns in capture from `rst_n` to the lanes' flops. With the reset
  synchronizers bypassed in capture, the top's and the lane's shares of one
  period together exceed it, which neither level's own run sees.
- The sign-off reads each lane's current at mid-height of its TopMetal1
  straps. Wider lane straps (6 um) brought the drop at the lanes to 0.68% in a
  static model of the earlier top grid, without the wide south straps that
  now give 0.78%, so they would add margin at the lane's next rebuild.
- `flow/fte_lane/setup.tcl` still labels its adder settings as a trial. The
  comment changes with the lane's next rebuild, because a changed input
  reruns every stage after synthesis.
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
