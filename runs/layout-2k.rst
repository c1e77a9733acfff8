=============================
First layouts of the 2K block
=============================

The derivative ``mar2k_top`` was laid out with the base's flow and its own settings
(``make BLOCK=mar2k``, layout in ``build/flow2k``). Its first synthesis at the 1.06 GHz
grade gave 51,853 cells, 13,530 of them registers, and 7,981.8 um2 of cells by their LEF
outlines besides the 20,253.2 um2 of the eight macros. At 53% and the base's core height
of 148.230 um that is a core 359.424 um wide (a site rounded), so the die is 361.584 x
150.390 um. The plan had counted on about 9,600 um2 of cells and 380 um, but that figure
is the routed area, which includes scan, clock tree and repair. The outline is frozen in
the settings with the first synthesis' cell area, and the floorplan check holds it to the
die height and to 53% at that area.

Pins keep the base's sides and order. The west pins stay where they were, the east pins
move to the new edge, and the statistics pins move with the corridor by 137.088 um, a
multiple of the M5 and M7 pitches. The corridor keeps the base's 20.5 um from the east
edge, so a 15 um strip of logic lies between it and the macro row (307.03 um long with
its 12 um pin channels).

First form
==========

The first form was the base's floorplan rules on the wider die. Placement met timing with
room to spare, and no endpoint was below zero before repair:

.. code-block:: text

   path classes: placement before timing repair, 0 endpoints below 0 ps in 0 classes
   u_output -> m_axis_tdata[5] m_axis_tdata        3  13.7  4
   u_solver.u_coefficient -> u_solver.u_coefficient partial  3  26.1  20
   place: worst setup slack 13.7 ps, TNS 0.0 ps

The units lie along the strip in data-flow order. By the mean x of their registers the
moment unit stands at 41 um, the line buffer at 69, the band unit at 81, the solver at
167, the output unit at 183 and the statistics stages at 330 um.

Global routing needed ten extra rounds, against five in the base, and ended with 40
edges over their adjusted capacity, all with free tracks. On the placed picture the
congested edges gather at the mouths of the guide1/guide2 and coef2/coef3 channels,
where the 256 ``rdata`` registers of each macro feed the 8:1 and 4:1 word selects in the
strip below:

.. code-block:: text

   [INFO GRT-9038] Overflow of the first routes: 28514 tracks on 14523 gcell edges, 3049 edges short of tracks.
   [INFO GRT-9010] 40 gcell edges exceed the adjusted capacity by 42 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (96.9, 70.7) (99.2, 73.0) um: 108% of what detailed routing can fill

The router finished without violations, and sign-off's slack and electrical groups
passed (setup +43.1 ps, hold +6.3 ps). The spare check found only three groups within
30 um of the register file's write decode at (9.1, 60.1), where four are needed.

Changes
=======

We judged the ideas for the channel mouths by a global route of the placed layout
alone. A lower placement density (0.60) left 26 edges but cost 16 ps of placed slack,
and 14 um channels (taken from the strip east of the row) left 71. Soft placement
blockages over each channel's mouth, from 8 um below the macros to 16 um up the channel,
left 9 edges with the same slack, and the route stage then ended at 19 to 23 edges and
102 to 104%. Two more spare sites below the band history bring four groups within
reach of the write decode.

The new placement moved the hold buffers from 963 to 1,722. Global routing took the
guide1 and guide2 clock pins back under the 14 ps lag of their input registers, which
cost 397 buffers on their write data, so the derivative keeps a lag of 20 ps. That left
about 1,400, most of them on the ``stats_in`` inputs and inside the solver. The
corridor's registers are clocked about 25 ps after the reference register of the
``stats_in`` budgets at FF, so every bit took one or two buffers. The ``stats_in`` port
buffers are now ``HB4xp67`` delay cells under ``dont_touch`` (without it the repairs sized
them back to ``BUFx2``), and hold repair pads to 12 ps in place of 14. Two other tries did
not pay and were dropped. Letting hold repair use the delay cells gave 1,275 buffers and a
worse hold, and a repair at the clock tree step without margin gave 1,372.

At a 10 ps hold margin sign-off read +0.5 ps of hold and one pin over the slew limit,
``load_slew8537/A`` at 0.383 ns on the net of ``u_band_hist.read_done``, which gained
slew between global and detailed routing. The repair on the global routes of the
derivative therefore keeps 20% of each slew limit in hand.

The early sign-off run then failed its sdc check, because the constraints gave the 10%
derate of a typical-only view to the base's macros alone, and the derivative's macros
were timed at 5%. With the derate on all four masters the netlist stayed the same, but
the placed slack fell to +11.8 ps and sign-off found one pin at 0.324 ns. It is driven by
``u_output.m_tdata[1]``, whose slew buffer the regrouping after repair had moved into the
east strip, 160 um from the output unit, so the register drove 166 um of wire. The
derivative's route stage now repairs once more after the regrouping, which found nine
such nets.

Results
=======

Slack is the flow's own on the extracted routes, and sign-off's (``--only
slack,electrical``) follows in parentheses. Area is that of the standard cells without
taps and fill, and the drop is the project's own estimate on the placed layout. The first
form was timed with the 5% macro derate.

==============================  ===================  ===================
figure                          first form           final form
==============================  ===================  ===================
placed worst setup              +13.7 ps             +11.8 ps
global route, edges over        40 (108%)            19 (102%)
router violations               0                    0
routed wire                     533,392 um           523,379 um
worst setup, SS                 +40.6 (+43.1) ps     +26.9 (+31.2) ps
worst hold, FF                  +7.2 (+6.3) ps       +9.3 (+2.2) ps
electrical                      pass                 pass
hold buffers                    963                  508
standard-cell area              9,736.1 um2          9,690.3 um2
SLVT share                      11.6%                9.2%
spare groups near the decode    3                    4
clock-pin slew at TT            pass                 pass
drop, own estimate              0.96%                0.96%
chains                          0.09%                0.09%
==============================  ===================  ===================

Hold at sign-off is thin, +2.2 ps at FF against the flow's +9.3 ps. Its worst path runs
from ``u_regs.event_toggle[2]`` into the first stage of its ``clk_cfg`` synchronizer, timed
with both clocks in phase. Padding to 14 ps instead of 12 gave only +2.5 ps there, for 647
hold buffers and 5 ps less setup, so the derivative keeps 12 ps.

The spare check still fails, because it expects the base's 53 register-file flops and the
derivative's 12-bit width register gives 54. The views check expects both grades, and
passed on the derivative's views with the 1.06 GHz grade alone. The power and drop checks
of sign-off and its clock check were not run on this layout.
