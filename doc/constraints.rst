Caracara-CSR timing constraints
===============================

Caracara-CSR is timed in three modes. ``func`` is normal operation with its
three clocks at full rate, ``bist`` is the same with the memory test running,
and ``shift`` is scan test, in which ``clk`` at 25 MHz drives every register.
Each mode has its own constraint set in ``constraints/func.sdc``,
``constraints/bist.sdc`` and ``constraints/shift.sdc``. The ``bist`` set reads
the ``func`` set and adds one case analysis. Every exception below is given
with its reason and with what backs it. The clocking and the budgets behind
the numbers are in *Caracara-CSR specification*, sections Clocks, Modes and
Timing budgets.

No exception is a blanket one. Every ``set_false_path`` removes only the
hold check, and every one of them, like every ``set_max_delay``, names its
clocks or its ports. In run ``clean-09`` the sign-off exceptions check
counted 20, found none without a reason and none that matches no path, and
reported no blanket exception.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Source port
     - Period
   * - ``func``, ``bist``
     - ``clk``
     - ``clk``
     - 8.474 ns (118 MHz)
   * - ``func``, ``bist``
     - ``adc_clk``
     - ``adc_clk``
     - 16.949 ns (59 MHz)
   * - ``func``, ``bist``
     - ``spi_sck``
     - ``spi_sck``
     - 50.0 ns (20 MHz)
   * - ``shift``
     - ``clk``
     - ``clk``
     - 40.0 ns (25 MHz)

The ``shift`` mode has no ``adc_clk`` or ``spi_sck``, because the test clock
muxes replace both by ``clk``. No mode has clock groups. Every clock has
0.25 ns of setup and 0.05 ns of hold uncertainty, and the clocks are
propagated once the tree is built. Cell and net delays are derated by 5%
early and late. The clock gates (``sg13g2_slgcp_1``) are timed by their
Liberty setup and hold checks from the enable to the clock in every mode,
as a register's data pin is, and so are the gate copies at the leaves and
the merged gates, whose enable is the AND of two RTL enables
(*Caracara-CSR specification*, section Clock tree). Every input is driven by ``sg13g2_buf_4`` and every output
loads 10 pF.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Pin
     - Value
     - Reason
   * - ``func``, ``bist``
     - ``test_mode``
     - 0
     - Normal operation never uses the test clock muxes, the reset bypasses
       or the scan path.
   * - ``func``, ``bist``
     - ``scan_en``
     - 0
     - As for ``test_mode``. The implementation flow leaves ``scan_en`` free
       (``flow_scan_enable_free``), so that its net is buffered and the shift
       paths get hold repair. Sign-off always holds it at 0.
   * - ``bist``
     - ``A_BIST_EN`` and ``B_BIST_EN`` of every ``RM_IHPSG13_*`` macro
     - 1
     - The march reaches the macros through their BIST ports, and these are
       timed in place of the functional ports.
   * - ``shift``
     - ``test_mode``
     - 1
     - Selects ``clk`` at the test clock muxes and bypasses the reset
       synchronisers. ``scan_en`` stays free, so that both the shift and the
       capture paths are timed.

I/O delays
----------

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Reference
     - Min, max (ns)
     - Derivation
   * - ``func``, ``bist``
     - ``adc_data[13:0]``, ``adc_ovr``
     - ``adc_clk`` rise
     - 2.0, 7.0
     - The ADC's data window after ``adc_clk`` at the pin, captured at the
       next rising edge, which leaves 9.9 ns for the pad and input path.
   * - ``func``, ``bist``
     - ``spi_mosi``, ``spi_cs_n``
     - ``spi_sck`` fall
     - 0.0, 20.0
     - The master changes them up to 20 ns after the falling edge, and the
       chip captures them at the next rising edge, 25 ns after the falling
       one, which leaves 5 ns.
   * - ``func``, ``bist``
     - ``spi_miso``
     - ``spi_sck`` rise
     - 0.0, 22.0
     - Launched on the rising edge and sampled by the master at the next
       one, which leaves the chip 50 - 22 = 28 ns.
   * - ``func``, ``bist``
     - ``fe_band[1:0]``, ``fe_atten[1:0]``, ``irq``
     - ``clk`` rise
     - 0.0, 13.42
     - Three-cycle paths with 12 ns clock-to-out into 10 pF, so the delay is
       3 x 8.474 - 12 = 13.42 ns.
   * - ``func``, ``bist``
     - ``pps``, ``rst_n``
     - ``clk`` rise
     - 0.0
     - Asynchronous. The zero delay only gives the timer a start point.
   * - ``func``, ``bist``
     - ``bist_done``, ``bist_fail``
     - ``clk`` rise
     - 0.0
     - Static status. The zero delay only gives the timer an end point.
   * - ``func``, ``bist``
     - ``scan_in[3:0]``, ``scan_out[3:0]``
     - ``clk`` rise
     - 0.0
     - Unused in these modes. The zero delay gives the timer a start or end
       point. ``scan_out`` is constant here (section Scan outputs), so it has
       no path.
   * - ``shift``
     - ``scan_en``, ``scan_in[3:0]``
     - ``clk`` rise
     - 0.0, 8.0
     - The tester drives them within 8 ns after the rising edge of its
       40 ns clock.
   * - ``shift``
     - ``scan_out[3:0]``
     - ``clk`` rise
     - 0.0, 8.0
     - The tester needs 8 ns of setup before the next rising edge, which
       leaves the chip 32 ns, and no hold.
   * - ``shift``
     - ``adc_data[13:0]``, ``adc_ovr``, ``spi_mosi``, ``spi_cs_n``, ``pps``,
       ``rst_n``
     - ``clk`` rise
     - 10.0, 18.0
     - The tester changes them between 10 ns and 18 ns after the rising
       edge, so they are steady across the clock tree's insertion delay at
       every capture edge. Recovery and removal from ``rst_n``, which drives
       the resets directly in test mode, are timed from the same window.
   * - ``shift``
     - ``spi_miso``, ``irq``, ``fe_band[1:0]``, ``fe_atten[1:0]``,
       ``bist_done``, ``bist_fail``
     - ``clk`` rise
     - 0.0, 8.0
     - Strobed by the tester with ``scan_out``, 8 ns before the next rising
       edge, and no hold.

Exceptions in ``func`` and ``bist``
-----------------------------------

The ``bist`` mode reads the ``func`` set unchanged, so every exception below
applies in both modes. A bound of one core period is
``set_max_delay -ignore_clock_latency 8.474``, which limits the data path
alone, from the launching register's clock pin to the capturing register's
data pin, and leaves out the clock latency of both ends.

.. list-table::
   :header-rows: 1
   :widths: 6 26 34 34

   * - Item
     - Exception
     - Reason
     - Backed by
   * - F1
     - ``set_multicycle_path -setup 3`` to ``fe_band``, ``fe_atten``,
       ``irq``
     - The registers behind these pins load only at the divide-by-four
       enable, so each value holds for at least four ``clk`` cycles. The
       board samples them three cycles after the edge that changes them.
     - The *Output hold check* of the chip testbench, one instance on each
       of the three outputs, in every bench run on the RTL and on both
       netlists
   * - F2
     - ``set_multicycle_path -hold 2`` to the same pins
     - Moves the hold check back to the launching edge of the three-cycle
       path, where the 0.0 ns minimum output delay applies.
     - As F1
   * - F3
     - ``set_max_delay`` one core period, ``adc_clk`` to ``clk``
     - The write pointer and the overflow toggle cross through Gray-coded
       two-stage synchronisers, and a FIFO word is read only after the
       pointer that covers it has crossed.
     - The sign-off crossings check, with synchroniser entries for the
       pointers and the toggle and a qualified entry for the FIFO storage
   * - F4
     - ``set_false_path -hold``, ``adc_clk`` to ``clk``
     - The edges of asynchronous clocks have no fixed relation, so a hold
       check between them means nothing.
     - As F3
   * - F5
     - ``set_max_delay`` one core period, ``clk`` to ``adc_clk``
     - The read pointer and the datapath reset reach ``adc_clk`` through
       synchronisers.
     - The sign-off crossings check, with a synchroniser entry for the read
       pointer and a reset entry for the datapath reset
   * - F6
     - ``set_false_path -hold``, ``clk`` to ``adc_clk``
     - As F4
     - As F5
   * - F7
     - ``set_max_delay`` one core period, ``spi_sck`` to ``clk``
     - The held command, address and data words are sampled only after their
       request toggle has passed a synchroniser.
     - The sign-off crossings check, with a synchroniser entry for the
       request toggle and a qualified entry for the held words
   * - F8
     - ``set_false_path -hold``, ``spi_sck`` to ``clk``
     - As F4
     - As F7
   * - F9
     - ``set_max_delay`` one core period, ``clk`` to ``spi_sck``
     - The read word and its answer toggle are held for many SPI periods
       before the shift register loads them, after the dummy byte.
     - The sign-off crossings check lists the read word and toggle, and the
       synchronised chip reset into the SPI frame registers, with their
       reasons but does not verify them. The bench runs ``spi``, ``host``
       and ``resets`` back them with SPI reads at 20 MHz.
   * - F10
     - ``set_false_path -hold``, ``clk`` to ``spi_sck``
     - As F4
     - As F9
   * - F11
     - ``set_max_delay`` one core period from ``pps`` and ``rst_n``
     - Both pass two-stage synchronisers, ``rst_n`` as an asynchronous
       assertion with a synchronised release.
     - The sign-off crossings check, with a synchroniser entry for ``pps``
       and a reset entry for ``rst_n``
   * - F12
     - ``set_false_path -hold`` from ``pps`` and ``rst_n``
     - An asynchronous input has no hold relation to ``clk``.
     - As F11
   * - F13
     - ``set_max_delay`` one core period to ``bist_done`` and ``bist_fail``
     - Both are static once a march ends, and no board samples them against
       ``clk``.
     - The *BIST output check* of the chip testbench on both pins, in every
       bench run
   * - F14
     - ``set_false_path -hold`` to ``bist_done`` and ``bist_fail``
     - As F13
     - As F13
   * - F15
     - ``set_max_delay`` one core period from ``scan_in[3:0]``
     - ``scan_in`` is read only while ``scan_en`` is 1, which these modes
       hold at 0.
     - The sign-off equivalence check, which proves the next state of every
       register (7,852 of 7,852 in run ``clean-17``) equal to the
       synthesised netlist's with ``scan_en`` and ``test_mode`` at 0, so
       ``scan_in`` reaches no register
   * - F16
     - ``set_false_path -hold`` from ``scan_in[3:0]``
     - As F15
     - As F15

F3 to F10 stand in place of clock groups. Asynchronous groups would leave the
Gray pointer into its first synchroniser stage without any bound, as
*Caracara-CSR design review*, case R1, shows.

Exceptions in ``shift``
-----------------------

There are none. Every register runs on ``clk`` in this mode, so there is no
crossing between clocks, and every pin is timed by the I/O delays above,
with its setup and hold checked. The tester's timing for the functional pins
is declared beside that of the scan ports in the sign-off configuration,
which holds the constraint set to it. In run ``timing-01`` the functional
pins in ``shift`` had at least 17.23 ns of setup and 5.77 ns of hold slack
from the inputs and 21.01 ns of setup and 3.32 ns of hold slack at the
outputs, over the slow and fast corners.

Proof of the multicycle paths
-----------------------------

F1 and F2 are the only multicycle paths, and the sign-off exceptions check
names them as the ones that it cannot prove itself. The *Output hold check*
watches ``irq``, ``fe_band`` and ``fe_atten`` at the pads and raises an
error when any of them holds a value for less than three ``clk`` cycles,
counting a chip reset as a long hold of the reset value. It runs in every
bench run. In run ``clean-17`` the bench passed all 12 runs on the RTL and
the gate-level simulation passed all 12 on each of the synthesised and
final netlists, from three random starts and from all ones (24 of 24
items). The specification gives each value at least four cycles
(*Caracara-CSR specification*, section Front-end changes between strips),
and the check asks for the three that the path needs.

Check of the BIST pins
----------------------

F13 and F14 rest on the BIST pins moving only where a march starts or ends.
An accepted start and a chip reset clear both pins. At the end of a march,
which takes at least 10,240 ``clk`` cycles, ``bist_done`` rises and
``bist_fail`` takes its value in the same cycle, and both then hold until the
next accepted start (*Caracara-CSR specification*, section Memory test, and
*Caracara-CSR integration notes*, section BIST and scan protocol). The *BIST
output check* of the chip testbench watches both pads and raises an error when
one of these rules is broken:

* ``bist_fail`` changes more than half a ``clk`` cycle away from a change of
  ``bist_done``, or is high while ``bist_done`` is low. The half cycle allows
  for the netlist's delays between the two pads.
* ``bist_done`` rises less than 10,240 cycles after its last fall or a chip
  reset.
* Either pin holds a value for less than two ``clk`` cycles.

Two cycles are enough because a value may reach the pad as late as one period
after its edge and, with no hold check, the next value as early as its own
edge, so the pad shows every value for at least one whole period. A chip
reset counts as a long hold, as in the *Output hold check*. With the check in
place, in run ``clean-09``, the bench passed all 12 runs on the RTL and the
gate-level simulation all 24 items on the synthesised and final netlists.

Scan outputs
------------

Each ``scan_out`` pad is driven by a two-input AND of the last element of its
chain and ``test_mode`` (*Caracara-CSR interface*, section Ports), which scan
stitching inserts. The ``func`` set holds ``test_mode`` at 0 by case
analysis, and the ``bist`` set reads it, so the timer sees ``scan_out`` as a
constant 0 in both modes and it needs no exception. In ``shift``
``test_mode`` is 1, and ``scan_out`` is timed through its gate against the
tester's window.

Two checks back this. The sign-off equivalence check compares ``scan_out``
with the RTL, which ties it low, while ``scan_en`` and ``test_mode`` are 0.
The chip testbench raises an error at any rising edge of ``clk`` at which
``test_mode`` is 0 and a ``scan_out`` bit is not, in every bench and
gate-level run.

Open items
----------

The tester program must keep to the ``shift`` timing above: scan pins within
8 ns and functional inputs between 10 ns and 18 ns after each rising edge of
``clk``, outputs strobed 8 ns before the next one. The constraints time the
chip against that window; they do not check the tester.
