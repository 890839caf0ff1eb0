Run eco-05: the ECO of 6c55396 on clean-02's routed database
=============================================================

Run clean-02 missed hold by 0.244 ns on scan hops that the ECO's driver
buffers had sped up, and kept 1 slew and 3 capacitance misses on nets that
the flow's extraction read under Liberty's limits. Commit 6c55396 changed
the ECO in three ways: the parasitics source is set to placement after the
SPEF is read, so that every net the ECO changes is estimated again; nets
are listed for driver buffers against 0.25 pF and 2.2 ns instead of
Liberty's 0.3 pF and 2.5 ns; and the driver buffers are freed before the
hold repair. This run takes clean-02's routed and extracted database
through that ECO on 6 and then 7 threads, in a scratch folder.

The first tries stopped early on two faults of the new listing, each
mended before the next: a port's own name in the report (``get_pins``
found no pin), and a pad's net with antenna diodes, whose driver the
resizer cannot see (``RSZ-3002 insertBufferAfterDriver: No driver found for
net scan_out[1]``). A third stopped in the hold repair on a held buffer's
net (``RSZ-3009 insert_buffer failed on drvr_pin ...muf[55]...``), so the
buffers are now freed before it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - clean-02's ECO
     - eco-05
   * - shift delay cells
     - 441
     - 441
   * - driver buffers
     - 64
     - 327
   * - setup repair, end on its estimate (ns)
     - 0.021
     - 0.146
   * - hold endpoints found by the repair
     - 9
     - 54
   * - cells added or resized
     - 526
     - 881
   * - nets routed again
     - 1,027
     - 1,661

With the placement estimate the probe path of clean-02 (``muf[53]`` to
``u_history0/expect_odd_q2`` SCD) reads -0.453 ns before the repair
instead of +0.911 ns, against sign-off's -0.244 ns, so the repair now sees
these misses. The run then stopped in the ECO's incremental global route::

    [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The 327 ``buf_8`` cells and their nets, set down beside their drivers in
a routed design, were more than the incremental route could fit, where
clean-02's 64 had routed. The tighter listing is taken out again, and the
placement estimate and the order of the repairs stay.

Not run
-------

The ECO without the tighter listing was started on the same database and
had not finished when this record was written. No sign-off check was run
on eco-05, since it wrote no database.
