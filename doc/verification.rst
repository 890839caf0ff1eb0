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
     - 0, except ``test_mode`` for one write frame of the spi run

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

Reading a whole case takes longer than its input at 20 MHz. The workload and
bist runs read their cases in part because the host and sweep runs read them
in full, and the strong run reads its case in part to stay short. A partial
readout takes every register and track entry, every eighth accumulator and
history word, and every history word that holds a value of 128 or more (a
possible peak).

Checks in every run
-------------------

``output_hold_check`` watches ``irq``, ``fe_band`` and ``fe_atten`` and raises
``$error`` when one of them holds a value for less than three ``clk`` cycles.
This is the proof behind their three-cycle timing paths. A chip reset counts
as a long hold of the reset value. ``bist_output_check`` watches
``bist_done`` and ``bist_fail`` and raises ``$error`` when either pin moves
other than where a march starts or ends, by the rules in *Caracara-CSR timing
constraints*, section Check of the BIST pins. It backs the exceptions F13 and
F14 there. The testbench also raises ``$error`` at any rising edge of
``clk`` at which ``test_mode`` is 0 and a ``scan_out`` bit is not, which
holds the layout to *Caracara-CSR interface*, section Ports. Verilator stops a run at its first ``$error``, so
the run ends without ``BENCH PASS``. A watchdog ends a run that stops making progress with
``BENCH FAIL``.

The SRAM macros are simulated by the models in ``tb/sram_models.sv``, named in
their ``[[macro]]`` entries together with the kit's behavioural cores
(``SRAM_1P_behavioral_bm_bist`` and ``SRAM_2P_behavioral_bm_bist``), which
they wrap without changing a read or a write. Each model raises ``$error``
when a functional or BIST memory enable is high at the clock edge before or
after a change of its BIST enable, because the macro datasheet allows no
access in those cycles. With ``+sram_fault`` every model reads bit 21 of row
37 as 1. The two-port models put the fault on the read data of port B, which
only the march's second background reads. With ``+sram_pattern_fault`` every
model reads bit 1 of row 36 as 0 while bits 0 to 2 of the stored word are all
1, a fault that a word of equal bits shows and the checkerboard never does.
The two-port models put it on the read data of port A, which only the solid
background reads. Without the plusarg the models
behave exactly as the kit's, so the other runs and the gate-level simulation
see the kit's memories.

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
     - The two-mode ``sweep`` case against the model, for the strips, track
       table, band edges and ``MUF``. Prints ``fft_cycles`` from
       ``FFT_CYCLES``
     - exit criterion 3, requirement 1 (FFT under 2,600 cycles), R5
   * - ``+test=sweeps``
     - Two sweeps of lane 0 at ``DECIM_LOG2`` = 4, one frame each, one PPS
       apart: the first on a 3,000 LSB tone that runs on past its end, the
       second on a zero input. After each, ``LANE_STATUS``, the ``STRIP``
       interrupt and ``STRIP_COUNT``, and after the second every one of the
       lane's 512 accumulator words, which must read 0
     - *Caracara-CSR specification*, section Dechirp lane (state zero at
       every sweep start)
   * - ``+test=bist``
     - A 200 ns chip reset in the march, after which every macro check
       holds and ``BIST_STATUS`` reads 0. A start refused while a lane is
       enabled (``STATUS.BIST_REFUSED``, W1C), a full run with ``bist_done``,
       ``bist_fail``, ``BIST_STATUS``, ``STATUS.BIST_BUSY``, the
       ``BIST_DONE`` interrupt and ``irq``. Window
       reads during the run give 0xBAD0BAD0 and set ``STATUS.HOST_ERROR``,
       while reads of 0x3040, 0x3041 and 0x307F give 0 and leave it clear, and
       a lane enable is refused. A datapath reset in the run is released
       48 cycles before its end, and its table clear must wait for the test.
       The track table reads zero afterwards, and
       the ``sweep`` case then gives the model's results (from reset) in a
       partial readout. A refused start leaves the whole register map as it
       was. After each run the accumulator and history windows hold the
       march's last pattern, 0x5555_5555 at even and 0xAAAA_AAAA at odd macro
       addresses. A second run over the sweep's results, with a track read
       timed into the clear pass that follows it, leaves a zero track table,
       and the read gives zero or the pattern. In a third run, one-word
       reads of 0x0FFF, 0x1FFF and 0x2FFF, each from a cleared
       ``HOST_ERROR``, give 0 and leave it clear, although the frame fetches
       a window word after them, while a window word, two words from 0x0FFF
       and the last track word set it. Prints
       ``bist_cycles``, from the end of the start frame to ``bist_done``
     - requirement 3, exit criterion 2, R7
   * - ``+test=bist_fault +sram_fault``
     - A full run with a stuck read bit in every macro, started right after a
       strip history read. ``BIST_STATUS`` must show ``DONE``, ``FAIL`` and
       the fail bit of each of the nine macros, and ``bist_fail`` and ``irq``
       must be high. A chip reset then clears ``bist_done``, ``bist_fail``
       and ``BIST_STATUS``
     - requirement 3, *Caracara-CSR specification*, section Memory test
   * - ``+test=bist_pattern +sram_pattern_fault``
     - The same run and checks with the pattern fault in every macro, so
       that each macro's fail bit shows that its solid background wrote a
       word of equal bits at row 36
     - requirement 3, *Caracara-CSR specification*, section Memory test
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
       and track entries during the passes of every frame, and again between
       passes. The accumulator words are fetched during the FFT pass (only
       the burst's read-ahead of a word that is never shifted out reaches the
       detector pass), the history words during the detector pass in most
       frames, and the track entries after it.
       The reads move by part of a slot period from frame to frame, so that
       the slots meet the passes at different steps. The results must equal
       the model's, reads between passes must agree, and a read during a pass
       must give the value before or after that pass. Then link 3 runs four
       frames of its own (two strips of two frames) while the host reads the
       first 16 accumulator words of lane 2, in the same macro
       ``u_accum1``, in bursts one after the other until link 3's last pass
       is over: every word must give the case's value, which shows an access
       that the detector makes in a host slot
     - R3
   * - ``+test=resets``
     - From a random state (``+seed``), a 200 ns chip reset during traffic and
       a burst read, with the outputs and ``spi_miso`` low during it and the
       reset values at the first frame 2 us later. Frames inside a chip reset
       are ignored. A datapath reset during traffic clears the datapath
       registers, keeps the configuration and lets SPI work, and the next frame
       after it works. ``spi_cs_n`` cuts a write and a read at every bit during
       traffic. A chip reset in each of the ten cycles after the last edge of a
       write leaves no late write. Each reset at its minimum length in eight
       phases of the ADC crossing leaves an exact sample count. All three
       resets are also given together. After each reset a quiet sweep must
       leave zero strips, accumulators and track entries
     - the resets of *Caracara-CSR specification*, section Resets, and R2
   * - ``+test=overrun``
     - The ``overrun`` case (aligned lanes at ``DECIM_LOG2`` = 5) against the
       model, ``LOST_FRAMES``, ``LANE_STATUS.OVERRUN``, the ``OVERRUN``
       interrupts and ``irq``, and their W1C clears
     - R6
   * - ``+test=fe``
     - Two links 2.5 frames apart at ``DECIM_LOG2`` = 4 with four frames a
       strip, on an input that is a DC level at attenuator 0 and zero at any
       other setting. A change staged while both links are inside a strip,
       rewritten while pending, reaches the pins only after the second link
       closes its strip. The run checks ``FE_PENDING``, ``FE_APPLIED``,
       ``PAUSED_FRAMES`` (three frames of link 0, the last begun before the pins
       moved) and ``STRIP_COUNT``. Link 0's resumed strip must start at a frame
       whose first CIC input sample follows the change, and its history must
       be zero in bins 384 to 511, around the DC beat. A change with one link idle
       waits for the other link's last close, and one with no link running
       applies at once. A sweep of 4,097 frames is still active at frame 1
       after its first frame and stops when its enable is cleared. A start
       condition that meets a running sweep sets ``START_MISSED``, keeps
       ``NEXT_START`` and lets the sweep end, and a W1C of ``OVERRUN`` leaves
       ``START_MISSED`` set. Three more changes follow, each from a chip
       reset at ``DECIM_LOG2`` = 4 with lanes that lose frames behind a lower
       lane. In the first, a frame of link 1 is complete and queued when the
       pins move; in the second, a frame of link 2 completes in the cycles of
       the move. Both must be paused, and in the first, link 0's resumed strip
       must be zero around the DC beat. In the third, link 3's frame 8 begins about 85 us after
       the move, behind its lost frame 7, and must start the resumed strip
       with its tone. Each case checks first that the situation was reached
       (strip counts before the write, the move's cycle against the frame
       ends, ``LOST_FRAMES``), then ``STRIP_COUNT`` and ``PAUSED_FRAMES``
     - *Caracara-CSR specification*, sections Front-end changes between
       strips and Dechirp lane
   * - ``+test=strong``
     - The ``strong`` case (two tones near full scale, one frame a strip)
       against the model, with a partial readout. Then a full-scale DC input
       (0x1FFF with ``adc_ovr``) on lane 0 at ``DECIM_LOG2`` = 4 and
       ``FREQ_START`` = 0 for a strip of 17 frames. The accumulator of bin 0
       saturates at 0xFFFF_FFFF, its level is 255, and ``OVERRANGE_COUNT``
       saturates at 0xFFFF
     - *Caracara-CSR specification*, sections ADC capture and Detector

The ``full`` case (``DECIM_LOG2`` = 12) is too long for the testbench and is
run by its own script.

Results
-------

.. list-table:: Run clean-17
   :header-rows: 1

   * - Check
     - Result
     - Limit
   * - bench on the RTL
     - 12 of 12 runs pass
     - every run
   * - gate-level simulation, synthesised and final netlists
     - 24 of 24 items pass (each run on each netlist from three random
       starts and from all ones)
     - every run
   * - line coverage
     - 99.6% (2,102 of 2,110)
     - 90%
   * - branch coverage
     - 98.4% (1,027 of 1,044)
     - 90%
   * - mutants, general draw
     - 26 of 30 (86.7%)
     - 85%
   * - mutants, control logic
     - 16 of 20 (80%)
     - 70%

Each bench check of the RTL repairs was seen to fail on the RTL before its
repair and to pass after it: the ``sweeps`` run (384 of 512 accumulator bins
nonzero after a zero-input sweep), the front-end checks of the ``fe`` run
(34 errors, the resumed frame's samples reaching 8,245 cycles back before
the change), and the ``bist`` run's chip reset in a march, datapath reset
near its end and unmapped track-window reads (the macro check on every
wrapper and ``u_tracks``, and 0xBAD0BAD0 from 0x3040, 0x3041 and 0x307F).
The checks of the last three repairs were seen to fail on commit 45163b0:
the ``fe`` run's queued, completed and lost frame cases (6 errors, among
them ``STRIP_COUNT`` 2 and ``PAUSED_FRAMES`` 0 for link 1, where 1 and 1
are expected) and the ``bist`` run's one-word reads next to the windows
(3 errors, ``STATUS`` 0x0A where 0x08 is expected).

The ``host`` run's reads of lane 2's accumulators while link 3 runs frames
(run ``bench-03``) were seen to fail on an RTL whose detector raises its
accumulator read enable also while a pass is stalled, so that its access
meets the host slot: 6 mismatches in three of link 3's four passes, among
them 0x1404 read as 0x000023cf where 0x00000007 is expected. The results
table above is that of run ``clean-17``, before the check was added; in
run ``bench-03`` the bench, coverage and mutant figures were the same.

Known weaknesses
----------------

These were found by probes outside the bench, or by reading the bench,
and are not mended or not tested:

* A tone in the first sweep after a chip reset gave 0x34 in accumulator
  bin 0 of lane 0, where a later sweep with the same tone and the reference
  model both give 0x2A5, and bins 1 to 10 agree. The cause has not been
  found. No bench run compares a lane's first frame after a chip reset with
  the model, and the ``sweeps`` run checks only that a zero-input sweep after
  a completed one reads 0 in every bin.
* The ``fe`` run changes the front end in the middle of a frame. A change
  within a few samples of a frame boundary, where only the CIC's reach into
  earlier samples would mix two settings, and a change just before a sweep
  starts are not simulated.
* After a table clear that waited for a memory test, the tracker writes
  zeros to row 0 once more in the cycle of the clear request at the end of
  the test, two cycles after the BIST enable has fallen. The macro check
  allows it, and the row is cleared again by the pass.
* Accumulator reads during a detector pass are checked on ``u_accum1``
  alone (lane 2's words while link 3 runs). No run checks a read of
  ``u_accum0`` during a pass of link 0 or 1, since the ``host`` run's
  scheduled accumulator words are fetched during the FFT pass. Whether the
  track reads, scheduled after each detector pass, meet the tracker's
  passes was not measured.

Coverage
--------

The sign-off coverage check takes the bench runs together. The branches
that no run reaches are listed below. Two of them can
be reached, but only by runs that are far too long for the testbench.

.. list-table::
   :header-rows: 1

   * - Module
     - Branch
     - Reason
   * - ``dechirp_lane``
     - ``default`` of the register read
     - the register file addresses a lane only at offsets 0 to 8
   * - ``detector``
     - ``PAUSED_FRAMES`` at 255
     - needs 256 paused frames, over 4 million cycles at ``DECIM_LOG2`` = 4
   * - ``detector``
     - ``close_ready`` low in ``WAIT_READY`` and ``CLOSE``
     - the tracker ends a strip within about 700 cycles, while the
       detector's next pass comes a copy and a transform (about 2,900
       cycles) later, and BIST, whose end also clears the table, starts only
       with the datapath idle
   * - ``fft_butterfly``
     - saturation
     - the mixer bounds the magnitude of I + jQ by 16,384 and every pass
       halves, so each halved sum fits in 16 bits
   * - ``fft_loader``, ``reg_file``, ``twiddle_table``
     - ``default`` items
     - unused state codes and table indices
   * - ``reg_file``
     - ``IDLE`` with no request
     - the host clock gate is closed in ``IDLE`` while no request is open,
       outside scan shifting
   * - ``reg_file``
     - ``SLOT_WAIT`` with the slot gap running
     - SPI requests for memory words come at least 32 bit times (about 190
       cycles) apart, and the gap is 16 cycles
   * - ``sample_writer``
     - an abort that keeps a pending sample 511 (two branches)
     - ``ENABLE`` would have to be cleared in the one to three cycles in
       which sample 511 waits for the writer
   * - ``sample_writer``
     - an overrun that keeps pending samples of the previous frame (two
       branches)
     - the loader reads one address a cycle, so samples 510 and 511 of a
       frame never wait two sample periods
   * - ``tracker``
     - ``HITS`` at 511
     - needs 511 strips of one mode, over 8 million cycles

Mutants
-------

The sign-off mutant check draws 30 mutants in general and 20 in control logic,
with the results given under Results. The strong run catches the squarer mutant
that the other cases never reach. The ``bist_fault`` run catches the BIST
wrapper mutants that only a faulty macro shows, and the models' idle check
catches a memory enable left high at a BIST enable change, from port A of
``u_fft1`` or from the host history read after its slot. The
``bist_pattern`` run catches the mutant that forces the checkerboard onto the
even words of ``u_fft1`` in the solid background, because that macro's fail
bit then stays low. Every remaining
survivor changes nothing at the pins, shows only with an input outside the
specification or a fault that the specified march cannot find, or changes a
detail that the specification leaves open. The list below is the draw of run
clean-17.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutant
     - Why no run catches it
   * - general
     - ``adc_capture``, ``word_valid`` stuck at 1
     - one more sample is written at the first ``adc_clk`` edge after the
       ADC reset is released, and the specification does not fix which
       sample is the first after a reset
   * - general
     - ``fft_engine``, ``pass_bit`` without reset
     - every transform start loads it before it is used
   * - general
     - ``sync_2ff``, the first stage of a write pointer synchroniser without
       reset
     - ``clk`` runs through every reset, so the stage takes the cleared
       pointer long before the second stage leaves reset
   * - general
     - ``dechirp_lane`` of lane 2, bit 9 of ``in_data_q`` inverted
     - equivalent, because the register feeds the inverted bit back while it
       holds and the mixer takes it exactly one hold later, so the two
       inversions cancel. The host run reads every result of lane 2 with the
       mutant in place and finds no difference
   * - control
     - ``adc_fifo``, a write into a full FIFO not blocked
     - the FIFO fills only if ``adc_clk`` runs faster than half of ``clk``
   * - control
     - ``dechirp_lane`` of lane 0, ``host_we`` without reset
     - ``clk`` runs through every chip reset, so the register takes the
       cleared write enable at the first edge, while the registers that it
       writes are still held in reset
   * - control
     - ``fft_loader``, ``load_addr`` without reset
     - the writer uses it only during a copy, which loads it first
   * - control
     - ``reg_file``, ``bad_words`` not cleared by a write
     - equivalent, because only a request that follows a sent word reads
       the older flag, and the first request of every read frame clears it

Failure test of the scan_out check
----------------------------------

The ``scan_out`` check was seen to fail at gate level on a final netlist
whose ``scan_out`` pins follow their chains' last registers with no gate
(run ``scan-out-01``, release 1.1's layout). Eight of the 11 runs failed on
that netlist from all four starts, each at the check, and all 11 passed on
the synthesised netlist, where ``scan_out`` is tied low::

    [71118000] %Error: scan_out_check.sv:16: Assertion failed in caracara_tb.u_scan_out: caracara_tb.u_scan_out: scan_out is 0100 while test_mode is 0

The check then stood in a module of its own, and it now stands in the
testbench's top with the same condition.

Failure test of the BIST output check
-------------------------------------

``bist_output_check`` was seen to fail on a copy of the testbench that forces
one glitch onto a pin with ``force`` and ``release``. The glitch comes 1,000
cycles after the first rise of ``bist_done`` in the ``bist`` run, and 100
cycles after it in the ``bist_fault`` run, so that it falls before that run's
chip reset. The copy was built as the sign-off command builds the bench, by
the command in ``build/signoff/bench/bench/build.log.cmd``. On the check with
the half-cycle pairing window, every glitched run stopped at the error given
in the table with exit code 1, and the copy without a glitch passed.

.. list-table::
   :header-rows: 1

   * - Run
     - Glitch
     - First error
   * - ``bist``
     - ``bist_fail`` inverted for one cycle
     - ``bist_fail changed to 1 without bist_done``
   * - ``bist``
     - ``bist_done`` low for one cycle
     - ``bist_done changed to 1 after 8.474 ns, less than two clk cycles``
   * - ``bist``
     - ``bist_done`` low for three cycles
     - ``bist_done rose 25.422 ns after the march start, less than one march
       of 10,240 clk cycles``
   * - ``bist_fault``
     - ``bist_fail`` inverted for one cycle
     - ``bist_fail changed to 1 without bist_done``
   * - ``bist_fault``
     - ``bist_done`` low for three cycles
     - ``bist_done rose 25.422 ns after the march start, less than one march
       of 10,240 clk cycles``

The ``bist`` run with the ``bist_fail`` glitch printed::

    [429250000] %Error: bist_output_check.sv:77: Assertion failed in caracara_tb.u_bist_pins: caracara_tb.u_bist_pins: bist_fail changed to 1 without bist_done

The copy is not committed. A Verilator error limit above one lets a run go on
after the error and end with ``BENCH PASS``, so the bench must keep the
default limit, which it does.

Running
-------

The sign-off command builds the testbench with Verilator and runs every entry
of ``bench.plusargs`` in ``design.json``. To run one of them yourself, build as
it does and pass the run's plusargs, for example ``+test=fe +period_ns=8.474``.
``+cases=FOLDER`` reads the case files from another folder.
