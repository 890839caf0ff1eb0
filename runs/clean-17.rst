Run clean-17: one whole make signoff of main from a clean clone
================================================================

This run is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14`` with an empty
HOME in a clean clone of commit b451d44 (main's RTL of 1e0315b, the flow of
e42cd7f; b451d44 changed only a comment of the tree script and the
specification's text), with an empty build folder and nothing else heavy
on the machine. It ran from synthesis to the own checks without a stop or
a change.

Stages
------

Times are wall times from the build folder's databases.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan, scan insertion, supply grid
     - 3 min
     -
   * - global placement, placement repair and legalisation
     - 22 min
     -
   * - clock tree, shift hold round
     - 15 min
     - ``clk`` 2.285 to 3.114 ns at the slow corner, mean 2.542 ns, on
       the placement estimate in ``func``
   * - global route with the late-branch pass
     - 7 min
     - late ``clk`` registers +0.778 ns after the mean before the pass,
       +0.556 ns after it; 0 overflow
   * - detailed routing with its antenna rounds
     - 28 min
     - 0 violations, 519,335 vias, 0 antenna violations
   * - 6_6_eco (ECO), with its extraction and shift list
     - 38 min
     - -0.156 ns setup and +0.097 ns hold legalised on the estimate
   * - 6_7_hold, with its extraction and shift list
     - 21 min
     -
   * - 6_8_setup, with the wire scale
     - 13 min
     - wire scale 1.173; the buffer move strung four chains (8, 27, 26
       and 35 cells), the 96 buffers were removed; -0.114 ns and hold
       +0.100 ns on the scaled estimate (RSZ-0062)
   * - final stage, extraction, seal ring and fill
     - 6 min
     -

From the clone to the sealed and filled GDS: 2 h 33 min. Every figure that
run ``clean-16`` gave for the same stages came out the same here, to the
last via.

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
2.254 to 3.167 ns, mean 2.607 ns, so the latest is 0.56 ns after the mean.
Design area 2,268,607 um2 (64%), hold cells 3.27% of the cell area by the
flow's report.

Sign-off
--------

``make signoff`` ran the whole ``signoff run`` (signoff 1.6d) with
``--record`` from 01:05 to 03:08 by the build folder's files (2 h 3 min),
beside the flow's reports and the hand-off views (19 of 19 read back), and
then the own checks (10 min). Its lines::

    PASS  design       14 of 14 items passed, 3 s
    OPEN  size         1 of 2 items passed, 72 s
    PASS  structure    7 of 7 items passed, 73 s
    PASS  placement    3 of 3 items passed, 131 s
    PASS  equiv        6 of 6 items passed, 346 s
    PASS  crossings    14 of 14 items passed, 516 s
    PASS  grid         11 of 11 items passed, 546 s
    PASS  antenna      1 of 1 items passed, 642 s
    PASS  bench        17 of 17 items passed, 716 s
            note: the runs took 57 s in all; over 40 s makes gatesim and mutants slow
    PASS  parasitics   3 of 3 items passed, 863 s
    PASS  electrical   28 of 28 items passed, 1135 s
    PASS  exceptions   3 of 3 items passed, 1141 s
    PASS  constrained  26 of 26 items passed, 1142 s
    PASS  clocks       27 of 27 items passed, 1143 s
    PASS  sdc          31 of 31 items passed, 1146 s
    PASS  slack        63 of 63 items passed, 1162 s
    PASS  corners      15 of 15 items passed, 1165 s
    PASS  coverage     3 of 3 items passed, 1262 s
    PASS  rtl          7 of 7 items passed, 1500 s
    OPEN  routing      5 of 6 items passed, 1612 s
    PASS  macros       15 of 15 items passed, 1666 s
    PASS  power        5 of 5 items passed, 2086 s
    PASS  ir           2 of 2 items passed, 2452 s
    PASS  gatesim      24 of 24 items passed, 2454 s
    PASS  lvs          24 of 24 items passed, 2676 s
    PASS  mutants      2 of 2 items passed, 2865 s
    PASS  drc          3 of 3 items passed, 7398 s
            note: not counted: 848 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, ...)
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... power_mw=39.893 period_ns=8.474 setup_slack_ns=0.13053 hold_slack_ns=0.06434 ...
    SIGNOFF OPEN caracara (not signed off): 26 passed; open: size, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

``lock`` is not applicable in the clone, which has no locked limits beside
it; ``signoff lock`` passes in the checkout. ``size`` fails on its pending
row (56,493 cells against 46,500) and ``routing`` on its ``tool:`` row
(``top_layer``: the 40 signal ports on their TopMetal2 bond pads). One DRC
deck ran 1 h 39 min on one thread and sets the run's length.

The own checks::

    PASS reset_x: 12 outputs known in all 2052 cycles after reset acted
    PASS scan_shift: chains 1963 1963 1963 1963 flops, 7852 of 7852 scan flops, every bit out as shifted in
    PASS utilisation: 55.81% in a 1877.28 x 1878.66 um core
    PASS sram_slack: worst 1.132 ns at u_core/u_tracks/u_macro/A_DOUT[6]
    PASS hold_buffers: 3.28% of the cell area (2402 hold cells, 36769 um2)
    PASS top_layer: 72052 routed signal nets, 479729 segments, none above Metal5
    PASS tm2_spacing: 176 pairs beside wide lines within 20.0 um, closest 5.000 um
    PASS current_density: worst 55.9% of the limit (VSS Metal1 at (413.6, 997.92))
    PASS full_sweep: every expected read of case full matches, modes and MUF as the model's, 54 s
    CHECKS PASS

Slack by mode and corner (``slack``):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow / typ / fast (ns)
     - Hold slow / typ / fast (ns)
   * - func, bist
     - +0.131 / +3.299 / +3.931
     - +0.133 / +0.147 / +0.100
   * - shift
     - +14.297 / +17.332 / +18.720
     - +0.140 / +0.147 / +0.064

Power on the workload 39.89 mW (clock 13.27 mW, macros 3.11 mW, pads
0.09 mW), static drop 0.375% on VDD and 0.308% on VSS, 528,721 vias and
5.099 m of wire by the sign-off command's count.

Not met or not run
------------------

* ``size`` (56,493 cells against 46,500) and the ``tool:`` row
  ``routing:top_layer`` stay open on their pending rows.
* The bench runs took 56.6 s together, against the sign-off command's
  advice of 40 s. A ``signoff run --only bench -j 4`` of their own, after
  the run, read 60 s, the twelve runs' wall times added (0.1 to 7.8 s
  each), so the figure is the bench's own and not the load's.
* The setup round still strings buffer chains (8, 27, 26 and 35 cells),
  which its chain removal takes out again.
* The bond diagram (``make bond-diagram``) draws 64 wires with 56 over
  2.5 mm, as from the earlier layouts; the pads have not moved.

.. image:: figures/clean-17.png
   :width: 50%

The final layout (``make picture``), with the TopMetal straps hidden.
