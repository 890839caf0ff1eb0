Runs
====

One row per run that decided something. Slack figures are at the slow corner
(1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty. Before the clock
tree, clocks are ideal and parasitics are estimated from placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (mm2)
   * - ``synth-01``
     - 621347c
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.800 without ABC buffers
   * - ``place-01``
     - c5600bc
     - global placement
     - -0.131
     - -0.163
     - -0.608
     - 363
     - not run
     - 0.800 before repair
   * - ``bench-01``
     - 384f58a
     - RTL bench and mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``cts-01``
     - not landed
     - global route
     - -2.905
     - -174.5
     - -1.438
     - 0
     - not run
     - 1.061 after the tree and repair
   * - ``fp-01``
     - c0e4810
     - global route (band fences, five variants)
     - -2.279 best
     - -113.8
     - -0.532
     - 0
     - not run
     - n/a
   * - ``route-01``
     - c0e4810
     - GDS, whole sign-off run
     - -2.651
     - -35.1
     - -0.062
     - 0
     - 0 router, 19 density
     - 1.083 with fill excluded
   * - ``grt-02``
     - 530cc2b
     - global route
     - -0.079
     - -0.079
     - -0.031
     - 0
     - not run
     - 1.086 after repair
   * - ``grt-02``
     - 530cc2b
     - detailed route, extracted, before the ECO
     - -1.495
     - -91.4
     - -0.198
     - 0
     - 0 router, 0 antenna
     - n/a
   * - ``fill-01``
     - 7be16fc
     - GDS metal fill on route-01's database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 density
     - n/a
   * - ``grt-03``
     - 04e3337
     - global route
     - -0.908
     - -16.6
     - -0.190
     - 0
     - not run
     - 1.140 after repair
   * - ``cts-02``
     - f9d19f1
     - global route before repair (two variants)
     - -1.460 with clock nets on Metal4 and Metal5
     - -255.6
     - -0.139
     - 0
     - not run
     - n/a
   * - ``grt-03``
     - 04e3337
     - detailed route, extracted, before the ECO
     - -0.349
     - -2.16
     - -0.073
     - 0
     - 0 router, 0 antenna
     - n/a
   * - ``clean-01``
     - 1eb7280
     - make signoff from a clean checkout: GDS, whole sign-off run
     - -5.025
     - -87.7
     - -0.097
     - 0
     - 0
     - 1.094 with fill excluded
   * - ``eco-03``
     - 04e3337 with the ECO of 02adcbc
     - GDS; signoff run --only slack,clocks,electrical
     - -0.071
     - -0.078
     - -0.066
     - 0
     - 0 router, 0 antenna; DRC not run
     - 1.143 with fill excluded
   * - ``eco-04``
     - 04e3337 with the ECO of 7b7161d at 0.05 ns setup margin
     - ECO database; signoff run --only slack,clocks,electrical
     - -0.109
     - -0.200
     - 0.034
     - 0
     - 0 router, 0 antenna; DRC not run
     - 1.144 with fill excluded
   * - ``clean-02``
     - ee025dc, ECO and sign-off at d7cd374 to fe083a8
     - make signoff from a clean checkout: GDS, whole sign-off run
     - -0.014
     - -0.014
     - -0.244
     - 0
     - 0
     - 1.126 with fill excluded
   * - ``eco-05``
     - clean-02's routed database with the ECO of 6c55396
     - ECO, stopped in its incremental global route (GRT-0232)
     - n/a
     - n/a
     - n/a
     - congestion
     - not run
     - n/a
   * - ``clean-03``
     - d7a70e1
     - make signoff from a clean checkout, stopped in the tree's repair
     - -0.507 at placement
     - -3.172 at placement
     - -0.585 at placement
     - not run
     - not run
     - 1.042 after placement
   * - ``eco-06``
     - clean-02's routed database with the ECO of 3066940
     - final database; signoff run --only timing
     - -0.920
     - -0.920
     - -0.020 (fast corner; slow corner met)
     - 0
     - not run
     - n/a
   * - ``views-01``
     - c1ec350 on clean-02's final database
     - hand-off views written and read back (19 of 19)
     - -0.014
     - -0.014
     - -0.244
     - n/a
     - n/a
     - n/a
   * - ``clean-04``
     - bed30d8 to the shift stage, df00391 from global route
     - final database; signoff run --only timing (whole run not finished)
     - -0.233
     - -2.057
     - -0.025 (fast corner, shift)
     - 0
     - 0 router, 0 antenna; DRC not run
     - 1.117 with fill excluded
   * - ``parasitics-01``
     - clean-02's databases, read only
     - flow extraction and estimates against sign-off's SPEF
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clean-05``
     - 3745182
     - whole ``make signoff``: SIGNOFF FAIL, 26 checks passed, every own check passed
     - -0.026
     - -0.058
     - -0.259 (shift, slow); -0.108 (func, fast)
     - 0
     - 0 router, 0 antenna, 0 DRC
     - 1.140 with fill excluded
   * - ``eco-07``
     - 6ae5819 on clean-05's ECO database
     - second hold round; signoff run --only timing
     - -0.032
     - -0.076
     - -0.072 (slow, func, shift, bist)
     - n/a
     - 0 router, 0 antenna; DRC not run
     - 1.142 with fill excluded
   * - ``eco-08``
     - 5aeed15 on clean-05's routed database
     - both ECOs again, final, GDS, whole ``signoff run``: SIGNOFF FAIL, 26 checks passed (slack only on its stale pending row, one capacitance pin), every own check passed
     - +0.024
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0 router, 0 antenna, 0 DRC
     - 1.143 with fill excluded
   * - ``eco-09``
     - 9637c3c on eco-08's ECO database
     - hold stage with a capacitance margin of 0.8, final, GDS; signoff run --only timing
     - +0.034
     - 0
     - +0.058 (shift, fast)
     - n/a
     - 0 router, 0 antenna; DRC not run
     - 1.144 with fill excluded
   * - ``ci-01``
     - 42d1be6 and c942ddd
     - ``.ci/run`` from a clean clone, empty HOME: CI PASS in 1,375 s and 1,306 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clean-06``
     - 463d4b7, clean clone
     - whole ``make signoff``, release 1.0 run: SIGNOFF OPEN, 28 passed, open on the ``tool:`` row only
     - +0.034
     - 0
     - +0.057 (shift, fast)
     - 0
     - 0 markers, 0 router, 0 antenna
     - 1.144 with fill excluded
   * - ``timing-01``
     - 652aa9c on clean-06's final database
     - signoff run --only timing and --only crossings with the shift pins timed: 8 and 1 checks passed, 22 exceptions
     - +0.034
     - 0
     - +0.057 (shift, fast)
     - n/a
     - n/a
     - n/a
   * - ``ci-02``
     - 871e53d, 7d819b9 and 05a3080
     - ``.ci/run`` from clean clones, empty HOME, flow through scan stitching: CI PASS in 1,043 s, 821 s at 7d819b9 and 768 s at 05a3080
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``bench-02``
     - 278eab9, RTL and clean-06's netlists
     - bench 11 of 11, gatesim 22 of 22, coverage as clean-06, mutants 27 of 30 and 16 of 20
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``timing-02``
     - 7197207 on clean-06's databases
     - signoff run --only timing without F18: 8 checks passed, 21 exceptions; placement, tree, ECO and hold stages rebuilt clean-06's databases
     - +0.034
     - 0
     - +0.057 (shift, fast)
     - n/a
     - n/a
     - n/a
   * - ``views-02``
     - 1338334 on a copy of clean-06's flow folder
     - ``make reports-views`` alone: reports and 19 of 19 views read back
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``clock-01``
     - 59d172d on clean-06's databases
     - clock tree measured on the tree stage and the final database, every mode: ``clk`` skew 0.747 and 1.418 ns at slow, clock cells 13.9 of 41.7 mW
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 0.065 in 3,046 clock tree cells
   * - ``clock-02``
     - working tree after 59d172d on clean-06's placed database
     - tree stage of 11 trees with the gates at the leaves, global route of ``h`` and ``l``: ``l`` has ``clk`` skew 0.651 ns at slow, 38 balancing cells, clock power estimate 12.6 against 13.3 mW
     - -0.248 (``l``, global route)
     - -4.246
     - -0.057
     - 0
     - n/a
     - n/a
   * - ``clock-03``
     - the commit that adds this row, on clean-06's placed database
     - variant ``l`` through detailed route, ECO, hold, final, seal and fill; sign-off not read
     - +0.137 (flow)
     - 0
     - +0.100 (flow)
     - 0
     - n/a
     - hold buffers 2.47% by the flow's count
   * - ``clock-04``
     - 06d3f59 on clock-03's final database
     - signoff run --only timing (8 of 8 checks) and --only equiv, rtl, structure, crossings, gatesim (5 of 5); own clock script: ``clk`` mean 2.557 ns, skew 0.955 and 0.450 ns at slow and fast
     - +0.132
     - 0
     - +0.042 (shift, fast)
     - n/a
     - n/a
     - n/a
   * - ``clean-07``
     - 06d3f59, the release 1.1 run
     - whole ``make signoff`` from a clean clone: SIGNOFF OPEN (27 passed, ``routing`` on its ``tool:`` row), CHECKS PASS, VIEWS PASS 19 of 19; ``clk`` mean 2.557 ns, clock power 13.14 of 40.81 mW; 4 h 07 min
     - +0.132
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0
     - 1.105; hold buffers 1.87% by the own check
   * - ``scan-out-01``
     - 332dee0 on clean-07's final database
     - ``signoff --only gatesim`` of the ECO's configuration with its patched bench on release 1.1's netlists: 14 of 22, every failure the new scan_out check (8 of 11 runs on the final netlist)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - ``scan-out-02``
     - working copy before 332dee0, on clean-07's final database
     - ECO stage stopped three times: no filler run beside the pad of ``scan_out[1]``, then antenna repair failing among the fillers (DPL-0036)
     - n/a
     - n/a
     - n/a
     - 0 (nine nets)
     - 0 after detailed route
     - n/a
   * - ``scan-out-03``
     - 332dee0
     - ECO stage, final, seal ring, fill, whole ``signoff run`` of ``caracara_eco``: SIGNOFF FAIL (27 passed; ``routing`` on its ``tool:`` row, ``frozen`` on unmatched except names, ``goals`` on 63 nets rerouted, 22 of them clock nets)
     - +0.132
     - 0
     - +0.042 (shift, fast)
     - 0
     - 0
     - 1.105; power 39.53 mW
   * - ``scan-out-04``
     - fbf9e63
     - ECO stage with the changed nets routed alone, final, seal ring, fill, ``signoff run`` stopped in ``drc``: nine nets changed and ``frozen`` passed, but one Metal2 short under ``scan_out_gate3`` (``routing``, ``lvs``)
     - +0.132
     - 0
     - +0.042 (shift, fast)
     - 0
     - 1 short
     - 1.105
   * - ``scan-out-05``
     - b740cf1 (own checks with 806e85a's scan shift check)
     - ECO stage with the crossing nets rerouted, final, seal ring, fill, reports and views (19 of 19), ``signoff run`` without ``drc``: SIGNOFF FAIL, 28 passed, ``routing`` on one Metal2 spacing violation and its ``tool:`` row; goals 13 of 13 (4 cells added, 20 nets rerouted, no clock net, 20 exceptions, 39.53 mW); own checks 9 of 9
     - +0.130
     - 0
     - +0.044
     - 0
     - 1 spacing; DRC not run
     - 1.105
   * - ``scan-out-06``
     - 3e1e025
     - ECO stage with the held wires' min-area patches copied, final, seal ring, fill, ``signoff run --only routing,frozen``: ``frozen`` 6 of 6, ``routing`` clean but for its ``tool:`` row (and the stale pending row, since removed); only ``_094739_`` differs from ``scan-out-05``
     - n/a
     - 0
     - n/a
     - 0
     - 0; DRC not run
     - n/a
   * - ``gate-01``
     - 55e0d90
     - trial of the ``scan_out`` gates in the main flow on the unrepaired RTL: routed, then the timing ECO stopped on DPL-0036; the stage passed again at 453e415 with the wider legalisation; figures at global route
     - -0.252
     - -0.852
     - -0.127
     - 0
     - 0 router violations
     - 1.107 after the ECO
   * - ``clean-09``
     - 453e415
     - whole ``make signoff`` from a clean clone of the repaired RTL: SIGNOFF FAIL on ``slack`` (setup -0.085 ns on the strip counter, shift hold -0.032 ns on 28 ``scan_en`` pins), ``size`` and the ``tool:`` row open; scan shift check stopped on the buffered ``test_mode`` net (mended in 0a761ea, then passed)
     - -0.085
     - -0.085
     - -0.032
     - 0
     - 0
     - 1.122
   * - ``clean-10``
     - 9dbae2d
     - release 1.3: ``clean-09``'s databases to the hold stage, the setup round (sizing only), final, GDS, whole ``signoff run``: SIGNOFF FAIL on setup alone (-0.085 ns, one endpoint), ``size`` and the ``tool:`` row open; shift hold met
     - -0.085
     - -0.085
     - +0.033
     - 0
     - 0
     - 1.126
   * - ``setup-01``
     - 41bc1a3
     - the setup round with buffering on ``clean-10``'s hold-stage database, to the final database, ``signoff run --only slack``: 63 of 63 items pass
     - +0.162
     - 0
     - +0.033
     - n/a
     - 0 router violations; DRC not run
     - n/a
   * - ``clean-11``
     - 1e0315b
     - the timing ECO, stopped on GRT-0703 in its first unbuffer move; figures from the routed database's extraction before the ECO
     - -0.366
     - -1.799
     - -0.719
     - 0
     - 0 router violations; DRC not run
     - n/a
   * - ``clean-12``
     - b20368a
     - the timing ECO's antenna rounds, unfinished at the landing; figures from the routed database's extraction before the ECO, as in ``clean-11``
     - -0.366
     - -1.799
     - -0.719
     - 0
     - 0 router violations; DRC not run
     - n/a
   * - ``clean-13``
     - 8f1d6f6
     - whole ``make signoff`` from a clean clone, to the final database and GDS; the setup round's buffer move strung 39 buffers on one path, and the ``signoff run`` was stopped after 9 checks (8 passed, ``size`` open); figures from the flow's report of the extracted final database
     - -2.191
     - -5.858
     - +0.100 on the estimate
     - 0
     - 0 router violations; DRC not run
     - 1.134
   * - ``clean-14``
     - d289ff8
     - ``clean-13``'s databases to the hold stage, the setup round without the buffer chain, final, GDS, ``signoff run`` unfinished at the landing: setup -0.197 ns on one endpoint, ``clocks`` failed on shift port skew (1.50 ns against 1.2); gatesim, equiv, bench, coverage, mutants, ir passed
     - -0.197
     - -0.197
     - met
     - 0
     - 0 router violations; DRC not finished
     - 1.134
   * - ``clean-15``
     - 026e22b
     - clean clone to global route, stopped in detailed routing: the builder's long-wire repair had hung a leaf south of the east SRAM row on a buffer north of it, +1.29 ns after the ``clk`` mean on the global routes
     - n/a
     - n/a
     - n/a
     - 0
     - not run
     - n/a
   * - ``clean-16``
     - 66e9ad4
     - ``clean-15``'s databases to placement, the tree without the long-wire repair, late branches strengthened at global route, the scaled setup round, final, GDS, ``signoff run``: every timing item met; slack and clocks failed only on the stale pending rows; figures from the flow's report of the extracted final database
     - +0.131
     - 0.000
     - +0.064 (shift)
     - 0
     - 0 router violations; see clean-16.rst
     - 1.125
   * - ``clean-17``
     - b451d44
     - one whole ``make signoff`` from a clean clone to the own checks: SIGNOFF OPEN on ``size`` and the ``tool:`` row alone, 26 checks pass, own checks pass; release 1.4
     - +0.131
     - 0.000
     - +0.064 (shift)
     - 0
     - 0 (863 rules and density)
     - 1.125
   * - ``bench-03``
     - 8c9caf6, RTL and a rebuild of clean-17's layout
     - host run reads lane 2's accumulators during link 3's passes; .ci/run CI PASS in 1,059 s (bench 12 of 12, coverage and mutants as clean-17), gatesim 24 of 24 on the rebuilt netlists
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
