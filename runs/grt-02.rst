grt-02: band fences and a registered lane bus, judged at global route
=====================================================================

Run route-01 missed setup by 2.65 ns on long nets between the logic bands.
Its worst path ran from the register file's lane address through each
lane's read multiplexer, across two macro rows. This run takes two changes
together and goes through the tree, shift hold repair and global route:

- every lane registers its host bus (write enable, address and write data)
  before use, so the register file reaches the lanes through a register
  stage of its own, and the register file reads a lane word one cycle later
  (RTL change; the bench passes with every run, and the mutants catch 21 of 30 as before);
- the band fences of fp-01 run r3: each unit's cells are held in its band
  of the plan during global placement, with the register file and the reset
  synchronisers free, and the bands sized from their members.

.. list-table::
   :header-rows: 1

   * - Stage
     - route-01 WNS (ns)
     - route-01 TNS (ns)
     - grt-02 WNS (ns)
     - grt-02 TNS (ns)
   * - placement, estimated
     - 0.000
     - 0.000
     - -0.690
     - -0.835
   * - after the tree and repair, estimated
     - 0.002
     - 0.000
     - -0.079
     - -0.146
   * - global route, before repair
     - -2.932
     - -125.7
     - -2.666
     - -308.0
   * - global route, after repair
     - -1.012
     - -17.1
     - -0.079
     - -0.079

At global route after repair the worst hold slack is -0.031 ns (route-01
-0.261 ns), the hold buffers take 3.24% of the cell area, and there is no
overflow (31 overflows at placement against 63). The clock tree of ``clk``
has a skew of 0.693 ns at the slow corner (route-01 0.774 ns before
routing). The three remaining setup misses at global route are:

::

    u_core/u_mbist_ctrl/finished -> u_core/u_reg_file/bist_start         -0.08
    u_core/u_tracker/dropped_peaks[15] -> u_core/u_history1/dout[2]      -0.03
    u_core/u_sample_writer/mem_addr[10] -> u_core/u_samples1/u_macro     -0.02

Before repair the TNS is larger than route-01's, but the misses are on nets
that buffering can mend: repair at global route ended at +0.005 ns with 45
buffers and 97 resized cells, where route-01's repair stopped at -1.74 ns.
Which of the two changes gives how much was not separated, since fp-01 r3
alone read -2.279 ns before repair and was not repaired.

The floorplan check and ``signoff run --early`` pass on this placement.

Detailed route
--------------

The run went on through detailed routing (no router or antenna violation
after three antenna rounds, from 50 nets before them) and extraction, with
capacitance scaled as sign-off does. The ECO was stopped before its repair.

.. list-table::
   :header-rows: 1

   * - Routed and extracted, before the ECO
     - route-01
     - grt-02
   * - WNS (ns)
     - -2.498
     - -1.495
   * - TNS (ns)
     - -126.8
     - -91.4
   * - Hold (ns)
     - -0.181
     - -0.198
   * - ``clk`` skew at the slow corner (ns)
     - 1.094
     - 0.872

The routed design again reads about 1.4 ns worse than global route, so the
gap between the global-route estimate and the extracted wires, not only the
placement, is left to close.

Not run
-------

The ECO, the GDS and a sign-off run of this flow were not finished, and its
worst routed paths were not read.
