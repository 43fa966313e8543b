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

The bench then gained its bank activity checks (testbench notes, Bank
activity), and every run now ends with a reset and 400 idle cycles. With
the limits file of the lock, the same RTL and the same cases::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  coverage     3 of 3 items passed, 42 s
    PASS  mutants      2 of 2 items passed, 328 s
            all:     100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
            note: survivor 100 (control): rtl/acq_lane.sv:287: 'store_offset == 7'd127' stuck at 0
    figures: bench_cycles_per_offset=192

The bench's simulations take 16.5 s in all (12.9 s before). The twelve runs
also pass on the flattened synthesized and routed netlists of the signed-off
layout, built with the bench in the same way as the gate-level check, and
print the same bank counts as on the RTL: all twelve runs on the routed
netlist from a start of all ones, and workload, marker_and_grid,
reset_mid_traffic and random_start (seed 1) on the synthesized one. The
sign-off's own gate-level check was not run.

The survivor above changes only lane 0's window clock. Without the done
pulse its gate closes one cycle early at the end of the window, and the
edge at which done would fall is lost. The bench then gained its window
clock checks (testbench notes, Window clocks), which read an edge record
kept by our clock gate model. The sign-off's simulations take the kit's
gate, which keeps no record, so the checks are compiled only in our own
build of the RTL, ``make window-clocks`` (the twelve runs of
tb/plusargs.txt, in two states as the sign-off builds the bench), which CI
and ``make signoff`` run. On the true RTL::

    window-clocks: pass +test=workload: window clocks: 3 lanes, 3 gates with clones, 1 acquisitions with edges, 147492 edges, 96 reset edges
    window-clocks: pass +test=saturation: window clocks: 3 lanes, 3 gates with clones, 1 acquisitions with edges, 2359332 edges, 96 reset edges
    window-clocks: 12 runs, 0 failed, 58 s

On a copy of the RTL with lane 0's final-bin flag held at 0, every one of
the twelve runs fails, for example::

    lane 1's window clock has an edge at cycle 27311, and lane 0's had none at cycle 27310
    window-clocks: 12 runs, 12 failed, 28 s

A trial that had the sign-off simulate the kit's gate from our model (a
``[sim]`` entry in its configuration) caught the mutant in the sign-off's
own mutants check too (control 20 of 20). We did not keep it, since the
sign-off's simulation models are meant for the project's own cells, and a
kit cell simulated from our model would hide a fault in that model. The
sign-off's mutants check therefore still reports the mutant as a survivor
(control 19 of 20, above the bar of 70%).

The first build of ``make window-clocks`` also failed random_start of seed
2: the in-range assertion of the lanes' slot root (specification, Bank
accesses and clocks) fired in the second cycle, before the synchronized
reset had reached the lanes, on a slot that power-up had left. The
sign-off's build, whose random start differs, had not shown it. The
assertion now holds from the first reset on; the design logic is
unchanged. All twelve runs then passed.

==================================================  ========================================================
mutant                                              verdict
==================================================  ========================================================
rotator, bit 0 of ``product_qi[4]``, lane 0         caught by refused_starts (energy 29888 read as 29887)
control, bit 13 of ``next_base`` stuck at 0         caught by refused_starts (energy 29888 read as 14608)
best list, tag constant inverted, lane 1            caught by refused_starts (frequency -15 read as -21)
``enable | rst`` of a bank's clock gate stuck at 1  caught by every run: lane 1, bank 3 is clocked without
                                                    chip enable at cycle 18, just after reset
lane 1, bit 0 of the slot in the read request       caught by the five runs with two or more passes (first by
                                                    workload): lane 1, bank 0 reads address 0 again where
                                                    address 1 is due
lane 0, ``store_offset == 127`` stuck at 0          survives the sign-off's bench, since control watches only
                                                    the last lane's done and no port or bank pin shows the
                                                    flag. Caught by every run of ``make window-clocks``: lane
                                                    0's window clock lacks the last edge of the window, one
                                                    cycle before lane 1's
partials, reset value of ``load`` inverted          caught by every run: the load left by the reset reads
                                                    lane 0, bank 0 at cycle 23 while the engine is idle
==================================================  ========================================================

The reason first given for the partials mutant (no output can show it) was
not shown in full, and it no longer stands. The spurious load reads and
writes the banks whenever the fill buffer's pass flags say a middle or last
pass, and the closing reset of every run leaves them so after a run with
two or more passes, so the idle check catches it from any start state.
