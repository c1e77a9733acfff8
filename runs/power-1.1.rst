=====================================================
Power by unit and by kind on the release 1.1 layout
=====================================================

We built the routed layout of commit 65bb36c, which holds the release 1.1 function
before any change for release 1.2, and ran the sign-off power check alone on it. It gave
68.51 mW at the all-band rows of the workload run. ``make power-breakdown`` splits that
power by unit and by kind. Its total is 68.48 mW, 0.04% under the sign-off figure, and
the macros take 44.87 mW of it.

Commands
========

.. code-block:: sh

   make final FLOW_THREADS=4
   signoff run signoff/mar.toml --only power --out build/signoff-power
   make hold-report FLOW_THREADS=4
   make power-breakdown FLOW_THREADS=4

.. code-block:: text

   PASS  power        5 of 5 items passed, 449 s
           note: activity is counted from 39047 to 93280.8 ns of the run's 116967
   figures: power_mw=68.512
   power_breakdown: total 68.483 mW, sign-off 68.512 mW, -0.04% (at most 1%): PASS

The breakdown took 3 min 29 s in one OpenROAD session. It failed as it should on two
bad copies of the sign-off folder. Without the activity file it stopped at once, and with
an activity file that sets no pin it fell back to OpenSTA's default activity:

.. code-block:: text

   power_breakdown: FAIL: cannot read build/fault/signoff-nofile/activity/activity.tcl
   power_breakdown: total 72.458 mW, sign-off 68.512 mW, +5.76% (at most 1%): FAIL

Where the figures come from
===========================

The script reads the routed DEF with the typical Liberty views and the func SDC's port
drivers and loads. It takes two files from the folder of the sign-off run: the run's own
extraction at TT and the activity of every pin, counted over the window in the
gate-level workload run. Power is OpenSTA's figure for each instance. Each of the seven
``fakeram_256x128`` macros gets the 3.0 mW of the limits on top of its Liberty power, as
at sign-off, so 21.0 mW of the macros' 44.87 mW are that addition.

The sign-off groups agree with ours. Its clock network draws 4.75 mW, as does ours. Its
sequential power of 12.27 mW compares with 12.25 mW for our three kinds of flops, and its
combinational 6.62 mW with 6.62 mW for hold buffers and other logic.

A unit is the first part of the instance name. "wrappers" holds the eight macro
wrappers (``u_guide0`` to ``u_guide2``, ``u_coef0`` to ``u_coef3`` and ``u_band_hist``)
with their macros, and the BIST collars count with ``u_bist``. Synthesis flattened the
logic, so a gate has no unit in its name. It takes the unit of the nearest register or
macro that it feeds. The tree's buffers and inverters make up "clock tree", while each
clock gate stays in its own unit. The kinds are those of the checks document (Checks,
*Running them*).

Power
=====

All figures are in mW. Cells count every instance that draws power, so fill, decap and
taps are left out.

============  ======  =====  =====  =====  =====  =====  ======  ======
unit          enable  free   gated  clock  hold   comb   macros  total
============  ======  =====  =====  =====  =====  =====  ======  ======
u_solver                     5.589  0.096  0.072  5.008          10.765
u_moment      1.117   0.049  0.647  0.015  0.005  0.596          2.428
u_output      1.843   0.153                0.010  0.570          2.575
u_linebuf     0.428   0.048                0.002  0.134          0.611
u_band        0.035                               0.013          0.048
u_regs        0.134   0.022                                      0.157
u_bist        0.112   0.058                       0.002          0.171
wrappers              1.275  0.073  0.011  0.029  0.166  44.869  46.424
u_stats               0.659                0.002                 0.660
u_tap         0.005   0.001                       0.000          0.006
clock tree                          4.625                        4.625
other                 0.004                       0.008          0.012
total         3.674   2.268  6.309  4.747  0.119  6.498  44.869  68.483
============  ======  =====  =====  =====  =====  =====  ======  ======

The columns are the kinds in the order of the first table. An empty cell holds no
instance of that kind, and a figure under 0.0005 mW prints as 0.000.

The cells draw 23.61 mW. Over half of that is flip-flop power (12.25 mW), and the clock
tree adds 4.63 mW on top.

- The free-running enable flops are the output unit's 1,415, the moment unit's 865, the
  line buffer's 336, the register port's 229, the BIST's 87, the TAP's 80 and the band
  unit's 28. Together they draw 3.67 mW, about 1.2 uW each, almost all of it internal
  power.
- Of the wrappers' 1,016 free-running flops (1.28 mW), 1,008 are their input registers
  (928 of write data, 64 of address, and the enables), which load every cycle. The 514
  of ``u_stats`` (0.66 mW) are the pass-through flip-flops.
- Gated flops are not cheap at these rows. The activity file gives each gate's output
  as a share of the ``clk_isp`` edges:

  ===============================================  ======  =====  =========
  gates                                            open    flops  power
  ===============================================  ======  =====  =========
  ``u_solver.u_run_gate``                          100%    2,702  4.786 mW
  the solver's other 32 gates                      12.5%   2,561  0.803 mW
  ``u_moment.u_run_gate``                          100%    336    0.647 mW
  the wrappers' read gates                         3.1%    928    0.073 mW
  ===============================================  ======  =====  =========

  The two run gates stay open in every cycle of the window. The solver's 2,702 flops
  behind its run gate draw 1.8 uW each, more than a free-running enable flop.
- The 2,910 hold buffers draw 0.12 mW, so removing them saves area rather than power.
- The solver holds 5.01 mW of the 6.50 mW of other logic.

Not run or not checked
======================

- Glitches are not counted, because the workload ran without cell delays.
- A flop counts as an enable flop when its own output reaches an input of the gate that
  drives ``D``, past at most four buffers or inverters. A hold loop through deeper logic
  counts it as an other free-running flop.
- Logic that feeds registers of several units counts with the nearest one only.
- The breakdown needs the folder of a finished sign-off power check. It was run on the
  folder of ``--only power``, not on that of a whole sign-off.
- Macro power rests on the kit's typical Liberty views and the limits' addition, as at
  sign-off.
