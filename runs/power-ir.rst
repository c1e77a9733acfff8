=============================
Power and IR drop at sign-off
=============================

The sign-off power and ir checks had not run on the block before. The locked limits
then gave ``fakeram7_256x32`` an added power of 0.0 mW, and the command accepts an added
macro power only above zero, so it stopped both checks with this error:

.. code-block:: text

   ERROR power        power.macro_mw: fakeram7_256x32 must be a macro of the layout, with a power above zero

The limits were at fault, not the command. They have since been corrected and name only
``fakeram_256x128`` (3.0 mW on top of its Liberty power). The 256x32 stands at its
Liberty figure, which is already above its 2 mW estimate. The two tool rows are gone
from ``signoff/pending``.

Window
======

The specification's drop limit holds at the power of a frame that is all band. The
workload run (``+test=workload``, one 1024 x 12 frame in which every pixel is in the
band and none on its edge) prints that window as two figures. ``band_from_ns`` is the
time of the first output beat of row 2 and ``band_to_ns`` that of row 9. Output runs
three rows behind the input, so over these seven rows the input streams without a gap,
the solver takes a pixel every 8 cycles, and every stage works on band pixels. The
``[power]`` table of the sign-off configuration names the run and both figures. The RTL
run prints the same times in Verilator and in the simulator:

.. code-block:: text

   FIGURE band_from_ns 39034.759
   FIGURE band_to_ns 93268.575

That is 54,233.8 ns, or 57,512 ``clk_isp`` cycles, of the 116,955 ns run. The final
netlist gives the same window at sign-off ("activity is counted from 39034.8 to 93268.6
ns of the run's 116955"). The testbench still passes all twelve runs in both simulators.

Run
===

We ran the two checks alone on the routed layout in ``build/flow``, which was built from
the flow inputs of the last whole run:

.. code-block:: sh

   signoff run signoff/mar.toml --only power,ir --out build/signoff-power

It took 10 min 2 s of wall time, with a peak of 1.5 GB in one process:

.. code-block:: text

   PASS  power        5 of 5 items passed, 434 s
   PASS  ir           2 of 2 items passed, 600 s
   figures: power_mw=68.222

A second run, with the testbench and ``--record`` (``--only bench,power,ir``, 10 min
54 s), gave the same figures to the last digit. It wrote ``bench_band_from_ns``,
``bench_band_to_ns`` and ``power_mw`` into ``runs/signoff.csv``, because the record check
of a whole run fails on a recorded figure that the file lacks.

The workload ran on the final netlist at the func mode's periods (0.943, 4 and 20 ns),
and its activity annotated every one of the 233,300 pins (the bar is 95%). Switching
power uses the command's own extraction at TT.

Power
=====

==================================  ==========  ===========  ==========
group                               cells (mW)  macros (mW)  total (mW)
==================================  ==========  ===========  ==========
clock network                       4.56                     4.56
sequential                          12.24                    12.24
combinational                       6.55                     6.55
macros                                          44.88        44.88
total                               23.34       44.88        68.22
==================================  ==========  ===========  ==========

==================================  ==========  ===========  ==========
kind                                cells (mW)  macros (mW)  total (mW)
==================================  ==========  ===========  ==========
internal                            15.24       22.84        38.08
switching                           8.06        0.01         8.07
leakage                             0.05        1.03         1.08
added by the limits (7 x 3.0 mW)                21.00        21.00
==================================  ==========  ===========  ==========

The split of cells and macros comes from ``power/instances.tsv``. Each macro draws about
2.98 mW from its Liberty view with its clock running every cycle, and each of the seven
256x128 macros gets the 3.0 mW of the limits on top. The macros therefore take two
thirds of the power. The window holds 3,700 nJ. Glitches are not counted, because the
netlist runs without cell delays.

Drop
====

The table gives the static drop at that power against the specification's 2.4% of
0.70 V. Static drop is linear in current, so the figure at 1.25 times the power is a
quarter higher, against 3%.

=====  ==========  ===========  =======================  =======
net    worst drop  % of supply  % at 1.25 times power    limit
=====  ==========  ===========  =======================  =======
VDD    7.79 mV     1.11%        1.39%                    2.4%
VSS    7.70 mV     1.10%        1.38%                    2.4%
=====  ==========  ===========  =======================  =======

.. code-block:: text

   drop/VDD  1.1123 % (at most 2.4), 7.79 mV at clkbuf_0_u_coef1_u_macro_clkbuf_out6 (116.1, 148.23)
   drop/VSS  1.1001 % (at most 2.4), 7.7 mV at clkbuf_0_u_guide0_u_macro_clkbuf_out2 (20.142, 144.72)

The drop maps (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``) show where:

- VDD is lowest in the top row of the channel between ``u_coef0`` and ``u_coef1``, at
  x = 114 to 117 um. The cells there are the clock buffer of ``u_coef1``'s macro and its
  write data flops (``u_coef1.wdata_q``), at 6.5 to 7.8 mV. The spot is on the north
  edge, about 31 um from the nearest VDD pad at (137.27, 125.19) um.
  A second spot, at 6.7 to 6.95 mV, is the west end of the rows east of ``u_coef3`` (x =
  183.5 um, y = 116 to 134 um), with the clock buffers ``clkbuf_3_1__f_clk_isp`` and
  ``clkbuf_leaf_118_clk_isp``.
- VSS is highest in the north-west corner, between ``u_band_hist`` and ``u_guide0``
  (x = 18 to 21.4 um, y = 144.7 to 146.3 um), where the clock buffer of ``u_guide0``'s
  macro, its write data flops and three hold buffers see 6.0 to 7.7 mV. The corner is
  about 70 um from both nearest VSS pads. ``u_band_hist`` itself is at 5.6 mV.
- The 256x128 macros see 2.3 to 2.9 mV on VDD and 2.3 to 3.0 mV on VSS.

Both spots lie where the floorplan estimate found its own (floorplan document, *Power
grid*). Neither rail comes near the limit, so the grid needs no change.

One feed point a bump
=====================

The integration notes (*Pins and bumps*) assume a 16 um pad that joins the three M9
straps of its net under it. To show what that assumption is worth, we ran the same two checks with one feed
point a bump, at the crossing nearest the bump centre (``power_sources.py --single``),
from a copy of the configuration under ``build/`` that includes the limits and that
sources table instead of ``signoff/mar.power.toml``:

.. code-block:: sh

   python3 checks/power_sources.py build/flow/placed.def --single \
       --toml build/power-single/power_single.toml --list build/power-single/power_single.txt
   signoff run build/power-single/mar_single.toml --only power,ir --out build/signoff-power-single

It took 11 min 14 s. The power is the same, and the worst spots stay where they were:

=====  ===================  ====================  ======================
net    16 um pads (54)      one point a bump (6)  one point, 1.25 times
=====  ===================  ====================  ======================
VDD    1.11% (7.79 mV)      1.74% (12.15 mV)      2.17%
VSS    1.10% (7.70 mV)      1.83% (12.79 mV)      2.28%
=====  ===================  ====================  ======================

Comparison with our own estimate
================================

``checks/ir_floorplan.tcl`` solves the grid with the same OpenROAD command as the
sign-off ir check, so on one layout, with the same powers and feed points, the two should
agree. At first they did not. A copy of our script that gave each instance of the routed
DEF its power from the sign-off run's ``power/instances.tsv`` read 2.18% on VDD and 2.08%
on VSS, and 14.1 mV against 2.3 mV at the adder ``_083992_`` on the east edge (x = 221.6
um, y = 66.2 um).

We changed one item at a time in copies of the script under ``build/power-compare``,
which are not committed, all on the routed DEF with the sign-off instance powers. Each
run took 2 to 6 minutes.

=====================================================================  ======  ======
copy of our script                                                     VDD     VSS
=====================================================================  ======  ======
as committed, with the sign-off instance powers (``tsv``)              2.18%   2.08%
resistances set on the layers in ohm a square, no ``set_layer_rc``     2.18%   2.08%
only M8 and M9 set on the layers                                       2.18%   2.08%
``-enable_em`` added (``em``)                                          2.18%   2.08%
power set at the command's scene instead of the default                2.18%   2.08%
no Liberty and no SDC read (``bare``)                                  1.11%   1.10%
``bare`` with Liberty and SDC read again                               2.18%   2.08%
``bare`` with Liberty but no SDC                                       60.8%   27.9%
sign-off ir                                                            1.11%   1.10%
=====================================================================  ======  ======

Earlier runs had ruled out feed pins of 2.0 um and one pin a net (0.01% at most). The
corner, the node grid and the way current enters are the same on both sides. The
``em`` run builds 870,782 resistors on VDD and 868,348 on VSS, as the sign-off does, and
the ``bare`` copy gives the sign-off's voltage at every one of the 151,261 pins.

The cause is the Liberty. Once it is loaded, OpenROAD's solver (26Q2) adds a power given
with ``set_pdnsim_inst_power`` to the power that timing gives the instance, instead of
replacing it. A copy that set no power at all read 1.68% and 1.58% from timing alone
(47.6 mW at the default activity), and the drop of the ``tsv`` copy is the sign-off's drop
plus that one at every pin, within 0.06 mV. The branch currents of the ``em`` run agree.
They are 2.1 times the sign-off's on M1 to M3 and 1.5 times on M4, where the macros
attach. Note that the solver's summary still prints ``Total power : 6.82e-02 W`` for that
run, which is the set power alone.

A second effect showed up while the committed script was probed. Creating the feed pins
clears the input activity and the placement parasitics, so the cell power from timing
fell from 29.34 to 23.78 mW on the routed DEF once the pins were in.

Both hit the committed script. Each macro was given its Liberty power plus the addition of
the limits, so the solver counted the 23.9 mW of macro Liberty power twice. The cells were
solved at the default activity without wires. The routed run printed 74.2 mW and solved
about 92.5 mW. The script now gives a macro only its addition and places the feed pins
before parasitics and activity are set. Its routed map then matches, within 0.04 mV, the
``bare`` copy given the same 74.2 mW instance by instance.

=============================================  ========  ========  ============  ============
analysis                                       power mW  cells mW  before fix    after fix
=============================================  ========  ========  ============  ============
own script, placed, vectorless 0.2             57.2      12.3      1.20%, 1.38%  1.27%, 0.98%
own script, routed, vectorless 0.2             74.2      29.3      1.74%, 1.67%  2.03%, 1.90%
own solver, routed, sign-off instance power    68.2      23.3      2.18%, 2.08%  1.11%, 1.10%
sign-off ir                                    68.2      23.3      1.11%, 1.10%
=============================================  ========  ========  ============  ============

Figures are VDD, then VSS. The row with the sign-off instance power is the ``bare`` copy
after the fix, because our script with Liberty can't be given a power that replaces the
timing figure. The routed vectorless figure stays above the sign-off because of the
activity. The cells east of x = 200 um between y = 55 and 80 um, which hold the adder
chain around ``_083992_``, draw 3.0 mW at an input activity of 0.2 against 0.34 mW in the
workload, and the worst VDD spot of that run (14.2 mV) is there. The sign-off figure is
the figure of record. Our own script stays within the limit (2.03%, and 2.54% at 1.25
times the power).

Not run or not checked
======================

- The whole sign-off was not run again. The two checks ran alone on the layout of the
  last whole run's flow inputs.
- The drop is static at the typical corner. Current density is not judged, though
  ``ir/NET.current.csv`` holds it.
- Macro power rests on the kit's typical Liberty views and the limits' additions, so it
  is an estimate, as the command notes.
- The figure at 1.25 times the power is scaled, not solved again.
- The grid table of the floorplan document (*Power grid*) was made before the fix of our
  script and was not run again.
