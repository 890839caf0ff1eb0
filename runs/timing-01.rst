Run timing-01: the new shift constraints on the final database of clean-06
==========================================================================

Commit 652aa9c times the functional pins in ``shift`` against the tester's
window (inputs 10 ns to 18 ns after the rising edge of ``clk``, outputs
strobed 8 ns before the next one) in place of the four exceptions that
bounded them, declares those budgets in the sign-off configuration and drops
the shift crossing entry for the same pins. This run read the change against
the final database of run ``clean-06`` (release 1.0, commit 463d4b7), whose
layout the change does not touch. It is not a whole run: only the timing
group, the crossings check and the routing check ran, and nothing was
rebuilt.

What ran
--------

* ``signoff run --only timing`` with 4 jobs, twice. The first time the
  sign-off configuration had no port budget for the functional pins in
  ``shift``, and the ``sdc`` check failed on it, as it should::

      FAIL  sdc          29 of 31 items passed, 494 s
        fail input_delay/shift: adc_data[0], adc_data[10], adc_data[11] and 16 more: no [[timing.port]] gives input_ns (the SDC has [10, 18] ns against the pin edge at slow_1p08V_125C)
        fail output_delay/shift: bist_done, bist_fail, fe_atten[0] and 5 more: no [[timing.port]] gives output_ns (the SDC has [0, 8] ns against the pin edge at slow_1p08V_125C)

  With the two ``[[timing.port]]`` entries of 652aa9c every check passed
  (10 min)::

      PASS  slack        63 of 63 items passed, 347 s
      PASS  constrained  26 of 26 items passed, 595 s
      PASS  exceptions   3 of 3 items passed, 595 s
      PASS  clocks       27 of 27 items passed, 595 s
      PASS  sdc          31 of 31 items passed, 595 s
      figures: period_ns=8.474 setup_slack_ns=0.033856 hold_slack_ns=0.057473 timed_endpoints=83455 exceptions=22 excepted_endpoints=936 max_delays_ns=8.474 multicycles=5
      SIGNOFF PARTIAL caracara (not signed off): 8 passed; not run: ...

  (``parasitics``, ``corners`` and ``electrical`` passed as well.)

* ``signoff run --only crossings`` with the shift crossing entry removed::

      PASS  crossings    14 of 14 items passed, 42 s
        note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it

* ``signoff run --only routing`` on the same database from a clone of
  4122c73 (the check reads no constraint), to try the ``tool:`` row again: the same 40 nets, each a signal port on its
  TopMetal2 bond pad, and the row stays::

      OPEN  routing      5 of 6 items passed, 496 s
        fail top_layer: 40 nets above Metal5: adc_clk on TopMetal2 at 105.000 2232.000 um, adc_data[0] on TopMetal2 at 1866.000 2535.000 um, ... and 35 more [open: tool: ...]

* Two OpenSTA sessions of our own on the same database and sign-off
  parasitics, with the ``shift`` constraints at the slow and the fast
  corner, reported the functional pins' paths, and one with the ``func``
  constraints the ``scan_out`` paths.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-06`` (release 1.0)
     - ``timing-01``
   * - Exceptions counted by the sign-off
     - 26
     - 22
   * - Endpoints under an exception
     - 16,954
     - 936
   * - Sign-off figure ``max_delays_ns``
     - 48.474
     - 8.474
   * - Timed endpoints
     - 83,493
     - 83,455
   * - Crossings found
     - 8,312
     - 310
   * - Worst setup and hold, every mode and corner
     - +0.034 ns, +0.057 ns
     - +0.034 ns, +0.057 ns
   * - ``shift``, from the functional inputs
     - not timed for hold
     - setup 17.23 ns, recovery 17.71 ns (slow); hold 5.77 ns, removal
       6.37 ns (slow), hold 8.19 ns (fast)
   * - ``shift``, to the functional outputs
     - not timed for hold
     - setup 21.01 ns at ``bist_done`` (slow); hold 8.46 ns (slow), 3.32 ns
       at ``fe_band[0]`` (fast)

Release 1.0 counted 8,002 more crossings because its shift entry named
``rst_n`` and the other functional inputs as asynchronous in ``shift``, and
``rst_n`` drives the registers' resets directly there. They are now
timed inputs, with recovery and removal checked.

The ``func`` session read 5.65 ns from the clock pin of the last register
of chain 0 to ``scan_out[0]`` at the slow corner (2.82 ns of slack against
the one-period bound F17). With the 4.27 ns of clock insertion this pin
could not meet one core period as an ordinary output, so F17 and F18 stay.

The flow reads ``constraints/shift.sdc`` in the shift hold stage and in the
lists of shift hold endpoints for the ECO and the hold stage. With the
constraints of 652aa9c, the shift hold stage on ``clean-06``'s tree database
at 10 threads wrote a ``6_3_shift.odb`` with the same MD5 checksum as
``clean-06``'s (2718262893c3e7bcb538be0c1e91fd43), and the endpoint lists
read from ``clean-06``'s routed and ECO databases equal its lists byte for
byte (954 and 24 endpoints). Those are the only places where the flow reads
the file, so the flow is expected to build ``clean-06``'s layout again; a
whole run has not been made at this commit.
