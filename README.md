# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

![Routed layout](runs/figures/route-01.png)

The picture is the final layout of run `route-01` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**. The flow runs from RTL to a sealed and
filled GDS, and a whole `signoff run` has been made on it (run `route-01`,
flow of commit c0e4810). It ends SIGNOFF FAIL with 20 checks passed: setup misses
by 2.65 ns on long nets between the logic bands, and the slew, clock, density
and RTL-match checks fail.
Commit 8056cd0 lists the crossings and lockup latches that the run found
unlisted. The RTL is not frozen. Bench figures come from commit eff30e8.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func | no negative slack | -2.651 ns, 61 of 16,717 endpoints, TNS -35.1 ns | `route-01` |
| Hold, every mode and corner | no negative slack | -0.062 ns (shift), -0.057 ns (func) | `route-01` |
| Recovery | no negative slack | -0.266 ns on the chip reset tree | `route-01` |
| Slew, capacitance, fanout | Liberty's limits | 212 slew and 64 capacitance misses, one clock buffer at fanout 16 | `route-01` |
| Clock-pin slew at typical | 150 ps | 659 ps on 20 pins | `route-01` |
| Global-route overflow | 0 | 0 | `route-01` |
| Router and antenna violations | 0 | 0 and 0 | `route-01` |
| DRC | no violation | 19 density items (Metal2 global, Metal2 to Metal5 windows), other decks clean | `route-01` |
| LVS | clean | 24 of 24 items pass | `route-01` |
| Equivalence, final to synthesized netlist | proved | passes | `route-01` |
| Final netlist against the RTL | proved | 760 of 7,468 registers unmatched, one reported different | `route-01` |
| Bench on the synthesized and final netlists | passes | passes from four starts | `route-01` |
| Power on the workload | reported | 42.4 mW | `route-01` |
| Static IR drop | at most 3% per rail | passes on VDD and VSS | `route-01` |
| DC current density | technology LEF limits | worst 31.2% of the limit | `make current_density` on `route-01` |
| SRAM-path setup slack | at least 0.4 ns | 0.193 ns at `u_accum1` A_DOUT[8] | `make sram_slack` on `route-01` |
| Hold buffers | under 8% of cell area | 4.17% | `route-01` |
| Utilisation | 56% in a square core | 56.05%, core 1,861.44 x 1,859.76 um, die 2,630 um | `route-01` |
| Scan shift | every chain shifts | 4 chains of 1,880 to 1,881 flops, every bit out as shifted in | `make scan_shift` on `route-01` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | bench `test=workload` |
| FFT, nine passes | under 2,600 cycles | 2,360 | bench `test=sweep` |
| BIST, nine macros | under 20,000 cycles | 10,248 | bench `test=bist` |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches | `route-01` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 21 of 30 (70%); control draw 15 of 20 passes | eff30e8 |

Two changes followed route-01 and have not been through a whole sign-off run
yet. Commit 530cc2b registers the lane host bus and holds every unit in its
band during placement: at global route after repair, run `grt-02` reads
WNS -0.079 ns and hold -0.031 ns, against -1.012 ns and -0.261 ns for the
flow of route-01, and -1.495 ns once routed and extracted, against
-2.498 ns at the same point of route-01. The project's own metal fill (`flow/metal_fill.py`, run
`fill-01`) clears the 19 density items on route-01's GDS.

Every miss stands in signoff/pending with its figure. The routing check
counts the signal ports, which a pad ring puts on the TopMetal2 bond pads,
as nets above Metal5, so that item cannot pass with bond pads as ports. It is
listed as a limit that does not fit the pad ring.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the flow
through global placement, `signoff run --early` on the placed database and the
floorplan check. `make model` runs the reference model's self-checks and
writes the bench cases in tests/cases/.

`make signoff` runs every stage to the GDS (clock tree, shift-mode hold
repair, global and detailed routing, the timing ECO, fill, seal ring), then
the whole `signoff run` and the project's own checks (`make checks`). It takes
four to five hours on 8 threads. `make picture` draws the final layout.

Tools that the project needs, all found on the PATH: `signoff` (the sign-off
command, version 1.6), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3 with
NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Documents

- doc/plan.rst, the specification with floorplan and clocking
- doc/interface.rst, ports, registers and the SPI frame
- doc/design_review.rst, the review of the plan
- doc/verification.rst, the test plan
- runs/, the record of implementation runs
