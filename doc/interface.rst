Caracara-CSR interface
======================

You control Caracara-CSR over its SPI slave, which reaches the register map
and the read-only memory windows. The chip signals back to you on ``irq``, the
front-end pins and the BIST pins. The function behind the registers is in
*Caracara-CSR specification*.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Side
     - Function
   * - ``clk``
     - in
     - south
     - core clock, 118 MHz
   * - ``rst_n``
     - in
     - south
     - chip reset, low active, asynchronous, at least 200 ns
   * - ``pps``
     - in
     - south
     - GPS 1 PPS, rising edge, asynchronous, high for at least 30 ns
   * - ``adc_clk``
     - in
     - west
     - ADC forwarded clock, 59 MHz
   * - ``adc_data[13:0]``
     - in
     - west (13:7), north (6:0)
     - ADC sample, two's complement, 2.0 to 7.0 ns after ``adc_clk`` rises
   * - ``adc_ovr``
     - in
     - north
     - ADC overrange, timed as ``adc_data``
   * - ``spi_sck``
     - in
     - south
     - SPI clock, mode 0, up to 20 MHz
   * - ``spi_cs_n``
     - in
     - south
     - SPI chip select, low active
   * - ``spi_mosi``
     - in
     - south
     - SPI data in, changes on the falling edge of ``spi_sck``
   * - ``spi_miso``
     - out
     - south
     - SPI data out, changes after the rising edge of ``spi_sck``
   * - ``irq``
     - out
     - south
     - interrupt, high active, OR of the ``IRQ_STATUS`` bits that ``IRQ_ENABLE`` enables
   * - ``fe_band[1:0]``
     - out
     - south
     - front-end band select
   * - ``fe_atten[1:0]``
     - out
     - south
     - front-end attenuator
   * - ``scan_en``
     - in
     - east
     - scan shift enable, 0 in normal operation
   * - ``test_mode``
     - in
     - east
     - test mode, 0 in normal operation
   * - ``scan_in[3:0]``
     - in
     - east
     - scan chain inputs
   * - ``scan_out[3:0]``
     - out
     - east
     - scan chain outputs, 0 while ``test_mode`` is 0 (see below)
   * - ``bist_done``
     - out
     - east
     - memory test finished
   * - ``bist_fail``
     - out
     - east
     - memory test found a fault, valid while ``bist_done`` is high

Each ``scan_out`` pin is the output of an AND gate whose other input is
``test_mode``. While ``test_mode`` is 0, every ``scan_out`` bit therefore
reads 0 in every cycle, whatever ``scan_en`` and the chain registers hold.
While ``test_mode`` is 1, ``scan_out`` follows the last register of its
chain, in shift and in capture.

Outputs load 10 pF. ``fe_*`` and ``irq`` change only at a divide-by-four
enable, so each value holds for at least four ``clk`` cycles, and they are
valid 12 ns after the ``clk`` edge that changes them, read three cycles later.

SPI frame
---------

The SPI slave works in mode 0. ``spi_sck`` idles low, and both sides sample on
the rising edge. ``spi_mosi`` changes after the falling edge and ``spi_miso``
after the rising edge. Every field goes most significant bit first.

.. list-table::
   :header-rows: 1

   * - Bits of the frame
     - Write frame
     - Read frame
   * - 0 to 7
     - command ``0x02``
     - command ``0x03``
   * - 8 to 23
     - word address
     - word address
   * - 24 to 31
     - data word 0, bits 31:24
     - dummy byte, ignored
   * - after that
     - rest of word 0, then word 1, ...
     - data word 0 from bit 32, then word 1, ...

Each complete 32-bit write word is written at its address, which then
advances by one, wrapping at 0xFFFF. A read frame returns the word at its
address and then the following ones for as long as ``spi_cs_n`` stays low. A
write word cut short by ``spi_cs_n`` is discarded. A frame with another
command has no effect. ``spi_miso`` is low outside the data of a read frame.

Bit i of the frame is sampled by both sides at the i-th rising edge of
``spi_sck``, counted from 0. ``spi_miso`` changes to bit i after rising edge
i - 1, so the first data bit of a read (frame bit 32) appears after the rising
edge that samples the last dummy bit. The dummy byte gives the chip 400 ns at
20 MHz to fetch the word. ``spi_cs_n`` must be high for at least 50 ns between
frames, and it may rise as soon as 10 ns after the falling edge that follows
the last rising edge of a frame. Keep ``spi_sck`` low while ``spi_cs_n`` is
high, and start no frame within 2 us of ``rst_n`` rising.

Register map
------------

Addresses are word addresses. Reserved bits read 0 and ignore writes. Reading
an unmapped address returns 0. W1C bits are cleared by writing 1, and a set in
the same cycle wins over the clear. Every register resets on ``rst_n`` only,
unless the table says that the datapath reset clears it.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``ID``
     - RO
     - 0xCA5A0001
     - chip identifier
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``SOFT_RESET``: 1 holds the datapath in reset
   * - 0x0002
     - ``STATUS``
     - RO, W1C on [2:0]
     - 0
     - [0] ``FIFO_OVERFLOW`` (also cleared by the datapath reset),
       [1] ``HOST_ERROR``, [2] ``BIST_REFUSED``, [3] ``BIST_BUSY``,
       [4] ``TRACK_CLEAR_BUSY`` (also 1 while the datapath reset is held),
       [5] ``FE_PENDING``, [6] ``DATAPATH_BUSY`` (a lane is enabled, a frame
       is queued or in process, or the tracker is busy, its table clear and
       the datapath reset included, sampled one clock cycle before the read)
   * - 0x0003
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [3:0] ``STRIP`` of links 3 to 0, [7:4] ``OVERRUN`` of lanes 3 to 0,
       [8] ``BIST_DONE``
   * - 0x0004
     - ``IRQ_ENABLE``
     - RW
     - 0
     - one enable for each bit of ``IRQ_STATUS``
   * - 0x0005
     - ``DECIM_LOG2``
     - RW
     - 12
     - [3:0] decimation 2^D, written values clamped to 4 to 12
   * - 0x0006
     - ``FRAMES_PER_STRIP``
     - RW
     - 16
     - [7:0] frames per strip, 0 stored as 1
   * - 0x0007
     - ``SECONDS``
     - RW
     - 0
     - [31:0] seconds counter, advances at each ``pps`` edge. A write in the
       cycle of an edge wins
   * - 0x0008
     - ``SAMPLE_COUNT``
     - RO
     - 0
     - [25:0] samples since the last ``pps`` edge, cleared by the datapath reset
   * - 0x0009
     - ``FE_CONTROL``
     - RW
     - 0
     - [1:0] band and [3:2] attenuator as written, staged until every
       running link is between strips
   * - 0x000A
     - ``FE_APPLIED``
     - RO
     - 0
     - [1:0] band and [3:2] attenuator as driven on the pads
   * - 0x000B
     - ``BIST_CONTROL``
     - WO, reads 0
     - 0
     - [0] ``START``: writing 1 starts the memory test if the datapath is idle
   * - 0x000C
     - ``BIST_STATUS``
     - RO
     - 0
     - [0] ``DONE``, [1] ``FAIL``, [10:2] fail bit of ``u_samples0``,
       ``u_samples1``, ``u_fft0``, ``u_fft1``, ``u_accum0``, ``u_accum1``,
       ``u_history0``, ``u_history1``, ``u_tracks`` (bit 2 first)
   * - 0x000D
     - ``OVERRANGE_COUNT``
     - RO, any write clears
     - 0
     - [15:0] samples with ``adc_ovr`` set, saturating
   * - 0x000E
     - ``TRACK_CONFIG``
     - RW
     - 0x0002_0440
     - [7:0] ``TRACK_THRESHOLD`` (64), [15:8] ``TRACK_GATE`` (4 bins),
       [19:16] ``TRACK_MAX_MISS`` (2)
   * - 0x000F
     - ``DROPPED_PEAKS``
     - RO
     - 0
     - 8 bits per link, link 0 in [7:0], saturating, cleared by the datapath
       reset
   * - 0x0010
     - ``LOST_FRAMES``
     - RO
     - 0
     - 8 bits per lane, lane 0 in [7:0], saturating, cleared by the datapath
       reset
   * - 0x0011
     - ``PAUSED_FRAMES``
     - RO
     - 0
     - 8 bits per link, link 0 in [7:0], saturating, cleared by the datapath
       reset
   * - 0x0012 to 0x0015
     - ``MUF``
     - RO
     - 0
     - one per link, [15:0] strip number and [31] ``VALID``, 0 while the
       link has no valid mode, cleared with the track table: by the chip
       reset, the datapath reset and the clear after a memory test
   * - 0x0016 to 0x0019
     - ``STRIP_COUNT``
     - RO
     - 0
     - one per link, [15:0] strips closed in the current sweep, cleared by
       the datapath reset
   * - 0x001A
     - ``FFT_CYCLES``
     - RO
     - 0
     - [15:0] cycles of the last transform, from its start to its last write,
       cleared by the datapath reset

Lane n (0 to 3) has its registers at 0x0100 + 16n.

.. list-table:: Lane registers
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0
     - ``LANE_CONTROL``
     - RW
     - 0
     - [0] ``ENABLE``. Writing 1 is refused while the datapath reset is held
       and while BIST or the track-table clear runs
   * - 0x1
     - ``START_SECOND``
     - RW
     - 0
     - [31:0] second of the first sweep. A write also loads ``NEXT_START``
   * - 0x2
     - ``REPEAT_SECONDS``
     - RW
     - 0
     - [15:0] seconds between sweeps, 0 for one sweep
   * - 0x3
     - ``START_OFFSET``
     - RW
     - 0
     - [25:0] sample count after the PPS at which the sweep starts
   * - 0x4
     - ``SWEEP_FRAMES``
     - RW
     - 0
     - [15:0] frames in a sweep, 0 for no sweep
   * - 0x5
     - ``FREQ_START``
     - RW
     - 0
     - [31:0] start frequency in fs / 2^32
   * - 0x6
     - ``RATE``
     - RW
     - 0
     - [31:0] signed sweep rate in fs^2 / 2^64 per second
   * - 0x7
     - ``LANE_STATUS``
     - RO, W1C on [2:1]
     - 0
     - [0] ``ACTIVE``, [1] ``START_MISSED``, [2] ``OVERRUN``, [31:16] frame
       number of the sweep in progress, or the last frame number that the
       lane reached while no sweep runs. [2:0] and [31:16] are cleared by the
       datapath reset
   * - 0x8
     - ``NEXT_START``
     - RO
     - 0
     - [31:0] second of the next sweep

Memory windows
--------------

.. list-table::
   :header-rows: 1

   * - Addresses
     - Contents
   * - 0x1000 + 512 lane + bin
     - strip accumulator of that bin, 32 bits
   * - 0x2000 + 512 link + 128 slot + bin / 4
     - strip history, bin 4w + b in bits 8b + 7 to 8b
   * - 0x3000 + 2 (8 link + mode) + half
     - track entry, half 0 gives bits 31:0 and half 1 bits 63:32

Memory windows are read-only, and writes to them are ignored. Each read takes a
slot of the memory within 16 ``clk`` cycles, which fits within the dummy byte
of a read frame and within the 32 bits of each following word.

Interrupts
----------

A ``STRIP`` bit is set when a strip of its link closes, an ``OVERRUN`` bit
when a frame of its lane is lost, and ``BIST_DONE`` when a memory test ends.
``irq`` is the OR of the ``IRQ_STATUS`` bits that ``IRQ_ENABLE`` enables. It is updated at the
divide-by-four enable.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Meeting
     - Outcome
   * - host read and datapath access to one macro
     - the host read takes its slot, and the detector or tracker waits that
       cycle without losing work
   * - host read of a strip that is being written
     - each word returns either its old or its new value. The strip is stable
       from its ``STRIP`` interrupt until the link's next close
   * - configuration written to a running lane
     - ``FREQ_START``, ``RATE``, ``SWEEP_FRAMES`` and ``DECIM_LOG2`` apply from
       the next sweep. ``START_SECOND`` reloads ``NEXT_START`` at once.
       Clearing ``ENABLE`` ends the sweep at once and discards its partial
       frame
   * - ``FRAMES_PER_STRIP`` or ``TRACK_CONFIG`` written during a strip
     - used from the next frame that the detector or tracker processes
   * - ``FE_CONTROL`` written during strips
     - staged, applied once every running link is between strips, as in the
       specification
   * - BIST start while lanes are enabled, frames are being processed or the
       datapath reset is held
     - refused, ``STATUS.BIST_REFUSED`` set, nothing else changes
   * - lane enable while BIST or the track-table clear runs
     - refused, ``ENABLE`` stays 0
   * - memory-window read during BIST
     - returns 0xBAD0BAD0 and sets ``STATUS.HOST_ERROR`` once the frame has
       sent the whole word. The word that a read frame fetches after its
       last word is never sent and sets nothing
   * - datapath reset during BIST
     - the test runs on. The track-table clear that follows the reset waits
       for the test to end and is done by the clear after the test, so
       ``STATUS.TRACK_CLEAR_BUSY`` stays 1 until then
   * - SPI during a datapath reset
     - register and memory-window access work as usual
   * - SPI during a chip reset
     - ignored, ``spi_miso`` low
   * - ``SECONDS`` write in the cycle of a ``pps`` edge
     - the written value is stored
   * - a W1C clear in the cycle of a set
     - the bit stays set
   * - two lanes finishing a frame in the same cycle
     - the lower lane number is queued first
