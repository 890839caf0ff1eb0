# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

<img src="runs/figures/clean-06.png" alt="Final layout of run clean-06" width="360">

The picture is the final layout of run `clean-06` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**. Release 1.0 is commit 463d4b7, released
as not signed off, with one open item whose reason is the sign-off
command's, not the design's.

The status, the targets and the exit criteria come from run `clean-06`:
`make signoff NUM_CORES=10 SIGNOFF_JOBS=10` from a clean clone of commit
463d4b7 with an empty HOME and an empty build folder, every stage from synthesis to the
sealed and filled GDS, the whole `signoff run` with `--record`
(runs/signoff.csv), the own checks, the reports and the views. It ended
**SIGNOFF OPEN** with 28 checks passed and `routing` open on its `tool:`
row alone. Every slack, electrical, DRC and LVS item passed, every own
check passed and all 19 views read back.

Five changes landed after release 1.0, and no whole run has been made at
them yet:

* commit 652aa9c times the functional pins in `shift` against the tester's
  window in place of four exceptions (H1 to H4). Run `timing-01` read the
  sign-off timing checks with it on `clean-06`'s final database, and all of
  them passed; the flow stages that read the shift constraints wrote
  `clean-06`'s databases and lists again;
* commit 871e53d runs CI through global placement and scan stitching only
  (run `ci-02`, 1,043 s and 821 s). The placement stage that it splits
  still writes `clean-06`'s placed database, checksum for checksum;
* commit 5c8adfd runs the flow's reports and the views beside the sign-off
  run in `make signoff`; the new target alone built and read back all 19
  views from a copy of `clean-06`'s flow folder (run `views-02`);
* commit 278eab9 adds the bench run `bist_pattern`, which catches one more
  mutant: run `bench-02` passed the bench, coverage and mutant checks on
  the RTL (27 of 30 in the general draw) and the gate-level simulation on
  `clean-06`'s netlists (22 of 22);
* commit 7197207 keeps the hold check of `scan_out` in normal operation in
  place of a hold false path (F18). Run `timing-02` read the sign-off
  timing checks with it on `clean-06`'s final database (21 exceptions, all
  checks passed), and the placement, clock tree, ECO and hold stages on
  `clean-06`'s inputs wrote `clean-06`'s databases again.

Since then the clock tree stage builds a new tree, and main no longer
rebuilds release 1.0's layout (rebuild release 1.0 from commit 463d4b7).
Gates behind a coarse gate are merged into it (their enables ANDed), each
gate is copied into the regions of its registers and drives a buffer for
each leaf cluster, the tree builder takes the gate copies and the ungated
registers as sinks, and no delay cell balances the tree. Run `clock-01`
measured release 1.0's tree and run `clock-02` compared eleven trees at
the tree stage. The chosen one (`l`) has `clk` registers 12 to 16 cells
from the pad (16 to 25), a mean arrival of 2.50 ns at the slow corner of
the tree stage (4.15), a skew of 0.651 ns (0.747), 38 balancing buffers
(419 cells) and a clock power estimate 5% under release 1.0's. Gates at
the leaves cost clock power, because the registers of one enable are
scattered: a gate for each leaf cluster gave 71% more. Run `clock-03`
routed it to the sealed, filled GDS with the flow's setup slack at +0.137 ns
(+0.028) and hold buffers at 2.47% by the flow's count (4.99%); sign-off has
not yet read it. These are the figures of runs, not of a release, and the
aims on the final database are open.

The next steps are `signoff run --only timing` on that layout, then the
whole `make signoff` at the commit that carries the tree, the candidate run
for a release 1.1.

| Open item | Figure in `clean-06` | Cause | Stands in |
|---|---|---|---|
| `routing:top_layer` (`tool:` row) | 40 nets above Metal5, each a signal port on its TopMetal2 bond pad | the item counts port pins, and the ports of a pad-ring chip are its bond pads | the own check `top_layer`: 72,370 routed signal nets, none with a wire or via above Metal5 |

| Class | `clean-05` | `clean-06` | Fix |
|---|---|---|---|
| Setup, slow corner | -0.026 ns | +0.034 ns | the first ECO's hold repair keeps 0.1 ns of setup |
| Hold, every mode and corner | -0.259 ns (shift, slow) | +0.057 ns (shift, fast) | changed nets estimated again after each legalisation, hold repaired in passes |
| Capacitance | 321 fF, 1 pin | met | nets buffered from 0.9 (ECO) and 0.8 (hold stage) of their limits |

## Targets and results of `clean-06`

Every figure in this table comes from run `clean-06` at commit 463d4b7, from
the check named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist | no negative slack | +0.034 ns | `slack` |
| Hold, every mode and corner | no negative slack | +0.057 ns worst (shift, fast); func +0.115, +0.093, +0.064 ns at slow, typical, fast | `slack` |
| Recovery and removal | no negative slack | met | `slack` |
| Slew, capacitance, fanout | Liberty's limits | met, 0 pins over | `electrical` |
| Clock-pin slew at typical | 150 ps | 110 ps | `clocks` |
| Port skew and budgets, every mode | the specification's | met | `clocks`, `constrained` |
| Global-route overflow | 0 | 0 | flow, global route |
| Router and antenna violations | 0 | 0 and 0 | `routing`, `antenna` |
| DRC | no violation | 0 (863 rules and density) | `drc` |
| LVS | clean | 24 of 24 items pass | `lvs` |
| Equivalence, final to synthesized netlist | proved | passes (7,825 of 7,825 registers) | `equiv` |
| Final netlist against the RTL | proved | passes (7 of 7); 7,812 of 7,826 register next states proved, the other 14 rest on 64 random runs of 20,000 cycles with no difference | `rtl` |
| Clock-domain crossings | every crossing named | 15 of 15 | `crossings` |
| Bench on the synthesized and final netlists | passes | 20 of 20 runs, with the BIST output check | `gatesim` |
| Power on the workload | reported | 41.7 mW | `power` |
| Static IR drop | at most 3% per rail | 0.38% (VDD), 0.31% (VSS) | `ir` |
| DC current density | technology LEF limits | worst 43.5% of the limit | `make current_density` |
| SRAM-path setup slack | at least 0.4 ns | 0.831 ns at `u_samples0` A_DOUT[28] | `make sram_slack` |
| Hold buffers | under 8% of cell area | 3.87% | `make hold_buffers` |
| Utilisation | 56% in a square core | 55.56%, core 1,877.28 x 1,878.66 um, die 2,640 um | `make utilisation` |
| Scan shift | every chain shifts | 4 chains of 1,956 to 1,957 flops, every bit out as shifted in | `make scan_shift` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `bench` |
| FFT, nine passes | under 2,600 cycles | 2,360 | `bench` |
| BIST, nine macros | under 20,000 cycles | 10,248 | `bench` |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | `coverage` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (87%), 16 of 20 in control logic (80%) | `mutants` |

The outline is fixed at RTL freeze: core 1,877.28 x 1,878.66 um, die
2,640 um square (6,969,600 um2, a locked goal). The floorplan takes it from
the flow's settings.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| Functional, scan shift and BIST modes close at both corners with the margins | met at sign-off in every mode and corner (setup +0.034 ns, hold +0.057 ns) | `clean-06` |
| Netlist simulation shows BIST passing on all nine macros in under 20,000 cycles | passes, 10,248 cycles, on the synthesized and final netlists | `clean-06` gatesim |
| The two-mode sweep reports the expected mode delays and MUF | passes against the reference model, RTL and netlists | `clean-06` bench and `make full_sweep` |

## Release 1.0

Release 1.0 is commit 463d4b7 (tag `v1.0`), the commit of run `clean-06`,
whose verdict is given under Status: **not signed off**, SIGNOFF OPEN on
the `tool:` row alone. Its flow, RTL, constraints, testbench and sign-off
inputs are those of the run. The commits after it up to 4122c73 add the
run's records and documents and put the run's figures into the reason of
the pending row, which changes no check. The later changes of the
constraints, CI, `make signoff` and the bench are given under Status. The
figures on this page were taken from the run's sign-off report, except
where a later run is named.

Open at release, besides the `tool:` row:

* the exceptions inside one clock that have no testbench assertion or
  proof (F17, F18, H1 to H4), and the views' limits. H1 to H4 and F18 are
  gone since release 1.0, and F17 stays, as a bound (hand-off table below);
* the bond wires over 2.5 mm, in the same table;
* the CI time against its aim of 20 min (1,207 s at the landing of
  463d4b7), met since commit 871e53d, under Building and testing.

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
mutants beside the flow through global placement, scan stitching and
legalisation (`make chains`, without the placement repair), then
`signoff run --early` and the floorplan check on that database, each part
with its own log in build/ci/ and its thread count pinned for a 15-core
machine. Runs from clean clones with an empty HOME passed in 1,043 s
(17.4 min) at commit 871e53d, 821 s at 7d819b9 and 768 s (12.8 min) at
05a3080 (run `ci-02`), which meets the aim of 20 min. Mutants is the long part. The placement repair and every later
stage run only in `make signoff`.

`make model` runs the reference model's self-checks and writes the bench
cases in tests/cases/.

`make signoff` runs every stage to the sealed and filled GDS (clock tree,
shift-mode hold repair, global and detailed routing, the timing ECO, a
second hold round, fill, seal ring), then the whole `signoff run` with
`--record` beside the flow's clock and timing report of each mode (`make
report`) and the hand-off views (`make views`), and last the project's own
checks (`make checks`), which read the sign-off run's results. From a
clean checkout it took 5 h 34 min on 10 threads (run `clean-06`, at 463d4b7,
where the reports and views still came after the own checks): 1 h 32 min to
the end of detailed routing, 1 h 46 min for the ECO and the hold stage,
1 h 50 min for the sign-off run and 19 min for the own checks (9 min),
reports (4 min) and views (7 min).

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
| GDS with seal ring and fill, LEF, Liberty of each corner, final netlist, SPEF of each corner, SDC of each mode | `make views` into build/views/ | built and read back from `clean-06`'s final database by its `make signoff` (19 of 19 views); not signed off. The Liberty models cover func only, and the slow and fast SPEF carry their scale in the C_UNIT header (1.12 PF, 0.88 PF) |
| Pad list and bond diagram in a QFN-64 package of 8 x 8 mm at 0.4 mm pitch | *Caracara-CSR pad list* | no wire crosses; 56 of 64 wires are over 2.5 mm, so the package must be confirmed with the assembly house |
| Constraints with a reason for each exception | *Caracara-CSR timing constraints* | 21 exceptions in run `timing-02` (26 in release 1.0). F17, the one-period bound of `scan_out` in normal operation, has no testbench assertion or proof: it rests on a board rule, listed there. Its hold check stands since run `timing-02` (release 1.0 removes it with F18), and the functional pins in shift are timed as I/O delays since run `timing-01` (release 1.0 bounds them by exceptions H1 to H4). F13 and F14 are backed by the BIST output check, which ran in every bench and gate-level run of `clean-06` |
| BIST and scan protocol | *Caracara-CSR integration notes*, section BIST and scan protocol | figures from `clean-06` |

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
