r24: power trials of the gated RTL
==================================

Run r24 is a set of development builds of the release 2.0 flow (``make
final THREADS=8`` or 4, from synthesis to GDS in six to ten minutes), each
judged by the sign-off's power check (``signoff run
signoff/acq_engine.toml --only power`` with an output folder of its own,
about eight minutes) and by our own clock check after routing. The power
figures are the sign-off's, on the same workload run at TT as run r22, and
the split by group is scripts/power_groups.py on each run's report. Setup
and hold are the router's figures. The clock figures of trials A to C come
from the clock check before its parasitics fix, which read the routed tree
with most nets unannotated and put the mean about 12 ps early against the
sign-off; the sign-off's own clocks check gave trial A's mean.

Power trials
------------

* A: the RTL with the clock gates of the analysis (run r23, commit
  9e961f9) and the release 2.0 flow (commit 108ee88).
* B: A with the synthesis setting that lets logic read a flop's QN.
* C: B with the gate copies' clusters taken from 16 to 24 registers
  within 12 um, to cut the copies that the trunk drives in every cycle.
* E: B with gate copies that drive their clusters without the leaf
  buffer (ICGx3, clusters of 20 within 12 um), and the power recovery stage.

=============================  =======  =======  =======  =======  =======
figure                         r22      A        B        C        E
=============================  =======  =======  =======  =======  =======
power at the workload (mW)     101.74   91.85    91.44    89.88    86.13
flops                          33.55    25.03    24.84    25.05    25.05
clock gates                    2.64     3.83     3.72     2.46     4.64
tree buffers and wire          17.07    13.87    14.20    13.03    8.47
logic                          19.86    20.44    20.06    20.71    19.44
SRAM (with fixed figures)      26.47    26.48    26.47    26.47    26.47
leakage                        2.14     2.19     2.15     2.16     2.06
gate copies                    1,047    1,488    1,488    1,102    1,162
leaf buffers behind gates      1,078    1,539    1,539    1,153    15
inverters behind flops         11,550   11,517   8,753
setup at SS, router (ps)       +14.8    +10.6    +10.9    +27.0    +2.6
hold at FF, router (ps)        +6.9     +6.4     +6.9     +6.8     +6.0
=============================  =======  =======  =======  =======  =======

The clock gates took 8.5 mW from the flops and 3.2 mW from the tree, and
the 441 new gate copies added 1.2 mW. Registers clocked in over half the
cycles that change in under 5% of them fell from 5,545 bits (8.7 mW) to
807 bits (1.4 mW). The function checks of the sign-off (design, bench,
coverage and mutants) passed on the gated RTL, with the known survivor.
With the synthesis setting, 2,764 fewer inverters stand behind flops in
the layout, and the power fell by 0.41 mW. Larger clusters took 386 gate
copies off the trunk and 1.56 mW. Without leaf buffers the tree took 4.6 mW
less, and the recovery stage swapped 16,515 cells to a slower Vt (setup at
SS 21.2 to 20.0 ps on its own extraction, SLVT share 18.5% to 8.0%).

The router's own extraction reads the worst setup path after the recovery
at +2.6 ps where the stage, timing on OpenROAD's extraction as the
sign-off does, holds every path at +20 ps.

Clock arrival and skew
----------------------

The tree of trial A landed 15.5 ps later at SS and 9.5 ps later at FF
than release 1.2's (sign-off clocks check, 301.2 and 206.4 ps), which the
drop-in does not allow (5 ps). Its builder's tree had 10 levels where
release 1.0's had 9, and the same first trial of the builder (skew bound
30 ps, BUFx24 root) put its latest register at 352.3 ps on the placement
estimate against 339.3 ps. A lower aim did not help: the other five trials
of the builder came out later (361.9 to 397.9 ps), and so did trials that
start from a 20 ps skew bound (351.5 to 410.8 ps).

Taking the leaf buffers out brings the mean back, since each register is
clocked one buffer earlier. The figures are our own clock check after the
parasitics fix, at SS in the functional mode (release 1.2: mean 285.7 ps in
the sign-off, skew limit 60 ps):

===================================  ======  ======  =====  =============================
gate cell, cluster, SRAM settings    mean    skew    FF     limiting pins
===================================  ======  ======  =====  =============================
ICGx4, 20 / 12 um, feed reach 80     279.8   64.1    192.0  two corner banks tapped late
ICGx4, 22 / 12 um, reach 120         294.9   77.5    202.0  gates 20 ps later, registers
                                                            271.6 to 328.9
ICGx3, 20 / 12 um, reach 120         293.6   69.2    202.6  registers 273.0 to 317.3
ICGx4, 20 / 12 um, reach 120         283.0   72.2    194.9  lane 0 bank 3 fed from 108 um,
                                                            61 ps before its drivers
ICGx4, 20, reach 100, shift 12       277.8   60.9    190.3  history store to sorter head
ICGx4, 20, reach 120, shift 12       277.3   62.4    190.3  the same
ICGx4, 21, reach 100, shift 12,      301.8   57.1    203.6  tree 20 ps later (second
window 45                                                   trial of the builder taken)
ICGx4, 20, reach 100, shift 12,      277.3   60.1    190.2  SRAM of lane 2 bank 0 to a
window 45                                                   sorter head
ICGx4, 20, reach 100, shift 12,      276.2   43.4    189.5  none; SRAMs 9.9 to 22.2 ps
window 40 (the release's settings)                          ahead of their drivers
===================================  ======  ======  =====  =============================

The SRAM tap constants measured on release 1.0's placement without leaf
buffers (feed buffer 25 ps and 0.14 ps/um, route shift 5 ps) left the SRAMs
of the gated RTL 42.4 ps before their drivers on average after routing
against the 30 ps aimed on the estimate, so the route shift was set to 12
ps from that run. A feed of 108 um landed 38 ps earlier than its estimate,
which lies outside the reach over which the feed constants were measured,
so the feed reach is 100 um.

The mean register arrival moves by up to 7 ps between runs whose builder
settings are the same (276.2 to 283.0 ps at SS), since a change after the
builder (an SRAM tap, or the repair that follows) moves the routing of the
trunk, so the 5 ps that the drop-in allows is about the spread of the flow
itself. Without leaf buffers the mean lands 2 to 10 ps early at SS, and
with them (trial A) 15.5 ps late. The settings of the release keep the
window of 60 ps with 16 ps to spare and leave the mean early; a buffer
between the clock pin and the tree's root, which would delay every clock
pin alike, was not tried.
