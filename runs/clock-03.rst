Run clock-03: variant l routed to the sealed, filled GDS
=======================================================

The flow at the working tree of the commit after ``clock-02`` (``l``'s
settings written into ``flow/cts.tcl``) ran from ``clean-06``'s placed
database through the tree, shift, global route, detailed route, both ECO
stages, the final stage, seal ring and fill, at 10 threads, in 2 h 11 min.
Its tree database had ``l``'s MD5 checksum (5039aedb).

The flow's own timing at the end of the hold stage, on its extraction,
against ``clean-06``'s:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clean-06``
     - ``clock-03``
   * - worst setup slack, slow (ns)
     - +0.028
     - +0.137
   * - worst hold slack (ns)
     - +0.100
     - +0.100
   * - hold buffers, the flow's count
     - 4.99% (57,108 um2)
     - 2.47% (27,274 um2)
   * - antenna violations after each route
     - 0
     - 0

.. figure:: figures/clock-03.png
   :width: 400

   Final layout of run ``clock-03`` (``make picture``).

After the record's first commit, the search for the register nearest a
point, written out for the SRAMs and again for the test muxes, became one
procedure (``nearest_register``). The tree stage at 10 threads then wrote
``l``'s database again (5039aedb).

Not done: ``signoff run --only timing`` was not read on this database, nor
the own clock script, the gate-level simulations or the power at sign-off.
The aims on the final database are therefore not measured, and the next
step is that timing run before the whole ``make signoff`` of release 1.1.
