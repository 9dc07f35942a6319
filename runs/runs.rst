Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner (slow_1p08V_125C) in functional mode with 5% derates and 250 ps
of uncertainty; hold is with ideal clocks before any tree at that level,
and at the fast corner with the tree built once repair runs after it.
Overflow and DRC count stay empty until routing. Area is the standard-cell
area after the stage, macros aside.

.. list-table::
   :header-rows: 1

   * - run
     - level, RTL commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
   * - lane_width_trial
     - fte_lane at 14, 16, 18, c8e86cd
     - synthesis (18 also to the clock tree)
     - 18: -0.017 placed
     - 18: -0.017
     -
     -
     -
     - 223,533 / 237,864 / 248,711 with scan flops
   * - fte_lane_place
     - fte_lane, c8e86cd
     - detailed placement
     - -0.130
     - -0.523
     - +1.09
     -
     -
     - 237,873 at floorplan
   * - fte_lane_place
     - fte_lane, c8e86cd
     - clock tree, no repair after it
     - -0.221
     - -2.051
     -
     -
     -
     -
   * - fte_top_place (lane view before its tree)
     - fte_top, before 4e6fd10
     - detailed placement
     - -0.403
     - -4.001
     -
     -
     -
     -
   * - fte_top_place
     - fte_top, 255ee81
     - detailed placement
     - -0.002
     - -0.002
     - +0.631
     -
     -
     - 555,328
   * - fte_lane_route (first full sign-off)
     - fte_lane, 07eaeac
     - routed, GDS, sign-off OPEN (25 passed)
     - -0.140
     - -0.441
     - +0.098 (fast)
     - 0
     - 0
     - 274,423
   * - fte_lane_route (ECO with antenna repair, recorded)
     - fte_lane, 07eaeac
     - routed, GDS, sign-off OPEN (26 passed)
     - -0.141
     - -0.494
     - +0.094 (fast)
     - 0
     - 0
     - 274,909
   * - fte_top_route
     - fte_top, 07eaeac
     - repair after the tree; global route overflows
     - -3.398
     -
     - +0.050 (fast)
     - 25,133
     -
     -
   * - fte_top_route (first full sign-off)
     - fte_top, 07eaeac, flow b752596
     - routed, GDS, sign-off FAIL
     - -2.245
     -
     - +0.012
     - 0
     - 0
     - 620,597
   * - fte_lane_route (prefix adders, correlated layer RC, new ECO)
     - fte_lane, 07eaeac, flow 81e684b
     - routed, GDS, sign-off OPEN (27 passed)
     - +0.358
     -
     - +0.050
     - 0
     - 0
     - 282,843
   * - fte_lane_route (ECO sizes up drivers near their limits)
     - fte_lane, 07eaeac, flow 9d9ca88
     - routed, GDS, sign-off PASS (28 passed)
     - +0.706
     -
     - +0.048
     - 0
     - 0
     - 282,907
   * - fte_top_route (wide south straps, new ECO)
     - fte_top, 07eaeac, flow b21fb03
     - routed, GDS, sign-off OPEN (27 passed)
     - -1.638 (capture), -1.005 (func)
     -
     - +0.068
     - 0
     - 0
     - 633,530
   * - fte_top_route (partial products apart, ECO limit pass)
     - fte_top, 9d9ca88
     - routed, GDS, sign-off OPEN (28 passed)
     - -0.168
     -
     - -0.035
     - 0
     - 0
     - 626,385
   * - fte_top_route (ECO round after the last one)
     - fte_top, 9d9ca88, flow f259361
     - second ECO round, sign-off OPEN (28 passed)
     - -0.183
     -
     - +0.057
     - 0
     - 0
     - 626,674
   * - closure, release build (lane), one ``make signoff`` from a clean checkout
     - fte_lane, c589d5d, flow cc8e976
     - routed, GDS, sign-off FAIL (28 passed, electrical failed)
     - +0.381
     - 0
     - +0.041
     - 0
     - 0
     - 286,525
   * - closure, development build (top on a lane built before the ECO's buffering change)
     - fte_top, c589d5d, flow cc8e976
     - routed, GDS, two ECO rounds, sign-off FAIL (crossings failed, slack open)
     - -0.249
     - -1.781
     - met
     - 0
     - 0
     - 649,528
   * - closure, release build (top), one ``make signoff`` from a clean checkout
     - fte_top, c589d5d, flow cc8e976
     - routed, GDS, two ECO rounds, sign-off FAIL (26 passed; DRC, levels failed, slack open)
     - -0.291
     - -1.705
     - +0.209 (slow)
     - 0
     - 64 (tap shapes off grid)
     - 650,112
   * - release build (lane) of cd0056b, one ``make signoff`` from a clean checkout (runs/release.rst)
     - fte_lane, c589d5d, flow cd0056b
     - routed, GDS, two ECO rounds, sign-off FAIL (28 passed, gatesim failed on the bench's fault naming)
     - +0.382
     - 0
     - +0.042
     - 0
     - 0
     - 286,610
   * - release build (top) of cd0056b, one ``make signoff`` from a clean checkout (runs/release.rst)
     - fte_top, 6ca170f, flow cd0056b
     - routed, GDS, two ECO rounds, sign-off FAIL (28 passed; slack, levels failed)
     - -0.028
     - -0.028
     - +0.042
     - 0
     - 0
     - 638,610
   * - release build (top) of cd0056b, sign-off repeated after the lane rerun passed (runs/release.rst)
     - fte_top, 6ca170f, flow cd0056b
     - sign-off FAIL (29 passed; slack failed, levels passed)
     - -0.028
     - -0.028
     - +0.042
     - 0
     - 0
     - 638,610
   * - top far-buffer ECO, development build on the release build of cd0056b, from the first ECO round (runs/closure.rst)
     - fte_top, 6ca170f, flow 0eab5a5
     - two ECO rounds, GDS, sign-off of slack and the rest (lvs read a copied folder; drc, mutants, levels stopped)
     - +0.145
     - 0
     - +0.042
     - 0
     -
     -
   * - groute chain trial, development build from the top's global route (runs/closure.rst)
     - fte_top, 6ca170f, flow 0eab5a5 with chain removal after global-route repair
     - global route (stopped at detailed routing)
     - -0.213 (groute)
     -
     - +0.05 (fast)
     - 0
     -
     -
   * - release build (lane) of 0eab5a5, release 1.0, one ``make signoff`` from a clean checkout and ``--release`` (runs/release.rst)
     - fte_lane, c589d5d, flow 0eab5a5
     - routed, GDS, two ECO rounds, SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30)
     - +0.382
     - 0
     - +0.042
     - 0
     - 0
     - 286,608
   * - release build (top) of 0eab5a5, release 1.0, one ``make signoff`` from a clean checkout and ``--release`` (runs/release.rst)
     - fte_top, 6ca170f, flow 0eab5a5
     - routed, GDS, two ECO rounds, SIGNOFF PASS (30), ``--release`` SIGNOFF PASS (31)
     - +0.145
     - 0
     - +0.042
     - 0
     - 0
     - 638,600
   * - supply_taps (development, first arrangement)
     - fte_top, 6ca170f, flow bc0d124
     - supply-tap ECO on the 1.0 database, ``signoff --only ir``: drop 1.046% on ``VSS`` over the 1% limit
     - not run
     -
     -
     - 0
     -
     - 638,600
   * - release 1.1 (runs/release.rst, runs/supply_taps.rst)
     - fte_top_taps, 6ca170f, flow 7e999a2
     - supply-tap ECO, SIGNOFF PASS (31), DRC with the extra rules clean
     - +0.145
     - 0
     - +0.042
     - 0
     - 0
     - 638,600
   * - groute chain trial, every chain cell taken out (development, from the release 1.1 top's ``hold_capture.odb``; runs/closure.rst)
     - fte_top, 6ca170f, flow 58ca595 with the first rebuffer of each chain removed too
     - global route
     - -0.241 (groute)
     -
     - +0.031 (fast, on a fresh global route of its database)
     - 0
     -
     -
   * - groute chain removal as in the flow, development build of 58ca595 from the release 1.1 top's ``hold_capture.odb`` (runs/closure.rst)
     - fte_top, 6ca170f, flow 58ca595
     - routed, two ECO rounds, ``signoff --only timing`` on the kit's views
     - -0.224 (groute), +0.026 (second ECO round), +0.033 (sign-off)
     - 0 (sign-off)
     - +0.025 (sign-off, fast)
     - 0
     - 0
     -
   * - release build (lane) of 58ca595, release 1.2, one ``make signoff`` from a clean checkout and ``--release``, kit's views (runs/release.rst)
     - fte_lane, c589d5d, flow 58ca595
     - routed, GDS, two ECO rounds, SIGNOFF PASS (29), ``--release`` SIGNOFF PASS (30)
     - +0.338
     - 0
     - +0.027
     - 0
     - 0
     - 286,608
   * - release 1.2, release build of 58ca595, kit's views (runs/release.rst, runs/closure.rst)
     - fte_top_taps, 6ca170f, flow 58ca595
     - routed, two ECO rounds, supply-tap ECO, SIGNOFF PASS (31), DRC with the extra rules clean, ``--release`` SIGNOFF PASS (32)
     - +0.033
     - 0
     - +0.025
     - 0
     - 0
     - 638,066
   * - first top build of the new RTL, flow of 5a90278 (development; runs/fte_top_route13.rst)
     - fte_top, fca7105, flow 5a90278
     - global route, stopped by DPL-0036 (83 wire buffers without a row)
     - -5.555 (groute, before repair)
     -
     - -2.829 (slow, groute before repair)
     - 0 after 33 extra iterations
     -
     - 607,383 after repair
   * - slices over their pins, lanes' scan_en out of the repair, old route figures (development; runs/fte_top_route13.rst)
     - fte_top, fca7105
     - global route, stopped by DPL-0036 (51 wire buffers)
     - -2.040 (groute, before repair)
     -
     - +0.097 (slow), -0.077 (fast)
     - 0 after 34 extra iterations
     -
     -
   * - development build of 6bc7e42, stage by stage (runs/fte_top_route13.rst, runs/scan_enable.rst)
     - fte_top_taps, fca7105, flow 6bc7e42
     - routed, two ECO rounds, supply-tap ECO, sign-off: slack fails (databases byte-identical to the release build's from the second ECO round on)
     - -0.968 (groute), -0.781 (droute), -0.838 (first ECO round), -0.652 (second), -0.641 (sign-off)
     - -3.701 (sign-off, 31 endpoints)
     - +0.015 (flow)
     - 0
     - 0 (router)
     - 648,233 after the first ECO round
   * - release build (lane) of 6bc7e42, release 1.3, one ``make signoff`` from a clean checkout (runs/release.rst)
     - fte_lane, c589d5d, flow 6bc7e42
     - routed, GDS, two ECO rounds, SIGNOFF PASS (29)
     - +0.161 (capture, ``scan_en``), +0.338 (other modes)
     - 0
     - +0.027
     - 0
     - 0
     - 286,608
   * - release 1.3, release build of 6bc7e42 (runs/release.rst, runs/fte_top_route13.rst)
     - fte_top_taps, fca7105, flow 6bc7e42
     - routed, two ECO rounds, supply-tap ECO, SIGNOFF FAIL on slack alone (30 of 31 pass), DRC with the extra rules clean
     - -0.641
     - -3.701 (31 endpoints)
     - +0.007 (slow)
     - 0
     - 0
     - 648,233
   * - eco_estimates_trial, ECO on release 1.3's routed top and lane, placement estimates over the whole round (development; runs/fte_top_eco14.rst)
     - fte_top and fte_lane, fca7105 and c589d5d
     - top: first ECO round (6 threads), second stopped by GRT-0116; lane: stopped by EST-0104
     - -0.378 (top, first round)
     -
     - +0.019 (top, slow)
     -
     -
     -
   * - eco_source_trial, lane ECO with the estimates' source set for the whole round (development; runs/fte_top_eco14.rst)
     - fte_lane, c589d5d
     - two ECO rounds
     - +0.338
     -
     - -0.003 (fast; -0.005 with a hold margin of 0.04 ns)
     -
     -
     -
   * - eco_9cf6e7f, ECO with pin swaps routed again, weak drivers buffered, setup repair on estimates (development; runs/fte_top_eco14.rst)
     - fte_top_taps, fca7105, flow 9cf6e7f
     - two ECO rounds, supply-tap ECO, sign-off: every check passes but slack (lane's rounds byte-identical to release 1.3's)
     - -0.345 (first round), -0.197 (second), -0.185 (sign-off)
     -
     - +0.012 (sign-off, slow)
     -
     - 0 (LVS and DRC clean)
     -
   * - eco_skew_trial and eco_0e0848b, the same with useful skew (development; runs/fte_top_eco14.rst)
     - fte_top, fca7105, flow f08fe7c (6 threads) and 0e0848b
     - two ECO rounds
     - -0.097 (first round), -0.023 (6 threads) and -0.017 (second)
     -
     - +0.025 (slow)
     -
     -
     -
   * - eco_814860d, useful skew without pin swaps (development; runs/fte_top_eco14.rst)
     - fte_top, fca7105, flow 814860d
     - two ECO rounds; setup met, core skew about 0.762 ns against 0.6 (29 registers clocked later), so the skew was taken out
     - +0.006 (first and second round)
     - 0
     - +0.018 (slow), +0.022 (fast)
     -
     -
     -
   * - release 1.4, release build of eda1a83 (runs/release.rst, runs/fte_top_eco14.rst)
     - fte_top_taps, fca7105, flow eda1a83
     - routed (droute byte-identical to 1.3's), two ECO rounds, supply-tap ECO, SIGNOFF OPEN on slack alone (30 of 31 pass), DRC with the extra rules clean; lane SIGNOFF PASS (29), byte-identical to 1.3's
     - -0.184 (first and second ECO round), -0.171 (sign-off)
     - -1.505 (sign-off, 22 endpoints)
     - +0.028 (fast), +0.034 (slow)
     - 0
     - 0
     - 648,252
   * - top development build of 8fa5c04 (runs/fte_top_divider15.rst)
     - fte_top_taps, 74f7dcb, flow 8fa5c04
     - routed, two ECO rounds, supply-tap ECO; sign-off of slack alone passes but for the stale pending row; flat timing fails on core skew (0.615 ns)
     - +0.004 (flow, after the ECO), +0.005 (sign-off); -0.809 at detailed route
     - 0
     - +0.022 (fast), +0.054 (slow)
     - 0
     - 0
     - 653,371
   * - eco_lane_taps_trial, first ECO round with the lane clock taps on that build's droute.odb, 6 threads (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow 914d470
     - first ECO round, extracted; byte-identical to the release 1.5 build's first round at 8 threads
     - +0.002
     - 0
     - +0.011 (fast), +0.053 (slow)
     - 0
     - 0
     -
   * - channel_trial, channels of 39.84 um (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow 914d470 with the wider channels
     - stopped in placement on the supply check (PSM-0069, Metal1 rails between the transform memories unconnected)
     -
     -
     -
     -
     -
     -
   * - release 1.5, release build of 914d470 (runs/release.rst)
     - fte_top_taps, 74f7dcb, flow 914d470
     - routed, two ECO rounds, supply-tap ECO, SIGNOFF PASS (31 checks), DRC with the extra rules clean; lane SIGNOFF PASS (29), byte-identical to 1.4's; own floorplan check fails on utilization (54.51%)
     - +0.004 (second ECO round), +0.005 (sign-off)
     - 0
     - +0.022 (fast), +0.043 (slow)
     - 0
     - 0
     - 653,327
   * - taller_core_trial, core one row taller (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow 6f4f8ab
     - placement, supply check clean, utilization 54.04% at floorplan
     - +0.022 placed
     -
     -
     -
     -
     -
   * - taller_core_dev, development build of the taller core (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow 6f4f8ab
     - first ECO round, extracted; stopped there
     - -0.322 (first ECO round), -0.377 (detailed routing)
     -
     - +0.043 (fast)
     - 0
     - 0
     -
   * - eco_round3_trial, a third ECO round on the second round's database of the release 1.6 build (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow ac318b8
     - third ECO round, extracted; byte-identical to the release build's third round
     - +0.122
     - 0
     - +0.046 (fast)
     - 0
     - 0
     -
   * - supply_band_trial, the band step on the second round's database of that build (runs/fte_top_divider15.rst)
     - fte_top, 74f7dcb, flow ac318b8 with the band step
     - one net routed again, no DRC or antenna violation; the supply-tap ECO placed all twenty stubs
     -
     -
     -
     - 0
     - 0
     -
   * - release 1.6, release build of 54a08c2 (runs/release.rst)
     - fte_top_taps, 74f7dcb, flow 54a08c2
     - routed, three ECO rounds, band step, supply-tap ECO, SIGNOFF PASS (31 checks), DRC with the extra rules clean; lane SIGNOFF PASS (29), byte-identical to 1.5's; every own check passes (utilization 54.04%)
     - +0.123 (supply-tap database), +0.126 (sign-off)
     - 0
     - +0.047 (fast), +0.179 (slow)
     - 0
     - 0
     - 653,041
   * - lane_16_rebuilt, the release 1.6 lane built again from 08ce83a on the 1.7 build's ``hold_capture.odb`` (runs/antenna_diodes.rst)
     - fte_lane, 74f7dcb, flow 08ce83a
     - second ECO round, GDS; strict antenna check FAIL, three SRAM input gates over the limit (251.13 at most, 28 items)
     - +0.339 (flow's extraction)
     -
     - +0.022 (fast)
     - 0
     - 0
     -
   * - diode_step_dev, first lane build of the antenna diode step, 7412cae (runs/antenna_diodes.rst)
     - fte_lane, 74f7dcb, flow 7412cae
     - second ECO round, sign-off FAIL on DRC alone (one NW.b1 under the trig table's pin edge); stopped with the top in detailed routing
     - +0.336 (flow's extraction), +0.067 (sign-off)
     -
     - +0.024 (fast)
     - 0
     - 1
     -
   * - lane 1.7, release build of the lane with the diode step, 54f755d (runs/antenna_diodes.rst)
     - fte_lane, 74f7dcb, flow 54f755d
     - second ECO round, SIGNOFF PASS (29), ``--release`` PASS (30); strict antenna check PASS (0 failing, one gate standing at 201.89)
     - +0.337 (flow's extraction), +0.076 (sign-off, ``capture`` on ``scan_en``)
     -
     - +0.038 (fast)
     - 0
     - 0
     - 291,030
   * - diodes_past_halo_trial, the lane's SRAM pin diodes past the halo (runs/antenna_diodes.rst)
     - fte_lane, 74f7dcb, flow 63db646 with the trial's diode step
     - second ECO round, GDS; keep-out 20 um at all four SRAMs, strict antenna check PASS with none standing; the same lane built from 48ca3ec is byte-identical and gives SIGNOFF PASS (29), setup +0.111, hold +0.027
     - -0.121 (groute), +0.394 (flow's extraction)
     -
     - +0.019 (fast)
     - 0
     -
     -
   * - release 1.7, release build of 54f755d (runs/release.rst)
     - fte_top_taps, 74f7dcb, flow 54f755d
     - routed, two ECO rounds (the third found nothing), band step, supply-tap ECO, SIGNOFF PASS (31 checks; ``--release`` 32), DRC with the extra rules clean; lane SIGNOFF PASS (29); own checks pass but both floorplan checks (keep-out 2.4 um at the SRAMs); strict antenna check PASS at both levels
     - -0.364 (groute), -0.427 (detailed routing), +0.043 (first ECO round), +0.047 (sign-off)
     - 0
     - +0.029 (fast), +0.079 (slow)
     - 0
     - 0
     - 658,206
   * - lane 1.8, release build of the lane with the SRAM pin diodes past the halo, 5a4de25 (runs/release.rst)
     - fte_lane, 74f7dcb, flow 48ca3ec
     - second ECO round, SIGNOFF PASS (29), ``--release`` PASS (30); keep-out 20.0 um and no cell at all four SRAMs; strict antenna check PASS with none standing
     - -0.121 (groute), +0.394 (flow's extraction), +0.111 (sign-off, ``capture`` on ``scan_en``)
     -
     - +0.027 (fast)
     - 0
     - 0
     - 290,783
   * - release 1.8, release build of 5a4de25 (runs/release.rst)
     - fte_top_taps, 74f7dcb, flow 48ca3ec
     - routed, two ECO rounds (the third found nothing), band step, supply-tap ECO, SIGNOFF PASS (31 checks; ``--release`` 32), DRC with the extra rules clean; lane SIGNOFF PASS (29); every own check passes, keep-out 20.0 um and no cell at all seven SRAMs; strict antenna check PASS at both levels
     - -0.122 (groute), -0.174 (detailed routing), +0.035 (first ECO round), +0.038 (sign-off)
     - 0
     - +0.022 (fast), +0.085 (slow)
     - 0
     - 0
     - 656,720
