===========================================
Hold buffers of release 1.2, class by class
===========================================

Release 1.1 carried 3,041 hold buffers, and the first layout of its function on this
head (commit 65bb36c, run A below) 2,910 of them. Release 1.2 sets a budget of 1,000.
We took each class of the hold-buffer report at its cause, one change at a time, and
built a whole layout after each (``make route`` and ``make hold-report``). Setup and hold
are the flow's own timing after routing, setup at SS and hold at FF, in ps.

Runs
====

====  ===============================================  =====  =====  =====  =====  =====  =====  =====  ======  =====
run   layout                                           total  macro  macro  scan   input  shift  reg.   setup   hold
                                                              data   ctrl                         to
                                                                                                  reg.
====  ===============================================  =====  =====  =====  =====  =====  =====  =====  ======  =====
A     1.1 function, before any change                  2,910    594     69    991    748     52    456   +50.0  +10.2
B     A with the scan reorder                          1,661    574     62    111    452     53    409   +27.2   +4.9
C     A with the wrapper gate, registers 8 ps          2,456      0      0  1,177    510     16    753   +28.8   +8.6
      behind their macro pin
D     gating of the output and moment units, line      2,610    875     41    147    727     39    781   +51.7  +10.4
      buffer, band, collars, register port; reorder
E     D with a skew bound of 20 ps (30 before)         1,521    389     47    152    595     93    245   +32.9   +8.1
F     E with the wrapper gate and lag (8 ps)           1,872    244     20    224    655     92    637   +37.0  +10.3
G     F with a lag of 14 ps                            1,767    153     16    217    639     82    660   +33.6  +10.5
H     G with a hold margin of 5 ps                     1,550    125     10    228    516     57    614   +33.4   +7.9
I     F with a lag of 20 ps                            1,523    123     16    224    428     73    659   +36.3   +3.8
J     G without hold repair at the clock tree          1,620    122     11    218    571     74    624   +33.8   +9.9
K     G, repair pads only ends that miss the margin      612      0      0     95    397     27     93   +34.8   +4.1
L     K with a margin of 12 ps                           647    n/r    n/r    n/r    n/r    n/r    n/r   +33.7   +2.0
M     K with a margin of 13 ps                           735      0      0    148    398     37    152   +33.5   +4.5
N     K with a margin of 15 ps                           928      0      0    217    399     43    269   +33.7   +9.9
O     K with a margin of 14 ps                           801      0      0    173    379     38    211   +33.5   +8.6
P     O with every pin where release 1.1 has it          828      0      0    190    401     32    205   +40.0   +7.3
Q     P with the clk_cfg flops on chain 11 (release)     854      0      0    156    560     81     57   +26.7   +5.9
====  ===============================================  =====  =====  =====  =====  =====  =====  =====  ======  =====

Runs A to C started from the head before clock gating, the rest from the gated RTL.
Every run used four threads but F, P and Q, which used eight. K was built on four and
on eight threads and came out the same. n/r marks a figure that was not recorded. P
and Q are clean-checkout sign-off builds: sign-off read setup +44.0 and +33.8 ps and
hold +5.4 and +5.9 ps at FF on them. Q is release 1.2 (run record *Release 1.2*). Its
change moved only where the stitch puts the 222 ``clk_cfg`` flops, and the classes
moved by up to 159 buffers, which shows how far a small change reaches.

Scan paths
==========

The chains are stitched after global placement, when no clock leaf exists. The reorder
after the tree (run B) cut the scan class from 991 to 111 buffers. Hops within a leaf
rose from 8,118 to 10,628, hops to a later leaf fell from 1,575 to 267, and the chain wire
grew from 16,416 to 23,501 um. Setup lost 23 ps in that run, on a solver flop whose
loaded ``QN`` also drives the longer scan wire. The stitch also split two synchronizer
pairs across chains (``u_isp_reset_sync`` and ``u_bist.u_run_sync``). The reorder keeps
members, so the stitch now keeps each pair on one chain, and the chain check fails on a
split pair.

Macro inputs
============

With the wrapper's address and data registers behind a gate and every wrapper input
register at least 8 ps behind its macro pin's late edge at FF (run C), both macro
classes went to zero. In the gated layout (run F) global routing took the pins of two
coefficient macros back under the margin (264 buffers), and a lag of 14 ps (run G)
left 169 there. Their paths had 16 to 20 ps of hold slack before repair, more than the
10 ps margin. Those buffers, and most of the others, came from the repair itself (below).

The clock tree
==============

Gating the output and moment units gave each gate a tree of its own, and launch and
capture of a hold path then shared only the root. With a skew bound of 30 ps the
register-to-register class rose from 456 to 781 (run D). A bound of 20 ps took the
whole count from 2,610 to 1,521 (run E) for 19 ps of setup. A bound of 15 ps gave the
same tree.

The hold repair
===============

After global routing about 160 ends lay under the 10 ps margin, and the repair added
some 1,080 buffers, one each on about 990 ends:

.. code-block:: text

   hold slack at FF after global routing and setup repair (run G), ends by 2 ps bin
   0 to 2: 11   2 to 4: 17   4 to 6: 32   6 to 8: 54   8 to 10: 44   10 to 12: 116
   12 to 14: 199   14 to 16: 263   16 to 18: 318

By default the layout tool's hold repair also pads ends that meet the margin narrowly.
With it padding only the ends that miss the margin (run K), the count fell to 612,
with no buffer left on the macro inputs. Hold at FF then came out at +4.1 ps in the
flow and +4.5 ps at sign-off, where the margin is 10 ps. The ends that lose most between
global routing and extraction are ``stats_in_data`` into ``u_stats.data_q``, whose
reference register moves with the tree when the constraints are read again. A margin
of 15 ps (run N) kept hold near +10 ps for 928 buffers, and 14 ps (run O) gave +8.6 ps
for 801, which we took. Margins of 12 and 13 ps came out lower than 10 ps did, so hold
at the end does not follow the margin closely.

Input ports
===========

The port budgets count from the register nearest the mean arrival with a 0 ps minimum
input delay, so a capture register at the mean needs buffers to cover hold, the 8 ps
uncertainty and the margin. We built a clock stage that hangs the statistics stage-1
and pixel input registers on leaves that lead the reference at FF, with their second
stages on twin leaves, and keeps them inside the port-skew limit at SS. On the gated
head (from run D) it left no buffer on the pixel inputs and none between the two
statistics stages, but 250 of the 312 statistics registers could not get their lead
within the limit, by up to 24 ps, because the long trunks that feed them lose more lead
at FF than they gain at SS. The class fell only from 727 to 492 and the total from
2,610 to 2,545. One routed layout failed sign-off on port skew (82.5 ps against
47.1 ps) and hold (-12.8 ps on a scan hop from a moved to an unmoved statistics flop);
with the trunk buffers held in place through the fence regrouping, the skew came to
46.4 ps on our own measurement, 0.7 ps inside the limit, and that layout was not run
through sign-off. The stage took about four minutes. We did not adopt it. The input
class stays with the hold repair (397 buffers in run K, 304 of them on ``stats_in_data``).

Register to register
====================

We grouped the 951 register-to-register buffers of the port-stage layout by where the
launch and capture clock paths meet, before changing anything for them:

===========================================================  =======
cause                                                        buffers
===========================================================  =======
launch on the solver's run gate, capture on its own gate         397
hold registers to the bank they feed, each on its own gate       339
covariance bank gates to the next stage                          104
output-unit gate pairs                                            68
other gate pairs                                                  35
one side free-running, the other gated                             6
free branches meeting at the root                                  2
===========================================================  =======

943 of the 951 had a clock gate on both sides. The gates take their clock near the top
of the tree and have trees of their own, so most pairs share only the root buffer and
derates act on about 100 ps of unshared path at FF. The skew bound and the repair's
padding then took this class to 93 (run K) and 211 (run O), so no change was made for
it.

Not done or not checked
=======================

- The input-port lead of finding PR3 (design review) is not in the layout, for
  the reasons above.
- The classes vary by some tens of buffers between runs with unrelated changes, so
  single differences under about 50 are noise.
- Runs B and C and the port stage started from other heads than the final one.
