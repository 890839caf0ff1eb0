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
