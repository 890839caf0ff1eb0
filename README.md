# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

<img src="runs/figures/clean-05.png" alt="Final layout of run clean-05" width="360">

The picture is the final layout of run `clean-05` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**, and release 1.0 has not been made. The
last whole sign-off run is `clean-05` at commit 3745182: `make signoff`
from a clean checkout with an empty HOME, every stage to the sealed and
filled GDS, the whole `signoff run` with `--record` (runs/signoff.csv),
the own checks, the reports and the views. It ended **SIGNOFF FAIL** with
26 checks passed, `electrical` failed, and `slack` and `routing` open on
their pending rows. Every own check passed. The table of targets below is
that run's.

| Class | `clean-05` | Cause |
|---|---|---|
| Setup, slow corner | -0.026 ns, 4 endpoints, `u_fft_loader/load_addr` to `u_sample_writer/head_index` | a cross-unit path; clean-04's 20 misses from `host_slot_ahead` are gone with the slot copies of 3745182 |
| Hold, slow corner | -0.093 ns, 2 endpoints in func and bist, scan hops in `u_detector` | the ECO's hold repair stopped at -0.110 ns on setup-limited endpoints (RSZ-0064) |
| Hold, fast corner | -0.108 ns, 13 endpoints, `u_sample_writer/head_iq` | 1 ns of local clock skew between a gated branch and the ungated register tree |
| Hold, shift | -0.259 ns at the slow corner, `scan_in[1]` to `u_spi_slave/miso` | an ECO driver buffer on the path after the shift hold list was read |
| Capacitance | 321 fF against 300 fF, one pin (`u_detector/his_din[82]`) | the ECO read the pin under its limit before its edits and reroute |
| `routing:top_layer` | fails on the 40 bond-pad ports on TopMetal2 | a `tool:` pending row; the own check `top_layer` stands in and passes (72,155 nets, none above Metal5) |

Commit 6ae5819 adds a second hold round on the ECO's routed database
(stage 6_7_hold, `flow/eco_hold.tcl`). Run `eco-07` ran it on
`clean-05`'s ECO database, and `signoff run --only timing` on the result
met hold at the typical and fast corners in every mode and left -0.072 ns
on one scan hop at the slow corner, with setup at -0.032 ns and the same
capacitance pin. That stage has not yet been through a whole run, so the
figures of this page are `clean-05`'s. The ECO steps that both rounds share
were then moved into flow/common.tcl with their commands unchanged, which
was checked by parsing and by a partial session, not by a run. signoff/pending holds the slack
and electrical rows with `clean-05`'s figures and the `tool:` row.

Release 1.0 waits for a whole run whose open rows are only `tool:` rows or
rows that three attempts have missed. The flow changed after `clean-05`,
so the next whole `make signoff` is the candidate release run.

## Targets and results of `clean-05`

Every figure in this table comes from run `clean-05` at commit 3745182,
from the check named in the last column.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist | no negative slack | -0.026 ns, 4 of 17,309 endpoints | `clean-05` |
| Hold, every mode and corner | no negative slack | -0.093 ns slow, -0.108 ns fast (func, bist); -0.259 ns slow, -0.153 ns fast (shift) | `clean-05` |
| Recovery and removal | no negative slack | met | `clean-05` |
| Slew, capacitance, fanout | Liberty's limits | 1 capacitance miss (321 fF) at the slow corner; slew and fanout met | `clean-05` |
| Clock-pin slew at typical | 150 ps | 94 ps | `clean-05` |
| Port skew and budgets, every mode | the specification's | met | `clean-05` |
| Global-route overflow | 0 | 0 | `clean-05` |
| Router and antenna violations | 0 | 0 and 0 | `clean-05` |
| DRC | no violation | 0 | `clean-05` |
| LVS | clean | 24 of 24 items pass | `clean-05` |
| Equivalence, final to synthesized netlist | proved | passes | `clean-05` |
| Final netlist against the RTL | proved | passes (7 of 7); 14 of 26,082 compare points rest on 20,000 random cycles | `clean-05` |
| Clock-domain crossings | every crossing named | 15 of 15 | `clean-05` |
| Bench on the synthesized and final netlists | passes | 20 of 20 runs | `clean-05` |
| Power on the workload | reported | 41.7 mW | `clean-05` |
| Static IR drop | at most 3% per rail | 0.38% | `clean-05` |
| DC current density | technology LEF limits | worst 43.3% of the limit | `make current_density` in `clean-05` |
| SRAM-path setup slack | at least 0.4 ns | 0.787 ns at `u_samples0` A_DOUT[27] | `make sram_slack` in `clean-05` |
| Hold buffers | under 8% of cell area | 3.65% | `make hold_buffers` in `clean-05` |
| Utilisation | 56% in a square core | 55.56%, core 1,877.28 x 1,878.66 um, die 2,640 um | `make utilisation` in `clean-05` |
| Scan shift | every chain shifts | 4 chains of 1,956 to 1,957 flops, every bit out as shifted in | `make scan_shift` in `clean-05` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `clean-05` bench |
| FFT, nine passes | under 2,600 cycles | 2,360 | `clean-05` bench |
| BIST, nine macros | under 20,000 cycles | 10,248 | `clean-05` bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | `clean-05` |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (87%), 16 of 20 in control logic (80%) | `clean-05` |

The outline is fixed at RTL freeze: core 1,877.28 x 1,878.66 um, die
2,640 um square (6,969,600 um2, a locked goal). The floorplan takes it from
the flow's settings.

## Exit criteria

| Criterion | Result | Run |
|---|---|---|
| Functional, scan shift and BIST modes close at both corners with the margins | not yet: setup -0.026 ns, hold -0.108 ns (func) and -0.259 ns (shift) | `clean-05` |
| Netlist simulation shows BIST passing on all nine macros in under 20,000 cycles | passes, 10,248 cycles, on the synthesized and final netlists | `clean-05` gatesim |
| The two-mode sweep reports the expected mode delays and MUF | passes against the reference model, RTL and netlists | `clean-05` bench and `make full_sweep` |

## Building and testing

The test command, which continuous integration runs, is:

    make ci

It runs the sign-off command's lock, design and bench checks, coverage and
mutants beside the flow through global placement, `signoff run --early` on
the placed database and the floorplan check, each part with its own log in
build/ci/ and its thread count pinned for a 15-core machine. The landing
run of commit a0a8d18 passed in 1,412 s (23.5 min), against an aim of 20
min. Placement is the longest part, at 6 threads.

`make model` runs the reference model's self-checks and writes the bench
cases in tests/cases/.

`make signoff` runs every stage to the sealed and filled GDS (clock tree,
shift-mode hold repair, global and detailed routing, the timing ECO, a
second hold round, fill, seal ring), the whole `signoff run` with `--record`, the project's own
checks (`make checks`), the flow's clock and timing report of each mode
(`make report`) and the hand-off views (`make views`). From a clean
checkout it took 5 h 28 min on 10 threads (run `clean-05`, before
the second hold round was added), of which the sign-off run took about
2 h.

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
| GDS with seal ring and fill, LEF, Liberty of each corner, final netlist, SPEF of each corner, SDC of each mode | `make views` into build/views/ | built and read back from `clean-05`'s final database by its `make signoff` (19 of 19 views); not signed off |
| Pad list and bond diagram in a QFN-64 package of 8 x 8 mm at 0.4 mm pitch | *Caracara-CSR pad list* | no wire crosses; 56 of 64 wires are over 2.5 mm, so the package must be confirmed with the assembly house |
| Constraints with a reason for each exception | *Caracara-CSR timing constraints* | three exception groups inside one clock have no testbench assertion yet, listed there |
| BIST and scan protocol | *Caracara-CSR integration notes*, section BIST and scan protocol | figures from `clean-05` |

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
