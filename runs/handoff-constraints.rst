======================================================
Hand-off constraints counted from sign-off's registers
======================================================

The port budgets of every clock count from the register whose clock arrives nearest the
mean arrival of that clock's registers, and the constraints find that register when they
are read. Sign-off reads them on its extracted parasitics in one session for each mode
and corner. The hand-off files of release 1.6 (``mar1060_<mode>.sdc`` and
``mar1200_<mode>.sdc``) were written from the final database with the SS and FF scenes
loaded together and no parasitics at all, so they named a register that sign-off never
took, one file for all corners.

We measured the ``clk_isp`` arrivals on the base's release 1.6 layout with OpenROAD, the
final SPEF read and one corner a session (func, 1.2 GHz). The offsets are from the mean
of the ``clk_isp`` registers, 296.27 ps at SS and 169.64 ps at FF:

==============================================  =====================================  ==========  ==========
register                                        taken by                               SS (ps)     FF (ps)
==============================================  =====================================  ==========  ==========
``u_solver.u_product_bank.q[276]``              sign-off at SS                         0.00        -1.90
``u_solver.u_coefficient.lane_sum[124]``        sign-off at FF                         -2.50       0.00
``u_guide2.rdata[100]``                         hand-off files of release 1.6          +6.19       +7.44
``u_coef0.rdata[34]``                           flow's final slack (both corners)      -0.10       -0.12
``u_solver.u_product_bank.q[114]``              laypnr, one corner, at SS              +0.01
``u_linebuf.pending_q[16]``                     laypnr, one corner, at FF                          -0.02
==============================================  =====================================  ==========  ==========

A chip that timed the block with the 1.6 files therefore counted every ``clk_isp`` input
budget from a clock 7.4 ps later than sign-off at FF, which adds 7.4 ps to the hold of
each input path against a block hold slack of +6.1 ps. Its ``clk_cfg`` and ``tck``
budgets named other registers as well. The ``views`` check compared the clocks, the
period and the port names of these files, and passed.

Fix
===

``flow/mode_sdc.tcl`` now writes one file for each grade, mode and corner
(``mar<grade>_<mode>_<corner>.sdc``, SS, TT and FF), each in a session of its own with
that corner's libraries, the routed DEF and the final SPEF loaded before the
constraints are read. Two more differences from sign-off came to light on the way:

- laypnr measures the arrivals in a way of its own and took registers within 0.03 ps
  of sign-off's but not the same ones (table above), so the sessions run in OpenROAD,
  which took sign-off's (tools README, *Mode constraints*).
- In shift at SS the session took ``u_output.valid[4]`` where sign-off took
  ``q[276]``. The kit's clock gates make the enabled falling ``GCLK`` arc conditional
  on ``(ENA) + (!ENA * SE)``, and the timer passes no rising edge through a gate whose
  ``SE`` is held at 1, so the gated registers left the mean: with the kit's libraries
  OpenROAD gave a clock to 828 of the 11,090 ``clk_isp`` registers in shift at SS, and
  to all of them in func. Sign-off times them. The
  sessions read copies of the sequential libraries with that condition removed
  (``flow/icg_liberty.py``), and then took ``q[276]`` too.

``checks/views.py --signoff GRADE=FOLDER`` now reads sign-off's constraints as read
(``timing/<mode>/<corner>/effective.sdc``) and fails unless each file's budgets of each
clock count from the same register. ``make check-views`` runs it after sign-off at both
grades, as an own check of ``make signoff``. On the working build, before the release
run, the comparison at 1.2 GHz with a sign-off timing run of the same layout gave::

    release 1.6 files, used at each corner:
    views: FAIL: mar1200_capture_FF.sdc: clk_isp budgets count from u_guide2.rdata[100]$_DFF_P_/CLK, sign-off's from u_solver.u_coefficient.lane_sum[124]$_DFF_P_/CLK
    views: FAIL: 45 mismatches in [a copy of build/views with the 1.6 files]
    new files, shift at SS from the kit's sequential libraries:
    views: FAIL: mar1200_shift_SS.sdc: clk_isp budgets count from u_output.valid[4]$_DFFE_PP_/CLK, sign-off's from u_solver.u_product_bank.q[276]$_DFF_P_/CLK
    views: FAIL: 1 mismatches in [a copy of build/views with that file]
    new files:
    views: reference registers of 15 files compared with sign-off's (1200 build/signoff-probe/mar1200)
    views: PASS: build/views agree

Every register is the same in all five modes and both grades of a corner, and differs
from corner to corner (integration notes, *Budgets*).

Left as they are
================

- The flow's own timing, its repairs included, reads the kit's libraries and so leaves
  the gated registers without a clock in shift. Sign-off times them.
- ``flow/slack.tcl`` reads the final SPEF but loads SS and FF together, so its port
  budgets count from ``u_coef0.rdata[34]``, 0.10 ps and 0.12 ps from sign-off's
  register. It only reports, and its figures are not the ones of record.
- The repairs after the tree and after global routing read the budgets on estimated
  parasitics with both corners loaded. The layouts are built that way, and changing it
  would change both routed DEFs (README, open items).

Power grid and crossing reason
==============================

``flow/settings.tcl`` held a power grid (M7 at 10.8 um, a 1.6 um mesh at 25 um) that
nothing read, the superseded grid of the floorplan document's comparison, while
``flow/pdn.tcl`` built M7 at 7.2 um and a 2.0 um mesh at 6.25 um from literals. Every
figure of the grid now stands once in the settings, with the built values, and
``flow/pdn.tcl`` and ``checks/power_sources.py`` read them. Both blocks placed again to
the same DEF, byte for byte.

The reason of the BIST results crossing at all four levels now states that it holds only
while ``isp_rst_n`` stays high from the start of a run to the last read of BIST_STATUS.

Not checked
===========

The arrival offsets above were measured on the base only. The derivative's files were
compared with sign-off by the check alone. While the working build was brought up, the
base's placement ran again alone and rewrote ``scan_chains.txt`` with the stitch order,
while the tree stage, whose reorder writes the final order, did not run again because
its inputs were unchanged. The ``views`` check failed on the stale report (12 chains);
running the tree stage again restored it. A clean build is not affected, but the stamps
do not cover this.
