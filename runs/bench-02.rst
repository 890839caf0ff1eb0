bench-02: the pattern-fault run of the memory test
==================================================

Commit 278eab9 adds an eleventh bench run, ``+test=bist_pattern
+sram_pattern_fault``. Its macro models read bit 1 of row 36 as 0 while bits
0 to 2 of the stored word are all 1, on port A of the two-port models, so
that only a solid background finds the fault there and the checkerboard
never does. The run must see the fail bit of every macro. It answers the
general-draw survivor that forced the checkerboard onto the even words of
``u_fft1`` in the solid background.

The checks of the sign-off command that read the bench ran at that commit:
``make bench`` (4 jobs), ``make coverage`` (2 jobs) and ``make mutants``
(10 jobs) on the RTL, and ``signoff run --only gatesim`` (4 jobs) on the
synthesised and final netlists of run ``clean-06``, whose layout the change
does not touch. None of them is a whole run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``clean-06`` (release 1.0)
     - ``bench-02``
   * - bench on the RTL
     - 10 of 10 runs pass
     - 11 of 11 runs pass (16 of 16 items), 53 s of runs
   * - gate-level simulation, ``clean-06``'s netlists
     - 20 of 20 runs pass
     - 22 of 22 runs pass
   * - line and branch coverage
     - 99.6% (2,042 of 2,050), 98.3% (1,000 of 1,017)
     - the same
   * - mutants, general draw
     - 26 of 30 (87%)
     - 27 of 30 (90%)
   * - mutants, control logic
     - 16 of 20 (80%)
     - 16 of 20 (80%)

The new run on the RTL, and the same on the final netlist::

    [8621.0 ns] bist_pattern: start with a faulty read bit in every macro
    [98633.6 ns] bist_pattern: done
    bist_pattern: 19 checks, 0 errors
    BENCH PASS

The mutant check caught the survivor with this run, which is the run seen
to fail on a bad design::

    32,all,caught,"test=bist_pattern,sram_pattern_fault","rtl/sram_dp256x32.sv:71: u_core.u_mbist_ctrl.bist_checker stuck at 1 in 'bist_checker & ~bist_addr[0]', in the logic of u_core.u_fft1.bist_even_q"

The other seven survivors are those of ``clean-06``. The mutant check took
1,269 s at 10 jobs beside the gate-level run, and the bench's runs took
53 s in all against the sign-off command's guideline of 40 s.

Commit 9d52dab then merged the two read-fault modules of the models into one,
with the fault kinds as parameters of each port, and changed no fault. At
9d52dab ``make bench`` passed again (16 of 16 items) and ``make mutants`` gave
the same 27 of 30 and 16 of 20, with mutant 32 caught by the same run.
