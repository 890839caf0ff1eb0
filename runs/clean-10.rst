Run clean-10: the setup round on clean-09's databases, release 1.3
==================================================================

This run is ``make signoff NUM_CORES=10 SIGNOFF_JOBS=10`` at commit 9dbae2d
in a copy of run ``clean-09``'s build folder, with an empty HOME. Commit
9dbae2d adds the setup round (``6_8_setup``) between the hold stage and the
final stage and leaves the inputs of every stage up to the hold stage as
they were, apart from the shift endpoint script, whose default margin is
unchanged and whose path cap (1,000) no list of ``clean-09`` reached (785
and 47 entries). Those files were touched so that make took them as they
stood, and the run rebuilt the hold stage's extraction, the setup round,
the final stage, seal ring and fill, then ran the whole ``signoff run``
with ``--record`` beside the flow's reports and the hand-off views, and
last the own checks. It is the release 1.3 run.

.. image:: figures/clean-10.png
   :width: 480
   :alt: Final layout of run clean-10

The final layout (``make picture`` on its GDS, TopMetal straps hidden).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - stages to the hold stage
     - (``clean-09``) 1 h 27 min
     - 2.99% hold cells by the flow's count
   * - hold stage extraction and shift list
     - 1 min
     - 383 shift pins under 0.10 ns, worst -0.032 ns
   * - 6_8_setup (setup round)
     - 14 min
     - 383 shift delays, 4 cells resized and 8 pins swapped; setup -0.085 ns
       before, +0.165 ns legalised on the estimate; 645 nets rerouted, 0
       router violations; 3.34% hold cells by the flow's count
   * - final, seal ring, merge, fill
     - 3 min
     -
   * - ``signoff run``, with the reports and views beside it
     - 1 h 17 min (DRC 4,637 s)
     -
   * - own checks
     - 3 min
     -

Sign-off
--------

``signoff run`` (signoff 1.6d) ended::

    OPEN  size         1 of 2 items passed, 32 s
            fail cells: 55808 cells (at most 46500), buffers and ties aside; 31000 planned [open: ...]
    FAIL  slack        61 of 63 items passed, 570 s
            fail setup/func/slow_1p08V_125C: -0.08469 ns (at least 0), u_core/u_detector/close_link[1]$_DFFE_PN0P_/Q to u_core/u_detector/strip_count[31]$_DFFE_PN0P_/D; 1 of 17772 endpoints miss, by 0.08469 ns in all
            fail setup/bist/slow_1p08V_125C: -0.08469 ns (at least 0), ...
    OPEN  routing      5 of 6 items passed, 885 s
            fail top_layer: 40 nets above Metal5: adc_clk on TopMetal2 at 105.000 2232.000 um, ... [open: tool: ...]
    PASS  lvs          24 of 24 items passed, 1579 s
    PASS  gatesim      24 of 24 items passed, 1668 s
    PASS  mutants      2 of 2 items passed, 1898 s
    PASS  drc          3 of 3 items passed, 4637 s
    figures: ... cell_area_um2=1.1262e+06 wire_length_um=5.1528e+06 power_mw=39.637 setup_slack_ns=-0.08469 hold_slack_ns=0.032739 exceptions=20 ...
    SIGNOFF FAIL caracara (not signed off): 25 passed; failed: slack; open: size, routing; not applicable: lock, frozen, rebuilt, levels, faults, record

The shift hold misses of ``clean-09`` are gone: hold is met in every mode and corner, the worst +0.033 ns in ``shift`` at the fast corner. The setup
path is the same as in ``clean-09``, cell for cell, at -0.08469 ns against
-0.08534 ns: the setup round's repair read every path at +0.165 ns or more on its own
estimate after four resizes and eight pin swaps, none of them on this
path, so the estimate of the nets it touched, not the path, had moved. The
path's longest stage is an ``and3_2``, the kit's largest AND3, driving
0.38 pF in 0.84 ns, which sizing cannot mend. Buffering that net, or a
shorter strip counter, is the next step; it has not been signed off.

.. list-table::
   :header-rows: 1

   * - Item
     - clean-09
     - clean-10
   * - Setup, func and bist, slow
     - -0.085
     - -0.085
   * - Hold, func and bist, slow, typical, fast
     - +0.232, +0.149, +0.057
     - +0.232, +0.149, +0.099
   * - Hold, shift, slow, typical, fast
     - +0.149, +0.066, -0.032
     - +0.232, +0.123, +0.033
   * - Setup, shift, slow
     - 14.413
     - 14.432
   * - Clock-pin slew at typical, clock skew, port skew
     - 75 ps, 1.018 ns, 0.628 ns
     - 75 ps, 1.017 ns, 0.629 ns
   * - DRC, LVS, router and antenna violations
     - 0, 24 of 24, 0, 0
     - 0, 24 of 24, 0, 0
   * - Gate-level bench, equivalence, RTL proof
     - 24 of 24, pass, 7 of 7
     - 24 of 24, pass, 7 of 7
   * - Power (mW): total, clock, pad
     - 39.64, 13.00, 0.09
     - 39.64, 13.00, 0.09
   * - Static IR drop, VDD and VSS
     - 0.472%, 0.319%
     - 0.471%, 0.319%
   * - Cell area (mm2), wire length (m), vias
     - 1.1221, 5.146, 519,838
     - 1.1262, 5.153, 521,614
   * - Coverage, lines and branches
     - 99.6%, 98.4%
     - 99.6%, 98.4%
   * - Mutants, general and control logic
     - 27 of 30, 17 of 20
     - 27 of 30, 17 of 20

Power fell from 40.81 mW in release 1.1 (``clean-07``) to 39.64 mW, and the
pads' share from 1.36 mW to 0.09 mW, since the ``scan_out`` pads no longer
follow their chains into 10 pF during the workload.

Own checks
----------

::

    PASS reset_x: 12 outputs known in all 2052 cycles after reset acted
    FAIL scan_shift: cannot run: chain 0 after 1962 flops (u_core/u_fft_engine/sine[4]$_DFF_PN0_) reaches no scan input
    PASS utilisation: 55.86% in a 1877.28 x 1878.66 um core
    PASS sram_slack: worst 1.187 ns at u_core/u_tracks/u_macro/A_DOUT[0]
    PASS hold_buffers: 3.34% of the cell area (2519 hold cells, 37562 um2)
    PASS top_layer: 71480 routed signal nets, 475103 segments, none above Metal5
    PASS tm2_spacing: 176 pairs beside wide lines within 20.0 um, closest 5.000 um
    PASS current_density: worst 50.0% of the limit (VDD Metal1 at (1928.31, 1273.86))
    PASS full_sweep: every expected read of case full matches, modes and MUF as the model's, 37 s
    CHECKS FAIL: scan_shift

The scan shift check of 9dbae2d stopped as in ``clean-09``. With the check
of commit 0a761ea on this final database::

    chain 0: scan_in0 -> 1962 flops, 1 lockup latches -> scan_out0, last flop u_core/u_fft_engine/sine[4]$_DFF_PN0_
    ...
    chain 3: traced 1962 flops, 300 bits compared, 0 wrong, 0 X or Z, measured delay 1962 cycles
    PASS scan_shift: chains 1962 1962 1962 1962 flops, 7848 of 7848 scan flops, every bit out as shifted in

Views: 19 of 19 read back (``VIEWS PASS``).
