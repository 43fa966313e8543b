r18 and r19: release 1.1, the detection threshold by functional ECO
====================================================================

Run r18 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8`` on one clean clone of e0a1bdb, with build/ linked
to a fresh folder under the local cache. Run r19 is the same on a clean
clone of 50b4a26, which differs only in runs/signoff.csv (below).

The flow
--------

``make release-1.0`` rebuilt the release 1.0 layout from commit ffb41d2 and
found its released SHA-256
5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d. Synthesis
of the new RTL gave 74,285 cells (release 1.0: 73,720), and the comparison
of the two synthesized netlists listed 53 register inputs that differ:
out_data[18] of the sorter and the 52 new registers (threshold[20:0],
opcode_is[7], and the sorter's 24 segment flags, 4 head flags and 2 pair
flags). The final DEF has SHA-256
948da7e088235c7453e2be3de31ca154f57657dcbfd0fd338ba7d07f634bb8ff, the same
from the development build and both runs.

==============================  ===========================================
stage                           changes
==============================  ===========================================
patch                           466 cells added: 311 logic cells copied from
                                the new netlist, 52 flops, 100 tap buffers,
                                3 clock leaf buffers (48, 2 and 2 flops,
                                each a copy of the nearest ungated leaf); 880
                                spare cells in 22 clusters; 2 cells removed
                                (u_sorter/_2453_, _10807_); 0 standing cells
                                moved; 658 nets routed again
ECO repair                      86 buffers added, 92 new cells resized, 0
                                removed, 0 moved; 239 nets routed again
sign-off, frozen                cells added 1,432, removed 2, resized 0,
                                moved 0, nets rerouted 1,226
==============================  ===========================================

The new flops went to the shortest chains, so the chains hold 1,179 to
1,180 flops; to keep them within two flops of each other, the longest new
stitch runs 150 um.

=========================================  =========  ==========  ===========
figure (router, own extraction)            start      after the   after the
                                                      patch       ECO repair
=========================================  =========  ==========  ===========
worst setup at SS (ps)                     +14.8      -356.4      +14.8
setup ends failing at SS                   0          92          0
worst hold at FF (ps)                      +7.0       -0.6        +7.0
slew and capacitance violations            0          161 and 2   0 and 0
router violations                          0          0           0
=========================================  =========  ==========  ===========

The worst setup path through the new logic at SS runs from
u_ingress/threshold[13] through a tap inverter and four gates to
u_sorter/segment_equal[1], +30.5 ps on the router's extraction; the worst
hold path at FF is a new scan stitch, u_sorter/head_detected[2] to the SI of
u_sorter/pick_high, +15.2 ps. The sign-off's worst paths are those of
release 1.0 (setup +20.3 ps at SS, hold +6.9 ps at FF).

Sign-off of run r18
-------------------

Every check passed under the release bars but the record::

    PASS  frozen       7 of 7 items passed, 449 s
    PASS  gatesim      24 of 24 items passed, 3364 s
    PASS  goals        2 of 2 items passed, 0 s
    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 9.7755e+05, recorded as 9.5662e+05 (within 1.91e+04)

The new and rerouted nets and the spare cells' tie nets add 2.2% of wire to
release 1.0's, against the record's 2%. ``signoff run
signoff/acq_engine.toml --only routing --record`` on the same layout renewed
that one figure (977,552 um, commit 50b4a26), and run r19 ran the whole
sign-off again on a clean clone of that commit.

Sign-off of run r19
-------------------

Run r19 on a clean clone of 50b4a26 built the same final DEF and passed
under the release bars, the frozen check applied, in 4,422 s (74 minutes)
for the whole ``make signoff``, our own checks included::

    PASS  frozen       7 of 7 items passed, 427 s
    PASS  gatesim      24 of 24 items passed, 2909 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: antenna, rebuilt,
          levels, faults

Its figures equal run r18's, below, and ``make handoff`` on the same clone
read the views back with the same figures (READ-BACK PASS).

========================================  ==========  ==========
gate-level runs (simulator s)             run r18     run r19
========================================  ==========  ==========
longest run (final, saturation, seed 2)   621         597 (seed 1)
final reset_mid_traffic (with threshold)  449         418
all 48 final runs                         9,229       8,553
all 48 synthesized runs                   1,088       873
limit of one run (patience 2)             2,400       2,400
whole make signoff                        4,843       4,422
========================================  ==========  ==========

Figures of the sign-off: setup +20.3 ps and hold +18.4 ps at SS, hold
+6.9 ps at FF, clock latency 286.1 ps, register skew 30.4 ps, port skew
16.4 ps, clock pin slew 35.2 ps at TT (the new leaf of 48 flops), 101.7 mW,
drop 2.28% on VDD and 1.81% on VSS, 88,235 placed cells (86,805 in release
1.0), cell area 14,244 um2, utilization 61.9%, die 87,674 um2 (goal
87,675), DRC 0, LVS pass, coverage 99.5% and 99.5%, mutants 100% and 95%
(the known survivor). Our own checks in the same make: clock tree
(insertion 285.5 ps, skew over all 19,971 clock pins 52.1 ps of 60), slice
registers 8,964 of 8,964 within two rows, floorplan and chains on the final
DEF (60 of 60), spare cells (every register within 38.3 um of one), the
four-state simulation, scan shift (16 chains, 18,878 flops, 2,424 shifts),
window clock runs 12 of 12, SLVT 18.8%, and the router's final slack.

Hand-off of run r18
-------------------

``make handoff`` built every view and the read-back passed: the eight slack
figures within 1.1 ps of the sign-off's (FF setup 169.4 against 170.5 ps,
the others within 0.01 ps), every model arc within 0.81 ps at SS and 0.41 ps
at FF of the flat paths.

Not checked
-----------

The equivalence of the patch's copied cones with the new netlist rests on
the sign-off's equiv check and our own ``make equiv`` (CI), both of which
passed; nothing else compares the cones one by one.
