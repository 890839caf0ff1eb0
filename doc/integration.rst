Caracara-CSR integration notes
==============================

Caracara-CSR is delivered as one flat die with its pad ring, seal ring and
fill. These notes give what you need to place it on a board and test it. The
pins and their package numbers are in *Caracara-CSR pad list*, and the
registers in *Caracara-CSR interface*.

Hand-off views
--------------

``make views`` writes the hand-off views from the final database into
``build/views``: the GDS with seal ring and fill, the abstract LEF, the
synthesised and final netlists, the extracted SPEF of each corner, Liberty
timing views of the slow, typical and fast corners, and the SDC of each mode.
The constraints are in ``constraints/``: ``func.sdc``, ``shift.sdc`` and
``bist.sdc``. Each exception there has its reason in the comment above it.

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

Memory test protocol
--------------------

1. Clear every ``LANE_CONTROL.ENABLE`` and wait until ``STATUS.DATAPATH_BUSY``
   reads 0.
2. Write 1 to ``BIST_CONTROL.START``. If ``STATUS.BIST_REFUSED`` is then set,
   the datapath was not idle and nothing has started.
3. Wait for ``bist_done`` to rise, or poll ``BIST_STATUS.DONE``. The march
   takes about 10,250 ``clk`` cycles (87 us at 118 MHz).
4. Read ``bist_fail`` or ``BIST_STATUS``. ``FAIL`` is the OR of the nine
   per-macro bits, which name the failing macro.
5. Wait until ``STATUS.TRACK_CLEAR_BUSY`` reads 0 before enabling a lane.

During the test, memory-window reads return 0xBAD0BAD0 and set
``STATUS.HOST_ERROR``, and lane enables are refused. ``bist_done`` and
``bist_fail`` hold their values until the next start or a chip reset.

Scan protocol
-------------

The design has four scan chains of 1,880 or 1,881 flops each, from
``scan_in[3:0]`` to ``scan_out[3:0]``. Every register of the three clock
domains is on a chain.

1. Set ``test_mode`` to 1 for the whole test. The test clock muxes then put
   ``clk`` on every register, the reset synchronisers are bypassed so that
   ``rst_n`` acts directly, and the ``spi_cs_n`` reset is bypassed.
2. Hold ``rst_n`` high, and keep ``adc_clk`` and ``spi_sck`` quiet.
3. Shift with ``scan_en`` = 1 at up to 25 MHz on ``clk``. Drive ``scan_in``
   within 8 ns after the rising edge of ``clk`` and strobe ``scan_out`` before
   the next rising edge, 8 ns or more after it.
4. Capture with ``scan_en`` = 0 for one ``clk`` cycle at up to 25 MHz.

Lockup latches join the segments of different clock domains, and no chain
ends on a synchroniser's first stage. The ``shift`` constraints time both the
shift and the capture paths at 25 MHz.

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
       ``clk`` edge that changes them; sample them three cycles later
   * - ``pps``, ``rst_n``
     - asynchronous; ``pps`` high for at least 30 ns
   * - ``bist_done``, ``bist_fail``
     - static after a test
