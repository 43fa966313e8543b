r11: ECO stage between routing and the final stage
==================================================

The flow now has a stage 5_1_eco (``make eco``) between routing and the
final stage. It reads the routed database, extracts it with the kit's
rules, times both corners from that SPEF, and repairs only where a setup
or hold check fails at either corner or a slew or capacitance limit is
broken. The repair sizes and buffers cells inside an incremental global
route (no pin swaps, gate copies or moves of standing cells), legalizes the
new and resized cells with every other cell locked, takes the wires off
the nets whose pins changed, and routes them again in detail before the
fillers go back. Hold is padded only at the ends that miss the 5 ps margin.
A cell that changes only its threshold voltage keeps its place and wires,
since the kit's flavours of a cell differ in the implant layer alone.
reports/5_1_eco.rpt lists every added, resized, removed or moved cell with
its old and new master, and the slack and violation counts before and
after. The final stage reads 5_1_eco.odb, and ``make final`` now also
holds the router's violation count after the ECO to zero. The stage's
script is that of commit 20fd3c6.

On the current routed layout (the layout of run r08) the ECO finds nothing to
repair and copies the routed database unchanged. ``make final THREADS=3``
in a new build folder rebuilt every layout stage from the grid on, and the
final DEF has the SHA-256 of the signed-off one (c56edf47...ecac7)::

    ECO on 5_route.odb: no change
    slow setup slack                       22.5       22.5
    fast hold slack                         5.1        5.1
    router violations                         -          0

To see it repair, the routing script was run once outside the repository
with its repair on global routes left out, on the same tree (4_cts.odb),
and the ECO stage was run on that database. Figures come from the router's
extraction, and failing ends count the endpoints with negative slack.

=============================  ==============  ==============  ===========  ===========
figure                         routed, no      after the ECO   slowed       after the
                               repair                          paths (RVT)  ECO
=============================  ==============  ==============  ===========  ===========
setup slack SS (ps)            +10.4           +10.4           -229.9       +1.6
setup failing ends SS          0               0               42           0
hold slack SS (ps)             -6.2            +18.5           -6.2         +18.5
hold slack FF (ps)             -15.1           +5.3            -15.1        +5.3
hold failing ends SS / FF      1 / 8           0 / 0           1 / 8        0 / 0
setup slack FF (ps)            +168.2          +168.2          +168.2       +168.2
slew, capacitance violations   0, 0            0, 0            0, 0         0, 0
cells added / resized          -               24 / 2          -            24 / 154
nets routed again              -               51              -            65
router violations              0               0               -            0
ECO run time (3 threads)       -               32 s            -            31 s
=============================  ==============  ==============  ===========  ===========

The ECO on the first database added 23 BUFx2 and one BUFx4 hold buffers
and resized a hold buffer and an input buffer. The detailed route found no
violation in its first pass (3.7 s). The final stage on the result found no
wiring fault and no unconnected supply pin, and the slices stayed within
their rows (8,964 of 8,964). The full hold repair, which also pads the ends
that meet the margin, was tried first on the same database: it added 869
buffers and resized 131 cells for a hold slack of +7.5 ps at FF, so the ECO
pads only the failing ends.

No routed database of the flow fails setup, so the database of the last
two columns was made for the test: every cell on the ten worst setup paths at SS was changed to its
RVT flavour (152 cells) in that database. A single call of the setup repair
on extracted wires stopped after five steps at -65.3 ps, and a second call
closed it, so the ECO calls it again while setup fails and the last call
gained (up to four calls). Of the 154 resized cells, 150 only changed
threshold voltage.

A harsher case, 1,770 cells of the 200 worst paths made RVT (-271.3 ps, 852
failing ends), came back to -0.8 ps with 2 failing ends after four calls,
1,931 resized cells, 30 buffers and 711 nets routed again (43 s). Three
cells were moved by the setup repair despite the option against moves. The
report lists them and their nets were routed again.

What was not checked:

* Slew, capacitance and fanout repair did not run, since no database had
  a violation of those limits.
* The router's pin access fault on untouched nets (DRT-1231), which other
  flows met in an ECO, did not occur, and the stage has no fallback for it.
* The ECO stage did not fail when violations remained after it (until
  commit 476e27d, below).
* The repaired databases were not signed off, nor was their netlist
  checked for equivalence.

Since commit 476e27d the stage ends with an error when setup, hold, slew or
capacitance violations remain after its repair, and make then removes its
database. On the routed database of the r12 layout timed at a 640 ps period
(a scratch copy of the functional constraints), the stage resized 29 cells,
took setup at SS from -23.3 ps (26 failing ends) to -10.6 ps (16), and
stopped::

    Error: eco.tcl, 247 ECO: 16 setup, hold, slew or capacitance violations remain, see 5_1_eco.rpt

The same stage at the real period changes nothing on that database, and
the final DEF is the one that the stage gave before the change.
