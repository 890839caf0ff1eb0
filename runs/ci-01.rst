Run ci-01: CI from a clean clone with an empty HOME
===================================================

``.ci/run`` was run twice from a clean clone with an empty HOME and no other
job on the machine, once at commit 42d1be6 and once at c942ddd, which
changes only the pinned counts of the parts. Both passed.

.. list-table::
   :header-rows: 1

   * - Part
     - 42d1be6 (bench 2, coverage 2, mutants 4 jobs, flow 6 threads)
     - c942ddd (bench 1, coverage 1, mutants 6 jobs, flow 7 threads)
   * - bench
     - 355 s
     - 419 s
   * - coverage
     - 405 s
     - 469 s
   * - mutants
     - 1,375 s
     - 1,166 s
   * - place
     - 1,156 s
     - 1,178 s
   * - early, then check_floorplan
     - 141 s, 16 s
     - 128 s, 12 s
   * - whole run
     - 1,375 s
     - 1,306 s

The last lines of the second run::

    CI: mutants passed in 1166 s
    CI: place passed in 1178 s
    CI: early passed in 128 s
    CI: 1306 s in all
    CI PASS

The aim of 20 minutes is not met. The flow chain through placement and
the early check is now the longest part, and a seventh thread did not make
placement faster.
