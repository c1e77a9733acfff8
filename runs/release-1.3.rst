===========
Release 1.3
===========

Release 1.3 is what ``make signoff`` builds from a clean checkout of commit 5308833:
the base with its spare cells and revision fields at level ``mar``, and the metal-only
bypass ECO on it at level ``mar-meco``. The repository was cloned into an empty folder,
``build`` linked to an empty folder outside it, and ``make signoff
SIGNOFF_ARGS=--record`` run with the default of 8 layout threads. The run synthesized
the base RTL and the patched RTL, built the base layout, mapped and routed the ECO
(``eco/spare_map.tsv`` came out equal to the committed one), made both sets of hand-off
views, signed off both levels and ran the project's own checks on both layouts. It
took 3,331 s (55.5 minutes) of wall time and ended SIGNOFF PASS at both levels, with
every own check passing. The commits after 5308833 change only documents, CI, the
tools' README and ``runs/signoff.csv``, which the run itself wrote.

``signoff run signoff/mar.toml --release`` on the same build then passed with 30 checks
(1,361 s), and ``signoff run signoff/mar_meco.toml --release`` with 31 (1,283 s), each
``record`` comparing the 22 recorded figures of its level. CI (``.ci/run``) on a fresh
clone of adb63a7 with an empty environment and ``HOME`` passed 11 of 11 steps in 498 s.
Its first run, on ee0a9a1, failed one step: the CI flow check counted the 76 spare
flops' clock pins, which sit on a tie-low cell, as unconstrained endpoints (sign-off's
own constrained check had passed on the layout). The check now requires the unclocked
count to equal the number of spare flops, and the second run passed.

Before the release build, single sign-off checks at level ``mar-meco`` on the working
build found four faults, each mended before the clean run (run record *Metal-only ECO
of release 1.3*, *Earlier tries*): slew at the band clearing, the received bit loading
in shift, port skew on the frame copy's leaf, and the names of the frozen exceptions
and crossing entries after the map changed, which ``check-eco-frozen`` now compares.

Sign-off of the base (``mar``)
==============================

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 144 s
   PASS  crossings    16 of 16 items passed, 176 s
   PASS  lvs          7 of 7 items passed, 217 s
   PASS  slack        105 of 105 items passed, 240 s
   PASS  coverage     3 of 3 items passed, 456 s
   PASS  drc          3 of 3 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 725 s
   PASS  power        5 of 5 items passed, 746 s
   PASS  gatesim      24 of 24 items passed, 818 s
   PASS  ir           2 of 2 items passed, 832 s
   PASS  clocks       55 of 55 items passed, 908 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  faults       33 of 33 items passed, 229 s
   SIGNOFF PASS mar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Sign-off of the ECO (``mar-meco``)
==================================

.. code-block:: text

   PASS  frozen       18 of 18 items passed, 126 s
   PASS  equiv        6 of 6 items passed, 217 s
   PASS  coverage     3 of 3 items passed, 222 s
   PASS  crossings    19 of 19 items passed, 239 s
   PASS  slack        105 of 105 items passed, 240 s
   PASS  lvs          7 of 7 items passed, 277 s
   PASS  drc          3 of 3 items passed, 736 s
   PASS  clocks       55 of 55 items passed, 737 s
   PASS  power        5 of 5 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 763 s
   PASS  ir           2 of 2 items passed, 830 s
   PASS  gatesim      24 of 24 items passed, 1054 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  faults       6 of 6 items passed, 68 s
   SIGNOFF PASS mar-meco: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's items: ports, pins, pin order, outline, base layers, clock tree and
each of M5, M6, M7, M8, M9, V4, V5, V6, V7, V8 and V9 with 0 changes, and no excepted
name that matches no change ("clock_tree: frozen.except allows 5 changes"). Its
figures: cells added 0, removed 0, resized 0, moved 0, nets rerouted 58.

Figures
=======

==========================================  ==================  ======================  ======================
figure                                      limit               base (``mar``)          ECO (``mar-meco``)
==========================================  ==================  ======================  ======================
setup slack, worst mode, SS                 >= +20 ps           +41.9 ps                +41.9 ps
setup slack, shift and capture, SS          >= 0                +4,536.6 ps             +4,536.6 ps
hold slack, every mode, SS / TT / FF        >= 0                +24.1 / +12.1 / +3.6    +23.7 / +11.8 / +3.6
clock skew, clock-pin slew at TT            sign-off's          83.4 ps, 53.3 ps        83.4 ps, 53.4 ps
cells after synthesis                       about 48,000        46,302 (11,400 regs)    46,197 (patched RTL)
placed cells, utilization                   none                51,633, 56.7%           51,633, 56.7%
standard-cell area                          <= 8,550 um2        8,359 um2               8,359 um2
power at the all-band rows, TT              <= 64.8 mW          63.21 mW                63.21 mW
of which macros, clock network, leakage     none                44.88, 3.77, 1.08 mW    44.88, 3.77, 1.08 mW
static drop, VDD / VSS                      <= 2.4%             1.11% / 1.04%           1.12% / 1.04%
wire length, vias                           none                359,173 um, 496,723     359,709 um, 497,121
coverage, lines / branches                  >= 90%              99.8% / 99.8%           99.8% / 99.8%
mutants, all / control                      >= 85% / 70%        29 of 30 / 20 of 20     29 of 30 / 20 of 20
BIST cycles (bench)                         < 20,000            2,715                   2,715
throughput ratio                            <= 1.01             1.0029                  1.0029
planted faults                              all caught          33 of 33                6 of 6
==========================================  ==================  ======================  ======================

Own checks
==========

On the base: floorplan check passed; chain balance 942 to 943 flops (0.11%); scan shift
simulation 396 checks and 0 failures, capture on each clock with no flop of the other
changed; BIST on the final netlist passed from a random and an all-ones start; X
propagation passed on the RTL and the final netlist; SLVT 5.89%; clock report passed in
all 15 modes and corners with the 76 spare flops' clock pins on no tree, as expected;
power sources equal the bump grid; hold buffers 673 (input ports 367, scan 146,
``clk_isp`` registers 138, shift between the clocks 22) against 1,000; ``check-spares``
38 groups, 684 cells, 79.2 um2 (0.95%), worst coverage 26.8 um, 5 groups within 30 um
of the write decode, 12 revision pairs; ``check-revision`` 13 of 13 reads; power
breakdown 63.179 mW against sign-off's 63.209 mW (-0.05%); views agree.

On the ECO: the map equals the committed one; the frozen exceptions and the crossing
entries name the map's flops; chain balance and scan shift as on the base; BIST,
X propagation on the patched RTL and the ECO's netlist, SLVT 5.89%; clock report passed
in all 15 modes and corners with 71 spare flops on no tree; ``eco-check-revision`` 13 of
13 reads, ``ID`` 0x4D410308 and IDCODE 0x24D41001 as built; views agree.
