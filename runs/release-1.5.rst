===========
Release 1.5
===========

Release 1.5 is what ``make signoff`` builds from a clean checkout of commit 5c70d63:
the base ``mar_top``, signed off at level ``mar`` (1.06 GHz) and level ``mar1200``
(1.2 GHz) on one layout, and the 2K derivative ``mar2k_top``, signed off at level
``mar2k`` (1.06 GHz) on its own. The repository was cloned into an empty folder,
``build`` linked to an empty folder outside it, and ``make signoff
SIGNOFF_ARGS=--release`` run with the default of 8 layout threads. The run synthesized
both tops, built both layouts and their hand-off views, ran the sign-off command with
the release bars at the three levels, the project's own checks on each layout and the
power breakdown of each level. The make run took 7,164 s (119.4 minutes) of wall time.
Levels ``mar2k`` and ``mar1200`` ended SIGNOFF PASS and every own check passed on both
layouts. Level ``mar`` failed only its planted-fault check, for want of disk space (below),
and passed when run again on the same build (1,976 s).

The base's synthesized netlist (md5 83215447...) and routed DEF (md5 9698a9a8...) are
byte for byte those of release 1.4, so its figures are release 1.4's and ``record``
compared them with the 1.4 rows of ``runs/signoff.csv``. The derivative's ``final.def``
(md5 a72eeeed...) equals that of the working build on which ``mar2k`` was first signed
off with ``--record``, which wrote its 20 figures. The commits after 5c70d63 change only
documents, the run records, the README and ``.ci/run``, which leave the build unchanged.
CI (``.ci/run``, 17 steps) on a fresh clone of 58ab486 with an empty environment and
``HOME`` passed 17 of 17 in 9.0 min, with the derivative's steps beside the base's and
this release run on the same machine.

Before the release build
========================

On the working build, the derivative's function checks at ``mar2k`` first took 3,029 s
of gate-level simulation, 30 minutes of it in one run: the derivative's copies of the
base's cases had full 2,048-pixel lines, and the width cases were all sent by the
``frames`` run, 5.2 ms of simulated time in all. The routed netlist simulates at about
1,100 ``clk_isp`` cycles a second. The base-mirrored cases now have the base's sizes
(``border`` 1,088 pixels wide, so the second half of each line memory is still used),
and the width cases are split over four short runs (``+widths=1`` to ``4``), which
brought the runs to 3.1 ms and the gate-level simulation to 2,335 s. Every case that
the derivative must cover is still sent and checked, and the base's runs and figures
did not change.

The whole run of ``mar2k`` on the working build then passed with 29 checks and 19
planted faults, and recorded the level's figures. Its layout is the final form of the
run record *First layouts of the 2K block*.

The first sign-off at ``mar`` ran out of disk
=============================================

In the release build, the first run at ``mar`` passed 29 checks, ``record`` among them,
and failed ``faults``: 28 of its 39 planted faults could not be tried, because the copies
of the project that the fault check makes ran out of space on the disk. With both
layouts built, the project holds about 8 GB, and the copies take its built files under
1 MB each. The folders of older builds on the machine were removed (85 GB free), the
make run went on with ``mar1200`` and ``mar2k``, and ``signoff run signoff/mar.toml
--release`` was run again on the same build, into a folder of its own
(``build/signoff/mar-release``):

.. code-block:: text

   ERROR faults       11 of 39 items passed, 218 s
           error dr1_band_read_register_every_cycle: the project could not be copied: [Errno 28]
           No space left on device: 'build/flow2k/synth/stages/w7.v' -> ...
   SIGNOFF FAIL mar (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels

.. code-block:: text

   PASS  bench        17 of 17 items passed, 785 s
   PASS  mutants      2 of 2 items passed, 1185 s
   PASS  gatesim      24 of 24 items passed, 1581 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       39 of 39 items passed, 386 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The run shared the machine with the own checks of the make run, which is why its bench
took 785 s. Its figures equal those of the first run and the release 1.4 rows (setup
+73.7 ps, hold +6.1 ps at FF, 64.0 mW, drop 0.90% and 1.02%).

Sign-off at 1.2 GHz (``mar1200``)
=================================

.. code-block:: text

   PASS  bench        17 of 17 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 198 s
   PASS  slack        105 of 105 items passed, 292 s
   PASS  drc          3 of 3 items passed, 864 s
   PASS  power        5 of 5 items passed, 911 s
   PASS  mutants      2 of 2 items passed, 924 s
   PASS  ir           2 of 2 items passed, 1025 s
   PASS  gatesim      24 of 24 items passed, 1301 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   slack setup/func/SS 0.022041 ns (at least 0), m_axis_tready to u_output.count[2]$_DFF_P_/D
   slack hold/func/FF 0.006069 ns (at least 0), stats_in_data[39] to u_stats.data_q[39]$_DFF_P_/D
   goals power_mw 72.32 (at most 73.4)
   ir drop/VDD 1.0177 % (at most 2.4), 7.12 mV at clkbuf_0_u_guide1_u_macro_clkbuf_out3 (59.994, 147.15)
   ir drop/VSS 1.1567 % (at most 2.4), 8.1 mV at clkbuf_0_u_guide0_u_macro_clkbuf_out2 (20.898, 146.34)

Every figure of ``mar1200`` equals its release 1.4 row in ``runs/signoff.csv``.

Sign-off of the derivative (``mar2k``)
======================================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 191 s
   PASS  crossings    16 of 16 items passed, 252 s
   PASS  slack        105 of 105 items passed, 351 s
   PASS  coverage     3 of 3 items passed, 508 s
   PASS  bench        17 of 17 items passed, 1169 s
   PASS  clocks       55 of 55 items passed, 1194 s
   PASS  drc          3 of 3 items passed, 1469 s
   PASS  mutants      2 of 2 items passed, 1572 s
   PASS  power        5 of 5 items passed, 1696 s
   PASS  ir           2 of 2 items passed, 1848 s
   PASS  gatesim      24 of 24 items passed, 1935 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       19 of 19 items passed, 268 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar2k: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   slack setup/func/SS 0.031194 ns (at least 0), m_axis_tready to u_output.count[2]$_DFF_P_/D
   slack hold/func/FF 0.009386 ns (at least 0), u_output.g_cbuf_lanes.g_lane[2].buffer[27]$_DFF_P_/QN to u_coef0.wdata_q[93]$_DFF_P_/SI
   slack hold/shift/FF 0.002165 ns (at least 0), u_regs.event_toggle[2]$_DFF_P_/QN to u_regs.u_event_sync.stage1[2]$_DFF_P_/D
   goals power_mw 102.39 (at most 108)
   goals cell_area_um2 9690.3 (at most 10200)
   ir drop/VDD 0.95057 % (at most 2.4), 6.65 mV at clkbuf_0_u_coef1_u_macro_clkbuf_out6 (190.566, 146.61)
   ir drop/VSS 1.0469 % (at most 2.4), 7.33 mV at clkbuf_0_u_band_hist_u_macro_clkbuf_out1 (20.358, 147.42)
   clocks slew/func/TT 53.545 ps (at most 60), u_coef0.wdata_q[62]$_DFF_P_/CLK; 0 of 13531 pins over

The worst setup path is the base's, the alpha stream's ready input into the output
unit's count. The worst hold is the ``clk_cfg`` synchronizer of the status toggles in
shift, where both clocks run in phase. Of the 102.4 mW, 83.1 mW is the eight macros with
the specification's estimates added. The fault check tried the derivative's four planted
faults in its word selects, last-word write and collars and the fifteen faults of the
own checks on its layout, and the bench or check caught each.

The project's own checks
========================

.. code-block:: text

   views: PASS: build/views agree
   views: PASS: build/views2k agree
   floorplan check passed                                            (both layouts)
   chain balance: 12 chains of 942 to 943 flops, spread 0.11%, 1 lockup latches: pass
   chain balance: 12 chains of 1119 to 1120 flops, spread 0.09%, 1 lockup latches: pass
   scan shift: 12 chains, 27282 checks, 0 failures, 416 read-register bits captured X
   scan shift: 12 chains, 31236 checks, 0 failures, 1088 read-register bits captured X
   bist_netlist: random start: pass, 2712 clk_isp cycles (base at 943 ps; 2782 at 833 ps)
   bist_netlist: random start: pass, 2712 clk_isp cycles (derivative at 943 ps)
   xprop: rtl (mar_top): PASS, final (mar_top): PASS, rtl (mar2k_top): PASS, final (mar2k_top): PASS
   slvt_share: SLVT 9.13% (base), 9.20% (derivative), limit 35%: PASS
   hold_budget: 843 hold buffers (base), 508 (derivative), limit 1000: pass
   spares: 38 groups, 684 cells, 0.93%, worst coverage 26.8 um, 5 groups near the write decode: PASS
   spares: 48 groups, 864 cells, 1.03%, worst coverage 26.1 um, 4 groups near the write decode: PASS
   revision_netlist: 13 of 13 reads as expected: PASS                (both layouts)
   power_breakdown: total 63.969 mW, sign-off 64.002 mW, -0.05% (at most 1%): PASS
   power_breakdown: total 72.283 mW, sign-off 72.320 mW, -0.05% (at most 1%): PASS
   power_breakdown: total 102.330 mW, sign-off 102.386 mW, -0.05% (at most 1%): PASS

The clock report passed in every mode at SS, TT and FF on both layouts (96 spare flop
clock pins of the derivative and 76 of the base left out, as they sit on tie cells).
The lines above are shortened from the logs, one line a check and layout where the
two are alike. The derivative's power is 59.2 mW added to its macros' views, 83.1 mW
of macros in all, and 19.3 mW of cells.

What was not run
================

No ATPG was run on either layout. The BIST check is a zero-delay simulation. The
derivative's macros, like the base's, have typical-only views, so the timing through
them, their power and the drop are estimates.
