===========
Release 1.4
===========

Release 1.4 is what ``make signoff`` builds from a clean checkout of commit 9431b06:
one layout, closed at 1.2 GHz, signed off at level ``mar`` (1.06 GHz) and at level
``mar1200`` (1.2 GHz). The repository was cloned into an empty folder, ``build`` linked
to an empty folder outside it, and ``make signoff SIGNOFF_ARGS=--record`` run with the
default of 8 layout threads. The run synthesized the RTL against the 1.2 GHz
constraints, built the layout and the hand-off views (one SDC set a grade), signed off
both levels, and ran the project's own checks once on the layout and the power
breakdown once a level. It took 3,576 s (59.6 minutes) of wall time and ended SIGNOFF
PASS at both levels, with every own check passing. Its ``final.def`` is byte for byte
that of the working build on which the two levels were first signed off. The commits
after 9431b06 change only documents, the run records, the picture,
``runs/signoff.csv``, which the run itself wrote, and the make include line that picks
out the synthesis log's summary, which leaves the build unchanged.

``signoff run signoff/mar.toml --release`` on the same build then passed with 30 checks
(1,528 s), and ``signoff run signoff/mar1200.toml --release`` with 29 (1,232 s), each
``record`` comparing the 22 recorded figures of its level. CI (``.ci/run``, 11 steps) on
a fresh clone of e8aab58, the last commit that touches the build, with an empty
environment and ``HOME`` passed 11 of 11 steps in 410 s (and in 395 s on 59859e7,
before the BIST check's second grade).

Before the release build, both levels were signed off on the working build of the same
sources (its ``final.def`` equal to the release build's). Level ``mar`` passed but for
``record``, which compares with the figures of release 1.3 until a run writes them
again, and level ``mar1200`` first failed power and ir: the workload ran ``clk_isp`` at
943 ps while the level signs off at 833 ps. Its ``[power]`` now passes the period to the
workload (``+period_ns=0.833``).

Sign-off at 1.06 GHz (``mar``)
==============================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 126 s
   PASS  bench        17 of 17 items passed, 169 s
   PASS  crossings    16 of 16 items passed, 185 s
   PASS  slack        105 of 105 items passed, 235 s
   PASS  drc          3 of 3 items passed, 697 s
   PASS  mutants      2 of 2 items passed, 782 s
   PASS  clocks       55 of 55 items passed, 809 s
   PASS  sdc          49 of 49 items passed, 810 s
   PASS  power        5 of 5 items passed, 837 s
   PASS  ir           2 of 2 items passed, 927 s
   PASS  gatesim      24 of 24 items passed, 1194 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       39 of 39 items passed, 252 s
   SIGNOFF PASS mar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   slack setup/func/SS 0.073741 ns (at least 0), m_axis_tready to u_output.count[2]$_DFF_P_/D
   slack hold/func/FF 0.006069 ns (at least 0), stats_in_data[39] to u_stats.data_q[39]$_DFF_P_/D
   goals power_mw 64.002 (at most 64.8)
   goals cell_area_um2 8498.7 (at most 8800)
   ir drop/VDD 0.89971 % (at most 2.4), 6.3 mV at clkbuf_0_u_guide1_u_macro_clkbuf_out3 (59.994, 147.15)
   ir drop/VSS 1.0243 % (at most 2.4), 7.17 mV at clkbuf_0_u_guide0_u_macro_clkbuf_out2 (20.898, 146.34)

Sign-off at 1.2 GHz (``mar1200``)
=================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 134 s
   PASS  crossings    16 of 16 items passed, 196 s
   PASS  slack        105 of 105 items passed, 249 s
   PASS  bench        17 of 17 items passed, 251 s
   PASS  coverage     3 of 3 items passed, 417 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  mutants      2 of 2 items passed, 835 s
   PASS  power        5 of 5 items passed, 838 s
   PASS  ir           2 of 2 items passed, 940 s
   PASS  clocks       55 of 55 items passed, 1003 s
   PASS  sdc          49 of 49 items passed, 1004 s
   PASS  gatesim      24 of 24 items passed, 1302 s
   PASS  goals        9 of 9 items passed, 0 s
   SIGNOFF PASS mar1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   slack setup/func/SS 0.022041 ns (at least 0), m_axis_tready to u_output.count[2]$_DFF_P_/D
   slack hold/func/FF 0.006069 ns (at least 0), stats_in_data[39] to u_stats.data_q[39]$_DFF_P_/D
   goals power_mw 72.32 (at most 73.4)
   ir drop/VDD 1.0177 % (at most 2.4), 7.12 mV at clkbuf_0_u_guide1_u_macro_clkbuf_out3 (59.994, 147.15)
   ir drop/VSS 1.1567 % (at most 2.4), 8.1 mV at clkbuf_0_u_guide0_u_macro_clkbuf_out2 (20.898, 146.34)

The worst setup path at both grades is the alpha stream's ready input into the output
unit's count, a port path, and the worst register path lies behind it. Hold is the
same at both grades (+32.8 ps at SS, +15.5 ps at TT and +6.1 ps at FF, the last on a
pass-through input). The planted faults run at ``mar`` alone, since both levels share
the sources, the bench and the layout. The power run at ``mar1200`` takes the workload
with ``clk_isp`` at 833 ps (its all-band rows from 34,521 to 82,429 ns), and the limits
add 3.4 mW to each 256x128 macro there (50.7 mW of macros against 44.9 mW at
1.06 GHz).

The project's own checks
========================

.. code-block:: text

   floorplan check passed
   views: PASS: build/views agree
   chain balance: 12 chains of 942 to 943 flops, spread 0.11%, 1 lockup latches: pass
   scan shift: 12 chains, 27282 checks, 0 failures, 416 read-register bits captured X
   bist_netlist: random start: pass, 2712 clk_isp cycles from the run bit update to done
   bist_netlist: random start: pass, 2782 clk_isp cycles from the run bit update to done
   xprop: rtl: PASS
   xprop: final: PASS
   slvt_share: SLVT 9.13% of the standard cells, limit 35%: PASS
   hold_budget: 843 hold buffers, limit 1000: pass
   spares: 38 groups, 684 cells, 79.2 um2, 0.93% of 8498.7 um2 of standard cells
   spares: worst coverage 26.8 um (limit 30) at u_moment.g_sum[8].column_b[11]$_DFF_P_ (1.2, 26.2) over 53067 cells
   revision_netlist: 13 of 13 reads as expected: PASS
   power_breakdown: total 72.283 mW, sign-off 72.320 mW, -0.05% (at most 1%): PASS

The second BIST line is the run at 833 ps (``+isp_period_ns=0.833``). The clock report
passed in every mode at SS, TT and FF, with the clock pins at most 33.1 ps of slew at
TT (76 spare flop clock pins left out, as they sit on a tie cell). The hold buffers are
431 on the input ports, 202 between ``clk_isp`` registers, 186 on scan paths and 24 on
the crossing of the two clocks.

Timing by stage
===============

The flow's own timing of the layout, at 833 ps:

====================================  ===============  ==================================
stage                                 setup SS (ps)    other
====================================  ===============  ==================================
placement, after its repair           +17.0            TNS 0
clock tree, after its repair          -1.4             gate enables +102.9 (+28.0 before)
routed and extracted                  +19.3            hold FF +6.0, gate enables +135.1
sign-off, ``mar1200``                 +22.0            hold FF +6.1
sign-off, ``mar``                     +73.7            hold FF +6.1
====================================  ===============  ==================================

The stages took 1 s (floorplan), 53 s (placement), 64 s (clock tree) and 41 s
(routing) on 8 threads, with up to 5.8 GB.
