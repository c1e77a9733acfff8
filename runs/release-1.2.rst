===========
Release 1.2
===========

Release 1.2 is the layout that ``make signoff`` builds from a clean checkout of
commit 7ddd10c. We cloned the repository into an empty folder, linked ``build`` to an
empty folder outside it, and ran ``make signoff SIGNOFF_ARGS=--record`` with the
default of 8 layout threads. The run synthesized the clock-gated RTL, built the layout
and its hand-off views, signed off level ``mar`` and ran the project's own checks. It
took 1,944 s (32.4 minutes) of wall time and ended SIGNOFF PASS with every own check passing.
``signoff run signoff/mar.toml --release`` on the same build then passed with 30
checks, ``record`` comparing the 22 recorded figures. Its first attempt failed the
faults check on 20 of 31 faults with "No space left on device": the check copies the
project and its 13 GB build for each fault, and old build folders filled the disk. With
those removed it passed; no file of the project changed between the two.
The commits after 7ddd10c change only documents, this record and
``runs/signoff.csv``, which the run itself wrote.

Two clean builds came before it. The first stopped in the views check, which compared
the three timing models' cell areas exactly (18368.999 against 18368.998 um2), and its
rerun ended SIGNOFF FAIL on the faults check alone (28 of 30: the clock report of one
fault ran without parasitics, and the hold-buffer table did not exist yet). That
build's pin table showed that the pin placer had given the new netlist another pin
order, so the floorplan now places every pin from a list of release 1.1. A third
clean build, with the pins fixed, ended SIGNOFF PASS (setup +44.0 ps, hold +5.4 ps,
63.28 mW, 828 hold buffers), but its stitch had put the ``clk_cfg`` flops on chain 1.
The stitch now keeps them at the tail of chain 11, as in release 1.1, and this run is
the one after that change.

Sign-off
========

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 153 s
   PASS  coverage     3 of 3 items passed, 226 s
   PASS  slack        105 of 105 items passed, 237 s
   PASS  lvs          7 of 7 items passed, 247 s
   PASS  drc          3 of 3 items passed, 706 s
   PASS  clocks       55 of 55 items passed, 741 s
   PASS  mutants      2 of 2 items passed, 832 s
   PASS  power        5 of 5 items passed, 930 s
   PASS  ir           2 of 2 items passed, 1027 s
   PASS  gatesim      24 of 24 items passed, 1043 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       31 of 31 items passed, 253 s
   SIGNOFF PASS mar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==========================================  ==================  ==============================
figure                                      limit               release 1.2
==========================================  ==================  ==============================
setup slack, worst mode, SS                 >= +20 ps           +33.8 ps (func, mbist, tap)
setup slack, shift and capture, SS          >= 0                +4,503.4 ps
hold slack, every mode, SS / TT / FF        >= 0                +31.5 / +17.4 / +5.9 ps
clock skew, clock-pin slew at TT            sign-off's          72.6 ps, 57.6 ps
port skew                                   sign-off's          6.3 ps
cells after synthesis                       about 48,000        47,168 (11,400 registers)
placed cells, utilization                   none                51,585, 56.6%
standard-cell area                          <= 8,450 um2        8,334 um2
power at the all-band rows, TT              <= 64.8 mW          63.0 mW
static drop, VDD / VSS                      <= 2.4%             0.96% / 1.27%
coverage, lines / branches                  >= 90%              99.8% / 99.8%
mutants, all / control                      >= 85% / 70%        29 of 30 / 20 of 20
planted faults                              all caught          31 of 31
==========================================  ==================  ==============================

Own checks
==========

.. code-block:: text

   views: PASS: build/views agree
   floorplan check passed
   chain balance: 12 chains of 942 to 943 flops, spread 0.11%, 1 lockup latches: pass
   scan shift: pass
   bist_netlist: random start: pass, 2712 clk_isp cycles from the run bit update to done
   bist_netlist: ones start: pass, 2712 clk_isp cycles from the run bit update to done
   xprop: rtl: PASS
   xprop: final: PASS
   slvt_share: SLVT 3.17% of the standard cells, limit 35%: PASS
   hold_budget: 854 hold buffers, limit 1000: pass
   power_breakdown: total 63.015 mW, sign-off 63.044 mW, -0.05% (at most 1%): PASS
   clock_report: 15 of 15 mode and corner runs PASS

Against release 1.1
===================

==========================================  =================  =================
figure                                      1.1 (``mar-eco``)  1.2
==========================================  =================  =================
power at the all-band rows                  68.3 mW            63.0 mW
cells' share of it (all but the macros)     23.4 mW            18.2 mW
clock network                               4.6 mW             3.6 mW
standard-cell area                          8,734 um2          8,334 um2
hold buffers                                3,041              854
setup / hold (FF) at sign-off               +47.7 / +9.1 ps    +33.8 ps (func, mbist, tap) / +5.9 ps
flops behind clock gates                    about 6,530        10,262
cells after synthesis                       48,506             47,168
==========================================  =================  =================

Power by kind and by unit
=========================

From ``make power-breakdown`` on this build (total 63.015 mW against the sign-off
figure of 63.044 mW, -0.05%), in mW:

==================================  ============  ============
kind                                1.1 function  release 1.2
==================================  ============  ============
free-running enable flops           3.674         0.335
other free-running flops            2.268         0.816
gated flops                         6.309         7.441
clock network                       4.747         3.603
hold buffers                        0.119         0.013
other combinational                 6.498         5.938
macros                              44.869        44.869
==================================  ============  ============

============  ============  ============
unit          1.1 function  release 1.2
============  ============  ============
u_solver      10.765        10.632
u_moment      2.428         1.439
u_output      2.575         0.879
u_linebuf     0.611         0.291
u_band        0.048         0.016
u_regs        0.157         0.091
u_bist        0.171         0.081
wrappers      46.424        45.560
u_stats       0.660         0.659
u_tap         0.006         0.006
clock tree    4.625         3.349
other         0.012         0.012
============  ============  ============

The 1.1 column is the run record *Power by unit and by kind on the release 1.1
layout*. The output unit fell to a third, and the moment unit and the line buffer to
about half. The gated flops draw more than before, since 3,734 more of them are gated,
but each draws far less than when it ran free. The solver's two run gates stay open in
every cycle of these rows and were not part of the change.

Not run or not checked
======================

- The input-port lead of finding PR3 (design review) is not in this layout (run record *Hold
  buffers of release 1.2, class by class*).
- Power and the drop rest on the kit's typical-only SRAM views and the limits'
  addition for the 256x128 macros, as in release 1.1, and glitch power is left out.
- CI (``.ci/run``) passed 9 of 9 steps in about 9 minutes on a fresh clone of ef07a8a,
  which carries this record, with an empty environment and ``HOME``.
- The clean build used 8 layout threads. A layout built on 4 threads from the same
  sources came out the same on an earlier commit of this release; this commit's was
  not compared.
