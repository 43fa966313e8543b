r26: release 2.0 with scan_en timed in the shift mode
=====================================================

Until commit 4ae0d33 the functional SDC held scan_en at 0 and the shift SDC
held it at 1, each by case analysis. A port under case analysis starts no
timed path, so in neither mode was a path from scan_en checked: not its
tree to the SE pins of the scan flops, nor to the test enables of the clock
gates, nor through the SRAM wrappers to the chip enables. The shift SDC's
delay on scan_en timed nothing.

Before
------

A one-off timing session (its script is not in the repository) read this
run's layout, from the development build, with the old constraints (both
SDCs of commit 2c38395) and counted the endpoints of timed paths from
scan_en: 0 for setup at SS and 0 for hold at FF, in each mode. The path
report of the flow counts them with the new constraints (below).

With scan_en left free in the shift SDC, the sign-off's slack, clocks and
electrical checks on the same layout (development build, the run r25
layout byte for byte) failed::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en
    FAIL  slack        33 of 36 items passed
            fail hold/shift/SS: -0.030907 ns (at least 0), scan_en to u_correlator/r_operand[1][43]$_DFF_P_/SE; 4 of 62964 endpoints miss, by 0.09322 ns in all
            fail hold/shift/TT: -0.023189 ns (at least 0), scan_en to u_correlator/r_operand[1][43]$_DFF_P_/SE; 4 of 62964 endpoints miss, by 0.07187 ns in all
            fail hold/shift/FF: -0.024148 ns (at least 0), scan_en to u_correlator/r_operand[1][43]$_DFF_P_/SE; 4 of 62964 endpoints miss, by 0.07571 ns in all
    PASS  clocks       10 of 10 items passed

Diagnosis: the port net of scan_en drove four SE pins of the correlator's
r_operand[1] flops directly, beside the roots of scan_en's buffer tree. The
input's least delay counts from the mean clock arrival, and these flops are
clocked about 22 ps later than the mean, so the path of one wire missed the
8 ps hold uncertainty and the flop's hold time. The same direct loads are
the logic that the port meets with no buffer. Every other scan_en path, the
clock gates' test enables and the SRAM chip enables included, met hold.

Fix
---

A stage after the power recovery (5_4_scan_hold, flow/repair.tcl with
scan_en free, its least delay as in the shift mode, its setup false and the
hold of every other startpoint false) puts a BUFx4 at the scan_en port when
the port net drives more than one buffer, then repairs hold at both
corners. On the release 2.0 layout it added the port buffer and one hold
buffer (BUFx2) ahead of the four SE pins, and routed 3 nets again with no
router violation. The functional figures on the router's extraction did not
move (setup +15.2 ps at SS, hold +2.9 ps at FF), and the rest of the final
DEF is run r25's: a comparison without fill cells differs only in the two
cells and the three nets.

The checks that this change adds were seen to fail on bad inputs: the
path report's scan enable group stopped release 1.2's rebuild, whose shift
SDC holds scan_en at 1 ("group scan_enable has no max path"), before the
group was put behind SCAN_ENABLE_TIMED; and the new stage failed on a
development input that still timed scan_en's setup at the functional
period ("31509 setup, hold, slew or capacitance violations remain").

Recorded checks
---------------

The recorded figures were renewed with ``--record`` on the development
build of commit 4ae0d33 (bench, size, placement, power, electrical, slack,
exceptions, constrained, clocks, sdc, routing; all passed), and committed
as fdbb1c3: timed endpoints 85,897 to 106,003 (scan_en's 20,106),
exceptions 6 to 5 (the shift SDC's case analysis), cell area 14,625.9 to
14,626.1 um2, wire length 1,093,188 to 1,093,222 um. Power, setup and hold
did not change.

Release run
-----------

Run r26 is one clean clone of commit fdbb1c3 with build/ linked to a fresh
folder under the local cache: ``make signoff THREADS=8
SIGNOFF_FLAGS=--release``, then ``make handoff THREADS=8`` and ``make
dropin THREADS=8``. It rebuilt releases 1.0, 1.1 and 1.2 to their released
SHA-256 and release 2.0 from synthesis. The final DEF (SHA-256
63f67a7685f947e5...) is the same byte for byte as the development build's
and CI's of commit 4ae0d33.

::

    PASS  frozen       4 of 4 items passed, 354 s
    PASS  electrical   13 of 13 items passed, 1279 s
    PASS  slack        36 of 36 items passed, 1283 s
    PASS  gatesim      24 of 24 items passed, 3269 s
    PASS  drc          3 of 3 items passed, 3967 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 30 passed; not applicable: antenna, rebuilt, levels, faults

==========================================  ===============  ===============
figure                                      run r25          run r26
==========================================  ===============  ===============
setup at SS, TT, FF (func)                  +21.2, +113.3,   +21.2, +113.3,
                                            +155.7 ps        +155.7 ps
hold at SS, FF (both modes)                 +20.2, +6.9 ps   +20.2, +6.9 ps
scan_en setup at SS (shift)                 not timed        +4,265.8 ps
scan_en hold at SS, TT, FF (shift)          not timed        +67.7, +42.4,
                                                             +24.2 ps
endpoints reached by scan_en (shift)        0                20,106
timed endpoints (sign-off)                  85,897           106,003
port registers from the mean (sign-off)     10.2 ps          20.5 ps
power                                       86.6 mW          86.6 mW
placed cells                                87,035           87,037
==========================================  ===============  ===============

The worst scan_en setup path ends at the chip enable of lane 2's bank 2
SRAM, and the worst hold path at the SE pin of
u_correlator/r_operand[1][43], behind the new hold buffer. Of the 20,106
endpoints, 18,878 are the scan flops' SE pins, 1,213 the clock gates' test
enables and 15 the SRAM chip enables; hold is checked at the 20,091 SE
pins. The port registers' spread in the clocks check now covers every
register of the shift mode, which scan_en reaches, and stays inside the
limit. The frozen check kept the ports, pins, pin order and outline of the
rebuilt release 1.2 layout.

The own checks passed (four-state, scan shift 2,426 shifts, window clocks,
Vt mix 9.0% SLVT, final slack on the router's report). The own drop-in
check failed as in run r25 (mean clock arrival 275.3 ps at SS, 189.9 ps at
FF; 222 SS and 218 FF model arcs worse), both in signoff/pending, so ``make
signoff`` and ``make dropin`` exited 1. ``make handoff`` ended READ-BACK
PASS: both modes' worst slack within 0.01 ps of the sign-off's but
functional setup at FF (0.19 ps lower), every model arc within 0.72 ps at
SS and 0.51 ps at FF. The hand-off shift SDC holds no case analysis; the
functional SDC holds scan_en at 0.

Not run or not met
------------------

* The drop-in clock arrival and models, unchanged from run r25.
* The models have no scan_en arc, since they are written from the
  functional constraints; the shift mode is read back from the netlist,
  SPEF and shift SDC.
* A development build whose functional SDC no longer gave scan_en a delay
  (it times no path there) chose other swaps in the recovery stage and
  stopped at the stage's check: "setup at SS 17.8 ps under the floor of
  18.246948 ps". With the delay back, the build gave run r25's layout
  again. How the delay reaches the recovery's choices was not traced.
* The recovery report of this build counts 15,982 swaps (SLVT 19.3% to
  9.0%), where run r25's record gives 12,724 (16.4% to 9.1%) for a layout
  with the same final DEF before this stage; the r25 figures were not
  reproduced and their source was not traced.
