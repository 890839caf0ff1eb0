Run clean-06: whole make signoff from a clean checkout of 463d4b7, the release run
==================================================================================

This run is ``make signoff NUM_CORES=10 SIGNOFF_JOBS=10`` from a clean clone
of commit 463d4b7 with an empty HOME, into an empty build folder: every
stage from synthesis to the sealed and filled GDS, then the whole ``signoff
run`` with ``--record``, the own checks, the reports and the hand-off views.
It is the release 1.0 run, and 463d4b7 is the release commit.

.. image:: figures/clean-06.png
   :width: 480
   :alt: Final layout of run clean-06

The final layout (``make picture`` on its GDS, TopMetal straps hidden).

Changes since clean-05
----------------------

Runs ``eco-08`` and ``eco-09`` closed the slack and electrical misses of
clean-05 on its routed database, and their fixes are in this commit:

* the first ECO's hold repair keeps 0.1 ns of setup (5aeed15);
* every net whose pins changed or moved is estimated again after each
  legalisation, and the hold stage repairs in passes (5aeed15, 9637c3c);
* both ECOs buffer nets from 0.9 of their slew and capacitance limits, and
  the hold stage from 0.8 in every pass (9637c3c, 463d4b7);
* the testbench has the *BIST output check* (tb/bist_output_check.sv),
  which the gate-level simulation runs here for the first time.

Before this run, the hold stage of 463d4b7 ran on eco-08's ECO database at
4 threads, since its net listing had changed after eco-09. It buffered 21
nets, closed hold in two passes and wrote a database with the same
checksum as eco-09's.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - synthesis, floorplan, scan insertion, supply grid
     - 2 min
   * - placement
     - 16 min
   * - clock tree, shift hold round, global route
     - 13 min
   * - detailed routing
     - 61 min
   * - 6_6_eco (ECO), with its extraction and shift list
     - 54 min
   * - 6_7_hold (hold stage), three reroutes with their antenna rounds
     - 52 min
   * - final, seal ring, merge, fill
     - 6 min
   * - ``signoff run``
     - 1 h 50 min (DRC 6,598 s)
   * - own checks, reports, views
     - 19 min

The routed database (``6_5_route.odb``) has the same checksum as clean-05's,
and the ECO database (``6_6_eco.odb``) the same as eco-08's, so every
figure up to the ECO is clean-05's and eco-08's (placement setup WNS
-0.078 ns, global-route WNS -0.308 ns with no overflow, 0 router
violations, ECO estimate setup +0.065 ns and hold -0.110 ns). The hold
stage database has the same checksum as eco-09's, and its hold buffers
take 4.99% of the cell area by the flow's count (3.87% by the own check,
below)::

    Pass 1: slew and capacitance buffers: 21
    Pass 1: 2 endpoints under 0.1 ns, 0 nets near their limits
    Pass 2: slew and capacitance buffers: 0
    Pass 2: 0 endpoints under 0.1 ns, 0 nets near their limits
    Hold buffers 57108 um2 of 1143553 um2 cell area (4.99%)

Sign-off
--------

``signoff run`` (signoff 1.6d) ended::

    PASS  slack        63 of 63 items passed, 685 s
    PASS  electrical   28 of 28 items passed, 665 s
    OPEN  routing      5 of 6 items passed, 1281 s
            fail top_layer: 40 nets above Metal5: adc_clk on TopMetal2 at 105.000 2232.000 um, ... [open: tool: ...]
    PASS  gatesim      20 of 20 items passed, 2228 s
    PASS  lvs          24 of 24 items passed, 2572 s
    PASS  drc          3 of 3 items passed, 6598 s
    SIGNOFF OPEN caracara (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

Every check but ``routing`` passed. ``routing:top_layer`` read the same 40
bond-pad ports on TopMetal2 as in every run before, its ``tool:`` row, and
the own check ``top_layer`` passed in its place. Slack is the worst of each
mode and corner, in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - clean-05
     - eco-08
     - clean-06
   * - Setup, func and bist, slow
     - -0.026
     - +0.024
     - +0.034
   * - Hold, func and bist, slow, typical, fast
     - -0.093, -0.047, -0.108
     - +0.110, +0.099, +0.064
     - +0.115, +0.093, +0.064
   * - Hold, shift, slow, typical, fast
     - -0.259, -0.203, -0.153
     - +0.110, +0.076, +0.057
     - +0.115, +0.077, +0.057
   * - Setup, shift, slow
     - 16.584
     - 16.626
     - 16.630
   * - Capacitance and slew, slow
     - 1 pin, 321 fF
     - 1 pin, 322.8 fF
     - 0 pins
   * - Clock-pin slew at typical, clock skew figure
     - 94 ps, 1.706 ns
     - 109 ps, 1.730 ns
     - 110 ps, 1.724 ns
   * - DRC, LVS, router and antenna violations
     - 0, 24 of 24, 0, 0
     - 0, 24 of 24, 0, 0
     - 0, 24 of 24, 0, 0
   * - Gate-level bench, equivalence, RTL proof
     - 20 of 20, pass, 7 of 7
     - 20 of 20, pass, 7 of 7
     - 20 of 20, pass, 7 of 7
   * - Power, static IR drop (VDD)
     - 41.7 mW, 0.38%
     - 41.7 mW, 0.38%
     - 41.7 mW, 0.38%
   * - Coverage, lines and branches
     - 99.6%, 98.3%
     - 99.6%, 98.3%
     - 99.6%, 98.3%
   * - Mutants, general and control logic
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20
     - 26 of 30, 16 of 20

The worst setup path is still ``u_fft_loader/load_addr[7]`` to
``u_sample_writer/head_iq[107]`` (+0.034 ns), the cross-unit path whose
launch sits on a gated branch and whose capture sits on the ungated
register tree. It meets, thinly, and was not changed at its cause. The
worst hold endpoint is ``u_detector/his_din[81]`` SCE from ``scan_en`` in
shift at the fast corner (+0.057 ns). The gate-level simulation ran the
*BIST output check* for the first time and passed all 20 runs (10 on the
synthesised netlist, 10 on the final one). The RTL proof leaves 14 of
7,826 register next states to 64 random runs of 20,000 cycles, which found
no difference.

Own checks
----------

Every own check passed on the final database (``CHECKS PASS``)::

    PASS reset_x: 12 outputs known in all 2052 cycles after reset acted
    PASS scan_shift: chains 1956 1956 1956 1957 flops, 7825 of 7825 scan flops, every bit out as shifted in
    PASS utilisation: 55.56% in a 1877.28 x 1878.66 um core
    PASS sram_slack: worst 0.831 ns at u_core/u_samples0/u_macro/A_DOUT[28]
    PASS hold_buffers: 3.87% of the cell area (2698 buffers, 44086 um2)
    PASS top_layer: 72370 routed signal nets, 478849 segments, none above Metal5
    PASS tm2_spacing: 176 pairs beside wide lines within 20.0 um, closest 5.000 um
    PASS current_density: worst 43.5% of the limit (VSS Metal1 at (481.98, 998.215))
    PASS full_sweep: every expected read of case full matches, modes and MUF as the model's, 58 s

Views
-----

``make views`` wrote the hand-off views from the final database and read
each one back (``VIEWS PASS: 19 of 19 read back``). The SDC of each mode
read the sign-off's worst slacks at each corner::

    view func.sdc (slow): 3 clocks (adc_clk clk spi_sck), worst setup 0.034 ns, hold 0.115 ns, 0 unconstrained endpoints, 0 unclocked register pins, 0 loops
    view shift.sdc (slow): 1 clocks (clk), worst setup 16.630 ns, hold 0.115 ns, 0 unconstrained endpoints, 0 unclocked register pins, 0 loops
    view caracara.lef: macro caracara, 2640.000 x 2640.000 um, 40 signal and 4 supply pins, 7 obstructions
    view caracara.gds: top cell caracara, 2640.000 x 2640.000 um from (0.000, 0.000), 57 layers, 448 cells

The whole ``make signoff`` ended with exit status 0 after 5 h 34 min on 10
threads. ``make bond-diagram`` redrew the bond diagram from this run's
final database. Its wire table is the same as before, since no pad moved,
and it exits with status 2 because 56 of 64 wires are flagged as over
2.5 mm, as the pad list records.

Release
-------

This run is the release 1.0 run. Its verdict and figures were compared with
the README's table of targets, status and exit criteria, which are taken
from it. The release is not signed off: the verdict is SIGNOFF OPEN with
the ``tool:`` row of ``routing:top_layer`` open and the own check
``top_layer`` passing in its place.
