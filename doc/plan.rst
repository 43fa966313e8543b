Cell acquisition engine: specification
======================================

The engine searches a 128-offset timing window of two antenna streams for
the extended-prefix sync symbol of the cell-acquisition subframe. It
correlates the decimated samples with three sync references (the roots),
rotates the partial correlations for a grid of frequency hypotheses, and
accumulates the energy of each (offset, hypothesis, root) bin over one or
more passes. After the last pass the eight strongest bins leave on the result
stream. The demodulator then takes timing, frequency and root from them.

The block is one level, ``acq_engine``, clocked by ``clk`` at 1474.56 MHz
(period 678.168 ps, 48 times the 30.72 Msps input rate). The ports, packets
and result words are in the interface description. This
document fixes the arithmetic, the schedule, the memories, the floorplan and
the clocking.

Parameters
----------

=========  =========  ========================================================
name       value      meaning
=========  =========  ========================================================
LANES      3          lanes, 2 to 4, each owning 32 frequency hypotheses
H          32 LANES   frequency hypotheses per acquisition (96 at LANES = 3)
OFFSETS    128        window offsets per pass
ROOTS      3          sync references
SEGMENTS   8          64-sample segments of one 512-sample reference
=========  =========  ========================================================

LANES was set after the first synthesis, to come nearest 85,000 placed
cells. At LANES = 4 the netlist had 88,441 cells (22,504 flops, each with an
inverter behind it, since the kit's flops have only an inverted output and
every register keeps its polarity), and the first placement had 99,579 cells
before hold fixing, about 17% over the plan. The lane itself came to about
14,500 cells against the planned 13,000. At LANES = 3 the netlist has 74,404
cells and the placement 83,757, with 12 banks and 15 SRAM macros in all. The
search then covers 96 hypotheses (60 kHz at 625 Hz spacing).

Arithmetic
----------

All values are two's complement integers. ``x >>> k`` is an arithmetic shift
right, which rounds toward minus infinity. ``sat(x, lo, hi)`` clamps x to the
closed range.

Front end
~~~~~~~~~

Each of the four input channels (antenna 0 I and Q, antenna 1 I and Q) is
filtered by the same fixed halfband filter twice, each time keeping every
second output. The filter is

    h = [-1, 0, 9, 16, 9, 0, -1] / 32

and the integer taps are used at full precision, without the division.

Let ``x[t]`` be one channel's value in the t-th data beat counted from the end
of reset (t = 0 is the first data beat accepted after reset), and let
``x[t] = 0`` for t < 0. Configuration beats are not counted in t.

* Stage one: ``y1[j] = -x[2j-5] + 9 x[2j-3] + 16 x[2j-2] + 9 x[2j-1] - x[2j+1]``
  for j >= 0, and ``y1[j] = 0`` for j < 0. It is 18 bits wide.
* Stage two: ``y2[u] = -y1[2u-5] + 9 y1[2u-3] + 16 y1[2u-2] + 9 y1[2u-1] - y1[2u+1]``.
  It is 23 bits wide.
* Output: ``d[u] = sat((y2[u] + 8192) >>> 14, -128, 127)``, which is round half
  up to 8 bits with saturation.

Decimated sample u is complete when data beat 4u + 3 has been accepted. The
delay lines hold zeros after reset (they shift in zeros on every cycle while
the logic is in reset), so the output is the same from any start state.

Sample numbering after start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A start packet travels through the front end in beat order. Let p be the
number of data beats accepted after reset and before the start packet.
Sample 0 of the acquisition is the first decimated sample whose newest data
beat follows the start packet, that is u0 = the smallest u with 4u + 3 >= p.
Acquisition sample s is ``xa[s] = d[u0 + s]`` for each antenna a, a complex
value with 8-bit I and Q. The history write position restarts at word 0,
position 0 with sample 0.

References
~~~~~~~~~~

Root r (0, 1, 2) has 512 complex samples ``ref_r[i]`` with 4-bit I and Q
(-8 to 7). They come from a reference load (interface description), root 0
first, sample 0 first.

Partial correlations
~~~~~~~~~~~~~~~~~~~~

For absolute offset n (in acquisition samples), antenna a, root r and segment
k = 0 to 7:

    S = sum over i = 0..63 of xa[n + 64k + i] * conj(ref_r[64k + i])

with complex integer products, ``(xi + j xq)(ri - j rq) = (xi ri + xq rq) +
j (xq ri - xi rq)``. S has 19-bit parts. The partial is

    P[a][r][k] = sat(S >>> 8, -512, 511)

applied to the real and the imaginary part alike, giving 10-bit I and Q. Per
offset there are 48 partials (960 bits).

Twiddles
~~~~~~~~

For phase index q = 0 to 191 the twiddle is

    tw[q] = round(31 cos(2 pi q / 192)) - j round(31 sin(2 pi q / 192))

with ties rounded away from zero (q = 16 and 32 give 15.5, which becomes 16).
Parts are 6-bit (-31 to 31). The generated table rtl/acq_twiddle_table.svh
and the reference model both come from model/twiddles.py.

Frequency hypotheses
~~~~~~~~~~~~~~~~~~~~

Hypothesis h = 0 to H - 1 has frequency index ``m = m0 + h``, where m0 is the
signed 8-bit grid base from the frequency-grid packet. The index m is 9 bits
signed (-128 to 254), and the hypothesis is m times 625 Hz. Lane L owns
hypotheses 32 L to 32 L + 31.

Rotation and energy
~~~~~~~~~~~~~~~~~~~

For bin (n, h, r) and antenna a:

* ``q_k = (m k) mod 192``, taken non-negative.
* ``R = sum over k = 0..7 of P[a][r][k] * tw[q_k]``, complex, with 19-bit parts.
* ``R' = R >>> 3``, applied to both parts, which fits 16 bits.
* ``E[a] = min((Re(R')^2 + Im(R')^2) >>> 12, 65535)``, the 16 bits above the
  12 lowest of the magnitude squared, saturated.

The scaling puts a full-scale peak near the top of the 16-bit energy. A
peak with every partial at 511 and m = 0 gives R' = 15,841 and E = 61,263, so
a strong bin gains up to about 122,500 per pass and saturates after about 17
passes. Larger magnitudes need partials that real signals do not give (both
parts of every partial at their limits), and the energy saturates there.

Bins and passes
~~~~~~~~~~~~~~~

Pass p (0 to C - 1, C the pass count) covers absolute offsets
``n = w + p P + o`` for window offset o = 0 to 127, with window start w and pass
period P from the configuration. The bin (o, h, r) ends as

    B = min(sum over passes p and antennas a of E[a], 2^21 - 1)

which is the same as adding each energy with 21-bit saturation, since every
energy is non-negative. A bin equal to 2^21 - 1 is saturated.

Ranking
~~~~~~~

The eight best bins are reported, best first. A bin ranks above another if
its energy is larger, or if the energies are equal and it has the smaller
window offset o, then the smaller hypothesis h, then the smaller root r. The
reported frequency index is m = m0 + h.

Detection
~~~~~~~~~

A reported bin is detected when the threshold T is not 0 and its energy B is
at least T, a saturated bin included. Detection sets a flag in the bin's
result word (interface description) and changes neither the ranking nor any
other field. T = 0 turns detection off.

The sorter compares both pairs of its tournament with T in two register
steps, first by segments of seven bits and then as a whole, and the word
takes the result of the pair that wins. The pairs hold still from the merge
step until the word is loaded, two cycles later at the earliest, so the flag
is that of the loaded energy. A single-cycle comparison behind the pairs'
registers missed setup by 350 ps on the release 1.0 layout, where T sits far
from the sorter.

Configuration and control
-------------------------

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

====================  =====  ============  =====================================
register              bits   after reset   set by
====================  =====  ============  =====================================
window start w        16     0             window-start packet, payload[15:0]
grid base m0          8      -64           frequency-grid packet, payload[7:0]
pass count C          8      1             accumulation packet, payload[7:0]
pass period P         16     128           accumulation packet, payload[31:16]
reference count       9      0             reference begin and data packets
reference dropped     1      0             reference data dropped while busy
threshold T           21     0             threshold packet, payload[20:0]
====================  =====  ============  =====================================

A register changes only through a packet accepted while the engine is idle.

Reference load
~~~~~~~~~~~~~~

A reference-begin packet sets the reference count to 0 and clears the
reference-dropped flag. Each reference-data packet carries four samples and
is written at sample position 4 count to 4 count + 3, then the count
increments. Data packets beyond 384 are not written, and the count stops at
385. The load is complete when the count is exactly 384 and the dropped flag
is clear. A reference-data packet that arrives while the engine is busy is
dropped, counted as any dropped configuration packet, and sets the
reference-dropped flag. A complete load stays complete over any number of
acquisitions.

Start
~~~~~

A start packet accepted while idle begins an acquisition and makes the engine
busy. It is refused if the reference load is not complete, if C = 0, or if
P < 128. A refused start sends one status word with the refused flag and its
reasons, and the engine is busy until that word is accepted.

Busy and dropped packets
~~~~~~~~~~~~~~~~~~~~~~~~

The engine is busy from an accepted start until the last word that the start
causes has been accepted on the result stream. Every configuration packet
with an opcode from 1 to 15 (starts included) accepted while busy is dropped
and counted. The count restarts at 0 with each start and saturates at 65535.

Opcode 0 is the no-operation packet, which a link may send between bursts to
keep its flow control running. It is ignored when idle and when busy. It is
never counted, never causes a status word and changes no register. Opcodes 8
to 15 are ignored when idle and dropped and counted while busy.

Each result or status word carries the count as it stood when the word was
loaded into the output register, and the word does not change while
out_valid is high. A packet counted on the edge that loads a word is not in
that word's count. When the last word of an acquisition is accepted and the
count has grown since that word was loaded, one further status word with the
new count follows, and the rule repeats for it. So every start, refused or
dropped, shows in some word. A packet is decoded in the cycle after it is
accepted on the input. A no-operation packet decoded in the cycle in which
the last word is accepted gives no further status word, while a packet of
opcode 8 to 15 decoded in that cycle gives one with the new count.

Data beats are never dropped. in_ready falls before a completed sample's
word could land on the word of the oldest sample that a pending offset needs
(interface description).

Schedule
--------

One offset takes 192 cycles, one decimated sample time at the nominal input
rate of one beat per 48 cycles.

* Offset n of a pass is processed once acquisition sample n + 527 is
  complete, so that the history store itself (not only its write buffer)
  holds sample n + 511. The oldest sample still needed is then 528 samples
  old, inside the 1,024 that the store holds.
* Offsets between passes are skipped and cost no time.
* Correlator: for offset n the loop order is antenna (2), segment (8),
  16-sample chunk (4), root (3), so 192 cycles cover the offset. Each segment
  reads five history words and rotates them by n mod 16. The reference store
  is read every cycle.
* Partials: at each offset boundary the fill buffer is copied into the lanes'
  live copies through one register stage per lane, so lane L runs L cycles
  behind lane 0.
* Lane: the order is hypothesis group (8), hypothesis (4), root (3),
  antenna (2). The twiddles change every six cycles, and the two antennas of
  one bin are consecutive.
* Bin update: the accumulator adds the antenna 0 energy to the bin from the
  word buffer, and the antenna 1 energy one cycle later to that result
  through the forwarding mux. The 21-bit saturating add is the loop that
  cannot be pipelined.
* Bin memory: a word holds 12 bins (four hypotheses by three roots, 21 bits
  each, bin hi*3 + r at bits 21(hi*3+r)+20 down to 21(hi*3+r)). Word address
  {o, g} goes to bank g[1:0] at address {o, g[2]}. The bank accesses of
  each pass are given below.
* Sorting: on the last pass each finished bin enters its lane's best-eight
  list. After the last lane ends the window, the sorter merges the lists and
  sends eight result words, holding each while out_ready is low.

Bank accesses and clocks
~~~~~~~~~~~~~~~~~~~~~~~~

Each lane owns four banks, and bank b holds the word pairs of groups b and
b + 4. For window offset o, group b is at address 2o and group b + 4 at
address 2o + 1, and the two are accessed 96 cycles apart. Pass 0 starts from
zero and reads nothing, and the last pass keeps its bins in the best-eight
lists and writes nothing, so the banks need no clearing.

=========================  ======================  =======================  =====================
pass                       reads per offset        writes per offset        clock edges per offset
=========================  ======================  =======================  =====================
first (p = 0), C >= 2      0                       2                        2
middle (0 < p < C - 1)     2                       2                        4
last (p = C - 1), C >= 2   2                       0                        2
only pass (C = 1)          0                       0                        0
=========================  ======================  =======================  =====================

The figures hold for every bank of every lane. Over one acquisition each
bank is therefore read 256 (C - 1) times and written 256 (C - 1) times, so at
LANES = 3 the 12 banks see 3,072 (C - 1) reads and as many writes. Within a
pass the reads walk the addresses 0 to 255 in order, and so do the writes,
so every address is read C - 1 times and written C - 1 times.

Each bank has its own clock gate, opened by the bank's chip enable and by
the synchronized reset. The clock pin of a bank therefore sees an edge

* in every cycle in which the bank is read or written, with chip enable
  high, and
* in every cycle in which the synchronized reset is asserted, with chip
  enable low (16 edges for a reset of the minimum 16 cycles).

There is no other edge. Outside reset a bank is never clocked with chip
enable low, and while the engine is idle no bank is clocked at all. Idle
here means from the release of reset until a start packet is accepted, and
from the first result or status word of an acquisition until the next start
packet. A refused start and an acquisition with C = 1 leave every bank
unclocked. The count of clock edges per offset in the table equals the
count of accesses.

Each lane clocks its pipeline through its own window clock gate, opened by
the synchronized reset, by the lane's load and by the work still in the
lane. The load of an offset opens the gate for 203 edges: the load edge, 191
more while the other slots are selected, and 11 that carry the last slot
through the ten later stages and out of the insert stage. An offset loaded
within that span joins the same burst. The last bin of window offset 127 of
the last pass adds one edge, at which the lane's done falls. With the
offsets of an acquisition loaded at cycles t(1) to t(N), N = 128 C, a lane's
window clock therefore has

    E = sum of min(t(i+1) - t(i), 203) over i = 1 to N - 1, plus 204

edges from the start packet to the first result word. Offsets loaded every
192 cycles, as at both the throttled and the nominal input rate, give the
fewest, 192 N + 12 (24,588 for C = 1 and 49,164 for C = 2). Lane L is loaded
L cycles after lane 0, so outside reset its window clock has an edge exactly
when lane 0's had one L cycles before, and every lane has the same count.
The window clock has an edge in every cycle of the synchronized reset, none
while the engine is idle (as for the banks), and none after a refused start.

A lane's slot counter takes the roots 0, 1 and 2 in turn and never reaches
3. The partial select and the bin select read a root of 3 as root 2, so a
fault in the counter would pass unseen into the results. The RTL therefore
asserts in simulation that every valid slot holds a root below 3 from the
first reset on, and every bench run checks it. Synthesis leaves the
assertion out.

Reset
-----

rst_n is asynchronous at the port. It passes a two-stage synchronizer
(acq_sync), and the synchronized reset clears the control flops synchronously.
Datapath flops have no reset, and their valid bits do. The synchronized reset
is ORed into every clock gate's enable, so gated flops see the reset edges.
in_ready and out_valid are ANDed with the synchronizer's output, so neither
is high while the logic is in reset.

The minimum assertion of rst_n is 16 cycles of clk. Two cycles go to the
synchronizer, and the front end's longest delay line needs seven shifts of
zeros, so 16 leaves margin. A reset ends any acquisition, clears the
configuration registers to their values above, makes the reference load
incomplete, and drops a held result word.

Units
-----

=================  ===========================================================  ==========================
unit               job                                                          macros
=================  ===========================================================  ==========================
acq_ingress        accepts beats, splits data from configuration, holds the
                   configuration registers, drives in_ready
acq_frontend       two halfband stages per channel (acq_halfband), round and
                   saturate, sample numbering from the start marker
acq_history        one store per antenna with a 16-sample write buffer,         2 x fakeram7_64x256
                   one-word reads at any address
acq_refstore       three references at 4-bit I/Q in 48 words                    1 x fakeram7_64x256
acq_correlator     16 complex multiply-accumulates per cycle, 48 partials
                   per offset
acq_partials       fill buffer and the broadcast to the lanes
acq_lane           live partials, twiddles, rotator, adder tree, energy, bin    4 x fakeram7_256x256
                   accumulator, word buffers, best-eight list
acq_sorter         merges the lanes' lists, sets the detected flag and drives
                   the result stream
acq_control        passes, offsets, slot counter, start, refusal and done
acq_sram_256x256,  SRAM wrappers, each with its own clock gate opened by the
acq_sram_64x256    access enable and by reset, so that an idle bank or store
                   receives no clock; chip enable low while scan_en is high
acq_clock_gate     ICGx1 wrapper, test enable on scan_en
acq_sync           two-stage synchronizer
=================  ===========================================================  ==========================

Lane interface
~~~~~~~~~~~~~~

Lanes form a chain. Lane 0 takes the broadcast from acq_partials, and lane L
takes it from lane L - 1 one cycle later. Every lane has the same ports.

===============  ===  ====  ======================================================
port             dir  bits  meaning
===============  ===  ====  ======================================================
clk, rst         in   1     clock and synchronized reset (active high)
scan_en          in   1     scan shift, to the clock gates' test enables
load_in          in   1     pulse: load the live copy and offset fields below;
                            pulses are at least 192 cycles apart
partials_in      in   960   partial j = (2 r + a) 8 + k at bits 20 j + 19 to 20 j,
                            I in the upper 10 bits and Q in the lower 10
offset_in        in   7     window offset o of this offset
first_in         in   1     pass 0: the bins start from zero
last_in          in   1     last pass: finished bins enter the best-eight list
grid_base_in     in   8     m0
load_out, ...    out        the same fields as held by this lane, load_out one
                            cycle after load_in, for the next lane
best             out  288   entry e at bits 36 e + 35 to 36 e: {valid, energy[20:0],
                            offset[6:0], hypothesis[4:0] within the lane, root[1:0]};
                            entry 0 is the best; stable from done until the next
                            clear
done             out  1     pulse: the last bin of window offset 127 of the last
                            pass has entered the list
===============  ===  ====  ======================================================

The list is cleared by reset and by a load with last_in set and offset_in = 0.
A new bin enters the list only if it ranks above an entry (the ranking of
this document), so equal energies keep the earlier bin.

Floorplan
---------

The engine is one flat hard macro. The lane columns stand side by side in the
northern part of the core, each with its four banks and the channel between
them, and the southern band below them holds the stream logic from the input
pins on the west to the result pins on the east.

The sizes below were derived once, from the netlist at RTL freeze (LANES = 3,
74,404 cells), and have been fixed since then. The floorplan stage takes the
die, the core, the lane pitch, the macro places and the pin spans as settings
and never resizes them. It still works out the planned cell area of the
netlist it is given, as in the outline table below, and it stops with those
figures when macros and planned cells would fill more than 62% of the core.
A netlist that no longer fits must be made smaller, or the outline derived
here again. The flow never grows the die or moves a macro to make room.

Outline
~~~~~~~

We size the core for 62% utilization, counting cells and macros over the core
area, at a width to height ratio of 1.6. The cell area is the netlist's, grown
by what the later steps add.

=======================================  ============
item                                     area (um2)
=======================================  ============
12 banks, fakeram7_256x256               33,516.0
3 stores, fakeram7_64x256                4,668.3
synthesized cells (74,404)               11,317.4
scan twins (18,826 flops)                1,372.4
hold buffers (5,000 planned)             364.5
clock tree and repair (10% of cells)     1,131.7
planned cells and macros                 52,370.4
=======================================  ============

This gives 84,468 um2 of core, or 367.63 x 229.77 um at 1.6:1. The width is
a whole number of lane columns, and each column pitch is a multiple of
0.432 um, which keeps the bank edges on the site grid (0.054 um) and the M5
tracks (0.048 um). The pitch of 122.54 um is therefore rounded up to
122.688 um (284 x 0.432 um). The height is a multiple of 2.16 um, so that it
holds whole rows (0.27 um) and the bank pins land on M4 tracks (0.048 um),
and 230.04 um is rounded up to 231.12 um (107 x 2.16 um).

===================  ======================================
figure               value
===================  ======================================
core                 368.064 x 231.120 um (85,067 um2)
die                  372.384 x 235.440 um, core 2.16 um inside
lane pitch           122.688 um
lane channel         56.188 um
southern band        62.640 um high
planned utilization  61.6%
===================  ======================================

The fixed core holds 52,741 um2 of planned cells and macros at 62%, so the
planned cells can grow by 371 um2 before the floorplan stage fails. With the
growth terms above that is about 337 um2 (3%) of synthesized cells that are
not flops.

At LANES = 4 (88,441 cells) the same rules gave a core of 414.72 x 259.20 um,
channels of 37.18 um and a band of 91.2 um.

Lanes
~~~~~

The lane columns fill the northern 168.48 um, two banks high (2 x 84 um), and
the banks sit flush with the core's north edge. The two banks of a column
stand 0.48 um apart (ten M4 tracks), because a wire onto the upper bank's
lowest pin needs room clear of the lower bank's M4 obstruction. In lane L the
first two banks by name (g_bank[0] below g_bank[1]) stand on the west side
mirrored (MY), so that their pins face east into the channel, and the last
two (g_bank[2] below g_bank[3]) stand on the east side in R0 with their pins
facing west. The east banks of one lane touch the west banks of the next back
to back, so no rows are left between them.

=================  ========================  ================
banks              x of the lower left (um)  y (um)
=================  ========================  ================
g_bank[0], [1]     2.160 + 122.688 L         64.80, 149.28
g_bank[2], [3]     91.598 + 122.688 L        64.80, 149.28
=================  ========================  ================

The channel is 56.19 um wide, well above the 33.5 um that the design review
asked for, and holds the lane's 2,390 um2 of cells at about 26% density
before the tree and hold repair. The densest 10.8 um bins read 0.75 after
placement.

Southern band
~~~~~~~~~~~~~

The three stores sit on the core's south edge, and 15.84 um of rows remain
above them. Each channel beside them was made as wide as the units that fill
it need at 40% density over the band's height, and at least 10.8 um. The
stores stand where that sizing put them at freeze.

=================================  ==========  =======  ======================================
from the west                      width (um)  x (um)   sized by
=================================  ==========  =======  ======================================
ingress and front end              37.845      2.160    948.3 um2 of cells
reference store, MY                33.250      40.005
reference channel                  10.800      73.255   the least channel (121.1 um2 of cells)
history store of antenna 0, MY     33.250      84.055
correlator channel                 92.364      117.305  2,314.3 um2 (history and correlator)
history store of antenna 1, R0     33.250      209.669
fill buffer, broadcast, control,   127.305     242.919  the rest of the band
sorter
=================================  ==========  =======  ======================================

The two history stores face each other across the correlator channel. The
reference store's pins face east into its own channel, and its reads cross
the back of the antenna 0 store on M5 to M7. The band east of the stores is
sparse, since the sorter, control and broadcast need about 630 um2.

Halos and keep-outs
~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4 only (their LEF obstructions), so signals cross
them on M5 to M7. Rows are cut 1.08 um (20 sites) from each macro's sides and
0.54 um (2 rows) from its ends. The side halo leaves room along a bank's pin
edge, where 512 data pins arrive at a 0.144 um pitch, for the router's M4
stubs and vias, and it costs 4% of a lane channel. The rows' endcaps are tap
cells, so the short rows of the reference channel have a tap at each end.
Taps repeat every 25 um in the rows, under the kit's 30 um.

Pins
~~~~

Ports stand on the die's edges in bit order, spread evenly over a fixed span,
and each pin is then moved onto the nearest track. The west and east spans
run from 4 um above the core's south edge to 4 um below the band's top, and
the scan span from 10 um inside the core's west edge to 4 um inside its east
edge.

================================  =====  =====  ==================================================
port                              edge   layer  place
================================  =====  =====  ==================================================
clk                               south  M5     3.16 um from the southwest corner
rst_n                             west   M4     3.16 um from the southwest corner
in_valid, in_data, in_ready       west   M4     in bit order, evenly from 6.16 to 60.80 um
out_valid, out_data, out_ready    east   M4     in bit order, evenly from 6.16 to 60.80 um
scan_in[i], scan_out[i], scan_en  south  M5     pairs in chain order from the west, evenly from
                                                12.16 to 366.224 um, scan_en in the middle
================================  =====  =====  ==================================================

The placement check holds every layout to these figures: the die and the
core rows, each macro's place and orientation, and each pin's edge and span.

Slice placement
~~~~~~~~~~~~~~~

The slice script places the lane registers in bit-slice columns in each
channel before the global placement and locks them, and the rest of the logic
is placed around them. The word buffers face their bank's read pins. The live
copy, the partial select and the rotator pipeline are cut into the rotator's
eight segments, and segment k takes the k-th of eight bands over the height of
the banks' pins, from rd_out[0] of the lower banks to wd_in[255] of the upper
ones (20.05 um a band). Partial j belongs to segment j mod 8.

=======================  ====================================  ========  ===========================
group                    registers                             per lane  height
=======================  ====================================  ========  ===========================
word buffers             g_bank[b].u_buffer/word[i]            1,008     rd_out[i] of bank b
write word               u_accumulator/word[i]                 252       mean of the four wd_in[i]
live copy                live[j][i]                            960       band j mod 8
partial select           partials[i]                           160       band i div 20
products                 u_rotator/product_*[k][i], carried_*  440       band k (carried: band 0)
first adders             u_rotator/group_*[g][i]               136       bands 2g and 2g + 1
sums                     u_rotator/sum_*[i]                    32        bands 3 and 4
=======================  ====================================  ========  ===========================

Each group stands in its own columns, the word buffers in two columns beside
each bank pair and the write word in two columns in the middle of the
channel. The script prints the patterns and the counts it found (2,988 a
lane, 8,964 in all), and writes the slice map (instance, x, y, row) in name
order, so that a clean checkout gives the same map. scripts/check_slices.py
reads a DEF and fails every register that lies more than two rows from its
site.

Scan
~~~~

After the floorplan every DFFHQN flop is swapped for its SDFH twin under its
own name, with SE on scan_en. After the global placement the flops are
stitched into 16 chains of 1,176 to 1,178 flops. The core is cut into 16
upright strips of equal flop count, and a chain climbs the west half of its
strip and returns down the east half, so that both ends lie near its pins on
the south edge. The synchronizer's first stage is put straight ahead of its
second stage, so that it never ends a chain, which makes its chain the one
of 1,178 flops. SDFH has only QN, so every stage inverts, and a chain of an
odd length shifts out inverted (8 of the 16, placement check). The
stitch writes the chain list, and repair builds a buffer tree on scan_en.
The shift mode leaves scan_en free, so its paths to the scan enables, the
clock gates' test enables and the SRAM chip enables are timed at the shift
period with the port budget. After the power recovery one stage repairs the
hold of these paths alone, at both corners.

Release 1.1 adds 52 flops by functional ECO (below). Each goes to one of the
shortest chains at that moment, ahead of the chain's flop nearest to it, so
the chains hold 1,179 to 1,180 flops (14 of 1,180 and 2 of 1,179) and still
differ by two at most. The ECO writes the new chain list, and the floorplan
check traces every chain on the final DEF.

Power grid
~~~~~~~~~~

=====  ===============================  ==========  ==========
layer  use                              width (um)  pitch (um)
=====  ===============================  ==========  ==========
M1     rails along the rows             0.018       0.54
M2     rails along the rows             0.018       0.54
M5     upright straps, core and macros  0.12        5.4
M6     straps                           0.288       5.4
M7     straps                           0.544       5.4
M8     mesh                             1.6         10.8
M9     mesh, the block's supply pins    1.6         10.8
=====  ===============================  ==========  ==========

The M5 straps cross every macro and meet its M4 supply bars. The vias between
M6 and M7 use a cut pitch of 0.078 um and those between M8 and M9 0.114 um,
since the kit's rules want more space than the default arrays. M8 and M9 carry
no signals. The kit gives them no resistance, so the flow sets 8.4e-3 and
8.9e-3 for its own drop estimate.

The sign-off feeds the rails at points that stand for the chip's connections
to the M9 straps. Our estimate feeds them at 16 um bumps on a 50 um grid, with
the default activity at the slow corner (115 mW, of which 50 mW in the
SRAMs). The worst drop is 7.6 mV on VDD and 8.7 mV on VSS, against 21 mV (3%
of 0.7 V), or about 12 mV when scaled to the grid's 160 mW budget. M6 and M7
carry most of the drop: at a pitch of 10.8 um they gave 10.8 and 16.3 mV at
LANES = 4.

Spare cells
~~~~~~~~~~~

A small functional change after release should not need new base layers, so
a functional ECO adds clusters of spare cells to the routed layout, from
which a later fix is wired in metal alone. It calls ``place_spare_cells``
(flow/spares.tcl) after its own cells are placed and before the fillers
return. Every spare, tie cell and tie net is named ``spare_NN_...``, where NN
is the cluster.

Each cluster holds the same mix. The kit has no 2:1 mux cell, so the cluster
carries AO22x1 cells, which make a mux with one of its inverters on the
select.

==========  ===========  ====================
cell        per cluster  in all (22 clusters)
==========  ===========  ====================
INVx2       6            132
BUFx2       4            88
NAND2x1     5            110
NOR2x1      5            110
AOI21x1     3            66
OAI21x1     3            66
AOI22x1     2            44
OAI22x1     2            44
AO22x1      4            88
SDFHx1      4            88
TIEHIx1     1            22
TIELOx1     1            22
all         40           880
==========  ===========  ====================

The 880 cells are 1.0% of the 86,805 cells of release 1.0 and take
107 um2.

* Every input of a gate is tied to the cluster's TIEHI, and every input of a
  flop, CLK included, to its TIELO. The spare flops therefore have no clock
  and sit in no scan chain, and our clock tree and scan checks leave the
  ``spare_`` names out. Each cluster offers both constants to a fix.
* Outputs are left open.
* The spares, their ties and the tie nets are dont_touch, so that repair
  leaves them alone. The database refuses a new connection to a dont_touch
  cell or net, so a fix clears the mark on what it takes first.
* Every spare is RVT. A metal-only fix cannot change a cell's implant, so the
  flavour is chosen once, here. RVT is the flavour of the design's flops and
  of 68% of its cells, and it leaks least (NAND2x1 at TT: 53 pW, against
  505 pW in LVT and 5.1 nW in SLVT). SLVT spares would also count against
  the 25% share limit.

We hold every register within 50 um of a spare cell. Cluster sites are
taken from a 10.8 um grid, and only inside the rows, which stop at the
macro halos. Sites are chosen greedily, each time the one that reaches the
most registers not yet within 40 um of a chosen site, and a register that no
grid site reaches gets a cluster at its own place. The other 10 um cover the
spread of a cluster around its site, since the legalizer puts the cells on
the free sites nearest to it (6.2 um at most on release 1.0).

Every cell of the start layout is locked while the spares are legalized and
gets its own placement status back afterwards. The procedure fails if any of
them moved. scripts/check_spares.py holds a DEF to the mix, the ties, the
open outputs and the 50 um reach. Once a fix has taken spares, the check
holds each taken spare to be wired whole (every input off its tie, the
output driving a load), counts what is left of each type, and measures the
reach to unused spares alone.

On a copy of the release 1.0 layout:

===================================  =====================================
figure                               value
===================================  =====================================
clusters                             22
farthest register from a spare       38.3 um (lane 0), 37.8 um (band)
start cells moved                    0
router violations                    0
clock tree at SS                     284.9 ps insertion, 51.7 ps skew,
                                     as before
SLVT share                           18.8%
===================================  =====================================

RTL freeze
----------

The RTL is frozen as of commit d3de524, after the first routed layout
called for no change to it (setup met at SS by 20.6 ps with extracted
parasitics, hold met at FF). From here on an RTL change needs a reason from
a report, a review or a failing test, and the outline stays as derived
above.

==========================================  =================================
figure                                      value
==========================================  =================================
synthesized cells (LANES = 3)               74,404, of them 18,826 registers
synthesized cell area                       10,708 um2
macro area (12 banks, 3 stores)             38,184.3 um2
core                                        368.064 x 231.120 um (1.59:1)
die                                         372.384 x 235.440 um
utilization after placement                 60.9%
==========================================  =================================

Functional ECO
--------------

Release 1.1 carries the detection threshold, which was asked for after the
release 1.0 layout closed. It is built as a functional ECO on that layout,
not as a new implementation, so every standing cell keeps its master and
place, and the pins, the outline and the clock tree stay.

* Start. ``make release-1.0`` rebuilds the release 1.0 layout from the
  release commit's own files and fails unless its final DEF has the released
  SHA-256.
* Patch. The new RTL is synthesized as before. The registers whose next
  state differs from release 1.0 are found by an equivalence check of the
  two synthesized netlists (tools/), and their data cones are copied from
  the new netlist into the layout (scripts/eco_patch.py, flow/patch.tcl).
  Registers keep their names, and the gates of the old cones that then drive
  nothing are removed.
* Taps. New logic meets each standing register or macro output through a
  buffer of its own beside it (BUFx2), so that a standing net gains one
  short load and its paths keep their timing.
* Places. The new logic goes in groups to the nearest free room around the
  cells it meets, and new flops to the mean place of their loads.
  Legalization runs with every standing cell locked.
* Clock and scan. New flops are gathered into clusters of at most the
  tree's leaf size within 20 um, and each cluster gets a leaf buffer of its
  own, a copy of the nearest ungated leaf, fed from that leaf's input net.
  They join the shortest scan chains (Scan, above) and take scan_en from
  the nearest standing scan flop.
* Spare cells follow (Spare cells, above), and only the nets whose pins
  changed are routed again.
* Repair. The ECO stage repairs slew, setup and hold at both corners with
  every standing cell dont_touch and locked, with scan_en free for the
  design rules, and fails if a standing cell moved, changed master or was
  removed, or if a violation remains.

The sign-off compares the final layout with the rebuilt start ([frozen] in
signoff/acq_engine.toml), and its equivalence check compares the layout
with the resynthesized netlist.

Metal-only ECO
--------------

Release 1.2 carries the no-operation packet (Busy and dropped packets). It
came after the base layers of release 1.1 were final, so it is made in
metal alone on release 1.1's spare cells: no cell is added, removed, moved
or resized, fill included.

* Start. ``make release-1.1`` rebuilds the release 1.1 layout from its
  commit and fails unless its final DEF has the released SHA-256. Its own
  flow would rebuild release 1.0 with git, which finds no repository in the
  extracted copy, so it is handed the release 1.0 that ``make release-1.0``
  checked.
* Cut. The RTL decodes opcode 0 on the way in, as it decodes the packet
  type, and never marks a no-operation beat valid. The valid flag feeds
  config_dropped, config_idle and data_valid, so every load of the decode
  sees the change, the dropped count and the test for a further status word
  alike, and no register is added. In the routed netlist the flag's D input
  hangs on accept (u_ingress/load_slew15102/Y). The patch moves it to a gate
  of accept and not (configuration header and opcode 0), which reads the
  header compare that feeds is_config (u_ingress/rebuffer11708/Y) and the
  inverters at the pins of in_data[35:32].
* Patch. eco/no_operation.patch lists the gates in the spare types and the
  standing pins that they meet. flow/metal.tcl takes, for each gate, the
  unused spare of its type nearest to the mean place of what it meets: for
  a standing net that it reads, the pin of that net nearest to the gate,
  since a net can be tapped anywhere along its wires; for an input that it
  takes over, that input; and the other gates that it is wired to. Each
  wire counts in proportion to the resistance of the cell that drives it
  (the inverse of its drive strength), so a weak spare sits near what it
  drives and the standing buffers carry the longer wires. The script lifts the spare's
  inputs off their tie nets, connects it, and reports each spare with its
  distance. A gate of the old logic that then drives nothing stays where it
  is and is listed.
* Timing and wires. Only the changed nets, the tie nets included, lose
  their wires. The stage times the paths through the patch at the slow and
  fast corners on global-route wires before detailed routing, and again
  after extraction, and fails on a miss unless the sign-off's pending list
  carries the slack check.
* Masks. scripts/compare_masks.py compares the GDS with release 1.1's layer
  by layer and fails if a layer other than metal or via differs.

The sign-off's frozen check keeps the ports, pins and their order, the
outline, the base layers and the clock tree of the rebuilt release 1.1.

A first patch (run r20) read the opcode bits stored with the beat and gated
config_dropped where it leaves the ingress. The beat flops sit about 280 um
west of the dropped count and its comparison in u_control, whose path had
86 ps to spare at SS, and RVT spare cells 75 to 100 um apart carried the
term across in about 340 ps, so setup missed by 261 ps. The decode on the
way in puts the change on the path from the input pins to the valid flag,
which had 127 ps to spare at SS, and leaves the count's paths as they were.

Clocking
--------

``clk`` enters on the south edge at the southwest corner, where the clock
generator sits. The farthest bank is about 600 um of tree away at LANES = 4
(about 450 um at LANES = 3), and an LVT tree of that reach would already need
about 375 ps against the 380 ps insertion limit, so the tree is built of SLVT
buffers, with its wires on M4 to M7.

* Insertion delay is at most 380 ps at every corner and mode.
* Skew is at most 60 ps over every clock sink: the registers and the SRAM
  clock pins. Clock gates are cells of the tree, like its buffers; their
  clock pins are reported by range and timed by the gating checks, but not
  held to the window, since a gate in front of an early SRAM stands a whole
  gate and buffer ahead of it.
* SRAM clock pins join the register tree, not a separate macro tree, and
  are clocked ahead of the registers that drive their inputs, by the lead
  that the taps below give on the builder's tree: 8.8 to 29.2 ps at SS
  (23.1 ps on average) in run r07, and 4.5 to 44.6 ps (35.9 ps) on the
  layout of the in-range selects (run r12). The plan's lead of about 40 ps
  is not a requirement: the requirements bound insertion and skew over
  every clock pin, and both are met with these leads.
* Registers on port paths lie within 30 ps of the mean register arrival,
  which the port budgets count from.
* No two clock gates stand in series.

The tree builder works under a skew bound, tried at 30, 25 and 20 ps, and
the first tree whose latest register meets the aim is kept. Each of the 16
register clock gates of the RTL is cloned once for every cluster of at most
16 registers within 10 um, and each clone drives its cluster through one
buffer. Left whole, a gate sat about 150 ps ahead of its registers, a whole
subtree. The SRAM gates leave the clock net before the builder runs, and are
then placed beside their SRAMs and hung on the register tree.

Each SRAM is aimed 35 ps before the mean arrival of the registers that drive
its inputs, and no earlier than 52 ps before the latest register. The lower
levels of the tree near an SRAM arrive too late for that, so an SRAM gate
takes its clock from an upper tree net within 80 um, through a feed buffer
beside that net's pin where the net lies more than 40 um away. The tap is
chosen on the placement estimate and checked once more after the SRAM's
clock is measured. On a routed tree these branches came up to 18 ps (10 ps
on average) earlier against the registers than the estimate had them, so
the aim on the estimate is 10 ps later than the routed aim.

The plan asked for a lead of about 40 ps, and the lead as built is the
value above. On the routed layout of run r07 skew over all sinks is
40.6 ps at SS. The three upper east banks find no early net
within 80 um and lead by 9 to 11 ps; an aim of 40 ps left some SRAMs
62 ps early after routing and the window 74.4 ps wide, since the choice
between tree levels moves an SRAM by 30 ps or more. The hold buffers fell
from 5,309 (SRAMs 4 to 16 ps late) to 2,083.

The plan's trunk from the southwest pin, with a tap and a spine up each
lane channel, was considered and set aside. Built and routed once (run
r06), its insertion reached 374.2 ps and its registers spread over 46 ps,
since a balance set on the placement estimate did not hold on the routed
tree. The builder's tree from the pin is the design's tree.

A larger lead would not gain clock margin. The bank reads, which an early
SRAM clock helps, have about 360 ps of setup slack at SS, and the SRAM
inputs, which it costs, about 137 ps (path groups of the routed layout of
run r08). Each ps of lead moves a ps of hold slack at the SRAM inputs
(+12.0 ps at FF) to their setup. The clock is limited by the correlator's
products, away from the SRAMs.

The tree is measured by our own script at each corner and mode over every
clock sink, after the tree on the placement estimate and after routing on
the router's extraction.
