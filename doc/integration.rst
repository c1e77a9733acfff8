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

Hand-off views
==============

The views of the routed block are made by ``make views`` from the final layout
database, its netlist and its extracted parasitics, and are written to
``build/views``. They are made again whenever one of these or the constraints
change.

====================  ===============================================================
file                  content
====================  ===============================================================
``mar_top.lef``       abstract, class BLOCK, 224.532 by 150.39 um, signal pins on M4
                      to M7 at the edges, and the VDD and VSS mesh
``mar_top_SS.lib``    timing model at SS (0.63 V, 100 C)
``mar_top_TT.lib``    timing model at TT (0.70 V, 25 C)
``mar_top_FF.lib``    timing model at FF (0.77 V, 0 C)
``mar_top.v``         final netlist, without supply pins
``mar_top.spef``      extracted parasitics of the final layout
``mar_top.gds``       final layout, with the SRAM macros left as black boxes
``mar_<mode>.sdc``    constraints of each mode (func, mbist, tap, shift, capture) as
                      the timer holds them after reading
====================  ===============================================================

The abstract closes every layer that the block uses over the whole outline, so
the chip reaches the block only at its edge pins and routes around it.

Each Liberty file is written in a session of its own with only that corner's
cell libraries loaded. With several corners loaded, the fast model would take
the slow clock-to-output delay and hide hold misses at the chip. The models
describe the func mode and are written from its constraints without the input
driving cells (see *Budgets*), which the common constraints skip when
``sdc_no_drivers`` is set. Note that the SRAM macros have a typical view only,
which stands in at all three corners, so the parts of an arc that pass through a
macro are estimates at SS and FF.

Some properties of the models matter at the chip:

- Each clock pin carries the block's clock tree delay (``max_clock_tree_path``,
  about 340 ps on ``clk_isp`` at SS), which the chip's tree must allow for. The
  hold checks at the inputs are large for the same reason.
- The setup and hold checks at the inputs include the block's derates. The
  clock-to-output arcs and the tree delays are written without them, so the
  chip's own derates apply to them as to any cell.
- Exceptions between the clocks stay out of the models. They concern paths
  inside the block, and without them a model can only be tighter.
- The area of the cell is the sum of the block's cell areas, not the outline,
  which the LEF gives.

The mode constraints name internal pins as well as ports (the reference
registers of the port budgets, and the case analysis on the test mode and BIST
select registers), so they serve a flat run on ``mar_top.v`` with
``mar_top.spef``, not a run on the models. Their driving cells are bound to no
library, so they load at any corner. The test modes are timed this way only.

The target ends with ``checks/views.py``, which fails when the views disagree
or cannot be read. It requires the following:

- Every signal pin of the abstract is a port of the netlist, of the parasitics
  and of each Liberty file, with the same direction, and there are no others.
- The abstract is of class BLOCK and has VDD and VSS, and each signal pin
  reaches the outline on a metal layer.
- Each Liberty file has exactly the clocks ``clk_isp``, ``clk_cfg`` and
  ``tck``, and its library is named after its corner.
- The ``clk_isp`` to ``m_axis_tdata`` delay (latest and earliest) and the
  ``clk_isp`` tree delay fall from SS to TT to FF.
- Each mode's constraints create the three clocks and name only ports of the
  abstract, and the GDS holds a structure ``mar_top``.
