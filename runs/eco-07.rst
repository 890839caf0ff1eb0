Run eco-07: a second hold round on the ECO's routed database
============================================================

The ECO of the whole run at commit 3745182 ended its hold repair at a
0.1 ns margin with misses left::

    [INFO RSZ-0046] Found 1342 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.459 | -14.982 | u_core/u_history1/u_macro/A_DIN[29]
    final |       0 |       0 |            0 |    +0.9% |  -0.110 |  -0.602 | u_core/u_sample_writer/head_iq[44]$_DFF_PN0_/D
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

Commit 6ae5819 adds stage 6_7_hold (``flow/eco_hold.tcl``) between the
ECO and the final stage. It reads the ECO's database with its own
extraction and estimates the nets that it changes from placement, as the
ECO does. It puts a delay cell ahead of each input that misses hold in
shift, then runs ``repair_timing -hold`` on the functional constraints
with the routed hold margin (0.1 ns) and a 0.1 ns setup margin. Whatever the repair leaves is
walked back along its hold path, and a delay cell goes ahead of the input
nearest the endpoint whose setup slack leaves room for the cell's late
delay and 0.1 ns (0.4 ns on macro paths). The changed nets are then routed
again as in the ECO.

This run copied the whole run's ``6_6_eco.odb`` into a build folder of its
own, extracted it with the flow's ``extract_corners``, listed its shift hold
endpoints with ``flow/shift_endpoints.tcl`` and ran the stage with 4
threads. Each mode was timed in a session of its own on the extracted
parasitics, with the constraints that ``flow/report.tcl`` reads for it. No
final stage, GDS or sign-off was run.

Edits
-----

The shift list held 19 pins. 17 got a delay cell, and two were left for
lack of setup room::

    Shift hold: u_core/u_sample_writer/head_iq[44]$_DFF_PN0_/D needs 0.158 ns, left with 0.585 ns of setup
    Shift hold: u_core/u_sample_writer/head_iq[41]$_DFF_PN0_/D needs 0.135 ns, left with 0.515 ns of setup
    Shift hold delay cells: 17 of 19 pins

The functional repair then closed every endpoint, including these two,
whose functional and shift paths are the same path from
``gen_lane[1].u_lane/work_tail``::

    [INFO RSZ-0046] Found 130 endpoints with hold violations.
        0 |       0 |       0 |            0 |    +0.0% |  -0.108 |  -0.193 | u_core/u_sample_writer/head_iq[44]$_DFF_PN0_/D
    final |       0 |      25 |            0 |    +0.1% |   0.100 |   0.000 | u_core/gen_lane[3].u_lane/next_start[3]$_DFFE_PN0P_/D
    [INFO RSZ-0032] Inserted 25 hold buffers.
    Hold round 1: 0 endpoints under 0.1 ns
    Branch delay cells: 0

The 25 insertions put in 121 ``dlygate4sd3_1`` cells. With the shift
cells (6 ``buf_1``, 7 ``dlygate4sd1_1``, 3 ``dlygate4sd2_1`` and 1
``dlygate4sd3_1``) the stage added 138 cells and resized none. The hold
buffers grew from 54,256 to 56,437 um2 (4.76% to 4.94% of the cell area).
268 nets were marked for routing again.

Results
-------

A miss is given as worst slack, total negative slack (both in ns) and
violating endpoints, and a met check by its worst slack. The 6_6_eco
figures are on its extracted parasitics. The bist constraints gave the
same figures as func at every corner.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 6_6_eco
     - Hold, 6_6_eco
     - Hold, 6_7_hold estimate
   * - func, slow
     - -0.026, -0.058, 4
     - -0.093, -0.157, 2
     - +0.104
   * - func, fast
     - +4.013
     - -0.108, -0.582, 13
     - +0.100
   * - shift, slow
     - +16.584
     - -0.259, -0.416, 3
     - +0.104
   * - shift, fast
     - +18.548
     - -0.153, -0.735, 14
     - +0.059

The 6_7_hold column is an estimate before the reroute. The func figures
are the stage's own. The shift figures come from a scratch session that
read ``6_6_eco`` with the shift constraints and its extraction, set the
placement estimate for changed nets and put the stage's 138 cells back at
their places. On the func constraints the same session read +0.104 ns at
the slow corner and +0.066 ns at the fast one (``head_iq[47]``), so the
replay is within 0.034 ns of the stage. Setup stayed at -0.026 ns (TNS
-0.058 ns) on the estimate in both sessions. The four setup misses (``head_index[28]`` to ``[30]`` in
``u_sample_writer``) come from the first ECO and were left alone. The
slew and capacitance violators read the same 25 pins before and after the
edits.

The worst shift miss, ``u_spi_slave/miso`` SCD from the ``scan_in[1]``
port (-0.259 ns), got a delay cell ahead of its SCD pin. The shift misses
on ``u_detector/square_i[24]`` and ``power[22]`` (from ``his_din``) got
one each as well.

Routing and sign-off timing
---------------------------

The first start, on 4 threads, was stopped after 45 minutes in detailed
routing, with no database written. On 4 threads the router took 11:40 for
pin access and 11:45, 11:19 and 5:37 for its first three iterations
(1,968, 1,534 and 1,539 violations), because each iteration covers the
whole die however few nets changed.

The stage was then run again from the same inputs at commit 6ae5819 on 8
threads (``make hold NUM_CORES=8``), and it finished in 43 minutes. Pin
access took 7:11, the four iterations ended at 0 violations, one antenna
round found 5 nets and fixed them with one more detailed route, and the
final check found none. Hold buffers take 4.94% of the cell area.
``make final`` then wrote the final database, and ``signoff run --only
timing`` was run on it with its own output folder.

.. list-table::
   :header-rows: 1

   * - Item
     - clean-05 (6_6_eco)
     - eco-07 (6_7_hold)
   * - Setup, func and bist, slow
     - -0.026 ns, 4 endpoints
     - -0.032 ns, 5 endpoints
   * - Hold, func and bist, slow
     - -0.093 ns, 2
     - -0.072 ns, 1
   * - Hold, func and bist, typical
     - -0.047 ns, 1
     - met
   * - Hold, func and bist, fast
     - -0.108 ns, 13
     - met
   * - Hold, shift, slow
     - -0.259 ns, 3
     - -0.072 ns, 1
   * - Hold, shift, typical and fast
     - -0.203 ns, -0.153 ns
     - met
   * - Capacitance, slow
     - 321 fF at ``his_din[82]``
     - 321.3 fF at the same pin

Sign-off's remaining hold miss is one scan hop inside the detector::

    fail hold/func/slow_1p08V_125C: -0.072138 ns (at least 0),
      u_core/u_detector/his_din[106]$_DFF_PN0_/Q to
      u_core/u_detector/level_pack[30]$_DFFE_PN0P_/SCD; 1 of 17234 endpoints miss

The stage's estimate read every endpoint above 0.1 ns before its reroute,
so this pin lost at least 0.17 ns between the estimate and the extraction,
which is not explained yet. The setup misses are the same
``u_fft_loader/load_addr`` to ``u_sample_writer/head_index`` paths as in
clean-05, 6 ps worse. The stage repairs no setup and no capacitance.

The walk-back step placed no cell on this database, because the repair
left nothing. A rehearsal on clean-05's ``6_5_route`` (before the first
ECO) exercised it: the functional repair left 52 endpoints, and two
rounds put in 60 cells and closed hold at 0.100 ns on the estimate. In
that rehearsal ``report_worst_slack -max`` read -9.061 ns after the edits
while ``find_timing_paths`` read -0.458 ns, so the stage now computes every
delay again before its report.

A shift list with an unparsed line (``slack=-0.1083`` in place of the
slack) stopped the stage with ``unparsed line`` on a scratch copy, as it
should. DRC, LVS and the rest of sign-off were not run on this database.

After this run the steps that the ECO and this stage share (recording the
nets and masters, legalising only new or resized cells, rerouting the
changed nets with antenna rounds, fill and write) moved into
``flow/common.tcl`` as ``record_eco_start``, ``legalise_eco_cells`` and
``finish_eco``, with the same commands. A session on this run's input
database recorded 72,195 nets and 177,599 cells, legalised 0 cells and
found 0 changed nets without edits. The extraction and shift-list rules of
both rounds became one pattern rule each in ``flow/flow.mk``. Neither
change has been through a stage run.
