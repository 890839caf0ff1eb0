bench-01: first passing bench and mutants
=========================================

``make bench`` and ``make mutants`` on commit 384f58a.

The first bench run failed ``test=spi``: straight after power-up, three
registers with non-zero reset values read 0.

::

    [49054.8 ns] error: reset values, register 0x0005: read 0x00000000, expected 0x0000000c
    [49054.8 ns] error: reset values, register 0x0006: read 0x00000000, expected 0x00000010
    [49054.8 ns] error: reset values, register 0x000e: read 0x00000000, expected 0x00020440

The registers sit behind the register file's coarse clock gate, whose enable
is low in reset, and the synchronised reset started low with no falling edge,
so the asynchronous reset branch never ran and no clock edge ran it either.
Every coarse clock gate now also opens during reset, and the testbench starts
``rst_n`` high so that the power-up reset has an edge. All eight runs then
passed:

::

    PASS  bench        13 of 13 items passed
    figures: bench_cycles_per_sample=2 bench_dropped_samples=0 bench_cycles=4.9128e+05
             bench_fft_cycles=2360 bench_bist_cycles=10248

The bench build takes about 4 minutes, and the eight runs about 28 s of
simulation. An earlier form of the bench, with the SPI task called in place
from every test, took 38 minutes to compile, because Verilator copied the
task into each call. All frames now go through one SPI process.

The mutants check took 16 minutes on 8 threads:

::

    FAIL  mutants      1 of 2 items passed, 967 s
          fail all: 56.667 % (at least 85), 17 of 30 caught (2 others proved equivalent, 1 set aside)

The control draw passed. Most survivors of the general draw sit in the BIST
pattern and range logic of the SRAM wrappers, where a fault changes nothing
while every macro is healthy, in registers without a reset, and in the sample
writer's hold path. The general draw stands in signoff/pending until the bench
has directed tests for them.
