=====================================
Scallop-MAR floorplan and power grid
=====================================

The refiner is one flat block with eight SRAM macros and about 48,000 standard cells.
The macros are 84 um tall, so they fit only as one row, and we put that row along the
north edge. Below it a logic strip runs the data flow from west to east, and a narrow
corridor near the east edge carries the statistics bus straight through from north to
south. This document derives the sizes that ``flow/floorplan.tcl`` and ``flow/pdn.tcl``
build, describes the clock tree and the routing that follow, and records what the runs
gave.

Release 1.1 was built as an ECO that kept this floorplan, grid and clock tree as they
were. It placed 432 new cells in the free sites of the routed 1.0 layout nearest the
cells that each one shares nets with, and hung its 35 new flops on the nearest leaves
of the existing trees (run record *Release 1.1: the alpha coring ECO*). ``make`` now
builds the 1.1 function as a whole new layout with the scripts described here, and
that layout must keep the outline, the pins and the pin order of release 1.1.

Release 1.2 is such a layout, built from the clock-gated RTL (specification, *Clock
gating*). It keeps the outline, hangs the wrapper input registers on clock branches
later than their macro's clock pin (*Wrapper input registers*) and reorders the scan
chains after the clock tree (*Scan order*). The figures below are those of the 1.0
layout unless a section names another run. Release 1.2 figures follow from its
sign-off run.

Release 1.4 keeps the outline, pins, pin order, macro row, power grid and bumps of
release 1.3, and its spare groups and revision tie pairs go in as there. What changes
is the clock. The chip runs ``clk_isp`` at 1.2 GHz, and one layout is signed off at
1.06 GHz and at 1.2 GHz (specification, *Speed grades*). The 1.2 GHz budgets are the
tighter on every path, so synthesis, placement, the clock tree, the repairs and
routing all read the 1.2 GHz constraints (``grade_sdc`` in ``flow/settings.tcl``),
and the 1.06 GHz grade is checked at sign-off alone. *Timing at 833 ps* gives what
that asks of the tree and the repairs, and *Runs* what it asks of placement.

Release 1.5 adds the 2K derivative ``mar2k_top``, with memories of twice the word
width (specification, *Line length*). The base keeps its 1.4 layout. The derivative
is laid out by the same scripts in a build folder of its own, and it takes a slot of
the same ISP row, so it keeps the base's height and pins and grows east-west
(*The 2K derivative*).

Release 1.6 lays the derivative out again, closed at 1.2 GHz like the base. Its outline,
pins, macro row, corridor and fences stay those of release 1.5. The new netlist carries
a register slice of the alpha stream, which stands in the strip east of the corridor,
and the derivative's repairs take a price of speed in area from the settings (*Layout
at 1.2 GHz*). The base keeps its routed DEF of release 1.5.

Outline
=======

The outline is fixed. The chip has placed the block with the outline and pins of
release 1.1, which are those of release 1.0, so a new layout takes its core from the
settings (``core_size``) rather than from its netlist. The core is 222.372 x
148.230 um, which is 549 rows of 0.27 um and 4,118 sites of 0.054 um. The die adds a
margin of 1.08 um on each side for the pins, so it measures 224.532 x 150.39 um.

The outline was sized for release 1.0 from its synthesized netlist at 53% utilization,
counting the macros, with an aspect of 1.5:1 (wider east-west), the height rounded to
whole rows and the width to whole sites:

  core area = (standard-cell area + macro area) / 0.53,
  height = sqrt(core area / 1.5), width = 1.5 x height

A later netlist must fit that core. The floorplan stage stops if the cells and macros
would fill more than 54% of it (the 53% with one point of tolerance), and the
floorplan check compares the placed outline with the setting. Both count the LEF sizes
of the netlist's cells.

============================  ===========  ======================================
item                          area (um2)   note
============================  ===========  ======================================
7 x ``fakeram_256x128``       9,831.4      16.72 x 84 um each
1 x ``fakeram7_256x32``       351.1        8.36 x 42 um
core                          32,962       222.372 x 148.230 um
standard cells at 53%         7,287        room beside the macros at 53%
standard cells at 54%         7,617        the most that the floorplan accepts
============================  ===========  ======================================

Macro row
=========

The fakeram pins are all on the west edge of the master, on M4. We therefore place the
macros in facing pairs: the western macro of a pair is mirrored (MY), so that its pins
face east, and the eastern one stays R0, with its pins facing west. The two share a pin
channel of 12 um, where the wrappers' input and read registers and the hold buffers on
the macro inputs sit. Between pairs the macros stand back to back, 2.16 um apart, and
that gap is blocked for cells. Every macro has a 1 um keep-out on all sides, so that no
cell covers a pin and the rows stop short of the macro.

From west to east (x of the lower-left corner, which does not depend on the core size):

====  ================  ===================  ===========  ==========
pair  macro             master               orientation  x (um)
====  ================  ===================  ===========  ==========
1     ``u_band_hist``   ``fakeram7_256x32``  MY           2.08
1     ``u_guide0``      ``fakeram_256x128``  R0           22.44
2     ``u_guide1``      ``fakeram_256x128``  MY           41.32
2     ``u_guide2``      ``fakeram_256x128``  R0           70.04
3     ``u_coef0``       ``fakeram_256x128``  MY           88.92
3     ``u_coef1``       ``fakeram_256x128``  R0           117.64
4     ``u_coef2``       ``fakeram_256x128``  MY           136.52
4     ``u_coef3``       ``fakeram_256x128``  R0           165.24
====  ================  ===================  ===========  ==========

All macros have their top edge 1 um below the core's north edge. The row is
8.36 + 7 x 16.72 + 4 x 12 + 3 x 2.16 = 179.88 um long and, with its keep-outs, ends at
x = 182.96 um. In the run recorded under *Runs* the 256x128 macros reach down to y = 65.93 um,
which leaves a logic strip of about 65 um below them. ``u_band_hist`` is only 42 um tall, and the area below it
joins the strip. Each macro's ``clk`` pin gets its own ``BUFx4`` clock buffer, placed two
um into the channel beside the pin at the floorplan, so that the tree builder treats it
as one sink among the wrapper registers from the start.

The macros are found by master (any instance of a ``CLASS BLOCK`` master) and ordered
by the instance names of the specification, so the script holds no instance list.

Statistics corridor
===================

The pass-through bus has 257 bits in and 257 out, and nothing else reads it. Its pins
go in an 18 um stretch of the north edge (``stats_in_*``) and the same stretch of the
south edge (``stats_out_*``), from x = 184.96 to 202.96 um, 2 um east of the macro row.
The pins alternate between M5 and M7, which gives 375 + 281 = 656 tracks for 257 pins in
each stretch.

The corridor is fenced, so that the solver's nine covariance inputs from the moment unit
never cross it. Two regions cover the core east of the macro row, and each is closed to
every cell outside its own group, in global placement and in legalization alike:

============  ===================  =================================================
region        x (um)               cells
============  ===================  =================================================
corridor      184.96 to 202.96     the statistics stages of ``u_stats``
east          202.96 to 223.45     the last cells of the output stream before the
                                   ``m_axis_*`` pins (the port buffers)
============  ===================  =================================================

Everything else is placed west of the corridor, the moment unit (``u_moment``) and the
solver (``u_solver``) among it. The output registers stay there too, so the only signal
wires that cross the corridor are those of the output stream and the clock, reset, test
mode and scan nets of the statistics flops. The corridor has 2,668 um2 of rows and holds
about 1,550 cells after placement (the flops, their inverters and the port buffers) and
2,050 after the repairs of the later steps. The placer gathers the 514 flops in a block
halfway down, where the wires to the north and the south pins are about equally long,
and leaves the rest of the corridor free. These figures are from the run "fenced
corridor" in the runs table.

Synthesis is flat, and only registers keep their module's name, so a combinational cell
is given a module by what it drives:

- A register, clock gate or macro belongs to the module that starts its name
  (``u_stats.out_data[5]$_DFF_P_`` belongs to ``u_stats``).
- Any other cell belongs to a module when every register, macro and output port in its
  forward cone through combinational cells belongs to it. The ports of the corridor
  count as ``u_stats``, and the ``m_axis_*`` ports as the east region.
- Scan enable pins (``SE``) belong to no module, because the clock tree step builds the
  scan enable tree anew and would leave its buffers in a fence they no longer serve.

For example, the inverter between ``u_stats.data_q[5]`` and ``u_stats.out_data[5]`` and
the buffer on ``stats_out_data[5]`` belong to ``u_stats``, while the buffers of the scan
enable tree belong to no fence and stay outside the corridor. The floorplan puts each
cell into its region's group by this rule (``flow/fence.tcl``), and placement and global
routing regroup every movable cell before they legalize. This is needed because port
buffers join no group, and a buffer that a repair adds mostly takes the group of its
driver, even where it drives only cells outside the fence. A cell that leaves a fence is
first put at the centre of the cells it is wired to, so that legalization does not leave
it at the fence's edge. The clock tree step legalizes without regrouping, so a buffer
that it adds can stand in the wrong fence until global routing regroups it.

The floorplan check on the placed DEF (``flow/check_floorplan.py``) traces the same rule
through the DEF's nets and the cells' LEF pins, and fails unless:

- every cell of ``u_moment`` and ``u_solver`` lies west of x = 184.96 um,
- every flop of ``u_stats`` in the synthesized netlist lies within x = 184.96 to 202.96 um,
- no other cell with signal pins lies in the corridor (taps and fill may).

The corridor's edges come from the macro row and the settings (``corridor_gap`` of 2 um
and ``corridor_width`` of 18 um), not from the regions in the DEF.

Pins
====

==========  ========  ====================================================  ===========
edge        layers    ports                                                 range (um)
==========  ========  ====================================================  ===========
west        M4, M6    ``s_axis_*``, ``cfg_*``, TAP, ``scan_*``, clocks,      y 2.0-63.93
                      resets (146 pins)
north       M5, M7    ``stats_in_*`` (257)                                  x 184.96-202.96
south       M5, M7    ``stats_out_*`` (257)                                 x 184.96-202.96
east        M4, M6    ``m_axis_*`` (12)                                     whole edge
==========  ========  ====================================================  ===========

The west pins stay below the macro row (from 2 um up to 2 um below it), next to the input, register port and TAP logic.
Signals route on M1 to M7; M8 and M9 are kept for the power mesh.

The pin placer put the pins within these ranges in release 1.0, and the 1.1 ECO kept
them. The chip has routed to those pins, and a new netlist gave the placer another
order (the first layout of release 1.2 moved every west and east pin). From release
1.2 the floorplan therefore places each pin with the shape and place that it has in
release 1.1, from ``flow/pins.txt``, which ``flow/pin_list.py`` wrote from that layout.
The floorplan check compares every pin with the list.

Power grid
==========

The grid carries 57.2 mW at the typical corner, 12.4 mW in the standard cells (vectorless,
input activity 0.2) and 44.9 mW in the macros with their planned additions, so about
82 mA flows on each rail at 0.7 V. It is fed from bumps on a 50 um grid in a VDD/VSS
checkerboard, centred on the die. On the 224.5 x 150.4 um die that is four columns and
three rows from (37.27, 25.19) um, six bumps to a net. The limit is 2.4% of the supply
(16.8 mV) on each rail, and we aim at 1.8% before routing, because signal wires and
sign-off's extraction add to the estimate.

=====  ==========  ===========  ==========  ===============  ==========================
layer  direction   width (um)   pitch (um)  signal tracks    role
=====  ==========  ===========  ==========  ===============  ==========================
M1     horizontal  0.018        0.54        (rails)          cell rails
M2     horizontal  0.018        0.54        (rails)          rails doubled on M2
M5     vertical    0.12         5.4         6%               first strap layer
M5     vertical    0.12         1.08        31%, macros      macro grid on the M4 pins
M6     horizontal  0.288        5.4         13%              strap layer
M7     vertical    0.544        7.2         17%              strap layer
M8     horizontal  2.0          6.25        none             mesh under the bumps
M9     vertical    2.0          6.25        none             mesh, bump landing
=====  ==========  ===========  ==========  ===============  ==========================

Each pitch holds one VDD and one VSS strap. The signal share counts a strap as its width
plus one track pitch, for both nets. Over the macros M5 loses another 31% to the macro
grid, where few signals cross.

M8 and M9 are as resistive as M7 (sign-off takes 0.4 ohm a square for both), so the top
of the grid is built as a dense mesh rather than a few wide straps. Its pitch is an
eighth of the bump pitch, 6.25 um, and every net's straps lie a quarter pitch (1.5625
um) to either side of each bump row and column. A bump is modelled as a 16 um square
pad, about a third of the bump pitch, a usual opening for micro-bumps at that pitch. Its
own net's M9 straps lie at -7.81, -1.56 and +4.69 um from its centre, so every pad lands
on three M9 straps, and three M8 straps of the net cross it. The IR estimate and
sign-off feed each pad at those nine crossings. The straps are 2.0 um wide, which is
M8's maximum width, and the 1.125 um gap between them clears the 1.0 um spacing of wide
wires. Note that the old mesh (1.6 um at 25 um) left some 16 um pads with no strap of
their net at all.

The macros take 79% of the power, and their current goes down through M7, M6 and the
macro grid's M5 to their M4 pins. The M7 pitch of 7.2 um keeps the M6 straps over a macro
short, and the macro grid's M5 pitch of 1.08 um lets the small corner macro
(``u_band_hist``) draw its current from more M4 pins. Both came out of the grid
comparison below.

The default via arrays break the rules in two places: between M6 and M7 the V6 cuts stand
34 nm apart where 45 are needed, and between M8 and M9 the V8 arrays break the wire
rules. Both connections therefore get an explicit cut pitch (0.078 um and 0.114 um).

The macros block M1 to M4 only. The core's M5 to M9 straps run on over them, and the macro
grid's M5 straps are joined to the macro's M4 supply pins below and to the core's M6 above.

Feed points are written by ``checks/power_sources.py`` from the placed DEF, and
``signoff/mar.power.toml`` holds them for sign-off. The bump grid follows the die, so both
must be generated again whenever the outline changes.

The drop on the final grid is given below. The estimate is ``make check-ir`` on the
placement of release 1.0, with the corrected script, at 57.2 mW. The sign-off rows are
the ir check on the routed layout of release 1.0 at the workload's 68.29 mW, once with
the 16 um pads and once with one feed point a bump, nearest its centre (run record
*Release 1.0*). Static drop scales with current, so 1.25 times the power adds a quarter
(1.45% on VDD for the estimate). Release 1.4 keeps this grid at 1.2 GHz, where the
power limit is 73.4 mW against 64.8 mW at 1.06 GHz, and the drop grows in the same
ratio. Sign-off reads 1.02% on VDD and 1.16% on VSS at
1.2 GHz, against the 2.4% limit.

===========================================  ================  ================  ================
run                                          feed              VDD               VSS
===========================================  ================  ================  ================
estimate at placement (``make check-ir``)    16 um pads        1.16% (8.10 mV)   0.95% (6.65 mV)
sign-off ir, routed, release 1.0             16 um pads        0.96% (6.69 mV)   1.02% (7.12 mV)
sign-off ir, routed, release 1.0             one point a bump  1.60% (11.2 mV)   1.81% (12.7 mV)
===========================================  ================  ================  ================

In the estimate the worst VDD drop is at the clock buffer of ``u_coef1``'s macro, in the
top row of the pin channel between ``u_coef0`` and ``u_coef1`` (116.0, 147.2 um). The
worst VSS drop is at a write data flop of ``u_guide0`` in the north-west corner, next to
``u_band_hist`` (20.7, 147.4 um), the spot farthest from the VSS bumps at (37.27, 75.19)
and (87.27, 125.19) um. Sign-off finds its worst VSS drop in the same corner, and its
worst VDD drop in the top row of ``u_guide1``'s pin channel.

The grid variants were compared before two faults of the estimate script were found,
when the routed sign-off figure came out at half of the estimate's (run record *Power
and IR drop at sign-off*). The script counted each macro's Liberty power twice, and the
cells lost their activity of 0.2 when the feed pins were added. The variants were run on
placements made before the statistics corridor was fenced, and ``flow/pdn.tcl`` builds
the final grid alone, so they are not rebuilt. Their figures are from the superseded
script. They rank the grids against one another but are not the drop of any current
layout. On the old mesh the pad model fails, because the VSS pad at (87.27, 25.19) um
covers no VSS strap.

==========================================================  ============  ======  ======
grid (superseded script, earlier placement)                 feed          VDD     VSS
==========================================================  ============  ======  ======
old: mesh 1.6 um at 25 um, M7 at 10.8 um, macro M5 2.16 um  bump centre   5.44%   5.45%
old                                                         16 um pads    fails   fails
mesh 1.6 um at 6.25 um                                      16 um pads    1.51%   2.03%
mesh 1.6 um at 6.25 um, M7 at 7.2 um                        16 um pads    1.33%   1.73%
mesh 2.0 um at 6.25 um                                      16 um pads    1.35%   1.80%
mesh 2.0 um at 6.25 um, M7 at 7.2 um                        16 um pads    1.23%   1.55%
final: as above, macro M5 at 1.08 um                        16 um pads    1.20%   1.38%
==========================================================  ============  ======  ======

Taps are ``TAPCELL_ASAP7_75t_R`` every 25 um in each row, inside the kit's 30 um, with
end caps at both ends of every row, also beside the macros.

Scan flops
==========

Synthesis uses only ``DFFHQNx1`` to ``x3`` for plain flops. After the floorplan every one
of them is replaced by the ``SDFH`` flop of the same drive and threshold, under the same
name. SE goes to the internal scan enable, which the flow finds as the net on the SE pins
of the clock gates. SI shares one tie-low net, marked dont_touch, until the chains are
stitched in placement order; that net is not buffered and is expected to show as one
electrical violation until then.

Spare cells
===========

A metal-only change needs spare gates and flops near the logic that it mends, so the
placement step adds 38 groups of spare cells once the scan chains are stitched. The
stitch takes every ``SDFH`` flop it finds and stops on one whose clock is tied, so the
spares must come after it. A group holds 18 RVT cells, 2.09 um2 in all, with every input
on one of the group's two tie cells and every output open:

=========  ===========  =====  ==============================================
kind       cell         count  inputs
=========  ===========  =====  ==============================================
``sdfh``   ``SDFHx1``   2      ``CLK``, ``D``, ``SE`` and ``SI`` on the tie-low
``inv``    ``INVx1``    3      ``A`` on the tie-low
``buf``    ``BUFx2``    2      ``A`` on the tie-low
``nand``   ``NAND2x1``  3      ``A`` on the tie-low, ``B`` on the tie-high
``nor``    ``NOR2x1``   3      ``A`` on the tie-low, ``B`` on the tie-high
``aoi``    ``AOI22x1``  1      ``A1``, ``A2`` on the tie-low, ``B1``, ``B2`` on the tie-high
``oai``    ``OAI22x1``  1      ``A1``, ``A2`` on the tie-low, ``B1``, ``B2`` on the tie-high
``xor``    ``XOR2x1``   1      ``A`` on the tie-low, ``B`` on the tie-high
``tiehi``  ``TIEHIx1``  1      drives the ``B`` inputs
``tielo``  ``TIELOx1``  1      drives all other inputs
=========  ===========  =====  ==============================================

The rule is the same for every group: a flop's inputs and a gate's first inputs (``A``,
``A1``, ``A2``) go to the tie-low, the other inputs (``B``, ``B1``, ``B2``) to the
tie-high. A spare flop's clock pin is therefore never a sink of the clock tree. Cells are
named ``spare_g<NN>_<kind><k>`` (``spare_g07_nand2``) and the two tie nets
``spare_g<NN>_low`` and ``spare_g<NN>_high``. The scripts that count flops or trace
chains and clocks leave out every name that starts with ``spare_``: the floorplan
check, the chain check, the clock report and the views check.

Every spare cell and tie net gets dont_touch when it is inserted. The clock tree step
releases the flops for the tree builder alone, because it stops on a flop under
dont_touch (ODB-0370), and puts them back under dont_touch right after. They must not
stay free through the repairs: to the setup repair a spare flop is a register without a
clock, and with the 76 flops free the placement's repair sized 2,530 cells where it
sized 12,600 without them. The tree and routing then went differently, and the routed
layout took 935 hold buffers against 885 without spares. Placement puts each group's
cells in three rows round its site and legalizes them with the rest, then sets every
spare cell ``FIRM``, so that the legalizations after the clock tree and global routing
leave the groups where they are.
A group whose site lies in the statistics corridor or east of it joins that region's
group, and the fence regrouping leaves spare cells alone. Placement writes every spare
cell and revision tie cell with its master and position to ``build/flow/spares.tsv``, and
routing writes the table again from the final layout.

Grid
----

The sites (``spare_sites`` in ``flow/settings.tcl``) put every cell within 30 um
(Manhattan) of a group's centre, which we take as the mean of its cells' centres. The
grid is laid out for 26 um, which leaves 4 um for legalization and for the difference
between a site and the centre of the placed group:

- Below the macro row the strip runs from y = 1.08 to 63.32 um. Two rows of sites stand
  12 um inside it, at y = 13 and 51 um, 28 um apart along x, the upper row staggered by
  14 um. A point on the strip's edge is at most 12 + 14 = 26 um from a site, and a point
  midway between the rows at most 19 + 7 = 26 um.
- A pin channel is 10 um wide between the keep-outs and runs up to y = 149.31 um. Two
  sites on its centre line, at y = 86 and 128 um, reach 21 um along it at the channel's
  side, so they cover it from the strip's upper row to the core's top edge.
- The rows below ``u_band_hist`` (x < 11.44 um, up to y = 105.32 um) take a site at
  (6, 90).
- The statistics corridor (18 um wide) and the strip east of it (20.5 um) each take a
  column of five sites 30 um apart, from y = 16 to 136 um, at x = 194 and 213 um. A
  column reaches 11 um across, so 15 um along it.
- Five more sites stand by the control logic: two beside the register file's write
  decode at (6, 74) and (6, 103), one in the line-buffer control in the first pin
  channel at (16.44, 107), one among the output unit's control in the third channel at
  (111.64, 107), and one by the BIST at the top of the second channel at (64.04, 142).

The 38 groups take 79.2 um2. Release 1.2's bar of 8,450 um2 for the standard cells
therefore becomes 8,550 um2 with the spares.

Revision tie pairs
------------------

Each of the twelve revision bits (``rtl/mar_revision.sv``: eight of the ID register in
``u_regs``, four of the IDCODE in ``u_tap``) has a ``TIEHIx1`` and a ``TIELOx1``, and the
bit's net is on one of them. Placement puts each pair on adjacent sites of one row at
the free span nearest the centre of the cells that read the bit, clear of fences, taps
and keep-outs, sets both cells ``FIRM`` and puts dont_touch on both cells and both output
nets. A change of the bit then moves its net to the neighbouring cell on the metal
layers alone. The clock tree and routing steps stop unless every pair is still abutted,
``FIRM`` and under dont_touch after their repairs, and unless every spare gate, tie and
(after the tree) flop is still under dont_touch.

Checks
------

``make check-spares`` (``checks/spares.py``) reads the routed DEF and netlist and the
stitch report, and fails unless:

- every group holds the cells of the table above, its inputs are on its own tie nets as
  the rule says, no output has a load, and no spare pin is on a scan chain or a net of a
  clock tree,
- every cell of a group lies within 5 um of the group's centre,
- every standard cell but taps, fill and decaps has its origin within 30 um of a
  group's centre,
- at least four groups lie within 30 um of the register file's write decode, taken as
  the mean of the centres of the 53 flops of ``width_reg``, ``height_reg``,
  ``threshold_reg``, ``epsilon_reg`` and ``alpha_core_reg``,
- the spares take 0.5% to 1.2% of the standard-cell area (taps, fill and decaps aside),
- each revision pair is abutted, in one row and orientation, with its bit's net on
  exactly one of its two cells.

The routed layout gave these figures:

=====================================  ==============================================
figure                                 value
=====================================  ==============================================
groups and cells                       38 and 684
spare area                             79.2 um2, 0.95% of 8,359.3 um2
worst distance to a group              26.8 um, a ``u_moment`` flop at (1.2, 26.2)
groups within 30 um of the write       5, from 4.6 to 26.1 um; the decode's centre is
decode                                 at (4.3, 93.1)
revision pairs                         12, each within 0.2 um of the centre of its
                                       loads at placement
=====================================  ==============================================

Clock tree
==========

The tree is built on the placed design with every timing scene of the repairs loaded,
and timed at SS with clock wires estimated on M5 (19 ohm/um, where the platform's
default for clocks is 51). It uses LVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells, with a
``BUFx12`` at each root. The sink slew is aimed at 50 ps at SS, so that it stays well
inside the 60 ps that sign-off allows at typical. Skew is bounded, because otherwise
the tree builder spends skew on timing. The bound is 20 ps from release 1.2 on, and
was 30 ps before. With the gated branches of release 1.2 a bound of 30 ps left launch
and capture about 28 ps apart on some hold paths between registers, and each of those
took hold buffers.

The floorplan puts a ``BUFx4`` beside each macro's ``clk`` pin, whose input is an
ordinary sink of the ``clk_isp`` register tree, so the macros never get a tree of their
own. The tree builder still balances the pin itself against the registers. It counts the
``BUFx4``, puts a ``BUFx12`` of its own after it and hangs the ``BUFx4`` cells on leaf
buffers that clock macros alone (three of them for the eight macros). Each pin then
lands 4 to 18 ps after the registers' mean arrival.

That is too late for the fakeram inputs, which need 50 ps of hold at every corner. At FF
a write-data bit reaches the macro pin about 57 ps after its wrapper register's clock
(43 ps from ``CLK`` to ``QN`` of the SDFH flop, 14 ps through the inverter in front of
the pin). Hold asks for 50 ps plus the 8 ps uncertainty and the repair margin,
less about 10 ps of common clock path. So the macro's late clock edge must come no later
than the launching register's early edge. At FF each pin's early and late arrivals lie
7 to 10 ps to either side of its midpoint, so the macro pins must lead the registers'
mean by about 20 ps. With the pins at the mean, every write-data, address and enable
bit took two or three hold buffers (about 2,800 in all).

So once the tree is built, each macro keeps only the buffer that drives its pin. The
``BUFx4`` is removed, and so are the leaf buffers that clocked macros alone, and the
pin's ``BUFx12`` is driven straight from the level-3 net above them, which also clocks
registers. This takes two stages out of the macro's clock path. The script prints where
the pins land, and it stops if one arrives after the registers' mean, or if a clock
gate, or any cell other than a buffer or an inverter, lies between ``clk_isp`` and a
macro. The ``cts:`` lines of the run "macro clocks" read:

=======  ====================  ====================
corner   macro clk pins (ps)   registers' mean (ps)
=======  ====================  ====================
SS       211.7 to 220.4        259.0
FF       126.3 to 137.0        155.9
=======  ====================  ====================

Before the change the pins were at 273 to 276 ps at SS and 159 to 165 ps at FF. The
level-3 nets now also carry the wire of the removed leaves, so the registers below them
arrive up to 5.5 ps later at FF. Setup into the macros loses what hold gains, and it
keeps over 400 ps at SS, while the read path from the macros gains the same.

The tree gives ``clk_cfg`` about 180 ps less latency than ``clk_isp``. In shift the tester
runs both clocks in phase and hold is checked between them, so a chain of eight
``BUFx4`` cells at the ``clk_cfg`` port brings its mean latency up to that of
``clk_isp`` (269.5 ps against 259.0 ps in shift at SS). In the other modes the two clocks
are asynchronous and the crossings are bounded with ``-ignore_clock_latency``, so the
extra latency costs nothing there.

Once the tree stands, the constraints of each mode are read again, so that the port
budgets count from the mean clock arrival of the registers, and setup and hold are
repaired. The repairs run on tap and shift, each at SS and FF. tap leaves the BIST select
and test mode free, so its paths include those of func and mbist, and shift adds hold
between ``clk_isp`` and ``clk_cfg``. Loading all five modes at both corners would cost
about four times the memory (21 GB against 5 GB) for no other path. Setup is repaired
to 15 ps past the clock. Hold was repaired to a margin of 10 ps up to release 1.1, and
the repair also padded ends that met the margin narrowly. From release 1.2 it pads only
the ends that miss the margin, which is 14 ps. The statistics inputs lose about 6 ps of
hold between global routing and extraction, because their reference register moves with
the tree, and 14 ps brought hold at FF to +8.6 ps in the flow with 801 hold buffers (run
record *Hold buffers of release 1.2, class by class*).

=======  ======  =============  ==============  =========  ==============  =========
clock    sinks   buffers        latency (ps)    skew (ps)  sink slew (ps)  wire (um)
=======  ======  =============  ==============  =========  ==============  =========
clk_isp  11,082  379            253.5 to 278.9  25.4       50.0            16,252
clk_cfg  201     8 and 8 delay  80.9 to 81.8    0.9        28.0            238
tck      91      7              119.6 to 123.0  3.4        23.0            332
=======  ======  =============  ==============  =========  ==============  =========

The figures are the tree builder's own at SS, before the macro clocks are moved and
before the ``clk_cfg`` delay chain. ``make hold-report`` groups the hold buffers of a
saved stage by the endpoint of the worst hold path through each (``HOLD_STAGE=cts`` for
the clock tree stage). In the run "macro clocks" they are:

======================================  ==========  ======
endpoint of the worst hold path         clock tree  routed
======================================  ==========  ======
macro write data                        48          106
macro address and enables               0           2
scan path (``SI`` pin or scan port)     545         1,090
input port                              880         1,025
``clk_isp`` and ``clk_cfg`` in shift    4           37
register to register in ``clk_isp``     157         890
all                                     1,634       3,150
======================================  ==========  ======

The input ports are mostly ``stats_in``, whose budgets start at 0 ps, and the
register-to-register paths mostly short ones in the solver. Before the macro clocks
were moved, the macro inputs took 2,394 buffers at the clock tree and 2,774 after
routing.

Timing at 833 ps
----------------

At 833 ps a register stage has about 620 ps of logic and wire at SS, against 700 ps at
943 ps (specification, *Stage budget*). The tree's skew bound of 20 ps is the skew that
budget takes, and the repair margins stay as they are: setup is repaired to 15 ps past
the 833 ps clock and hold to 14 ps, and the setup uncertainty is 25 ps.

Placement times with ideal clocks, so it sees neither the tree's skew nor the late
launch of a gate enable. A clock gate sits early in the tree, while the register that
drives its enable hangs on a leaf. The solver's run gate, whose enable comes from
``u_linebuf.run``, loses about 180 ps of setup that way at SS. The gate enables are
therefore checked once the tree stands and the constraints are read again, and
placement is not asked to show them. After the tree the worst gate enable at 833 ps
reads +28.0 ps before the tree's repair (``u_guide2.u_input_gate``) and +102.9 ps after
it (``u_output.u_operand_gate``), and the worst register path -1.4 ps on placement
parasitics, which routing takes to +19.3 ps.

Wrapper input registers
=======================

Leading the macro pins is not enough by itself. In the 1.0 layout the wrapper input
registers hang on the same early nets as the macro pins, so they launch a few ps
before the macro captures, and 822 hold buffers remain on the macros' write data and
43 on their address and enables (run record *Release 1.0*). From release 1.2 the
registers move as well. Right after the macro pins are moved, ``flow/clock_macro.tcl``
finds every ``clk_isp`` register in the fan-in of a macro input pin, 1,008 in all
(address, write data, enable and write enable of the eight wrappers). At FF it
compares each register's early clock edge with the late edge of its macro's ``clk``
pin. Each register whose early edge comes less than ``macro_input_lag`` (14 ps) after
that late edge is moved onto a ``BUFx4`` inserted in front of its clock pin, one
buffer for the short registers of each leaf net. A register that is still short moves
behind one more buffer in the next round, for at most four rounds. The gated address
and data registers need it too. Their gate adds a stage, but the tree builder balances
their branch against the rest, so the gate alone does not give the lag.

The stage prints the least lag at SS and at FF, with the number of registers moved
and of buffers inserted. It stops with an error if the early edge of any register at
FF comes before its macro pin's late edge (a lag below 0). FF decides, because hold is
shortest there.

A lag of 0 is the bare condition of the previous section, and it is enough only where
the register and its macro pin share most of their clock path, which gives back about
10 ps. A macro whose clock shares only the first levels of the tree with its
registers gets less of that back. With a lag of 0 such a register still came out at
7.4 ps of hold slack, inside the 10 ps repair margin, and took a buffer. At a lag of
8 ps, global routing took the pins of two coefficient macros back under the margin
(264 buffers), and at 14 ps they stayed clear, so the stage aims at 14 ps (run record
*Hold buffers of release 1.2, class by class*).

The later launch costs setup into the macros, which had over 400 ps at SS. In the
flow's timing at SS the worst setup into a ``ce_in`` pin went from +511 to +399 ps
when the stage was added. Release 1.2 figures follow from its sign-off run.

Scan order
==========

The chains are stitched at placement, before any clock leaf exists, so a hop often runs
from a flop on an early leaf to one on a late leaf. In shift that hop launches on the
early edge and is captured on the late one, and at FF it needs hold buffers. Even a hop
inside one leaf has only about 10 ps of hold slack at FF, which is the repair margin, so
a hop to a leaf a few ps later already takes a buffer.

Once the tree and the ``clk_cfg`` delay chain stand and the constraints are read again,
``flow/scan_reorder.tcl`` reorders each chain by the clock arrival at its flops, before
any repair. It traces every chain from ``scan_in[i]`` and measures the rising-edge
arrival at each clock pin in shift at FF, midway between early and late. The flops of a
leaf (the net on their ``CLK`` pins) are visited one after the other. Leaves are taken
from the latest arrival to the earliest, so that a hop between leaves goes to an earlier
clock and gains hold margin. Where two leaves lie within 0.5 ps of each other, the nearer
one comes first. Within a leaf the flops follow their nearest neighbour.

A strict order over the whole chain would run back and forth across the core and nearly
triple the chain wire, which loads the flops' outputs in function too. So the chain is
cut into runs over windows 60 um wide. Leaves that arrive before the end reference go
east through the windows, and the others come back west, each run from late to early.
The end reference is the register mean of ``clk_isp`` (the port budgets count from it)
for a chain that ends at ``scan_out``, and the latch's own arrival for the part ahead of
a lockup latch. A hop from one run into the next goes to a later leaf, by up to about
8 ps.

The stage keeps what the stitch fixed. Each chain keeps its flops, so the lengths do
not change. The ``clk_isp`` flops of chain 11 stay ahead of ``scan_lockup_11`` and its
``clk_cfg`` flops behind it, and each part is reordered by itself. A synchronizer's second
stage moves with its first and stays right behind it, and no chain ends on a first
stage. The stitch already puts both stages of a synchronizer on one chain. Where the
edge of a chain's stripe falls between them, the second stage trades places with the
flop of the first stage's chain that lies nearest to it, so that the lengths stay as
they are. Only the scan inputs are rewired (``SI``, the latch's ``D`` and the buffer
that leads to ``scan_out[i]``). A buffer or a pair of inverters that placement repair
put on a scan input is removed once the rewiring leaves it without a load. Every flop
shifts through ``QN``, so each one still inverts, as the chain list records. The chain list ``scan_chains.txt`` is written again from the new
order, and the chain view, the chain balance check and the scan shift simulation read
that list. The placement stitch and its list remain what the checks of the placed
layout see.

On the release 1.1 RTL, before the clock gating, the ``cts:`` lines of the stage gave
the hops of both orders:

================================  ==========  ==========
figure                            stitched    reordered
================================  ==========  ==========
hops within a leaf                8,118       10,628
hops to an earlier leaf           1,600       398
hops to a later leaf              1,575       267
chain wire (um, Manhattan)        16,416      23,501
================================  ==========  ==========

The stage took about 4 s, nearly all of it to measure the 11,307 clock pins. On that
routed layout the hold buffers on scan paths fell from 991 to 111. 22 of those are on
the paths from ``scan_in``, which launch at FF about 18 ps ahead of the first flop's
clock, so no order can avoid them.

Routing
=======

Signals route on M2 to M7 and clock trunks on M4 to M7. M1 carries the cells' pins and
rails and M8 and M9 the power mesh. Global routing keeps back half of the M2 capacity,
30% of M3 and 20% of M4 to M7. On the global routes the constraints are read again, so
that the port budgets count from the register nearest the mean arrival with wire loads,
and timing is repaired again. Every mode holds ``scan_en`` by case analysis, which hides
the slew of the scan enable tree from the timer, so the repair of slew and load on the
global routes runs with ``scan_en`` free. Without that, a fenced layout had nets of the
tree at 0.52 ns of slew at SS, against the Liberty limit of 0.32 ns that sign-off holds.
Then filler and decap cells of all three threshold flavours fill every gap in the rows,
before detailed routing, so that the router sees them. The taps stay where the
floorplan put them. The kit has no antenna rules, so the antenna check finds nothing to
repair.

The final database is written as ``final.odb`` and ``final.def``, with ``final.v`` (no
supply pins) and ``final_pg.v`` (supply pins, no fillers), before extraction. From
release 1.6 the final parasitics (``final.spef``) are extracted by OpenROAD from the
routed DEF with the platform's via resistances (``flow/extract.tcl``), as sign-off does,
and the flow's final slack, the views and the clock report read them. The router's own
extraction gives the vias no resistance and read hold at FF up to 5.5 ps above
sign-off's (run record *Routed hold of the flow and of sign-off*). The GDS merges the kit's
cell layouts into the routed DEF. The fakeram macros have no layout in the kit, so they
stay empty cells there, black boxes that sign-off takes as their LEF pins. ``make
picture-routed`` draws the routed layout to ``routed.png``.

====================  =======================================
figure                value
====================  =======================================
global routing usage  17.4% (M3 the fullest)
overflow              none
router violations     0
signal wire           347,819 um, 522,792 vias
design area           19,017 um2 (58% of the core)
cells without fill    59,743 (4,738 taps, 3,037 hold buffers)
====================  =======================================

=======  =============  ============  ============
mode     setup SS (ps)  hold SS (ps)  hold FF (ps)
=======  =============  ============  ============
func     +39.2          +23.8         +9.1
mbist    +39.2          +23.8         +9.1
tap      +39.2          +23.8         +9.1
shift    +4,568.0       +23.8         +9.1
capture  +4,568.0       +23.8         +9.1
=======  =============  ============  ============

These are the figures of release 1.0, the layout that ``make signoff`` built from a
clean checkout of commit 2ac8c78 on 8 threads, with the fenced corridor and the macro
clocks ahead of the registers. TNS is 0 in every mode and corner. The setup repairs
aim 15 ps past the clock, and hold repairs 10 ps. Detailed routing takes the worst
hold at FF, a scan path, below that margin. Sign-off read +47.7 ps of setup and
+9.1 ps of hold on the same layout (run record *Release 1.0*).

Runs
====

The run used ``make place`` with 8 threads; synthesis ran at SS with 4 threads. The
RTL is the state of ``rtl/`` when ``make early`` was run; an earlier state of the
same day gave 50,686 cells and +14.8 ps.

===================================  =======================
figure                               value
===================================  =======================
cells after synthesis                51,777 (11,079 flops)
standard-cell area (LEF)             7,663.5 um2
SLVT share after synthesis           11.9%
core                                 224.80 x 149.85 um
utilization at the floorplan         53.0%
taps and end caps                    1,231 and 3,662
scan flops after the swap            11,067
design area after placement          18,995 um2 (56%)
SLVT share after placement           10.8% of all instances
worst setup slack at placement       +16.4 ps, TNS 0
===================================  =======================

Timing at placement is at SS with ideal clocks, 5% derates (10% on the macros), the
setup uncertainty of 28.3 ps, scan flops and clock gates in place. The worst paths of the
RTL are the moment products, from the line buffer's column registers
(``u_linebuf.col_top``, ``col_bottom``, ``phase``) to ``u_moment.product``, 18 to 24
cells deep, and the solver's shared multipliers, from an operand select or hold
register to a partial product (``u_solver.u_product.g_mul[1].u_mul.partial``,
``u_solver.u_second_error.partial``), about 20 cells deep. All lie within 25 ps of the
clock. Placement inserted 176 buffers and resized 12,370 cells, 10,411 of them by
threshold flavour.

From release 1.4, placement times at 833 ps with 25 ps of uncertainty. It writes the
setup endpoints by launching and capturing unit, with the logic depth of each class's
worst path, once before timing repair (every failing endpoint,
``build/flow/place/classes_unrepaired.tsv``) and once after legalization (every
endpoint below 30 ps, ``build/flow/place/classes.tsv``). The RTL is cut from these
classes, not from the worst path alone, until placed timing at 833 ps is about -10 ps
or better. Sign-off reads some 20 to 30 ps above placed timing, so a placed -42 ps
would land at about -21 to -14 ps, and -10 ps leaves the +10 ps that the 1.2 GHz grade
asks for (design review, GR1 and GR3). In the placement of release 1.3 at 943 ps the
worst path is the covariance bias (9 x ``squares_hold`` + 81 x epsilon), 870 ps long at
+14.0 ps, which the plan scaled to about -93 ps at 833 ps. The release 1.4 RTL places
at +17.0 ps (TNS 0) with no cut, because synthesis now works to 833 ps: before timing
repair only three endpoints of ``u_coefficient``'s slice product fail, by 5.1 ps, and
after it the worst classes are the slice products of the solver's multipliers. The same
RTL synthesized at 943 ps and placed at 833 ps reads -0.2 ps (run record *Placement
classes at 833 ps and RTL cuts*). At 833 ps the base then gained only 5 ps from
placement to sign-off (+17.0 to +22.0 ps), so release 1.6 asks the derivative's
placement for about +15 ps and gives its port and long-wire classes no credit for a
gain (design review, DG1).

The 2K derivative
=================

.. image:: images/routed_spares_2k.png
   :alt: routed layout of the 2K derivative in release 1.6, macro row along the north edge, logic strip below, statistics corridor near the east edge with the alpha slice east of it, spare groups as circles and revision tie pairs as squares

The picture shows the routed layout of release 1.6, which ``make final BLOCK=mar2k``
draws to ``build/flow2k/routed_spares.png``.

Outline
-------

The derivative fills a slot of the same ISP row as the base, so it keeps the base's
die height of 150.390 um (core 148.230 um, 549 rows) and takes its width from 53%
utilization at its first synthesis, counting the macros:

  core width = (standard-cell area + macro area) / 0.53 / 148.230 um

============================  ===========  ======================================
item                          area (um2)   note
============================  ===========  ======================================
7 x ``fakeram7_256x256``      19,551.0     33.25 x 84 um each
1 x ``fakeram_256x64``        702.2        16.72 x 42 um
standard cells, planned       9,600        specification, *Size and power of the
                                           derivative*
core at 53%                   56,300       about 380 um x 148.230 um
============================  ===========  ======================================

With the planned 9,600 um2 the core would be about 380 um wide and the die about 382 x
150 um. The first synthesis gave 7,981.8 um2 of cells (51,853 cells), because the plan's
figure is closer to the routed area, which includes scan, the clock tree and repair. At
53% that is a core of 359.424 um, a site rounded, and a die of 361.584 x 150.390 um
(54,379 um2). This width stays fixed for later netlists as the base's does. The floorplan
check holds the placed die to the 150.390 um height and the core to 53% at the cell
area of the first synthesis.

The requirements' 1.5:1 is the base's outline, and the derivative cannot take it. At
1.5:1 the same core would be about 291 x 194 um. The macro row with its pin channels
is about 304 um long (below), so it does not fit that width. Two rows of 84 um macros
would fit, but they leave about 20 um of the 194 um for the logic below them, where
the cells need about 60 um at 53%. The derivative's targets therefore state the die
height and the utilization in place of the aspect ratio (specification, *Releases*).

Macro row
---------

The row is built as in the base (*Macro row*): one row along the north edge, in the
order of the data flow, in facing pairs that share a 12 um pin channel, back to back
2.16 um apart between pairs, with a 1 um keep-out round every macro. Only the masters
and so the x positions change:

====  ================  ====================  ===========  ==========
pair  macro             master                orientation  x (um)
====  ================  ====================  ===========  ==========
1     ``u_band_hist``   ``fakeram_256x64``    MY           2.08
1     ``u_guide0``      ``fakeram7_256x256``  R0           30.80
2     ``u_guide1``      ``fakeram7_256x256``  MY           66.21
2     ``u_guide2``      ``fakeram7_256x256``  R0           111.46
3     ``u_coef0``       ``fakeram7_256x256``  MY           146.87
3     ``u_coef1``       ``fakeram7_256x256``  R0           192.12
4     ``u_coef2``       ``fakeram7_256x256``  MY           227.53
4     ``u_coef3``       ``fakeram7_256x256``  R0           272.78
====  ================  ====================  ===========  ==========

The row is 16.72 + 7 x 33.25 + 4 x 12 + 3 x 2.16 = 303.95 um long and, with its
keep-outs, ends at x = 307.03 um. The wide macros are 84 um tall like the base's, so
the logic strip below them is the base's height, from y = 1.08 to 63.32 um, and
``u_band_hist`` is 42 um tall, so the rows below it join the strip as before. The strip
carries input, band, moment, solver and output from west to east. Each macro's
``clk`` pin gets its own ``BUFx4`` at the floorplan, and the clock tree stage moves
the macro pins ahead of the registers and the wrapper input registers behind them, as
in the base (*Clock tree*, *Wrapper input registers*).

Statistics corridor and pins
----------------------------

The corridor is 18 um wide and keeps the base's distance from the east edge, so the
east region is 20.5 um wide as in the base. With a core wider than the macro row needs,
this leaves a zone of logic rows between the row's keep-out and the corridor, rather
than a wide east region that only the output port buffers may use. The corridor runs
from x = 322.05 to 340.05 um in the frozen core. The same two fences close it and
the region east of it, and the floorplan check applies the same rules to ``u_stats``,
``u_moment`` and ``u_solver``, whose instance paths are those of the base.

The pins keep the base's sides, layers and order. The west pins keep their places, the
east pins (``m_axis_*``) move to the new east edge at the same heights, and the north
and south pins (``stats_in_*`` and ``stats_out_*``) move east with the corridor. The
pin list of the derivative is written from the base's list by that rule
(``flow/pin_list.py --widen``), and the floorplan check compares every pin with it.

Power grid, bumps, spares and revision ties
-------------------------------------------

The grid is the base's (*Power grid*): the same straps, pitches and widths, the M8
and M9 mesh at 6.25 um under bumps on a 50 um grid in a VDD/VSS checkerboard centred
on the die, and the 16 um pad model. The bump grid follows the die, so the feed points
of the derivative's sign-off configuration are written from its own placed DEF. The
planned all-band power is about 105 mW, 83 mW of it in the macros. Over the die of
54,379 um2 that is 1.9 mW for every 1,000 um2, the same as the base's 64.0 mW over
33,767 um2, so we expected a drop of about the base's share of the 2.4% limit (0.90%
and 1.02% in release 1.4). Sign-off measured 102.4 mW and 0.95% and 1.05%. At 1.2 GHz
the expected 117 mW (specification, *Size and power of the derivative*) is 2.2 mW for
every 1,000 um2, as the base's 72.3 mW at 1.2 GHz, whose drop is 1.02% and 1.16%.

Taps, end caps, scan flops, the clock tree rules and the routing layers are those of
the base. The spare groups follow the base's rules (*Spare cells*): the same group of
18 cells, every standard cell within 30 um of a group, at least four groups within 30
um of the register file's write decode, and 0.5 to 1.2% of the standard-cell area. The
write decode is taken as the mean of 54 flops in the derivative, whose width register
has 12 bits. The grid of sites is laid out the same way over the wider strip, its four
pin channels, the zone west of the corridor, the corridor and the east region, and
holds 48 sites against the base's 38, two of them below the band history to bring a
fourth group within reach of the write decode. A group takes 2.09 um2, so the share
limit of 1.2% allows one group for every 174 um2 of standard-cell area in the routed
layout, and 48 groups need about 8,400 um2. The
twelve revision tie pairs are placed as in the base, and carry the derivative's values
(``ID`` 0x4D320108 and IDCODE 0x14D32001).

Layout at 1.2 GHz
-----------------

From release 1.6 the derivative's synthesis, placement, tree, repairs and routing read
the 1.2 GHz grade file, and its one layout is signed off at both grades. The first
placement at 833 ps, on the RTL of release 1.5, failed before timing repair at 44
endpoints in five classes (run record *The 2K derivative at 833 ps*). The worst was the
BIST compare of a wide read word into a collar's fail address (-19.7 ps), three more were
solver arithmetic inside one unit, and the last was the alpha stream's handshake
(-0.3 ps), which crossed about 180 um from the east pins to the output unit. No class
came from the guide read, which runs from the macros' read registers through the 8:1
select into the line buffer, or from the macro feeds. So the macro row keeps its order,
and the lane select stays where it is (design review, DG2).

Two changes came out of that placement. The repairs' default price of speed traded the
solver's slack for area, and left placement at -16.0 ps, worse than before the repair.
The derivative's settings now value 1% of the period at 10% of area
(``area_per_period``), and with nothing else changed placement then read +13.4 ps at
the same area. The alpha handshake, a port class, gets no credit for a gain between
placement and sign-off, because the base's alpha class lost 7.4 ps there at 833 ps. The
RTL therefore adds a register slice between the output unit and the pins
(specification, *Alpha slice of the derivative*), and the east fence, which held only
the port buffers of ``m_axis_*`` in release 1.5, now also takes the slice's module
(``g_alpha_slice`` in ``east_modules``). Its 24 registers are placed at x = 342 um,
beside the pins, and the output unit reaches them through a full cycle. A placement
repair aimed 10 ps above zero was tried as well and dropped, because it gave less
routed slack for more area.

On the netlist with the slice, placement left one solver class at -15.8 ps, six
endpoints of the product in ``u_second_step``, 25 cells deep. That is below the +15 ps
that the review asked of placement (design review, DG1), but it is arithmetic inside
one unit, not a port or long-wire class. After the tree and its repair, before routing,
the worst setup slack was +30.1 ps at SS with propagated clocks. The clock-gate enables
read -76.5 ps after the tree and before its repair (the gate of the line buffer's write
buffer) and +101.0 ps after it. Global routing ended with 36 edges over their adjusted
capacity, all with free tracks, and the router with no violations. The routed layout
reads +41.9 ps of setup at SS and +6.9 ps of hold at FF in the flow, on the final SPEF,
with 699 hold buffers, and sign-off read +41.9 ps and +7.0 ps at ``mar2k1200``.

Figures
-------

The figures of release 1.5 come from the derivative's layout at commit 5c70d63 and its
sign-off at ``mar2k`` (run record *Release 1.5*), laid out at 943 ps. Those of release
1.6 come from its layout at 833 ps (run record *The 2K derivative at 833 ps*) and the
release run. Setup and hold give the flow's figure on its final SPEF, which release 1.5
took from the router's own extraction, and sign-off's in parentheses, at ``mar2k`` in
release 1.5 and at ``mar2k1200`` in release 1.6.

=====================================  ======================  ====================================
figure                                 release 1.5             release 1.6
=====================================  ======================  ====================================
die                                    361.584 x 150.390 um    361.584 x 150.390 um
core                                   359.424 x 148.230 um    359.424 x 148.230 um
utilization at the floorplan           55.2%, taps included    55.6%, taps included
cells after synthesis                  51,853                  54,686
standard-cell area (LEF), routed       9,690 um2               9,912 um2
design area, macros included           30,109 um2              30,331 um2
worst setup slack at placement         +11.8 ps at 943 ps      -15.8 ps at 833 ps
after the tree and its repair, SS      n/r                     +30.1 ps
worst setup at SS, routed              +26.9 (+31.2) ps        +41.9 (+41.9) ps
worst hold at FF, routed               +9.3 (+2.2) ps          +6.9 (+7.0) ps
hold buffers                           508                     699
global route, edges over               19                      36
spare groups                           48 (864 cells)          48 (864 cells)
spares: share of standard-cell area    1.03%                   1.01%
spares: farthest cell from a group     26.1 um                 27.4 um
static drop at 1.06 GHz, VDD / VSS     0.95% / 1.05%           0.83% / 1.04%
static drop at 1.2 GHz, VDD / VSS      not signed off          0.94% / 1.18%
=====================================  ======================  ====================================
