r07: SRAM clocks ahead of their drivers
=======================================

Until run r05 each SRAM gate took its clock at the level of the register
gates, and the SRAMs came 4 to 16 ps after the registers that drive them,
where the plan wanted them about 40 ps before. Each SRAM input then needed
its hold met by buffers (5,309 hold buffers in all).

The clock script now holds its 60 ps window over the clock sinks, registers
and SRAM clock pins; the gates are cells of the tree and are reported by
their range. Each SRAM is aimed ahead of the mean arrival of the registers
that drive its inputs (found through their fan-in), no earlier than 52 ps
before the latest register, and its gate is hung on the tree net whose pin
gives the SRAM a clock nearest that aim on the placement estimate. Three
layouts were routed, all on the placement of run r04's flow with the
builder's tree from the pin; figures are our clock script's on the router's
extraction, SS, functional mode.

=====================================  ====  ================  =========  ========
tap rule                               aim   lead, ps          skew, ps   checks
                                       (ps)  (min/mean/max)
=====================================  ====  ================  =========  ========
any tree pin up to 320 um, a feed      40    44 / 64 / 81      93.1       8 of 12
buffer beyond 40 um
feeds up to 80 um                      40    8 / 39 / 62       74.4       10 of 12
feeds up to 80 um, aim 10 ps later     35    9 / 23 / 29       40.6       12 of 12
on the estimate (kept)
the same, after sign-off               40    8 / 30 / 51       57.8       12 of 12
=====================================  ====  ================  =========  ========

With feeds of up to 260 um, the estimate timed the long branches 100 to
150 ps slower than the router's extraction found them, against about 58 ps
for the registers, so the SRAMs came far too early. Within 80 um the
branches' estimate was 60 to 76 ps slow, about 10 ps more than the
registers', which is why the kept rule aims 10 ps later on the estimate.
The tree's levels near an SRAM lie 30 ps or more apart, so a small change
of aim can move an SRAM by a whole level: that is the spread between the
second and third rows. In every lane the upper east bank finds only late
nets within 80 um and leads by 9 to 11 ps; the other SRAMs lead by 21 to
29 ps.

The last row was routed after the sign-off of run r08, with the aim at
40 ps (``make final CTS_SRAM_LEAD=40`` on commit bc35662). The mean lead
rose by 7 ps, but one SRAM came 51 ps early, the window left 2.2 ps to
spare, and the router's setup slack fell from +22.5 to +17.6 ps, so the
aim of 35 ps stays.

The kept layout (commit a174b8f), at SS on the router's extraction:
insertion 298.7 ps, registers 268.3 to 298.7 ps, SRAMs 258.1 to 281.2 ps,
port registers within 19.1 ps of the mean; at FF skew 32.4 ps. Hold buffers
fell from 5,309 to 2,083, and standard cells from 91,830 to 88,410; the
router's setup slack is +22.5 ps at SS and hold +5.1 ps at FF. The check
failed as it should with a 30 ps skew limit on the same layout (exit 1).

Open: the lead is 9 to 29 ps, not about 40. A finer step than a tree level,
judged on the routed tree rather than the estimate, would be needed.
