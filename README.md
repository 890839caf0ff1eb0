# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

<img src="runs/figures/clean-16.png" alt="Final layout of run clean-16" width="360">

The picture is the final layout of run `clean-16` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**. Release 1.3 (commit 9dbae2d, run
`clean-10`) is the last layout whose whole `signoff run` finished: it
ended SIGNOFF FAIL on setup (-0.085 ns), and its RTL still has the three
faults that main mends (a frame complete at a front-end change starts the
resumed strip, a frame begun after a change is paused behind a lost frame,
and a one-word read next to a memory window sets `STATUS.HOST_ERROR`
during BIST).

Run `clean-16` is the layout of main's RTL (1e0315b) with the flow of
66e9ad4: the tree builder's long-wire repair left out, late clock branches
strengthened at global routing, and the setup round's estimate of the nets
that it touches scaled to the routed wires. Its final database meets setup
and hold in every mode and corner: the flow's report on the final
extraction reads +0.131 ns of setup in func and bist and +0.064 ns of hold
worst (shift), and in shift the latest register is 0.56 ns after the mean
at the slow corner (1.50 ns in run `clean-14`). Its `signoff run` passed
design, structure, antenna, placement, equiv, grid, bench, crossings,
parasitics, electrical, corners, macros, exceptions, constrained, sdc,
coverage, power, lvs, ir, gatesim (24 of 24), rtl and mutants; `slack` and `clocks` failed only on the pending rows of the
setup and port-skew misses of run `clean-14`, under which nothing failed
any more. Those rows are now removed (8bd3251), and at that commit
`signoff run --only slack,clocks` of the same final database passed both
(setup +0.131 ns, hold +0.064 ns). `size` and `routing`
stay open on their pending rows. The run was stopped at the landing
with `drc` still running, so DRC, the lock-level items, the record and the
own checks have no result on this layout (runs/clean-16.rst). `clean-16` took run `clean-15`'s
databases up to placement, and two stages were run again after they
stopped on an estimator error, so it is not one uninterrupted `make
signoff` from a clean clone; none has been run of 66e9ad4.

| Open item | Figure | Cause | Stands in |
|---|---|---|---|
| Whole sign-off of main | `clean-16`: every timing item met; DRC and the own checks not run to the end | no uninterrupted `make signoff` of main from a clean clone has been run | none |
| `size:cells` | 56,493 logic cells, buffers and ties aside, against 46,500 (1.5 times the planned 31,000) | the four lanes' CIC state and mixers and the FFT's multipliers; synthesis already maps for area. At 56% utilisation the die is 2,640 um square against the planned 2,525 um, 0.59 mm2 (9.3%) more | none (*Caracara-CSR specification*, section Size) |
| `routing:top_layer` (`tool:` row) | 40 nets above Metal5, each a signal port on its TopMetal2 bond pad | the item counts port pins, and the ports of a pad-ring chip are its bond pads | the own check `top_layer`: 71,480 routed signal nets in `clean-10`, none with a wire or via above Metal5 |

Also open, outside the sign-off command: the clock skew and clock power
aims of release 1.1's tree (runs `clock-02` and `clock-04`), Liberty views
of `func` only, 56 of 64 bond wires over 2.5 mm (hand-off table below), and the
weaknesses that probes found outside the bench (*Caracara-CSR
verification*, section Known weaknesses), among them bin 0 of the first
sweep after a chip reset, which differs from the reference model.

The table below gives release 1.3's figures; only the rows marked
`clean-16` come from the new layout.

## Targets and results of `clean-10`

Every figure in this table comes from run `clean-10` at commit 9dbae2d,
from the check named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist, `clean-16` | no negative slack | +0.131 ns | `slack` at 8bd3251 |
| Hold, every mode and corner, `clean-16` | no negative slack | +0.064 ns worst (shift); func +0.100 ns by the flow's report | `slack` at 8bd3251 |
| Port skew in shift, slow, `clean-16` | 1.2 ns after the mean | 0.56 ns (latest of 7,854 registers, flow's clock report) | `clocks` at 8bd3251 passes |
| Setup, slow corner, func and bist | no negative slack | **-0.085 ns**, 1 endpoint | `slack` |
| Hold, every mode and corner | no negative slack | +0.033 ns worst (shift, fast); func +0.232, +0.149, +0.099 ns at slow, typical, fast | `slack` |
| Recovery and removal | no negative slack | met | `slack` |
| Slew, capacitance, fanout | Liberty's limits | met, 0 pins over | `electrical` |
| Clock-pin slew at typical | 150 ps | 75 ps | `clocks` |
| Port skew and budgets, every mode | the specification's | met | `clocks`, `constrained` |
| Size, logic cells without buffers and ties | 46,500 | **55,808** | `size` |
| Global-route overflow | 0 | 0 | flow, global route |
| Router and antenna violations | 0 | 0 and 0 | `routing`, `antenna` |
| DRC | no violation | 0 (863 rules and density) | `drc` |
| LVS | clean | 24 of 24 items pass | `lvs` |
| Equivalence, final to synthesized netlist | proved | passes: next state, clock and edge, reset and set of 7,848 of 7,848 registers | `equiv` |
| Final netlist against the RTL | proved | passes (7 of 7); 7,823 of 7,849 register next states proved, the other 26 rely on 64 random runs of 20,000 cycles with no difference | `rtl` |
| Clock-domain crossings | every crossing named | 14 of 14 items | `crossings` |
| Bench on the RTL | passes | 12 of 12 runs | `bench` |
| Bench runs together on the RTL | under 40 s | 25.2 s (`rtl_simulation_s`) | `bench` |
| Bench on the synthesized and final netlists | passes | 24 of 24 items (12 bench runs on each netlist, from three random starts and all ones) | `gatesim` |
| Power on the workload | reported | 39.64 mW (clock 13.00 mW, pads 0.09 mW) | `power` |
| Static IR drop | at most 3% per rail | 0.471% (VDD), 0.319% (VSS) | `ir` |
| DC current density | technology LEF limits | worst 50.0% of the limit | `make current_density` |
| SRAM-path setup slack | at least 0.4 ns | 1.187 ns at `u_tracks` A_DOUT[0] | `make sram_slack` |
| Hold buffers, every hold cell | under 8% of cell area | 3.34% (2,519 hold cells) | `make hold_buffers` |
| Utilisation | 56% in a square core | 55.86%, core 1,877.28 x 1,878.66 um, die 2,640 um | `make utilisation` |
| Scan shift | every chain shifts | 4 chains of 1,962 flops, every bit out as shifted in (with the check of 0a761ea; at 9dbae2d the check stopped at the end of chain 0) | `make scan_shift` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `bench` |
| FFT, nine passes | under 2,600 cycles | 2,360 | `bench` |
| BIST, nine macros | under 20,000 cycles | 10,248 | `bench` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.4% of branches | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 17 of 20 in control logic (85%) | `mutants` |

The outline is fixed at RTL freeze: core 1,877.28 x 1,878.66 um, die
2,640 um square (6,969,600 um2, a locked goal). The floorplan takes it from
the flow's settings.

The hold buffer check counts every cell that a hold repair inserts, the
flow's own shift and branch delays among them. By that count release 1.1
(run `clean-07`) had about 2.48% (27,274 um2 of hold cells by the flow's
report, where the earlier check counted 1.87%), and release 1.0 (run
`clean-06`) 4.99% by the flow's report (3.87% by the earlier check).

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| Functional, scan shift and BIST modes close at both corners with the margins | met on `clean-16` (setup +0.131 ns, hold +0.064 ns, `slack` and `clocks` pass), which is not a whole sign-off; missed on release 1.3 (setup -0.085 ns, `clean-10`) | `clean-16`, `clean-10` |
| Netlist simulation shows BIST passing on all nine macros in under 20,000 cycles | passes, 10,248 cycles, on the synthesized and final netlists | `clean-10` gatesim |
| The two-mode sweep reports the expected mode delays and MUF | passes against the reference model, RTL and netlists | `clean-10` bench and gatesim, `make full_sweep` |

## Releases

| Release | Commit | Layout | State |
|---|---|---|---|
| 1.3 | 9dbae2d | run `clean-10`: the repaired RTL, `scan_out` gated in the main flow, the setup round | not signed off: setup -0.085 ns, size, and the `tool:` row |
| 1.2 | 056a30d | release 1.1's final database with the `scan_out` ECO (`make signoff` at that commit; the scripts and patches stay in eco/, outside the build and CI) | not released as a whole run: runs `scan-out-01` to `scan-out-06` signed off routing and the frozen items; a whole `make signoff` of it was not completed |
| 1.1 | 06d3f59 | run `clean-07`, a new clock tree | SIGNOFF OPEN on the `tool:` row under the limits of its time (a size bar of 93,000 cells) |
| 1.0 | 463d4b7 | run `clean-06` | SIGNOFF OPEN on the `tool:` row under the limits of its time |

Release 1.1's clock tree is described in *Caracara-CSR specification*,
section Clock tree, and its comparison with release 1.0's in runs
`clock-01` to `clock-04`.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
mutants, beside the flow through global placement, scan stitching and
legalisation (`make chains`, without the placement repair), then
`signoff run --early` and the floorplan check on that database, each part
with its own log in build/ci/ and its thread count pinned for a 15-core
machine. Continuous integration of the last landing before these changes
passed in 972 s. Mutants is the long part. The placement repair and every
later stage run only in `make signoff`.

`make model` runs the reference model's self-checks and writes the bench
cases in tests/cases/.

`make signoff` builds the layout and signs it off: synthesis, floorplan,
scan insertion, supply grid, placement with scan stitching, clock tree,
shift-mode hold repair, global and detailed routing, the timing ECO, the
hold stage, the setup round, the final stage, seal ring and fill, then the
whole `signoff run` of `signoff/caracara.toml` with `--record` beside the
flow's reports and the hand-off views, and last the project's own checks.
On 10 threads run `clean-09` took 1 h 30 min from a clean clone to the
sealed and filled GDS, and run `clean-10` took 1 h 17 min for the sign-off
run with the reports and views beside it and 3 min for the own
checks.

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
| GDS with seal ring and fill, LEF, Liberty of each corner, final netlist, SPEF of each corner, SDC of each mode | `make views` into build/views/ | built and read back from `clean-10`'s final database (19 of 19 views); not signed off. The Liberty models cover func only, and the slow and fast SPEF carry their scale in the C_UNIT header (1.12 PF, 0.88 PF) |
| Pad list and bond diagram in a QFN-64 package of 8 x 8 mm at 0.4 mm pitch | *Caracara-CSR pad list* | drawn from `clean-10`'s final database; no wire crosses; 56 of 64 wires are over 2.5 mm, so the package must be confirmed with the assembly house |
| Constraints with a reason for each exception | *Caracara-CSR timing constraints* | 20 exceptions (run `clean-10`). `scan_out` is constant outside test mode, so it needs none. F13 and F14 are backed by the BIST output check, and F1 and F2 by the output hold check, which run in every bench and gate-level run |
| BIST and scan protocol | *Caracara-CSR integration notes*, section BIST and scan protocol | figures from `clean-10` |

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
