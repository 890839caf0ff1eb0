# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

![Placed layout](runs/figures/place-01.png)

The picture is the placed layout of run `place-01` (see runs/).

## Status

The design is **not signed off**. It has been taken through synthesis,
floorplan, scan replacement, power grid and global placement. Clock tree,
routing, GDS and the full `signoff run` are open.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 118 MHz (8.474 ns) | see runs/ | `place-01` |
| FFT, nine passes | under 2,600 cycles | see runs/ | bench `test=sweep` |
| BIST, nine macros | under 20,000 cycles | see runs/ | bench `test=bist` |
| Throughput | 2.0 cycles per sample, no drops | see runs/ | bench `test=workload` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, the flow through
global placement, `signoff run --early` on the placed database and the
floorplan check. `make model` runs the reference model's self-checks and
writes the bench cases in tests/cases/.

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
