Run views-02: reports and views alone, as make signoff now runs them
====================================================================

Commit 5c8adfd runs the flow's reports and the views beside the sign-off
run in ``make signoff``, through a target of their own, ``reports-views``.
That target was run once, at commit 1338334, on a copy of run
``clean-06``'s flow folder, with the flow's own extraction and reports
deleted so that they were built again. Nothing else ran: no stage was
rebuilt, and the whole ``make signoff`` has not run in this form. It took
10 min 25 s on 4 threads, beside other jobs on the machine, and ended with
exit status 0.

The read-back lines::

    view caracara_typ.lib: cell caracara, 49 pins, 40 netlist ports matched
    view caracara_slow.spef: *C_UNIT 1.12 PF, 40 unannotated and 0 partially annotated drivers
    view caracara.lef: macro caracara, 2640.000 x 2640.000 um, 40 signal and 4 supply pins, 7 obstructions
    view caracara.gds: top cell caracara, 2640.000 x 2640.000 um from (0.000, 0.000), 57 layers, 448 cells
    VIEWS PASS: 19 of 19 read back

The shift view's constraints are those of commit 652aa9c and read back with
the worst slacks of run ``timing-01`` (setup 16.630 ns and hold 0.115 ns at
the slow corner).
