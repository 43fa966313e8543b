r21: release 1.2, no-operation packets decoded on the way in
============================================================

Run r21 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8`` on one clean clone of a7a9351, with build/ linked
to a fresh folder under the local cache. The patch was developed in a
development build of the same code, and the final DEF of the run, of that
build and of CI on the same commit are byte for byte the same (SHA-256
f69121dc73cd13b6580eca52fce161752f1b29104857094a883a36d4d976910c).

Cause and fix
-------------

Run r20's patch read the opcode bits stored with the beat and gated
config_dropped on its way to u_control. Those flops sit about 280 um west
of the dropped count and its comparison, whose path had 86 ps to spare at
SS, and it missed setup by 261 ps. The ingress already decodes the packet
type on the way in, so the opcode is now decoded there too: a no-operation
beat is never marked valid, and config_dropped reads the valid flag as in
release 1.1. The patch sits at the D input of u_ingress/beat_valid, whose
path from accept had 127 ps to spare at SS in release 1.1, and the count's
paths are not touched.

The metal stage also changed how it aims a gate at a standing net: at the
net's pin nearest to the gate, not at its driver. With the driver alone the
two NAND2 gates went to cluster 2 beside the input pins, 96 um from the
rest of the patch, and the path missed by 47.7 ps on the router's
extraction (development build). With the nearest pin they went to clusters
7 and 8, where the inverted opcode bits pass, and the path met.

The flow
--------

``make release-1.0`` and ``make release-1.1`` rebuilt both releases from
their commits and found their released SHA-256 (5ac9d539... and
948da7e0...), with build/ linked outside the checkout. The metal stage took
13 s and took 5 spares for the 5 gates of eco/no_operation.patch:

================  ===================  ============  ============  =============
gate              spare                place (um)    to aim (um)   far pin (um)
================  ===================  ============  ============  =============
opcode_high_set   spare_08_NAND2x1_0   104.1, 50.2   4.1           107.0
opcode_low_set    spare_07_NAND2x1_3   71.8, 50.0    12.6          76.7
opcode_zero       spare_08_NOR2x1_4    104.4, 50.2   5.1           73.1
accept_n          spare_08_INVx2_2     104.5, 50.0   28.1          72.7
beat_valid_next   spare_05_AOI21x1_0   168.3, 41.0   35.4          121.3
================  ===================  ============  ============  =============

Distances are Manhattan, to the gate's aim and to the farthest pin on its
nets. The far pins are the far ends of the standing nets that the gates
tap (the inverters at the pins of in_data[35:32], the header compare and
accept). No gate of the old logic is left driving nothing. 14 nets were
routed again (the 5 new nets, net11708, net14716, net18107, net18109,
net18112, net18114 and the tie nets of clusters 5, 7 and 8), with no router
violation.

Timing through the patch
------------------------

==============================  ===============  ===============  ============  ============
figure                          release 1.1      global-route     routed,       sign-off
                                (r19, sign-off)  wires (router)   extracted
                                                                  (router)
==============================  ===============  ===============  ============  ============
worst setup at SS               +20.3            -                +14.8         +20.3
worst hold at FF                +6.9             -                +7.0          +6.9
setup at SS, patch paths        +126.6 (router)  +4.5             +37.5         +44.4
hold at FF, patch paths         +53.9 (router)   +45.0            +44.2         -
==============================  ===============  ===============  ============  ============

The release 1.1 column of the patch rows is the path from accept to
beat_valid on release 1.1's layout, read by the router. The sign-off column
of the patch rows is the sign-off's slack at beat_valid's D input
(timing/func/SS/sta.tsv of the run); the sign-off lists no hold figure for
that pin, since it is not among its worst. The worst setup and hold of the
block stay where they were in release 1.1, off the patch. The worst path
through the patch at SS (router, extracted) comes from in_valid through
accept::

     9   15.1   59.7   43.5  753.1 ^ u_ingress/load_slew15102/Y (BUFx3_ASAP7_75t_SL)
     1   11.2   73.5   53.6  806.7 v spare_08_INVx2_2/Y (INVx2_ASAP7_75t_R)
     1    1.8   55.9   51.9  858.7 ^ spare_05_AOI21x1_0/Y (AOI21x1_ASAP7_75t_R)
               55.9    0.4  859.1 ^ u_ingress/beat_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_SL)
                             37.5   slack (MET)

The global-route estimate read that path 33 ps slower than extraction.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 275 s
    PASS  frozen       6 of 6 items passed, 455 s
    PASS  slack        36 of 36 items passed, 1979 s
    PASS  gatesim      24 of 24 items passed, 3338 s
    PASS  mutants      2 of 2 items passed, 3706 s
            note: survivor 100 (control): rtl/acq_lane.sv:310: 'store_offset == 7'd127' stuck at 0, in the logic of g_lane[0].u_lane.u_best.final_bin
    PASS  drc          3 of 3 items passed, 3844 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make signoff`` took 87 minutes, the flow included. The record check
passed against runs/signoff.csv as it stands, so the record was not
renewed. The frozen check, with the rebuilt release 1.1 final DEF as its
start:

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
nets rerouted               14
==========================  ==========

Against release 1.1 (run r19) and the first patch (run r20), all under
the release bars:

==========================  ===============  ===============  ===============
figure                      release 1.1      r20              r21
==========================  ===============  ===============  ===============
setup at SS (func)          +20.3 ps         -261.3 ps        +20.3 ps
setup at TT (func)          +132.2 ps        +15.4 ps         +132.3 ps
setup at FF (func)          +170.5 ps        +169.8 ps        +169.6 ps
hold at SS, FF              +18.4, +6.9 ps   +18.4, +6.9 ps   +18.4, +6.9 ps
clock latency, skew         286.1, 30.4 ps   286.1, 30.4 ps   286.0, 30.4 ps
power                       101.7 mW         101.7 mW         101.7 mW
drop VDD                    2.28%            2.28%            2.28%
wire length                 977,552 um       977,817 um       977,771 um
placed cells                88,235           88,235           88,235
coverage                    99.5/99.5        99.5/99.5        99.5/99.5
mutants, all and control    100/95           100/95           100/95
==========================  ===============  ===============  ===============

Masks
-----

scripts/compare_masks.py against release 1.1's GDS::

    PASS only metal and via layers differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

So the change needs the masks of M2 to M7 and V1 to V6, the same set as
run r20's patch.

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
failed on two arcs::

    FAIL SS port in_data[32] setup: model 12.90 ps, flat 6.59 ps
    FAIL SS port in_data[33] setup: model 11.72 ps, flat 6.61 ps
    READ-BACK FAIL: 2 problems

The rest passed: the abstract's size and its 153 pins equal the DEF's, the
full netlist holds the DEF's 1,161,888 instances, the GDS has one top cell
with the die's extent, the netlist with its SPEF and SDC gives the
sign-off's slack within 0.06 ps in both modes at SS and FF, and every other
model arc agrees with the flat paths within 0.81 ps at SS and 0.41 ps at FF.
At FF the same two arcs are 4.58 and 4.32 ps off, inside the tolerance.

Both failing arcs run through the patch: in_data[32] and in_data[33] are
the two inputs of opcode_low_set (the NAND2 at cluster 7), which drives
33 um to opcode_zero at cluster 8. The model writer characterizes each
input with every other input at the table's largest transition (319 ps at
SS), and set_input_transition does not change that. The timer keeps one
slew at each pin, the worst of the arcs that reach it, so at the NAND2's
output the slow transition of the other input sets the slew for both, and
the stages after it are slower. The flat paths of the read-back have every
port at zero transition. With the other inputs at 319 ps, ``sta`` gives the
model's figures within 0.08 ps on the flat paths::

    port         corner  model (ps)  flat, others at 0 (ps)  flat, others at 319 ps (ps)
    in_data[32]  SS      12.90       6.59                    12.95
    in_data[33]  SS      11.72       6.61                    11.73
    in_data[32]  FF      -34.27      -38.85                  -34.20
    in_data[33]  FF      -36.41      -40.73                  -36.33

in_data[34] and in_data[35] share a NAND2 in the same way, but it stands
beside the NOR2 and drives almost no wire, so the slower slew costs them
0.2 ps. The model is therefore pessimistic for these two inputs by about
6 ps at SS wherever the chip drives the other inputs faster than 319 ps.
The read-back holds every arc to 5 ps against zero-transition paths, so it
fails; the check stays as it is.

Not checked or open
-------------------

* The hand-off read-back fails on the two timing model arcs above, so the
  hand-off of this layout is not complete. Run r22 places that NAND2 beside
  the NOR2, and its read-back passes.

* The mask comparison sees no SRAM contents, zero-area shapes or cell
  names.
* Our mutants of the decode (runs/function_checks.rst) ran in the RTL bench
  only; one of them, which also keeps the beat register from loading a
  no-operation beat, survives, and no output can show it by the argument
  given there.
