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

Survivors of the passing run, which still need better tests:

====================================================  =============================================
mutant                                                reading
====================================================  =============================================
rotator, bit 0 of ``product_qi[2*g]`` stuck at 0,     changes the rotated sum by one; reaches an
lane 0                                                energy only across a multiple of 8
``enable | rst`` of a bank's clock gate stuck at 1    the gate stays open and the SRAM sees idle
                                                      clocks with chip enable low; no output
                                                      changes
control, bit 13 of ``next_base`` stuck at 0           the far window of refused_starts should show
                                                      it; not yet understood why it does not
lane 1, bit 0 of the slot in the read request         a second read of the same word, which the
stuck at 0                                            word buffer does not capture
lane 0, ``store_offset == 127`` stuck at 0            the list's final-bin flag (control bar)
best list, tag constant inverted                      control bar
partials, the reset value of ``load`` inverted        control bar
====================================================  =============================================
