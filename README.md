# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

<img src="runs/figures/clean-17.png" alt="Final layout of run clean-17" width="360">

The picture is the final layout of run `clean-17` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**. Run `clean-17` is one whole `make
signoff` of commit b451d44 from a clean clone, and it is release 1.4.
Its `signoff run` ends SIGNOFF OPEN: 26 checks pass, and `size` and
`routing` fail only on their pending rows (below). Every timing item is met in every mode
and corner: setup +0.131 ns in func and bist, hold +0.064 ns worst (shift),
and in shift the latest register arrives 0.56 ns after the mean at the slow
corner, against 1.2 ns. DRC (863 rules and density) and LVS
(24 of 24 items) are clean, the project's own checks all pass, and the
hand-off views were built and read back from its final database. Every
figure below comes from that run. Later commits on main change documents,
script comments and the bench, not the RTL or the flow.

Commit 8c9caf6 adds a check to the bench's host run: while link 3 runs four
frames of its own, the host reads lane 2's accumulator words, which share
the macro `u_accum1`, and each must keep the case's value, so a detector
access in a host slot shows (*Caracara-CSR verification*, section Runs). Run `bench-03` took `.ci/run` at that commit
from a clean clone (CI PASS in 1,059 s: bench 12 of 12 runs, coverage and
mutants with clean-17's figures and survivors) and gatesim on the netlists
of a rebuild of clean-17's layout (`make gds` of cad5ba2 on 14 threads, with
clean-17's 519,335 vias after detailed routing and its wire scale of 1.173):
24 of 24 items pass, the new check in all eight host runs.

The RTL of release 1.4 is main's RTL of 1e0315b. It mends the three faults
that release 1.3 (commit 9dbae2d, run `clean-10`) still has: a frame complete
at a front-end change starts the resumed strip, a frame begun after a
change is paused behind a lost frame, and a one-word read next to a memory
window sets `STATUS.HOST_ERROR` during BIST.

| Open item | Figure | Cause | Stands in |
|---|---|---|---|
| `size:cells` | 56,493 logic cells, buffers and ties aside, against 46,500 (1.5 times the planned 31,000) | the four lanes' CIC state and mixers and the FFT's multipliers; synthesis already maps for area. At 56% utilisation the die is 2,640 um square against the planned 2,525 um, 0.59 mm2 (9.3%) more | none (*Caracara-CSR specification*, section Size) |
| `routing:top_layer` (`tool:` row) | 40 nets above Metal5, each a signal port on its TopMetal2 bond pad | the item counts port pins, and the ports of a pad-ring chip are its bond pads | the own check `top_layer`: 72,052 routed signal nets in `clean-17`, none with a wire or via above Metal5 |

Also open, outside the sign-off command: the clock skew and clock power
aims of release 1.1's tree (runs `clock-02` and `clock-04`), Liberty views
of `func` only, 56 of 64 bond wires over 2.5 mm (hand-off table below), and the
weaknesses that probes found outside the bench (*Caracara-CSR
verification*, section Known weaknesses), among them bin 0 of the first
sweep after a chip reset, which differs from the reference model.

## Targets and results of `clean-17`

Every figure in this table comes from run `clean-17` at commit b451d44,
from the check named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist | no negative slack | +0.131 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.064 ns worst (shift, fast); func +0.133, +0.147, +0.100 ns at slow, typical, fast | `slack` |
| Recovery and removal | no negative slack | met | `slack` |
| Slew, capacitance, fanout | Liberty's limits | met, 0 pins over | `electrical` |
| Clock-pin slew at typical | 150 ps | 78 ps | `clocks` |
| Port skew in shift, slow | 1.2 ns after the mean | 0.56 ns | `clocks` |
| Port skew and budgets, every mode | the specification's | met | `clocks`, `constrained` |
| Size, logic cells without buffers and ties | 46,500 | **56,493** | `size` |
| Global-route overflow | 0 | 0 | flow, global route |
| Router and antenna violations | 0 | 0 and 0 | `routing`, `antenna` |
| DRC | no violation | 0 (863 rules and density) | `drc` |
| LVS | clean | 24 of 24 items pass | `lvs` |
| Equivalence, final to synthesized netlist | proved | passes: next state, clock and edge, reset and set of 7,852 of 7,852 registers | `equiv` |
| Final netlist against the RTL | proved | passes (7 of 7); 7,833 of 7,853 register next states proved, the other 20 compare points rest on 64 random runs of 20,000 cycles with no difference | `rtl` |
| Clock-domain crossings | every crossing named | 14 of 14 items | `crossings` |
| Bench on the RTL | passes | 12 of 12 runs | `bench` |
| Bench runs together on the RTL | under 40 s, the sign-off command's advice | **56.6 s** (`rtl_simulation_s`) in the whole run; 60 s in a `signoff run --only bench` of its own, the twelve runs' wall times added (0.1 to 7.8 s each) | `bench` |
| Bench on the synthesized and final netlists | passes | 24 of 24 items (12 bench runs on each netlist, from three random starts and all ones) | `gatesim` |
| Power on the workload | reported | 39.89 mW (clock 13.27 mW, pads 0.09 mW) | `power` |
| Static IR drop | at most 3% per rail | 0.375% (VDD), 0.308% (VSS) | `ir` |
| DC current density | technology LEF limits | worst 55.9% of the limit | `make current_density` |
| SRAM-path setup slack | at least 0.4 ns | 1.132 ns at `u_tracks` A_DOUT[6] | `make sram_slack` |
| Hold buffers, every hold cell | under 8% of cell area | 3.28% (2,402 hold cells) | `make hold_buffers` |
| Utilisation | 56% in a square core | 55.81%, core 1,877.28 x 1,878.66 um, die 2,640 um | `make utilisation` |
| Scan shift | every chain shifts | 4 chains of 1,963 flops, every bit out as shifted in | `make scan_shift` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `bench` |
| FFT, nine passes | under 2,600 cycles | 2,360 | `bench` |
| BIST, nine macros | under 20,000 cycles | 10,248 | `bench` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.4% of branches | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 16 of 20 in control logic (80%) | `mutants` |

The outline is fixed at RTL freeze: core 1,877.28 x 1,878.66 um, die
2,640 um square (6,969,600 um2, a locked goal). The floorplan takes it from
the flow's settings.

The hold buffer check counts every cell that a hold repair inserts, the
flow's own shift and branch delays among them.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| Functional, scan shift and BIST modes close at both corners with the margins | met: setup +0.131 ns, hold +0.064 ns, `slack` and `clocks` pass | `clean-17` |
| Netlist simulation shows BIST passing on all nine macros in under 20,000 cycles | passes, 10,248 cycles, on the synthesized and final netlists | `clean-17` gatesim |
| The two-mode sweep reports the expected mode delays and MUF | passes against the reference model, RTL and netlists | `clean-17` bench and gatesim, `make full_sweep` |

## Releases

| Release | Commit | Layout | State |
|---|---|---|---|
| 1.4 | b451d44 | run `clean-17`: one whole `make signoff` from a clean clone; the RTL mends of 1e0315b, the tree without the builder's long-wire repair, late clock branches strengthened at global routing, the setup round on a scaled estimate | SIGNOFF OPEN on `size` and the `tool:` row; every timing item, DRC and LVS met |
| 1.3 | 9dbae2d | run `clean-10`: the repaired RTL, `scan_out` gated in the main flow, the setup round | not signed off: setup -0.085 ns, size, and the `tool:` row; its RTL has the three faults that release 1.4 mends |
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
machine. In run `bench-03` at 8c9caf6 it passed in 1,059 s from a clean
clone. Mutants is the long part. The placement repair and every
later stage run only in `make signoff`.

`make model` runs the reference model's self-checks and writes the bench
cases in tests/cases/.

`make signoff` builds the layout and signs it off: synthesis, floorplan,
scan insertion, supply grid, placement with scan stitching, clock tree,
shift-mode hold repair, global and detailed routing, the timing ECO, the
hold stage, the setup round, the final stage, seal ring and fill, then the
whole `signoff run` of `signoff/caracara.toml` with `--record` beside the
flow's reports and the hand-off views, and last the project's own checks.
On 14 threads (`NUM_CORES=14 SIGNOFF_JOBS=14`) run `clean-17` took
2 h 33 min from a clean clone to the sealed and filled GDS, 2 h 3 min for
the sign-off run with the reports and views beside it (one DRC deck ran
1 h 39 min on one thread), and 10 min for the own checks.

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
| GDS with seal ring and fill, LEF, Liberty of each corner, final netlist, SPEF of each corner, SDC of each mode | `make views` into build/views/ | built and read back from `clean-17`'s final database (19 of 19 views); not signed off. The Liberty models cover func only, and the slow and fast SPEF carry their scale in the C_UNIT header (1.12 PF, 0.88 PF) |
| Pad list and bond diagram in a QFN-64 package of 8 x 8 mm at 0.4 mm pitch | *Caracara-CSR pad list* | drawn from `clean-17`'s final database; no wire crosses; 56 of 64 wires are over 2.5 mm, so the package must be confirmed with the assembly house |
| Constraints with a reason for each exception | *Caracara-CSR timing constraints* | 20 exceptions (run `clean-17`). `scan_out` is constant outside test mode, so it needs none. F13 and F14 are backed by the BIST output check, and F1 and F2 by the output hold check, which run in every bench and gate-level run |
| BIST and scan protocol | *Caracara-CSR integration notes*, section BIST and scan protocol | figures from `clean-17` |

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
