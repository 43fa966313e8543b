r01: synthesis at LANES = 4
===========================

The full design at the planned four lanes, synthesized with the slow-corner
libraries of all three Vt flavours and the functional constraints. The first
synthesis (nine-bit partials, before the change to ten) gave 88,441 cells;
the figures below are a repeat on the RTL of commit f60a7c0 with LANES = 4
given to synthesis.

=====================  ============
kind                   cells
=====================  ============
logic                  47,865
flops                  22,783
inverters              20,022
buffers and ties       139
clock gates            40
macros                 19
all                    90,868
=====================  ============

The synthesis estimate with layout buffering met 678 ps with 0 ps to spare.
The plain report, with ideal clocks and unbuffered fan-out, gave::

    wns -188.6730
    tns -45646.7395
    Endpoint g_lane[3].u_lane/u_rotator/product_qq[1][14]$_DFF_P_/D, slack -188.6730,
        from g_lane[3].u_lane/u_twiddle/twiddle[1][5]$_DFF_P_/CLK

Cause and decision
------------------

* The count is about 16% over the plan's 78,000 before the tree and repair.
  The flops of the kit have only an inverted output and every register keeps
  its RTL polarity (so that equivalence and the sign-off's RTL check can pair
  them), which puts an inverter behind each flop. The lane came to about
  15,000 cells against 13,000, and there are 22,783 flops against the
  planned 15,000.
* Estimated placed cells, with 7 to 10% for the tree and repair and about
  5,000 hold cells: about 102,000 at LANES = 4 and about 84,000 at LANES = 3
  (74,404 synthesized). LANES = 3 comes nearest 85,000 and was taken (run
  r03). The placement of run r02 confirmed the LANES = 4 estimate.
* The worst plain paths start at the twiddle registers, which each drive 20
  to 27 multiplier inputs. Placement buffers them.
