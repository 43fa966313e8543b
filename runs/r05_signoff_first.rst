r05: first whole sign-off
=========================

``signoff run signoff/acq_engine.toml -j 6`` on the layout of run r04
(commit 6f85943), 54 minutes. Every check but one passed::

    PASS  lock, size, design, structure, bench, placement, crossings, coverage,
          equiv, grid, lvs, rtl, power, electrical, parasitics, slack, corners,
          macros, exceptions, constrained, clocks, sdc, ir, gatesim, routing,
          mutants, drc, goals
    N/A   rebuilt, frozen, antenna, levels, faults
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for acq_engine: run once with
            --record, and commit it
    SIGNOFF FAIL acq_engine (not signed off): 28 passed; failed: record

The record check fails only because the run was not started with
``--record``, so runs/signoff.csv does not exist yet. signoff/pending lists
it until the next whole run records its figures.

==================================  ================  ==========================
figure                              limit             result
==================================  ================  ==========================
setup slack, SS                     0 or better       +27.6 ps
hold slack, FF                      0 or better       +2.7 ps
clock latency, register skew        380 ps, 60 ps     294.7 ps, 23.2 ps
port registers around the mean      33.9 ps           11.8 ps
clock slew at TT                    60 ps             26.8 ps
power at the workload (TT)                            102.2 mW (28.4 mW macros)
static drop, worst rail             3%                0.92% (6.5 mV)
DRC markers beyond a stock block    0                 0
utilization                         62%               62.2%
placed cells                                          91,830
==================================  ================  ==========================

Notes printed by the run: the SRAMs' timing views are typical only, so paths
that touch them are estimates, and so are power and drop, which count the
SRAMs by their Liberty and the specification's 1.5 and 1.0 mW. The DRC deck
ran on 183 of the die's 912 windows. LVS traced metal and vias to the
cells' pins, with no device extraction, since the kit has no LVS deck.

The drop above was fed over all 102 M9 pin shapes of each rail. The
configuration now feeds each rail at points that stand for a 50 um bump grid
(35 on VDD, 30 on VSS), and a run of the power and drop checks alone on the
same layout (``--only power,ir``) gave::

    PASS  power        3 of 3 items passed, 545 s
    PASS  ir           2 of 2 items passed, 923 s
            note: static, with ideal supplies: VDD at the 35 points of power.sources;
                  VSS at the 30 points of power.sources
    drop/VDD 2.3669 % (at most 3), 16.6 mV at clkbuf_leaf_143_clk (159.84, 10.53)
    drop/VSS 1.7631 % (at most 3), 12.3 mV at clkbuf_6_3__f_clk (190.35, 39.42)

The worst drop lies in the southern band, between feed rows, where the
clock trunk's buffers sit. The grid was sized for 160 mW, and at 102 mW it
leaves 0.63 points of the 3% limit.

Our own checks on the same layout: SLVT 18.2% of 91,830 cells; 8,964 of
8,964 slice registers within two rows of their sites; the clock tree 12 of 12
(insertion 302.9 ps and skew 58.4 ps over all 19,981 clock pins at SS).
