clean-01: make signoff from a clean checkout of commit 1eb7280
==============================================================

``make signoff`` ran on a fresh clone of commit 1eb7280 with an empty HOME
and an empty build folder, at 8 threads: synthesis, every flow stage to the
sealed and filled GDS, the whole ``signoff run`` with ``--record`` and the
project's own checks. The flow is that of run grt-02 (commit 530cc2b) with
the own metal fill; every stage up to the extracted routed database
reproduced grt-02's figures exactly. The stages took 2 h 42 min, the
sign-off run 1 h 47 min and the own checks 9 min.

.. image:: figures/clean-01.png
   :width: 600

The picture is the final GDS of this run, TopMetal straps hidden.

Verdict
-------

``SIGNOFF FAIL``, 22 checks passed: lock, design, bench, coverage, gatesim,
size, equiv, structure, crossings, placement, macros, grid, antenna, power,
ir, lvs, corners, parasitics, sdc, constrained, exceptions and goals.
Failed on pending rows: mutants, rtl, routing, slack, clocks, electrical.
Failed outright: drc and record, each only because its pending row had
nothing left to cover ("nothing fails under the pending row: remove the
row"). The density deck, which failed in route-01, now finds nothing on the
own metal fill, and the run wrote runs/signoff.csv. Both rows are removed
since.

.. list-table::
   :header-rows: 1

   * - Figure
     - clean-01
     - route-01
   * - setup, func and bist, slow corner (ns)
     - -5.025, 199 endpoints, TNS -87.7
     - -2.651, 61 endpoints, TNS -35.1
   * - hold, worst (ns)
     - -0.097 (shift, fast), -0.006 (func)
     - -0.062 (shift), -0.057 (func)
   * - recovery, slow corner
     - met
     - -0.266 ns
   * - clock-pin slew at typical (limit 150 ps)
     - 272 ps on 11 pins
     - 659 ps on 20 pins
   * - port skew in shift (limit 1.2 ns)
     - 1.345 ns at the ADC capture registers
     - 1.468 ns at the SPI registers
   * - slew / capacitance misses at the slow corner
     - 91 / 75, one clock buffer at fanout 16
     - 212 / 64, the same clock buffer
   * - RTL match (rtl check)
     - 2,936 of 7,711 registers differ, 310 RTL registers without a partner
     - 760 of 7,468
   * - DRC, router violations
     - 0, 0
     - 19 density items, 0
   * - LVS
     - 24 of 24 items pass
     - the same
   * - power on the workload
     - 39.7 mW
     - 42.4 mW
   * - IR drop, VDD / VSS
     - 0.37% / 0.35% (4.4 mV)
     - 0.40%
   * - mutants caught
     - 21 of 30 (70%); control draw 80%
     - 21 of 30; control draw 75%
   * - coverage
     - 99.3% lines, 98.0% branches
     - the same
   * - die, core (um)
     - 2,640; 1,871.52 x 1,871.10
     - 2,630; 1,861.44 x 1,859.76

The worst setup path runs from one compare register in the ``u_tracks``
wrapper to the fail flags of the other wrappers, which synthesis had merged
into that one register. Before the ECO it read -1.495 ns, as in grt-02. The
ECO's ``repair_design`` on extracted parasitics then split its fanout with
three ``sg13g2_buf_1`` buffers (``fanout32908``, ``fanout32896``,
``fanout32881``, absent from the routed database before the ECO), which
routed to 0.32 to 0.52 pF at up to 3.2 ns of slew. Commit 774c60e keeps
such registers apart in synthesis, and commit 02adcbc leaves slew repair
out of the ECO.

The rtl check failed on more registers than in route-01 because synthesis
had also merged the four lanes' host-bus registers of commit 530cc2b. With
commit 774c60e, ``signoff run --only rtl`` passes on the floorplan database
of that RTL (run grt-03).

Own checks
----------

``make checks`` after the sign-off run: reset_x (12 outputs known in all
2,052 cycles after reset), scan_shift (chains of 1,890 to 1,891 flops,
every bit out as shifted in), utilisation (56.00% in a 1,871.52 x
1,871.10 um core), sram_slack (worst 1.048 ns at ``u_history1`` A_DOUT[57],
against 0.193 ns in route-01), hold_buffers (3.63%), tm2_spacing (176
pairs beside wide lines, closest 5.000 um), current_density (worst 46.4% of
the limit, VSS on Metal1) and full_sweep (2,129 reads, modes and MUF as the
model's on every lane) pass: CHECKS PASS. ``make signoff`` then exits
non-zero because the sign-off run failed. From the clone to the end of the
checks it took 4 h 38 min.
