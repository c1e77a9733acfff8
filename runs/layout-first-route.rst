=======================
First routed layouts
=======================

The first route took the S = 4 netlist (54,458 cells, chains not yet stitched) from the
clock tree to a GDS in one pass. Filler placement stopped at once on the threshold
implants: the rows next to LVT and SLVT cells need fillers of their own flavour, so the
fill list now holds the filler and decap cells of all three flavours. After that the
stage ran through.

The second run was the first one on the S = 8 RTL with the twelve chains stitched
after global placement (48,133 cells after synthesis), from synthesis to the GDS in
3.5 minutes.

===================================  ================  ================
figure                               S = 4, no chains  S = 8, chains
===================================  ================  ================
worst setup, SS (tap)                +15.4 ps          +21.4 ps
worst hold, SS                       +18.4 ps (shift)  +25.7 ps
worst hold, FF                       +3.5 ps (shift)   +4.4 ps (shift)
global route overflow                0                 0
router violations                    0 after 5 passes  0
hold buffers, tree and global route  3,969 and n/r     3,407 and 1,596
design area                          n/r               19,164 um2 (58%)
cells without fill                   n/r               61,199
===================================  ================  ================

Figures marked n/r were not recorded.

Slack here is the flow's own, on the extracted SPEF, and hold at FF fell from the 10 ps
margin to 3.5 or 4.4 ps between global and detailed routing.

The sign-off timing groups on the S = 8 layout (``--only
slack,electrical,clocks,constrained,sdc``) passed slack (setup +25.1 ps, hold +6.0 ps),
clocks and sdc, and failed two:

.. code-block:: text

   FAIL  electrical   15 of 31 items passed
         fail slew/func/SS: 170 pins over; worst u_tap.ir_shift[3]$_DFFE_PP_/SE 0.8959 ns (at most 0.32)
         port_buffers: 85 ports meet logic with no buffer or pad between: cfg_ack, cfg_addr[0], ...
   FAIL  constrained  39 of 40 items passed
         fail port_hold: 1 ports are timed against a clock for setup, with hold cut: scan_out[1]

The slew belongs to the SI tie net. Placement keeps it whole under dont_touch until the
chains are stitched, and the TAP's flops, which stay out of the chains, were left on it
(165 pins on one ``TIELOx1``). Placement now releases the net after the stitch, so the
repair splits it. The ports had no buffers because the flow never placed any; placement
now puts a buffer on each port before its repair, and the later repairs keep them.
Both are fixed in the record of the next run.

``scan_out[1]`` ends chain 1, whose last 201 flops are the ``clk_cfg`` registers. Its
output delay counts from ``clk_isp``, and in func, mbist and tap the constraints cut hold
from ``clk_cfg`` to ``clk_isp``, so the port has setup and no hold check. This needs a
change to the chain order or to the scan-out constraint, not to the layout.
