r15: release 1.0.1, the gate-level runs within their time-outs
==============================================================

A clean-checkout release sign-off of the release 1.0 code, tried on a
slower host of the same kind, rebuilt the released final DEF byte for byte
and gave every figure of run r14, but ended with SIGNOFF FAIL on gatesim
alone (16 of 24 items, 132 minutes): the routed netlist's saturation case
took 1,164 s of simulator time with seed 1 and passed the limit of 20
minutes a run with seed 2, and the cases after it were not run.

Cause
-----

The gate-level runs are the longest checks of the sign-off. The saturation
case plays about 792,000 cycles, and the simulator takes the routed netlist
of 86,800 cells at 0.46 to 0.84 us of simulated time a second. In run r14
on this machine the four saturation runs of the routed netlist took 641 to
687 s, 57% of the limit, and the slower host took 1.8 times as long.

Fix
---

The sign-off configuration sets ``patience = 2``, which doubles every
time-out of the sign-off: 40 minutes a gate-level run, about twice the
slower host's longest measured run. No case was shortened and no check
changed. The comment in signoff/acq_engine.toml gives the measured times.

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of
82615ac (release 1.0 with only that configuration change), with build/
linked to a fresh folder under the local cache. It rebuilt the final DEF
with SHA-256 5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d
and passed in 73 minutes (4,379 s) on this machine::

    PASS  gatesim      24 of 24 items passed, 3002 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

================================  ============  ============
gate-level runs (simulator s)     run r14       run r15
================================  ============  ============
longest run (final, saturation)   687           647
four final saturation runs        641 to 687    633 to 647
all 48 final runs                 -             7,880
all 48 synthesized runs           -             981
limit of one run                  1,200         2,400
================================  ============  ============

Every figure of the report equals run r14's (runs/r14_release.rst): setup
+20.3 ps and hold +18.4 ps at SS, hold +6.9 ps at FF, 101.5 mW, drop 2.29%,
86,805 placed cells, die 87,674 um2, coverage 99.5% and 99.5%, mutants 100%
and 95%. Our own checks passed in the same make (SLVT 18.9%, the router's
slack +14.8 ps setup at SS and +7.0 ps hold at FF).

Not checked here: the run on the slower host itself, which this machine
does not have. On a host 1.8 times slower the longest run would take about
1,200 s of its 2,400 s, and the whole sign-off about two hours.
