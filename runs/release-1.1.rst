===========
Release 1.1
===========

Release 1.1 is the layout that ``make signoff`` builds from a clean checkout of
commit 9523cdf. We cloned the repository into an empty folder, linked ``build`` to an
empty folder outside it, and ran ``make signoff SIGNOFF_ARGS=--record`` with the
default of 8 layout threads. The run built the 1.0 database and its hand-off views,
applied the alpha coring ECO to it and wrote the views of 1.1, signed off level
``mar`` and ran the project's own checks on the 1.0 layout, then signed off level
``mar-eco`` and ran the own checks on the ECO's layout. It took 3,528 s of wall time
(58.8 minutes) and ended SIGNOFF PASS at both levels with every own check passing.

The 1.0 database of this run is byte-identical to that of the release 1.0 run
(``final.def``), and its ECO database to that of the working build that the run
record *Release 1.1: the alpha coring ECO* describes. The commit that carries this
record and the one before it change only documents, ``.ci/run``, the own check of
the removed gates with its planted fault (``checks/eco_removed.py``,
``tests/faults/damage.py``, its Makefile target and ``signoff/mar_eco.toml``), this
record and ``runs/signoff.csv``, which the run itself wrote. None of them changes
what the build produces.

Sign-off
========

.. code-block:: text

   PASS  faults       22 of 22 items passed, 120 s
   SIGNOFF PASS mar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  frozen       6 of 6 items passed, 192 s
   PASS  slack        105 of 105 items passed, 308 s
   PASS  clocks       55 of 55 items passed, 796 s
   PASS  equiv        6 of 6 items passed, 801 s
   PASS  drc          3 of 3 items passed, 917 s
   PASS  power        5 of 5 items passed, 1028 s
   PASS  gatesim      24 of 24 items passed, 1138 s
   PASS  ir           2 of 2 items passed, 1150 s
   PASS  rtl          7 of 7 items passed, 1346 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       5 of 5 items passed, 75 s
   SIGNOFF PASS mar-eco: 30 passed; not applicable: antenna, rebuilt, levels, record

At level ``mar`` every figure equals that of release 1.0 (run record *Release 1.0*),
and the faults check now plants 22 faults, the five of the 1.0 review findings that
had none included. At level ``mar-eco`` ``frozen`` applies, and ``record`` wrote its
20 figures to ``runs/signoff.csv`` at both levels rather than comparing them.

==========================================  ==================  ==============================
figure                                      limit               release 1.1 (``mar-eco``)
==========================================  ==================  ==============================
setup slack, worst mode, SS                 >= 0                +47.7 ps (func, mbist, tap)
setup slack, shift and capture, SS          >= 0                +4,575.9 ps
hold slack, every mode, SS / TT / FF        >= 0                +23.2 / +15.7 / +9.1 ps
clock skew, clock-pin slew at TT            sign-off's          36.3 ps, 35.2 ps
port skew                                   sign-off's          20.8 ps
cells of the resynthesized RTL              about 48,000        48,506 (48,567 with ties and
                                                                port buffers)
registers                                   none                11,400
cell area, utilization                      none                8,734 um2, 57.8%
1.0 cells moved, resized                    0                   0, 0
cells added, removed                        at most 550         432, 110 (all excepted)
nets rerouted                               recorded            873
power at the all-band rows, TT              none                68.34 mW
static drop, VDD / VSS                      <= 2.4%             0.96% / 1.02% (6.69 / 7.13 mV)
signal wire, vias                           none                354,590 um, 527,721
router violations, DRC                      0                   0, 0
coverage, lines / branches                  90%                 99.8% / 99.8%
mutants, all / control                      85% / 70%           96.7% (29 of 30) / 95.0%
                                                                (19 of 20)
planted faults                              all caught          5 of 5
==========================================  ==================  ==============================

The power of the all-band rows splits into 44.88 mW in the macros, 12.26 mW
sequential, 6.61 mW combinational, 4.59 mW in the clock network and 1.09 mW leakage,
0.05 mW above release 1.0, with activity annotated on 100% of 230,354 pins. The worst
drops lie at the same two spots as in 1.0. Power and drop rest on the typical-only
SRAM views and are estimates. The single-feed variant of the drop was not run again
on this layout; its 1.0 figures stand in the integration notes.

Own checks
==========

.. code-block:: text

   eco removed: 110 gates removed, 110 excepted, 0 not excepted, 0 excepted but kept
   chain balance: 12 chains of 942 to 943 flops, spread 0.11%, 1 lockup latches: pass
   scan shift: pass
   bist_netlist: random start: pass, 2712 clk_isp cycles from the run bit update to done
   bist_netlist: ones start: pass, 2712 clk_isp cycles from the run bit update to done
   xprop: rtl: PASS
   xprop: final: PASS
   slvt_share: SLVT 8.48% of the standard cells, limit 35%: PASS
   clock_report: mode func, corner SS: PASS

These are the ECO's (``make eco-checks``). The clock report passed in every mode at
SS, TT and FF, and the checks of the 1.0 layout (``OWN_CHECKS``) passed with the
figures of release 1.0. The own checks ran after each level's sign-off, on the same
build.

Release bars
============

``signoff run signoff/mar.toml --release`` and ``signoff run signoff/mar_eco.toml
--release`` on the same build compare the recorded figures and allow nothing open.
Both passed:

.. code-block:: text

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   PASS  faults       6 of 6 items passed, 127 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar-eco: 31 passed; not applicable: antenna, rebuilt, levels

The release runs took the configuration of commit a70903b, which adds the planted
fault ``eco_removed_gate`` of the project's check of the removed gates (now
``checks/eco_removed.py``; the clean run ran the same comparison from the Makefile),
so ``faults`` planted six faults at level ``mar-eco`` there. ``make check-eco-removed``
passed on the same build with the script.

Continuous integration
======================

``.ci/run`` on a fresh clone of commit 9523cdf, with an empty environment and HOME,
passed 10 of 10 steps, the function checks of level ``mar-eco`` among them. The
release commit adds a step that checks the patched model and cases.
On the release commit fc6501a, a fresh clone with an empty environment and HOME
passed all 11 steps of ``.ci/run`` in 9 minutes:

.. code-block:: text

   PASS model-cases (1 s)
   PASS model-tests (0 s)
   PASS eco-model (2 s)
   PASS signoff-function (138 s)
   PASS signoff-eco-function (136 s)
   PASS place (51 s)
   PASS floorplan-check (5 s)
   PASS flow-checks (5 s)
   PASS equivalence-synth (15 s)
   PASS equivalence-placed (15 s)
   PASS signoff-early (170 s)
   11 passed, 0 failed
