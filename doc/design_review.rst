Caracara-CSR design review
==========================

The plan was reviewed before design work. Each row below gives the failing
case that a finding showed, its severity, the fix now in the specification,
and the test or run that covers it. Rows S1 to S5 come from a second review of
the plan against the requirements.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 30 20

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With ``adc_clk`` and ``spi_sck`` in asynchronous clock groups, the Gray
       write pointer into its first ``clk`` synchroniser stage has no bound,
       and dropping the groups alone times FIFO data, SPI words, ``pps`` and
       ``rst_n`` between edges about 1 ps apart.
     - serious
     - No clock groups between functional clocks. Each crossing gets
       ``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
       ``set_false_path -hold``. Exclusive groups only behind the test clock
       muxes.
     - ``signoff run --early`` in CI (``constrained``, ``exceptions``), and
       ``crossings`` and ``timing`` in the full run
   * - R2
     - A one-word write flips the request toggle at the last rising edge.
       With the SPI domain reset by ``spi_cs_n``, raising it 25 ns later
       returns the toggle to 0, and the ``clk`` side makes a second request
       that writes 0 to address 0.
     - serious
     - ``spi_cs_n`` resets only the bit counter and shift register. The toggle
       and held words sit on the chip reset, and the earliest ``spi_cs_n``
       rise is specified.
     - bench run ``test=spi`` (back-to-back single-word writes with
       ``spi_cs_n`` raised at the earliest allowed time)
   * - R3
     - A detector pass holds an accumulator macro for 512 cycles, longer than
       a read frame allows, so a host read at the start of a pass shifts out
       stale data.
     - serious
     - A host access gets a slot within 16 cycles, announced one cycle ahead,
       and the detector and tracker stall for it. Reads during BIST return an
       error value.
     - bench run ``test=host``
   * - R4
     - With ``spi_miso`` launched on the rising edge, the first data bit leaves
       on the edge that samples the last address bit, so no time is left to
       fetch the word.
     - moderate
     - A read frame carries one dummy byte (400 ns) before the data. The
       rising-edge launch stays, because a falling-edge launch leaves 3 ns
       against a 4.5 ns output pad.
     - bench SPI reads at 20 MHz and the ``spi_miso`` port budget in
       ``timing``
   * - R5
     - With 16 fraction bits the rounded chirp rate lets the replica drift
       4.3 bins over a 260 s sweep at 100 kHz/s, and up to 57 bins for the
       worst rounding.
     - serious
     - A 64-bit frequency accumulator with 32 fraction bits keeps the drift
       under 0.1 bin (0.025 Hz against a 28.1 Hz bin).
     - the model's drift figure in ``make model``, and bench runs that
       compare the lane outputs with the model bit for bit
   * - R6
     - At ``DECIM_LOG2`` = 4 a lane that waits 3,700 cycles for the FFT needs
       116 samples held against a queue of two, so aligned lanes lose every
       frame.
     - moderate
     - The lossless range is stated (aligned lanes only at 11 or 12), and
       below that the links start at least a quarter frame apart. Short runs
       use ``DECIM_LOG2`` = 5 with staggered links.
     - bench run ``test=overrun`` and the full-rate sweep script with aligned
       lanes at 12
   * - R7
     - March C- leaves its last background in every macro, so the first strip
       after BIST starts from a pattern and half the track entries read as
       valid. Power-up contents do the same.
     - moderate
     - The first frame of a strip writes its power instead of adding it, and
       the tracker clears the table after reset and after BIST.
     - bench run ``test=bist`` (a sweep after BIST equals the model's from
       reset)
   * - R8
     - A row of two 512x64 macros and a 200 um corridor needs 1,768.96 um
       against a 1,764.5 um core, and 720 to 1,010 lane wires would have to
       cross about 570 tracks.
     - serious
     - Rows flush with the west and east core edges, corridor = core width -
       2 x 784.48 um. Lane configuration and the time base stay in L1, and a
       narrow register bus crosses.
     - the CI floorplan check and the global-route overflow at the first
       placement
   * - R9
     - A 2,330 um die leaves 282.5 um a side against 70 + 70 + 180 = 320 um
       of bond pad, seal ring and I/O cell.
     - moderate
     - Die = core + 2 x (70 + 70 + 180 + about 60) um, about 2,525 um.
     - the floorplan stage, and ``placement`` and ``drc`` in the full run
   * - R10
     - The unit table's multipliers and CIC state already exceed the size
       limit of 1.5 times the planned 31,000 cells (46,500 logic cells).
     - moderate
     - None that keeps four lanes. Run synth-01 counted 55,331 logic cells
       without buffers, and area-driven mapping is in use. The miss is listed
       with its figure, and the die grows to 2,640 um square.
     - ``size`` in the full run, and the count of run clean-09 in
       *Caracara-CSR specification*, section Size
   * - R11
     - ``sg13g2_IOPadOut16mA`` states ``max_capacitance`` 2.095 pF at the slow
       corner, so every output pad fails against the 10 pF board load.
     - moderate
     - The outside pins are listed as macro pins, with the reason that the
       pad's tables reach 15 pF.
     - ``timing`` (``electrical``) in the full run
   * - N1
     - The unit table adds up to about 32,000 cells, not 31,000.
     - note
     - ``LANES`` was to be set at the first synthesis to the value nearest
       31,000. In run synth-01 no value came near it, and ``LANES`` stays at
       4 because the requirements call for four links.
     - run synth-01
   * - N2
     - The macro inputs need up to 1.05 ns of hold at the slow corner.
     - note
     - The clock tree clocks the macros slightly early.
     - the hold-buffer check (under 8% of every hold cell, 3.28% in run clean-17)
   * - N3
     - The macro datasheet forbids an access one cycle on each side of a BIST
       enable change.
     - note
     - The controller keeps every macro idle for those cycles.
     - bench run ``test=bist``
   * - S1
     - No mode timed scan capture. With ``test_mode`` = 1 and ``scan_en`` = 0
       all registers run on ``clk`` through separately built trees, so an ADC
       FIFO storage register clocked early can race its read register, while
       all three modes sign off clean.
     - serious
     - The ``shift`` constraints set ``test_mode`` to 1 and leave ``scan_en``
       free, with no hold exception on the crossings, so shift and capture
       are both timed at 25 MHz.
     - ``timing`` in mode ``shift`` at both corners
   * - S2
     - With only a sample counter since PPS, a sweep that starts at second 75
       of every 300 s can never match a 75 s offset, or, with a free-running
       counter, drifts from GPS by about one bin a cycle.
     - serious
     - A host-set ``SECONDS`` counter advanced by each PPS. Each link starts at
       a whole second (``NEXT_START``, advanced by ``REPEAT_SECONDS``) plus a
       sample offset from that second's PPS.
     - bench runs start every sweep from ``SECONDS`` and ``START_OFFSET``
   * - S3
     - With BIST allowed once the lane enables are clear, queued frames are
       still processed while BIST owns the macros, and a false strip can reach
       the history and the track table.
     - serious
     - BIST starts only with every lane disabled and the frame queue, loader,
       FFT, detector and tracker idle, and lane enables are refused until the
       track-table clear after BIST.
     - bench run ``test=bist`` (refusal cases)
   * - S4
     - An attenuator change in the middle of a strip integrates half its
       frames at each gain, while the three-cycle hold assertion still passes.
     - moderate
     - ``FE_CONTROL`` is staged. Each running link pauses at its strip close,
       the change is applied once all have paused, and the links resume at
       their first frame begun after the change.
     - bench run ``test=fe``
   * - S5
     - Soft reset was said to spare the register file, while the lane
       configuration lives in the lanes, so a host could not know whether the
       links restart by themselves.
     - moderate
     - The datapath reset clears only datapath state. Every host-written
       configuration register keeps its value, wherever it is placed.
     - bench run ``test=resets``
