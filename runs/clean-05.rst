Run clean-05: slot announcement beside each datapath, ECO hold margin of 0.1 ns
==============================================================================

This run is ``make signoff NUM_CORES=10 SIGNOFF_JOBS=10`` from a clean
checkout of commit 3745182 with an empty HOME, every stage from synthesis
to the sealed and filled GDS, then the whole ``signoff run`` with
``--record``, the own checks, the reports and the hand-off views. It is the
first whole run since ``clean-02``.

.. image:: figures/clean-05.png
   :width: 480

The final layout (``make picture`` on its GDS, TopMetal straps hidden).

Changes since clean-04
----------------------

The register file's single ``host_slot_ahead`` register drove the stall
inputs of the detector and the tracker across the core, and every one of
clean-04's 20 setup misses started there (-0.233 ns). The register file now
gives the register's next value, and two core registers under the same
reset load it, one beside each unit. Each copy equals the announcement in
every cycle, so nothing changes at the ports. The bench passed on the new
RTL (15 of 15) and so did the mutant check (2 of 2) before the run.

The ECO's hold repair aims at 0.1 ns instead of 0.05 ns, because its
estimate read +0.050 ns where sign-off read -0.015 ns (slow) and -0.025 ns
(fast) in clean-04.

Placement, tree and global route
--------------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-04
     - clean-05
   * - Placement, setup WNS / TNS (ns)
     - -0.314 / n/a
     - -0.078 / -0.189
   * - Placement repair buffers
     - 8,245 in 2,105 nets
     - 8,318 in 2,125 nets
   * - ``clk`` after the tree, slow, min / mean / max, skew (ns)
     - 3.577 / 3.848 / 4.166, 0.589
     - 3.850 / 4.146 / 4.598, 0.748
   * - ``clk`` after the tree, fast, skew (ns)
     - 0.284
     - 0.360
   * - Tree stage end, setup WNS (ns)
     - -1.486
     - -1.141
   * - Global route, setup WNS / TNS, hold (ns)
     - -0.308 / -1.330, -0.138
     - -0.308 / -1.711, -0.116
   * - Global-route overflow
     - 0
     - 0

The ``host_slot_ahead`` paths are gone. At global route the worst setup
path is the 32-bit seconds counter of ``u_pps_sync`` (``seconds[1]`` to
``seconds[31]``, -0.31 ns), which synthesis built as a ripple of 32
``nor2``/``inv`` pairs, and next come paths from ``u_fft_loader/load_addr``
into ``u_sample_writer/queue`` (-0.16 ns).

ECO
---

Detailed routing ended with no violation. On its extraction the database
read -0.458 ns of setup (-3.616 ns TNS) and -0.400 ns of hold. The ECO put
in 842 shift hold delay cells (of 954 pins) and 34 driver buffers, and its
setup repair sized 39 cells and swapped 38 pins, to +0.140 ns on its
estimate. The hold repair found 1,342 endpoints under the 0.1 ns margin and
stopped short::

    [INFO RSZ-0046] Found 1342 endpoints with hold violations.
            0 |  ... |  -0.459 | -14.982 | u_core/u_history1/u_macro/A_DIN[29]
        final |  ... |  -0.110 |  -0.602 | u_core/u_sample_writer/head_iq[44]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The endpoint that it left is short and setup-limited. On the routed
database ``tail_iq[44]`` reaches ``head_iq[44]/D`` through two gates, its
clock (a gated branch) arrives at 3.896 ns and the capturing register's
(the ungated register tree) at 4.878 ns at the slow corner, and the same
pin has only 0.458 ns of setup slack through another input of its last
gate. Before the ECO, 197 endpoints missed hold at the slow corner and 465
at the fast corner. 4,315 nets were routed again, and hold buffers take
4.76% of the cell area (clean-04 2.97%).

Sign-off
--------

``signoff run`` ended::

    SIGNOFF FAIL caracara (not signed off): 26 passed; failed: electrical;
    open: routing, slack; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item, slow corner unless stated
     - clean-04, timing groups
     - clean-05
   * - Setup, func and bist
     - -0.233 ns, 20 endpoints
     - -0.026 ns, 4 endpoints
   * - Hold, func and bist
     - -0.015 ns, 1
     - -0.093 ns, 2
   * - Hold, func and bist, fast
     - -0.019 ns, 2
     - -0.108 ns, 13
   * - Hold, shift
     - -0.015 ns, 1 (slow); -0.025 ns, 3 (fast)
     - -0.259 ns, 3 (slow); -0.153 ns, 14 (fast)
   * - Capacitance
     - met
     - 1 pin, 321 fF against 300 fF
   * - DRC, LVS, equivalence, gate-level bench
     - not run
     - pass (0 DRC markers, 24 of 24 LVS items, 20 of 20 netlist runs)
   * - Mutants, coverage
     - not run
     - 26 of 30 and 16 of 20 in control logic; 99.6% of lines, 98.3% of branches

Setup closed at its cause: no path from the slot announcement is left,
and the four misses are one cross-unit path from ``u_fft_loader/load_addr``
into ``u_sample_writer/head_index``. Hold is worse than in clean-04 for two
reasons that the reports show. The functional misses are the endpoints that
the ECO's repair left (``head_iq`` behind 1 ns of local skew, and two
detector scan hops). The shift miss runs from ``scan_in[1]`` through five
hold delay cells and ``drv_buffer_637771`` (a ``buf_8`` that the ECO put in
for capacitance) into ``u_spi_slave/miso`` SCD, because the shift hold list
is read before the ECO adds its driver buffers and is not read again::

    scan_in[1] (in)                                  0.218
    hold36892/X (sg13g2_dlygate4sd3_1)               3.783
    drv_buffer_637771/X (sg13g2_buf_8)               4.002
    u_core/u_spi_slave/miso$_DFF_PN0_/SCD            4.131
    ...
    slack (VIOLATED)                                -0.259

The raised ECO hold margin did not help: the repair found 1,342 endpoints
under 0.1 ns, where clean-04's found 90 under 0.05 ns, and stopped at
setup-limited ones. Run eco-07 follows with a second hold round on this
run's ECO database.

Own checks
----------

Every own check passed on the final database::

    PASS reset_x: 12 outputs known in all 2052 cycles after reset acted
    PASS scan_shift: chains 1956 1956 1956 1957 flops, 7825 of 7825 scan flops, every bit out as shifted in
    PASS utilisation: 55.56% in a 1877.28 x 1878.66 um core
    PASS sram_slack: worst 0.787 ns at u_core/u_samples0/u_macro/A_DOUT[27]
    PASS hold_buffers: 3.65% of the cell area (2539 buffers, 41490 um2)
    PASS top_layer: 72155 routed signal nets, 477528 segments, none above Metal5
    PASS tm2_spacing: 176 pairs beside wide lines within 20.0 um, closest 5.000 um
    PASS current_density: worst 43.3% of the limit (VSS Metal1 at (481.98, 998.215))
    PASS full_sweep: every expected read of case full matches, modes and MUF as the model's, 61 s

The ``routing`` group's ``top_layer`` item reads the 40 bond-pad ports on
TopMetal2, as before. signoff 1.6d was also run with ``--only routing`` on
clean-04's final database and read the same 40 nets, so the ``tool:`` row
stays, with the own check above in its place.

Views
-----

``make views`` wrote the hand-off views from the final database and read
each one back (``VIEWS PASS: 19 of 19 read back``). The functional SDC
read the same worst slacks as sign-off at each corner (for example
``worst setup -0.026 ns, hold -0.093 ns`` at the slow corner), and the LEF
and GDS read 2,640.000 x 2,640.000 um. The whole make ended with exit
status 2 after 5 h 28 min, because the sign-off run had failed. The bond
diagram was not redrawn, since no pad moved.
