Caracara-CSR specification
==========================

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2. One
14-bit ADC stream at 59 MSPS is mixed against four chirp replicas, one for each
remote transmitter. Each dechirped lane is decimated by 4,096 to 14.4 kSPS, and
one shared 512-point FFT turns each frame of 512 decimated samples into a delay
profile. A detector integrates the power of those profiles into ionogram strips.
A tracker follows up to eight propagation modes per link and records their band
edges and the maximum usable frequency (MUF). You configure the chip and read
strips and results over SPI. Ports, registers and the SPI frame are in
*Caracara-CSR interface*.

The chip is one flat level, ``caracara``, which holds the pad ring and the core
``caracara_core``. The design follows *Caracara-CSR requirements* and, for
butterfly reuse and conflict-free banking, *Unified Butterfly Units in
Computation*, section 4.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Contents
   * - ``clk``
     - ``clk`` (south)
     - 118 MHz (8.474 ns)
     - everything not listed below
   * - ``adc_clk``
     - ``adc_clk`` (west)
     - 59 MHz (16.949 ns), frequency-locked to ``clk``, unknown phase
     - ADC input registers and the write side of the ADC FIFO
   * - ``spi_sck``
     - ``spi_sck`` (south)
     - up to 20 MHz (50 ns), runs only during a transfer
     - SPI shift register, bit counter and held words

``adc_clk`` and ``spi_sck`` are treated as asynchronous to ``clk``. Every
crossing is a two-stage synchroniser, a Gray-coded FIFO pointer, or a held word
whose capture is qualified by a synchronised toggle. The core clock runs at
exactly twice the ADC rate, so every per-sample datapath is shared over two
cycles, in-phase (I) first and quadrature (Q) second.

Clock tree
~~~~~~~~~~

Each clock has one tree from its pad, with the clock gates at its leaves.
The RTL's gates (``clock_gate``, ``sg13g2_slgcp_1``) stay as they are; the
flow's tree stage changes only the layout:

* A gate that sits behind another gate takes the ungated clock, and its
  enable is ANDed with the outer gate's (an ``sg13g2_and2_1`` named
  ``<gate>_enable``). Both gates take ``scan_en`` as their test enable, so
  the gated clock is the same; the stage stops if the test enables differ
  or a gate sits behind two others. No register is then behind more than
  one gate.
* Each gate is copied into the regions of its registers (up to 40 within
  200 um, a copy named ``<gate>_leafN``), and each copy drives one
  ``sg13g2_buf_4`` for each leaf cluster of up to 8 registers within
  100 um.
* The tree builder takes the gate copies' clock pins and the ungated
  registers as the sinks of one tree from each root: ``clk`` from an
  ``sg13g2_buf_16`` at its pad, ``adc_clk`` and ``spi_sck`` from their test
  clock muxes. Leaf clusters hold 8 sinks at most, within 100 um, for the
  Liberty fanout limit of 8.
* The tree is balanced with ``sg13g2_buf_4`` only: the early subtree at the
  first branching below each root gets buffers at its input until every
  subtree's mean arrival lies within 0.06 ns of the latest one's, and leaf
  buffers more than 0.2 ns ahead of the mean of ``clk`` get one buffer for
  each 0.12 ns beyond 0.08 ns. No delay cell is used.
* Each SRAM's clock pins join the tree 0.45 ns and one buffer ahead of the
  nearest register of its wrapper, for the read and the macro inputs' hold
  (see Timing budgets). Each test clock mux joins the ``clk`` tree net near
  it that arrives ahead of the mean of the ``clk`` registers by the depth
  of the mux's own branch and 0.15 ns for the mux, so that in ``shift`` its
  registers arrive with the rest.
* The tree builder's own long-wire repair is not used: it can drive a tree
  net whose leaves lie on both sides of an SRAM row from a buffer on one
  side, so that a leaf on the far side of the row arrives late.
* At global routing, where the tree's wires around the macros are first
  seen, every ``clk`` register more than 0.5 ns after the mean of the
  ``clk`` registers at the slow corner is traced up through its clock
  gates, and each tree buffer on the way whose net gives a load an edge
  slower than 0.25 ns takes the next drive strength, up to
  ``sg13g2_buf_16``, for four rounds at most.

Run ``clean-17`` gives, by the flow's clock report on the final database in
``func`` (the cells from the pad by the own script scripts/clock_paths.tcl
on the same database and extraction):

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Registers
     - Mean arrival (ns)
     - Earliest to latest (ns)
     - Cells from the pad
   * - ``clk``
     - slow
     - 7,619
     - 2.602
     - 2.254 to 3.167
     - 12 to 16
   * - ``clk``
     - fast
     - 7,619
     - 1.111
     - 0.962 to 1.445
     - 12 to 16
   * - ``adc_clk``
     - slow
     - 141
     - 2.161
     - 2.008 to 2.409
     - 6 to 9
   * - ``spi_sck``
     - slow
     - 94
     - 1.550
     - 1.420 to 1.734
     - 6 to 7

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0
     - 0
     - all three at full rate
   * - ``shift``
     - 1
     - 1 while shifting, 0 for capture
     - ``clk`` at 25 MHz drives every register, because the test clock muxes
       replace ``adc_clk`` and ``spi_sck`` by ``clk``
   * - ``bist``
     - 0
     - 0
     - as ``func``, with the macros' BIST enable at 1

Scan capture runs in the ``shift`` mode's constraints with ``scan_en`` free, so
that shift and capture paths are both timed at 25 MHz with all registers on
``clk``.

Resets
------

Every reset is asserted asynchronously and released synchronously to the clock
of the logic that it clears.

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Clears
     - Minimum length
   * - chip reset
     - ``rst_n`` low
     - everything, including all host-written registers, through one
       synchroniser for ``clk`` and one for ``adc_clk``
     - 200 ns
   * - datapath reset
     - ``CONTROL.SOFT_RESET`` = 1, held until written 0
     - ADC FIFO (both sides), sample counter, lanes' datapath state, sample
       writer, frame queue, loader, FFT, detector and tracker state.
       Host-written configuration registers keep their values wherever they
       are placed
     - one SPI write frame (the bit stays 1 until the host writes 0)
   * - SPI frame reset
     - ``spi_cs_n`` high
     - SPI bit counter and shift register only
     - 50 ns

The 200 ns chip reset covers two ``adc_clk`` periods (33.9 ns) plus margin for
the asynchronous assertion to reach every flop. After ``rst_n`` rises, the
synchronisers release ``clk`` logic after two ``clk`` edges and ``adc_clk``
logic after two ``adc_clk`` edges. The tracker then clears the track table in
64 cycles. The first SPI transfer may start 2 us after ``rst_n`` rises. A
datapath reset reaches the ``adc_clk`` side through a synchroniser, so it
takes effect there within three ``adc_clk`` periods.

In ``test_mode`` each synchronised reset is bypassed so that ``rst_n`` drives
it directly, and the ``spi_cs_n`` reset is bypassed.

No port accepts a transfer while the logic behind it is in reset. During chip
reset ``spi_miso`` is low and SPI frames are ignored. During a datapath reset
ADC samples are discarded and no frame is written, while SPI register access
works. ``spi_cs_n`` high ends a frame at once. The request toggle and the held
command, address and data words sit on the chip reset only, so raising
``spi_cs_n`` right after the last ``spi_sck`` edge of a write neither loses the
word nor makes a second request. The SPI domain has no free-running clock, so
its held words are cleared by the chip reset after it is synchronised to
``clk``.

Datapath
--------

ADC capture
~~~~~~~~~~~

``adc_data[13:0]`` is a two's-complement sample. It is registered with
``adc_ovr`` on the rising edge of ``adc_clk`` and written into an 8-deep FIFO
with Gray-coded pointers. A write into a full FIFO drops the sample and sets the
sticky flag ``STATUS.FIFO_OVERFLOW``. The ``clk`` side reads at most one word
every second cycle, so the lanes see a sample strobe no more often than every
other cycle. Because the two clocks are frequency-locked at 2:1, the FIFO stays
between one and three entries full in steady state. Each sample with
``adc_ovr`` set increments the saturating 16-bit counter ``OVERRANGE_COUNT``.
Samples discarded during a datapath reset are not counted.

Time base
~~~~~~~~~

``pps`` passes a two-stage synchroniser and a rising-edge detector. The
32-bit ``SECONDS`` counter advances by one at each detected edge, and you can
write it to align it with GPS time. The 26-bit sample counter counts ADC samples
since the last detected edge. The first sample after the edge has count 0. It
is the first sample that ``adc_clk`` captures at or after the first ``clk``
edge that samples ``pps`` high, because the time base delays the edge to match
the FIFO. Where an ``adc_clk`` edge lies within 2 ns of that ``clk`` edge,
either the sample that it captures or the next one can take count 0.

Dechirp lane
~~~~~~~~~~~~

Each of the four lanes runs one link's schedule, chirp NCO, mixer and CIC
decimator.

*Schedule.* A lane holds ``NEXT_START`` (seconds), loaded from
``START_SECOND`` when you write it. While ``LANE_CONTROL.ENABLE`` is 1 and no
sweep runs, the lane starts a sweep on the sample for which ``SECONDS`` equals
``NEXT_START`` and the sample counter equals ``START_OFFSET``. At that start
``NEXT_START`` advances by ``REPEAT_SECONDS``, and with ``REPEAT_SECONDS`` = 0
the sweep runs once. Because every sweep is counted from its own PPS, starts
do not drift from GPS time. A sweep lasts ``SWEEP_FRAMES`` frames of 512
decimated samples. A sweep runs until its last decimated sample leaves the lane,
2 ``DECIM_LOG2`` + 12 cycles after its last ADC sample. A start condition that
meets a running sweep is ignored, leaves ``NEXT_START`` unchanged and sets
``LANE_STATUS.START_MISSED``, so a schedule whose sweep outlasts
``REPEAT_SECONDS`` stops after one sweep.

*NCO.* The 64-bit frequency accumulator ``F`` has 32 integer and 32 fraction
bits in units of fs/2^32 per sample, and the 32-bit phase accumulator ``P``
is in units of one turn / 2^32. At the start of a sweep ``F`` = ``FREQ_START``
x 2^32 and ``P`` = 0. For each ADC sample n of the sweep, with ``F`` and ``P``
as they stand before the sample, three steps follow in order:

1. The mixer uses phase ``P``.
2. ``P`` becomes (``P`` + ``F[63:32]``) mod 2^32.
3. ``F`` becomes (``F`` + sign-extended ``RATE``) mod 2^64.

One ``RATE`` LSB is fs^2 / 2^64 = 1.887e-4 Hz/s at fs = 59 MHz, so 100 kHz/s is
529,926,574.9 LSB. Rounding the rate to a whole LSB leaves at most
0.5 LSB = 9.4e-5 Hz/s, which moves the beat by 0.025 Hz over a 260 s sweep,
against a bin of 28.1 Hz. With the 16 fraction bits of the first plan the same
rounding would move it by up to 57 bins.

*Sine table.* The phase index is k = ``P[31:22]`` (10 bits), with quadrant
q = k[9:8] and offset m = k[7:0]. The table holds
S[m] = round(32767 x sin(2 pi (m + 0.5) / 1024)) for m = 0 to 255, rounding
halves away from zero. Then sin(k) is S[m] for q = 0, S[255 - m] for q = 1,
-S[m] for q = 2 and -S[255 - m] for q = 3, and cos(k) = sin(k + 256 mod 1024).

*Mixer.* With x the 14-bit sample, the I product is x x cos and the Q product
is -(x x sin), each a 30-bit two's-complement value. The CIC input is the
product shifted right arithmetically by 14 bits (bits 29:14), a 16-bit value.
One 14 x 16 multiplier serves I in the first cycle of a sample and Q in the
second.

*CIC.* For I and Q separately, with input u[n] and decimation R = 2^D, where
D = ``DECIM_LOG2`` (4 to 12, reset value 12), and all arithmetic on 40-bit
two's complement, wrapping:

* i1[n] = i1[n-1] + u[n]
* i2[n] = i2[n-1] + i1[n-1]
* at every sample n = mR + R - 1 of the sweep (m = 0, 1, ...): v[m] = i2[n],
  c1[m] = v[m] - v[m-1], c2[m] = c1[m] - c1[m-1]
* output y[m] = saturate16((c2[m] + 2^(2D-1)) >> 2D), arithmetic shift.

The integrators, combs and decimation count are zero at the start of every
sweep, whatever ran before it, so v[-1] = c1[-1] = 0. The gain of
R^2 = 2^(2D) is removed exactly by the shift, and 40 bits hold 16 input bits plus
2 x 12 bits of growth. Output sample m has index m mod 512 in frame m / 512
(integer division), and a sweep ends after its last frame's sample 511.
A lane takes ``DECIM_LOG2``, ``FREQ_START``, ``RATE`` and ``SWEEP_FRAMES`` at
its sweep start, so a write to any of them during a sweep applies from the next
sweep. Clearing ``ENABLE`` during a sweep ends it at once, and its partial frame
is discarded.

Sample store and frame queue
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane has one frame buffer, half a word wide, in the sample memories:
lane 2j + h is bits 32h + 31 to 32h of ``u_samples<j>``, as I[15:0] above
Q[15:0], at the address of the sample's index. The writer uses the bit mask to
write one half. When sample 511 of a frame is written, the frame joins the
frame queue (four entries, oldest first). Each queue entry carries the lane,
the frame number within the sweep, a ``FIRST`` flag on the first frame that the
lane queues after a sweep start, and a ``LAST`` flag on the sweep's last frame.

The loader copies the oldest queued frame into the FFT banks, reading
addresses 0 to 511 in order. The writer writes a sample of the next frame at
address a only once that address is free, which is when the lane has no frame
in the queue, or when the loader is copying that lane and has already read
address a. Otherwise the sample waits in the lane's pending queue of two
entries. A pending sample is written as soon as its address is free, oldest
first.

A third sample that finds the pending queue full is an overrun, and the frame
to which it belongs is lost. Its pending samples and every later sample of it
are discarded, and it is never queued. ``LOST_FRAMES`` of the lane advances
(saturating at 255), and the sticky ``LANE_STATUS.OVERRUN`` and the interrupt
``OVERRUN`` bit of the lane are set. The frame already queued is not touched,
and the next frame of the sweep is stored as usual.

A lane's copy, FFT and detector pass take about 3,700 cycles. When all four
lanes finish a frame in the same cycle, the last lane waits about 11,100 cycles,
while a lane writes a new sample every 2^(D+1) cycles. Aligned lanes are
therefore lossless only at ``DECIM_LOG2`` of 11 or 12. Below 11, give the links
start offsets at least a quarter frame apart (512 x 2^(D+1) / 4 cycles).

Range FFT
~~~~~~~~~

The loader writes sample n of the frame to FFT index j = bitrev9(n). Index j
lives in bank ``u_fft<parity(j)>`` at row j[8:1], as I[15:0] in bits 31:16 and
Q[15:0] in bits 15:0. The transform is a 512-point radix-2 decimation in time,
in place, in nine passes s = 0 to 8. In pass s each butterfly takes the pair
a, b = a + 2^s for every a whose bit s is 0, with twiddle exponent
t = (a mod 2^s) x 2^(8-s). The two operands of a butterfly differ in one bit,
so they always lie in different banks. Each cycle reads both operands on port A
and writes both results on port B. The engine finishes a pass and drains its
pipeline before the next pass reads, so a pass never reads a stale word.

*Twiddles.* W^t = c - j s is built from the one-eighth-wave table
C[u] = round(32767 x cos(2 pi u / 512)) and
Sn[u] = round(32767 x sin(2 pi u / 512)) for u = 0 to 64. The table below gives
c and s for t = 0 to 255.

.. list-table::
   :header-rows: 1

   * - Exponent
     - c
     - s
   * - 0 <= t <= 64
     - C[t]
     - Sn[t]
   * - 64 < t <= 128
     - Sn[128 - t]
     - C[128 - t]
   * - 128 < t <= 192
     - -Sn[t - 128]
     - C[t - 128]
   * - 192 < t < 256
     - -C[256 - t]
     - Sn[256 - t]

*Butterfly.* With A and B the operands (real and imaginary parts 16-bit),
every shift arithmetic:

* tr = (Br x c + Bi x s + 2^14) >> 15
* ti = (Bi x c - Br x s + 2^14) >> 15
* A'r = sat16((Ar + tr + 1) >> 1), A'i = sat16((Ai + ti + 1) >> 1)
* B'r = sat16((Ar - tr + 1) >> 1), B'i = sat16((Ai - ti + 1) >> 1)

Each pass halves the values, so the transform is X[k] = (1/512) sum x[n]
W^(nk) within rounding. After pass 8, bin k lies at its natural index k.
Four 16 x 16 multipliers form tr and ti in one pipeline stage, and the adds and
saturation follow in the next. The nine passes take 9 x (256 + pipeline
depth) cycles, under 2,600, which the bench prints as ``fft_cycles``.

Detector
~~~~~~~~

The detector reads the 512 bins on port A and forms
p = Xr^2 + Xi^2, at most 2^31, as a 32-bit unsigned power. The strip
accumulators hold two 32-bit bins of one lane per word. Lane 2j + h uses
``u_accum<j>`` at address {h, bin[8:1]}, the even bin in bits 31:0 and the odd
bin in bits 63:32. Each word is read, both bins are added with saturation at
2^32 - 1, and the word is written back in the next cycle, so the single-port
macro alternates read and write slots at one bin per cycle. A closing pass also
writes its sums back, so the accumulator holds the strip's final sums until the
link's next frame.

A strip is ``FRAMES_PER_STRIP`` processed frames of one link (1 to 255, reset
16). A strip closes at the first frame that brings its count to
``FRAMES_PER_STRIP`` or more, so a lower value written during a strip closes
it at its next frame. The first frame of a strip writes its power instead of adding it, so that
neither power-up contents nor a BIST pattern leak into a strip. On the strip's
last frame, or on the sweep's last frame, the strip closes in the same pass:
each bin's sum S becomes the 8-bit log power

* L = 0 if S = 0, else L = 8e + f, where e = floor(log2 S) and f is the three
  bits of S that follow its leading one (zeros beyond bit 0),

and the 512 values are written to the strip history. The history holds four
strips per link. Link 2j + h uses ``u_history<j>`` at address
{h, slot[1:0], bin[8:3]}, bin b in bits 8(b mod 8) + 7 to 8(b mod 8). Strips of a
sweep are numbered from 0, and a frame with the ``FIRST`` flag always starts
strip 0 and sets ``STRIP_COUNT`` to 0, discarding any strip that the link left
open. The slot is the strip number mod 4. At the close, ``STRIP_COUNT`` of the
link (the number of strips closed in the sweep) advances and the interrupt
``STRIP`` bit of the link is set. A lost frame is not counted, so such a strip
spans more time than the others. If the sweep's last frame is lost, its open
strip is never closed.

Front-end changes between strips
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write to ``FE_CONTROL`` is staged. While a change is pending, a link whose
strip closes starts no new strip, and its later frames are discarded and
counted in ``PAUSED_FRAMES``. A frame with the ``FIRST`` flag that arrives then
is discarded and counted too, but it still sets ``STRIP_COUNT`` to 0 and ends
the strip that the link left open. When every link whose sweep runs has closed
its strip (an idle link counts as closed), the staged value reaches ``fe_band``
and ``fe_atten`` at the next divide-by-four enable. ``irq`` is also updated only
at that enable, so every one of these outputs holds each value for at least four
``clk`` cycles.

The links then resume with a new strip at their first frame begun after the
pins moved. Frames begun earlier, whether complete and waiting for the frame
queue, queued, being loaded or transformed, or still being acquired, are
discarded and counted in ``PAUSED_FRAMES`` as well. Frame f of a sweep is taken
to begin when its lane delivers sample 509 of frame f - 1, or at the sweep start
for frame 0, also where frame f - 1 is lost. Sample 0 of frame f reaches back to ADC sample
(512 f - 1) x 2^D of the sweep, and sample 509 of frame f - 1 leaves the lane
at least 2^(D+1) - 2 D - 10 cycles before that sample arrives, so the first
frame of a resumed strip holds only samples captured after the change. The
change counts as lasting 16 ``clk`` cycles after the pins move, which covers
the ADC FIFO latency of a sweep that starts just then. A change that falls
shortly before a frame begins can therefore pause one frame more. A change
still staged at a datapath reset is applied, because every link is then idle.

Tracker
~~~~~~~

When a strip closes, the tracker reads it back from the history and searches
it for peaks. Bin k (1 to 510) is a peak when L[k] >= ``TRACK_THRESHOLD``,
L[k] > L[k-1] and L[k] >= L[k+1]. At most eight peaks are taken per strip, the
lowest bins first, and any further peak is ignored without being counted.

The track table holds eight modes per link at address {link[2:0], mode[2:0]}.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63
     - ``VALID``
   * - 62
     - ``CLOSED``
   * - 61:53
     - ``DELAY``, bin of the last peak
   * - 52:37
     - ``FIRST_STRIP``, number of the strip in which the mode was found
   * - 36:21
     - ``LAST_STRIP``, number of the strip of its last peak
   * - 20:17
     - ``MISSES``, strips since the last peak
   * - 16:9
     - ``LEVEL``, L of the last peak
   * - 8:0
     - ``HITS``, peaks associated, saturating at 511

Peaks are taken in ascending bin order. A peak joins the valid, open mode of
lowest number whose ``DELAY`` differs from it by at most ``TRACK_GATE`` and
that has not yet taken a peak in this strip. It then sets ``DELAY``, ``LEVEL``
and ``LAST_STRIP``, clears ``MISSES`` and increments ``HITS``. A peak that
joins no mode takes the lowest-numbered entry with ``VALID`` = 0, with
``FIRST_STRIP`` = ``LAST_STRIP`` = the strip number, ``MISSES`` = 0 and
``HITS`` = 1, and the new mode counts as having taken its peak in this strip.
If no entry is free the peak is dropped and ``DROPPED_PEAKS`` advances. Every
valid, open mode that took no peak increments ``MISSES`` (saturating at 15),
and when ``MISSES`` exceeds ``TRACK_MAX_MISS`` the mode closes. Its band then
runs from ``FIRST_STRIP`` to ``LAST_STRIP``. After each strip, ``MUF`` of the
link is the highest ``LAST_STRIP`` of its valid modes, open or closed, with
``VALID`` set while it has one, and its frequency is ``FREQ_START`` plus the
sweep rate times the time from the sweep start to the end of that strip. The
first strip of a sweep (strip 0) clears the link's eight entries and its
``MUF`` before its peaks are associated.

The tracker clears the whole table and every link's ``MUF`` in a 64-cycle pass
after chip reset, after each datapath reset and after each BIST run. A pass
that a datapath reset starts while a memory test runs waits for the pass
after the test. Lane enables are refused until that pass has finished.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Contents
     - Users
   * - ``u_samples0``, ``u_samples1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - lane frame buffers, two lanes per word
     - sample writer, loader
   * - ``u_fft0``, ``u_fft1``
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - FFT frame, bank = parity(index), row = index[8:1]
     - loader, FFT, detector
   * - ``u_accum0``, ``u_accum1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - strip accumulators, two bins of one lane per word
     - detector, host reads
   * - ``u_history0``, ``u_history1``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 8-bit strip history, four strips per link
     - detector, tracker, host reads
   * - ``u_tracks``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - track table
     - tracker, host reads

Each macro sits behind a wrapper that holds the output register, the BIST
pattern generator and comparator, and ties ``A_DLY`` and ``B_DLY`` to 1. The
macro returns a read in its output latch after the clock edge that takes the
address, and the wrapper registers it at the next edge, so read data is valid
two cycles after the address. Nothing lies between ``A_DOUT`` and the wrapper
register, because the read access alone takes up to 6.7 ns of the 8.474 ns
period at the slow corner. That access time is an estimate from the macros'
slow Liberty view. Every functional read reaches its consuming register within
four cycles.

Host accesses
~~~~~~~~~~~~~

An SPI master cannot be stalled, so the host interface takes a memory slot
within 16 ``clk`` cycles of the request. It announces the slot one cycle ahead,
and in the slot the detector and tracker issue no access to any macro. Their
pipelines hold their state and resume in the next cycle, so no datapath work
is lost. A host read of an accumulator or history word returns the word as it
stands in that cycle, so a read of a strip that is being written gives, for
each word, either its old or its new value, and you can read a strip safely
from its ``STRIP`` interrupt until the next close of that link. Memory windows
are read-only. While BIST runs, every memory-window read returns
``0xBAD0_BAD0`` and sets ``STATUS.HOST_ERROR``.

Memory test
-----------

Setting ``BIST_CONTROL.START`` starts the march controller, only when every
lane is disabled, the frame queue is empty and the loader, FFT, detector and
tracker are idle. Otherwise the start is refused and ``STATUS.BIST_REFUSED``
is set. While BIST runs, lane enables are refused. The controller broadcasts an
address, an operation and a background code on a narrow bus, which each
wrapper registers once. Each wrapper makes its data and expected data locally,
compares the registered read data and keeps a sticky fail bit.

The march is March C-, {up w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0;
up r0}, 10 operations per address, with a solid background (0 = all zeros) and
then a checkerboard (0 = 0x5555... on even addresses and 0xAAAA... on odd
ones). Addresses run 0 to 511, and a shallower macro is active only while the
address is below its depth. All nine macros run in parallel. The two-port
banks run the first background through port A and the second through port B.
The run takes 2 x 10 x 512 = 10,240 operations plus the pipeline and the idle
cycles, which the bench prints as ``bist_cycles`` (limit 20,000). Every macro is
idle for one cycle on each side of a change of its BIST enable, as the macro
datasheet requires. At the end ``bist_done`` rises and stays high, and
``bist_fail`` shows the OR of the fail bits, until the next start or a chip
reset. The per-macro fail bits are in ``BIST_STATUS``. The tracker then clears
the track table.

Scan
----

Four balanced chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``. They are
stitched by placement and shifted at 25 MHz. Lockup latches join segments of
different clock domains, and no chain ends on a synchroniser's first stage.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, whose
test enable is ``scan_en``. In the RTL the scan ports exist and ``scan_out`` is
tied low. Stitching hands each chain's end to its ``scan_out`` pad through a
two-input AND (``sg13g2_and2_1``, ``scan_out_gate<chain>``), with
``test_mode`` from its pad on the other input, so that the pins read 0
outside test mode, as the RTL's tied outputs do. The gate is placed at the
pad's core pin and legalised with the other cells.

Size
----

The plan estimates the design at about 31,000 cells. The specification's
size limit is 1.5 times that in logic cells, buffers and ties aside, which
is 46,500. The synthesised netlist of the current RTL (run clean-14, commit
d289ff8) holds the cells below, counted by cell name, and misses the limit
by 9,993 cells. The 64 pads and the nine macros are left out. Buffers are
the ``sg13g2_buf`` and ``sg13g2_dlygate`` cells, and ties are
``sg13g2_tiehi`` and ``sg13g2_tielo``.

.. list-table::
   :header-rows: 1

   * - Standard cells
     - Count
   * - logic cells without buffers and ties
     - 56,493 (limit 46,500)
   * - logic cells with buffers and ties
     - 117,000
   * - flip-flops (``sg13g2_dfrbpq_1``)
     - 7,852

The count is far above the estimate, mainly because of the lanes' CIC state
and multipliers and the FFT's multipliers (run synth-01), and synthesis
already maps for area. ``LANES`` stays at 4 all the same. The requirements
call for four links, and three lanes would still give about 48,000 cells.
The cost is die area: at 56% utilisation the die is 2,640 um square instead
of the planned 2,525 um (section Floorplan), 0.59 mm2 or 9.3% more.

Floorplan
---------

Utilisation is the standard-cell area of the synthesised netlist plus the macro
area, over the core area, and is 56% in a square core. The macros cover
1.1436 mm2.

.. list-table::
   :header-rows: 1

   * - Macros
     - Size (um)
     - Area (mm2)
   * - six 512x64
     - 784.48 x 191.34
     - 0.9006
   * - two 256x32 two-port
     - 702.83 x 136.97
     - 0.1925
   * - one 64x64
     - 784.48 x 64.36
     - 0.0505

With 0.60 mm2 of cells the core is sqrt(1.7436 / 0.56) = 1,765 um square. Each
side of the die adds 70 um of bond pad, 70 um of seal-ring offset, 180 um of
I/O cell and about 60 um for the core rings, so the die is about 2,525 um
square.

The RTL is frozen, and the outline is fixed from the frozen netlist. Its
0.830 mm2 of synthesised cells and the macros give a core of
1,877.28 x 1,878.66 um at 55.96% (measured in run clean-02), placed at
(381.12, 378.00) um in a die of 2,640 um square. The die is larger than the
estimate because the netlist's cell area is 0.23 mm2 above the planned
0.60 mm2.

The floorplan takes this outline from the flow's settings and no longer
sizes it from each netlist. Two RTL changes were made after the freeze,
each for a timing report. The status read takes the datapath busy flag
from a register (commit a47952c), because the path from the sample writer
to the register file's read mux missed setup by 0.014 ns across both macro
rows in run clean-02. Its netlist of run clean-03 fills the frozen core to
55.47%. The slot announcement that stalls the detector and the tracker now
comes from two registers, one beside each unit, loaded from the register
file's next value of the announcement, because the single register in the
register file missed setup into the tracker by 0.23 ns in run clean-04. The
copies equal the announcement in every cycle, so no behaviour at the ports
changes.

The macros' signal pins lie on Metal2 along one long edge, and the macros block
Metal1 to Metal4. Each two-macro row is placed flush with the west and east core
edges. In the planned 1,765 um core this leaves a central corridor of
1,765 - 2 x 784.48 = 196 um, about 400 tracks each on Metal2 and Metal4, and
the frozen core of 1,877.28 um widens it to 308 um. Rows that face away from
each other stand back to back. The bands run from north to south as follows.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
   * - L1 (north)
     - ADC capture and FIFO next to the ADC pads, time base, the four lanes with
       their registers, the sample writer
   * - macro row
     - ``u_samples0``, ``u_samples1`` in MX, pins north into L1
   * - macro row
     - ``u_fft0``, ``u_fft1`` in R0, pins south into L2
   * - L2
     - loader, FFT butterfly and twiddles, detector
   * - macro row
     - ``u_accum0``, ``u_accum1`` in MX, pins north into L2
   * - macro row
     - ``u_history0``, ``u_history1`` in R0, pins south into L3
   * - L3 (south)
     - tracker, register file, SPI next to the SPI pads, BIST controller,
       reset and PPS synchronisers, and ``u_tracks`` flush with the south core
       edge at the west end in MX, pins north

.. list-table:: Corridor wires
   :header-rows: 1

   * - Corridor
     - Wires
     - Tracks (Metal2 + Metal4)
   * - between L1 and L2
     - register bus 45, BIST bus 16, loader path 2 x 64 + 12, lane status 8
     - about 800
   * - between L2 and L3
     - register bus 45, host read data 64, BIST bus 16, history path 64 + 12,
       detector status 20, tracker read 64
     - about 800

Lane configuration and the time base stay in L1, and host reads are muxed to
32 bits there, so the register bus stays narrow. Each lane registers the
register bus as it arrives, so the bus crosses the macro rows in a cycle of
its own, and the register file takes a lane word four cycles after
addressing it. Halos are 40 um on the pin edges, and soft blockages keep the
placer out of the corridors' mouths.

During global placement every unit's cells are held in their band by a
region. The register file and the reset synchronisers reach every band, so
they join no region and the placer puts them in the corridors. A net
between two bands must go round a macro row through a corridor, while
placement estimates it as a straight line over the macros, so timing at
placement does not show these nets. They are judged at global route.

The power grid is a core ring on TopMetal1 and TopMetal2, with TopMetal1
vertical and TopMetal2 horizontal straps over the core, Metal1 rails, and
Metal5 stripes across each macro's Metal4 supply pins (``VDD!``,
``VDDARRAY!``, ``VSS!``). Signals route on Metal2 to Metal5, and the clock
tree on Metal4 and Metal5, whose resistance per um is a quarter to a half of
Metal2's and Metal3's, so that the tree's long nets across the macro rows
keep the delay that the tree was balanced for. Routing still made some of
those nets slower than the placement estimate: in release 1.1 an upper
tree net with leaf clusters on both sides of a macro row had 0.14 pF by the
estimate and 0.44 pF routed, which sets the latest ``clk`` registers (run
``clock-04``). TopMetal2 lines
wider than 5 um that run side by side for over 50 um stay 5 um apart, rings
included. Supply enters only at the pads. The static drop is at most 3% per
rail, and DC current density stays within the technology LEF's limits. Run
clean-17 gives 39.89 mW on the power workload, 13.27 mW of it
in the clock tree, and a static drop of 0.375% on VDD and 0.308% on VSS at
that power. Both are estimates, because the power is taken at the typical corner and the
macros' share of it comes from their typical Liberty view.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget
   * - ADC
     - input delay 2.0 min, 7.0 max after ``adc_clk`` at its pin, captured on
       the rising edge next to the pads
   * - ``spi_mosi``, ``spi_cs_n``
     - change on the falling edge of ``spi_sck``, 20 ns input delay from that
       edge, captured on the rising edge
   * - ``spi_miso``
     - changes after the rising edge that samples the previous bit, output
       delay 22 ns, leaving 28 ns
   * - ``fe_*``, ``irq``
     - 12 ns clock-to-out into 10 pF as three-cycle paths, output delay
       3 x 8.474 - 12 = 13.42 ns
   * - crossings, ``pps``, ``rst_n``
     - at most one ``clk`` period, no hold check

A falling-edge launch of ``spi_miso`` would leave 25 - 22 = 3 ns, less than
the output pad alone into 10 pF (about 4.5 ns at the slow corner), so the chip
launches on the rising edge and the master's hold is met by the chip's minimum
clock-to-output.

Uncertainty is 0.25 ns for setup and 0.05 ns for hold, and on-chip variation
is 5% early and late at the slow and fast corners. An SRAM read takes up to
6.7 ns at the slow corner, which leaves 8.474 - 6.7 - 0.25 = 1.5 ns for the
wrapper register's setup, clock skew and the 0.4 ns margin that every
functional path into and out of a macro keeps. The macro inputs need up to
1.05 ns of hold at the slow corner and 0.41 ns at the fast one, which makes them
the largest hold consumer. The tree stage hangs each macro's clock pins at
least 0.45 ns ahead of the nearest register of its wrapper, by its own
estimate (see Clock tree), which helps both that hold and the read. On the
final database of run clean-17 each macro's clock pins lead the mean of its
wrapper registers by 0.45 to 0.76 ns at the slow corner (the flow's clock
report). Hold buffers stay under 8% of the cell area.

Every macro timing figure is an estimate from the macros' Liberty views,
slow (1.08 V, 125 C) and fast (1.32 V, -55 C). The kit has no fast macro view
at -40 C, so the flow times the macros with the -55 C view at the fast corner.

.. list-table:: Run clean-17
   :header-rows: 1

   * - Figure
     - Limit
     - Result
   * - setup slack into and out of the macros, func, slow corner
     - at least 0.4 ns
     - 1.132 ns at ``u_tracks`` A_DOUT[6], an estimate from the macros' slow Liberty view
   * - hold buffers, every cell that a hold repair inserts
     - under 8% of the cell area
     - 3.28%
