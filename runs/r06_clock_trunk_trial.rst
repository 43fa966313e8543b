r06: designed clock trunk, tried and set aside
==============================================

The clock plan asks for a trunk from the southwest pin along the southern
band, with a tap and a spine up each lane channel, all in SLVT buffers. This
run tried it on the placement of run r04's flow (same netlist and
placement), with the tree builder below each tap.

What was built: a chain of BUFx16f SLVT buffers, one every 100 um, from the
pin up to the band's middle height above the stores and east to the middle
of the core; from that fork, one chain up each lane channel to the middle of
its lane's registers and one to each half of the band (five taps, 17 trunk
nets held to M6 and M7). The builder then built a tree below each tap, and
early taps got BUFx12f pad buffers until the groups' mean register arrivals,
on the placement estimate, came within two thirds of a buffer of the latest
group (19 pads).

Before the pads, on the placement estimate at SS, the lanes' registers
arrived at 392 to 401 ps on average and the band's at 292 to 296 ps: the
trunk alone took 217 ps to the lane spines' last buffer (about 30 ps a
100 um stage), against about 250 ps from the pin to the clock gates in the
builder's own tree of run r04.

Routed and extracted (the router's SPEF, our clock script, SS, func):

==================================  ===============  ==================
figure                              limit            trunk (this run)
==================================  ===============  ==================
insertion, latest register          380 ps           374.2 ps
registers, earliest to latest                        328.2 to 374.2 ps
lane 0 registers, mean                               364.6 ps
lane 2 registers, mean                               337.7 ps
setup slack, SS (router)            0 or better      +17.7 ps
hold slack, FF (router)             0 or better      +4.6 ps
==================================  ===============  ==================

The groups balanced on the estimate drifted apart after routing: lanes 0
and 2 have mirror-image trunks and came 27 ps apart, and the register
spread alone (46 ps) left no room in the 60 ps window for SRAMs clocked
early. The insertion delay came within 6 ps of its limit. The estimate
times every clock wire at M5's values, while the trunk routes on M6 and M7
and the pads' short wires do not gain from that, so a balance on the
estimate does not hold on the routed tree.

Decision: the builder's tree from the pin stays (run r04: registers 267.4
to 296.7 ps, insertion 302.9 ps), and the designed trunk is an open item. A
trunk would need its balance judged on global-route parasitics, or pads set
after routing, and a stage delay nearer the builder's. The trunk's scripts
are those of commit 9e8e477, which added this record; the next commit took them
out again. The cell count and area of this layout were not recorded.
