cts-02: clock nets on Metal4 and Metal5, judged at global route
===============================================================

In run grt-03 hold repair at global route found 1,210 endpoints below its
margin, against a hold slack of 0.026 ns after the tree. One of them
(``u_history1/bist_en_q``, -0.73 ns) was read at both stages: its capture
clock's level-6 tree net held 0.13 pF in the tree's estimate and 0.25 pF at
global route, and the leaf buffer behind it went from 0.23 to 0.44 ns at
the fast corner. The tree's nets that cross the macro rows are long, and on
Metal2 and Metal3 their resistance per um is two to four times that of
Metal4 and Metal5 in the platform's values.

Both variants start from grt-03's placement and stop at global route, before
any repair, so that the tree's estimate and the global-route estimate of
the same tree can be set side by side:

- ``d``: grt-03's own tree and shift stage (clock nets on all signal layers);
- ``c``: the tree stage of commit a81d321 (tree nets split where a far
  register sees more than 0.12 ns of slew) with clock nets routed on Metal4
  and Metal5 and estimated with those layers' values.

The two changes in ``c`` were not separated.

.. list-table::
   :header-rows: 1

   * - Slow corner unless stated
     - d (grt-03)
     - c
   * - ``clk`` mean / latest arrival, tree estimate (ns)
     - 4.616 / 4.962
     - 4.170 / 4.634
   * - ``clk`` skew, tree estimate (ns)
     - 0.705
     - 0.769
   * - ``clk`` mean / latest arrival, global route (ns)
     - 4.728 / 5.749
     - 4.321 / 4.894
   * - ``clk`` skew, global route (ns)
     - 1.376
     - 0.917
   * - ``clk`` skew at the fast corner, global route (ns)
     - 0.817
     - 0.422
   * - setup WNS / TNS at global route, before repair (ns)
     - -1.622 / -280.3
     - -1.460 / -255.6
   * - worst hold at global route, before repair (ns)
     - -0.732
     - -0.139

With the tree on Metal4 and Metal5, the global-route arrivals stay within
0.15 ns (mean) and 0.26 ns (latest) of the tree's estimate, against 0.11
and 0.79 ns, and the worst hold miss that global routing shows falls from
0.73 to 0.14 ns. Commit a81d321's slew split added 96 tree buffers in ``c``.
The setting is now the flow's default (``CLOCK_LAYERS``).

Trunk buffer distance
---------------------

Before these variants, the distance between trunk buffers was judged at the
tree stage alone, from grt-02's placement (commit 530cc2b) with the tree
stage of commit 04e3337 before its fanout split, at 150 um (``a``, the flow's
setting) and 300 um (``b``):

.. list-table::
   :header-rows: 1

   * - After the tree and repair, estimated
     - a (150 um)
     - b (300 um)
   * - ``clk`` mean arrival / skew, slow corner (ns)
     - 4.762 / 0.696
     - 4.480 / 0.802
   * - WNS / worst hold (ns)
     - -0.233 / 0.029
     - -0.240 / 0.043
   * - hold buffers, share of cell area
     - 2.64%
     - 2.38%

The longer distance saves 0.28 ns of insertion delay but adds 0.11 ns of
skew and gives no setup, so the flow keeps 150 um (``CTS_BUF_DISTANCE``).

Not run
-------

No variant was routed in detail, and ``c`` and ``d`` were not repaired.
