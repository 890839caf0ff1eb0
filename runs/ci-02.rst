Run ci-02: CI through global placement and scan stitching
=========================================================

``.ci/run`` was run once from a clean clone of commit 871e53d with an empty
HOME and no other job on the machine. CI now runs the flow through global
placement, stitches the scan chains on it and legalises the cells without
the placement repair (``5_2_chains.odb``), and reads that database with the
early check and the floorplan check. The placement repair took about 13 of the
20 minutes of the old chain (profiled at 7 threads on ``clean-06``'s grid
database: global placement 250 s, ``repair_design`` 670 s,
``repair_timing`` 95 s), and it now runs only in the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Part
     - ``ci-01`` at c942ddd
     - ``ci-02`` at 871e53d
   * - bench
     - 419 s (1 job)
     - 490 s (1 job)
   * - coverage
     - 469 s (1 job)
     - 584 s (1 job)
   * - mutants
     - 1,166 s (6 jobs)
     - 1,042 s (10 jobs)
   * - flow
     - 1,178 s to ``5_place.odb`` (7 threads)
     - 473 s to ``5_2_chains.odb`` (3 threads)
   * - early, check_floorplan
     - 128 s, 12 s
     - 229 s (3 jobs), 221 s (1 thread), side by side
   * - whole run
     - 1,306 s
     - 1,043 s

The last lines of the run::

    CI: early passed in 229 s
    CI: mutants passed in 1042 s
    CI: 1042 s in all
    CI PASS

A second run from a clean clone of commit 7d819b9, which adds the
``bist_pattern`` bench run, passed in 821 s: chains 321 s, early 180 s,
check_floorplan 150 s, bench 390 s, coverage 410 s and mutants 821 s. A third, from a clean clone of commit 05a3080 with the constraints of
``timing-02``, passed in 768 s. The first run may have shared the machine's
file cache with fewer of the kit's files; no other job ran during any of
them.

The aim of 20 minutes is met, with mutants now the longest part. Its bench
build (a Verilator compile in four groups, about 6 minutes) does not
shorten with more jobs, so ten jobs took it from 1,166 s to 1,042 s only.

The early check on the stitched database passed the same items as on the
placed one (``constrained`` 26 of 26, ``sdc`` 31 of 31, ``exceptions`` 3 of
3), and the floorplan check passed every item, with chains of 1,956, 1,956,
1,956 and 1,957 flops. Before the cells were legalised in this stage, the
floorplan check failed on the global placement alone (259 cells inside a
hard keep-out), as it should, since the placer runs with the keep-outs
lifted.

The placement stage now sources the global placement script and goes on in
the same session as before. Run from ``clean-06``'s grid database at 6
threads, it wrote a ``5_place.odb`` with the same MD5 checksum as
``clean-06``'s (8eea1343dc48d59e01ce1d72848232f0), and the placement stage
at 7 threads of the old commit did too. A first version that loaded the
stitched database in a new session wrote a different one
(9c5305f62ecbd4f747f84ba961499fb5), so it was not kept.
