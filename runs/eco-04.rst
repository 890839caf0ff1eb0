Run eco-04: shift hold and slew repair in the routed ECO
=========================================================

Run eco-03 left three kinds of miss after the routed ECO: hold in the
``shift`` mode (-0.066 ns at the fast corner), 80 slew and 55 capacitance
misses at the slow corner, and 8 register clock pins over the clock slew
limit. This run takes the same routed and extracted database of run grt-03
through the ECO of commit 7b7161d with its setup margin still at 0.05 ns,
and then ``signoff run --only slack,clocks,electrical`` on the ECO's
database (no fill, no GDS).

Cause
-----

The repairs at global route and in the ECO read the functional constraints.
There the crossings out of the ``adc_clk`` and ``spi_sck`` registers have no
hold check, and scan enable and scan data paths are timed on the functional
clocks. In shift both branches run on ``clk``, so the extracted wires leave
hold misses that no repair saw. Reading the routed database with
``constraints/shift.sdc`` on the same parasitics gave 132 register or macro
inputs under 0.05 ns, 11 of them negative (worst ``u_history1`` A_DIN[10]
at -0.073 ns and the ADC FIFO overflow synchroniser at -0.067 ns).

The slew and capacitance misses sit on nets whose extracted capacitance is
two to four times the placement estimate, because the routes go around the
macro rows. Examples on grt-03's routed database:

.. list-table::
   :header-rows: 1

   * - Net (driver)
     - Estimate (pF)
     - Extracted, slow (pF)
   * - ``_008435_`` (``u_tracks/dout[28]``, scan hop to ``u_history0``)
     - 0.174
     - 0.496
   * - ``_009906_`` (nor2_2 into a wire buffer)
     - 0.113
     - 0.454
   * - ``_022669_`` (nand2_1, three loads 1.2 mm apart)
     - 0.335
     - 0.467

``repair_design`` on global-route parasitics was tried for these first. It
had not finished after 5 minutes, with each buffer waiting on an
incremental global route of its net, and was stopped.

Fix
---

- A new step (``flow/shift_endpoints.tcl``) reads the routed database with
  the shift constraints and lists every input under 0.05 ns of hold at
  either corner. The ECO puts one delay cell ahead of each pin
  (``dlygate4sd1_1`` for a miss up to 0.07 ns, ``dlygate4sd3_1`` above),
  only where the functional setup slack is at least 0.9 or 1.3 ns, so that
  the SRAM paths keep their 0.4 ns. 130 of the 132 pins got one.
- Nets over the slew or capacitance limit on the extracted parasitics get a
  ``buf_8`` beside their driver, which takes the whole net. The pads' bond
  pins are left out. 60 buffers were added, held out of the setup repair's
  unbuffering.

Results
-------

.. list-table::
   :header-rows: 1

   * - Item
     - eco-03
     - eco-04
   * - setup, func and bist, slow corner (ns)
     - -0.071, 2 endpoints
     - -0.109, 5 endpoints, TNS -0.20
   * - hold, every mode and corner
     - -0.066 ns in shift, fast
     - met (worst 0.034 ns)
   * - slew / capacitance misses, slow corner
     - 80 / 55
     - 0 / 1 (``u_tracker/muf[54]`` at 331 fF)
   * - clock-pin slew at typical (limit 150 ps)
     - 294 ps on 8 pins
     - 294 ps on 8 pins
   * - hold buffers, share of cell area
     - 4.81%
     - 4.82%

The ECO's setup repair ended at +0.061 ns on its own estimate, and sign-off
read -0.109 ns on the same path (``u_detector/close_link[1]`` to
``u_tracker/first_q``), so commit 7b7161d raises the ECO's setup margin to
0.2 ns. The ECO's router ended with no violation and no antenna miss.

The clock slew misses are register clock pins hung on upper tree nets far
from their driver, the worst ``u_tracks/dout[31]`` 500 um from a ``buf_8``
of the register tree. At the slow corner the 8 pins read 218 to 379 ps, so
commit d7cd374 gives every register clock pin over 0.2 ns at the slow
corner a ``buf_4`` of its own. On grt-03's routed database that added 6
buffers and left no pin over 0.2 ns on the estimate. It has not been
through routing and sign-off here.

Not run
-------

DRC, LVS and the other checks were not run on this database, and the
0.2 ns setup margin and the clock buffers were not tried on it.
