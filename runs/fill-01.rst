fill-01: own metal fill for the density rules
=============================================

The whole sign-off run of route-01 failed the kit's density deck on 19
items: global Metal2 density under 35% (M2.j) and 18 windows of 800 um over
the core under 25% on Metal2 to Metal5 (MxFil.h). The kit's metal fill had
added only 3% of Metal2 and about 4% of Metal3 and Metal4 in the window
(1200, 1200) to (2000, 2000), where 35 to 49% of each layer was still free
after a 0.42 um keep-out from drawn metal.

``flow/metal_fill.py`` now fills Metal1 to Metal5 on the filler datatype: 4 um
squares on a 5 um pitch, clipped to the free space inside the seal ring,
0.45 um from drawn metal, pins and other filler, 1.05 um from TRANS, and
outside the SRAM outlines. Pieces narrower than 1 um or with slanted edges
are dropped, and every 50 um bin that would pass 50% with its drawn metal
gives up whole squares, which keeps the die under the 60% global maximum.
The kit's fill then runs for the TopMetal layers only.

On route-01's GDS before metal fill the script took 5 min 42 s and 1.4 GB.

.. list-table:: Global density, kit deck
   :header-rows: 1

   * - Layer
     - Kit fill (route-01)
     - Own fill
   * - Metal1
     - 41.55%
     - 45.37%
   * - Metal2
     - 33.97%
     - 37.35%
   * - Metal3
     - 42.46%
     - 47.13%
   * - Metal4
     - 42.81%
     - 51.92%
   * - Metal5
     - 42.56%
     - 44.08%

The density deck, run with the sign-off run's options on the filled GDS,
found no item, neither a minimum nor a maximum (44 minutes on one thread).
It ran on the final script, and once before on a version that still kept
pieces with slanted edges, also with no item. The narrowest margin is Metal5
in the window (400, 800) to
(1200, 1600), at 25.4%, where the SRAMs take most of the area and get no
fill. The deck's fill table of the kit's main deck (MFil.a2 and MFil.c on
Metal1 to Metal5) found nothing on the fill as well.

Not run
-------

The kit's whole main deck was not run on the filled GDS, so spacing from
fill to drawn shapes beyond the fill table rests on the keep-outs above.
A sign-off run on a GDS with this fill has not been made.
