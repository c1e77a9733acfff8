=================
Integration notes
=================

The refiner is delivered as one hard macro, ``mar_top``, with its GDS, LEF,
Liberty views, netlist, SPEF and the SDC of each mode. This note lists what the
chip has to provide around it. Ports, registers and protocols are in the
interface document; the test procedure is in the test protocol.

Clocks and resets
=================

``clk_isp``, ``clk_cfg`` and ``tck`` are asynchronous to each other in every
functional mode, and the block synchronizes every crossing itself. In scan
shift the tester runs ``clk_isp`` and ``clk_cfg`` at 100 MHz in phase; in
capture it pulses only one of the two in each capture cycle.

At power-up, ``isp_rst_n`` and ``cfg_rst_n`` must be asserted together and
held for at least 8 ``clk_cfg`` cycles (32 ns). After that each reset may be
pulsed alone at its minimum length (interface document, *Resets*). The block
takes the resets asynchronously and synchronizes them, so they need no timing
against the clocks at the boundary.

Test access port
================

``tdo`` and ``tdo_en`` leave the block registered on the rising edge of
``tck``, which gives them a full period against the 10 ns outside share. IEEE
1149.1 places the TDO change on the falling edge, so the chip must retime both
signals through a falling-edge flip-flop on its own TCK before the TDO pad.
Without that flip-flop a standard tester sees every data register one bit
late. The TAP is not on a scan chain, and ``trst_n`` resets it asynchronously.

Pass-through bus
================

``stats_in_data[255:0]`` and ``stats_in_valid`` reach ``stats_out_*`` exactly
two ``clk_isp`` cycles later, in every state of the block, BIST included. The
valid output is held low during a ``clk_isp`` reset and in test mode. Both
register stages sit inside the outline, in a corridor near the east edge, with
the inputs on the north edge and the outputs on the south edge, so the
neighbours above and below connect straight through.

Pins and bumps
==============

================  ==========================================================================
edge              pins
================  ==========================================================================
west              ``s_axis_*``, ``cfg_*``, TAP, ``scan_*``, clocks and resets
east              ``m_axis_*``
north             ``stats_in_*``, in the corridor near the east edge
south             ``stats_out_*``, opposite the north pins
================  ==========================================================================

Signals use M1 to M7. M8 and M9 carry the block's power mesh, which expects
bumps on a 50 um grid over the outline in a VDD and VSS checkerboard, each
bump a pad of about 16 um landing on the M9 straps of its net. The grid was
sized for that feed (floorplan document, *Power grid*); the IR-drop limit of
the block is its own share, and the chip's drop comes on top.

Budgets
=======

Each port budget is the outside share of the period, in every mode: pixel in
330 ps, alpha out 472 ps (20 fF), pass-through 424 ps, register port 2.0 ns,
TAP 10 ns, scan 20% of the ``clk_isp`` period. The block's Liberty views are
written from an SDC without the driving cells, so the chip's own drivers
count once.
