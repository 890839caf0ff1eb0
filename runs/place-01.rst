place-01: first global placement
================================

``make place`` on commit c5600bc: synthesis (130 s), floorplan (14 s), scan
replacement (1 s), power grid (6 s), global placement with timing-driven
repair and a global-route estimate (about 10 minutes on 8 threads).

.. image:: figures/place-01.png
   :width: 400

The core is 1,862.9 x 1,863.5 um at 55.99% utilisation and the die 2,630 um.
The macro rows stand flush with the west and east core edges, which leaves a
corridor of 293.6 um. Band heights L1, L2 and L3 are 533, 268 and 170 um.

Before repair the worst setup path was -3.05 ns, from
``u_detector/close_link[1]`` to ``acc_din[34]``: the link select fans out
through a string of ``buf_1`` cells ahead of the 32-bit add and saturate.
After repair_timing:

::

    tns max -0.163
    wns max -0.131
    worst slack min -0.608

The worst hold (-0.61 ns) is at the macro inputs and is left to the clock tree
stage, which clocks the macros early. The target of this stage, setup within
5% of the period (-0.42 ns), is met.

The global-route estimate does not yet fit:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          349991        135098           38.60%             0 /  2 / 15
    Metal3          607513        209308           34.45%             5 /  1 / 163
    Metal4          863985        159400           18.45%             1 /  4 / 150
    Metal5         1041683        162739           15.62%             3 /  1 / 35
    Total          2863172        666545           23.28%             9 /  8 / 363

Average use is low (23%), so the overflow is local, at the macro pin edges,
and must be cleared before detailed routing. ``signoff run --early`` on this
database passed lock, sdc, constrained and exceptions in all three modes.
