===========
Release 1.6
===========

Release 1.6 is what ``make signoff`` builds from a clean checkout of commit 9703a46:
the base ``mar_top``, signed off at level ``mar`` (1.06 GHz) and level ``mar1200``
(1.2 GHz) on one layout, and the 2K derivative ``mar2k_top``, now closed at 1.2 GHz and
signed off at level ``mar2k`` (1.06 GHz) and level ``mar2k1200`` (1.2 GHz) on one layout.
The repository was cloned into an empty folder, ``build`` linked to an empty folder
outside it, and ``make signoff SIGNOFF_ARGS=--release`` run with the default of 8 layout
threads. The run synthesized both tops, built both layouts and their hand-off views, ran
the sign-off command with the release bars at the four levels, the project's own checks
on each layout and the power breakdown of each level. The make run took 8,650 s (144.2
minutes) of wall time and ended with exit status 0. All four levels ended SIGNOFF PASS,
and every own check passed on both layouts.

The base's synthesized netlist (md5 83215447...) and routed DEF (md5 9698a9a8...) are
byte for byte those of releases 1.4 and 1.5, so its figures are release 1.4's and
``record`` compared them with the base's rows of ``runs/signoff.csv``. The derivative's
netlist (md5 2a555803...) and ``final.def`` (md5 82142e29...) equal those of the working
build on which ``mar2k1200`` was first signed off whole and both derivative levels then
recorded their 20 figures each (``--record`` with the checks that give them). The
commits after 9703a46 change only documents, the run records and the README, which leave
the build unchanged. CI (``.ci/run``, 18 steps) on a fresh clone of 9703a46 with an empty
environment and ``HOME`` passed 18 of 18 in 746 s (12.4 min), with the derivative's steps
beside the base's and this release run on the same machine.

Before the release build
========================

The first whole sign-off of ``mar2k1200`` on the working build passed 25 checks and
failed four. ``lvs`` and ``drc`` read an old GDS, because the layout had been rebuilt
with ``make route`` and not ``make final``; both passed on the GDS of the new layout.
``crossings`` found one crossing without an entry, from the ``clk_cfg`` reset
synchronizer's second stage to ``scan_out[11]``: the new scan order ends the ``clk_cfg``
chain on that flop rather than on one of the register file's. The derivative's entry for
``scan_out`` now names the synchronizer, and ``crossings`` passed 16 of 16. ``record``
had no row for the new level.

.. code-block:: text

   fail unlisted/func: 1 crossings with no [[crossing]] entry: u_cfg_reset_sync.stage2_n (clk_cfg) to scan_out[11] (clk_isp).
   error run: runs/signoff.csv has no row for mar2k1200: run once with --record, and commit it

A first release build was stopped in its first minutes, when the project's hold check
failed on the base: with both corners in one session the flow read the base's
``stats_in`` registers 2.4 ps below sign-off at SS. The check now times each corner in a
session of its own (run record *Routed hold of the flow and of sign-off*), and the build
was started again from an empty folder.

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
drop, VDD / VSS           0.90% / 1.02%  1.02% / 1.16%  0.83% / 1.04%  0.94% / 1.18%
standard-cell area        8,499 um2      8,499 um2      9,912 um2      9,912 um2
cells after synthesis     47,160         47,160         54,686         54,686
clock-pin slew at TT      32.1 ps        32.1 ps        50.4 ps        50.4 ps
planted faults            39 of 39       none listed    20 of 20       none listed
mutants, all and control  29/30, 20/20   29/30, 20/20   28/30, 20/20   28/30, 20/20
gate simulation           1,279 s        1,217 s        1,836 s        1,699 s
record                    22 of 22       22 of 22       22 of 22       22 of 22
========================  =============  =============  =============  =============

The own checks on the derivative's layout, with the base's figures of release 1.4 in
parentheses where they differ: SLVT 11.84% of the cells (9.13%), 699 hold buffers (843),
chains of 1,121 to 1,122 flops (942 to 943), 0.09% apart, and the scan shift passing, BIST
on the final netlist in 2,712 cycles at 943 ps and 2,782 at 833 ps for both memory
starts, 48 spare groups at 1.01% of the cell area with every cell within 27.4 um of one
and four near the write decode (38, 0.93%, 26.8 um, five), the 13 revision reads as
expected, the clock report passing in every mode at every corner, the bump grid equal to
``signoff/mar2k.power.toml``, and the views of both blocks agreeing. The flow's routed
hold agreed with sign-off's in tap and shift at SS and FF:

.. code-block:: text

   hold_agreement: tap FF 17948 endpoints under 50 ps in both, min -1.24, max 1.50 ps; 0 of the 10 worst differ by more than 2.0 ps: PASS
   hold_agreement: tap SS 372 endpoints under 50 ps in both, min -0.13, max 0.15 ps; 0 of the 10 worst differ by more than 2.0 ps: PASS
   hold_agreement: shift FF 20997 endpoints under 50 ps in both, min -0.25, max 0.75 ps; 0 of the 10 worst differ by more than 2.0 ps: PASS

(the first line is the base's, the other two the derivative's). The power breakdowns
agreed with sign-off within 0.06% at all four levels (102.712 against 102.774 mW at
``mar2k``, 115.992 against 116.062 mW at ``mar2k1200``).

Mutants 7 and 24 of the derivative's draw survive. Mutant 7 is the base's mutant 7, the
solver's ``fits`` test stuck at 1, and mutant 24 inverts ``phase[1]`` in the enable of
lane 2's coefficient buffer, mutant 23 of release 1.5, which changes no output
(verification document, *Release 1.5*). The alpha slice's file moved the numbers of the
draw.

Disk
====

The fault check copies the project, its built files under 1 MB included, once a planted
fault. A sampler read the free space of the disk every 20 s during the run. It fell
from 117.7 GB at the start to 66.1 GB at its lowest, at 18:05 during the planted faults
of ``mar2k``, so the run used at most 51.5 GB, of which about 1.7 GB were a CI clone on
the same disk. The finished build folder holds 19 GB. A machine that runs ``make
signoff`` with both layouts and four levels therefore needs about 60 GB free, and this
one had 117 GB, so no level had to be run again.
