Run clean-15: the late tree branch behind the builder's long-wire repair
========================================================================

This run is ``make place NUM_CORES=10``, then ``make cts``, then
``make signoff NUM_CORES=11 SIGNOFF_JOBS=11``, from a clean clone of commit
026e22b with an empty HOME. It was stopped in detailed routing once the
tree stage's cause of the ``shift`` port-skew miss of run ``clean-14`` was
found, and its databases up to placement went on in run ``clean-16``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan, scan insertion, supply grid
     - 3 min
     -
   * - placement
     - 21 min
     - the databases that run ``clean-16`` continues
   * - clock tree
     - 15 min
     - the builder's long-wire repair found one long wire and inserted
       ``max_length33941`` (``sg13g2_buf_16``)
   * - shift hold round, global route
     - 8 min
     - 0 overflow
   * - detailed routing
     - stopped
     -

The tree
--------

The tree net ``clknet_5_17_0_clk_core`` had its driver at (1465, 839) um,
in the channel west of the east SRAM row (``u_history1`` and ``u_accum1``,
y 563 to 951 um). The builder gave it five leaves, two north of the row
and three south of it, and its long-wire repair then put
``max_length33941`` north of the row at (1824, 998) um, driving the two
north leaves and ``clkbuf_leaf_129_clk_core`` south of the row at
(2255, 518) um, whose clock gate feeds the tracker's ``mode_delay``
registers.

Read by own scripts on the tree stage's database (placement estimate) and
on the same database globally routed (the route stage's settings,
``estimate_parasitics -global_routing``), at the slow corner:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Registers behind ``max_length33941``, after the mean
     - Latest register after the mean
     - ``clknet_5_17_0_clk_core`` wire
   * - placement estimate, ``shift``
     - +0.40 ns (149 registers)
     - under +0.9 ns
     - 0.171 pF, 0.200 ns slew
   * - global routes, ``shift``
     - +0.78 ns (245 registers)
     - +1.23 ns (``mode_delay[47]``)
     - 0.388 pF, 0.784 ns slew
   * - global routes, ``func``, ``clk`` registers
     -
     - +1.29 ns
     -

Giving the tree buffers on the late paths the next drive strength on the
global routes took the latest ``clk`` register to +1.01 ns only, because
most of the delay is in the wire across the row (0.377 ns from the driver
to the buffer's input). Run ``clean-16`` leaves the builder's long-wire
repair out and strengthens late branches at global routing.
