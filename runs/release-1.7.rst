===========
Release 1.7
===========

Release 1.7 is what ``make signoff`` builds from a clean checkout of commit cd3435d: the
base ``mar_top`` at levels ``mar`` and ``mar1200`` and the 2K derivative ``mar2k_top`` at
levels ``mar2k`` and ``mar2k1200``, each block from one layout. It changes neither the
RTL nor the layouts. Its hand-off constraints are written for each grade, mode and
corner and count every port budget from the register that sign-off counts it from, the
flow settings hold the power grid that is built, and the reason of the BIST results
crossing states its condition (run record *Hand-off constraints counted from sign-off's
registers*).

The repository was cloned into an empty folder, ``build`` linked to an empty folder
outside it, and ``make signoff SIGNOFF_ARGS=--release`` run with the default of 8 layout
threads and 8 constraint sessions side by side. The run synthesized both tops, built
both layouts and their hand-off views, ran the sign-off command with the release bars at
the four levels, the project's own checks on each layout and the power breakdown of each
level. The make run took 13,866 s (231.1 minutes) of wall time, against 8,650 s in
release 1.6, and ended with exit status 0. All four levels ended SIGNOFF PASS, and every own check passed on both
layouts, ``check-views`` included.

Both synthesized netlists and routed DEFs are those of release 1.6 byte for byte:

===========  ==================  ==================
block        netlist (md5)       ``final.def`` (md5)
===========  ==================  ==================
``mar_top``  83215447...         9698a9a8...
``mar2k``    2a555803...         82142e29...
===========  ==================  ==================

so every figure is release 1.6's, and each level's ``record`` compared its 22 figures with
``runs/signoff.csv``. CI (``.ci/run``, 18 steps) on a fresh clone of cd3435d with an
empty environment and ``HOME`` passed 18 of 18 in 1,119 s (18.7 min), with this release
run on the same machine.

Results
=======

.. code-block:: text

   SIGNOFF PASS mar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mar1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mar2k: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   SIGNOFF PASS mar2k1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

========================  =============  =============  =============  =============
figure                    ``mar``        ``mar1200``    ``mar2k``      ``mar2k1200``
========================  =============  =============  =============  =============
setup at SS, worst mode   +73.7 ps       +22.0 ps       +132.3 ps      +41.9 ps
hold, worst (FF)          +6.1 ps        +6.1 ps        +7.0 ps        +7.0 ps
power, all-band rows      64.0 mW        72.3 mW        102.8 mW       116.1 mW
of which macros           44.9 mW        50.7 mW        83.1 mW        93.8 mW
drop, worst rail          1.02%          1.16%          1.04%          1.18%
standard-cell area        8,499 um2      8,499 um2      9,912 um2      9,912 um2
clock-pin slew at TT      32.1 ps        32.1 ps        50.4 ps        50.4 ps
planted faults            39 of 39       none listed    20 of 20       none listed
mutants, all and control  29/30, 20/20   29/30, 20/20   28/30, 20/20   28/30, 20/20
gate simulation           1,846 s        1,792 s        2,488 s        2,894 s
record                    22 of 22       22 of 22       22 of 22       22 of 22
========================  =============  =============  =============  =============

The gate-level simulations took longer than in release 1.6 (1,217 to 1,836 s), with the
same runs and results. Nothing else ran on the machine after the first 19 minutes, and
the cause was not looked into. The 60 constraint sessions of the hand-off views took
about 14 minutes of the run (8.5 minutes for the base's views, 7 for the derivative's).

Own checks
==========

Every own check gave release 1.6's figures on both layouts: SLVT 9.13% and 11.84%, 843
and 699 hold buffers, the scan shift passing on chains of 942 to 943 and 1,121 to 1,122
flops, BIST in 2,712 cycles at 943 ps and 2,782 at 833 ps, spares at 0.93% and 1.01% of
the cell area, 13 of 13 revision reads on each, the clock report passing in every mode
and corner, and the bump grids equal to the committed feed points. The flow's routed
hold agreed with sign-off's within 1.50 ps on the base and 0.75 ps on the derivative.

``check-views`` ran for the first time in a release run, after the four sign-off runs:

.. code-block:: text

   views: reference registers of 30 files compared with sign-off's (1060 build/signoff/mar, 1200 build/signoff/mar1200)
   views: PASS: build/views agree
   views: reference registers of 30 files compared with sign-off's (1060 build/signoff/mar2k, 1200 build/signoff/mar2k1200)
   views: PASS: build/views2k agree

Every budget of each block counts from one register for each clock and corner, the
same in all modes and both grades:

===========  ======  ==========================================  ======================================
clock        corner  ``mar_top``                                 ``mar2k_top``
===========  ======  ==========================================  ======================================
``clk_isp``  SS      ``u_solver.u_product_bank.q[276]``          ``u_guide1.rdata[17]``
``clk_isp``  TT      ``u_solver.u_coefficient.g_mul[0]``         ``u_coef3.rdata[4]``
                     ``.u_mul.product[42]``
``clk_isp``  FF      ``u_solver.u_coefficient.lane_sum[124]``    ``u_linebuf.x[2]``
``clk_cfg``  SS      ``u_regs.send_data[33]``                    ``u_regs.event_cfg[0]``
``clk_cfg``  TT      ``u_regs.send_data[17]``                    ``u_regs.threshold_reg[3]``
``clk_cfg``  FF      ``u_regs.ack_q``                            ``u_regs.epsilon_reg[8]``
``tck``      SS      ``u_tap.instruction[3]``                    ``u_tap.dr_shift[55]``
``tck``      TT      ``u_tap.dr_shift[62]``                      ``u_tap.dr_shift[37]``
``tck``      FF      ``u_tap.dr_shift[52]``                      ``u_tap.dr_shift[37]``
===========  ======  ==========================================  ======================================

The views' tables of this run (clocks, references, pins, chains) equal those of the
working build from which the integration notes and the test protocol took theirs, and
so do its 60 constraint files apart from their date lines.

Disk
====

A sampler read the free space of the disk every minute. It fell from 114 GB at the start
to 68 GB at its lowest, at 08:04 during the planted faults of ``mar``, so the run used at
most about 46 GB, with a CI clone on the same disk for its first 19 minutes.
The finished build folder holds 19 GB.

Not run
=======

The constraint files were not read by a chip-level timing run. The comparison with
sign-off has no planted fault (checks README, *Planted faults*).
