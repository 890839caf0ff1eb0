grt-03: registers kept apart, estimates scaled to extraction, judged at global route
===================================================================================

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

Not run
-------

Detailed routing, the ECO, the GDS and a sign-off run of this flow are not
in this record.
