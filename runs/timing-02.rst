Run timing-02: scan_out keeps its hold check in normal operation
================================================================

The ``func`` set (which the ``bist`` set reads) bounded ``scan_out`` with a
one-period ``set_max_delay`` (F17) and removed its hold check with a
``set_false_path -hold`` (F18). The false path was one inside ``clk`` with no
assertion or proof behind it, and it was not needed: with the zero output
delay that the set gives, the pad's delay meets hold by more than 3 ns. Commit
7197207 drops F18 and keeps F17. This run read it against the final database
of run ``clean-06`` and ran again every flow stage that repairs hold, on
``clean-06``'s own inputs. It is not a whole run.

What ran
--------

* ``signoff run --only timing`` with 3 jobs (15 min)::

      PASS  slack        63 of 63 items passed, 424 s
      PASS  constrained  26 of 26 items passed, 906 s
      PASS  clocks       27 of 27 items passed, 906 s
      PASS  exceptions   3 of 3 items passed, 906 s
      PASS  sdc          31 of 31 items passed, 906 s
      figures: period_ns=8.474 setup_slack_ns=0.033856 hold_slack_ns=0.057473 timed_endpoints=83455 exceptions=21 excepted_endpoints=928 max_delays_ns=8.474 multicycles=5

  (``parasitics``, ``corners`` and ``electrical`` passed as well.)

* Our own OpenSTA sessions on the same database and sign-off parasitics
  with the ``func`` set read the hold slack to ``scan_out``: 3.20 ns at
  ``scan_out[1]`` at the fast corner and 8.24 ns at the slow one.

* The flow stages, each on a copy of ``clean-06``'s input database and at
  its thread count, with the constraints of 7197207. Each wrote a
  database with the MD5 checksum of ``clean-06``'s:

  .. list-table::
     :header-rows: 1

     * - Stage
       - Threads
       - Input
       - MD5 of the output, as in ``clean-06``
     * - placement (``5_place.odb``)
       - 4
       - ``4_pdn.odb``
       - 8eea1343dc48d59e01ce1d72848232f0
     * - clock tree and its repair (``6_2_cts.odb``)
       - 10
       - ``5_place.odb``
       - 10373bf56ef147758a2ee3a9ced4b03c
     * - timing ECO (``6_6_eco.odb``)
       - 10
       - ``6_5_route.odb`` with its parasitics and shift list
       - 7815590a68eeb8543972996cc67c8819
     * - hold stage (``6_7_hold.odb``)
       - 10
       - ``6_6_eco.odb`` with its parasitics and shift list
       - c98aa971fd3b479e2dbdfb88027c5358

  Run ``timing-01`` did the same for the shift hold stage and both shift
  endpoint lists. The global-route stage repairs setup only and the
  detailed router and final stage repair nothing, so they were not run
  again. The flow is expected to build ``clean-06``'s layout again at
  7197207; a whole run has not been made.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-06`` (release 1.0)
     - ``timing-01``
     - ``timing-02``
   * - Exceptions counted by the sign-off
     - 26
     - 22
     - 21
   * - Endpoints under an exception
     - 16,954
     - 936
     - 928
   * - Worst setup and hold, every mode and corner
     - +0.034 ns, +0.057 ns
     - +0.034 ns, +0.057 ns
     - +0.034 ns, +0.057 ns
