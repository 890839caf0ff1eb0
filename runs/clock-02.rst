Run clock-02: one clock tree with the gates at the leaves
=========================================================

Release 1.0 builds the ``clk`` tree as separate subtrees, one for each
clock gate, with 77 of the 190 gates behind one of the 8 coarse gates, and
then lifts the early subtrees with 419 delay cells and buffers (run
``clock-01``). Its registers sat 16 to 25 cells from the pad and arrived
from 3.85 to 4.60 ns at the slow corner of the tree stage. This run tried
trees that put the gates at the leaves, all on ``clean-06``'s placed
database (``5_place.odb``, MD5 8eea1343), and judged them at the tree stage
and at global route. Variant ``l`` is the tree that ``flow/cts.tcl`` now
builds.

What changed in the tree stage
------------------------------

* Each gate behind another gate takes the ungated clock, and its enable
  is ANDed with the outer gate's enable by a new ``sg13g2_and2_1``. Both
  latches are open while the clock is low, so the gated clock is the same.
  The stage stops if the two gates take different test enables (both take
  ``scan_en``) or if a gate sits behind two others. 77 gates were merged.
* Each gate is copied for each region of its registers (at most 40
  registers within a 200 um span). A copy sits at the register nearest the
  region's centre and drives one ``sg13g2_buf_4`` for each leaf cluster (at
  most 8 registers within 100 um). Every gated register is then a gate and
  a buffer from the tree.
* The tree builder is given only the three root nets (``-clk_nets``), so
  that it builds no tree below a gate, and it takes the gate copies' clock
  pins as sinks beside the ungated registers. It builds one subtree for
  each kind below the root. Without ``-clk_nets`` (first try of variants
  ``a`` to ``c``) it put three buffers below each gate copy, whatever its
  load.
* The delay cells are gone. The earliest subtree below each root gets a
  ``sg13g2_buf_4`` at its input, one at a time, until the subtrees' mean
  register arrivals are within half a buffer (3 buffers for ``clk``). A
  leaf buffer whose registers arrive over 0.2 ns ahead of the ``clk`` mean
  gets a buffer at its input for each 0.12 ns beyond 0.08 ns.
* New cells are placed at the load nearest their group's centre, not at
  the centre itself. In release 1.0 a slew split's centre fell inside
  ``u_history1``, and legalisation moved the buffer 500 um away (run
  ``clock-01``).
* The test clock muxes' ``clk`` inputs are taken off the tree before it is
  built. The tree builder had hung them on a gate-tree leaf, and in
  ``shift`` the ``adc_clk`` registers then came 1.13 ns and the ``spi_sck``
  registers 0.65 ns after the ``clk`` mean (variant ``h``). Each joins the
  tree net near the mux that arrives its branch's depth ahead of the
  ``clk`` mean. The shift stage now lifts an early branch with
  ``sg13g2_buf_4`` cells only.
* The trunk's buffer spacing is 250 um (150 before), and the tree
  builder's leaf clusters span 100 um (60 before).

Variants at the tree stage
--------------------------

Arrivals are the flow's clock report after the tree stage's repair, in ns
at the slow corner, for the 7,593 ``clk`` registers. Clock power is the
estimate of ``make tree-power`` at the typical corner on the tree stage,
with the activity of ``clean-06``'s sign-off run. On ``clean-06``'s own tree
stage the estimate gives 13.3 mW of clock power and 41.0 mW in all, where
sign-off gave 13.91 and 41.72 mW on the final database. All variants ran at
4 threads. ``a``, ``b``, ``c``, ``d``, ``e``, ``h`` and ``i`` placed new
cells at the group centre and lifted each subtree in one step; ``g``,
``k``, ``l`` and ``m`` placed them at the central load and lifted step by
step; ``k``, ``l`` and ``m`` also lifted the early leaves and rehung the
test muxes.

.. list-table::
   :header-rows: 1

   * - Variant
     - Gates (copies)
     - Leaf buffers below gates
     - Tree builder's buffers
     - Balancing cells
     - ``clk`` first / mean / last
     - Skew slow / fast
     - WNS after repair
     - Hold buffers
     - Clock / total power (mW)
   * - ``clean-06``
     - 197
     - n/a
     - 2,314
     - 419 (64 ``dlygate4sd3``)
     - 3.851 / 4.146 / 4.598
     - 0.747 / 0.361
     - -1.141
     - 1.81%
     - 13.3 / 41.0
   * - ``a``: a copy for each leaf cluster (6 within 50 um), trunk 150 um
     - 2,558
     - none
     - 1,459
     - 5
     - 2.677 / 2.891 / 3.392
     - 0.715 / 0.276
     - -0.043
     - 0.82%
     - 24.5 / 52.3
   * - ``b``: ``a`` with trunk 250 um
     - 2,558
     - none
     - 1,337
     - 4
     - 2.057 / 2.323 / 2.813
     - 0.756 / 0.288
     - -0.003
     - 0.53%
     - 23.0 / 50.7
   * - ``c``: ``a`` as one tree (``-no_insertion_delay``)
     - 2,558
     - none
     - 1,351
     - 3
     - 2.448 / 2.813 / 3.133
     - 0.685 / 0.301
     - -1.539
     - 0.32%
     - 22.5 / 50.2
   * - ``d``: regions of 24 within 120 um, clusters of 8 within 60 um
     - 1,145
     - 2,172
     - 918
     - 8
     - 2.289 / 2.535 / 3.063
     - 0.775 / 0.307
     - -1.366
     - 0.85%
     - 16.8 / 44.5
   * - ``g``: ``d``, central load, lift step by step
     - 1,145
     - 2,172
     - 918
     - 7
     - 2.286 / 2.543 / 3.061
     - 0.775 / 0.309
     - -0.027
     - 0.80%
     - 16.9 / 44.6
   * - ``e``: regions of 40 within 200 um
     - 671
     - 2,186
     - 735
     - 9
     - 2.172 / 2.570 / 3.069
     - 0.897 / 0.355
     - +0.003
     - 0.95%
     - 13.6 / 41.3
   * - ``h``: ``e`` with clusters within 100 um
     - 671
     - 1,420
     - 735
     - 7
     - 2.183 / 2.487 / 3.060
     - 0.877 / 0.359
     - -1.132
     - 0.67%
     - 13.1 / 40.8
   * - ``i``: ``h`` with the tree builder's clusters within 100 um
     - 671
     - 1,420
     - 662
     - 8
     - 2.191 / 2.524 / 3.060
     - 0.868 / 0.359
     - -0.025
     - 1.10%
     - 12.6 / 40.3
   * - ``k``: ``h``, central load, early leaves lifted, muxes rehung
     - 671
     - 1,420
     - 734
     - 49
     - 2.256 / 2.493 / 2.945
     - 0.689 / 0.282
     - -0.015
     - 0.66%
     - 13.1 / 40.8
   * - ``l``: ``k`` with the tree builder's clusters within 100 um
     - 671
     - 1,420
     - 661
     - 38
     - 2.243 / 2.499 / 2.893
     - 0.651 / 0.276
     - -0.015
     - 0.76%
     - 12.6 / 40.3
   * - ``m``: ``l`` with trunk 400 um, regions of 48 within 250 um, clusters within 150 um
     - 518
     - 1,070
     - 592
     - 122
     - 2.205 / 2.475 / 2.917
     - 0.712 / 0.314
     - -0.004
     - 0.96%
     - 11.5 / 39.2

Balancing cells are the lift buffers. The slew splits' buffers are not
counted (16 in ``l``, 90 in ``clean-06``). Each variant's cell area was
below ``clean-06``'s except ``a`` to ``d`` and ``g`` (design area 2.224 mm2
in ``l`` against 2.244 mm2).

Gates at the leaves cost clock power here. The registers of one enable are
scattered, about three to a 60 um cluster, so a gate copy for each leaf
cluster puts 2,558 gate clock pins on the tree, toggling in every cycle, and
every tree buffer above them toggles too, where release 1.0 had much of its
tree below its gates. Clock power rose by 71% (``a``). Larger regions with
a buffer for each leaf cluster (``d``, ``e``, ``h``) brought it back to
release 1.0's, and fewer, larger clusters in the tree builder's part
(``i``, ``l``) to 5% under it. ``m`` went furthest, 13.5% under, with a
longer trunk spacing and larger regions, but its slew splits and early
leaves took 181 cells (54 in ``l``) and it was not routed.

Tree of variant ``l``
---------------------

``scripts/clock_paths.tcl`` on ``l``'s tree stage (placement parasitics,
``func``). Registers are 12 to 16 cells from the pad (16 to 25 in
``clean-06``); every ``clk`` register is behind at most one gate (2,925
were behind two in ``clean-06``)::

    clock    corner  sinks first_ns  mean_ns  last_ns  skew_ns lvl_min lvl_avg lvl_max
    clk      slow    7593    2.243    2.499    2.893    0.651     12   12.6     16
    clk      fast    7593    0.927    1.029    1.203    0.276     12   12.6     16
    adc_clk  slow     141    2.155    2.299    2.660    0.505      7    7.1     10
    spi_sck  slow      93    1.587    1.655    1.772    0.184      6    6.6      7
    clk slow earliest: pad 0.399 root 0.175 tree 1.338 fine_gate 0.165 gate_leaf 0.164
    clk slow latest:   pad 0.399 root 0.175 balance 0.835 tree 1.483

    class       master                cells   area_um2
    balance     sg13g2_buf_4             38      551.6
    balance     sg13g2_buf_8             16      377.4
    coarse_gate sg13g2_slgcp_1           99     3053.6
    fine_gate   sg13g2_slgcp_1          572    17643.2
    gate_leaf   sg13g2_buf_4           1420    20611.6
    tree        sg13g2_buf_4            461     6691.5
    tree        sg13g2_buf_8            203     4788.2
    core_total                         2821    54011.1

(3,046 cells and 65,066 um2 in ``clean-06``.) The latest register is on the
ungated subtree, whose three lift buffers at the root take 0.51 ns, and on
two slew splits (0.32 ns). The ``adc_clk`` skew (0.505 ns against 0.381 ns)
grew, since its 12 ungated registers were lifted 3 buffers to its gated
ones.

Global route
------------

Shift and global route of ``h`` and ``l`` at 4 threads, against
``clean-06`` (global route's own parasitics, slow corner):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``clean-06``
     - ``h``
     - ``l``
   * - ``adc_clk`` / ``spi_sck`` registers in ``shift`` against the ``clk`` mean
     - 4.112 / 4.088 against 4.146, after 5 delay cells
     - 3.615 / 3.134 against 2.487
     - 2.832 / 2.470 against 2.499, no buffer
   * - WNS / TNS after global route's repair (ns)
     - -0.308 / -1.711
     - -0.318 / -2.143
     - -0.248 / -4.246
   * - worst hold (ns)
     - -0.116
     - -0.183
     - -0.057
   * - overflow
     - 0
     - 0
     - 0
   * - hold buffers after the shift stage
     - 1.86%
     - 0.75%
     - 0.78%

On placement parasitics ``l``'s global-route database meets setup (+0.046
ns) and hold (+0.034 ns). The worst paths at global route are
``u_fft_engine`` butterfly paths and the reset synchroniser to a gate's
enable.

With ``l``'s settings written into ``flow/cts.tcl``, the tree stage at 10
threads wrote a database with the MD5 checksum of ``l``'s (5039aedb), so
the tree does not depend on the thread count.

Not done
--------

* ``m`` was not taken to global route.
* No variant was routed in detail in this run. The aims on the final
  database (insertion, skew, power at sign-off) are not measured here.
* The clock power figures are estimates on placement parasitics with
  another layout's activity; the gate copies take their original gate's
  activity.
* The merged gates have not yet run in a gate-level simulation.
