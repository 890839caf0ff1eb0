Run clean-16: the tree without the long-wire repair, and the scaled setup round
===============================================================================

This run is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14`` with an empty
HOME in a clone of commit f1d607a, whose build folder took run
``clean-15``'s databases up to placement (synthesis, floorplan, scan
insertion, supply grid and placement of a clean clone of 026e22b; the
commits between 026e22b and f1d607a leave those stages' inputs as they
were). Commits b6a14b5, abf0287 and 66e9ad4 were pulled into the clone
before make reached the stages that they change, after two stages had
stopped on EST-0104 (below), so every stage from the clock tree on ran the
files of 66e9ad4. It is therefore not one uninterrupted ``make signoff``
from a clean clone.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - clock tree, shift hold round
     - 14 min
     - no long-wire buffer; the ``adc_clk`` mux branch 0.31 ns after the
       mean in ``shift`` on the estimate, as in ``clean-15``
   * - global route (f1d607a)
     - stopped
     - the late-branch pass ran ahead of the setup repair, and the repair
       stopped on EST-0104 (b6a14b5 moved the pass after it)
   * - global route (b6a14b5)
     - 7 min
     - late ``clk`` registers +0.778 ns after the mean before the pass, ten
       tree buffers given the next drive strength, +0.556 ns after it;
       setup -0.278 ns and hold -0.087 ns on the global routes, 0 overflow
   * - detailed routing with its antenna rounds
     - 34 min
     - 0 violations, 5.088 m of wire, 519,335 vias
   * - 6_6_eco (ECO), with its extraction and shift list
     - 40 min
     - setup -0.451 ns before; -0.156 ns and hold +0.097 ns legalised on
       the estimate; 1,497 cells added or resized, 2,820 nets rerouted
   * - 6_7_hold, with its extraction and shift list
     - 23 min
     - setup -0.108 ns and hold +0.100 ns on the ECO's extraction and
       after the round's estimate; 98 cells, 176 nets rerouted
   * - 6_8_setup (abf0287)
     - stopped
     - the estimate of every net in the round's own session registered the
       estimator's callbacks, the shift delay cells then left its state
       open, and the repair stopped on EST-0104 (66e9ad4 measures the
       scale in a session of its own)
   * - 6_8_setup (66e9ad4), with the wire scale
     - 13 min
     - extracted to estimated wire capacitance over 12,745 nets of
       0.02 pF or more: median 0.917, 90th percentile 1.173, so the slow
       corner's estimate was scaled by 1.173; setup -0.126 ns before;
       the buffer move strung four chains (8, 27, 26 and 35 cells), the 96
       buffers were removed; -0.114 ns and hold +0.100 ns legalised on the
       scaled estimate; 189 cells added or resized, 333 nets rerouted
   * - final stage, extraction, seal ring and fill
     - 5 min
     -

Flow report on the final extraction
-----------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup (ns)
     - Hold (ns)
   * - func
     - +0.131
     - +0.100
   * - bist
     - +0.131
     - +0.100
   * - shift
     - +14.297
     - +0.064

Clock arrivals of the 7,854 registers in ``shift`` at the slow corner:
2.254 to 3.167 ns, mean 2.607 ns, so the latest is 0.56 ns after the mean
(run ``clean-14``: 1.50 ns). Design area 2,268,607 um2 (64%), hold cells
3.27% of the cell area by the flow's report.

The setup round's own estimate read -0.114 ns after legalisation, on the
slow corner's estimate scaled up by 1.173; routed and extracted, the same
paths read +0.131 ns.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` (signoff 1.6d) with
``--record`` at 66e9ad4, whose signoff/pending still
held the setup and port-skew rows of run ``clean-14``. Lines read before
the landing::

    PASS  design       14 of 14 items passed
    OPEN  size         1 of 2 items passed (pending row, 56,493 cells)
    PASS  structure    7 of 7 items passed
    PASS  antenna      1 of 1 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  bench        17 of 17 items passed (47 s for the runs together)
    PASS  crossings    14 of 14 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   28 of 28 items passed
    PASS  corners      15 of 15 items passed
    FAIL  slack        63 of 65 items passed
            fail pending/setup/func/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
            fail pending/setup/bist/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
    PASS  macros       15 of 15 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  26 of 26 items passed
    FAIL  clocks       27 of 28 items passed
            fail pending/port_skew/shift/slow_1p08V_125C/clk: nothing fails under the pending row ...: remove the row
    PASS  sdc          31 of 31 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  routing      5 of 6 items passed (the tool: row top_layer)
    PASS  power        5 of 5 items passed
    PASS  lvs          24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed (survivors 7 and 19, as listed in
                       Caracara-CSR verification)

The run was stopped at the landing with ``drc`` still running; ``drc``,
``levels``, ``goals``, ``faults`` and ``record`` have no result, the own
checks (``make checks``) did not run, and runs/signoff.csv was not
rewritten.

8bd3251 removed the three rows, and ``signoff run --only slack,clocks``
at that commit on the same final database (its own ``--out``) read::

    PASS  slack        63 of 63 items passed
    PASS  clocks       27 of 27 items passed
    figures: period_ns=8.474 setup_slack_ns=0.13053 hold_slack_ns=0.06434

The bond diagram (``make bond-diagram``) drew 64 wires with 56 over 2.5 mm,
as from run ``clean-10``'s database; the pads have not moved.
