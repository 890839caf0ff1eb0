Caracara-CSR integration notes
==============================

Caracara-CSR is delivered as one flat die with its pad ring, seal ring and
fill. You place it on a board with the supplies, reset and pin timing below,
and test it with the on-chip memory test and the four scan chains. The pins
and their package numbers are in *Caracara-CSR pad list*, and the registers
in *Caracara-CSR interface*.

Supplies
--------

The core runs from VDD at 1.2 V (1.08 V to 1.32 V) and the pads from IOVDD at
3.3 V. There are 7 VDD, 7 VSS, 5 IOVDD and 5 IOVSS pads, spread over all four
sides. Connect every one of them, because the IR-drop budget of 3% per rail
assumes that supply enters at every supply pad.

Power-up and reset
------------------

Hold ``rst_n`` low for at least 200 ns with ``clk`` and ``adc_clk`` running,
and keep ``test_mode`` and ``scan_en`` low. The chip clears the track table in
64 cycles after ``rst_n`` rises, so start the first SPI frame no earlier than
2 us after it. Then write ``SECONDS`` before the next PPS edge, configure the
lanes and set their enables.

Timing at the pins
------------------

.. list-table::
   :header-rows: 1

   * - Pins
     - Timing
   * - ``adc_data``, ``adc_ovr``
     - valid 2.0 to 7.0 ns after ``adc_clk`` rises at its pad
   * - ``spi_mosi``, ``spi_cs_n``
     - change up to 20 ns after the falling edge of ``spi_sck``
   * - ``spi_miso``
     - changes after the rising edge of ``spi_sck``, valid 22 ns before the
       next rising edge
   * - ``fe_*``, ``irq``
     - change only at a divide-by-four enable and are valid 12 ns after the
       ``clk`` edge that changes them. Sample them three cycles later
   * - ``pps``, ``rst_n``
     - asynchronous, ``pps`` high for at least 30 ns
   * - ``bist_done``, ``bist_fail``
     - static after a test
   * - ``test_mode``, ``scan_en``, ``scan_in``
     - low in normal operation
   * - ``scan_out``
     - 0 while ``test_mode`` is 0

The pin timing above already allows for the clock trees inside the chip.
For reference, the mean delay from each clock pin to its registers, by the
flow's clock report on the final database of run ``clean-17``, in ``func``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
   * - ``clk``
     - 2.602 ns
     - 1.111 ns
   * - ``adc_clk``
     - 2.161 ns
     - 0.827 ns
   * - ``spi_sck``
     - 1.550 ns
     - 0.621 ns

The ``clk`` registers spread over 0.914 ns at the slow corner and 0.483 ns
at the fast one around that mean.

BIST and scan protocol
----------------------

Memory test
~~~~~~~~~~~

The memory test runs March C- on all nine SRAM macros at once from the
on-chip controller. You start it with one SPI write and read the result on
the ``bist_done`` and ``bist_fail`` pads or in ``BIST_STATUS``. Functional
clocks and constraints apply (mode ``bist``), and ``test_mode`` and
``scan_en`` stay low.

A start is accepted only while the datapath is idle, that is while every
``LANE_CONTROL.ENABLE`` is 0 and ``STATUS.DATAPATH_BUSY``, ``STATUS.BIST_BUSY``
and ``STATUS.TRACK_CLEAR_BUSY`` all read 0. ``DATAPATH_BUSY`` covers the lane
enables, the frame queue and the sample writer, loader, FFT, detector and
tracker.

1. Clear every ``LANE_CONTROL.ENABLE`` and poll ``STATUS`` until
   ``DATAPATH_BUSY`` and ``TRACK_CLEAR_BUSY`` read 0. If you want ``irq`` at
   the end, set ``IRQ_ENABLE`` bit 8.
2. Write 0x0000_0001 to ``BIST_CONTROL`` (0x000B) in a normal write frame.
3. Read ``STATUS``. If ``BIST_REFUSED`` is set, the datapath was not idle and
   nothing has started. Clear the bit by writing 1 to it and go back to
   step 1.
4. Wait for ``bist_done`` to rise, for the ``BIST_DONE`` interrupt, or until
   ``BIST_STATUS.DONE`` reads 1.
5. Read ``bist_fail`` or ``BIST_STATUS``.
6. Wait until ``STATUS.TRACK_CLEAR_BUSY`` reads 0 before you enable a lane.

The march is {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; up r0},
10 operations per address over addresses 0 to 511, run twice.

.. list-table::
   :header-rows: 1

   * - Background
     - Data for 0
     - Port of the two-port macros
   * - solid
     - all zeros
     - A
   * - checkerboard
     - 0x5555... at even addresses, 0xAAAA... at odd ones
     - B

Data for 1 is the inverse in each case. A macro with fewer rows (``u_fft0``,
``u_fft1`` and ``u_tracks``) is accessed only while the address is below its
depth. The test takes 2 x 10 x 512 = 10,240 operations, plus two idle cycles
after the BIST enable rises, the compare pipeline, an idle cycle on each side
of the enable's fall and the crossing of the SPI request. In run
``clean-17`` the gate-level simulation of the final netlist measured
10,248 ``clk`` cycles from the end of the start frame to the rise of
``bist_done`` (86.8 us at 118 MHz), the same as the RTL and the synthesised
netlist.

.. list-table:: Result
   :header-rows: 1

   * - Where
     - Meaning
   * - ``bist_done`` pad
     - 1 from the end of a test until the next accepted start or a chip reset
   * - ``bist_fail`` pad
     - 1 if any macro failed, valid while ``bist_done`` is 1
   * - ``BIST_STATUS`` (0x000C)
     - [0] ``DONE`` and [1] ``FAIL`` as the pads. [10:2] one fail bit per
       macro: ``u_samples0``, ``u_samples1``, ``u_fft0``, ``u_fft1``,
       ``u_accum0``, ``u_accum1``, ``u_history0``, ``u_history1``,
       ``u_tracks``, bit 2 first
   * - ``STATUS`` (0x0002)
     - [3] ``BIST_BUSY`` while the test runs. [2] ``BIST_REFUSED`` after a
       refused start, until you clear it
   * - ``IRQ_STATUS`` (0x0003)
     - [8] ``BIST_DONE`` at the end of a test, until you clear it

``bist_done`` and ``bist_fail`` change in the same ``clk`` cycle. Their paths
to the pads are bounded but not timed against each other or against ``clk``,
so sample them as static levels and do not latch ``bist_fail`` on the rising
edge of ``bist_done``. An accepted start clears both, and a refused start
changes neither.

While the test runs, register access works as usual, memory-window reads
return 0xBAD0BAD0 and set ``STATUS.HOST_ERROR``, and lane enables are
refused. When it ends, the tracker clears the track table and ``MUF``. The
accumulators and histories keep the march's last pattern (0x5555_5555 at
even and 0xAAAA_AAAA at odd macro addresses) until the first frame of each
strip overwrites it.

Scan test
~~~~~~~~~

Four scan chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``, and every
register of the three clock domains is on one of them. The chains are
stitched after placement, so their lengths and order belong to one netlist.
The final netlist of run ``clean-17`` has these chains:

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Flops
     - Lockup latches
   * - 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - 1,963
     - 1
   * - 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - 1,963
     - 1
   * - 2
     - ``scan_in[2]`` to ``scan_out[2]``
     - 1,963
     - 0
   * - 3
     - ``scan_in[3]`` to ``scan_out[3]``
     - 1,963
     - 0

The 7,852 flops are every register of that netlist. In run ``clean-17`` the
scan shift check shifted 2,263 cycles at 25 MHz through the final netlist,
and every bit came out as it was shifted in, after as many cycles as its
chain has flops. A lockup latch adds no shift cycle.

1. Set ``test_mode`` to 1 for the whole test. The test clock muxes then put
   ``clk`` on every register, the reset synchronisers are bypassed so that
   ``rst_n`` acts directly, and the ``spi_cs_n`` reset is bypassed.
2. Hold ``rst_n`` high, keep ``adc_clk`` and ``spi_sck`` low, and hold
   ``adc_data``, ``adc_ovr``, ``spi_mosi``, ``spi_cs_n`` and ``pps`` steady
   for the whole pattern. Where the program changes one of them, or
   ``rst_n``, it changes it 10 ns to 18 ns after a rising edge of ``clk``.
3. Shift with ``scan_en`` at 1. Every clock gate is open while ``scan_en`` is
   1, because it is their test enable.
4. Capture with ``scan_en`` at 0 for one ``clk`` cycle. The clock gates then
   follow their functional enables.
5. Strobe the functional outputs as ``scan_out``, in the 8 ns before a
   rising edge of ``clk``.

.. list-table:: Timing at 25 MHz
   :header-rows: 1

   * - Pins
     - Timing
   * - ``clk``
     - period at least 40 ns, in shift and in capture
   * - ``scan_in[3:0]``, ``scan_en``
     - change 0 to 8 ns after a rising edge of ``clk``
   * - ``scan_out[3:0]``
     - valid from 8 ns before the next rising edge until that edge, so
       strobe it in those 8 ns
   * - ``adc_data[13:0]``, ``adc_ovr``, ``spi_mosi``, ``spi_cs_n``,
       ``pps``, ``rst_n``
     - change 10 to 18 ns after a rising edge of ``clk``
   * - ``spi_miso``, ``irq``, ``fe_band[1:0]``, ``fe_atten[1:0]``,
       ``bist_done``, ``bist_fail``
     - valid from 8 ns before the next rising edge until that edge, as
       ``scan_out``

Each ``scan_out`` pad is driven by an AND gate of its chain's last element
and ``test_mode``, so the pins read 0 whenever ``test_mode`` is 0 and follow
their chains, in shift and in capture, whenever it is 1. The gate is placed
beside the pad's core pin.

The ``shift`` constraints time the shift and the capture paths together at
25 MHz with every register on ``clk``, and every pin against the windows
above. In run ``clean-17`` the worst setup slack in this mode was
14.297 ns at the slow corner, and hold met at every corner, the worst by
0.064 ns at the fast corner. The scan shift check tests shifting only,
and no capture pattern has been simulated.

A lockup latch (``sg13g2_dllrq_1``, named ``scan_lockup_<chain>_<n>``) is
placed wherever a chain passes from one test clock branch to another. A
branch begins at a test clock mux, a pad or any other driver that is not a
buffer, an inverter or a clock gate, and an odd number of inverters makes a
branch of its own. The latch follows the last flop of the first branch and
is open while that flop's clock is low, so skew between the branches cannot
cause a hold race in shift. Each smaller branch opens a chain and the main
``clk`` branch fills the rest, so every boundary joins a smaller branch to
the main one. No chain ends on a synchroniser's first stage, because
``scan_out`` would then be a crossing.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database
(``6_final.odb``) into ``build/views``, and ``make signoff`` builds them after
the sign-off run and the project checks. None of them is committed. Each
timing model is written in an OpenROAD session that reads the libraries of
its corner alone, so that it carries that corner's delays and nothing else.
The models are written in the functional mode. Their macro arcs are
estimates from the macros' Liberty views. The kit has no fast macro view at
-40 C, so ``caracara_fast.lib`` takes the macros from their -55 C view.

.. list-table::
   :header-rows: 1

   * - File
     - Corner or mode
     - Built from
     - Read back with
   * - ``caracara.gds``
     - all
     - ``6_final.gds`` of the flow, with seal ring and fill
     - KLayout (top cell, size, layers)
   * - ``caracara.lef``
     - all
     - final database, ``write_abstract_lef``
     - OpenROAD (macro, size, pins)
   * - ``caracara.v``
     - all
     - final database, ``write_verilog``
     - OpenSTA, linked against the kit's libraries of each corner
   * - ``caracara_power.v``
     - all
     - final database, ``write_verilog -include_pwr_gnd``
     - supply connections counted
   * - ``caracara_slow.lib``
     - slow (1.08 V)
     - final database, slow libraries, ``caracara_slow.spef``, ``func.sdc``
     - OpenSTA with the slow libraries and the final netlist
   * - ``caracara_typ.lib``
     - typical (1.2 V)
     - final database, typical libraries, ``caracara_typ.spef``, ``func.sdc``
     - OpenSTA with the typical libraries and the final netlist
   * - ``caracara_fast.lib``
     - fast (1.32 V)
     - final database, fast libraries, ``caracara_fast.spef``, ``func.sdc``
     - OpenSTA with the fast libraries and the final netlist
   * - ``caracara_slow.spef``
     - slow
     - the flow's extraction (``6_final_slow.spef``)
     - OpenSTA, annotation report
   * - ``caracara_typ.spef``
     - typical
     - the flow's extraction (``6_final.spef``)
     - OpenSTA, annotation report
   * - ``caracara_fast.spef``
     - fast
     - the flow's extraction (``6_final_fast.spef``)
     - OpenSTA, annotation report
   * - ``func.sdc``
     - func
     - ``constraints/func.sdc`` on the final database, ``write_sdc``
     - OpenSTA at every corner (slack, ``check_setup``)
   * - ``shift.sdc``
     - shift
     - ``constraints/shift.sdc`` on the final database, ``write_sdc``
     - OpenSTA at every corner (slack, ``check_setup``)
   * - ``bist.sdc``
     - bist
     - ``constraints/bist.sdc`` on the final database, ``write_sdc``
     - OpenSTA at every corner (slack, ``check_setup``)

The extraction uses the kit's nominal rules. The slow and fast SPEF differ
from the typical one only in the header, which gives the capacitance unit as
1.12 PF and 0.88 PF, so you must use a reader that honours a scaled unit.
The written SDC propagates the clocks and holds ``scan_en`` low in the func
mode. The source files in ``constraints/`` do so only inside the flow, and
each exception there has its reason in the comment above it.

Every view is read back at the end of ``make views``, one OpenSTA session for
each corner and mode, and the target fails when a view is missing or cannot
be read. The read-back lines are kept in ``build/views/views.tsv``.
