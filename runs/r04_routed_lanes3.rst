r04: first routed layout
========================

The placement of run r03 (with the stacked banks 0.48 um apart) taken
through the clock tree, repair at both corners, global and detailed
routing, fill, extraction and the GDS merge, at 8 threads in about 7
minutes.

=========================================  ==================  =======================
figure                                     target              result
=========================================  ==================  =======================
setup WNS at SS, sign-off extraction       0 or better         +27.6 ps
hold WNS at FF, sign-off extraction        0 or better         +2.7 ps
insertion delay at SS (all clock pins)     380 ps              302.9 ps
skew at SS over all 19,981 clock pins      60 ps               58.4 ps
skew at the registers (sign-off)                               23.2 ps
port registers around the mean (SS)        30 ps               18.9 ps
SRAM lead over their drivers (SS)          about 40 ps         -15.9 to -4.2 ps
hold buffers                               about 5,000         5,309
global-route overflow                      0                   0
router violations                          0                   0
cells (no fill or taps)                    about 85,000        91,830
slice registers within two rows            all                 8,964 of 8,964
=========================================  ==================  =======================

Cause and fix
-------------

* The first pass left six M4 spacing violations, all at the seam between
  each lane's stacked banks: the upper bank's rd_out[0] pin lies 0.048 um
  above its edge and the lower bank's obstruction ends at the seam. The banks
  now stand 0.48 um (ten M4 tracks) apart, and the router finishes clean.
* With each RTL clock gate whole, the gates sat about 150 ps ahead of their
  registers and the skew over all clock pins was 243 ps. Cloning the gates
  by cluster brought it to 58.4 ps.
* The first sign-off check of the electrical group failed on 91 clock-gate
  test-enable pins (0.4765 ns against 0.32 ns), because repair skipped the
  scan_en nets while the functional SDC held scan_en at 0. Repair now runs
  with that held value lifted. It also failed on 37 ports that setup repair
  had left without a buffer, so the ports are buffered again after the tree.

``signoff run --only slack,clocks,electrical`` on this layout::

    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  electrical   13 of 13 items passed
    figures: setup_slack_ns=0.027645 hold_slack_ns=0.002713 clock_latency_ns=0.2947
             clock_skew_ns=0.0232 port_skew_ns=0.0118 clock_slew_ps=26.8

Open: the SRAMs are not clocked early (the plan's Clocking section gives
the reason), skew over all pins passes only after routing (the placement
estimate after the tree reads 72.4 ps at SS), and hold at FF is thin.
