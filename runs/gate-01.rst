Run gate-01: scan_out gates in the main flow, trial to the timing ECO
=====================================================================

This run tried the flow of commit 55e0d90, in which scan stitching drives
each ``scan_out`` pad through an AND with ``test_mode``, on the RTL before
the repairs of the next commits (synthesis as release 1.1's). It ran
``make gds NUM_CORES=6`` from the synthesised netlist, as a trial of the new
stitching before the repaired RTL was ready, and stopped in the timing ECO.
There is no final layout, so no picture.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - floorplan, scan insertion, supply grid, then ``make chains`` and the
       floorplan check
     - 4 min
     - chains of 1,956, 1,956, 1,956 and 1,957 flops, each reaching its
       ``scan_out`` pad through its gate; floorplan check all passed
   * - placement
     - 13 min
     -
   * - clock tree, shift hold round, global route
     - 12 min
     - ``func`` setup -0.252 ns and hold -0.127 ns on the estimate
   * - detailed routing
     - 41 min
     - 0 violations, 511,689 vias
   * - 6_6_eco
     - 26 min
     - stopped, see below

The shift list of the routed database held 632 register inputs under the
0.05 ns hold margin in ``shift`` (``scan_en`` into SCE and ``scan_in`` into
SCD, -0.476 ns at worst, against about 1.2 ns of ``clk`` insertion at the
fast corner). The ECO put delay cells ahead of 587 of them, and legalisation
of the 1,419 cells that the ECO added or resized stopped::

    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
    Total Placement Failures:         12
    [INFO DPL-0035]  hold_shift_36636303
    ...
    [ERROR DPL-0036] Detailed placement failed.

Fix
---

The legalisation of an ECO's cells (``legalise_eco_cells`` in
flow/common.tcl) now catches the failure and legalises what is left within
three times the default window, 720 by 1,134 um (commit 453e415). The same
stage, run again on this routed database with 4 threads, legalised every
cell, the farthest moved 339.7 um, and went on to the end::

    Legalisation of the ECO within the default window failed: DPL-0036
    [INFO DPL-0005] Max displacement: +/- 1500 sites horizontally, +/- 300 rows vertically.
    Total Placement Failures:          0
    max displacement          339.7 u
    After the ECO's edits, legalised, on the estimate
    worst slack max 0.047
    worst slack min 0.100
    [INFO DRT-0199]   Number of violations = 0.
    Hold buffers 29591 um2 of 1107267 um2 cell area (2.67%)

The hold stage, final stage and sign-off were not run on this trial, since
its RTL was replaced. The release run ``clean-09`` runs the whole flow on
the repaired RTL with this fix.
