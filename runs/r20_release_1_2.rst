r20: release 1.2, no-operation packets by metal-only ECO
========================================================

Run r20 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then
``make handoff THREADS=8`` on one clean clone of a39c9b8, with build/ linked
to a fresh folder under the local cache. The patch was developed in a
development build of the same code, whose final DEF is byte for byte the
run's (SHA-256
da58f3746ee88b807de21ed43c3446d81911d7e91db5395b6bab4c02042cc975).

The flow
--------

``make release-1.0`` rebuilt release 1.0 from ffb41d2 with this checkout's
implementation scripts and found its released SHA-256 (5ac9d539...).
``make release-1.1`` then rebuilt release 1.1 from 50b4a26 with this
checkout's ECO scripts, handing that commit's flow the checked release 1.0,
and found its released SHA-256 (948da7e0...). Both ran with build/ linked
outside the checkout, where git finds no repository. Release 1.0 took
7.6 minutes and release 1.1 7.6 more, beside a CI run of the same commit;
the metal stage took 11 s and the whole flow to the GDS, the mask
comparison and the checks 25 minutes.

The metal stage took 7 spares for the 7 gates of eco/no_operation.patch,
each the unused spare of its type nearest to the mean place of what it
meets:

================  ===================  ============  ============  =============
gate              spare                place (um)    to aim (um)   far pin (um)
================  ===================  ============  ============  =============
opcode_low        spare_07_NAND2x1_2   72.3, 50.5    7.6           32.4
opcode_high       spare_07_NAND2x1_0   71.5, 51.0    10.5          33.8
opcode_zero       spare_08_NOR2x1_4    104.4, 50.2   5.6           73.0
opcode_nonzero    spare_05_INVx2_4     168.1, 40.8   13.3          97.1
dropped_n         spare_09_NAND2x1_0   255.3, 50.2   40.0          96.4
ref_dropped       spare_08_NOR2x1_3    104.9, 50.8   10.9          26.6
ref_dropped_n     spare_08_INVx2_2     104.5, 50.0   0.1           5.6
================  ===================  ============  ============  =============

Distances are Manhattan, to the gate's aim and to the farthest pin that it
meets. rebuffer12237 (INVx4) is left driving nothing. 18 nets were routed
again (the four opcode QN nets, the 7 new nets, net11730, net12237,
net7494 and the tie nets of clusters 5, 7, 8 and 9), with no router
violation, in 11 s. No cell was added, removed, moved or resized.

Both targets fail plainly, as seen after the run in the development
checkout: in a shallow clone ``make release-1.1`` stops at release 1.0
("commit ffb41d2... is not in this checkout's history; clone the
repository with its full history"), and with a wrong SHA-256 given on the
command line it stops with "final DEF SHA-256 948da7e0..., not 0000...".

Timing through the patch
------------------------

==============================  ===============  ===============  ============
figure                          release 1.1      global-route     routed,
                                (r19, sign-off)  wires (router)   extracted
                                                                  (router)
==============================  ===============  ===============  ============
worst setup at SS               +20.3            -373.4           -267.1
worst hold at FF                +6.9             -                +7.0
worst setup at SS, patch paths  -                -373.4           -267.1
worst hold at FF, patch paths   -                +110.5           +99.6
==============================  ===============  ===============  ============

The worst path at SS runs from u_ingress/beat[34] to u_control/state[1]
(router, extracted)::

    4    5.0   78.2  121.5  420.9 v u_ingress/beat[34]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    1    5.6  101.0   77.5  498.4 ^ spare_07_NAND2x1_0/Y (NAND2x1_ASAP7_75t_R)
    2   10.7  134.3   99.5  597.9 v spare_08_NOR2x1_4/Y (NOR2x1_ASAP7_75t_R)
    1   12.0  118.8   96.6  694.6 ^ spare_05_INVx2_4/Y (INVx2_ASAP7_75t_R)
    1    4.6   75.3   69.2  763.8 v spare_09_NAND2x1_0/Y (NAND2x1_ASAP7_75t_R)
    1    9.7   56.5   34.1  797.9 ^ rebuffer12238/Y (INVx3_ASAP7_75t_SL)
    ...
              17.2    0.1 1177.9 v u_control/state[1]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_SL)
                          -267.1   slack (VIOLATED)

In release 1.1 config_dropped reached rebuffer12238's input at 433 ps from
beat_valid and is_config, and that path had 86 ps of slack at state[1]. The
opcode bits' QN comes at 421 ps, 200 um west, and the spares bring the term
to the same input at 764 ps. The hold figure is unchanged by the patch: the
worst hold at FF stays on a scan stitch of release 1.1 (twiddle[7][7] to
twiddle[7][0]), and the patch's own hold paths have about 100 ps to spare.
Release 1.1's setup figure is not kept: the reason is the distance above,
which no arrangement of the spares overcomes.

Arrangements tried
------------------

Each was built and timed in a development build (the stage takes about
15 s), on the router's global-route estimate and, for the last four, after
detailed routing and extraction. The first four did not yet gate the
reference-drop logic.

======================================  =============  ==========
patch                                   global route   extracted
======================================  =============  ==========
cut at rebuffer12238, three INVx2       -338.1         -
repeaters
cut at the count's enable (NOR2 for     -509.8         -
u_control/_1166_, 7 loads moved),
four BUFx2 repeaters
cut at rebuffer12238, INVx2 and BUFx2   -356.3         -246.3
OAI21 at the cut, a BUFx2 for each      -375.7         -263.9
half of the opcode
INVx2 and two BUFx2                     -383.3         -279.6
with the reference drop, INVx2 and      -385.6         -283.5
BUFx2
with the reference drop, one INVx2      -373.4         -267.1
(the release)
======================================  =============  ==========

For the path to meet with release 1.1's 20 ps of margin, the opcode term
would have to reach rebuffer12238 within about 80 ps of the QN, across
about 215 um. A patch that meets timing would instead have to apply the term at
the 23 registers behind the cut (the dropped count, the state and the
status flags), each with a copy of its cone for a packet that is not
counted (85 gates in all), or needs new cells or a register near the
control, which is a base-layer change.

The first patch and the equivalence check
-----------------------------------------

A development sign-off of the first patch (row r20_first_patch: the flow
and patch of commit 7c9547b, 6 spares, the cut at rebuffer12238 alone, 16
nets rerouted, no cell changed) failed equiv and rtl on two registers::

    FAIL  equiv        5 of 6 items passed, 773 s
            fail registers: 2 of 18893 registers' next states differ from the synthesised netlist: u_ingress.ref_dropped, u_ingress.reference_ready

The routed netlist carries config_dropped to the reference-drop logic on a
second net, inverted (rebuffer7494/Y, from beat_valid, is_config and the
state). The RTL's reference drop reads config_dropped, so it must see the
opcode term too, although opcode 5 is never 0 in a reachable state: the
check compares next-state functions from any matching state. The patch now
gates that net as well (ref_dropped, ref_dropped_n), where the paths had 178
to 230 ps to spare. Our own ``make equiv`` then proved the patched netlist
against the synthesized one register by register (41,914 points), and on
the first patch it ended without a proof (exit 2). The same development
sign-off otherwise failed only slack (setup at SS -0.237 ns, 20 endpoints)
and record (setup_slack_ns), and passed frozen, drc, gatesim, electrical,
clocks and ir.

Without the pending row, the metal stage stops on the miss::

    metal patch: before detailed routing, through the patch setup -356.3 ps (slow), hold 110.6 ps (fast)
    Error: metal.tcl, 335 metal patch: a path through the patch misses with global-route wires

Sign-off
--------

The sign-off ran under the release bars, where nothing may stay open, so
the two items on the pending list fail the run::

    PASS  equiv        6 of 6 items passed, 334 s
    PASS  frozen       6 of 6 items passed, 531 s
    FAIL  slack        35 of 36 items passed, 2551 s
            fail setup/func/SS: -0.26129 ns (at least 0), u_ingress/beat[34]$_DFFE_PP_/QN to u_control/state[1]$_SDFFE_PP0P_/D; 23 of 42739 endpoints miss, by 2.509 ns in all [open: ...]
    PASS  gatesim      24 of 24 items passed, 3944 s
    PASS  drc          3 of 3 items passed, 4403 s
    FAIL  record       15 of 16 items passed, 0 s
            fail setup_slack_ns: -0.26129, recorded as 0.026532 (within 0.0136) [open: ...]
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: slack, record; not applicable: antenna, rebuilt, levels, faults

``make signoff`` took 6,023 s, the flow included. The 23 endpoints that miss
are the two state bits, the five status flags and the 16 bits of the
dropped count. The frozen check, with the rebuilt release 1.1 final DEF as
its start:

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
nets rerouted               18
==========================  ==========

Against release 1.1 (run r19, the same bars):

==========================  ===============  ===============
figure                      release 1.1      release 1.2
==========================  ===============  ===============
setup at SS (func)          +20.3 ps         -261.3 ps
setup at TT (func)          +132.2 ps        +15.4 ps
setup at FF (func)          +170.5 ps        +169.8 ps
hold at SS, FF              +18.4, +6.9 ps   +18.4, +6.9 ps
clock latency, skew         286.1, 30.4 ps   286.1, 30.4 ps
clock-pin slew at TT        35.2 ps          35.2 ps
power                       101.7 mW         101.7 mW
drop VDD, VSS               2.28%, 1.81%     2.28%, 1.81%
wire length                 977,552 um       977,817 um
placed cells                88,235           88,235
coverage, mutants           99.5/99.5,       99.5/99.5,
                            100/95           100/95
==========================  ===============  ===============

The mutants check keeps its one survivor in lane 0's final-bin flag (control
95%), as in every release.

Masks
-----

scripts/compare_masks.py against release 1.1's GDS::

    PASS only metal and via layers differ: 20/0 M2, 21/0 V1, 25/0 V2, 30/0 M3, 35/0 V3, 40/0 M4, 45/0 V4, 50/0 M5, 55/0 V5, 60/0 M6, 65/0 V6, 70/0 M7

So the change needs the masks of M2 to M7 and V1 to V6. Release 1.0
against release 1.1, whose base layers differ, fails (in development)::

    FAIL 10 base layers differ: 1/251 well, 3/251 P_SUB, 10/0 GCut, 11/0 Active, 16/0 LIG, 17/0 LISD, 18/0 V0, 88/0 SDT, 97/0 SLVT, 98/0 LVT

Our own checks
--------------

All passed in the same make: the clock tree (insertion 285.5 ps, skew
52.2 ps over 19,971 clock pins at SS, port registers within 17.5 ps), the
floorplan, chains and slice registers (60 of 60, 8,964 of 8,964), the spare
cells (9 of 9: the 7 taken wired whole, 873 left, every register within
38.3 um of an unused spare), the mask comparison, the four-state run, scan
shift (16 chains, 2,424 shifts), the window clock runs (12 of 12), the SLVT
share (18.8%), and the final slack, which reports the setup miss at SS
(-267.1 ps by the router's extraction) as pending.

Hand-off
--------

``make handoff`` on the same checkout built every view, and the read-back
passed: the abstract's size and its 153 pins equal the DEF's, the netlist
with its SPEF and SDC gives the sign-off's slack within 0.36 ps (setup at
SS -261.290 ps in both), and every model arc agrees with the flat paths
within 0.81 ps.

Not checked or open
-------------------

* Setup at SS misses (above); signoff/pending lists it and the record's
  setup slack, so release 1.2 is not signed off.
* The mask comparison sees no SRAM contents, zero-area shapes or cell
  names.
