r25: release 2.0
================

Run r25 is one clean clone of commit 5b275ed with build/ linked to a fresh
folder under the local cache. ``make signoff THREADS=8`` built release 2.0
from synthesis and rebuilt releases 1.0, 1.1 and 1.2 from their commits
(their final DEFs at their released SHA-256), but the sign-off stopped at
once, since ``--release`` and ``--record`` may not go together. The checks
that give the recorded figures then ran with ``--record`` alone (bench,
size, placement, routing, slack, power, sdc, exceptions, constrained; 23
minutes), runs/signoff.csv was committed from them (f372986, figures
only), and the clone was brought to that commit. ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, ``make handoff THREADS=8`` and ``make dropin
THREADS=8`` then ran on it, with every stage of the flow up to date. The
final DEF of the run and of the development build of the same commit are
byte for byte the same (SHA-256 d1c72c69b3c07bbcbebf...).

What was built
--------------

The RTL gates the registers that run r23 found clocked in every cycle but
loaded seldom, synthesis lets logic read a flop's QN, the tree's gate
copies (ICGx4, clusters of 20 within 12 um) drive their registers without a
leaf buffer, 800 spare cells in 20 clusters are placed after the tree, and
the recovery stage swapped cells on paths with slack to a slower Vt after
the post-route repair:

==================================  ==============  ==============
figure                              release 1.2     release 2.0
==================================  ==============  ==============
synthesized cells                   74,389          71,684
registers                           18,878          18,878
clock gates (RTL)                   31              51
gate copies                         1,047           1,162
leaf buffers behind gates           1,078           0
tree buffers from the clock pin     436             396
hold buffers                        1,596           812
inverters behind flops              11,550          8,764
SLVT share                          18.8%           9.0%
spare cells                         880 in 22       800 in 20
==================================  ==============  ==============

The recovery stage swapped 12,724 cells (SLVT 16.4% to 9.1%) with no path
spent below 40 ps of setup at SS on OpenROAD's extraction. (Run r26 rebuilt
this layout to the same final DEF before its own stage, and that build's
recovery report counts 15,982 swaps, SLVT 19.3% to 9.0%; the figures above
were not reproduced, and where they came from was not traced.)

Sign-off
--------

::

    PASS  frozen       4 of 4 items passed, 323 s
    PASS  power        3 of 3 items passed, 2186 s
    PASS  ir           2 of 2 items passed, 2940 s
    PASS  gatesim      24 of 24 items passed, 3209 s
    PASS  drc          3 of 3 items passed, 3802 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` took 65 minutes with the flow up to date. The frozen
check, with the rebuilt release 1.2 final DEF as its start, kept the
ports, pins, pin order and outline; it counted 21,364 cells added and
22,564 removed, which a new layout may. The mutants check passed with the
known lane 0 survivor only.

==========================  ===============  ===============
figure                      release 1.2      release 2.0
==========================  ===============  ===============
setup at SS (func)          +20.3 ps         +21.2 ps
setup at TT, FF (func)      +133.3, +169.7   +113.3, +155.7
hold at SS, FF              +18.4, +6.9 ps   +20.2, +6.9 ps
register skew (sign-off)    30.4 ps          34.3 ps
clock-pin slew at TT        35.2 ps          28.3 ps
power                       101.7 mW         86.6 mW
drop VDD                    2.28%            1.98%
wire length                 977,759 um       1,093,188 um
placed cells                88,235           87,035
cell area                   14,244 um2       14,626 um2
utilization                 61.9%            62.4%
coverage (lines, branches)  99.5/99.5        99.5/98.9
mutants, all and control    100/95           100/95
==========================  ===============  ===============

Our own checks passed (four-state, scan shift, window clocks, Vt mix,
final slack on the router's report at +15.2 ps, floorplan, slices, spares,
clock tree with skew 43.4 ps) but the drop-in figures below, so ``make
signoff`` exited 1 on them.

Power
-----

==============================  ===========  ===========
group (mW, workload at TT)      release 1.2  release 2.0
==============================  ===========  ===========
flops                           33.55        25.28
clock gates                     2.64         4.86
tree buffers and wire           17.07        8.30
logic                           19.86        19.61
SRAM (21.0 fixed)               26.47        26.47
leakage                         2.14         2.07
total                           101.74       86.59
==============================  ===========  ===========

The lanes fell from 20.1 to 16.5 mW each, the front end from 3.2 to 2.2,
the history store from 4.6 to 3.9 and the clock trunk at the top from 12.0
to 10.7 mW. Registers clocked in over half the cycles that change in under
5% of them fell from 5,545 bits (8.7 mW) to 807 bits (1.4 mW). The gate
copies now take 4.8 mW, since each is an ICGx4 that drives its registers
itself, against 2.6 mW of ICGx1 copies and 7.0 mW of their leaf buffers.

Drop-in
-------

::

    figure              release 1.2    this run  difference  limit        verdict
    clock_arrival_SS       285.7 ps  275.283 ps  -10.417 ps  +/-5 ps      FAIL
    clock_arrival_FF       196.9 ps  189.856 ps   -7.044 ps  +/-5 ps      FAIL
    drop_VDD                15.9 mV   13.835 mV   -2.065 mV  +0.05 mV     pass
    drop_VSS                12.6 mV   12.185 mV   -0.415 mV  +0.05 mV     pass
    models at ss: FAIL 301 arcs (930 tables) compared: 222 worse by more than 1 ps
    models at ff: FAIL 301 arcs (930 tables) compared: 218 worse by more than 1 ps

The hand-off read-back passed (READ-BACK PASS): the models agree with the
flat paths of the same layout. The tree without leaf buffers clocks the
registers about 10 ps earlier than release 1.2's tree did; run r24 shows
the mean moving by up to 7 ps between builds of the same settings. The
worse arcs lie mostly at the tables' largest load and slew, and their cause
was not traced. Both misses stand in signoff/pending.

Not run or not met
------------------

* The drop-in clock arrival and models (above).
* ``make signoff SIGNOFF_FLAGS=--release --record`` is refused by the
  sign-off ("write it in a run of your own"), so the record came from a run
  of the recorded checks before the release run, on the same layout.
* The beat register's load mutant: not proved, the equivalence checker
  ends undecided (runs/function_checks.rst).
* A buffer at the clock root, which would have moved the mean about 14 ps
  later on the placement estimate, was built once in development; that
  build stopped at the recovery stage's check (setup 15.7 ps against a
  floor of 16.7 ps) and was not judged.
