Cell acquisition engine: interface
==================================

The engine takes one input stream of antenna samples and configuration
packets, and gives one result stream of 64-bit words. Both are valid/ready
streams on ``clk``. A transfer completes on a rising edge of clk where valid
and ready are both high.

Ports
-----

=============  ===  =====  ==================================================
port           dir  width  description
=============  ===  =====  ==================================================
clk            in   1      the only functional clock, 1474.56 MHz
rst_n          in   1      asynchronous reset, active low, 16 cycles minimum
in_valid       in   1      input beat offered
in_data        in   48     input beat
in_ready       out  1      input beat accepted (driven by a flop)
out_valid      out  1      result word offered (driven by a flop)
out_data       out  64     result word (driven by flops)
out_ready      in   1      result word accepted
scan_en        in   1      scan shift enable, 0 in functional mode
scan_in        in   16     scan chain inputs
scan_out       out  16     scan chain outputs
=============  ===  =====  ==================================================

in_data and in_valid must be stable from the source while in_valid is high
and in_ready is low. The engine holds out_data stable while out_valid is high
and out_ready is low.

Input beats
-----------

A data beat carries one sample of each antenna, at 30.72 Msps nominal (one
beat per 48 cycles), and at most one beat per cycle.

=======  ==============================================
bits     field
=======  ==============================================
47:36    antenna 0 I, 12-bit two's complement
35:24    antenna 0 Q
23:12    antenna 1 I
11:0     antenna 1 Q
=======  ==============================================

A beat whose bits 47:36 equal 12'h800 is a configuration packet. The source
must therefore clip samples to -2047 to 2047. A data beat with antenna 0 I at
-2048 is taken as a configuration packet with the opcode in bits 35:32, and
its samples are lost.

=======  ==============================================
bits     configuration packet field
=======  ==============================================
47:36    12'h800
35:32    opcode
31:0     payload
=======  ==============================================

=======  ================  ==================================================
opcode   packet            payload
=======  ================  ==================================================
1        window start      [15:0] window start w, in acquisition samples
2        frequency grid    [7:0] grid base m0, signed
3        accumulation      [7:0] pass count C, [31:16] pass period P
4        reference begin   ignored
5        reference data    four samples: [31:24] first ... [7:0] fourth;
                           in each byte [7:4] is I and [3:0] is Q, signed
6        start             ignored
7        threshold         [20:0] detection threshold T, unsigned
0        no operation      ignored when idle and when busy; never counted
8 to 15  none              ignored when idle, dropped and counted when busy
=======  ================  ==================================================

Configuration and data beats may interleave. Configuration packets are
applied in beat order with the data, so a start packet marks the sample
stream at its own place (specification, Sample numbering after start).

Result words
------------

=======  =========  ========================================================
bits     field      meaning
=======  =========  ========================================================
63       status     1: a status word, which reports no bin
62       refused    1: the start was refused (status words only)
61       saturated  1: the energy is 2^21 - 1
60:58    rank       0 for the best bin, 7 for the eighth; 0 in status words
57:37    energy     the bin's 21-bit energy; 0 in status words
36:30    offset     window offset o (absolute offset w + p P + o in pass p)
29:21    frequency  frequency index m = m0 + h, 9-bit signed
20:19    root       0 to 2
18       detected   1: T is not 0 and the energy is at least T (result words)
18       reason     refused: pass period under 128 (status words)
17       reason     refused: pass count 0
16       reason     refused: reference load not complete
15:0     dropped    configuration packets dropped since the start
=======  =========  ========================================================

Fields that a word does not use are 0. An accepted start gives eight result
words of rank 0 to 7 in order. A refused start gives one status word with the
refused flag. Either can be followed by status words that report packets
dropped while the last word was held (specification, Busy and dropped
packets). Such a status word sets only bit 63 and the dropped field.

The first result word is offered at most 240 cycles after the last offset's
192 cycles end, and every other word at most 8 cycles after the previous
word is accepted or, for a refused start, after the start is decoded.

The detected flag compares the energy field with T. A saturated bin has the
energy 2^21 - 1, so with T = 2^21 - 1 only saturated bins are detected. With
T = 0, its value after reset, no word is detected.

Cases where requests meet
-------------------------

==========================================  ==================================================
case                                        outcome
==========================================  ==================================================
configuration packet while busy             dropped and counted; registers keep their values
no-operation packet (opcode 0), idle or     ignored: not counted, no status word, no register
busy                                        changes
no-operation packet decoded in the cycle    no further status word; the engine goes idle as
the last word of an acquisition or the      without the packet
status word of a refused start is accepted
(the packet accepted one cycle earlier)
packet of opcode 8 to 15 decoded in that    dropped and counted; a status word with the new
cycle                                       count follows
packet accepted on the edge at which the    applied as while idle; dropped and counted when a
last word is accepted                       further status word follows
reference load that starts during a run     the begin and data packets dropped during the run
and ends after it                           leave the load incomplete; the next start is refused
                                            until a fresh begin and 384 data packets arrive
threshold packet while busy                 dropped and counted; T keeps its value, and the next
                                            acquisition is reported against it
second start while busy                     dropped and counted; reported in the dropped field
start while results are held by out_ready   the same: dropped and counted, and a status word
                                            with the new count follows the last result word
data beat and configuration on one cycle    impossible: one beat per cycle
reset in mid-transfer                       in_ready and out_valid fall with the synchronized
                                            reset; a held result word is lost; no transfer
                                            completes while the logic is in reset
beat offered in the first cycle after       in_ready is high from the second rising edge of clk
reset ends                                  after rst_n rises, so a beat offered then is
                                            accepted on the third
threshold packet in the first cycle after   accepted as soon as in_ready rises, like any other
reset ends                                  beat, and T applies from the next start
in_ready low                                only while the next data beat would complete sample
                                            16 floor(n / 16) + 1,022 or later, n being the
                                            oldest offset not yet processed; never at the
                                            nominal rate
==========================================  ==================================================
