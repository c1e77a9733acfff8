=====================================
Release 1.1: the alpha coring ECO
=====================================

Release 1.1 adds ``ALPHA_CORE`` and the coring of band alpha as an ECO on the
routed 1.0 database. The patched RTL is synthesized with the 1.0 script, and
``flow/eco_patch.py`` copies the fan-in cones of the registers in
``eco/registers.txt`` from that netlist into the 1.0 database. ``flow/eco.tcl``
places, repairs, fills and routes the change. The figures below are from the
working build of commit 66509f1 and its successors, whose ECO database is
byte-identical to that of the last one (the ECO steps are deterministic on 8
threads). Sign-off figures are from ``signoff run signoff/mar_eco.toml`` on that
build.

The netlist update that was not used
====================================

The layout tool can make a database take on a new netlist by itself. On the
resynthesized netlist it would have replaced every scan flop by the netlist's plain
flop (11,352 changed their kind) and added a solver register that the 1.0 synthesis
had dropped as unused (``u_solver.u_coefficient.lane_sum[111]``), so we wrote the
cone copy instead. ``tools/README.rst`` has the tool's report.

The patch
=========

The 35 new registers and the 42 whose data input changes (``rdata_q`` bits 0 to 6,
8 and 9, ``dr_shift[28]`` and the 32 bits of the output FIFO) take their cones from
the new netlist. A gate of the cone is reused where the 1.0 database has a gate of
the same function on the same nets (seen through buffers), and copied otherwise.
The 1.0 gates that nothing reads afterwards are removed and listed, and the
sign-off configuration excepts exactly those by name (``make check-eco-removed``).

================================  =======
patch                             count
================================  =======
new registers (SDFH scan flops)   35 (14 ``clk_isp``, 21 ``clk_cfg``)
registers with new data           42
gates copied                      280
gates of 1.0 reused               50
gates of 1.0 removed              110
repair cells                      117 (115 setup buffers, 4 hold buffers, 2 removed)
fillers of 1.0 removed            527 of 88,965
================================  =======

The new cells are placed at the mean of the cells that they share nets with and
legalized with every 1.0 cell held ``FIRM``. 38 of them found no free site within
12 rows and moved up to 17.7 um. Each new flop takes the leaf of its own clock whose
buffer lies nearest, and the scan enable net of the nearest 1.0 flop.

Timing of the change
====================

Before repair, on global routes, the new paths missed setup by 430 ps at SS (54
endpoints). The worst runs from the frame copy ``u_linebuf.alpha_core_q[2]``, which
sits with the line-buffer control in the west, through the coring comparisons and the
blend adder to ``u_output.fifo[0][7]``. The unsized flop and an ``INVx1`` drive the
long net east, 390 ps of the path. Repair with every 1.0 cell and untouched net under
``dont_touch`` sized the new cells and buffered the new nets.

==========================  ===============  ===============  ===========
stage (flow timer)          setup SS (ps)    hold FF (ps)     DRC
==========================  ===============  ===============  ===========
patched, global routes      -430.1           +8.6
repaired, global routes     +33.4            +10.0
routed and extracted        +39.2            +8.5             0
1.0, routed and extracted   +39.2            +9.1             0
==========================  ===============  ===============  ===========

At sign-off the worst setup slack is +47.7 ps and the worst hold slack +9.1 ps,
the same paths and figures as in release 1.0, so every changed path has more slack
than those. The frozen check finds no 1.0 cell moved or resized, 432 cells added,
110 removed (all excepted) and 873 nets rerouted.

Two failures on the way
=======================

The first sign-off of the ECO failed parasitics on 118 nets ("no or partial
parasitics (unrouted or open?)"). The new flops had been created under plain names
(``alpha_core_reg[0]``), while the database holds the names of bus bits with escaped
brackets, so the DEF and the netlist named them apart. The patch now escapes them,
and the check passes.

The same run failed crossings: chain 11 ended on ``u_regs.send_data[52]``, which the
crossing check took for the set crossing (``scan_out[11] takes u_regs.send_data
with no select``). The appended ``clk_cfg`` flops now come in the order send
register, committed copy, register file, so the chain ends on
``u_regs.alpha_core_reg[6]`` as the 1.0 crossing entry describes.

Scan chains
===========

=============  ====================================  ===========
               lengths                               spread
=============  ====================================  ===========
release 1.0    940, 940, 939 x 10                    0.11%
release 1.1    943, 942 x 11                         0.11%
unfixed plan   939 to 960 (chain 11 alone)           2.24%
=============  ====================================  ===========

The last row is the planted fault ``er2_chain_11_alone``. The scan shift simulation
passes on the ECO's final netlist (12 chains, 27,252 checks), and so do the BIST run
(2,712 cycles from a random and an all-ones start), the X-propagation run on the
patched RTL and on the netlist, and the clock report in every mode and corner.
