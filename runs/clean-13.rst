Run clean-13: the repaired RTL from a clean clone, setup lost to a buffer chain
==============================================================================

This run is ``make signoff NUM_CORES=11 SIGNOFF_JOBS=11`` from a clean
clone of commit 8f1d6f6 with an empty HOME. Its RTL and flow are those of
runs ``clean-11`` and ``clean-12`` (b20368a); the commits after b20368a
change only the documents. For its first two and a half hours the
continuation of ``clean-12``'s build folder ran beside it on 4 threads and
was stopped when ``clean-13`` reached the same stage. Every stage ran to
the final database and the GDS, and the setup round made the layout miss
setup by 2.19 ns, so the ``signoff run`` was stopped after its first nine
checks and the setup round was mended (run ``clean-14``).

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
     - 20 min
     - HPWL 4,109,469.7 um legalised, as in ``clean-11`` and ``clean-12``
   * - clock tree, shift hold round, global route
     - 20 min
     - ``func`` setup -0.281 ns and hold -0.399 ns on the estimate, 0
       overflow
   * - detailed routing with its antenna rounds
     - 57 min
     - 0 violations, 5.095 m of wire, 519,162 vias
   * - 6_6_eco (ECO), with its extraction and shift list
     - 43 min
     - setup -0.366 ns on 45 endpoints before, +0.049 ns and hold
       +0.098 ns legalised on the estimate; 2,027 cells added or resized,
       3,759 nets rerouted, 0 router violations; 3.86% hold cells by the
       flow's count
   * - 6_7_hold (hold stage), with its extraction and shift list
     - 39 min
     - setup -0.048 ns and hold +0.056 ns on the ECO's extraction; 98
       cells, hold +0.100 ns legalised on the estimate; 179 nets rerouted,
       0 router violations
   * - 6_8_setup (setup round)
     - 20 min
     - setup -0.094 ns on 7 endpoints on the hold stage's extraction; 122
       shift delays; the repair inserted 46 buffers and read +0.098 ns, and
       after legalisation -2.487 ns on the estimate
   * - final, reports, views, seal ring, merge, fill
     - 12 min
     - the flow's report on the extracted final database: ``func`` setup
       -2.191 ns at the slow corner, 4 endpoints under 0
   * - ``signoff run``
     - stopped after 16 min
     - design, structure, placement, equiv, bench, antenna, grid and
       parasitics passed; size open on its pending row

The setup round's buffer move strung 39 ``sg13g2_buf_1`` cells
(``rebuffer37418`` to ``rebuffer37457``) in series on the net from
``_191145_`` in the detector's accumulator path. While they stood stacked
at the driver each cost 0.093 ns and the path through them read +0.098 ns.
Legalisation spread them over up to 125 um, each picked up about 0.01 pF
of wire and 0.15 to 0.2 ns, and the flow's report of the final database
read::

    Startpoint: u_core/u_accum1/dout[32]$_DFF_PN0_
    Endpoint: u_core/u_detector/sum_pair[32]$_DFFE_PN0P_
                                     -2.19   slack (VIOLATED)
    Startpoint: u_core/u_detector/close_link[1]$_DFFE_PN0P_
    Endpoint: u_core/u_detector/acc_din[32]$_DFF_PN0_
                                     -2.13   slack (VIOLATED)
    Startpoint: u_core/u_detector/close_link[1]$_DFFE_PN0P_
    Endpoint: u_core/u_detector/acc_din[96]$_DFF_PN0_
                                     -1.33   slack (VIOLATED)
    Startpoint: u_core/u_fft_loader/load_lane[0]$_DFFE_PN0P_
    Endpoint: u_core/u_sample_writer/head_iq[108]$_DFF_PN0_
                                     -0.21   slack (VIOLATED)

On a copy of the hold stage's database (run in a scratch folder on 4
threads), removing that chain after the buffering repair and sizing
again gave +0.142 ns before legalisation and +0.178 ns of setup with
+0.100 ns of hold after it, on the estimate. Commit d289ff8 puts that into
the setup round, and run ``clean-14`` takes this run's databases up to the
hold stage.

The ``signoff run`` lines before the stop (signoff 1.6d)::

    PASS  design       14 of 14 items passed, 2 s
    OPEN  size         1 of 2 items passed, 63 s
    PASS  structure    7 of 7 items passed, 67 s
    PASS  placement    3 of 3 items passed, 519 s
    PASS  equiv        6 of 6 items passed, 596 s
    PASS  bench        17 of 17 items passed, 612 s
    PASS  antenna      1 of 1 items passed, 666 s
    PASS  grid         11 of 11 items passed, 767 s
    PASS  parasitics   3 of 3 items passed, 925 s

Not run: the rest of the ``signoff run`` and the own checks. No picture is
kept, since the layout is replaced by ``clean-14``'s.
