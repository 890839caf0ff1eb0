bench-03: accumulator reads during another link's detector passes
==================================================================

Commit 8c9caf6 adds a check to the ``+test=host`` run. Links 2 and 3 share
the macro ``u_accum1``, and in a host slot the detector must issue no access
to any macro (*Caracara-CSR specification*, section Host accesses). After
the ``workload`` case, link 3 runs four frames of its own at ``DECIM_LOG2``
= 4, two strips of two frames, so that its passes both write and add, while
the host reads lane 2's accumulator words 0x1400 to 0x140F in bursts of 16,
one after the other, until link 3's last pass is over. Each word must equal
the case's value, and ``STRIP_COUNT`` of link 3 must then be 2.

Before this, the host run fetched its accumulator words during the FFT pass.
A slot traced in a simulation of the run, which added display statements
and was not committed, showed that the only accumulator fetch that met a
detector pass was the burst's read-ahead of a word that is never shifted
out, so nothing that the bench read showed a detector access in a slot.

The RTL and the layout are those of release 1.4 (run ``clean-17``). Only
``tb/caracara_tb.sv`` and the verification plan changed.

Seen to fail
------------

The RTL with this line of ``rtl/detector.sv`` changed, so that the
accumulator read enable also rises while a pass is stalled by a host slot
(``&&`` binds before ``||``)::

    old: assign acc_read  = advance && !write_mode && !step[0] && (step >= 10'd4) && (step <= 10'd514);
    new: assign acc_read  = advance && !write_mode || !step[0] && (step >= 10'd4) && (step <= 10'd514);

was built with the sign-off command's bench options and run with
``+test=host``. The host run fails in three of link 3's four passes, where
the ORed slot address reads link 3's words in place of lane 2's::

    [7373165.4 ns] error: partner: 0x1401 (accumulator lane 2 bin 1) read 0x00000000 while link 3 ran, expected 0x0000000c
    [7645765.4 ns] error: partner: 0x1404 (accumulator lane 2 bin 4) read 0x000023cf while link 3 ran, expected 0x00000007
    [7645765.4 ns] error: partner: 0x1405 (accumulator lane 2 bin 5) read 0x00002756 while link 3 ran, expected 0x00000003
    [7782065.4 ns] error: partner: 0x1405 (accumulator lane 2 bin 5) read 0x00000631 while link 3 ran, expected 0x00000003
    [7782065.4 ns] error: partner: 0x1406 (accumulator lane 2 bin 6) read 0x000000ca while link 3 ran, expected 0x00000002
    [7782065.4 ns] error: partner: 0x1407 (accumulator lane 2 bin 7) read 0x00001712 while link 3 ran, expected 0x00000003
    [7836585.4 ns] partner: 24 bursts, 384 words read, 6 mismatches
    BENCH FAIL: 6 errors in test host

On 8c9caf6 the same run passes::

    [7836585.4 ns] partner: 24 bursts, 384 words read, 0 mismatches
    host: 3377 checks, 0 errors
    BENCH PASS

Checks run
----------

``.ci/run`` in a clean clone of 8c9caf6 with an empty HOME: CI PASS in
1,059 s, with the bench, coverage and mutant parts of the sign-off command.
For the gate-level runs, ``make gds NUM_CORES=14`` rebuilt clean-17's layout
from a clean clone of cad5ba2 (2 h 11 min), and it came out as clean-17's
did: 519,335 vias after detailed routing and a wire scale of 1.173 in the
setup round. ``signoff run --only gatesim`` then ran the bench of 8c9caf6
on that synthesized netlist and final database. None of these is a whole
run.

.. list-table::
   :header-rows: 1

   * - Check
     - ``clean-17`` (release 1.4)
     - ``bench-03``
   * - bench on the RTL
     - 12 of 12 runs pass (17 of 17 items), 56.6 s of runs
     - 12 of 12 runs pass (17 of 17 items), 50 s of runs beside the other
       CI parts; 44 s in a bench-only run on one job beside the layout
       rebuild, the host run 6.3 s of it
   * - line coverage
     - 99.6% (2,102 of 2,110)
     - the same
   * - branch coverage
     - 98.4% (1,027 of 1,044)
     - the same
   * - mutants, general draw
     - 26 of 30
     - 26 of 30, the same four survivors
   * - mutants, control logic
     - 16 of 20
     - 16 of 20, the same four survivors
   * - gate-level simulation
     - 24 of 24 items pass
     - 24 of 24 items pass on the rebuilt netlists, 931 s on 14 jobs; the
       host run's new check passes on both netlists from three random
       starts and from all ones (24 bursts, 384 words, 0 mismatches)
