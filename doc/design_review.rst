Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan. Each row is a fault that a reader showed with a
concrete case. The fix is in the specification unless the row
says otherwise, and the last column names the testbench run (see the testbench notes)
or the flow run (runs/) that covers it. A row that points to a run that has
not happened yet stays open. The bench rows were closed by the function
checks of commit d3de524 (all twelve runs pass), and B6 and B7 by the
placement of run r03: the floorplan check passed 48 of 48 items, and the
bank reads met setup at SS with 378.8 ps to spare (history stores 245.3 ps,
reference store 80.9 ps), from an SRAM clock-to-output of 239.8 ps with the
10% derate. The first routed layout (run r04) closes B1 (hold at FF
+2.7 ps with 5,309 hold buffers), B2 (no global-route overflow), B3
(insertion 302.9 ps and skew 58.4 ps at SS over every clock pin), B5 (the
sign-off clocks check, port registers within 11.8 ps of the mean) and S3
(skew measured over every clock pin, SRAMs included). B4 is closed by the
sign-off's power (102.2 mW) and its drop with the rails fed at points that
stand for a 50 um bump grid (2.37% on VDD, 1.76% on VSS).

On that layout the SRAMs still came 4 to 16 ps after their drivers. Run r07
(commit a174b8f) taps each SRAM's gate on an upper net of the tree and holds
the 60 ps window over the clock sinks, registers and SRAM clock pins, with
the clock gates counted as cells of the tree: at SS the SRAMs lead their
drivers by 8.8 to 29.2 ps, skew over the sinks is 40.6 ps and insertion
298.7 ps, and the hold buffers of B1 fell to 2,083. The lead is short of the
40 ps that B1 and S3 planned; the specification's Clocking section records
the shortfall.

First review
------------

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
O1    serious   offset 1 with w = 0 reads word 32   offset n starts once sample n + 527 is    bench run window_starts (w = 0  closed
                before sample 527 writes it         complete, 16 samples behind the store     to 15)
O2    minor     aligned 64-sample reads cannot      one-word reads at any address, five per   bench run window_starts         closed
                supply offset 5                     segment, rotated by n mod 16
L1    serious   56 reference beats dropped in a     reference begin clears the count, and a   bench run reference_realign     closed
                run leave every later load          load is complete only with exactly 384
                misaligned                          beats and none dropped
L2    serious   a refused start gave no output      every start gives output, and a refused   bench run refused_starts        closed
                                                    start sends one status word with its
                                                    reasons
L3    serious   in_ready high for two edges after   in_ready and out_valid ANDed with the     bench run reset_mid_traffic     closed
                the logic entered reset             synchronizer's output
L4    serious   synchronous reset never reached     synchronized reset ORed into every clock  bench runs random_start, four-  closed
                flops behind a closed clock gate    gate's enable                             state simulation
L5    serious   front-end delay lines hold random   delay lines shift in zeros while in       bench runs random_start (seeds  closed
                values after reset                  reset, so every start state gives the     1 to 3)
                                                    same samples (in place of an invalid
                                                    output, which would leave sample 0 of an
                                                    early start undefined)
L6    minor     counts above 16 saturate the peak   saturated flag in the result word and a   bench run saturation (C = 32)   closed
                and its neighbours, which then tie  stated tie order, with no change to the
                                                    function
L7    minor     the marker 12'h800 is the legal     sources clip to plus or minus 2047, and   bench run marker_and_grid       closed
                sample -2048                        such a beat is a configuration packet
L8    minor     a twiddle scale of 32 puts 1 and j  scale 31, ties rounded away from zero     model test of all 192 phases,   closed
                out of 6-bit range                                                            bench run marker_and_grid
B1    serious   5,048 SRAM inputs need 55 ps of     SRAM clocks tapped early, and one delay   hold at FF on the first routed  closed
                hold at FF, and a scan flop gives   cell per input budgeted                   layout, with the hold-cell
                about 46 ps                                                                   count
B2    serious   an 18.5 um lane channel would hold  64x256 stores moved to the southern       placement density and global-   closed
                the lane at 57 to 74%               band, lane columns of 100 um with 33.5    route overflow of the lane
                                                    um channels                               channels
B3    serious   LVT clock buffers need about 375    SLVT tree buffers, and no two clock       insertion and skew on the       closed
                ps over the 620 um tree             gates in series                           first tree
B4    serious   macro Liberty power (about 78 mW)   a clock gate on every SRAM's access       power and static drop on the    closed
                was left out of the estimate        enable, and a grid sized for 160 mW       first routed layout
B5    minor     port registers must lie within      port registers balanced within 30 ps of   sign-off clocks check           closed
                about 34 ps of the mean arrival     the mean arrival
B6    minor     2 x 84 + 83 um exceeds the 250 um   halos and band height derived from the    floorplan check script          closed
                core before halos                   channels
B7    minor     the bank-read budget used 218 ps,   budget restated with 240 ps               bank-read paths at SS on the    closed
                not the derated 240 ps                                                        first placed run
====  ========  ==================================  ========================================  ==============================  ======

Second review
-------------

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
S1    serious   a start sent while the last result  busy lasts until the last word is         bench run backpressure          closed
                word is held is dropped, and no     accepted, and a status word with the
                word can report it                  count of packets dropped meanwhile
                                                    follows the last word
S2    serious   sample 0 depends on beat timing     the start packet marks sample 0 in beat   bench runs workload and         closed
                and on the history word alignment,  order through the front end, and the      window_starts
                not on beat order                   history write position restarts at word
                                                    0
S3    serious   the 60 ps skew check left out the   skew measured over every clock pin,       own clock-tree script on the    closed
                SRAM clock pins, which are tapped   SRAMs at the early end of one 60 ps       first tree
                40 ps early                         window
====  ========  ==================================  ========================================  ==============================  ======

Closure review
--------------

A read of the signed-off project (documents, flow scripts, constraints and
run records; no flow was run for it) found the faults below. The first
whole sign-off that includes these fixes is run r13. Rows C7 to C10 came
from the runs of that stop; C10 was closed in run r14.

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
C1    serious   the floorplan sized the core from   die, core, lane pitch, macro places and   run r09: a netlist with 10%     closed
                each netlist, so one with 10% more  pin spans fixed since RTL freeze, the     more cell area stops at 63.0%,
                cell area would have grown the die  stage stopped above 62% planned           and the frozen netlist gives
                and moved every macro and pin       utilization, and the placement check      the same final DEF
                without a failure                   held to the fixed figures
C2    minor     run records gave the worst slack    a path-group report after routing (bank   make final (6_paths.rpt); run   closed
                but no paths, so nothing said       read, broadcast, accumulator, SRAM        r13 gives the worst paths, the
                which part of the design limits     inputs, stream ports, scan), with the     groups and the next step
                the clock                           worst setup and hold paths
C3    minor     the lane's partial select (a 6-bit  each root's entries are read by constant  all twelve bench runs with the  closed
                index into 48 partials) and bin     indexes, a root of 3 still reads as root  assertion active, and the
                select (a 32-bit index into 3       2, and a simulation assertion holds       synthesis equivalence job
                bins) could name entries past the   every valid slot's root below 3           without golden_x: dont_care
                end, which the equivalence
                reference wrote as x, so its proof
                took x as don't care
C4    minor     a bank clock gate held open by its  bank reads, writes and clock edges per    bench, every run (bank          closed
                reset term, a repeated bank read    pass, in reset and while idle stated in   activity checks and the
                and a spurious load after reset     the specification, and checked at the     closing reset); function
                changed no result word, so the      bank model's pins in every run            checks: mutants 30 of 30 and
                bench passed all three                                                        19 of 20 caught
C5    minor     the specification asked for an      the lead as built (runs r07 and r12) is   runs r06, r07, r12 and the      closed
                SRAM lead of about 40 ps and a      the specification's value, and the        path groups
                trunk that the layout does not      trunk is recorded as set aside (run
                have, though neither is a figure    r06); a larger lead gains no clock
                of the requirements                 margin
C6    minor     the README gave the sign-off's      the README names the project's own        CI's equivalence step           closed
                1,312 sampled compare points as a   proofs: the RTL against the synthesized
                weakness without saying what the    netlist at every output and SRAM pin,
                project's own proofs cover          and that netlist against the layout's
                                                    register by register
C7    minor     lane 0's final-bin flag stuck at 0  the specification states each lane's      make window-clocks, twelve      closed
                only shortened lane 0's window      window clock edges; the bench, built      runs, fail on the mutant and
                clock, which no port or bank pin    with our clock gate model, checks them    pass on the RTL; CI and make
                shows, so the mutant survived                                                 signoff run them
C8    minor     the in-range root assertion fired   the assertion holds from the first        make window-clocks, random      closed
                in a random-start run before the    reset on (simulation only, the same       start of seed 2
                synchronized reset reached the      synthesized netlist)
                lanes, on a slot left by power-up
C9    minor     the hand-off read-back timed the    the shift SDC leaves scan_en free, so     make handoff on the r26         closed
                shift mode with scan_en held at     the clock passes every gate and the       layout: the four shift figures
                the port, where OpenSTA passes no   paths from scan_en are timed, in the      equal the sign-off's
                clock through a gate whose SE is    sign-off and the read-back alike
                1, so gated registers went untimed
C10   minor     the Liberty models ask up to 7.0    the router's timer counted one signal on  make handoff on the r13         closed
                ps more setup and 15.4 ps more      several inputs of one gate (as on A2 and  layout failed on these 24
                hold than OpenSTA's flat paths at   A3 of an AO32 gate in the header decode)  arcs; run r14 (the r13 layout,
                14 input ports at SS (in_data[5],   as switching together, which OpenSTA      clean checkout): every arc
                in_data[36] to [47], in_valid),     does not; the model step now times each   within 0.81 ps at SS and FF,
                and 7.9 ps more hold at FF on       input on its own, as the sign-off does    read-back passes
                in_data[5]
====  ========  ==================================  ========================================  ==============================  ======

Change after release 1.0
------------------------

A late functional change, made after the layout was frozen, by functional
ECO on the release 1.0 layout (specification, Functional ECO). The function
is closed by the model tests and the function checks, the layout by the
release 1.1 sign-off.

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
F1    change    a detection threshold was asked     opcode 7 loads T (21 bits, 0 after        model tests of the flag; bench  closed
                for: opcode 7 sets T, and a result  reset) while idle, and the sorter sets    run reset_mid_traffic, case
                word flags its bin when T is not 0  bit 18 of a result word when T is not 0   threshold (T between and equal
                and the energy is at least T, with  and the energy is at least T; status      to reported energies, kept
                the words of T = 0 unchanged        words and every other field unchanged,    over a dropped packet, above
                                                    and the existing cases keep their words   every bin, T = 2^21 - 1 with
                                                                                              saturated bins, cleared by
                                                                                              reset, packet in the first
                                                                                              cycle after reset); layout:
                                                                                              functional ECO on the release
                                                                                              1.0 layout, runs r18 and r19
                                                                                              (SIGNOFF PASS, frozen check
                                                                                              applied)
F2    major     new flops' SE hung on a chain flop  SE from the nearest standing scan flop;   run r16 failed (7 SE pins at    closed
                far away: 378 ps slew at SS         the ECO repairs and counts slew with      378 ps); runs r18 and r19
                against 320, unseen by the ECO      scan_en free; standing outputs meet new   pass electrical 13 of 13
                (scan_en held by case analysis)     logic through tap buffers
F3    major     a tap buffer and its net shared     nets of the patch named apart from        run r17 stopped at the netlist
                one name, which a Verilog netlist   cells; the patch fails on a clash         read; the patch check named
                cannot hold                                                                   100 clashes on that layout;
                                                                                              run r18 read the netlist
====  ========  ==================================  ========================================  ==============================  ======

Change after release 1.1
------------------------

A late functional change made in metal alone on the spare cells of release
1.1 (specification, Metal-only ECO). The function is closed by the model
tests and the function checks, the layout by run r22.

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
G1    change    the tuner's front end sends opcode  opcode 0 is a no-operation packet,        model tests; bench run          closed
                0 packets between bursts to keep    ignored when idle and busy: the ingress   backpressure, case
                its link's flow control running,    decodes it on the way in and never marks  no_operation (opcode 0 idle,
                and each one was dropped and        its beat valid, so no register is added;  busy, held word, first cycle
                counted while busy, so the dropped  opcodes 8 to 15 keep the old rule         after reset; each opcode bit
                field no longer told a lost start                                             counted alone while busy); the
                or reference load from link                                                   release 1.1 RTL fails all 21
                traffic                                                                       words
G2    major     a patch at the count's own enable   the term goes onto the beat's valid       case no_operation: six exact    closed
                leaves the test for a further       flag, which config_dropped and so both    holds, the packet decoded in
                status word counting a no-          loads read; the patch moves the flag's    the cycle the last word is
                operation packet decoded in the     D input                                   accepted; an RTL copy with the
                cycle the last word is accepted,                                              term on the count's enable
                so a spurious status word follows                                             gives a status word as word 8
G3    major     a change that adds a register, or   the RTL and the patch compute the valid   the sign-off's equiv on the     closed
                a patch that reads other signals    flag's next state from the same signals   patched layout against the
                than the RTL, fails the sign-off's  (accept, the header compare and           resynthesized netlist, and
                equiv against the resynthesized     in_data[35:32])                           make equiv (run r22)
                netlist
G4    major     release 1.1's flow rebuilds         make release-1.1 hands the sub-make the   release 1.0 and 1.1 rebuilt to  closed
                release 1.0 with git in its own     release 1.0 checked by make release-1.0   their SHA-256 with build/
                folder, which inside an extracted   (one build of release 1.0 a run)          linked outside the checkout
                copy under build/ finds no                                                    (runs r20 to r22)
                repository
G5    major     the opcode bits stored with the     the opcode is decoded on the way in, at   runs r21, r22: setup through    closed
                beat sit about 280 um west of the   the valid flag's D input, whose path had  patch met at SS; hand-off
                dropped count, whose path had 86    127 ps to spare; 5 spares, each wire      read-back passes (r22)
                ps to spare at SS; RVT spare cells  weighted by its driver's resistance
                75 to 100 um apart carried the
                term across in about 340 ps, and
                run r20 missed setup by 261 ps
G6    minor     the README gave run r19's sign-off  the README takes the figure from the run  README against runs/r18 record  closed
                as 29 checks passed, where its      record (30 checks, frozen applied)
                record printed 30
G7    major     the implementation scripts in       each release's rebuild copies this        release 1.0 and 1.1 rebuilt to  closed
                flow/ were run by no flow of this   checkout's scripts for its stages over    their SHA-256 with these
                checkout (release 1.0's rebuild     the commit's own, so the SHA-256 check    copies (run r20, CI layout
                ran the commit's copies), so two    holds them to the release                 step)
                copies could drift unseen
====  ========  ==================================  ========================================  ==============================  ======

Release 2.0
-----------

A new layout of release 1.2's function at lower power, which replaces
release 1.2 in the chip without a change to the chip. The power analysis
of run r23 is the reason for every change.

====  ========  ==================================  ========================================  ==============================  ======
id    severity  failing case                        fix                                       test or run                     status
====  ========  ==================================  ========================================  ==============================  ======
P1    major     pin geometry alone does not make a  the release run holds the sign-off's      make dropin in run r25: drop    open
                drop-in: a tree that lands 30 ps    mean clock arrival at SS and FF within    lower on both rails, arrival
                earlier passes every sign-off       5 ps of release 1.2's, each rail's        10.4 ps early at SS and 7.0 at
                check and takes 30 ps from the      static drop no higher than release        FF, 222 SS and 218 FF arcs
                front end's 270 ps in the           1.2's, and the SS and FF models arc by    worse (integration notes)
                unchanged chip, and a denser        arc within 1 ps of release 1.2's, or
                correlator channel can raise the    listed
                drop at (155.3, 6.75) at lower
                total power
P2    major     release 1.2 was main's make final,  make release-1.2 rebuilds it from its     make release-1.2 in the clean-  closed
                which release 2.0 takes over, so    commit, handed the checked releases 1.0   checkout release run, build/
                its SHA-256 and the frozen start    and 1.1, and checks its SHA-256; the      linked outside
                would vanish                        frozen check starts from it               (runs r25 and CI)
P3    major     the sign-off compares 2.0 with its  the equivalence job proves the 2.0        make equiv-release in CI:       closed
                own RTL, and the bench misses the   synthesized netlist equal to release      41,914 points, 18,893
                beat register's load mutant, so a   1.2's, register by register with clock    registers paired
                clock gate on that register would   gates taken as enables
                pass unseen
P4    major     exported layout settings reach the  the release sub-makes run in a cleaned    releases 1.0, 1.1 and 1.2       closed
                release sub-makes, whose old        environment, and every switch that only   rebuilt from a clean checkout
                flow.mk files do not name a new     2.0 sets defaults to release 1.0's        after the 2.0 flow is in (run
                switch                              behaviour in the scripts                  r25, CI)
P5    major     a larger leaf fanout moves the      the tree trial measures the SRAM tap      own clock check and hold-cell   closed
                SRAM tap constants, so the SRAM     constants again and counts hold cells;    count (runs r24, r25): skew
                clocks miss the 60 ps window or     feeds stop at 100 um and SRAMs keep       43.4 ps, SRAMs 9.9 to 22.2 ps
                SRAM input hold at FF, whose        within 40 ps of the latest register       ahead of drivers, 812 hold
                repair brings hold cells back                                                 cells against 1,596
====  ========  ==================================  ========================================  ==============================  ======
