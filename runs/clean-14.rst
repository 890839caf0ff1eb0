Run clean-14: the setup round without the buffer chain, unfinished
==================================================================

This run is ``make signoff NUM_CORES=14 SIGNOFF_JOBS=14`` at commit d289ff8
in run ``clean-13``'s build folder, with an empty HOME. Commit d289ff8
changes only the setup round, so make rebuilt the setup round, the final
stage, seal ring and fill, then ran the whole ``signoff run`` with
``--record`` beside the reports and views. The run was still in the
``signoff run`` (DRC, LVS and the own checks not finished) at the landing,
so there is no sign-off result and no picture.

The setup round found the same 39-buffer chain, removed it and read
+0.178 ns of setup and +0.100 ns of hold after legalisation on its estimate.
Routed and extracted, the flow's report read -0.197 ns on one endpoint,
and the sign-off command read the same::

    OPEN  slack        61 of 63 items passed, 1190 s
            fail setup/func/slow_1p08V_125C: -0.19728 ns (at least 0), u_core/u_fft_loader/load_lane[0]$_DFFE_PN0P_/Q to u_core/u_sample_writer/head_iq[108]$_DFF_PN0_/D; 1 of 17830 endpoints miss
    FAIL  clocks       26 of 27 items passed, 1127 s
            fail port_skew/shift/slow_1p08V_125C/clk: 1.5012 ns (at most 1.2), u_core/u_tracker/mode_delay[45]$_DFF_PN0_/CLK at 4.102, mean 2.601; 61 of 7852 port registers over

Setup. The path is the one that missed by -0.094 ns on the hold stage's
extraction, cell for cell. The repair swapped the inputs of ``_115215_``
(``sg13g2_nand2_2``), so the net from ``load_lane[0]`` lost its extracted
parasitics and was estimated from placement at 0.113 pF of wire, against
0.202 pF routed. On that estimate the path read +0.247 ns and was left as it
was, while the nand2_2 drives 0.24 pF in 1.4 ns. The setup round's estimate
of a net whose pins were only swapped or resized is therefore too optimistic
on long nets; keeping the extracted parasitics of such nets, or repairing on
incremental global routes, is the next change. It has not been tried.

Clocks. In ``shift`` at the slow corner 61 port registers of the tracker
arrive up to 1.5 ns after the mean. Their branch passes ``max_length33941``
(``sg13g2_buf_16``, 1.01 ns with its input wire) behind
``clkbuf_5_17_0_clk_core``, which drives 0.58 pF. The buffer was inserted by
the slew repair of the clock tree stage. The item was not reached in runs
``clean-11`` to ``clean-13``, and it passed in ``clean-10``.

Sign-off lines reached before the landing (signoff 1.6d): design, structure,
placement, antenna, equiv, crossings, bench (17 of 17), grid, parasitics,
electrical, exceptions, constrained, sdc, corners, coverage, ir, gatesim
(24 of 24) and mutants passed; size and routing stayed open on their
pending rows; slack open and clocks failed as above. DRC, LVS and the own
checks had not finished.
