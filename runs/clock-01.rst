Run clock-01: the clock tree of release 1.0
============================================

Release 1.0 (run ``clean-06``) clocks its registers from three ports.
``clk`` reaches 7,593 registers through the tree that ``flow/cts.tcl``
built at commit 59d172d: a ``sg13g2_buf_16`` root buffer at the pad, the tree builder's
buffers, the coarse clock gates of the ``clock_gate`` wrapper, the gates
that synthesis made, the delay cells that balance the gated branches and
the buffers of the slew and fanout splits. ``adc_clk`` (141 registers) and
``spi_sck`` (93) pass the test clock muxes, which hand those registers
``clk`` in ``shift``. This run measured the tree on two of ``clean-06``'s
databases, which were only read: the tree stage (``6_2_cts.odb``, after the
tree's repair) on placement parasitics, and the final database on the
flow's extraction of each corner. No stage was run again.

What ran
--------

The new script ``scripts/clock_paths.tcl`` is sourced after ``load_stage``,
as ``scripts/clock_report.tcl`` is. It follows every register clock pin
back to its port through the input of each cell that carries the clock, so
that a test clock mux is passed on its selected side. For each clock and
corner it prints the sinks, the earliest, mean and latest arrival, the skew
and the levels, then the registers behind 0, 1 and 2 clock gates, the path
of the earliest and the latest ``clk`` register at each corner, and the
count and area of the tree's cells. The arrivals are those of the flow's
clock report, midway between the early and the late path. A cell's share
of an arrival runs from the output of the cell before it (for the pad, from
the edge at the port), so it includes the wire into the cell. The levels
count every cell from the pad to the register clock pin, the pad included.

On the final database the session is that of ``flow/report.tcl``, once for
each mode (``func``, ``shift`` and ``bist``)::

    source $::env(CARACARA_ROOT)/flow/common.tcl
    set ::clock_tree_built 1
    load_stage 6_final.odb $::env(CARACARA_ROOT)/constraints/$mode.sdc
    read_spef -corner slow $::env(FLOW_BUILD)/6_final_slow.spef
    read_spef -corner fast $::env(FLOW_BUILD)/6_final_fast.spef
    source $::env(CARACARA_ROOT)/scripts/clock_paths.tcl

On the tree stage it is ``load_stage 6_2_cts.odb`` and ``estimate_parasitics
-placement``, as ``flow/cts.tcl`` reads its tree, in ``func`` only. Every
session ran as ``openroad -no_init -threads 4 -exit`` with the flow's stage
environment (``STAGE_ENV`` in ``flow/flow.mk``). The tree stage took 38 s
and each mode of the final database 54 s to 68 s, of which the script took
23 s to 30 s.

The script sorts the cells into classes by master and by the names that
the flow gives. Note that the tool appends a number to each name that the
flow asks for (``clock_root_clk34990``, ``clock_delay_41835499``), so the
names are matched by prefix or suffix.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
   * - pad
     - the pad cell (``sg13g2_IOPadIn``)
   * - root
     - ``clock_root_*``, the buffer at the pad's core pin
   * - tree
     - every other ``sg13g2_buf_*`` cell, the tree builder's trunk and leaf
       buffers (``clkbuf_*``)
   * - coarse gate
     - ``sg13g2_slgcp_1`` named ``u_icg`` or ``u_icg_band*``, the
       ``clock_gate`` instances and their band copies
   * - fine gate
     - every other ``sg13g2_slgcp_1``, the gates that synthesis made, with
       their ``*_band*`` copies
   * - balance
     - ``clock_delay_*`` and ``shift_delay_*`` cells and the ``*_split*``
       and ``*_slew*`` buffers
   * - SRAM
     - ``sram_clock_*``
   * - test mux
     - the ``sg13g2_mux2_1`` of ``u_adc_clk_mux`` and ``u_spi_clk_mux``
   * - leaf net
     - the wire from the last cell to the register clock pin

Arrivals and levels
-------------------

Arrivals and skew are in ns. ``bist`` gave the ``func`` figures to every
printed digit, since it only adds case analysis on the macros' BIST
enables.

.. list-table::
   :header-rows: 1

   * - Database, mode
     - Clock
     - Corner
     - Sinks
     - Earliest
     - Mean
     - Latest
     - Skew
     - Levels min / mean / max
   * - tree stage, ``func``
     - ``clk``
     - slow
     - 7,593
     - 3.851
     - 4.146
     - 4.598
     - 0.747
     - 16 / 20.9 / 25
   * - tree stage, ``func``
     - ``clk``
     - fast
     - 7,593
     - 1.564
     - 1.708
     - 1.924
     - 0.361
     - 16 / 20.9 / 25
   * - tree stage, ``func``
     - ``adc_clk``
     - slow
     - 141
     - 1.690
     - 2.018
     - 2.071
     - 0.381
     - 5 / 6.9 / 7
   * - tree stage, ``func``
     - ``adc_clk``
     - fast
     - 141
     - 0.673
     - 0.804
     - 0.825
     - 0.152
     - 5 / 6.9 / 7
   * - tree stage, ``func``
     - ``spi_sck``
     - slow
     - 93
     - 1.503
     - 1.574
     - 1.700
     - 0.197
     - 6 / 6.4 / 7
   * - tree stage, ``func``
     - ``spi_sck``
     - fast
     - 93
     - 0.627
     - 0.658
     - 0.711
     - 0.084
     - 6 / 6.4 / 7
   * - final, ``func`` and ``bist``
     - ``clk``
     - slow
     - 7,593
     - 3.942
     - 4.269
     - 5.360
     - 1.418
     - 16 / 20.9 / 25
   * - final, ``func`` and ``bist``
     - ``clk``
     - fast
     - 7,593
     - 1.623
     - 1.770
     - 2.325
     - 0.702
     - 16 / 20.9 / 25
   * - final, ``func`` and ``bist``
     - ``adc_clk``
     - slow
     - 141
     - 1.405
     - 1.750
     - 1.805
     - 0.400
     - 5 / 6.9 / 7
   * - final, ``func`` and ``bist``
     - ``adc_clk``
     - fast
     - 141
     - 0.551
     - 0.691
     - 0.713
     - 0.163
     - 5 / 6.9 / 7
   * - final, ``func`` and ``bist``
     - ``spi_sck``
     - slow
     - 93
     - 1.324
     - 1.397
     - 1.521
     - 0.197
     - 6 / 6.4 / 7
   * - final, ``func`` and ``bist``
     - ``spi_sck``
     - fast
     - 93
     - 0.534
     - 0.568
     - 0.622
     - 0.088
     - 6 / 6.4 / 7
   * - final, ``shift``
     - ``clk``
     - slow
     - 7,827
     - 3.635
     - 4.266
     - 5.360
     - 1.724
     - 16 / 20.8 / 25
   * - final, ``shift``
     - ``clk``
     - fast
     - 7,827
     - 1.504
     - 1.769
     - 2.325
     - 0.822
     - 16 / 20.8 / 25

The final ``func`` rows repeat the flow's clock report of ``clean-06``
(3.942, 4.269, 5.360 and 1.418 ns for ``clk`` at the slow corner) and
sign-off's mean arrival of ``clk`` (4.269 and 1.770 ns). Sign-off's means
for ``adc_clk`` and ``spi_sck`` are 5 ps and 7 ps higher (1.755 and
1.404 ns at the slow corner), which was not traced. Sign-off's clock skew
figure of 1.724 ns is the ``shift`` skew at the slow corner. From the tree
stage to the final database the mean arrival of ``clk`` rose by 0.12 ns at
the slow corner, but its skew nearly doubled, and most of that comes from
the branch of the latest register (see below).

.. list-table::
   :header-rows: 1

   * - Registers behind
     - ``clk``, ``func``
     - ``clk``, ``shift``
     - ``adc_clk``
     - ``spi_sck``
   * - no clock gate
     - 2,019
     - 2,091
     - 12
     - 60
   * - one clock gate
     - 2,649
     - 2,811
     - 129
     - 33
   * - two clock gates
     - 2,925
     - 2,925
     - 0
     - 0

The counts are the same on both databases.

Earliest and latest clk registers
---------------------------------

The share of each class in the path of the earliest and the latest ``clk``
register, in ns on the final database in ``func``:

.. list-table::
   :header-rows: 1

   * - Class
     - Earliest, slow
     - Latest, slow
     - Earliest, fast
     - Latest, fast
   * - Register
     - ``u_detector/acc_din[5]``
     - ``u_detector/his_din[81]``
     - ``gen_lane[3].u_lane/integrator2_head[3]``
     - ``u_detector/his_din[81]``
   * - pad
     - 0.387
     - 0.387
     - 0.158
     - 0.158
   * - root
     - 0.145
     - 0.145
     - 0.055
     - 0.055
   * - balance
     - 1.667 (5 cells)
     - 2.607 (7 cells)
     - 0
     - 1.242 (7 cells)
   * - tree
     - 1.735 (13 cells)
     - 2.219 (14 cells)
     - 1.128 (16 cells)
     - 0.869 (14 cells)
   * - coarse gate
     - 0
     - 0
     - 0.172
     - 0
   * - fine gate
     - 0
     - 0
     - 0.109
     - 0
   * - leaf net
     - 0.008
     - 0.001
     - 0.001
     - 0.001
   * - Arrival
     - 3.942
     - 5.360
     - 1.623
     - 2.325

On the tree stage the same breakdown reads:

.. list-table::
   :header-rows: 1

   * - Class
     - Earliest, slow
     - Latest, slow
     - Earliest, fast
     - Latest, fast
   * - Register
     - ``u_fft_engine/u_butterfly/product_is_low[1]``
     - ``u_history1/dout[32]``
     - ``u_fft_engine/u_butterfly/product_is_low[1]``
     - ``u_accum1/dout[13]``
   * - pad
     - 0.399
     - 0.399
     - 0.162
     - 0.162
   * - root
     - 0.175
     - 0.175
     - 0.066
     - 0.066
   * - balance
     - 0.790 (4 cells)
     - 2.092 (7 cells)
     - 0.320 (4 cells)
     - 0.935 (7 cells)
   * - tree
     - 2.316 (14 cells)
     - 1.931 (14 cells)
     - 0.941 (14 cells)
     - 0.761 (14 cells)
   * - coarse gate
     - 0.170
     - 0
     - 0.074
     - 0
   * - leaf net
     - 0.001
     - 0.001
     - 0.001
     - 0.001
   * - Arrival
     - 3.851
     - 4.598
     - 1.564
     - 1.924

Registers without a gate sit behind five balancing cells just below the
root buffer (three ``sg13g2_buf_4`` and two ``sg13g2_dlygate4sd3_1``,
1.67 ns at the slow corner on the final database). They stand for the delay
that the gated branches spend in their gates and the trees behind them. In ``shift`` the earliest register
at both corners is ``u_adc_fifo/gen_pointer_sync[0].u_sync_read_gray/stage1_q``
(3.635 ns at the slow corner), behind the ``shift_delay`` cells (0.884 ns)
and the test clock mux (0.385 ns). Its latest register is that of ``func``.

The latest branch
-----------------

On the final database the latest register at both corners and in every
mode is ``u_detector/his_din[81]``. The end of its path in ``func`` at the
slow corner reads::

    clkbuf_4_8_1_clk_core_regs                             sg13g2_buf_8   tree      0.299    4.033
    clkbuf_6_34_0_clk_core_regs                            sg13g2_buf_8   tree      0.235    4.268
    clkbuf_6_34_0_clk_core_regs_slew0_335050               sg13g2_buf_8   balance   0.509    4.777
    clkbuf_6_34_0_clk_core_regs_slew0_335050_slew1_235066  sg13g2_buf_8   balance   0.432    5.208
    clkbuf_leaf_269_clk_core_regs                          sg13g2_buf_4   tree      0.150    5.358
    (leaf net)                                                            leaf_net  0.001    5.360

At the tree stage the latest registers at both corners already lay below
``clkbuf_6_34_0_clk_core_regs``. That buffer is placed at (1595, 997) um, just north of
the east macro row (``u_history1`` and ``u_accum1``, y = 563 um to 951 um).
Five of its six loads lie south of the row near y = 500 um, and one,
``clkbuf_leaf_269_clk_core_regs``, beside it at (1656, 1009) um. The first
slew split grouped that leaf with two southern loads. The group's centre,
about (1766, 674) um, falls inside ``u_history1``, and legalisation moved
the group's buffer to (1767, 517) um. The second round gave the leaf a buffer of its
own, placed back beside it at (1660, 1001) um. The leaf's clock therefore
crosses the macro row twice, about 1.2 mm of wire where the leaf lies
70 um from its tree buffer. At the slow corner the two long nets carry
0.32 pF and 0.33 pF of wire in the extraction against 0.13 pF and 0.12 pF
in the tree's estimate, and the two slew buffers take 0.94 ns against
0.43 ns at the tree stage.

Every ``clk`` register that arrives after 4.865 ns at the slow corner (or
after 2.091 ns at the fast one) on the final database lies below
``clkbuf_6_34_0_clk_core_regs``, which clocks 31 registers. Without them
the skew of ``func`` would be 0.923 ns and 0.468 ns in place of 1.418 ns
and 0.702 ns. ``his_din[81]`` also sets sign-off's port skew in ``shift``
at the slow corner, 1.093 ns against its limit of 1.2 ns. A split that keeps each group
within one band, as the clock gate copies of ``flow/cts.tcl`` do, would
avoid the crossing. It has not been tried.

Cells and area
--------------

.. list-table::
   :header-rows: 1

   * - Class
     - Master
     - Cells
     - Area (um2)
   * - tree
     - ``sg13g2_buf_8``
     - 1,858
     - 43,825.0
   * - tree
     - ``sg13g2_buf_4``
     - 468
     - 6,793.1
   * - balance
     - ``sg13g2_buf_4``
     - 387
     - 5,617.4
   * - balance
     - ``sg13g2_buf_8``
     - 60
     - 1,415.2
   * - balance
     - ``sg13g2_dlygate4sd3_1``
     - 64
     - 1,045.1
   * - fine gate
     - ``sg13g2_slgcp_1``
     - 185
     - 5,706.3
   * - coarse gate
     - ``sg13g2_slgcp_1``
     - 12
     - 370.1
   * - SRAM
     - ``sg13g2_buf_8``
     - 9
     - 212.3
   * - root
     - ``sg13g2_buf_16``
     - 1
     - 45.4
   * - test mux
     - ``sg13g2_mux2_1``
     - 2
     - 36.3
   * - Core cells in all
     -
     - 3,046
     - 65,066.2

The balancing cells are the 419 ``clock_delay`` cells (355
``sg13g2_buf_4`` and the 64 delay cells) and 92 slew and split buffers
(32 ``sg13g2_buf_4`` and 60 ``sg13g2_buf_8``), as the tree stage's log
counts them. The core cells of the tree take 5.7% of the 1,143,553 um2 of
cell area that sign-off reports. The three clock pads (14,400 um2 each) are
listed by the script but not counted. The census in ``func`` is the same
on the tree stage and on the final database. In ``shift`` the census also holds the five ``shift_delay`` cells
(three ``sg13g2_dlygate4sd3_1`` and two ``sg13g2_buf_4``, 78 um2) and drops
the pads of ``adc_clk`` and ``spi_sck``.

Power
-----

The power figures come from ``clean-06``'s sign-off report: mode ``func`` at
the typical corner on the workload run, with activity from a simulation
without cell delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Group
     - Power (mW)
   * - clock
     - 13.912
   * - sequential
     - 16.824
   * - combinational
     - 6.508
   * - macro
     - 3.113
   * - pad
     - 1.362
   * - Total
     - 41.718
   * - of which internal, switching, leakage
     - 28.630, 13.069, 0.019

The power of the tree's cells by class was summed from sign-off's
per-instance table. The cells summed are the 3,046 core cells that the
script counts on the final database in ``func``, and the five
``shift_delay`` cells, which carry ``clk`` to the muxes' unselected inputs
in ``func`` but clock no register there.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (uW)
     - Total (mW)
   * - tree
     - 2,326
     - 4.974
     - 6.063
     - 1.592
     - 11.039
   * - balance
     - 511
     - 1.705
     - 0.606
     - 0.206
     - 2.311
   * - balance, ``shift_delay``
     - 5
     - 0.023
     - 0.004
     - 0.002
     - 0.027
   * - fine gate
     - 185
     - 0.310
     - 0.028
     - 0.078
     - 0.338
   * - SRAM
     - 9
     - 0.078
     - 0.030
     - 0.006
     - 0.108
   * - root
     - 1
     - 0.018
     - 0.026
     - 0.001
     - 0.044
   * - coarse gate
     - 12
     - 0.025
     - 0.015
     - 0.005
     - 0.041
   * - test mux
     - 2
     - 0.001
     - 0.003
     - 0.000
     - 0.004
   * - Sum
     - 3,051
     - 7.135
     - 6.775
     - 1.890
     - 13.912

The sum equals sign-off's clock figure (13.911564 mW) to every digit, so
that figure is the power of exactly these cells. The three clock pads
(0.017 mW) count in sign-off's pad group, and the clock pins inside the
registers in its sequential group. The tree buffers take 79% of the clock
power.

Not measured
------------

The typical corner was not read, since the flow's corners are slow and
fast. The tree before its repair (``6_1_tree.odb``) was not measured, and
neither were clock slews, the SRAM clock pins against their wrappers (the
flow's clock report gives those) or the fall edge. The early and late paths
are not shown apart, as each arrival is their midpoint. Power was taken
only from sign-off's ``func`` run at the typical corner, and the
sequential group was not split into clock pin and data power. No change to
the slew split was tried.
