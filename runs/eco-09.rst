Run eco-09: hold stage with a capacitance margin of 0.8
=======================================================

Run ``eco-08`` closed setup and hold at sign-off and left one capacitance
pin::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_detector/his_din[94]$_DFF_PN0_/Q 322.8 fF (at most 300)

The net of ``his_din[94]`` runs 500 um from the detector to the history
SRAM, and neither ECO changed its pins. Its routed wire grew at each
reroute of its neighbours. In the flow's slow extraction its wire read
0.209 pF after routing, 0.236 pF after the first ECO and 0.285 pF after
the hold stage (these figures are before the SPEF's 1.12 scale). The hold
stage listed the pin at 0.2685 pF, just under 0.9 of its limit, so it got
no buffer. Commit 9637c3c makes the hold stage, which is the last to
reroute, list the nets from 0.8 of their limits at the start of every
pass, and add another pass while a net is near its limits.

.. image:: figures/eco-09.png
   :width: 360
   :alt: Final layout of run eco-09

Procedure
---------

eco-08's ECO database (``6_6_eco.odb``, its extraction and its shift list)
and every earlier stage were copied into a build folder of a clean checkout
of 9637c3c and given new dates. ``make gds NUM_CORES=5`` ran the hold stage,
the final stage, the seal ring, the merge and the fill. ``signoff run --only
timing -j 5`` with its own output folder then ran on the result. The eco-08
sign-off run shared the machine at that time, so the stage took 85 minutes.
DRC, LVS and the other checks were not run on this database.

The first pass buffered 21 nets (5 in eco-08), and its hold repair and
legalisation went as in eco-08::

    Pass 1: slew and capacitance buffers: 21
    Pass 1: 2 endpoints under 0.1 ns, 0 nets near their limits
    Pass 2: slew and capacitance buffers: 0
    Pass 2: 0 endpoints under 0.1 ns, 0 nets near their limits

The reroute of 350 nets ended with 0 router violations and three antenna
rounds (15, 1 and 0 nets). Hold buffers take 4.99% of the cell area by the
flow's count.

Results
-------

Slack is the worst of each mode and corner at sign-off, in ns.

.. list-table::
   :header-rows: 1

   * - Item
     - eco-08
     - eco-09
   * - Setup, func and bist, slow
     - +0.024
     - +0.034
   * - Hold, func and bist, slow, typical, fast
     - +0.110, +0.099, +0.064
     - +0.115, +0.093, +0.064
   * - Hold, shift, slow, typical, fast
     - +0.110, +0.076, +0.057
     - +0.115, +0.077, +0.058
   * - Capacitance, slow
     - 322.8 fF at ``his_din[94]``, against 300 fF
     - met
   * - ``slack`` and ``electrical`` checks
     - fail on their pending rows (nothing fails under the slack row)
     - every item passes, and both fail only because their pending rows
       have nothing left to cover

The worst setup path of both runs is ``u_fft_loader/load_addr[7]`` to
``u_sample_writer/head_iq[107]``. The worst hold endpoint is
``u_detector/his_din[81]`` from ``scan_en`` in shift at the fast corner.
The slack and electrical rows were taken out of signoff/pending after this
run. This database has not been through DRC, LVS or the rest of sign-off,
so it is not a sign-off result.
