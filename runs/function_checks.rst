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

No-operation packets
--------------------

Commit e7f2776 makes opcode 0 a no-operation packet: the ingress leaves it
out of ``config_dropped``, so it is never counted and never causes a further
status word. The model follows, and the new case no_operation (13,938 beats,
21 words, six holds) is played in the backpressure run after a second
reset, since the bench has no run to spare. backpressure is the shortest
single run (31,064 cycles), and the case takes it to 91,244 cycles. The
holds let a packet reach the decode in the very cycle in which a last word
is accepted (testbench notes, Runs).

The old rule is the ingress of release 1.1 (``git show
50b4a26:rtl/acq_ingress.sv``). We put it in a copy of the RTL of commit
e7f2776 and ran the twelve runs with the bench, model and cases of this
change. Ten pass. marker_and_grid fails on word 0 (dropped 0/1), since its
opcode 0 marker during run A is now not counted, and backpressure passes its
own case and then fails in no_operation::

    case backpressure done at cycle 31064: 6894 beats, 10 words
    case no_operation: 13938 beats, 21 result words
    first beat of no_operation accepted 3 cycles after rst_n rose
    word 0 of no_operation at cycle 58431
      expected 0001544a3d88000b: status 0 refused 0 saturated 0 rank 0 energy 2722 offset 40 frequency -20 root 1 detected 0 reasons 000 dropped 11
      received 0001544a3d880018: status 0 refused 0 saturated 0 rank 0 energy 2722 offset 40 frequency -20 root 1 detected 0 reasons 000 dropped 24
      mismatch (expected/received): dropped 11/24
    %Error: acq_engine_tb.sv:72: Assertion failed in acq_engine_tb.fail: case no_operation: result word 0 of no_operation mismatches

A copy of the bench that logs every word instead of stopping shows all 21
words differ, and one extra status word follows. The result words of run A
carry 24 for 11 and those of run B 4 for 0, and every status word carries a
larger count. Words 8 and 9 also differ in refused and reasons: the old RTL
was still sending further status words when the refused starts came, so it
dropped them. With the new RTL all twelve runs pass, and the backpressure
run prints::

    case no_operation done at cycle 91244: 13938 beats, 21 words
    case no_operation: 6 held words, each accepted in the cycle after its beat

The only existing words to change are those of marker_and_grid's run A:
words 0 to 7 carry dropped 0 where they carried 1, because the opcode 0
marker dropped during that run is no longer counted. Its beats are
unchanged, but for the description in the file's header. Every other case
is regenerated bit for bit, and ``make_cases.py --check`` passes.

``signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants
-j 4`` on commit e7f2776 with this change::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        15 of 15 items passed, 43 s
    PASS  coverage     3 of 3 items passed, 47 s
    PASS  mutants      2 of 2 items passed, 362 s
            note: survivor 100 (control): rtl/acq_lane.sv:310: 'store_offset == 7'd127' stuck at 0, in the logic of g_lane[0].u_lane.u_best.final_bin
    figures: bench_cycles_per_offset=192

=====================================  ==============  ==============
figure                                 before          after
=====================================  ==============  ==============
backpressure run, cycles               31,064          91,244
all twelve runs, cycles                2,921,148       2,981,328
backpressure run, synthesized netlist  19.8 s          66.3 to 67.1 s
coverage, lines/branches               99.5% / 99.5%   99.5% / 99.5%
mutants, all                           30 of 30        30 of 30
mutants, control                       19 of 20        19 of 20
=====================================  ==============  ==============

The sign-off's RTL runs take 12.7 s in all (backpressure 0.38 s). The
synthesized netlist's times are our own simulation of the backpressure run
(synthesis of this RTL, kit cell models, no delays), from a start of zeros
and from a random start. It is not the sign-off's build, so only the ratio
counts. The control survivor is the known one of lane 0's final-bin flag. The sign-off's draw did not land on the new term,
so we wrote our own mutants of the changed logic in copies of the RTL and
ran the bench on each, in the backpressure run and with no_operation
played alone after reset:

=================================================  =====================================================
mutant                                             verdict
=================================================  =====================================================
bit 32 left out of the opcode compare              caught by no_operation: word 0 carries 10, not 11
                                                   (opcode 1 taken as no operation)
bit 33 left out                                    caught by no_operation (10 for 11, opcode 2); in the
                                                   backpressure run the backpressure case catches it
                                                   first, as its dropped grid packet has opcode 2
bit 34 left out                                    caught by no_operation (10 for 11, opcode 4)
bit 35 left out                                    caught by no_operation (10 for 11, opcode 8)
opcode term removed (the old RTL)                  caught by no_operation (24 for 11) and marker_and_grid
``|opcode_is`` in place of the compare             caught by no_operation (3 for 11): opcodes 8 to 15
                                                   are no longer counted
compare inverted (only opcode 0 counted)           caught by no_operation (13 for 11), and first by
                                                   backpressure
low nibble of the payload compared instead         caught by no_operation (23 for 11), and first by
                                                   backpressure
term on the count's own enable in control, so      caught by no_operation only through its holds:
that the further-word compare still counts a       word 8 is a status word with dropped 11 where the
no-operation packet                                refused start's word is due, as the no-operation
                                                   packet that releases word 7 asks for a further word
term on the further-word compare only, so that     caught by no_operation (24 for 11)
the count takes every packet
=================================================  =====================================================

The count's enable mutant shows only in the cycle-exact holds. With the
bench changed to accept each held word one cycle late, the mutant passes,
and the true bench's own check fails that change::

    case no_operation: word 7 is accepted at cycle 28267, not in the cycle after beat 6131 (cycle 28265)

The meta file's holds are checked too: with the second hold naming word 7
again, the run stops before any beat is offered (``hold 1 of
tests/cases/no_operation.meta.hex (word 7, beats 6647 to 6649) is out of
order``).

Not run: the sign-off's gate-level check, which needs the layout that this
change does not rebuild. On the routed netlist the case adds 60,180 cycles
to one run, about 46 s at the 0.76 ms a cycle of run r18's
reset_mid_traffic, so about 3 minutes over the four starts of the final
netlist, and the backpressure run stays far shorter than saturation.

Note that commit e7f2776 itself fails marker_and_grid on word 0, since it
changed the RTL without the model and the cases.

No-operation packets decoded on the way in
------------------------------------------

Commit 7f534ed moves the change from config_dropped to the beat's valid
flag: opcode 0 is decoded from in_data as the beat is accepted, and a
no-operation beat is never marked valid, so config_dropped reads the flag
as in release 1.1. The stored opcode bits sit too far from the count for a
metal patch to meet setup (run r20), while the flag's input path had room.
The behaviour and the expected words are unchanged.

``signoff run signoff/acq_engine.toml --only lock,design,bench,coverage,mutants
-j 4`` on this RTL, before the commit::

    PASS  design       14 of 14 items passed, 38 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  bench        15 of 15 items passed, 86 s
    PASS  mutants      2 of 2 items passed, 340 s
            note: survivor 100 (control): rtl/acq_lane.sv:310: 'store_offset == 7'd127' stuck at 0, in the logic of g_lane[0].u_lane.u_best.final_bin

The sign-off's draw did not land on the new decode either, so we ran our
own mutants of it in copies of the RTL, built as ``make window-clocks``
builds the bench, each in the backpressure run and then in all twelve
runs. The unmutated copy passes all twelve.

=================================================  =====================================================
mutant                                             verdict
=================================================  =====================================================
bit 32 left out of the opcode compare              caught by no_operation (dropped 10 for 11) and three
                                                   other runs
bit 33 left out                                    caught by backpressure (dropped 0 for 1) and
                                                   marker_and_grid
bit 34 left out                                    caught by no_operation (10 for 11) and
                                                   reference_realign
bit 35 left out (opcode 8 taken as no operation)   caught by no_operation alone (10 for 11)
header compare left out                            caught by all twelve runs (data beats lost)
term removed (the release 1.1 RTL)                 caught by no_operation (24 for 11) and
                                                   marker_and_grid
compare inverted                                   caught by all twelve runs (watchdog: starts lost)
payload's low nibble compared instead              caught by all twelve runs (watchdog)
header value 12'h801                               caught by nine runs, first by backpressure
decode from the stored beat, not from in_data      caught by no_operation (watchdog) and
                                                   marker_and_grid
in_data[47] alone as the header                    caught by all twelve runs
OR in place of AND                                 caught by all twelve runs (watchdog)
opcode 8 in place of opcode 0                      caught by no_operation (23 for 11) and
                                                   marker_and_grid
the same term also on the load of the beat,        survives every run
is_config and opcode_is
=================================================  =====================================================

The survivor changes nothing that an output can show. The beat register
is read only in a cycle in which beat_valid is set, and then both designs
hold the same beat; the one reader not qualified by the flag, the
halfband's tap stage, passes on only results of cycles with data_valid set.
A trace of every port and ingress output over the backpressure run's
91,660 cycles matched the unmutated design in every cycle, while the beat
register differed in 49 cycles, one for each no-operation packet. This is
an argument with one trace, not a proof. Bit 35 is the weakest point
caught: only the dropped count of no_operation's word 0 shows it.

``make equiv-mutant`` then compared the synthesized netlist with that of
the survivor at the outputs and SRAM pins, from the same reset of 16 cycles,
with registers free. The equivalence checker found no trace and no proof,
and ended undecided (exit 2) after 641 s, which the target counts as a
failure. It ended the same way with a longer search (1,583 s) and on the
ingress, front end, history and reference store alone. The proof would need
the relation that each beat and filter register differs between the two
designs only while the valid bit that follows it is low, which its search
did not find. The same job refutes a mutant that never sets beat_valid in
10 s, with a difference at out_data[10] after 52 cycles. The survivor's
harmlessness therefore still rests on the argument above.

Not run on the mutants: the four-state, scan shift and gate-level runs.
