r08: whole sign-off from a clean checkout, recorded, then passed
================================================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit a174b8f,
with build/ on a local cache folder: synthesis, the layout through GDS and
the clock checks (about 3 minutes), then ``signoff run
signoff/acq_engine.toml -j 6 --record`` (62 minutes), then our own checks;
69 minutes in all. The run's end::

    PASS  lock, design, size, structure, bench, coverage, equiv, lvs, rtl,
          crossings, placement, grid, electrical, parasitics, slack, corners,
          power, macros, exceptions, constrained, clocks, sdc, gatesim, ir,
          routing, mutants, drc, goals
    N/A   frozen, rebuilt, antenna, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row
                 acq_engine:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: record

The record check failed only because signoff/pending still listed it. The
figures went to runs/signoff.csv, and commit 9d8444c commits them and
removes the row.

``make signoff`` on a clean clone of commit 9d8444c then rebuilt the same
layout (its clock tree and final stages ran again, for a comment in the
tree script and the final stage's new connection checks, and gave the same
figures) and ran the whole sign-off without --record; 70 minutes in all::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

Its figures equal the recorded ones, and our own checks passed again.

==================================  ================  ==========================
figure                              limit             result
==================================  ================  ==========================
setup slack, SS                     0 or better       +26.5 ps (func)
hold slack, FF                      0 or better       +5.0 ps (a scan-in path)
hold slack, SS                      0 or better       +18.8 ps
clock latency, register skew        380 ps, 60 ps     296.3 ps, 26.7 ps
port registers around the mean      33.9 ps           12.0 ps
clock slew at TT                    60 ps             27.3 ps
power at the workload (TT)                            101.9 mW (28.4 mW macros,
                                                      19.7 mW clock)
static drop, bump feed points       3% each rail      VDD 2.35%, VSS 1.75%
DRC markers beyond a stock block    0                 0
utilization                         62%               61.8%
placed cells                                          88,410
line and branch coverage            90%               99.5%, 99.5%
mutants killed (all, control)                         93.3%, 90.0%
==================================  ================  ==========================

Notes printed by the run, as in run r05: the SRAMs' timing views are
typical only, so paths through them, power and drop are estimates; the DRC
deck ran on 183 of the die's 912 windows; LVS traced metal and vias to the
cells' pins with no device extraction. New against r05: the RTL-to-netlist
check rests 1,312 of its 60,559 compare points (the lanes' energy
cross-terms among them) on 20,000 random cycles rather than a proof.

Our own checks in the same make: four-state simulation (no control output
unknown in 1,000 cycles after reset), scan shift through all 16 chains
(18,826 flops, 2,420 shifts at 100 MHz), SLVT 18.1% of 88,410 cells, the
router's final slack (+22.5 ps setup at SS, +5.1 ps hold at FF), slice
registers 8,964 of 8,964 within two rows, and the clock tree 12 of 12
(insertion 298.7 ps, skew over all sinks 40.6 ps at SS).
