# Caracara-CSR

Caracara-CSR is a four-link oblique chirp-sounder receiver in IHP SG13G2 at
118 MHz. It takes one 14-bit, 59 MSPS ADC stream, dechirps it against four
chirp replicas started from GPS 1 PPS, decimates each lane by 4,096, turns
every frame of 512 samples into a delay profile with one shared radix-2 FFT,
integrates the profiles into ionogram strips and tracks up to eight
propagation modes per link with their band edges and maximum usable frequency.
Configuration and readout go over SPI. The chip is one flat level with nine
SRAM macros and a 64-pad ring.

![Routed layout](runs/figures/clean-01.png)

The picture is the final layout of run `clean-01` (see runs/), with the
TopMetal straps hidden: macro rows in the bands of the plan, flush with the
west and east core edges, seal ring and fill.

## Status

The design is **not signed off**. `make signoff` has been run from a clean
checkout of commit 1eb7280 with an empty HOME (run `clean-01`): every stage
to the sealed and filled GDS, the whole `signoff run` with `--record`
(which writes runs/signoff.csv) and the own checks. It ends SIGNOFF FAIL with 22 checks
passed. Six fail on pending rows (mutants, rtl, routing, slack, clocks,
electrical), and drc and record failed only because their pending rows had
nothing left to cover: density is clean on the own metal fill and the run
was recorded. Those two rows are removed since. The RTL is not frozen.
The table's figures come from `clean-01` (commit 1eb7280) unless stated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, func and bist | no negative slack | -5.025 ns, 199 of 16,776 endpoints, TNS -87.7 ns | `clean-01` |
| Hold, every mode and corner | no negative slack | -0.097 ns (shift, fast), -0.006 ns (func) | `clean-01` |
| Recovery | no negative slack | met | `clean-01` |
| Slew, capacitance, fanout | Liberty's limits | 91 slew and 75 capacitance misses, one clock buffer at fanout 16 | `clean-01` |
| Clock-pin slew at typical | 150 ps | 272 ps on 11 pins | `clean-01` |
| Port skew in shift | 1.2 ns | 1.345 ns at the ADC capture registers | `clean-01` |
| Global-route overflow | 0 | 0 | `clean-01` |
| Router and antenna violations | 0 | 0 and 0 | `clean-01` |
| DRC | no violation | 0 (863 rules and density) | `clean-01` |
| LVS | clean | 24 of 24 items pass | `clean-01` |
| Equivalence, final to synthesized netlist | proved | passes | `clean-01` |
| Final netlist against the RTL | proved | 2,936 of 7,711 registers differ (merged in synthesis) | `clean-01` |
| Bench on the synthesized and final netlists | passes | passes from four starts | `clean-01` |
| Power on the workload | reported | 39.7 mW | `clean-01` |
| Static IR drop | at most 3% per rail | 0.37% VDD, 0.35% VSS | `clean-01` |
| DC current density | technology LEF limits | worst 46.4% of the limit | `make current_density` in `clean-01` |
| SRAM-path setup slack | at least 0.4 ns | 1.048 ns at `u_history1` A_DOUT[57] | `make sram_slack` in `clean-01` |
| Hold buffers | under 8% of cell area | 3.63% | `clean-01` |
| Utilisation | 56% in a square core | 56.00%, core 1,871.52 x 1,871.10 um, die 2,640 um | `clean-01` |
| Scan shift | every chain shifts | 4 chains of 1,890 to 1,891 flops, every bit out as shifted in | `make scan_shift` in `clean-01` |
| Throughput | at most 2.0 cycles per sample, no drops | 2.0, 0 dropped | `clean-01` bench |
| FFT, nine passes | under 2,600 cycles | 2,360 | `clean-01` bench |
| BIST, nine macros | under 20,000 cycles | 10,248 | `clean-01` bench |
| Coverage | 90% of lines and branches | 99.6% of lines, 98.3% of branches | coverage check at commit ab441bd |
| Mutants caught | 85% of 30, 70% of 20 in control logic | 26 of 30 (87%), 16 of 20 in control logic (80%) | mutants check at commit ab441bd |

The worst setup paths of `clean-01` leave one test compare register that
synthesis had merged from the nine SRAM wrappers, through small fanout
buffers that the routed ECO added. Four changes followed and have not been
through a whole sign-off run yet:

- commit 774c60e keeps equal registers apart and state encodings as
  written in synthesis; `signoff run --only rtl` passes on that netlist's
  floorplan database;
- commit 04e3337 scales every estimate's wire capacitance to extraction,
  repairs slew with margins and balances the shift clock branches; routed
  and extracted before its ECO, run `grt-03` reads WNS -0.349 ns
  (15 endpoints, TNS -2.16 ns) and hold -0.073 ns, against -1.495 ns and
  -0.198 ns for the flow of `clean-01`, and `signoff run --only slack` on
  that database gives the same figures;
- commit 02adcbc leaves slew repair out of the routed ECO; after that ECO
  and the GDS, `signoff run --only slack,clocks,electrical` reads setup
  -0.071 ns on 2 endpoints, functional hold met, shift hold -0.066 ns at
  the fast corner, port skew met, clock-pin slew 294 ps on 8 pins and 80
  slew and 55 capacitance misses (run `eco-03`; DRC, LVS and the other
  checks not run on it);
- commits a81d321 and f9d19f1 split clock nets whose far registers see a
  slow edge and route the tree on Metal4 and Metal5; at global route the
  tree's skew falls from 1.376 to 0.917 ns and the worst hold miss from
  0.73 to 0.14 ns (run `cts-02`), not yet routed in detail.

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
the whole `signoff run` with `--record` and the project's own checks
(`make checks`). From a clean checkout it took 4 h 38 min on 8 threads
(run `clean-01`). `make picture` draws the final layout.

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
