Run clean-07: whole make signoff from a clean checkout of 06d3f59, the release 1.1 run
======================================================================================

This run is ``make signoff NUM_CORES=10 SIGNOFF_JOBS=10`` from a clean clone
of commit 06d3f59 with an empty HOME, into an empty build folder: every
stage from synthesis to the sealed and filled GDS, then the whole ``signoff
run`` with ``--record`` beside the flow's reports and the hand-off views,
and last the own checks. It is the release 1.1 run, and 06d3f59 is the
release commit.

.. image:: figures/clean-07.png
   :width: 480
   :alt: Final layout of run clean-07

The final layout (``make picture`` on its GDS, TopMetal straps hidden).

Changes since clean-06
----------------------

* The tree stage builds one tree for each clock with the clock gates at
  its leaves (``flow/cts.tcl``, ``flow/clock_balance.tcl``,
  ``flow/shift_hold.tcl``; *Caracara-CSR specification*, section Clock
  tree), chosen in run ``clock-02`` and first routed in run ``clock-03``.
* The shift constraints time the functional pins against the tester's
  window in place of four exceptions (652aa9c), and the hold check of
  ``scan_out`` in normal operation stands in place of a hold false path
  (7197207).
* CI runs through scan stitching only (871e53d), ``make signoff`` runs the
  reports and views beside the sign-off run (5c8adfd), and the bench has
  the run ``bist_pattern`` (278eab9).

The RTL and synthesis are release 1.0's, and the placed database has
``clean-06``'s checksum (8eea1343).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan insertion, supply grid
     - 3 min
   * - placement
     - 16 min
   * - clock tree, shift hold round, global route
     - 16 min
   * - detailed routing
     - 35 min
   * - 6_6_eco (ECO), with its extraction and shift list
     - 36 min
   * - 6_7_hold (hold stage)
     - 22 min
   * - final, seal ring, merge, fill
     - 5 min
   * - ``signoff run``, with the reports and views beside it
     - 1 h 47 min (DRC 6,446 s)
   * - own checks
     - 7 min

The tree database (``6_2_cts.odb``, 5039aedb), the routed database
(b1dfc269) and the final database (8c86aaee) have the checksums of run
``clock-03``'s, so every flow figure is ``clock-03``'s and every timing
and clock figure that run ``clock-04`` read on that layout holds here. Hold
buffers take 2.47% of the cell area by the flow's count at the end of the
hold stage (4.99% in ``clean-06``)::

    Hold buffers 27274 um2 of 1105037 um2 cell area (2.47%)

Sign-off
--------

``signoff run`` (signoff 1.6d) ended::

    PASS  slack        63 of 63 items passed, 1045 s
    PASS  electrical   28 of 28 items passed, 1042 s
    PASS  clocks       27 of 27 items passed, 1561 s
    OPEN  routing      5 of 6 items passed, 1960 s
            fail top_layer: 40 nets above Metal5: adc_clk on TopMetal2 at 105.000 2232.000 um, ... [open: tool: ...]
    PASS  lvs          24 of 24 items passed, 2060 s
    PASS  gatesim      22 of 22 items passed, 2205 s
    PASS  mutants      2 of 2 items passed, 2920 s
    PASS  drc          3 of 3 items passed, 6446 s
    figures: ... cell_area_um2=1.105e+06 wire_length_um=5.019e+06 power_mw=40.807 period_ns=8.474 setup_slack_ns=0.13245 hold_slack_ns=0.04184 timed_endpoints=85349 exceptions=21 excepted_endpoints=924 ...
    SIGNOFF OPEN caracara (not signed off): 27 passed; open: routing; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but ``routing`` passed. ``routing:top_layer`` read the same 40
bond-pad ports on TopMetal2 as in every run before, under its ``tool:``
row, and the own check ``top_layer`` passed in its place. ``lock`` was not
applicable, because the clean clone has no locked copies beside it to
compare (``clean-06`` counted it among 28 passed checks); ``signoff lock``
passes at this commit in the working checkout. ``record`` wrote the run's
19 figures to runs/signoff.csv. Slack is the worst of each mode and
corner, in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - clean-06 (release 1.0)
     - clean-07 (release 1.1)
   * - Setup, func and bist, slow
     - +0.034
     - +0.132
   * - Hold, func and bist, slow, typical, fast
     - +0.115, +0.093, +0.064
     - +0.212, +0.131, +0.072
   * - Hold, shift, slow, typical, fast
     - +0.115, +0.077, +0.057
     - +0.171, +0.092, +0.042
   * - Setup, shift, slow
     - 16.630
     - 14.949 (functional pins timed in ``shift``)
   * - Clock-pin slew at typical, clock skew, port skew
     - 110 ps, 1.724 ns, 1.093 ns
     - 94 ps, 1.030 ns, 0.531 ns
   * - Mean ``clk`` arrival, func, slow, typical, fast
     - 4.269, 2.668, 1.770
     - 2.557, 1.615, 1.074
   * - DRC, LVS, router and antenna violations
     - 0, 24 of 24, 0, 0
     - 0, 24 of 24, 0, 0
   * - Gate-level bench, equivalence, RTL proof
     - 20 of 20, pass, 7 of 7
     - 22 of 22, pass, 7 of 7
   * - Power (mW): total, clock, sequential, combinational, macro, pad
     - 41.72, 13.91, 16.82, 6.51, 3.11, 1.36
     - 40.81, 13.14, 16.81, 6.39, 3.11, 1.36
   * - Power (mW): internal, switching, leakage
     - 28.63, 13.07, 0.019
     - 27.30, 13.49, 0.017
   * - Static IR drop, VDD and VSS
     - 0.383%, 0.307%
     - 0.365%, 0.316%
   * - Cell area (mm2), wire length (m)
     - 1.1436, 5.011
     - 1.1050, 5.019
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - Mutants, general and control logic
     - 26 of 30, 16 of 20
     - 27 of 30, 16 of 20

The worst setup path (+0.132 ns) runs from ``u_detector/close_link[0]`` to
``u_detector/strip_count[15]``, both behind clock gates, parting at the
third buffer below the root; the next one (+0.134 ns), from
``u_fft_loader/load_lane[0]`` to ``u_sample_writer/head_iq[44]``, still
parts at the root buffer between the gate tree and the ungated registers
(run ``clock-04``). The worst hold endpoint is ``u_tracker/trk_din[7]``
SCE from ``scan_en`` in ``shift`` at the fast corner (+0.042 ns). Clock
power fell by 5.6% and total power by 2.2%: internal power fell by
1.33 mW, and switching power rose by 0.42 mW. The gate-level simulation
ran 11 bench runs on each netlist, ``bist_pattern`` among them, for the
first time in a whole run.

Own checks
----------

Every own check passed on the final database (``CHECKS PASS``)::

    PASS reset_x: 12 outputs known in all 2052 cycles after reset acted
    PASS scan_shift: chains 1956 1956 1956 1957 flops, 7825 of 7825 scan flops, every bit out as shifted in
    PASS utilisation: 55.56% in a 1877.28 x 1878.66 um core
    PASS sram_slack: worst 0.822 ns at u_core/u_samples0/u_macro/A_DOUT[29]
    PASS hold_buffers: 1.87% of the cell area (1260 buffers, 20575 um2)
    PASS top_layer: 70591 routed signal nets, 468904 segments, none above Metal5
    PASS tm2_spacing: 176 pairs beside wide lines within 20.0 um, closest 5.000 um
    PASS current_density: worst 35.2% of the limit (VSS Metal1 at (2202.04, 997.92))
    PASS full_sweep: every expected read of case full matches, modes and MUF as the model's, 47 s

Hold buffers fell from 3.87% (2,698 buffers) to 1.87% (1,260 buffers) of
the cell area by the own check.

The flow's clock report of each mode (``make report``, ``func`` shown) read
the same ``clk`` figures on this database as run ``clock-04``'s own script:
2.137, 2.557 and 3.091 ns earliest, mean and latest at the slow corner,
0.955 ns of skew, and 0.450 ns at the fast corner.

Views
-----

``make views`` wrote the hand-off views from the final database and read
each one back (``VIEWS PASS: 19 of 19 read back``). The SDC of each mode
read the sign-off's worst slacks at each corner::

    view func.sdc (slow): 3 clocks (adc_clk clk spi_sck), worst setup 0.132 ns, hold 0.212 ns, 0 unconstrained endpoints, 0 unclocked register pins, 0 loops
    view shift.sdc (slow): 1 clocks (clk), worst setup 14.949 ns, hold 0.171 ns, 0 unconstrained endpoints, 0 unclocked register pins, 0 loops
    view shift.sdc (fast): 1 clocks (clk), worst setup 18.624 ns, hold 0.042 ns, 0 unconstrained endpoints, 0 unclocked register pins, 0 loops

The whole ``make signoff`` ended with exit status 0 after 4 h 07 min
(14,793 s) on 10 threads, against 5 h 34 min for ``clean-06``.

Release
-------

This run is the release 1.1 run. Its verdict and figures were compared with
the README's table of targets, status and exit criteria, which are taken
from it. The release is not signed off: the verdict is SIGNOFF OPEN with
the ``tool:`` row of ``routing:top_layer`` open and the own check
``top_layer`` passing in its place. Of the aims of the new tree, the mean
insertion, the balancing cells and the hold buffers are met, setup is
higher, and the skew and clock power aims are missed (README, Status).

