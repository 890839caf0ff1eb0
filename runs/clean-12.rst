Run clean-12: the repaired RTL with the ECO fix, unfinished
===========================================================

This run is ``make signoff NUM_CORES=11 SIGNOFF_JOBS=11`` from a clean
clone of commit b20368a with an empty HOME: the RTL of run ``clean-11``
(1e0315b), the bench checks of its repairs, and the timing ECO whose setup
repair only sizes and swaps pins. It was started at 19:05 on a machine
whose other cores ran the continuation of ``clean-11`` on 4 threads for the
first 40 minutes and, later, the mutant and coverage checks of the bench.
It was stopped in the ECO's antenna rounds at the landing, because the
rest could not finish in the time left, so there is no final layout, no
picture and no sign-off result.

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
     - 26 min
     - HPWL 4,109,469.7 um legalised, as in ``clean-11``
   * - clock tree, shift hold round, global route
     - 26 min
     - ``func`` setup -0.281 ns and hold -0.399 ns on the estimate, 0
       overflow, as in ``clean-11``
   * - detailed routing with three rounds of antenna repair
     - 1 h 7 min
     - 0 violations, 5.095 m of wire, 519,162 vias, as in ``clean-11``
   * - 6_6_eco (ECO), with its extraction and shift list
     - over 50 min, unfinished
     - 1,043 shift pins under 0.05 ns, 995 delayed; 52 slew and capacitance
       buffers and 126 hold buffers; setup -0.366 ns on 45 endpoints before,
       +0.049 ns and hold +0.098 ns legalised on the estimate. Its reroute
       reached 0 router violations and was in its antenna rounds (4 nets
       left after the first) when the run was stopped

Every figure up to the ECO's estimate equals that of ``clean-11`` on 8
threads, so the flow gives the same layout at either thread count.

Not run: the end of the ECO, the hold stage, the setup round, the final stage, seal ring and fill, the whole ``signoff run``, the reports and views,
and the own checks. Detailed routing and its antenna rounds took 1 h 7 min
here against 26 min in run ``clean-09``, which had the machine to itself,
and a whole run now needs about four hours.
