Run clean-11: the repaired front-end and HOST_ERROR RTL, stopped in the timing ECO
==================================================================================

This run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` from a clean clone
of commit 1e0315b with an empty HOME: the RTL that pauses every frame begun
before a front-end change, wherever the frame waits, hands a frame's mark on
at sample 511 of a lost frame, and sets ``HOST_ERROR`` only for a window
word that a read frame has sent whole. A trial of the flow at 45163b0 (the
RTL before these repairs) ran beside it on 7 threads until it was stopped,
so both shared the 15 cores and the stage times below are about twice those
of run ``clean-09``. It stopped in the timing ECO, so there is no final
layout and no picture.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan, scan insertion, supply grid
     - 2 min
     -
   * - placement
     - 23 min
     -
   * - clock tree, shift hold round, global route
     - 27 min
     - ``func`` setup -0.281 ns and hold -0.399 ns on the estimate, 0
       overflow
   * - detailed routing with antenna repair
     - 1 h 37 min
     - 0 violations, 5.095 m of wire, 519,162 vias
   * - 6_6_eco
     - 2 min to the stop
     - 1,043 shift pins under 0.05 ns, 995 delayed, 52 slew and capacitance
       buffers; setup -0.366 ns on 45 endpoints before the repair

The ECO's setup repair stopped on its first move::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove SizeUpMove SwapPinsMove
    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    ...
           0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -0.366 |       -1.6 |       -1.7 |     45 | u_core\/u_reg_file\/rdata\[3\]$_DFFE_PN0P_/D
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: eco.tcl, 124 GRT-0703

Cause and fix
-------------

The ECO repairs setup with the incremental global router open, so that
each move reroutes its nets. An unbuffer move merges the routes of the
buffer's input and output nets, and the router raises GRT-0703 when no
segment of the merged route ends at one of the pins. The same script passed
on the routed databases of ``clean-09`` and of the 45163b0 trial, so the
failure follows this layout, not the script's steps.

Commit b20368a lets the ECO's setup repair only size cells and swap pins.
The setup round after the hold stage already repairs with sizing, swaps and
buffering, and leaves unbuffering out because it would take out hold
buffers. The stages before the ECO are unchanged, and the whole
``make signoff`` was started again from a clean clone of the fixed commit
(run ``clean-12``). On this run's routed database, the fixed ECO (on 4
threads beside ``clean-12``) got through its repairs::

    Shift hold delay cells: 995 of 1043 pins
    [INFO RSZ-0094] Found 45 endpoints with setup violations.
    After the ECO's edits, legalised, on the estimate
    worst slack max 0.049
    worst slack min 0.098

Its reroute was stopped unfinished, to leave the cores to ``clean-12``.
Placement of ``clean-12`` on 11 threads gave the same HPWL as this run's on
8 (4,108,634.8 um, 4,109,469.7 um legalised).

Not run: everything after the ECO's setup repair.
