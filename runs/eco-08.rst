Run eco-08: both routed ECOs again on clean-05's routed database, whole sign-off
================================================================================

Run ``eco-07`` left one hold miss at the slow corner that its stage had read
at +0.19 ns, a setup miss behind a hold delay cell and a capacitance pin that
the first ECO had read under its limit. This run takes clean-05's routed
database through both ECOs again at commit 5aeed15 and signs off the result
with a whole ``signoff run``.

.. image:: figures/eco-08.png
   :width: 360
   :alt: Final layout of run eco-08

Causes and fixes
----------------

*Hold cells moved by legalisation.* A scratch replay of eco-07's hold stage
on its own input showed the miss. ``repair_timing -hold`` put ``hold39115``
(``dlygate4sd3_1``) at y = 771 um, halfway along the 500 um net from
``u_detector/his_din[106]`` to the history SRAM, where the estimate gave the
driver 0.06 pF and the scan hop to ``level_pack[30]`` SCD +0.19 ns. The
location lies in a macro channel, and legalisation moved the cell 250 um to
the driver. The estimate is not refreshed when a cell moves, and
``sta::delays_invalid`` does not refresh it either, so the stage routed a
fast scan hop that it had timed as slow. In a scratch session the same move
followed by ``est::estimate_parasitic_net`` on the changed net read
-0.086 ns (sign-off: -0.072 ns). ``estimate_eco_nets`` in
``flow/common.tcl`` now estimates every net whose pins changed or moved
after each legalisation, and the hold stage repairs in passes, each
legalised and timed again.

*Setup behind a hold cell.* eco-07's setup misses ended at
``u_sample_writer/head_index[30]``, behind ``hold37972``, a 0.64 ns delay cell
that the first ECO's ``repair_timing -hold`` had placed with no setup margin.
That repair now keeps 0.1 ns of setup.

*Capacitance after reroute.* ``his_din[82]`` read 0.29 pF at clean-05's
routing, under its 0.30 pF limit, and 0.32 pF after the first ECO rerouted
its neighbours. Both ECOs now buffer every net from 0.9 of its Liberty slew
or capacitance limit at the driver, and the hold stage lists the nets again
on its own extraction.

Procedure
---------

The routed stages of clean-05 (``6_5_route.odb``, its extraction and its
shift list, and every earlier stage) were copied into a build folder of a
clean checkout of 5aeed15 and given new dates, so that ``make signoff
NUM_CORES=10 SIGNOFF_JOBS=10`` started at the ECO. The stages before the
ECO, the routed extraction and the shift list have the same inputs at
3745182 and 5aeed15, apart from ``flow/common.tcl``, which only gained
procedures that they do not call, and the make rules of the extraction and
the shift list, which became pattern rules with the same commands. HOME
was empty. The run ended with
the whole ``signoff run`` with ``--record``, the own checks, the reports and
the views. The whole ``make signoff`` took 3 h 41 min on 10 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - 6_6_eco (ECO)
     - 60 min
   * - extraction and shift list
     - 2 min
   * - 6_7_hold (hold stage)
     - 33 min
   * - final, seal ring, merge, fill
     - 5 min
   * - ``signoff run``
     - 1 h 45 min (DRC 6,343 s)

Edits
-----

The ECO put 842 delay cells ahead of shift hold misses (of 954 listed), 47
slew and capacitance buffers (75 pins from 0.9 of their limits) and sized 39
cells up. Its hold repair stopped at -0.110 ns on setup-limited
``u_sample_writer/head_iq`` endpoints, as in clean-05::

    [INFO RSZ-0046] Found 1356 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.459 | -17.871 | u_core/u_history1/u_macro/A_DIN[29]
    final |       0 |       0 |            0 |    +0.9% |  -0.110 |  -0.747 | u_core/u_sample_writer/head_iq[44]$_DFF_PN0_/D
    Nets estimated again after legalisation: 4348
    After the ECO's edits, legalised, on the estimate
    worst slack max 0.065
    worst slack min -0.110

It rerouted 4,348 nets with three antenna rounds (63, 4 and 0 nets), and its
extraction read setup +0.028 ns and hold -0.109 ns.

The hold stage put 22 delay cells ahead of 24 shift misses and 5 buffers on
nets from 0.9 of their limits. Its first pass closed hold on the estimate
before legalisation, and the estimate after legalisation found the scan hop
of eco-07 again::

    Pass 1: nets estimated again after legalisation: 308
    worst slack min -0.060
    Pass 1: 2 endpoints under 0.1 ns
    [INFO RSZ-0046] Found 2 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.060 |  -0.109 | u_core/u_detector/level_pack[30]$_DFFE_PN0P_/SCD
    Pass 2: 0 endpoints under 0.1 ns

It rerouted 310 nets with 0 router violations and one antenna round (6
nets, then 0). Hold buffers take 4.99% of the cell area by the flow's count.

Results
-------

The whole ``signoff run`` ended **SIGNOFF FAIL** with 26 checks passed,
``slack`` failed, ``electrical`` and ``routing`` open on their pending rows::

    FAIL  slack        63 of 64 items passed, 668 s
            fail pending/*: nothing fails under the pending row caracara:slack: remove the row
    OPEN  electrical   25 of 28 items passed, 654 s
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_detector/his_din[94]$_DFF_PN0_/Q 322.8 fF (at most 300)
    SIGNOFF FAIL caracara (not signed off): 26 passed; failed: slack; open: routing, electrical; not applicable: frozen, rebuilt, levels, faults, record

Every timing item passed, so the slack check failed only on its stale
pending row. The capacitance pin is another detector history net that
neither ECO changed and that grew at the hold stage's reroute; run
``eco-09`` takes it on. ``routing:top_layer`` failed on the same 40 bond-pad
ports on TopMetal2 as before, its ``tool:`` row. Every own check passed
(``CHECKS PASS``) and the views read back (``VIEWS PASS: 19 of 19 read
back``).

.. list-table::
   :header-rows: 1

   * - Item
     - clean-05
     - eco-08
   * - Setup, func and bist, slow
     - -0.026 ns, 4 endpoints
     - +0.024 ns
   * - Hold, func and bist, slow, typical, fast
     - -0.093, -0.047, -0.108 ns
     - +0.110, +0.099, +0.064 ns
   * - Hold, shift, slow, typical, fast
     - -0.259, -0.203, -0.153 ns
     - +0.110, +0.076, +0.057 ns
   * - Capacitance, slow
     - 321 fF at ``his_din[82]``
     - 322.8 fF at ``his_din[94]``
   * - Clock-pin slew at typical, clock skew figure
     - 94 ps, 1.706 ns
     - 109 ps, 1.730 ns
   * - DRC, LVS, router and antenna violations
     - 0, 24 of 24, 0, 0
     - 0, 24 of 24, 0, 0
   * - Gate-level bench, equivalence, RTL proof
     - 20 of 20, pass, 7 of 7
     - 20 of 20, pass, 7 of 7
   * - Power, static IR drop
     - 41.7 mW, 0.38%
     - 41.7 mW, 0.38%
   * - Own checks: hold buffers, SRAM-path slack, current density
     - 3.65%, 0.787 ns, 43.3%
     - 3.86%, 0.811 ns, 43.5%

The worst setup path is ``u_fft_loader/load_addr[7]`` to
``u_sample_writer/head_iq[107]`` (+0.024 ns), a cross-unit path whose
launch sits on a gated branch and whose capture sits on the ungated
register tree. The worst hold endpoint is ``u_detector/his_din[81]`` from
``scan_en`` in shift at the fast corner (+0.057 ns).

The run's stages before the ECO were not run again, so this is not a run
from a clean checkout. Coverage (99.6% of lines, 98.3% of branches),
mutants (26 of 30, 16 of 20 in control logic, the same survivors) and the
bench (15 of 15) ran on the sources of 5aeed15, before the BIST output
check entered the testbench.
