=======================================
Routed hold of the flow and of sign-off
=======================================

At release 1.5 the derivative's worst hold at sign-off was +2.2 ps at FF in shift, on the
path from ``u_regs.event_toggle[2]`` into the first stage of its ``clk_cfg``
synchronizer, while the flow's hold repair had seen that endpoint near its 12 to 14 ps
target. Padding the repair by 2 ps more moved sign-off by 0.3 ps. The flow times hold
only in its repair scenes (tap and shift at SS and FF), so we compared the two timers
there, endpoint by endpoint, on one routed database: the 1.6 final form of the
derivative (run record *The 2K derivative at 833 ps*).

Method
======

``flow/hold_ends.tcl`` loads the routed database in the flow's own session (the hooks,
the mode's SDC read again after the parasitics, at first both corners and now one a
session, below) and writes the hold slack of every endpoint under 50 ps. ``flow/hold_agreement.py`` pairs these with the
hold rows of sign-off's timing table for the same mode and corner, and fails when any of
sign-off's ten worst endpoints differs by more than 2 ps. ``make check-hold-agreement``
runs both for tap and shift at SS and FF against the sign-off folder of the layout's
grade, as one of the own checks of ``make signoff``.

Cause
=====

With the router's own extraction the flow read up to 5.5 ps more hold than sign-off at
FF, and up to 5.4 ps less at SS on the synchronizer's first stages:

.. code-block:: text

   hold_agreement: tap FF, router's extraction 10834 endpoints under 50 ps in both, min -2.89, max 5.55 ps; 4 of the 10 worst differ by more than 2.0 ps: FAIL
   hold_agreement: shift SS, router's extraction 4 endpoints under 50 ps in both, min -5.36, max -2.66 ps; 10 of the 10 worst differ by more than 2.0 ps: FAIL

The same session with sign-off's SPEF in place of the flow's agreed within 0.7 ps on all
11,449 endpoints under 30 ps at FF in tap, and reading one corner instead of two changed
nothing. The gap was therefore the parasitics alone. The router's extraction gives the
vias no resistance, since the LEF has none and its engine does not read the cut layers'
values from the database. Sign-off extracts with OpenROAD and the platform's via
resistances. On the shift path into the synchronizer, the ``clk_cfg`` branch runs through
a chain of 14 buffers that keeps it in step with ``clk_isp``, each with its own vias, so
the capture clock came out early in the flow's view at FF.

Fix
===

The final SPEF is now extracted by OpenROAD from the routed DEF with the platform's via
resistances (``flow/extract.tcl``), and the flow's final slack, the views and the clock
report read it. The routed DEF is unchanged by this, the base's too.

==========================================  ==================================  ==========================
scene                                       router's extraction (flow - s/o)    final SPEF (flow - s/o)
==========================================  ==================================  ==========================
tap, FF, endpoints under 50 ps              -2.89 to +5.55 ps                   -0.25 to +0.75 ps
shift, FF                                   -4.15 to +5.55 ps                   -0.25 to +0.75 ps
tap, SS                                     none under 50 ps in the flow        -0.13 to +0.15 ps
shift, SS (synchronizer first stages)       -5.36 to -2.66 ps                   -0.12 ps (all: -0.13 to +0.15)
==========================================  ==================================  ==========================

Worst endpoints at FF in shift, flow and sign-off on the final SPEF:

=======================================  ==========  ==========  ================
endpoint                                 sign-off    flow        flow - sign-off
=======================================  ==========  ==========  ================
u_guide2.wdata_q[101]/D                  +7.00 ps    +6.94 ps    -0.05 ps
u_moment.sum_bb[5]/SI                    +7.20 ps    +7.84 ps    +0.64 ps
u_guide1.wdata_q[9]/D                    +7.33 ps    +7.26 ps    -0.07 ps
u_guide1.wdata_q[12]/D                   +7.50 ps    +7.42 ps    -0.08 ps
u_guide0.wdata_q[125]/SI                 +8.16 ps    +8.15 ps    -0.01 ps
u_guide1.wdata_q[26]/SI                  +8.30 ps    +8.35 ps    +0.05 ps
=======================================  ==========  ==========  ================

What remains is the difference between the repair's view and the routed layout. The
repair runs on global routes and pads to 12 ps. On this layout global routing read
+11.8 ps of hold at FF after the repair, and the routed layout +6.9 ps, so about 5 ps
go to detailed routing and extraction on the worst endpoints (the macros' input
registers and scan inputs). We kept the 12 ps margin and did not pad further. The
synchronizer path of release 1.5 now reads +12.1 ps at FF in both timers
(``u_regs.u_event_sync.stage1[1]``, flow +12.07 ps, sign-off +12.10 ps).
Func, mbist, capture and TT are left to sign-off, which times every mode at every
corner.

One corner a session
====================

Run on the base's layout (against ``--only slack`` at ``mar1200``), the same check
failed at SS: the base's ``stats_in`` registers read 2.2 to 2.5 ps less hold in the flow
than at sign-off.

.. code-block:: text

   hold_agreement: tap SS 544 endpoints under 50 ps in both, min -2.51, max 0.21 ps; 5 of the 10 worst differ by more than 2.0 ps: FAIL

With SS alone loaded the same endpoints agreed within 0.3 ps. With both corners in one
session, the budgets of the input ports, which count from the register nearest the
mean clock arrival, mix the corners. The check therefore times each corner in a session
of its own, as sign-off does, and then passes on both layouts (base -1.24 to +1.50 ps,
derivative -0.25 to +0.75 ps). The flow's repair still loads both corners, so its view of
the input ports' hold stays about 2 ps on the safe side. The derivative's ``stats_in``
inputs have delay cells and lie above 50 ps at SS, which is why the first comparison
did not show it.
