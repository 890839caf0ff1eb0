fp-01: band fences for global placement
=======================================

The routed design missed setup by about 2.5 ns because the placer spread
units across the macro walls. These runs hold each unit's cells in its band
during global placement and judge the result at global route, on the
baseline flow's stages from the tree onwards. Every run starts from the same
netlist. Timing is ``estimate_parasitics -global_routing`` at the slow corner
(hold across both corners), taken before the repair in ``route.tcl``, with
the router options of ``route.tcl`` and ``-allow_congestion`` added.

Cause of GPL-0301
-----------------

The placer builds one placement problem for each region. For each of them it
counts every blockage in the core, not only those inside the region, as fixed
area. The halos, the gaps between back-to-back rows and the corridors add up
to 646,000 um2, which is charged against band L1 (992,000 um2), so L1 read
208% with the bands as the floorplan sizes them. The blockages lie outside
every band, so they are removed for global placement and put back after it.
Only the u_tracks halo, which lies inside L3, is kept. The bands then read
75%, 77% and 71%, against 72% for the whole core in the baseline.

Two further limits of the placer follow from the same code. The region type
is not read, so a SUGGESTED region is as hard as an EXCLUSIVE one. Cells of
no group are kept out of every region box, so with the bands fenced they can
only go into the corridors and halos. Fencing only the flops therefore fails
(the ungrouped logic read 149%, GPL-0301 on the top level).

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Overflow
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Failing endpoints
   * - base
     - flow as committed
     - 0
     - -2.932
     - -125.7
     - -0.428
     - 238
   * - r1
     - every unit fenced in its band of the plan
     - 929
     - -3.152
     - -443.3
     - -0.686
     - not read
   * - r2
     - r1, with the reset synchronisers and the register file in no band
     - 0
     - -1.916
     - -214.6
     - -0.403
     - 473
   * - r3
     - r2, with the bands sized from their members only
     - 0
     - -2.279
     - -113.8
     - -0.532
     - 392
   * - r4
     - r3, with the register file, the reset synchronisers and the loader
       fenced in the corridors, placed by wire length
     - 0
     - -6.106
     - -268.5
     - -0.782
     - 549

Flops and named cells by band after placement (L1/L2/L3, then the corridor
between L1 and L2 and the one between L2 and L3):

.. list-table::
   :header-rows: 1

   * - Unit
     - base
     - r1
     - r3
     - r4
   * - gen_lane
     - 2458/1095/11
     - 3564/0/0
     - 3564/0/0
     - 3564/0/0
   * - u_detector
     - 4/468/386
     - 0/858/0
     - 0/858/0
     - 0/858/0
   * - u_fft_engine
     - 329/262/20, 0/3
     - 0/614/0
     - 0/614/0
     - 0/614/0
   * - u_fft_loader
     - 64/80/0
     - 0/144/0
     - 0/144/0
     - 6/37/0, 101/0
   * - u_tracker
     - 0/44/500, 0/2
     - 0/0/546
     - 0/0/546
     - 0/0/546
   * - u_reg_file
     - 0/196/25
     - 0/0/221
     - 17/32/39, 12/121
     - 0/12/27, 0/182
   * - u_accum0 and u_accum1
     - 0/314/60, 0/14
     - 0/388/0
     - 0/388/0
     - 0/388/0

Band sizing in r1 to r3 counts the placer's padding of one site on either
side of each cell (3.6 um2 a cell). In r3 the units in no band are left out
of the sizing, which moves L3 down by 26 um and gives L1 19 um and L2 8 um.

Findings
--------

With every unit in its band of the plan (r1) the fences work, but the cut
between the bands grows. 849 nets cross the wall between L2 and L3, against
651 in the baseline, because the register file sits in L3 and the 128 lane
read-data nets cross both walls. The corridor carries about 730 vertical
tracks after the layer adjustments, so routing overflowed and the reset tree
from L3 to L1 failed recovery by 1.3 ns at placement.

With the register file and the reset synchronisers free (r2, r3), 612 nets
cross that wall and global routing is clean. The wrapper registers, the
detector and the FFT engine then sit in their bands. In r3 the FFT engine's
worst path improves from -2.93 to -0.37 ns and the detector's from -2.28 to
-1.20 ns, and the register file no longer misses into the detector. New misses
appear between the loader in L2 and the sample writer in L1 (63 endpoints,
-0.86 ns) and inside the tracker in the narrow L3 (114, -1.04 ns). In r2 the
placer split the register file between both corridors, and its read data
missed by 1.9 ns. Sizing the bands from their members (r3) took the TNS from
-214.6 to -113.8 ns, below the baseline's -125.7 ns.

Holding the hubs in the corridors (r4) cured the loader and register-file
misses, but r4 had to be placed by wire length, and without the timing-driven
net weights the tracker's nets across the wall came out with sg13g2_nor2_1 and
sg13g2_inv_1 driving 0.23 to 0.29 pF (slews of 2 to 3.8 ns). That run is not
a fair test of the corridor fences.

In every run the global-route misses are long nets across a wall that a small
cell drives. Placement estimates such a net as a straight line over the macros,
while the router takes it round through the corridor.

::

    base  u_fft_engine/twiddle[0] -> u_fft_engine/table_index[4]   -2.93
    r3    u_detector/close_link[1] -> u_tracker/first_q             -2.28
          (an sg13g2_inv_1 drives 0.31 pF across the wall, 1.67 ns slew)

Not checked
-----------

Repair at global route, detailed routing and extraction were not run for any
variant. The baseline's repair in ``route.tcl`` had made no step after
11 minutes and was stopped. Timing-driven placement of r4 stopped with
RSZ-2008 in its rebuffering, so r4 was placed by wire length.
