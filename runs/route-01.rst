route-01: first routed database, GDS and whole sign-off run
============================================================

The first pass of the whole flow, from the placed design of commit c0e4810 to
a sealed and filled GDS, followed by a whole ``signoff run``. The database
came from the stage scripts of that commit: a rerun of every stage from
synthesis on the same commit gave the same figures at each stage through the
ECO (the same 309 setup endpoints and 177 hold buffers in the ECO, and the
same router violation counts in every iteration). The ECO, final and GDS
stages are the committed ones.

.. image:: figures/route-01.png
   :width: 600

Clock tree
----------

The tree was built with leaf clusters of 8, a buffer every 150 um, each clock
gate copied once for every further band that its registers reach (28 copies)
and the gated branches balanced with delay cells. The SRAM clock pins were
taken off the tree and hung on it again 0.45 ns ahead of their wrapper
registers. After the ECO, on extracted parasitics (``scripts/clock_report.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Mean insertion (ns)
     - Skew (ns)
   * - ``clk``
     - slow
     - 7,290
     - 4.359
     - 1.257
   * - ``clk``
     - fast
     - 7,290
     - 1.803
     - 0.567

The skew comes from the gated branches that cross a macro row. The
sign-off run also found one tree buffer driving 16 sinks (limit 8) and
20 register clock pins with a slew of 659 ps at the typical corner (limit
150 ps).

Routing and ECO
---------------

Global routing had no overflow. Detailed routing ended with no violation
and no antenna violation after one repair round, and fill cells without
decap were placed. The timing ECO read the extracted parasitics of both
corners (capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, as sign-off does), repaired slew and capacitance, then setup and hold,
and routed the 1,086 changed nets again, with three antenna rounds.

.. list-table::
   :header-rows: 1

   * - Database
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
   * - routed, before the ECO
     - -2.498
     - -126.8
     - -0.181
     - 3.9%
   * - after the ECO
     - -2.651
     - -36.2
     - -0.057
     - 4.17%

Repair of slew found 275 violations and placed only 90 buffers, because
rebuffering failed on most long nets (RSZ-0075), and setup repair could only
resize. The worst paths are long nets between logic bands that a small cell
drives round a macro row through the corridor, for example:

::

    u_core/u_reg_file/lane_addr[3] -> u_core/gen_lane[3].u_lane/cfg_rdata[27]   -2.651
      _182129_ (sg13g2_a22oi_1)  0.33 pF  slew 4.20 ns  3.12 ns
      _182132_ (sg13g2_nand3_1)  0.27 pF  slew 4.06 ns  4.97 ns

Placement had spread the units across the macro rows (1,095 of the lanes'
named cells in band L2, 387 of the detector's in L3), and estimated timing
at placement and after the tree showed no miss, because it takes such a net
as a straight line over the macros. The run fp-01 traces the cause, and
grt-02 judges the fix.

Sign-off run
------------

``signoff run`` on this database, in the modes func, shift and bist at the
three corners, with the configuration of commit c0e4810. It took 132 minutes
on 6 jobs and ended SIGNOFF FAIL with 20 checks passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figure or first failing item
   * - lock, design, size, bench, coverage, gatesim, equiv
     - pass
     - 114,800 cells in the synthesized netlist; coverage 99.3% of lines and
       98.0% of branches
   * - placement, macros, grid, antenna, parasitics, corners
     - pass
     -
   * - power, ir
     - pass
     - 42.4 mW on the workload; static drop within 3% on VDD and VSS
   * - lvs
     - pass
     - 24 of 24 items
   * - sdc, constrained, exceptions, goals
     - pass
     - the two multicycle paths are held by the bench's output hold check
   * - mutants
     - open
     - 21 of 30 (70%); control draw passes
   * - structure
     - fail
     - the two lockup latches were not listed
   * - crossings
     - fail
     - 15 crossings were not listed
   * - rtl
     - fail
     - 760 of 7,468 registers not matched to the RTL,
       ``u_sample_writer.first_armed`` reported different; 198 RTL registers
       have no partner
   * - slack
     - fail
     - setup -2.651 ns (61 of 16,717 endpoints, TNS -35.1 ns), recovery
       -0.266 ns, hold -0.057 ns in func; hold -0.062 ns in shift
   * - electrical
     - fail
     - 212 pins over the slew limit at the slow corner (worst 4.73 ns),
       64 over the capacitance limit, one clock buffer with fanout 16
   * - clocks
     - fail
     - clock-pin slew 659 ps at typical, port skew 1.47 ns in shift
   * - routing
     - fail
     - 40 nets above Metal5: the signal ports, which sit on the bond pads
       on TopMetal2
   * - drc
     - fail
     - density only: M2.j (global Metal2 below 35%) and 18 windows of
       800 um below 25% on Metal2 to Metal5
   * - record
     - error
     - runs/signoff.csv does not exist yet

The latches are now listed under ``[[allow]]`` and the crossings under
``[[crossing]]``, and ``signoff run --only crossings,structure`` on this
netlist passes both. The rtl check's unmatched registers are vectors that
the RTL keeps whole and the loader's recoded state, while equiv and gatesim
pass on the same netlist; the cause is not yet traced.

Own checks
----------

``make checks`` on this database and the run's parasitics and current
files:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - reset_x
     - pass, 12 outputs known in all 2,052 cycles after reset
   * - scan_shift
     - pass, chains of 1,880, 1,880, 1,880 and 1,881 flops, every bit out
       as shifted in at 25 MHz
   * - utilisation
     - pass, 56.05% in a 1,861.44 x 1,859.76 um core
   * - sram_slack
     - fail, 0.193 ns at ``u_accum1`` A_DOUT[8] (two pins under 0.4 ns)
   * - hold_buffers
     - pass, 4.17% of the cell area
   * - tm2_spacing
     - pass, closest 5.000 um
   * - current_density
     - pass, worst 31.2% of the limit (VDD, Metal1)
   * - full_sweep
     - pass, modes and MUF as the model's

The scan shift check first stopped at the first cell of chain 0, a hold
delay cell that the ECO had put after the scan_in pad, and now follows delay
cells. The SDC sets no clock-path slew limit, so there is no own clock-slew
check.

Not run
-------

A whole ``make signoff`` from a clean checkout was not run. A rerun of
``make signoff`` in the working checkout reproduced every stage through the
ECO, and its sign-off run was stopped after the structure, size and
placement checks (all three passed), so that the cores could serve grt-02.
