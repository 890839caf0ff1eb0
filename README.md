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

The picture is the placed layout of run `place-01` (see runs/): macro rows in
the bands of the plan, flush with the west and east core edges.

## Status

The design is **not signed off**. The RTL of every unit, the self-checking
testbench, the reference model and the flow through global placement are in
place, and all eight bench runs pass. Clock tree, routing, GDS and the full
`signoff run` are open. The figures below come from commit 384f58a (bench) and
run `place-01` on commit c5600bc (layout).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner, placed | 8.474 ns, WNS no worse than -0.42 ns before the tree | WNS -0.131 ns, TNS -0.163 ns (ideal clocks) | `place-01` |
| Global-route overflow before detailed routing | 0 | 363 | `place-01` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | bench `test=workload` |
| FFT, nine passes | under 2,600 cycles | 2,360 | bench `test=sweep` |
| BIST, nine macros | under 20,000 cycles | 10,248 | bench `test=bist` |
| Cells | about 31,000 (ceiling 62,000) | 55,331 logic cells without buffers | `synth-01` |
| Utilisation | 56% in a square core | 55.99%, core 1,862.9 x 1,863.5 um, die 2,630 um | `place-01` |
| SRAM-path setup slack | at least 0.4 ns | 0.136 ns at `u_accum0` (placed, estimated) | `make sram_slack` on `place-01` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 17 of 30 (56.7%) before the last bench additions; control draw passed | `bench-01` |
| Hold buffers | under 8% of cell area | not built yet | |
| Static IR drop | at most 3% per rail | not run | |
| Timing at both corners, three modes | met | not run | |

Open items are listed in signoff/pending and tb/pending.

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
