r03: placement at LANES = 3
===========================

The same flow on the LANES = 3 netlist (74,404 cells), with the outline
derived again from the synthesized area. It meets the trial-netlist bar of a
setup WNS of -34 ps or better at SS, with scan flops and clock gates in and
5% OCV and 20 ps of uncertainty.

=========================================  ================  =========================
figure                                     target            result
=========================================  ================  =========================
core                                       1.6:1             368.064 x 231.120 um
utilization (cells, taps, macros)          62%               60.9%
placed cells (taps left out)               about 85,000      83,757
SLVT share of cells                        at most 25%       6.1%
setup WNS at SS, before timing repair                        -139.9 ps
setup WNS and TNS at SS, after repair      -34 ps or better  +13.3 ps, 0 ps
hold WNS at FF (before the tree)                             -10.0 ps
densest 10.8 um bin                                          0.75
scan chains                                16                16 of 1,176 or 1,177 flops
slice registers within two rows            all               8,964 of 8,964
floorplan check                            all               48 of 48
=========================================  ================  =========================

The ten worst paths after repair all lie between 13.3 and 17.9 ps::

    13.3  15  u_correlator/r_operand[0][7]          -> u_correlator/product_ii[0][10]
    13.9  13  g_lane[2].u_lane/partials[139]        -> u_rotator/product_ii[6][14]
    14.7  13  u_frontend/g_channel[0].u_stage2/center[6] -> center_scaled[22]
    15.0  17  g_lane[1].u_lane/u_twiddle/twiddle[5][7] -> u_rotator/product_ii[5][14]

Before repair the worst paths ran from the control's state register to its
refusal reasons (-139.9 ps over 90 endpoints), a wide fan-out that repair
buffered. The products of the correlator and the rotator are the next limit,
with about 15 ps to spare before the clock tree.

Not checked in this run: the clock tree, hold repair, routing and the
shift mode. The static drop was only estimated by the flow (7.6 mV on VDD and
8.7 mV on VSS at 115 mW with default activity, fed at 16 um bumps on a 50 um
grid), not by the sign-off.

Early sign-off
--------------

``signoff run signoff/acq_engine.toml --early build/layout/3_place.def`` on
this placement, in both modes at both corners::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 12 s
            note: only taps were judged, by the rows and by the 83757 of 83757 cells that lie on one
    PASS  exceptions   3 of 3 items passed, 142 s
    PASS  constrained  19 of 19 items passed, 142 s
            note: timed by set_max_delay alone, with no port budget: rst_n
    PASS  sdc          20 of 20 items passed, 142 s
    SIGNOFF PARTIAL acq_engine (not signed off): 5 passed

The first early run failed the sdc item, because the limits give the scan
ports a budget only in shift mode while the functional SDC also sets their
delays. The sign-off configuration now gives them the same 40% share in the
functional mode.

Bank reads
----------

The SRAM read paths at SS with ideal clocks and placement parasitics, from
a query of the placed database through every SRAM's rd_out pins:

============================  ==================
from                          worst setup slack
============================  ==================
lane banks to word buffers    +378.8 ps
history stores                +245.3 ps
reference store               +80.9 ps
============================  ==================

The SRAM clock-to-output is 239.8 ps (218 ps with the 10% derate of a
typical-only view). The reference store's path runs on through the radix-4
recoding of the correlator's operand.
