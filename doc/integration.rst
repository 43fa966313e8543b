Cell acquisition engine: chip integration
=========================================

``acq_engine`` enters the chip as one flat hard macro in the ASAP7 kit, with
one clock (``clk``, 1474.56 MHz), one supply pair (VDD and VSS at 0.7 V) and
151 signal pins on its west, south and east edges. The ports and their
protocols are in the interface description. These notes are those of
release 1.1, the release 1.0 layout with a functional ECO (Release 1.1,
below), so the outline, the pins, the macros and the supply connections are
those of release 1.0. Every figure below comes from the layout of run r18
(final DEF SHA-256 948da7e08823), either from its whole sign-off or from our
own checks in the same make, unless its row names another source. Release
1.2 (below) changes only metal and vias, and was signed off in run r22.
Release 2.0 (below) is a new layout of release 1.2's function with the same
outline, pins, macro places and supply straps, and gives its own clock,
drop, power and timing model figures.

Outline
-------

The origin is the lower left corner of the die, and all coordinates below
are in um from it.

==========================  =========================================
item                        value
==========================  =========================================
die (outline)               (0, 0) to (372.384, 235.440), 87,674 um2
core (rows)                 (2.160, 2.160) to (370.224, 233.280)
orientation                 R0 only
placement grid              x a multiple of 0.432, y of 2.16
supply mesh grid            x and y a multiple of 10.8
==========================  =========================================

The core stands 2.16 um inside the die on every side, and no cell of the
block lies outside it. The block's rows (0.27 um) and sites (0.054 um) and
the M4 and M5 tracks (0.048 um) of its pins line up with the chip's only if
the origin sits on the placement grid. Placed on the 10.8 um grid, the
block's M8 and M9 straps also fall on a chip mesh of the same pitch and
offsets. The views were written and checked in R0 alone, so a mirrored or
rotated copy would need its own check.

Pins
----

Pins are 0.084 um deep and 0.024 um wide, with their outer edge on the die
edge. West and east pins are on M4, south pins on M5, and the north edge has
none. A position is the pin's centre along its edge, y on the west and east
edges and x on the south edge. Buses run in bit order from the southwest.
The pins sit on routing tracks, so neighbours stand one of two steps apart,
both multiples of the track pitch.

=====  =====  ==============================  =======  =======  ===============  =====
edge   layer  pins                            first    last     step             count
=====  =====  ==============================  =======  =======  ===============  =====
west   M4     rst_n                           3.180    3.180                     1
west   M4     in_valid, in_data[0:47],        6.684    60.252   1.056 or 1.104   50
              in_ready
east   M4     out_valid, out_data[0:63],      6.588    60.396   0.816 or 0.864   66
              out_ready
south  M5     clk                             3.180    3.180                     1
south  M5     scan_in[i], scan_out[i] in      17.532   360.876  10.704 or        33
              chain order, scan_en between                      10.752
              chains 7 and 8
=====  =====  ==============================  =======  =======  ===============  =====

Within the west group in_valid stands at 6.684, in_data[0] at 7.788,
in_data[47] at 59.148 and in_ready at 60.252. On the east edge out_data[0]
is at 7.404 and out_data[63] at 59.580. The scan pins are listed by chain
under Scan.

=========  =====  =====  =======================
pin        edge   layer  centre (x, y)
=========  =====  =====  =======================
clk        south  M5     (3.180, 0.042)
rst_n      west   M4     (0.042, 3.180)
scan_en    south  M5     (189.180, 0.042)
=========  =====  =====  =======================

Clock
-----

``clk`` is the only clock. The tree is built of SLVT buffers from the pin
and reaches every register and SRAM clock pin through clock gates. The
block's own SDC times the port budgets from the mean clock arrival at its
registers. The chip's tree should therefore reach the clk pin earlier than
the chip's own registers on the port paths by about that mean (285.7 ps at
SS in the sign-off). The Liberty views time the ports from the clk pin, so
they include this insertion.

=====================================  ===========  ===========  ====================
figure                                 SS           FF           source (run r18)
=====================================  ===========  ===========  ====================
insertion, latest register             285.5 ps     197.5 ps     own clock check
registers, earliest to latest          259.4-285.5  177.4-197.5  own clock check
SRAM clock pins, earliest to latest    233.4-272.9  155.9-185.2  own clock check
mean register arrival                  276.8 ps     189.8 ps     own clock check
mean arrival for the port budgets      285.7 ps     196.9 ps     sign-off
skew over every clock sink             52.1 ps      41.6 ps      own clock check
skew over the registers                30.4 ps                   sign-off
port registers from the mean           16.3 ps      13.8 ps      sign-off
port registers from the mean           17.5 ps      12.4 ps      own clock check
=====================================  ===========  ===========  ====================

The limits are 380 ps of insertion and 60 ps of skew at every corner
(specification, Clocking). Our clock check runs on the router's extraction,
and the sign-off extracts the layout afresh. Their means at SS lie 9.3 ps
apart, and we have not traced the difference. The sign-off's mean at TT is
227.4 ps. The FF insertion of the latest register is only in our
own check, and the sign-off gives the FF mean. The sign-off holds the
clock-pin slew of every register at TT to 60 ps (24.8 ps).

The SDC sets no clock transition and no source latency at the pin. The clk
port, like every input, is driven by the model of a BUFx4_ASAP7_75t_L. Into
the root buffer (BUFx24_ASAP7_75t_SL) and 1.1 fF of wire, that driver gives
a slew at the pin of 19.0 ps rising and 18.4 ps falling at SS, and 10.6 and
10.2 ps at FF (read on the r13 layout with the hand-off SPEF). The chip's
clock driver should give no slower an edge at the pin, since a slower one
adds to the insertion above.

Port budgets
------------

A budget is the part of the period that the chip may take outside the pin,
counted from the mean register arrival above. An input delay is the time
after that mean at which the chip's data reaches the pin, and an output
delay is the time that the chip needs after the pin. Every minimum is 0 ps.
The chip must therefore not change an input before the mean arrival, and
the block holds its outputs only until then, so the chip's receiving paths
must meet their own hold from that point. The functional period is
678.168 ps and the shift period 10 ns.

==========================  ======  ==================  ==================
ports                       mode    input delay (max)   output delay (max)
==========================  ======  ==================  ==================
in_valid, in_data,          func    270 ps (39.8%)      270 ps (39.8%)
in_ready
out_valid, out_data,        func    340 ps (50.1%)      340 ps (50.1%)
out_ready
scan_en, scan_in, scan_out  func    271.3 ps (40%)      271.3 ps (40%)
every port but clk, rst_n   shift   4,000 ps (40%)      4,000 ps (40%)
==========================  ======  ==================  ==================

The input stream comes from the front end beside the block, and the result
stream goes to the demodulator across the die, so the result stream has the
larger share. Every input is driven by a BUFx4_ASAP7_75t_L (output Y) in the
SDC, and every output carries 5 fF. That is about one buffer input and a
short wire, so the chip's buffer for each port must stand close to its pin.
in_ready, out_valid and out_data come from flops, and out_valid and in_ready
pass one AND gate with the reset (see Reset).

The sign-off met these budgets in both modes at SS, TT and FF, with the
worst output path at +80.6 ps (out_valid at SS) and the worst output hold at
+52.6 ps (scan_out[15] at FF).

Reset
-----

rst_n is active low and may change at any time against clk. It passes a
two-stage synchronizer, and the synchronized reset clears the control flops
on a clock edge, so both the assertion and the release take effect two
edges after rst_n changes. clk must therefore run while rst_n is low.
in_ready and out_valid are gated with the synchronizer's output and fall
with it. Until clk has run two cycles with rst_n low, in_ready and
out_valid are undefined.

rst_n must be held low for at least 16 cycles of clk (10.85 ns at
678.168 ps). The SDC bounds the wire from the pin to the first synchronizer
stage to one functional period (678.168 ps) and checks no hold on it. A
glitch on rst_n that the synchronizer catches is a reset, so the chip's
reset line must be free of glitches.

Scan
----

Every register is a scan flop on one of 16 chains, 18,878 flops in all
(the 18,826 of release 1.0 and the 52 that release 1.1 added); the 88
spare flops are in no chain. ``scan_en`` high selects shift, and low is
the functional mode. There is no other test port. While scan_en is high,
every clock gate is forced open through its test enable and every SRAM has
its chip enable low. The block was shifted at 100 MHz through every chain
in the scan shift check of run r18 (2,424 shifts), and the shift mode of the
sign-off times every port at 10 ns. rst_n was held high in that check.
scan_en is free in the shift mode, so its paths to the scan enables, the
clock gates' test enables and the SRAM chip enables are timed for setup and
hold with 4,000 ps (40%) for the chip's side. The functional mode holds it
at 0, so its functional budget times no path, and the timing models, which
are of the functional mode, have no scan_en arc: the shift mode is timed
from the netlist, SPEF and shift SDC.

The kit's scan flop has only an inverted output, so every stage inverts,
and a chain of odd length shifts out the complement of what was shifted in.
Chain 5 holds both stages of the reset synchronizer. Positions are x on the
south edge (M5).

=====  ========  =========  ======  ========
chain  scan_in   scan_out   flops   out
=====  ========  =========  ======  ========
0      17.532    28.236     1,180   true
1      38.988    49.692     1,180   true
2      60.444    71.148     1,180   true
3      81.900    92.652     1,180   true
4      103.356   114.108    1,179   inverted
5      124.812   135.564    1,180   true
6      146.268   157.020    1,180   true
7      167.724   178.476    1,180   true
8      199.932   210.636    1,180   true
9      221.388   232.092    1,180   true
10     242.844   253.548    1,180   true
11     264.300   275.004    1,180   true
12     285.756   296.508    1,180   true
13     307.212   317.964    1,180   true
14     328.668   339.420    1,179   inverted
15     350.124   360.876    1,180   true
=====  ========  =========  ======  ========

Supply
------

The block has one supply pair. Its supply pins are its M9 straps, each over
the whole height of the die, and the ends of its M8 straps on the west and
east edges. The straps of the two rails alternate, 5.4 um apart.

=====  ==========  ==========  =========  ==================================  ==================================
layer  direction   width (um)  pitch      VDD                                 VSS
=====  ==========  ==========  =========  ==================================  ==================================
M9     upright     1.6         10.8 um    34 straps, x = 10.8 to 367.2,       34 straps, x = 5.4 to 361.8,
                                          full height                         full height
M8     horizontal  1.6         10.8 um    21 straps, y = 10.8 to 226.8,       22 straps, y = 5.4 to 232.2,
                                          full width                          full width
M7     upright     0.544       5.4 um     x = 7.02 to 368.82                  x = 4.32 to 366.12
M6     horizontal  0.288       5.4 um     y = 7.02 to 228.42                  y = 4.32 to 231.12
M5     upright     0.12        5.4 um     x = 5.94 to 367.74                  x = 3.24 to 365.04
=====  ==========  ==========  =========  ==================================  ==================================

Strap positions are centres. Below M5 the rows have rails on M1 and M2 at
0.54 um per rail, and the SRAMs take their supply from M5 straps that cross
them.

The chip's supply must reach the M9 straps at the points where the sign-off
fed the grid, which stand for bumps on a 50 um pitch. They are every fifth
strap of each rail, at five heights.

=====  ===============================================  ==========================  ======
rail   x                                                y                           points
=====  ===============================================  ==========================  ======
VDD    21.6, 75.6, 129.6, 183.6, 237.6, 291.6, 345.6    25, 75, 125, 175, 225       35
VSS    48.6, 102.6, 156.6, 210.6, 264.6, 318.6          25, 75, 125, 175, 225       30
=====  ===============================================  ==========================  ======

The specification allows a static drop of 3% on each rail, 21 mV of
0.7 V. The sign-off of run r18 measured the block's own drop with ideal
supplies at these points and the power of the workload below. What remains
is the chip's share, from its supply to the feed points.

=====  ========================  ========================  ================
rail   block drop                worst point (x, y)        left for chip
=====  ========================  ========================  ================
VDD    15.9 mV (2.28%)           (155.304, 6.75)           5.1 mV (0.72%)
VSS    12.6 mV (1.81%)           (212.598, 183.6)          8.4 mV (1.19%)
=====  ========================  ========================  ================

A static drop grows with the current, so the block's own drop stays within
3% up to about 134 mW on VDD and 169 mW on VSS. At the plan's estimate of
160 mW the VDD figure would be about 25 mV (3.6%), over the budget, so these
shares hold at the workload's power only. A chip that feeds fewer
points, or feeds the straps only at the block's edges, must analyse the
drop again.

Routing over the block and keep-out
-----------------------------------

The block routes its signals on M2 to M7 and its supply on M1 to M9. M8 and
M9 carry only its supply straps (the sign-off found no net above M7).

* The chip routes nothing over the block on M1 to M7.
* On M8 and M9 the chip may route over the block in the channels between
  the block's straps, at the layer's spacing from them. Each channel is 3.8 um
  wide. Chip supply straps of the same rail may lie on the block's straps.
* Around the outline the chip needs no placement halo. The block's cells
  and rails already stop 2.16 um inside the die, and the port budgets want
  the chip's port buffers close to the pins. Chip rows that end at the
  outline need a tap cell at their end, as the block's own rows have.
* The chip's wires keep the ordinary spacing of each layer from the pins
  and from the M8 strap ends on the west and east edges.

The abstract LEF obstructs M1 to M7 and the cuts V1 to V7 over the whole
outline, M8 and V8 only over the block's 43 M8 straps (29.2% of the die),
and nothing on M9, whose straps are the VDD and VSS pins (read-back on the
r13 layout).

Power
-----

The sign-off of run r18 took the power at TT from the workload test of the
testbench (37,414 ns at 678 ps, 3,806 nJ), with activity from a simulation
without cell delays.

======================  ===========
group                   power (mW)
======================  ===========
sequential              33.6
SRAM macros             28.4
combinational           20.0
clock tree              19.8
total                   101.7
======================  ===========

Leakage is 2.1 mW of the total at TT. The plan estimated 160 mW
(specification, Power grid).

Release 1.1
-----------

Release 1.1 adds a detection threshold for the demodulator's firmware, so
that it can skip decoding after a search that found no cell. Configuration
packet opcode 7 loads a 21-bit unsigned threshold T from payload[20:0]. T is
0 after reset and, like every configuration register, changes only through a
packet accepted while idle. A bin result word (bit 63 at 0) sets bit 18,
detected, when T is not 0 and the bin's energy is at least T, saturated bins
included. Status words keep bit 18 as a refusal reason. With T = 0 the
result stream is that of release 1.0 bit for bit, so firmware that never
sends opcode 7 sees no change. The interface description gives the fields.

The change was made as a functional ECO on the release 1.0 layout: the
outline, the pins and their order, the macros, and the place and master of
every release 1.0 cell stay, and the sign-off's frozen check holds the
final layout to that. The abstract, the pin positions and the supply
connections are those of release 1.0.

Spare cells
~~~~~~~~~~~

The block carries 880 spare cells in 22 clusters, for later metal-only
fixes. Each cluster holds 6 INVx2, 4 BUFx2, 5 NAND2x1, 5 NOR2x1, 3 AOI21x1,
3 OAI21x1, 2 AOI22x1, 2 OAI22x1, 4 AO22x1 (a 2:1 mux with one of the
inverters, since the kit has no mux cell) and 4 SDFHx1, all RVT, with one
TIEHIx1 and one TIELOx1. Gate inputs are tied high and flop inputs, clock
included, tied low; outputs are open. Every spare, tie cell and tie net is
named ``spare_NN_...`` (NN is the cluster) and is dont_touch in the
database. Every register lies within 50 um of a spare cell (within 38.3 um
in the release layout). The spare flops have no clock and are in no scan
chain, so a fix that uses one must also connect its clock and scan pins.

Release 1.2
-----------

Release 1.2 stops counting no-operation packets. Configuration packet
opcode 0 is ignored when idle and when busy: it is never counted in the
dropped field, never causes a status word and changes no register, so a
link may send it between bursts. Opcodes 8 to 15 keep the old rule
(ignored when idle, dropped and counted while busy). A packet is decoded in
the cycle after the input accepts it, and a no-operation packet decoded in
the cycle in which the last word of an acquisition, or the status word of a
refused start, is accepted gives no further status word. Without opcode 0
while busy the result stream is that of release 1.1 bit for bit. The
interface description gives the rule and its cases.

The change is made in metal alone on release 1.1's spare cells. No cell is
added, removed, moved or resized, fill included, so the base layers, the
abstract, the pins and the supply connections are those of release 1.1.
The GDS differs from release 1.1's only on M2 to M7 and V1 to V6
(run r22, scripts/compare_masks.py), which are the masks that the change
needs.

Opcode 0 is decoded on the way in, and a no-operation beat is never marked
valid: the valid flag's D input (u_ingress/beat_valid) takes accept and not
(configuration header and opcode 0). Five spare cells are taken, all RVT:

================  ===================  =================  ================================
patch gate        spare cell           place (um)         role
================  ===================  =================  ================================
opcode_high_set   spare_08_NAND2x1_4   104.8, 50.0        in_data[35] or in_data[34] set
opcode_low_set    spare_08_NAND2x1_0   104.1, 50.2        in_data[33] or in_data[32] set
opcode_zero       spare_08_NOR2x1_4    104.4, 50.2        opcode 0
accept_n          spare_05_INVx2_4     168.1, 40.8        accept, inverted
beat_valid_next   spare_05_AOI21x1_0   168.3, 41.0        valid flag's next state
================  ===================  =================  ================================

The in_data inputs of the header and the opcode now also reach the valid
flag. Their paths meet the 270 ps port budget, with 74.6 ps to spare at
SS on the flag's D input (sign-off, run r22).
The hand-off views of release 1.2 were read back in run r22, and every
model arc agrees with the flat paths within 0.80 ps at SS and 0.41 ps at FF.

No gate of the old logic is left driving nothing. 875 spare cells remain:
88 AO22x1, 65 AOI21x1, 44 AOI22x1, 88 BUFx2, 131 INVx2, 108 NAND2x1,
109 NOR2x1, 66 OAI21x1, 44 OAI22x1 and 88 SDFHx1, with the 44 tie cells.
Every register still lies within 38.3 um of an unused spare.

Release 2.0
-----------

Release 2.0 replaces release 1.2 in the chip. The function, the ports, the
pin shapes and their order, the outline, the macro places and the M9 and
M8 supply straps are release 1.2's (the sign-off's frozen check against the
rebuilt release 1.2 layout, runs r25 and r26), so the Outline, Pins, Supply and
Routing sections above hold unchanged. Every base layer changed: the cells
were placed and routed anew, with clock gates on the registers that load
seldom, gate copies that drive their registers without a leaf buffer, and
cells on paths with slack at a slower Vt.

============================================  ===============  ===============
figure                                        release 1.2      release 2.0
============================================  ===============  ===============
mean register clock arrival, SS (sign-off)    285.7 ps         275.3 ps
mean register clock arrival, FF (sign-off)    196.9 ps         189.9 ps
static drop on VDD (block's own)              15.9 mV          13.8 mV
static drop on VSS (block's own)              12.6 mV          12.2 mV
power at the workload (TT)                    101.7 mW         86.6 mW
setup at SS, hold at FF (sign-off)            +20.3, +6.9 ps   +21.2, +6.9 ps
scan_en, shift mode: setup at SS, hold at FF  not timed        +4,265.8, +24.2 ps
============================================  ===============  ===============

The figures of release 2.0 are those of run r26 (a clean checkout of commit
fdbb1c3). Its views were read back against that run's sign-off: the worst
slack of the netlist, SPEF and boundary SDC agreed within 0.01 ps in both
modes at SS and FF, but functional setup at FF, 0.19 ps lower, and every
model arc agreed with the flat paths within 0.72 ps at SS and 0.51 ps at
FF.

The drop of each rail is lower than release 1.2's, so the chip's share of
the Supply section holds. The mean register clock arrival is 10.4 ps
earlier at SS and 7.0 ps earlier at FF than release 1.2's, where the chip
allows 5 ps. A chip that keeps release 1.2's clock advance clocks the
block's port registers that much early against its own, which takes the
time from the block's output paths to the chip and gives it to the input
paths, and hold at the chip's registers that the block drives must allow
for it. This is open (signoff/pending).

The SS and FF timing models of release 2.0 were compared arc by arc with
release 1.2's, written again from the rebuilt release 1.2 layout in the same
sessions (``make dropin``, scripts/compare_models.py, every point of release
1.2's tables against release 2.0's table at that point). 222 of the 301 arcs at SS and 218 at FF are worse
by more than 1 ps at some table point, most at the tables' largest load
(92 fF) and input slew (320 ps), where the chip's port buffers do not work.
This is open (signoff/pending). By port group, over both corners:

==================  ======  ====================  ============
port                arcs    timing type           largest (ps)
==================  ======  ====================  ============
clk                 3       min_pulse_width       7.5
clk                 2       minimum_period        21.1
clk                 7       clock tree paths      7.5
in_data             121     setup_rising          129.3
in_data             83      hold_rising           39.9
in_valid            2       setup_rising          18.7
in_ready            13      rising_edge           132.4
out_data            669     rising_edge           211.0
out_valid           4       rising_edge           8.1
out_ready           4       setup_rising          94.8
rst_n               4       setup_rising          19.4
scan_in             37      setup_rising          36.5
scan_in             30      hold_rising           51.8
scan_out            133     rising_edge           132.3
==================  ======  ====================  ============

The counts are tables (rise, fall, delay and transition), both corners
together. The sign-off's own port budgets, at the specification's driver
and 5 fF load, are met (run r25), and the read-back of the models against
the flat paths passed. Where in the tables the arcs change was not traced
further.

Power by group at the workload (TT, run r25):

======================  ===========  ===========
group (mW)              release 1.2  release 2.0
======================  ===========  ===========
flops                   33.6         25.3
clock gates             2.6          4.9
tree buffers and wire   17.1         8.3
logic                   19.9         19.6
SRAM (21.0 fixed)       26.5         26.5
leakage                 2.1          2.1
total                   101.7        86.6
======================  ===========  ===========

The spare cells are 800 in 20 clusters of the same mix as release 1.1's
(Release 1.2 above gives the mix), placed by the implementation flow, with
every register within 50 um of one.


Hand-off views
--------------

``make handoff`` writes the views from the final database into
build/handoff/ and then reads each of them back in a fresh timing run, as the
chip would. It fails on a missing or unreadable view and on a difference
over its tolerance. The layout itself, and the GDS, are checked by the
sign-off.

===========================  ================================  ===========  =============================================
file                         view                              corners      check
===========================  ================================  ===========  =============================================
acq_engine.gds               layout                                         top cell and extent equal to the die; the
                                                                            sign-off of run r18 checked a GDS of the same
                                                                            DEF (DRC with no marker beyond a stock block,
                                                                            LVS)
acq_engine.lef               abstract                                       size, every pin (name, layer, rectangle) and
                                                                            the obstructions held to the DEF
acq_engine_ss.lib,           timing model, written one          SS, FF      input setup and hold and clock-to-output at
acq_engine_ff.lib            corner a run from an SDC                       each port agree with the flat paths of that
                             without set_driving_cell                       port, at the same corner, within 5 ps
acq_engine.v                 netlist with fill and tap cells                instances equal to the DEF's, master by
                                                                            master (connections not compared)
acq_engine_sim.v             netlist without fill and taps                  with the SPEF and SDC, gives the sign-off's
                                                                            worst setup and hold slack at SS and FF in
                                                                            both modes, within 2 ps
acq_engine.spef              parasitics                         SS, FF      the same timing read
acq_engine_func.sdc,         constraints at the boundary:       SS, FF      the same timing read
acq_engine_shift.sdc         clock, port delays and loads
===========================  ================================  ===========  =============================================

The kit has one set of RC rules, so one extraction serves the slow and the
fast corner. The timing views leave out set_driving_cell, since the
driver's model would otherwise count into every arc of the view, and the
chip adds its own driver. The GDS holds the 15 SRAMs as empty cells
(fakeram7_256x256 and fakeram7_64x256), as the kit has no layout for them,
so the chip's merge must supply theirs.

The views of release 1.1 were read back in run r18 (``make handoff`` on a
clean checkout of commit e0a1bdb, after its sign-off) against that run's
sign-off. The abstract matched the DEF in size and in all 153 pins (441
shapes), the same pins as release 1.0's, the full netlist held the DEF's
1,161,888 instances, and the GDS had one top cell with the die's extent.
That GDS differs from the one the sign-off checked only in its time stamps.
The worst slack of the netlist, SPEF and boundary SDC agreed with the
sign-off within 0.01 ps, but for FF setup in the functional mode, 1.0 ps
lower than the sign-off's (within the 2 ps tolerance; not traced):

=====  ======  =====  ==============  ==============
mode   corner  check  read-back (ps)  sign-off (ps)
=====  ======  =====  ==============  ==============
func   SS      setup  +20.270         +20.270
func   SS      hold   +18.438         +18.438
func   FF      setup  +169.447        +170.480
func   FF      hold   +6.877          +6.877
shift  SS      setup  +577.097        +577.097
shift  SS      hold   +18.438         +18.438
shift  FF      setup  +625.618        +625.618
shift  FF      hold   +6.877          +6.877
=====  ======  =====  ==============  ==============

Those figures of run r18 were taken with scan_en held at 1 on the scan
flops, since that release's shift SDC held it at the port and OpenSTA
passes no clock through a gate whose test enable is held at 1. The shift
SDC now leaves scan_en free, as the sign-off's shift mode does, so the
clock reaches every gated register through its gate and the paths from
scan_en are timed with the port's budget; the read-back reads both SDCs as
written (Release 2.0, below). The functional SDC holds scan_en at 0.

Each timing model was read through an instance in a wrapper with every
port delay at zero and compared with the flat paths of the same port in
OpenSTA. Every arc agreed within 0.81 ps at SS and 0.41 ps at FF, which
passes the 5 ps tolerance. The table gives the largest difference of each
port group (model minus flat; a positive figure is a model that asks for
more setup or hold, or gives a later output, than the flat paths):

=========  =============  =============  =============
ports      arc            SS             FF
=========  =============  =============  =============
in_data    setup, hold    +0.70, -0.18   +0.13, -0.10
in_valid   setup, hold    -0.10, -0.06   +0.01, -0.01
out_ready  setup, hold    +0.03, +0.08   -0.03, +0.03
rst_n      setup          +0.03          +0.02
scan_in    setup, hold    +0.09, +0.14   -0.07, +0.06
in_ready   late, early    +0.23, -0.15   +0.29, -0.05
out_data   late, early    +0.81, -0.38   +0.41, -0.29
out_valid  late, early    +0.56, -0.02   +0.03, -0.20
scan_out   late, early    +0.79, -0.39   +0.41, -0.19
=========  =============  =============  =============

The models are written by the router's timer, which by default counts the
inputs of one gate that carry one signal as switching together and adds a
stage delay for it. OpenSTA, which the sign-off uses, reads each input's arc
on its own. Synthesis drives several inputs of one gate from one net in
many places (for example A2 and A3 of AO32 gates in the ingress's header
decode), so the model step times each input on its own, as the sign-off
does. Models written with the default (release run r13) asked up to 7.0 ps
more setup and 15.4 ps more hold than the flat paths at 14 input ports
(in_data[5], in_data[36] to in_data[47], in_valid) and failed the read-back
on 24 arcs. A chip whose timer counts such inputs together will find the
block's paths somewhat slower than the sign-off did (up to 11.6 ps on the
header decode's input paths at SS, read by the router's timer). OpenSTA's
own write_timing_model was tried as well and differed from the flat paths
by up to 59 ps, so it was not used.

Estimates
---------

These figures rest on the abstract SRAM models and are estimates:

* Paths through an SRAM, at every corner. The SRAMs have a typical timing
  view only, which the SDC derates by 10% early and late, twice the cells'
  margin. This holds for the setup and hold slack of the block and for the
  SS and FF views at any port whose path touches an SRAM.
* Power, which counts the SRAMs' Liberty power and the per-macro figures of
  the specification (1.5 mW for each bank, 1.0 mW for each store, 21.0 mW in
  all), and leaves out glitch power.
* The static drop, which follows from that power.

The sign-off checked the GDS with its deck on 183 of the die's 912 windows,
and its LVS traced metal and vias to the cells' pins without extracting
devices, with the SRAMs taken as their LEF pins.
