r23: where release 1.2's power goes
===================================

Run r23 runs no flow. It reads the sign-off's power report of run r22
(release 1.2, the clean clone of eb468f9): the power of every instance at
TT on the workload run (power/instances.tsv), the switching activity that
the report was made with (activity/activity.tcl, from the workload case of
the testbench on the final netlist), and the final netlist itself. The
figures come from::

  python3 scripts/power_groups.py --power <run>/power/instances.tsv \
    --netlist <run>/layout/final.v --activity <run>/activity/activity.tcl \
    --macro-mw fakeram7_256x256=1.5 --macro-mw fakeram7_64x256=1.0

The script gives each instance one group. Flops are the sequential cells,
clock gates the ICG cells, and tree buffers every buffer or inverter that
the clock network from the clk pin passes through (the wire's switching
power is booked to the cell that drives it). SRAM power adds the
specification's fixed figure of each macro to its Liberty figure. Leakage
is split off every group. For a register, the clock pin's toggle rate
gives the share of cycles in which its clock runs, and the output's toggle
rate the share of cycles in which it loads a changed value. The script
fails on a report line that it cannot read, on an instance of the report
that the netlist lacks, and on a register without activity (seen with a
cut copy of the report).

Power by group
--------------

====================  =======  =====
group                 mW       share
====================  =======  =====
flops                 33.55    33.0%
clock gates            2.64     2.6%
tree buffers, wire    17.07    16.8%
logic                 19.86    19.5%
SRAM                  26.47    26.0%
leakage                2.14     2.1%
total                 101.74
====================  =======  =====

The sign-off's own split (sequential 33.6, SRAM 28.4, combinational 20.0,
clock 19.8 mW) books the SRAMs' leakage and the gates differently, and the
totals agree. 21.0 mW of the SRAM figure are the fixed figures, which no
lever touches, so the 10.2 mW to find come out of about 80.7 mW.

====================  =====  ======  =====  =====  =====  =====
unit (mW)             flops  gates   tree   logic  SRAM   total
====================  =====  ======  =====  =====  =====  =====
each lane              6.3    0.8     2.3    3.9    6.7   20.1
u_correlator           8.4    0       0      5.7    0     14.1
top (clock trunk)      0      0       9.8    2.2    0     12.0
u_refstore             0.5    0       0      0      4.7    5.3
u_history              0.9    0       0      0.1    3.6    4.6
u_frontend             3.0    0       0      0.2    0      3.2
u_partials             0.7    0.2     0.2    0      0      1.1
u_sorter, u_control,   1.3    0       0      0      0      1.3
u_ingress
====================  =====  ======  =====  =====  =====  =====

Registers
---------

Of the 18,878 registers, 14,138 bits are clocked in over half the cycles
and take 31.5 mW. 5,545 of them change in under 5% of the cycles (every bit
of the group) and take 8.7 mW, nearly all of it clock pin power. The
largest groups:

======================  ==========  =====  =====  ========  ========
register                unit        bits   mW     clocked   changes
======================  ==========  =====  =====  ========  ========
live (partial copy)     each lane   960    1.41   89.2%     0.21%
delay (halfband lines)  u_frontend  720    1.27   100%      3.7%
buffer (history write)  u_history   512    0.85   100%      1.3%
window_high, _low       u_correl.   512    1.08   100%      15.2%
x_operand               u_correl.   256    0.54   100%      14.8%
assembly (reference)    u_refstore  256    0.46   100%      0.34%
entry_energy, _tag      each lane   280    0.44   89.2%     0.02%
head                    u_sorter    114    0.20   100%      0.00%
configuration           u_ingress   70     0.13   100%      0.00%
r_operand               u_correl.   384    1.34   100%      41.1%
products, sums          u_correl.   1,706  5.16   100%      41-44%
partials, selected      each lane   320    1.07   89.2%     48.6%
======================  ==========  =====  =====  ========  ========

Every group in the upper part of the table loads through an enable (a
hold multiplexer) on a clock that runs in every cycle of the window or of
the block: the live copy once an offset (load_in, one cycle in 192), the
halfband lines and the history buffer once a sample, the reference
assembly once a reference packet, the lanes' best-eight entries once an
insertion of the last pass, the sorter's heads once a rank, and the
ingress's configuration registers once a configuration packet. The
correlator's datapath below them loads in every cycle and changes in
about 40% of them, so gating cannot take anything from it.

Inverters behind flops
----------------------

11,550 of the 22,050 inverters take a flop's QN (the scan flop has no Q),
for 2.58 mW. They drive 20,251 AO32 pins (mostly the hold multiplexers of
the registers above), 2,180 AO332, 2,004 flop D or SI pins, 1,613 buffers,
and the rest in ones and twos. Their fanout: 3,063 drive one pin, 3,419 two,
2,146 three, 887 nine or more.

Clock network
-------------

======================================  =====  =====
cells                                   count  mW
======================================  =====  =====
tree buffers from the clk pin           436    9.74
leaf buffers behind the gate copies     1,078  7.02
gate copies (u_icg_copy)                1,047  2.62
SRAM feed buffers                       14     0.28
======================================  =====  =====

The trunk drives every gate copy's clock pin in every cycle, whatever the
enable. Each copy drives its cluster of at most 16 registers through one
BUFx6f leaf buffer, which toggles only when the copy is enabled.

SRAM accesses
-------------

The twelve lane banks are enabled in 0.93% of the cycles and the two
history stores in 15.5%, each at about 1.7 to 1.9 mW with its fixed
figure. The reference store is enabled in 89.2% of the cycles (4.7 mW): the
correlator reads the word of its chunk pair for each chunk and keeps one
half of it (r_half), so every word is read twice in a row and half of the
reads bring data that nobody takes (about 1.8 mW of its Liberty figure).

Plan of levers
--------------

========================================  =========  ==============================================
lever                                     expected   basis
========================================  =========  ==============================================
clock gates on the seldom-loaded          9 to 12    the groups' flop power (9.5 mW) and their share
registers (upper part of the table)       mW         of the leaf buffers, less the new gate copies
data gating of the lanes' operands        under 0.5  see below; not built
inverters behind flops (synthesis)        up to 2.6  the inverters' own power, less what the logic
                                          mW         that takes QN costs instead
fewer tree buffers                        up to 7    the leaf buffers; judged on a routed trial only
size and Vt recovery after routing        under 1    leakage is 2.1 mW at TT
reference reads, one a chunk pair         about 1.8  not built (below)
========================================  =========  ==============================================

The clock gates follow the enables that the registers already have, one
gate for each shared enable at the largest group, on the root clock (one
gate deep), with reset ORed into the enable and the test enable on scan_en
as the existing gates have. A register keeps its enable inside the gate,
so its next state is that of release 1.2 in every cycle, and the proof
against release 1.2 takes the gate as an enable. Where the registers sat
behind the lane's window gate (the live copy and the best-eight entries),
the new gate's enable is the window gate's enable ANDed with the load, so
that the register loads in exactly the cycles that it did.

The lanes' multiplier and adder operands (partials, selected, twiddles)
hold their value whenever no slot advances, and every slot that the lane
computes while its window gate is open is stored, so at this workload
there is no discarded result whose operands still switch. Data gating
would add an AND at every operand bit for little, and is not built.

Reading each reference word once for its chunk pair would change the
reference store's enable register and address register in release 1.2's
cycles, so the register by register proof against release 1.2 would not
hold, and a sequential proof would be needed. It is left for a later
release.
