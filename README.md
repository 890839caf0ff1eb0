# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

<img src="runs/figures/eco-09.png" alt="Final layout of run eco-09" width="360">

The picture is the final layout of run `eco-09` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**, and release 1.0 has not been made.

The last whole `signoff run` is `eco-08`, on commit 5aeed15. Its build
took clean-05's routed database (commit 3745182, whose stages before the
ECO have the same inputs) and ran `make signoff` from the ECO on, with an
empty HOME: both routed ECOs, the final stage, the sealed and filled GDS,
the whole `signoff run` with `--record` (runs/signoff.csv), the own checks,
the reports and the views. It is not a run from a clean checkout. It ended
**SIGNOFF FAIL** with 26 checks passed. Every timing item met, and `slack`
failed only because its pending row had nothing left to cover.
`electrical` was open on one capacitance pin and `routing` on its `tool:`
row. Every own check passed and all 19 views read back.

Run `eco-09` (commit 9637c3c) ran the hold stage again on eco-08's ECO
database with a capacitance margin of 0.8, and `signoff run --only timing`
passed every slack and electrical item on it. DRC, LVS and the other
checks were not run on that database. The slack and electrical rows are
now out of signoff/pending, which holds only the `tool:` row of
`routing:top_layer`.

| Class | `clean-05` | `eco-08` | `eco-09` (timing only) | Fix |
|---|---|---|---|---|
| Setup, slow corner | -0.026 ns | +0.024 ns | +0.034 ns | the first ECO's hold repair keeps 0.1 ns of setup |
| Hold, every mode and corner | -0.259 ns (shift, slow) | +0.057 ns (shift, fast) | +0.058 ns | changed nets estimated again after each legalisation, hold repaired in passes |
| Capacitance | 321 fF, 1 pin | 322.8 fF, 1 pin | met | nets buffered from 0.9 (ECO) and 0.8 (hold stage) of their limits |
| `routing:top_layer` | `tool:` row | `tool:` row | not run | the own check `top_layer` stands in and passes (72,347 nets, none above Metal5, `eco-08`) |

Release 1.0 waits for a whole run from a clean checkout whose open rows are
only `tool:` rows. The next whole `make signoff` at the current commit is
that candidate.

## Targets and results of `eco-08`

Every figure in this table comes from run `eco-08` at commit 5aeed15, from
the check named in the last column, except where `eco-09` is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist | no negative slack | +0.024 ns (`eco-09`: +0.034 ns) | `eco-08` |
| Hold, every mode and corner | no negative slack | +0.057 ns worst (shift, fast); func +0.110, +0.099, +0.064 ns at slow, typical, fast | `eco-08` |
| Recovery and removal | no negative slack | met | `eco-08` |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance miss (322.8 fF); met in `eco-09` | `eco-08`, `eco-09` |
| Clock-pin slew at typical | 150 ps | 109 ps | `eco-08` |
| Port skew and budgets, every mode | the specification's | met | `eco-08` |
| Global-route overflow | 0 | 0 | `clean-05` (the stages before the ECO) |
| Router and antenna violations | 0 | 0 and 0 | `eco-08` |
| DRC | no violation | 0 | `eco-08` |
| LVS | clean | 24 of 24 items pass | `eco-08` |
| Equivalence, final to synthesized netlist | proved | passes | `eco-08` |
| Final netlist against the RTL | proved | passes (7 of 7); 14 of 26,082 compare points rest on 20,000 random cycles | `eco-08` |
| Clock-domain crossings | every crossing named | 15 of 15 | `eco-08` |
| Bench on the synthesized and final netlists | passes | 20 of 20 runs | `eco-08` |
| Power on the workload | reported | 41.7 mW | `eco-08` |
| Static IR drop | at most 3% per rail | 0.38% | `eco-08` |
| DC current density | technology LEF limits | worst 43.5% of the limit | `make current_density` in `eco-08` |
| SRAM-path setup slack | at least 0.4 ns | 0.811 ns at `u_samples0` A_DOUT[28] | `make sram_slack` in `eco-08` |
| Hold buffers | under 8% of cell area | 3.86% | `make hold_buffers` in `eco-08` |
| Utilisation | 56% in a square core | 55.56%, core 1,877.28 x 1,878.66 um, die 2,640 um | `make utilisation` in `eco-08` |
| Scan shift | every chain shifts | 4 chains of 1,956 to 1,957 flops, every bit out as shifted in | `make scan_shift` in `eco-08` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `eco-08` bench |
| FFT, nine passes | under 2,600 cycles | 2,360 | `eco-08` bench |
| BIST, nine macros | under 20,000 cycles | 10,248 | `eco-08` bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | `eco-08` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (87%), 16 of 20 in control logic (80%) | `eco-08` |

The outline is fixed at RTL freeze: core 1,877.28 x 1,878.66 um, die
2,640 um square (6,969,600 um2, a locked goal). The floorplan takes it from
the flow's settings.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| Functional, scan shift and BIST modes close at both corners with the margins | met at sign-off in every mode and corner (setup +0.024 ns, hold +0.057 ns); not yet in a run from a clean checkout | `eco-08`, `eco-09` |
| Netlist simulation shows BIST passing on all nine macros in under 20,000 cycles | passes, 10,248 cycles, on the synthesized and final netlists | `eco-08` gatesim |
| The two-mode sweep reports the expected mode delays and MUF | passes against the reference model, RTL and netlists | `eco-08` bench and `make full_sweep` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
mutants beside the flow through global placement, `signoff run --early` on
the placed database and the floorplan check, each part with its own log in
build/ci/ and its thread count pinned for a 15-core machine. A run from a
clean clone of commit c942ddd with an empty HOME passed in 1,306 s (21.8 min, run `ci-01`),
against an aim of 20 min, which is not met. The flow chain through
placement and the early check (1,306 s) and mutants (1,166 s) are the long
parts. The landing run of commit 68876bc took 2,134 s.

`make model` runs the reference model's self-checks and writes the bench
cases in tests/cases/.

`make signoff` runs every stage to the sealed and filled GDS (clock tree,
shift-mode hold repair, global and detailed routing, the timing ECO, a
second hold round, fill, seal ring), the whole `signoff run` with `--record`, the project's own
checks (`make checks`), the flow's clock and timing report of each mode
(`make report`) and the hand-off views (`make views`). From a clean
checkout it took 5 h 28 min on 10 threads (run `clean-05`, before the
second hold round was added), of which the sign-off run took about 2 h.
From the ECO on it took 3 h 41 min (run `eco-08`).

`make picture` draws the final layout and `make bond-diagram` the bond
diagram.

Tools that the project needs, all found on the PATH: `signoff` (the sign-off
command, version 1.6), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`),
Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with NumPy, matplotlib for the bond
diagram, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Hand-off

| Item | Where | State |
|---|---|---|
| GDS with seal ring and fill, LEF, Liberty of each corner, final netlist, SPEF of each corner, SDC of each mode | `make views` into build/views/ | built and read back from `eco-08`'s final database by its `make signoff` (19 of 19 views); not signed off. The Liberty models cover func only, and the slow and fast SPEF carry their scale in the C_UNIT header (1.12 PF, 0.88 PF) |
| Pad list and bond diagram in a QFN-64 package of 8 x 8 mm at 0.4 mm pitch | *Caracara-CSR pad list* | no wire crosses; 56 of 64 wires are over 2.5 mm, so the package must be confirmed with the assembly house |
| Constraints with a reason for each exception | *Caracara-CSR timing constraints* | two exception groups inside one clock (`scan_out` in normal operation, functional pins in shift) have no testbench assertion or proof, listed there; F13 and F14 are backed by the BIST output check, which has not yet run in a gate-level simulation |
| BIST and scan protocol | *Caracara-CSR integration notes*, section BIST and scan protocol | figures from `clean-05`, the same in `eco-08` |

## Documents

| Document | File |
|---|---|
| Caracara-CSR specification, with floorplan and clocking | doc/plan.rst |
| Caracara-CSR interface, ports, registers and the SPI frame | doc/interface.rst |
| Caracara-CSR pad list, with the bond diagram | doc/pad_list.rst |
| Caracara-CSR timing constraints, clocks, I/O delays and exceptions of each mode | doc/constraints.rst |
| Caracara-CSR integration notes, supplies, reset, pin timing, BIST and scan protocol, hand-off views | doc/integration.rst |
| Caracara-CSR design review | doc/design_review.rst |
| Caracara-CSR verification, the test plan and its results | doc/verification.rst |
| Runs, the record of implementation runs | runs/runs.rst |
