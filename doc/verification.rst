Caracara-CSR verification
=========================

The top-level testbench ``caracara_tb`` (``tb/caracara_tb.sv``) drives the
chip ``caracara`` only at its pads, as a board would, and checks what it reads
back over SPI and at the output pins. It was written from *Caracara-CSR
specification* and *Caracara-CSR interface*, and its datapath results come
from the reference model through the case files described in *Verification
cases*. It has no parameter overrides, no references into
the design, no DPI and no file output. Each run ends with ``BENCH PASS`` or
``BENCH FAIL`` and the number of failed checks.

Stimulus
--------

.. list-table::
   :header-rows: 1

   * - Pad
     - Drive
   * - ``clk``
     - the ``+period_ns`` plusarg, 8.474 ns by default
   * - ``adc_clk``
     - exactly two ``clk`` periods, rising 3.1 ns after a rising edge of
       ``clk`` (``+adc_phase_ns`` moves it)
   * - ``adc_data``, ``adc_ovr``
     - changed 4.5 ns after each rising edge of ``adc_clk``
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - mode-0 master at 20 MHz. ``spi_mosi`` changes 5 ns after the falling
       edge, ``spi_miso`` is sampled at the rising edge, and ``spi_cs_n`` rises
       10 ns after the last falling edge and stays high for 50 ns
   * - ``pps``
     - one rising edge before the samples of a case, high for 40 cycles
   * - ``rst_n``
     - low for 500 ns at the start, then as a run requires
   * - ``scan_en``, ``test_mode``, ``scan_in``
     - 0

Every SPI frame uses the shortest ``spi_cs_n`` timing that the interface
allows, so back-to-back single-word writes are tested in every run. A frame
never starts within 2 us of ``rst_n`` rising unless a run means it to fall
inside a reset. During the dummy byte and the data of a read the master sends
ones. The testbench checks that ``spi_miso`` is low outside read data and
while ``spi_cs_n`` is high.

``adc_clk`` is held low for 40 ``clk`` cycles around the PPS edge of a case
and after the last sample. The first sample after the edge is therefore sample
0 whatever the latency of the PPS synchroniser and the ADC FIFO, and
``SAMPLE_COUNT`` stops at the number of samples driven. The gate always removes
whole ``adc_clk`` periods, so the phase to ``clk`` never moves.

A case run writes the case's registers, gives the PPS edge, drives the N
samples of the synthetic sweep, waits 30,000 cycles and reads the expected
addresses. The model places the last pass of every case within about 11,000
cycles of its last sample. ``STATUS.DATAPATH_BUSY`` cannot serve as the end,
because it stays set while a lane is enabled. Runs of consecutive addresses
are read as bursts.

Reading a whole case takes longer than its input at 20 MHz, so two runs whose
case is read in full by another run make a partial readout. It takes every
register and track entry, every eighth accumulator and history word, and every
history word that holds a value of 128 or more (a possible peak).

Checks in every run
-------------------

``output_hold_check`` watches ``irq``, ``fe_band`` and ``fe_atten`` and raises
``$error`` when one of them holds a value for less than three ``clk`` cycles.
This is the proof behind their three-cycle timing paths. A chip reset counts
as a long hold of the reset value. A watchdog ends a run that stops making
progress with ``BENCH FAIL``.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
     - Covers
   * - ``+test=workload``
     - The ``workload`` case (four lanes a quarter frame apart at
       ``DECIM_LOG2`` = 5) against the model, with a partial readout (the
       ``host`` run reads it all). Prints ``cycles_per_sample``
       (cycles of ADC input over ``SAMPLE_COUNT``) and ``dropped_samples``
       (samples driven minus ``SAMPLE_COUNT``) and fails on a dropped sample.
       Its activity is the power workload
     - requirement 1 (throughput, no drops)
   * - ``+test=sweep``
     - The two-mode ``sweep`` case against the model: strips, track table,
       band edges, ``MUF``. Prints ``fft_cycles`` from ``FFT_CYCLES``
     - exit criterion 3, requirement 1 (FFT under 2,600 cycles), R5
   * - ``+test=bist``
     - A start refused while a lane is enabled (``STATUS.BIST_REFUSED``,
       W1C), a full run with ``bist_done``, ``bist_fail``, ``BIST_STATUS``,
       ``STATUS.BIST_BUSY``, the ``BIST_DONE`` interrupt and ``irq``. Window
       reads during the run give 0xBAD0BAD0 and set ``STATUS.HOST_ERROR``, and
       a lane enable is refused. The track table reads zero afterwards, and
       the ``sweep`` case then gives the model's results (from reset) in a
       partial readout. A refused start leaves the whole register map as it
       was. Prints
       ``bist_cycles``, from the end of the start frame to ``bist_done``
     - requirement 3, exit criterion 2, R7
   * - ``+test=spi``
     - Reset values of every register, reads of unmapped addresses and of the
       lane-block gaps, five rounds of back-to-back single-word writes to every
       writable register followed by a read of the whole map (so that no other
       register changes), clamping of ``DECIM_LOG2`` and
       ``FRAMES_PER_STRIP``, writes to read-only registers and memory windows,
       burst writes and reads, address wrap at 0xFFFF, a write word cut short,
       frames with other commands, W1C of ``STATUS``, a datapath reset that
       keeps the configuration, ``SAMPLE_COUNT`` and ``OVERRANGE_COUNT`` after
       a PPS edge, ``FE_CONTROL`` applied at once with no link running, and a
       write frame shifted on ``clk`` with ``test_mode`` at 1 (the test clock
       mux), read back in normal operation
     - R2, R4
   * - ``+test=host``
     - The ``workload`` case with window reads of accumulators, strip history
       and track entries scheduled into the copy, FFT, detector and tracker
       passes of every frame, and again between passes. The results must equal
       the model's, reads between passes must agree, and a read during a pass
       must give the value before or after that pass
     - R3
   * - ``+test=resets``
     - From a random state (``+seed``): a 200 ns chip reset during traffic and
       a burst read, with the outputs and ``spi_miso`` low during it and the
       reset values at the first frame 2 us later. Frames inside a chip reset
       are ignored. A datapath reset during traffic clears the datapath
       registers, keeps the configuration and lets SPI work, and the next
       frame after it works. ``spi_cs_n`` cuts a write and a read at every bit
       during traffic. A chip reset in each of the ten cycles after the last
       edge of a write leaves no late write. Each reset at its minimum length
       in eight phases of the ADC crossing leaves an exact sample count. All
       three resets together. After each reset a quiet sweep must leave zero
       strips, accumulators and track entries
     - the resets of *Caracara-CSR specification*, section Resets; R2
   * - ``+test=overrun``
     - The ``overrun`` case (aligned lanes at ``DECIM_LOG2`` = 5) against the
       model, ``LOST_FRAMES``, ``LANE_STATUS.OVERRUN``, the ``OVERRUN``
       interrupts and ``irq``, and their W1C clears
     - R6
   * - ``+test=fe``
     - Two links 2.5 frames apart at ``DECIM_LOG2`` = 4 with four frames a
       strip. A change staged while both links are inside a strip, rewritten
       while pending, reaches the pins only after the second link closes its
       strip. ``FE_PENDING``, ``FE_APPLIED``, ``PAUSED_FRAMES`` (two frames of
       link 0) and ``STRIP_COUNT``. A change with one link idle waits for the
       other link's last close, and one with no link running applies at once.
       A sweep of 4,097 frames is still active at frame 1 after its first
       frame and stops when its enable is cleared
     - *Caracara-CSR specification*, section Front-end changes between strips

The ``full`` case (``DECIM_LOG2`` = 12) is too long for the testbench and is
run by its own script.

Running
-------

The sign-off command builds the testbench with Verilator and runs every entry
of ``bench.plusargs`` in ``design.json``. To run one of them yourself, build as
it does and pass the run's plusargs, for example ``+test=fe +period_ns=8.474``.
``+cases=FOLDER`` reads the case files from another folder.
