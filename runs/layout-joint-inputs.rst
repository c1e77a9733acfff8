=====================================
mbist setup and the router's timer
=====================================

With the tie net split and the port buffers in (the fixes from the first routed
layouts), the S = 8 layout routed clean, but the flow's report per mode now failed mbist
at SS while tap, which the repairs see, met:

.. code-block:: text

   final mbist: mbist_ss   -13.6   -13.6   27.9   0.0
   final tap:   tap_ss      17.5     0.0   27.9   0.0
   u_solver.u_covariance.sum_phase[3]$_DFF_P_ -> u_solver.u_covariance.lane_sum[211]$_DFF_P_/D

The path is the same in both modes, with the same input slew and load at every cell,
but its cells read slower in mbist:

.. code-block:: text

   tap_ss     31.59    0.13  330.41 ^ _057140_/B (AND4x1_ASAP7_75t_SL)
   tap_ss      4.39   53.31   48.84  379.25 ^ _057140_/Y (AND4x1_ASAP7_75t_SL)
   mbist_ss    4.39   54.21   56.02  386.43 ^ _057140_/Y (AND4x1_ASAP7_75t_SL)

The router's timer, by default, times a gate's inputs that carry one signal as
switching together, and which inputs do so depends on the case analysis of each mode.
The sign-off timer times each input on its own. We set the router's timer to do the
same (in the tools' hooks), and then the two modes read alike, +65.6 ps on this path.
This was a difference of models, not of the layout: sign-off of the earlier layout,
which had the same cells on this path, had passed mbist.

=================================  ===============  ===============
figure (S = 8, flow's own slack)   inputs together  inputs one by one
=================================  ===============  ===============
worst setup, mbist SS              -13.6 ps         +20.7 ps
worst setup, tap SS                +17.5 ps         +20.7 ps
worst hold, FF                     +0.4 ps          +9.5 ps
design area                        n/r              19,201 um2 (58%)
cells without fill                 n/r              61,759
=================================  ===============  ===============

Sign-off of the second layout (``--only slack,electrical,clocks,constrained,sdc``)
passed electrical (31 of 31, where the first layout had 15 of 31), slack (setup +26.1 ps,
hold +9.4 ps), clocks and sdc. constrained still fails on ``scan_out[1]``, as described
in the record of the first routed layouts.
