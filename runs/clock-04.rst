Run clock-04: sign-off timing, logic checks and the clock script on clock-03's layout
=====================================================================================

This run reads the final database and GDS of run ``clock-03`` (the tree of
``flow/cts.tcl`` at commit 06d3f59, routed from ``clean-06``'s placed
database; final database MD5 8c86aaee) with three tools, before the whole
``make signoff`` of release 1.1:

* ``signoff run signoff/caracara.toml -j 4 --only timing`` with its own
  ``--out``, from a clean clone of 06d3f59 with an empty HOME, on
  ``clock-03``'s final database and GDS and ``clean-06``'s synthesised
  netlist (the RTL and synthesis are unchanged since release 1.0);
* ``signoff run ... -j 3 --only equiv,rtl,structure,crossings,gatesim``
  with its own ``--out``, on the same files;
* ``scripts/clock_paths.tcl`` in ``func`` and in ``shift``, in the session
  that run ``clock-01`` used on the final database, on the flow's own
  extraction of the final database (``make -f flow/flow.mk`` of
  ``6_final_slow.spef`` at 4 threads).

The layout is ``clock-03``'s; its picture is in that record.

Sign-off timing
---------------

``SIGNOFF PARTIAL``: all 8 checks of the timing group passed (parasitics 3
of 3 items, electrical 28 of 28, corners 15 of 15, slack 63 of 63, clocks
27 of 27, constrained 26 of 26, sdc 31 of 31, exceptions 3 of 3) in
532 s::

    figures: period_ns=8.474 setup_slack_ns=0.13245 hold_slack_ns=0.04184 timed_endpoints=85349 exceptions=21 excepted_endpoints=924 max_delays_ns=8.474 multicycles=5

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``clean-06`` (release 1.0)
     - ``clock-04``
   * - ``setup_slack_ns`` (``func`` and ``bist``, slow)
     - +0.034
     - +0.132
   * - hold slack, ``func``, slow / typical / fast (ns)
     - +0.115 / +0.093 / +0.064
     - +0.212 / +0.131 / +0.072
   * - hold slack, ``shift``, slow / typical / fast (ns)
     - +0.115 / +0.077 / +0.057
     - +0.171 / +0.092 / +0.042
   * - ``clock_arrival`` of ``clk``, ``func``, slow / typical / fast (ns)
     - 4.269 / 2.668 / 1.770
     - 2.557 / 1.615 / 1.074
   * - ``clock_arrival`` of ``adc_clk``, ``func``, slow (ns)
     - 1.755
     - 1.974
   * - ``clock_arrival`` of ``spi_sck``, ``func``, slow (ns)
     - 1.404
     - 1.500
   * - ``clock_skew_ns``
     - 1.724
     - 1.030
   * - ``port_skew_ns``
     - 1.093
     - 0.531
   * - ``clock_slew_ps`` (typical)
     - 110.2
     - 94.0

The exceptions (21 against 26) and timed endpoints (85,349 against 83,493)
differ from ``clean-06`` because the shift constraints of main time the
functional pins in ``shift``, which release 1.0 did not.

The worst setup path (+0.132 ns) runs from
``u_detector/close_link[0]`` to ``u_detector/strip_count[15]``. Both ends
sit behind clock gates, and launch and capture part at
``clkbuf_1_0_0_clk_core``, the third buffer below the root, with 0.147 ns
of reconvergence credit. The next (+0.134 ns) is release 1.0's kind of
path, from ``u_fft_loader/load_lane[0]`` (gated) to
``u_sample_writer/head_iq[44]`` (ungated): it parts at the root buffer,
with 0.108 ns of credit. So the worst path no longer parts between a gated
and an ungated branch, but the second one does, 2 ps behind it.

The worst hold is ``scan_en`` into ``u_tracker/trk_din[7]`` in ``shift`` at
the fast corner (+0.042 ns). Gating checks at the clock gates are timed
with the rest: the worst setup path in ``shift`` ends on a gate copy's
``GATE`` pin (``_214251__leaf1``, +14.949 ns).

Logic checks
------------

``structure`` (7 of 7 items), ``crossings`` (14 of 14), ``equiv`` (6 of 6)
and ``rtl`` (7 of 7) passed. ``equiv`` proved the final netlist, with its
merged gates (an ``and2`` ahead of each inner gate's ``GATE``) and the gate
copies, equal to the synthesised one, with ``scan_en`` and ``test_mode`` at
0; ``rtl`` rests 12 of 26,082 compare points on 20,000 random cycles, as in
release 1.0. ``gatesim`` passed 22 of 22 items in 2,305 s: the bench on the
synthesised and on the final netlist, from three random starts and from
all ones, with the merged gates and copies in the final one.

Own clock script on the final database
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Corner
     - Sinks
     - First (ns)
     - Mean (ns)
     - Last (ns)
     - Skew (ns)
     - Levels min / mean / max
   * - ``func``
     - ``clk``
     - slow
     - 7,593
     - 2.137
     - 2.557
     - 3.091
     - 0.955
     - 12 / 12.6 / 16
   * - ``func``
     - ``clk``
     - fast
     - 7,593
     - 0.905
     - 1.074
     - 1.355
     - 0.450
     - 12 / 12.6 / 16
   * - ``func``
     - ``adc_clk``
     - slow
     - 141
     - 1.845
     - 1.970
     - 2.282
     - 0.436
     - 7 / 7.1 / 10
   * - ``func``
     - ``adc_clk``
     - fast
     - 141
     - 0.719
     - 0.764
     - 0.900
     - 0.181
     - 7 / 7.1 / 10
   * - ``func``
     - ``spi_sck``
     - slow
     - 93
     - 1.447
     - 1.493
     - 1.657
     - 0.209
     - 6 / 6.6 / 7
   * - ``func``
     - ``spi_sck``
     - fast
     - 93
     - 0.582
     - 0.600
     - 0.652
     - 0.070
     - 6 / 6.6 / 7
   * - ``shift``
     - ``clk``
     - slow
     - 7,827
     - 2.137
     - 2.560
     - 3.091
     - 0.955
     - 11 / 12.5 / 16
   * - ``shift``
     - ``clk``
     - fast
     - 7,827
     - 0.905
     - 1.074
     - 1.355
     - 0.450
     - 11 / 12.5 / 16

Against ``clean-06``'s final database (run ``clock-01``), ``clk`` in
``func`` went from a mean of 4.269 ns and a skew of 1.418 ns (slow) and
0.702 ns (fast) to 2.557, 0.955 and 0.450 ns. ``adc_clk``'s skew rose
from 0.400 to 0.436 ns (slow); ``spi_sck``'s is unchanged at 0.2 ns. No
register sits behind two gates (5,574 behind one, 2,019 behind none in
``func``).

The earliest ``clk`` register (``gen_lane[3].u_lane/integrate_i``,
2.137 ns) is a gate copy and its leaf buffer below eight tree buffers. The
latest (``u_tracks/dout[41]``, 3.091 ns) is an ungated register below the
three lift buffers, ten tree buffers and ``clkbuf_leaf_289_clk_core_regs``,
which alone takes 0.457 ns; ``clkbuf_3_0_0_clk_core_regs`` takes 0.360 ns
on the way.

Where the spread grew
---------------------

From the tree stage to the final database the spread of ``clk`` at the
slow corner grew from 0.651 to 0.955 ns (the tree stage's figure is the
flow's placement estimate). A second session dumped the slow-corner arrival
at every tree driver and ``clk`` register clock pin on both databases
(tree stage with ``estimate_parasitics -placement``, final database with
the flow's extraction, ``constraints/func.sdc`` in both). Over the 2,821
tree cells the delay of a stage grew by 7 ps on average, but 16 stages
grew by 0.20 to 0.40 ns and 34 by more than 0.15 ns, all of them leaf
buffers of the ungated register tree or of the gate tree. The 100 latest
registers hang on 16 leaf buffers. Their parents are
upper tree nets that cross a macro row:

* ``clkbuf_6_35_0_clk_core_regs`` at (1590, 994) um drives two leaf
  buffers at y = 1010 um and two at y = 505 um, across the rows of
  ``u_accum1`` and ``u_history1`` (y = 563 to 951 um). Its net has
  0.14 pF by the placement estimate and 0.44 pF routed; the slew at its
  leaves went from 0.13 to 0.32 ns, and ``clkbuf_leaf_245_clk_core_regs``
  from 0.24 to 0.62 ns.
* ``clkbuf_6_2_0_clk_core_regs`` at (781, 994) um drives five leaf
  buffers at y = 503 to 518 um, across the rows of ``u_accum0`` and
  ``u_history0``; ``clkbuf_leaf_289_clk_core_regs`` below it went from
  0.25 to 0.46 ns.

So the tree builder's clusters straddle macro rows, and the estimate that
the tree was balanced against takes those nets as straight lines over the
macros. Release 1.0's latest branch had the same cause (run ``clock-01``).
A tree that keeps each subtree inside one band between macro rows, or a
balance step on global-route parasitics, is not tried here.

The tree's cells are those of the tree stage: 2,821 cells without the
three clock pads (54,011 um2), of which 54 balancing buffers (38 ``buf_4`` lifts and 16
``buf_8`` slew splits), no delay cell, 671 clock gates (99 coarse, 572
fine, copies included) and 1,420 leaf buffers below them.

Not read here: power, IR drop, DRC, LVS and the other checks, the hold
buffers by the own check, and the SRAM path margin; the whole ``make
signoff`` of release 1.1 reads them.
