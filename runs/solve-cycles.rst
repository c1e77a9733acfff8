=====================================
Trial synthesis and the choice of S
=====================================

The specification plans about 48,000 cells and lets ``SOLVE_CYCLES`` (S) take
any value from 2 to 8, with throughput one pixel a solve. We counted cells at
the first synthesis of the full RTL and then synthesized the same RTL at the
other values of S, with the flow's own synthesis script (RVT, LVT and SLVT at
SS, registers kept, instantiated clock gates kept).

First synthesis, S = 4: 51,777 cells (11,079 flops) at commit 9079f20's RTL
state, before the solver's operand registers went in.

After the solver's multiplier operands were registered (commit b91d901), the
counts were:

=====  ======  =================================================
S      cells   note
=====  ======  =================================================
4      54,466
5      52,227
6      49,063
7      48,491
8      48,151  nearest the planned 48,000, so the block uses S = 8
=====  ======  =================================================

The worst slack that synthesis prints for these netlists is taken before its
own buffering of high-fanout nets, so it is no guide to placed timing; placed
timing at S = 8 is in the record of the first placement. At S = 8 a
1024 x 768 frame takes 6.33 M cycles (6.0 ms at 1.06 GHz).
