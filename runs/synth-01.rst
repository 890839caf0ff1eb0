synth-01: first synthesis at full size
======================================

The first synthesis of the complete RTL at ``LANES`` = 4 through
OpenROAD-flow-scripts (``ABC_AREA`` = 1, Yosys clock gating with
``sg13g2_slgcp_1``, slow corner Liberty) gave these counts.

.. list-table::
   :header-rows: 1

   * - Figure
     - Count
   * - all cells, pads and macros included
     - 115,225
   * - ABC buffers, removed at the floorplan
     - 59,894
   * - logic cells without buffers
     - 55,331
   * - flip-flops
     - 7,521
   * - clock gates
     - 186
   * - standard-cell area without buffers
     - 0.800 mm2

From the unit benches, one lane synthesises to about 6,000 to 8,000 cells
against the plan's 3,500, the FFT engine to about 10,000 against 6,000, the
detector to about 6,500 against 2,500 and the tracker to about 4,700 against
3,500. The lane's 890 flip-flops (400 of them the 40-bit CIC state of I and Q)
and its 14 x 16 multiplier, and the FFT's four 16 x 16 multipliers, set most
of that.

The plan sets ``LANES`` to the value within 3 to 6 that comes nearest 31,000
cells. No value does: ``LANES`` = 3 gives about 48,000 and 4 gives 55,331.
``LANES`` stays at 4, because the requirements call for four dechirp lanes and
the register map, benches and cases serve four links, and because 3 would still
be over half again the estimate. The size check allows 1.5 x 62,000 = 93,000
cells. The outline follows the netlist through the 56% rule (core 1,863 um
instead of 1,765 um), so the die grows from about 2,525 um to 2,630 um.
