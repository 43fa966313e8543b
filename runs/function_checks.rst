Function checks
===============

``signoff run signoff/acq_engine.toml --only lock,design,bench,mutants,coverage -j 6``
with the RTL of commit d3de524 (LANES = 3) and the cases of commit 21fa77b::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 39 s
    PASS  mutants      2 of 2 items passed, 334 s
            note: all: set aside by rule, without proof, and redrawn: 21. Each changes only
                  a RAM's idle pins, unused reads or order of words, or scan mode
    figures: bench_cycles_per_offset=192

The run before it caught 25 of 30 mutants over all modules, one short of the
bar. Two of the survivors changed results only where the cases could not
show it: a stored bin of lane 0 in a second pass (bit 8 of the stored value),
and a pass base above 8,191 samples. The workload's peak moved into lane 0,
and the refused_starts case gained a two-pass window at w = 40,960. The
next run caught enough to pass both bars.

A further run, with a longer far window in refused_starts (six passes with a
period of 1,536, longer than the history, so that a wrong pass base always
reads stale samples), a peak at m = -51 and a second peak placed so that a
bin enters lane 1's list at place 6::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 13 s
    PASS  bench        15 of 15 items passed, 52 s
    PASS  mutants      2 of 2 items passed, 518 s
            all:     93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
    figures: bench_cycles_per_offset=192

The bench's simulations take 12.9 s in all.

==================================================  ========================================================
mutant                                              verdict
==================================================  ========================================================
rotator, bit 0 of ``product_qi[4]``, lane 0         caught by refused_starts (energy 29888 read as 29887)
control, bit 13 of ``next_base`` stuck at 0         caught by refused_starts (energy 29888 read as 14608)
best list, tag constant inverted, lane 1            caught by refused_starts (frequency -15 read as -21)
``enable | rst`` of a bank's clock gate stuck at 1  no output can show it: the bank sees extra clocks with
                                                    chip enable low, and the read data they leave unknown
                                                    is never captured
lane 1, bit 0 of the slot in the read request       no output can show it: the extra read repeats the
                                                    previous cycle's read of the same word, with no write
                                                    between
lane 0, ``store_offset == 127`` stuck at 0          no output can show it: control watches only the last
                                                    lane's done, and the flag otherwise holds lane 0's gate
                                                    open one cycle longer
partials, reset value of ``load`` inverted          no output can show it: one spurious load at the end of
                                                    reset, whose bins are cleared or overwritten before any
                                                    use, while control is idle
==================================================  ========================================================
