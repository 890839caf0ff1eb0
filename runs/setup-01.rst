Run setup-01: the setup round with buffering, timed alone
=========================================================

The setup round of commit 9dbae2d sizes and swaps only, and in run
``clean-10`` it left the strip counter's path at -0.08469 ns. Its largest
stage is an ``and3_2`` driving 0.38 pF, and the kit has no larger AND3, so
the repair was allowed to buffer as well (``-sequence
"sizeup,swap,buffer"``). The stage ran with 4 threads on a copy of
``clean-10``'s hold-stage database, extraction and shift list, followed by
the final stage, and ``signoff run --only slack`` (signoff 1.6d) timed the
result with a configuration that named that database. No other check ran:
no GDS was made, and routing, DRC, LVS, power and the rest are not known
for this layout. There is no picture.

::

    Shift hold delay cells: 383 of 383 pins
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.085 | ... strip_count[31]/D
    final |       0 |       1 |        7 |      0 |     5 |    +0.0% |    0.165 | ... product_is_high[21]/D
    [INFO DRT-0199]   Number of violations = 0.
    Hold buffers 37562 um2 of 1126343 um2 cell area (3.33%)

    PASS  slack        63 of 63 items passed, 191 s
    figures: period_ns=8.474 setup_slack_ns=0.16181 hold_slack_ns=0.032622

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-10`` (sizing only)
     - ``setup-01`` (with buffering)
   * - Setup, worst mode and corner
     - -0.085 ns
     - +0.162 ns
   * - Hold, worst mode and corner
     - +0.033 ns
     - +0.033 ns
   * - Cells the repair changed
     - 4 resized, 8 pin swaps
     - 1 resized, 7 buffers, 5 pin swaps

Main's setup round buffers from the commit that follows this record. The
whole sign-off of a layout built with it has not been run.
