Run scan-out-06: the scan_out ECO with the held wires' patches copied
======================================================================

The ECO stage of commit 3e1e025 (``make eco-stage NUM_CORES=10``) ran on
release 1.1's final database (MD5 8c86aaee), in the build folder whose
release 1.1 stages were copied from ``clean-07``'s, into a folder of its
own. It differs from run ``scan-out-05`` in one procedure: the held copy
of each net and the test for wires over a new cell now take each wire's
minimum-area patches (``RECT`` in the DEF) as well as its paths and vias
(``wire_shapes`` in eco/eco_procs.tcl). 70,577 nets were held as
1,116,535 special shapes in the first route, against 986,468 without the
patches. ``make eco-gds`` then ran the flow's final, seal ring and fill
steps.

The sign-off ran ``routing`` and ``frozen`` alone:
``signoff run signoff/caracara_eco.toml -D layout=build/flow_eco6 -j 4
--only routing,frozen``. It is no sign-off (SIGNOFF FAIL with 30 checks
not run).

.. image:: figures/scan-out-06.png
   :width: 360

The picture is byte for byte that of ``scan-out-05``: one net differs.

Result
------

::

    PASS  frozen       6 of 6 items passed, 208 s
    FAIL  routing      5 of 7 items passed, 611 s
            fail pending/rules/Metal_Spacing/Metal2: nothing fails under the pending row
                 caracara_eco:routing:rules/Metal_Spacing/Metal2: remove the row
            fail top_layer: 40 nets above Metal5: adc_clk on TopMetal2 at 105.000 2232.000 um, ... [open: tool: ...]
    figures: cells_added=4 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=20
             router_violations=0 wire_length_um=5.0208e+06 vias=517848

``rules``, ``shorts`` and ``opens`` pass: the Metal2 spacing violation of
``scan-out-05`` is gone, and its pending row was removed. ``top_layer`` is
the ``tool:`` row of release 1.1.

The nets to route were those of ``scan-out-05`` in both rounds (18, then
6), and the antenna round put the same two diodes beside
``scan_out_gate3/B`` and ``scan_out_gate2/B``. A comparison of the final
DEF with ``scan-out-05``'s finds one changed net, ``_094739_``, the net
that broke the spacing rule beside ``_021065_``'s patch; no other net and
no cell differs.

The router's own report of the second round keeps one Metal2 spacing
entry between the rerouted ``net34726`` and the held ``_069330_`` at
(2,162.50, 1,899.14) um, as in ``scan-out-05``. The sign-off's
``routing`` check reads no violation there in either run.

Not run here: every other check, ``drc`` among them; the release run
``clean-08`` runs them all from a clean clone.
