r14: release run with the timing models written as the sign-off times
======================================================================

Commit ffb41d2 (the release candidate) changes only the hand-off model step
after run r13: the router's timer now times each input of a gate on its own
when it writes the SS and FF models, as the sign-off's timer does (review
row C10; tools/README.rst, Hand-off views). The layout stages are the same.

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make handoff
THREADS=8`` ran on one clean clone of ffb41d2, with build/ linked to a
fresh folder under the local cache. The flow rebuilt the final DEF of runs
r12 and r13 byte for byte (SHA-256
5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d), and the
sign-off passed under the release bars with the record, 77 minutes in all::

    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

Every figure of its report equals run r13's (runs/r13_release.rst,
Figures): setup +20.3 ps at SS, hold +6.9 ps at FF and +18.4 ps at SS,
clock latency 285.7 ps, register skew 30.4 ps, port skew 16.3 ps, clock
slew 24.8 ps at TT, 101.5 mW, drop 2.29%, DRC 0, coverage 99.5% and 99.5%,
mutants 100% and 95% (the same survivor, lane 0's final-bin flag), 86,805
placed cells, utilization 61.7%, die 87,674 um2 (goal 87,675). Our own
checks in the same make passed: the clock tree, slice registers 8,964 of
8,964 within two rows after routing, the four-state simulation, scan shift
(16 chains, 2,420 shifts), the window clock runs (12 of 12), SLVT 18.9%, and
the router's final slack (+14.8 ps setup at SS, +7.0 ps hold at FF).

``make handoff`` then built every view in about 3 minutes and read them
back against this run's sign-off report::

    Pins: 153 of 153 equal in name, direction, layer and rectangle (441 shapes)
    Full netlist: 1,166,307 instances, DEF 1,166,307
    func   SS     setup      20.270     20.270     -0.000
    func   FF     hold        6.877      6.877     -0.001
    in_data            48 in_data[34]      setup     -43.95    -43.37      +0.58
    out_data           64 out_data[53]     late      506.42    507.23      +0.81
    READ-BACK PASS

Every model arc agrees with OpenSTA's flat paths within 0.81 ps at SS and
0.41 ps at FF (doc/integration.rst, Hand-off views, gives each port group).
The 14 input ports of run r13's miss (in_data[5], in_data[36] to
in_data[47], in_valid) now differ by 0.2 ps or less. The same read-back
failed on 24 arcs with the models of r13, which came from the same layout
and differ only by that one setting, so the check was seen to fail on them.

CI (``.ci/run`` with an empty HOME) passed all 10 steps on a clean clone
of ffb41d2 in 21 minutes, beside the sign-off. The clones gave the same
final DEF and slice map:

==============================  ==========================================================================
clone                           slice map SHA-256
==============================  ==========================================================================
ffb41d2 (release run)           9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
ffb41d2 (CI)                    9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
==============================  ==========================================================================
