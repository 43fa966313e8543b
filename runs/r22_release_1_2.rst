r22: release 1.2, the patch's gates beside what they drive
==========================================================

Run r22 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8`` on one clean clone of eb468f9, with build/ linked
to a fresh folder under the local cache. The RTL and the patch file are
those of run r21; only the metal stage's choice of spares changed.
The final DEF of the run, of the development build and of CI on the same
commit are byte for byte the same (SHA-256
5b75ca7ed8508a0b156c9df62f4c5823a6fd4d2f59b5b348de6e4b525f78903f).

Cause and fix
-------------

Run r21 signed off, but its hand-off read-back failed on the SS model's
setup arcs of in_data[32] and in_data[33] (runs/r21_release_1_2.rst). The
model writer times each input with the other inputs at their slowest
transition, and those two inputs met at a NAND2 in cluster 7 that drove
33 um to the NOR2 in cluster 8, so the other input's slow slew slowed both
paths by about 6 ps. in_data[34] and in_data[35], whose NAND2 stood beside
the NOR2, were not affected.

The metal stage now weights each wire that a gate meets by the resistance
of the cell that drives it (the inverse of the drive strength in its
master's name). The spares are x1 and x2 cells, and the standing inverters
at the input pins are x4 and x8, so the NAND2 of in_data[33:32] moves to
cluster 8 beside the NOR2, and the inverter of accept to cluster 5 beside
the AOI21. Setup through the patch rises from +37.5 to +75.0 ps on the
router's extraction.

The flow
--------

``make release-1.0`` and ``make release-1.1`` rebuilt both releases from
their commits and found their released SHA-256 (5ac9d539... and
948da7e0...), with build/ linked outside the checkout. The metal stage took
5 spares for the 5 gates of eco/no_operation.patch:

================  ===================  ============  ============  =============
gate              spare                place (um)    to aim (um)   far pin (um)
================  ===================  ============  ============  =============
opcode_high_set   spare_08_NAND2x1_4   104.8, 50.0   16.7          107.4
opcode_low_set    spare_08_NAND2x1_0   104.1, 50.2   5.0           109.3
opcode_zero       spare_08_NOR2x1_4    104.4, 50.2   23.2          73.1
accept_n          spare_05_INVx2_4     168.1, 40.8   27.2          84.1
beat_valid_next   spare_05_AOI21x1_0   168.3, 41.0   25.4          121.3
================  ===================  ============  ============  =============

Distances are Manhattan, to the gate's aim and to the farthest pin on its
nets. No gate of the old logic is left driving nothing. 13 nets were routed
again (the 5 new nets, net11708, net14716, net18107, net18109, net18112,
net18114 and the tie nets of clusters 5 and 8), with no router violation.

Timing through the patch
------------------------

==============================  ===============  ===============  ============  ============
figure                          release 1.1      global-route     routed,       sign-off
                                (r19, sign-off)  wires (router)   extracted
                                                                  (router)
==============================  ===============  ===============  ============  ============
worst setup at SS               +20.3            -                +14.8         +20.3
worst hold at FF                +6.9             -                +7.0          +6.9
setup at SS, patch paths        +126.6 (router)  +58.1            +75.0         +74.6
hold at FF, patch paths         +53.9 (router)   +45.3            +41.2         +43.8
==============================  ===============  ===============  ============  ============

The release 1.1 column of the patch rows is the path from accept to
beat_valid on release 1.1's layout, read by the router. The sign-off column
of the patch rows is the sign-off's slack at beat_valid's D input
(timing/func/SS/sta.tsv and timing/func/FF/sta.tsv of the run). The worst
path through the patch at SS (router, extracted) now comes from the header
compare, as is_config's does::

     1    9.5   59.3   66.6  741.4 v u_ingress/_0365_/Y (OR5x2_ASAP7_75t_SL)
     3   18.4   60.5   33.6  774.9 ^ u_ingress/rebuffer11708/Y (INVx5_ASAP7_75t_SL)
     1    1.8   47.8   52.4  827.3 v spare_05_AOI21x1_0/Y (AOI21x1_ASAP7_75t_R)
                47.8    0.4  827.7 v u_ingress/beat_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                              75.0   slack (MET)

The patch's own paths are well above release 1.1's worst setup and hold,
which stay where they were, off the patch.

Sign-off
--------

::

    PASS  frozen       6 of 6 items passed, 338 s
    PASS  slack        36 of 36 items passed, 1063 s
    PASS  gatesim      24 of 24 items passed, 2914 s
    PASS  drc          3 of 3 items passed, 3415 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` took 78 minutes, the flow included. equiv, rtl and the
mutants check (with the known lane 0 survivor only) passed as in run r21.
The record check passed against runs/signoff.csv as it stands, so the
record was not renewed. The frozen check, with the rebuilt release 1.1
final DEF as its start:

==========================  ==========
figure                      value
==========================  ==========
ports, pins, pin order      0 changes
outline                     0 changes
base layers                 0 changes
clock tree                  0 changes
cells added                 0
cells removed               0
cells resized               0
cells moved                 0
nets rerouted               13
==========================  ==========

Against release 1.1 (run r19) and run r21, all under the release bars:

==========================  ===============  ===============  ===============
figure                      release 1.1      r21              r22
==========================  ===============  ===============  ===============
setup at SS (func)          +20.3 ps         +20.3 ps         +20.3 ps
setup at TT (func)          +132.2 ps        +132.3 ps        +133.3 ps
setup at FF (func)          +170.5 ps        +169.6 ps        +169.7 ps
hold at SS, FF              +18.4, +6.9 ps   +18.4, +6.9 ps   +18.4, +6.9 ps
setup at SS, patch          -                +44.4 ps         +74.6 ps
clock latency, skew         286.1, 30.4 ps   286.0, 30.4 ps   286.0, 30.4 ps
power                       101.7 mW         101.7 mW         101.7 mW
drop VDD                    2.28%            2.28%            2.28%
wire length                 977,552 um       977,771 um       977,759 um
placed cells                88,235           88,235           88,235
coverage                    99.5/99.5        99.5/99.5        99.5/99.5
mutants, all and control    100/95           100/95           100/95
==========================  ===============  ===============  ===============

Masks
-----

scripts/compare_masks.py against release 1.1's GDS::

    PASS only metal and via layers differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

So the change needs the masks of M2 to M7 and V1 to V6.

Our own checks
--------------

All passed in the same make: the clock tree (insertion 285.3 ps, skew
51.9 ps over 19,971 clock pins at SS, port registers within 17.4 ps), the
floorplan, chains and slice registers (60 of 60, 8,964 of 8,964), the spare
cells (7 of 7: the 5 taken wired whole, 875 left, every register within
38.3 um of an unused spare), the mask comparison, the four-state run, scan
shift (16 chains, 2,424 shifts), the window clock runs (12 of 12), the SLVT
share (18.8%), and the final slack (router's extraction: +14.8 ps setup at
SS, +7.0 ps hold at FF).

Hand-off
--------

``make handoff`` on the same checkout built every view, and the read-back
passed (READ-BACK PASS): the abstract's size and its 153 pins equal the
DEF's, the full netlist holds the DEF's instances, the GDS has one top cell
with the die's extent, the netlist with its SPEF and SDC gives the
sign-off's slack within 0.03 ps, and every model arc agrees with the flat
paths within 0.80 ps at SS and 0.41 ps at FF. The in_data arcs that failed
in run r21 now agree within 0.66 ps (in_data[34] setup at SS the largest).

Not checked or open
-------------------

* The mask comparison sees no SRAM contents, zero-area shapes or cell
  names.
* Our mutants of the decode (runs/function_checks.rst) ran in the RTL bench
  only; one of them, which also keeps the beat register from loading a
  no-operation beat, survives, and no output can show it by the argument
  given there.
* The drive-strength weights read the number in a master's name; a cell
  whose name gives no strength stops the stage, and an SRAM output would
  read as strength 256 (fakeram7_256x256). This patch taps no SRAM net.
