=====================================
Hold buffers and the macro clocks
=====================================

The routed layout of the run "whole sign-off" carried 5,299 hold buffers, 3,923 of
them from the repair after the clock tree, in 61,776 cells. We grouped them by the
endpoint of the worst FF hold path through each (``make hold-report``, which runs
``checks/hold_buffers.tcl`` on the saved stage). Over half sat on the macro inputs:

.. code-block:: text

   hold_buffers: class                    buffers  launch FF (ps)          capture FF (ps)
   hold_buffers: macro write data            2567  135.1 (129.2 to 143.0)  162.8 (159.7 to 167.4)
   hold_buffers: macro address and enables    207  135.8 (131.2 to 142.3)  162.4 (159.7 to 167.4)

Launch is the early arrival at the wrapper register's clock pin and capture the late one
at the macro's ``clk`` pin, as hold takes them. A write-data bit of ``u_coef0`` at FF,
which needed three hold buffers:

.. code-block:: text

   131.98 ^ u_coef0.wdata_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   175.28 ^ u_coef0.wdata_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   195.48 ^ hold5992/Y (BUFx4_ASAP7_75t_R)
   210.98 ^ hold5993/Y (BUFx4_ASAP7_75t_R)
   222.28 ^ hold10342/Y (BUFx2_ASAP7_75t_R)
   237.05 v u_coef0.u_macro/wd_in[5] (fakeram_256x128)
    ...
    82.92 ^ clkbuf_2_0__f_clk_isp/Y (BUFx12_ASAP7_75t_L)
   116.07 ^ clkbuf_leaf_4_clk_isp/Y (BUFx8_ASAP7_75t_L)
   137.06 ^ u_coef0_u_macro_clkbuf5/Y (BUFx4_ASAP7_75t_R)
   157.30 ^ clkbuf_0_u_coef0_u_macro_clkbuf_out5/Y (BUFx12_ASAP7_75t_L)
   159.64 ^ u_coef0.u_macro/clk (fakeram_256x128)
   207.91   data required time
    29.13   slack (MET)

The tree builder had balanced the macro pin against the registers. It counted the
floorplan's ``BUFx4``, put a ``BUFx12`` of its own after it, and fed the ``BUFx4`` cells
from three leaf buffers that clocked macros alone (``clkbuf_leaf_4``, ``_5`` and
``_20``). The pins landed 4 to 10 ps after the registers' mean at FF and 15 to 18 ps after
it at SS, and with the fakeram's 50 ps hold time every input bit needed two or three
buffers.

The clock tree stage now removes the ``BUFx4`` and the three leaves once the tree is
built, so each pin's ``BUFx12`` hangs on the level-3 net above, which also clocks
registers. The pins land 19 to 30 ps ahead of the registers' mean at FF and 39 to 47 ps
ahead at SS:

.. code-block:: text

   cts: macro clk pins at 211.7 to 220.4 ps in tap_ss, registers' mean 259.0 ps, 11 buffers removed
   cts: macro clk pins at 126.3 to 137.0 ps in tap_ff, registers' mean 155.9 ps, 11 buffers removed

The same bit now meets hold without a buffer:

.. code-block:: text

   133.28 ^ u_coef0.wdata_q[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   177.89 ^ u_coef0.wdata_q[5]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   198.67 v u_coef0.u_macro/wd_in[5] (fakeram_256x128)
    ...
    82.57 ^ clkbuf_2_0__f_clk_isp/Y (BUFx12_ASAP7_75t_L)
   126.13 ^ clkbuf_0_u_coef0_u_macro_clkbuf_out5/Y (BUFx12_ASAP7_75t_L)
   128.47 ^ u_coef0.u_macro/clk (fakeram_256x128)
   176.74   data required time
    21.93   slack (MET)

On the same tree we also tried removing only the ``BUFx4`` (pins 7 to 13 ps ahead at
FF), bypassing only the leaves (at most 4 ps ahead), and removing the ``BUFx4`` while
sizing the leaves up to ``BUFx16f`` (10 to 17 ps ahead). The last one was routed and left
4,421 hold buffers, 1,034 of them on the macros. The earlier attempt in "Clock tree:
which modes the repairs see" hung the macro pin itself on an upper net in place of the
``BUFx4``, which made the macros over 100 ps late. Here the pin keeps the tree's
``BUFx12``.

The routed layout then showed a second cause. The route stage read the constraints with
the database alone, so the port budgets counted from a register picked without wire
loads, 8 ps ahead of the mean at FF, and the input ports took 1,433 buffers (1,333 on
``stats_in_data``). The route stage and the slack report now read the constraints again
once the wires are estimated or extracted. On the old clock tree this changed nothing
(5,298 buffers), since the register picked there happened to lie at the mean.

=====================================  ====================  ====================
figure                                 before                macro clocks
=====================================  ====================  ====================
hold buffers after the clock tree      3,923                 1,634
hold buffers, routed                   5,299                 3,150
- macro write data                     2,567                 106
- macro address and enables            207                   2
- scan paths                           992                   1,090
- input ports                          870                   1,025
- clk_isp and clk_cfg in shift         41                    37
- register to register in clk_isp      622                   890
design area                            19,211 um2            19,016 um2
cells without fill                     61,776                59,645
power at TT                            51.14 mW              50.59 mW
- standard cells                       27.29 mW              26.74 mW
- clock network                        3.67 mW               3.63 mW
global routing usage                   17.43%                17.36%
signal wire                            351,697 um            350,382 um
vias                                   535,252               527,344
router violations, overflow            0, none               0, none
=====================================  ====================  ====================

Power is the layout tool's ``report_power`` on the final database and SPEF with the TT
libraries, the func constraints and a vectorless input activity of 0.2 (duty 0.5). The
macros give 23.85 mW in both. The cell count takes every instance but fill, taps and
macros included.

Slack in ps. The flow's figures are those of ``slack.tcl`` on the final SPEF, with the
constraints read after it for both layouts (the old report gave the "before" layout
+20.6 and +8.7 for hold at SS and FF). Sign-off is ``--only slack,electrical,clocks``,
which passed all three groups on both layouts.

=========  ====================  ==============  ==============  ==============
mode       setup SS              hold SS         hold TT         hold FF
=========  ====================  ==============  ==============  ==============
func       +33.6 / +30.5         +22.8 / +27.7                   +8.4 / +6.6
mbist      +33.6 / +30.5         +28.4 / +28.2                   +9.3 / +6.6
tap        +33.6 / +30.5         +22.8 / +27.7                   +8.4 / +6.6
shift      +4,526.5 / +4,531.3   +22.8 / +27.7                   +8.4 / +6.6
capture    +4,526.5 / +4,531.3   +22.8 / +27.7                   +8.4 / +6.6
sign-off   +42.1 / +39.1         +21.5 / +26.0   +13.3 / +15.0   +8.6 / +7.5
=========  ====================  ==============  ==============  ==============

Each cell reads before / macro clocks. Sign-off gives every mode the same worst figures
but mbist hold at SS (+27.6 / +28.2) and TT (+16.5 / +15.6), and shift and capture setup
(+4,536.3 / +4,544.1). Its clock skew figure rose from 27.7 to 34.8 ps and its port skew
from 9.8 to 13.0 ps, and the worst clock slew went from 34.7 to 34.8 ps.

In sign-off the worst hold path at FF is a scan path in both layouts, from
``u_coef0.wdata_q[50]`` to ``u_coef0.wdata_q[57]`` before and in the solver now:

.. code-block:: text

   u_solver.u_covariance.g_lane[0].g_used.g_bias.bias_stage[1][23]$_DFF_P_/QN -> u_solver.u_squares_hold.q[50]$_DFF_P_/SI
   0.0075   slack (MET)

The worst setup path is a solver multiplier, +39.1 ps against +42.1 ps before, where the
repairs stop once 15 ps are met. In tap at SS the worst setup slack into a macro fell
from +476.1 to +427.5 ps (``u_band_hist`` ``ce_in``), and that from a macro rose from
+606.3 to +670.0 ps (``u_guide2.rdata``).

At TT the macro clk pins see 20 to 22 ps of slew (19 to 21 ps before), and the inputs of
their ``BUFx12`` cells, at the far end of the level-3 nets, 56 to 61 ps, inside the 73 ps
that the tree has elsewhere. ``make check-clocks`` passed in every mode and corner. Its
``clk_isp`` skew now counts the early macros (74.2 ps at SS in func, against 36.2 ps).

The macro change leaves the level-3 nets with the wire of the removed leaves, and the
registers below them arrive up to 5.5 ps later at FF. The repair on the global routes
also left more endpoints under the 10 ps margin (557 against 221), and at that stage the
scan, port and register-to-register classes took 93, 117 and 254 more buffers than
before. We did not find out whether the later registers or the repair's own sizing
causes that. After the
clock tree the same classes hold 545, 880 and 157 buffers, against 540, 842 and 143
before.

Both layouts used 4 threads. The "before" layout is that of "whole sign-off", rebuilt
from placement (179 s for ``make final``). For the macro clock layout ``make final`` took
172 s, 61 s of it in the clock tree stage and 55 s in routing, and each sign-off run took
about 630 s, ``make check-clocks`` 922 s. Not checked: the whole sign-off (only the
three timing groups ran), the views, the project's other checks on the final layout, and
any other placement or seed.
