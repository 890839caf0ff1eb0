Run clean-02: make signoff of the tree, ECO and bench changes
==============================================================

``make signoff`` from a clean checkout with an empty HOME on 8 threads. It
started from commit ee025dc (16:28 to 18:40, through detailed routing and
extraction). The ECO of commit 7b7161d (shift hold delay cells, driver
buffers, 0.2 ns setup margin) was ready by then, so make was stopped in the
old ECO, the checkout moved to 7b7161d and make started again. That second
start made the shift hold list and was stopped in the ECO once more for
commit d7cd374 (the ECO's clock buffers); the checkout then also took the
new SRAM simulation models and the ``bist_fault`` run (bab441f) and the
records and pending list of fe083a8. The third start reran only the ECO, as
no earlier stage's inputs differ between these commits, then the final
stage, the GDS, the whole ``signoff run`` with ``--record`` and the own
checks (3 h 01 min). This is the first whole run of the flow with synthesis
keeping registers apart (774c60e), the estimate scaling of 04e3337, the
clock-net splits and Metal4-Metal5 tree of a81d321 and f9d19f1, and the ECO
above.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - placement, after repair
     - -0.065
     - -0.189
     - -0.597 (ideal clocks)
     - equal to grt-03
   * - clock tree, after repair
     - -0.031
     - -0.035
     - 0.050
     - ``clk`` mean 4.170 ns, skew 0.769 ns at the slow corner; 96 slew
       splits, 4 fanout splits
   * - shift hold stage
     - n/a
     - n/a
     - 0.033 (shift)
     - -3.736 ns before its repair; hold buffers 1.87%
   * - global route, before repair
     - -1.460
     - -255.6
     - -0.139
     - no overflow
   * - global route, after repair
     - -0.205
     - -1.139
     - -0.024
     - hold repair finished in minutes (grt-03: stalled at 1,210
       endpoints)
   * - detailed route, extracted
     - -0.274
     - n/a
     - -0.212
     - 0 router violations
   * - ECO
     - 0.021 (own estimate)
     - 0.0
     - 0.050 (own estimate)
     - 441 shift delay cells, 64 driver buffers, no clock buffer, 526
       cells added or resized, 1,027 nets routed again; hold buffers 3.14%

Stage times: synthesis 1 min, floorplan to placement 18 min, tree 6 min,
shift 2 min, global route 39 min, detailed route 54 min, ECO 54 min (with a
CI run beside it), final and GDS 10 min, sign-off 1 h 43 min (DRC the
longest), own checks 8 min.

Sign-off
--------

``SIGNOFF FAIL caracara (not signed off): 24 passed; failed: crossings,
clocks; open: routing, slack, electrical``. Passed: lock, design,
structure, size, equiv, parasitics, corners, bench (10 runs), antenna, rtl
(7 of 7), placement, constrained, sdc, exceptions, power (41.69 mW), grid,
lvs (24 of 24), coverage (99.61% of lines, 98.32% of branches), ir (0.384%
VDD, 0.362% VSS), macros, gatesim (20 of 20), mutants (26 of 30 in the
general draw, 16 of 20 in control logic), drc (863 rules and density, no
marker) and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - clean-01
     - clean-02
   * - setup, func and bist, slow (ns)
     - -5.025, 199 endpoints
     - -0.014, 1 endpoint
   * - hold, worst (ns)
     - -0.097 (shift, fast)
     - -0.244 (slow, every mode, 11 to 15 endpoints)
   * - slew / capacitance misses, slow
     - 91 / 75
     - 1 / 3
   * - clock-pin slew at typical, port skew
     - 272 ps on 11 pins, shift skew 1.345 ns
     - met, met
   * - rtl
     - 2,936 registers differ
     - passes
   * - mutants, general draw
     - 21 of 30
     - 26 of 30
   * - crossings
     - passes
     - 14 of 15
   * - hold buffers (own check)
     - 3.63%
     - 2.57%

The clocks check failed only on its pending row, which had nothing left to
cover (``fail pending/*: nothing fails under the pending row
caracara:clocks: remove the row``), and that row is removed. Crossings
failed on its own configuration: ``synchroniser/u_core.u_adc_fifo.write_gray:
u_core.u_adc_fifo.write_binary[3]: matches no crossing``. With registers
kept apart, the Gray pointer's top bit has its own register and
``write_binary[3]`` no longer crosses; commit f0a403a drops it, and
``signoff run --only crossings`` on this final database passes.

The setup miss runs from ``u_sample_writer/write_next[0]`` to
``u_reg_file/rdata[6]``. The hold misses are scan hops out of the tracker's
MUF registers, for example::

    u_core/u_tracker/muf[53]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   4.277
    drv_buffer_3336830/X (sg13g2_buf_8)                         4.514
    u_core/u_history0/expect_odd_q2$_DFF_PN0_/SCD               4.517
    data required time                                          4.761
    slack (VIOLATED)                                           -0.244

The ECO had put a driver buffer on that net because its long wire broke the
capacitance limit, which sped the path up. Its hold repair then read the
driver's net with the old extracted wire and the buffer's new net with
almost none (wire-load fallback, EST-0027), so the path looked 0.91 ns
slower than it is, and the repair found 9 endpoints where sign-off found
11 to 15 a mode. The electrical misses (worst ``_200848_/Y`` at 389 fF and
``u_tracker/trk_din[24]`` D at 2.53 ns) were under the limits on the flow's
own extraction, so the ECO did not list them.

Fix
---

Commit 6c55396 sets the parasitics source to placement after the SPEF is
read, so that every net the ECO changes is estimated again while the
others keep their extracted values. On this run's routed database the
ECO's hold repair then finds 54 endpoints (9 before) and the probe path
reads -0.45 ns before the repair. It also freed the driver buffers before
the hold repair, which had stopped on a held buffer's net (RSZ-3009). The
same commit listed nets for driver buffers against 0.25 pF and 2.2 ns; that
gave 327 buffers and the ECO's incremental global route stopped on
congestion (run eco-05), so the next commit keeps Liberty's limits there.
The electrical misses of this run are therefore not yet answered.

Own checks
----------

Every own check passed: reset_x (12 outputs known in all 2,052 cycles),
scan_shift (chains of 1,955 and 1,956 flops, 7,822 of 7,822 scan flops),
utilisation (55.96% in a 1,877.28 x 1,878.66 um core), sram_slack (0.953 ns
at ``u_history0`` A_DOUT[54]), hold_buffers (2.57%), tm2_spacing (closest
5.000 um), current_density (worst 49.0% of the limit, VSS Metal1) and
full_sweep (modes and MUF as the model's, 47 s).

.. image:: figures/clean-02.png
   :width: 600

The picture is this run's final GDS, TopMetal straps hidden.

Not run
-------

The ECO with the placement estimate has not been through routing and
sign-off.
