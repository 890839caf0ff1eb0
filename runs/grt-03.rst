grt-03: registers kept apart, estimates scaled to extraction, to the GDS
=======================================================================

Run grt-02 read -0.079 ns at global route after repair and -1.495 ns once
routed and extracted. Its worst routed paths were read before this run
(flow of commit 530cc2b, extracted parasitics of both corners):

- the data delay of the worst paths grew by 0.85 to 1.9 ns from global
  route to extraction, on nets whose capacitance rose from 0.10 to 0.25 pF
  or from 0.15 to 0.18 pF behind single-strength cells; the chip reset tree
  ran buffers of the smallest size at 1.6 to 2.6 ns of slew;
- the two worst setup paths (-1.495 and -1.239 ns) ran from one test
  compare register in the ``u_tracks`` wrapper to the fail flags of other
  wrappers across the core: synthesis had merged the wrappers' equal copies
  of the test bus into one;
- the platform's wire values, which every estimate uses, give 763 pF for
  route-01's routed lengths on each layer, where sign-off extracted 836 pF
  at the typical corner, 936 pF at the slow and 736 pF at the fast one.

This run takes these changes together, from synthesis to global route:

- synthesis keeps every register apart and every state encoding as
  written (commit 774c60e): 7,845 flip-flops against 7,587, and
  ``signoff run --only rtl`` passes on this netlist's floorplan database
  (7 of 7 items, 310 s), where route-01's rtl check failed;
- every estimate's wire capacitance is scaled by 1.227 at the slow corner
  and 0.964 at the fast one (the ratios above);
- slew and capacitance are repaired with margins of 50% and 25% at
  placement and after the tree;
- tree buffers with more than eight loads are split (the tree builder gave
  one gate's root sixteen);
- in shift, delay cells between the clk tree and each test clock mux lift
  the adc_clk and spi_sck branches to the mean arrival of the clk registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - grt-02 WNS / TNS / hold (ns)
     - grt-03 WNS / TNS / hold (ns)
   * - placement, estimated
     - -0.690 / -0.835 / n/a
     - -0.065 / -0.189 / n/a
   * - after the tree and repair, estimated
     - -0.079 / -0.146 / 0.042
     - -0.124 / -0.162 / 0.026
   * - global route, before repair
     - -2.666 / -308.0 / n/a
     - -1.622 / -280.3 / -0.732
   * - global route, after repair
     - -0.079 / -0.079 / -0.031
     - -0.908 / -16.6 / -0.190

The estimates of this run are the more pessimistic at the slow corner, so
the rows do not compare one to one. The tree of ``clk`` has a mean arrival
of 4.616 ns and a skew of 0.705 ns at the slow corner before routing
(grt-02: 0.693 ns). In shift the adc_clk branch (141 registers) reaches
4.569 ns and the spi_sck branch (93 registers) 4.550 ns against a mean of
4.616 ns, each with three delay cells; route-01 had the spi_sck registers
1.47 ns ahead. Hold buffers take 4.66% of the cell area (limit 8%), cell
area is 1.140 mm2 and global routing has no overflow.

Setup repair at global route reached -0.249 ns on one endpoint. Hold repair
then found 1,210 endpoints below its margin, inserted 10 buffers in about
80 minutes, each followed by incremental global routing, and stopped
(RSZ-0064). After it the worst setup path is a detector strip counter
(``strip_count[50]`` to ``strip_count[31]``, -0.908 ns), whose
single-strength flop drives 0.46 pF at 2.85 ns of slew: no slew repair runs
at global route, so this net was not mended. The worst hold path is
-0.190 ns. Why hold, met after the tree with a margin of 0.05 ns, misses
by up to 0.73 ns at global route was not traced; the global-route estimate
of the clock wires is the first thing to read.

Detailed route
--------------

The run went on through detailed routing (no router or antenna violation,
86 minutes at 7 threads) and extraction. Its clock nets
route on all signal layers, since commit f9d19f1 came after it.

.. list-table::
   :header-rows: 1

   * - Routed and extracted, before the ECO
     - grt-02
     - grt-03
   * - WNS (ns)
     - -1.495
     - -0.349
   * - TNS (ns)
     - -91.4
     - -2.16
   * - failing setup endpoints
     - 293
     - 15
   * - hold (ns)
     - -0.198
     - -0.073
   * - ``clk`` mean arrival / skew at the slow corner (ns)
     - n/a / 0.872
     - 4.242 / 0.868

The scaled estimates now read more pessimistic than the extracted wires
(mean clock arrival 4.728 ns at global route, 4.242 ns extracted). The
remaining setup misses are the detector's link register to the tracker
(-0.349 ns), the tracker's link register into four clock-gate enables
(-0.27 to -0.23 ns), one SRAM read into the detector's accumulator
(-0.19 ns) and the detector's strip counters (-0.11 ns).

``signoff run --only slack,clocks,electrical`` on this routed database
(run route-03, before the ECO and without fill) agrees: setup -0.349 ns in
func and bist (15 of 17,302 endpoints, TNS -2.16 ns), recovery met, hold
-0.073 ns at the fast corner (at an SRAM data input of ``u_history1``, 6
endpoints in func, 10 in shift) and -0.005 ns at the slow corner; port
skew in shift passes; clock-pin slew is 294 ps at typical on 8 pins; 103
pins are over the slew limit and 58 over the capacitance limit at the slow
corner (worst ``u_tracks/dout[28]`` at 496 fF).

ECO and GDS
-----------

The routed database then went through the ECO of commit 02adcbc (setup by
sizing and buffering, then hold, no slew repair; 129 cells added or
resized, 338 nets routed again, no router or antenna violation), the final
stage and the GDS with seal ring and fill. Hold buffers take 4.81% of the
cell area. ``signoff run --only slack,clocks,electrical`` on the final
database (run eco-03):

.. list-table::
   :header-rows: 1

   * - Item
     - eco-03
     - clean-01
   * - setup, func and bist, slow corner (ns)
     - -0.071, 2 of 17,302 endpoints, TNS -0.078
     - -5.025, 199 endpoints, TNS -87.7
   * - hold, func, every corner
     - met
     - -0.006 ns
   * - hold, shift, fast corner (ns)
     - -0.066, 4 endpoints
     - -0.097
   * - recovery
     - met
     - met
   * - port skew in shift
     - passes
     - 1.345 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 294 ps on 8 pins
     - 272 ps on 11 pins
   * - slew / capacitance misses, slow corner
     - 80 / 55
     - 91 / 75

The two setup misses run from the detector's ``close_link[1]`` to its
accumulator input (``acc_din[7]``); the shift hold misses include the ADC
FIFO's overflow toggle into its synchroniser, a crossing in the functional
modes that shift times on clk. The worst capacitance miss is
``u_tracks/dout[28]`` (496 fF), an SRAM wrapper's read register driving the
detector across the core.

.. image:: figures/grt-03.png
   :width: 600

The picture is this run's final GDS, TopMetal straps hidden.

Not run
-------

A whole sign-off run of this database (DRC, LVS, rtl and the rest) was not
made, and the tree of commits a81d321 and f9d19f1 was not routed in detail.
