===========
Release 1.0
===========

Release 1.0 is the layout that ``make signoff`` builds from a clean checkout of
commit 2ac8c78. We cloned the repository into an empty folder, linked ``build`` to an
empty folder outside it, and ran ``make signoff SIGNOFF_ARGS=--record`` with the
default of 8 layout threads. The run synthesized, placed, routed and streamed the
block, wrote the hand-off views, ran the sign-off command at level ``mar`` and then
the project's own checks. It took 1,717 s of wall time (28.6 minutes) and at most
9.0 GB of memory, and ended SIGNOFF PASS with every own check passing.

The commit that carries this record changes only documents, this record and
``runs/signoff.csv``, which the run itself wrote. No build step reads them.

Sign-off
========

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 284 s
   PASS  electrical   31 of 31 items passed, 302 s
   PASS  slack        105 of 105 items passed, 314 s
   PASS  equiv        6 of 6 items passed, 315 s
   PASS  crossings    16 of 16 items passed, 332 s
   PASS  drc          3 of 3 items passed, 789 s
   PASS  clocks       55 of 55 items passed, 863 s
   PASS  gatesim      24 of 24 items passed, 874 s
   PASS  power        5 of 5 items passed, 945 s
   PASS  ir           2 of 2 items passed, 1051 s
   PASS  rtl          7 of 7 items passed, 1211 s
   PASS  faults       17 of 17 items passed, 106 s
   SIGNOFF PASS mar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The four checks that do not apply are ``frozen`` (no ECO), ``antenna`` (the kit has no
antenna rules), ``rebuilt`` (no committed view is compared) and ``levels`` (no
hardened block inside). ``record`` wrote its 20 figures to ``runs/signoff.csv``
rather than comparing them.

==========================================  ==================  ==============================
figure                                      limit               release 1.0
==========================================  ==================  ==============================
setup slack, worst mode, SS                 >= 0                +47.7 ps (func, mbist, tap)
setup slack, shift and capture, SS          >= 0                +4,576.2 ps
hold slack, every mode, SS / TT / FF        >= 0                +23.2 / +15.7 / +9.1 ps
clock skew, clock-pin slew at TT            sign-off's          36.4 ps, 35.2 ps
port skew                                   sign-off's          20.9 ps
cells after synthesis                       about 48,000        48,125 (48,073 without ties
                                                                and port buffers)
registers                                   none                11,364
die                                         <= 33,800 um2       224.532 x 150.390 um,
                                                                33,767 um2
cell area, utilization                      none                8,696 um2, 57.7%
throughput, cycles a pixel / S              <= 1.01             8.0234 / 8 = 1.0029
BIST, testbench                             < 20,000 cycles     2,715
power at the all-band rows, TT              none                68.29 mW
static drop, VDD / VSS                      <= 2.4%             0.96% / 1.02% (6.69 / 7.12 mV)
signal wire, vias                           none                347,819 um, 522,792
router violations, DRC                      0                   0, 0
coverage, lines / branches                  90%                 99.8% / 99.8%
mutants, all / control                      85% / 70%           96.7% (29 of 30) / 95.0%
                                                                (19 of 20)
planted faults                              all caught          17 of 17
==========================================  ==================  ==============================

The power of the all-band rows, from 39,034.8 to 93,268.6 ns of the workload run,
splits into 44.88 mW in the macros, 12.23 mW sequential, 6.59 mW combinational,
4.58 mW in the clock network and 1.09 mW leakage, or 38.11 mW internal, 8.09 mW
switching and the 21.0 mW that the specification adds to the seven 256x128 macros.
Activity was annotated on 100% of 229,234 pins. The worst drop on VDD is at the
clock buffer of ``u_guide1`` in the top row of its pin channel (59.99, 148.77 um),
and on VSS at a cell near the north-west corner, between ``u_band_hist`` and
``u_guide0`` (20.93, 133.38 um). Both lie where the floorplan estimate and the
earlier sign-off run found their worst spots. Power and drop rest on the
typical-only SRAM views and are estimates.

The pads are an assumption of the integration notes. To see what it is worth, we
ran the power and ir checks once more on this build with one feed point a bump, the
strap crossing nearest its centre (``checks/power_sources.py --single``, in a copy of
the configuration under ``build/`` that differs only in its sources). The drop rose
to 1.60% on VDD and 1.81% on VSS (11.2 and 12.7 mV), at the same two spots, and
stays within 2.4%.

Release bars
============

With nothing pending, ``signoff run signoff/mar.toml --release --out
build/signoff-release`` ran on the same build right after. It took 1,046 s and
ended as below, with the 22 figures of ``runs/signoff.csv`` compared this time.

.. code-block:: text

   PASS  faults       17 of 17 items passed, 95 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS mar: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Own checks
==========

=============================  ===================================================================
target                         result on the release layout
=============================  ===================================================================
``check-floorplan``            passed; 514 statistics flops and 1,545 cells of the statistics
                               stages in the corridor, 32,835 cells of ``u_moment`` and
                               ``u_solver`` west of it
``scan-check``                 12 chains of 939 to 940 flops (0.11%), one lockup latch; shift
                               simulation of every chain passed, 27,265 checks, capture on each
                               clock alone with no flop of the other clock changed
``check-bist``                 passed from a random and an all-ones memory start, 2,712 ``clk_isp``
                               cycles from the run bit's update to ``done``
``check-xprop``                passed on the RTL and on the final netlist
``check-slvt``                 8.36% SLVT, against 35%
``check-clocks``               passed in all five modes at SS, TT and FF
``check-power-sources``        committed feed points equal those of the layout's bump grid
``views``                      every view agrees; 12 chains in the chain view, 94 registers off
                               the chains (91 of the TAP, 3 held handshake registers)
=============================  ===================================================================

Layout
======

========================================  =====================================================
figure                                    value
========================================  =====================================================
flow setup slack, SS, worst mode          +39.2 ps (sign-off reads +47.7 ps)
flow hold slack, SS / FF                  +23.8 / +9.1 ps
placed setup slack                        +22.1 ps, TNS 0
final global route                        17.35% used, no overflow
cells without fill                        59,743 (4,738 taps and 8 macros included)
design area                               19,017 um2 (58% of the core)
hold buffers                              3,037
macro clk pins against the registers      213.4 to 232.4 ps against a mean of 253.5 ps at SS,
                                          121.7 to 133.4 against 145.8 at FF
========================================  =====================================================

Stage times on 8 threads: floorplan 2 s, placement 43 s, clock tree and repair 60 s,
routing 36 s. The first clean run, from commit 552be1a, ended SIGNOFF FAIL on
``crossings`` alone. Its fenced layout ended the ``clk_cfg`` part of a chain on
``u_regs.event_toggle_seen[1]``, and the crossing entry for the chain's end named only
the read-data flops. Commit 2ac8c78 widened that entry to any register file flop into
``scan_out``. Both clean runs gave a byte-identical ``final.def``, so the flow repeats
exactly from a clean checkout on 8 threads.

The hold buffers by endpoint class (``make hold-report``) show where the rest of them
sit:

==============================  =======  =================  =================
class                           buffers  launch FF (ps)     capture FF (ps)
==============================  =======  =================  =================
macro write data                822      124.2              128.0
macro address and enables       43       128.0              127.7
scan path                       1,170    126.4              149.1
input port                      610      127.5              149.2
clk_isp and clk_cfg in shift    17       135.3              155.9
register to register            375      124.8              149.2
==============================  =======  =================  =================

The macro clk pins now land ahead of the registers' mean arrival, as intended, but
not ahead of the wrapper registers that write into them. Those registers hang on the
same early tree nets as the macros, so on this layout their launch (124.2 ps) comes
4 ps before the macro capture, and 822 buffers remain on the write data, against 106
in the run that changed the macro clocks alone (run record *Hold buffers and the
macro clocks*). The scan, port and register classes carry the tree's own spread of
about 25 ps between early and late registers. We have not tried to move the
wrapper registers onto later nets.

CI
==

A fresh clone of the release commit, run with an empty environment and ``HOME``,
passed all nine steps of ``.ci/run`` in 5 min 15 s (placement, floorplan check and
equivalence of the synthesized and placed netlists, and the early sign-off among
them).

Not checked
===========

- The timing views rest on the typical-only SRAM Liberty, so macro paths, macro power
  and the drop are estimates.
- The layout was built once per clean run on one seed. Two clean runs matched
  byte for byte; runs with other thread counts were not compared on this commit.
