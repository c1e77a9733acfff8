=========================
Whole sign-off runs
=========================

The first whole run of the sign-off command took the layout with the bump-grid
mesh and the 15 ps setup margin (commit 39f0b4e's scripts). It ended SIGNOFF FAIL
with 24 checks passed:

.. code-block:: text

   FAIL  structure    fail latch: 1 latches not listed under [[allow]] what = "latch": scan_lockup_1
   FAIL  crossings    fail unlisted/func: ... crossings with no [[crossing]] entry
   ERROR power        power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   ERROR ir           power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero
   FAIL  constrained  fail port_hold: 1 ports are timed against a clock for setup, with hold cut: scan_out[1]
   ERROR record       runs/signoff.csv has no row for mar

The lockup latch of chain 1 went under ``[[allow]]``. The crossings got their
entries: the set handshake, the status toggles and the BIST run and done levels
are synchronizers gated by test mode, the committed set and the BIST results are
qualified data, test mode is static, and ``trst_n`` is the TAP's own
asynchronous reset. A second try showed that in capture the committed set is
not qualified, because test mode holds its request low, so capture lists it as
other. ``scan_out[1]`` ends on ``clk_cfg`` flops but is budgeted against
``clk_isp``, whose hold check the functional modes cut; the tester reads scan
outputs only while it shifts, so they are false paths in the other modes.

The power and ir checks refused the locked limits' added power of 0.0 mW for
``fakeram7_256x32``. The limits were at fault here, not the command. An entry
of zero adds nothing to the Liberty power, and the command accepts an added
macro power only above zero, so the entry should not have been there. For the
second run the checks stood as tool rows in ``signoff/pending``. The locked limits
have since been corrected and no longer name the 256x32, and both checks pass
when run alone on the same flow inputs (run record *Power and IR drop at
sign-off*).

The second whole run, with ``--record``, took the layout rebuilt from commit
0aa30d0 (the same flow, with the changed SDC) and ended SIGNOFF OPEN:

.. code-block:: text

   PASS  slack        105 of 105 items passed
   PASS  clocks       55 of 55 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   OPEN  power        0 of 1 items passed
   OPEN  ir           0 of 1 items passed
   SIGNOFF OPEN mar (not signed off): 26 passed; open: power, ir

===================  ===============  ===============
figure               first run        second run
===================  ===============  ===============
verdict              FAIL             OPEN
checks passed        24               26
setup slack, SS      +36.7 ps         +42.1 ps
hold slack           +9.1 ps          +8.6 ps
synthesized cells    48,125           48,125
cell area            8,885 um2        8,891 um2
wire length          351,850 um       351,697 um
wall time            about 28 min     31.6 min, 8 cores
===================  ===============  ===============

Rebuilding the same flow inputs twice gave flow slacks of +30.7 and +33.6 ps at
SS, so the layout tool does not repeat exactly even with the thread count
pinned at 8.
