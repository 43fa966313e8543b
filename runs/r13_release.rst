r13: whole sign-off of the in-range-select layout, record renewed, release run
==============================================================================

The layout of the in-range selects (run r12, final DEF SHA-256
5ac9d539fca4e540f6d205f8ec4e6c84c60d0c9ebbac0a7b85b2ef8d17cfb98d) went
through three runs on clean clones, each with build/ linked to a fresh
folder under the local cache.

First, ``make signoff THREADS=8`` on commit d255eae: the flow from the RTL
to GDS (about 4 minutes), the whole sign-off at ``-j 6`` and our own checks,
67 minutes in all. Every check passed but the record::

    FAIL  record       15 of 16 items passed, 0 s
            fail wire_length_um: 9.5663e+05, recorded as 1.053e+06 (within 2.11e+04)
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: record; not applicable:
          frozen, antenna, rebuilt, levels, faults

The new layout has 9.2% less wire than the r08 layout that the record came
from, and the other 15 figures stood within their tolerance (setup +20.3
against +26.5 ps, within 13.6 ps). ``signoff run signoff/acq_engine.toml
--only routing --record`` on the same clone (9 minutes) renewed that one
figure, and commit 1fd348d commits it.

Then ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on commit 1fd348d
(the release run), whose flow rebuilt the same final DEF: 74 minutes in all,
with CI running beside it for part of the time. Every check passed under the
release bars, the record included, and so did our own checks, now with the
window clock runs::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS acq_engine: 29 passed; not applicable: frozen, antenna,
          rebuilt, levels, faults

    window-clocks: 12 runs, 0 failed, 46 s

The figures of the two runs are the same, line and branch coverage aside
(99.497% and 99.499% of lines, since the bench grew between them).

Last, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` and then ``make
handoff THREADS=8`` on one clean clone of commit bf36b9d, the release
candidate (only the read-back script and documents changed since 1fd348d):
the same final DEF, SIGNOFF PASS with 29 checks and the record passing, our
own checks passing (window clock runs 12 of 12), 73 minutes; then every view
built and the read-back failed on the same 24 model arcs as below, its eight
slack figures again within 0.05 ps of the sign-off's.

CI (``.ci/run`` with an empty HOME) passed all 10 steps on a clean clone of
commit 1fd348d in about 21 minutes, and again on commit 148b3a9. The clones
built the same final DEF, and the same slice map:

==============================  ==========================================================================
clone                           slice map SHA-256
==============================  ==========================================================================
d255eae (first run)             9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
1fd348d (release run)           9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
1fd348d (CI)                    9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
82c7079 (hand-off)              9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
148b3a9 (CI)                    9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
bf36b9d (release candidate)     9a68e5f9372753a55362365d6fd278b77d372d4c26791f2f7818c0f277e83b83
==============================  ==========================================================================

Figures
-------

==================================  ================  ==========================
figure                              limit             result
==================================  ================  ==========================
setup slack, SS                     0 or better       +20.3 ps (func)
hold slack, FF                      0 or better       +6.9 ps (a scan input)
hold slack, SS                      0 or better       +18.4 ps
clock latency, register skew        380 ps, 60 ps     285.7 ps, 30.4 ps
port registers around the mean      33.9 ps           16.3 ps
clock slew at TT                    60 ps             24.8 ps
power at the workload (TT)                            101.5 mW (28.4 mW macros,
                                                      19.7 mW clock)
static drop, bump feed points       3% each rail      VDD 2.29%, VSS 1.80%
DRC markers beyond a stock block    0                 0
utilization (sign-off)              62%               61.7%
placed cells                                          86,805
line and branch coverage            90%               99.5%, 99.5%
mutants killed (all, control)       85%, 70%          100%, 95%
die area (goal)                     87,675 um2        87,674 um2
==================================  ================  ==========================

Our own checks in the same make: the clock tree 12 of 12 (insertion 284.9
ps, skew over all 19,919 clock pins 51.7 ps at SS, SRAM lead 4.5 to 44.6 ps,
35.9 mean), slice registers 8,964 of 8,964 within two rows after routing
(largest distance 0), the four-state simulation, scan shift through all 16
chains (18,826 flops, 2,420 shifts at 100 MHz), SLVT 18.9% of 86,805 cells,
and the router's final slack (+14.8 ps setup at SS, +7.0 ps hold at FF).
The release run adds the window clock runs (12 of 12).

The notes printed by the run are those of r08: the SRAMs' views are
typical only, so SRAM paths, power and drop are estimates; the DRC deck ran
on 183 of the die's 912 windows; LVS traced metal and vias to the cells'
pins with no device extraction; the RTL-to-netlist check rests 1,328 of its
60,559 compare points on 20,000 random cycles. The mutants check reports
one survivor, lane 0's final-bin flag, which our window clock runs catch
(runs/function_checks.rst).

Worst paths
-----------

The worst setup path at SS in the functional mode runs from lane 2's
rotator into its energy squarer (sign-off's timing report, columns cut)::

    Startpoint: g_lane[2].u_lane/u_rotator/sum_im[8]$_DFF_P_
    Endpoint: g_lane[2].u_lane/u_energy/high_square_im[14]$_DFF_P_
      0.3052 ^ g_lane[2].u_lane/u_rotator/sum_im[8]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.4144 ^ g_lane[2].u_lane/u_rotator/sum_im[8]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 11, slew 0.1167
      0.4616 ^ g_lane[2].u_lane/u_energy/_1282_/Y (OR2x2_ASAP7_75t_SL)
      ...      seven full adders and three AND, NAND and XNOR gates
      0.8979 ^ g_lane[2].u_lane/u_energy/high_square_im[14]$_DFF_P_/D (SDFHx2_ASAP7_75t_R)
      0.9369   capture clock at the register
     -0.0200   clock uncertainty
     +0.0356   clock reconvergence pessimism
     -0.0343   library setup time
      0.0203   slack (MET)

The worst hold path at FF is a scan input, from one twiddle register to the
next in its chain, both behind lane 1's window clock gate::

    Startpoint: g_lane[1].u_lane/u_twiddle/twiddle[7][7]$_DFF_P_
    Endpoint: g_lane[1].u_lane/u_twiddle/twiddle[7][0]$_DFF_P_
      0.1828 ^ g_lane[1].u_lane/u_twiddle/twiddle[7][7]$_DFF_P_/CLK (SDFHx4_ASAP7_75t_SL)
      0.2069 v g_lane[1].u_lane/u_twiddle/twiddle[7][7]$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)
      0.2072 v g_lane[1].u_lane/u_twiddle/twiddle[7][0]$_DFF_P_/SI (SDFHx1_ASAP7_75t_SL)
      0.2111   capture clock at the register
     +0.0080   clock uncertainty
     -0.0250   clock reconvergence pessimism
     +0.0062   library hold time
      0.0069   slack (MET)

Path groups
-----------

Worst slack of each path group after routing, from flow/paths.tcl on the
same layout (the router's extraction, which reads setup about 5 ps lower
than the sign-off's), in ps:

====================================  ========  ========
group (functional mode)               setup SS  hold FF
====================================  ========  ========
bank read to word buffer              +357.6    +140.3
partial broadcast to the lane copies  +81.3     +24.7
bin accumulator and forwarding mux    +38.0     +26.7
SRAM inputs                           +118.5    +14.9
input stream ports                    +44.9     +16.4
result stream ports                   +53.8     +16.9
scan                                  +117.1    +7.0
other                                 +14.8     +15.0
====================================  ========  ========

No named group limits the clock. Setup is limited by the lanes' rotator to
energy paths (group other), whose launching register is an LVT SDFHx1 that
drives 11 loads with a 117 ps slew and takes 109 ps from clock to output.
The next step there would be to size that register up or split its load,
then swap the full-adder chain behind it to SLVT (on the r08 layout, 362
SLVT swaps took the router's setup from +22.5 to +50.6 ps; SLVT stands at
18.9% of 25%). Hold at FF is limited by scan stitches between neighbouring
registers (+6.9 ps); a hold buffer on each of the few stitches below 10 ps,
or stitching past the nearest neighbour, would gain there. The bank read
group, which the SRAM lead was meant to help, has over 350 ps to spare, so a
larger lead would gain no clock margin.

Hand-off views
--------------

``make handoff SIGNOFF_REPORT=<the release run's report.json>`` on a clean
clone of commit 82c7079, which changes only the read-back script and
documents after 1fd348d and rebuilt the same final DEF, built every view in
about 3 minutes and read them back. The abstract matched the DEF in size and
in all 153 pins (441 shapes), the full netlist held the DEF's 1,166,307
instances, the GDS had one top cell with the die's extent, and the netlist,
SPEF and boundary SDC gave the sign-off's worst slack in both modes at SS
and FF within 0.05 ps. The read-back failed on the timing models::

    FAIL SS port in_data[40] hold: model 166.73 ps, flat 155.15 ps
    FAIL SS port in_data[5] hold: model 156.92 ps, flat 141.53 ps
    FAIL FF port in_data[5] hold: model 135.74 ps, flat 127.82 ps
    READ-BACK FAIL: 24 problems

The SS model asks up to 7.0 ps more setup and 15.4 ps more hold than
OpenSTA's flat paths at 14 input ports (in_data[5], in_data[36] to
in_data[47], in_valid), against a tolerance of 5 ps, and the FF model 7.9 ps
more hold at in_data[5]. The model follows the router's own timer within
0.4 ps at every port, and that timer times the ingress's header decode
slower than OpenSTA (tools/README.rst, Hand-off views). The model is
pessimistic there and so safe for the chip, but the read-back stays failed
and the item open (review row C10).

Before its shift-mode fix (commit 82c7079), the read-back also missed the
sign-off's shift hold at SS by 4.0 ps (+22.4 against +18.4 ps), since
OpenSTA passed no clock through a gate with SE held at 1 and left the gated
registers untimed.
