==========================
Fenced statistics corridor
==========================

Before this run the statistics corridor was only a stretch of pins. Global placement
filled the whole core to its target density, and the solver spread into the 18 um
corridor and the 20 um strip east of it. On the layout of the unchanged flow the new
floorplan check reads:

.. code-block:: text

   FAIL: 53 statistics flops lie outside the corridor, such as ['u_stats.data_q[0]$_DFF_P_ at x 184.25', ...]
   FAIL: 11033 cells of u_moment and u_solver reach east of the corridor's west edge at 184.96 um, ...
   FAIL: 5537 cells outside the statistics stages lie in the corridor, ...

So the solver's wires, and with them the covariance sums from the moment unit, ran
through the corridor that the statistics bus needs.

We fenced the core east of the macro row with two regions, as "Statistics corridor" in
the floorplan document describes. The corridor holds the statistics stages and the strip
east of it the output port buffers. The layout tool closes a region to all cells outside
its group, whatever the region's type, so nothing else can enter either of them. The
buffers needed care. Port buffers join no group, and those added by the repairs mostly
take the group of their driver, even where they serve only cells outside the fence.
Placement and global routing therefore regroup every movable cell by the membership rule
just before they legalize, and a cell that leaves a fence is first put at the centre of
the cells it is wired to.

With the fence the west part of the core has about 15,300 um2 of rows for 9,500 um2 of
cells, which is exactly the old target density of 62%. The first fenced run kept that
target, and the placer had no room left to pull connected cells together. Global
routing then ended with one overflowing edge and the routed wire grew by 7%. At a target
of 66% the placed slack went from +17.9 to +22.1 ps and the wire came back to the
length of the unfenced layout.

The sign-off electrical check then failed on the fenced layout at 66%, with 16 ``SE``
pins at SS up to 0.345 ns of slew against the Liberty limit of 0.32 ns. The flow's own
report was empty, because every mode holds ``scan_en`` by case analysis and the timer
then computes no slew on the scan enable tree. The tree is built during global placement
and is poor in both layouts (about 13,700 um of half-perimeter on its nets after
placement). The unfenced run passed only because the setup repair after the clock tree
happened to rebuild most of it (7,478 um after routing, worst slew 0.226 ns). Two changes
fixed it:

- The repair of slew and load on the global routes runs with ``scan_en`` free, so it sees
  the tree. With case analysis lifted the timer read 0.533 ns where sign-off read 0.517.
- ``SE`` pins belong to no fence. Before this, a scan enable buffer that served only
  statistics flops at placement joined the corridor's group and stayed in the corridor
  after the clock tree step had given it solver flops to drive.

The log lines of the final run:

.. code-block:: text

   place: fences regrouped 526 cells, 1545 in the statistics corridor, 12 east of it
   place: worst setup slack 22.1 ps, TNS 0.0 ps
   route: fences regrouped 14 cells, 2043 in the statistics corridor, 12 east of it
   statistics corridor from x 184.96 to 202.96 um: 514 flops and 1545 cells of the statistics stages, 32835 cells of u_moment and u_solver west of it
   floorplan check passed
   PASS  electrical   31 of 31 items passed, 149 s
   PASS  slack        105 of 105 items passed, 150 s

The worst placed path is still a solver multiplier
(``u_solver.u_second_step.partial[1][24]`` at +22.1 ps, against ``partial[1][23]`` at
+14.3 ps before).

One more change came out of the first fenced run. The layout tool names a tie cell that
it splits off after the register it feeds, and a new ``TIEHI`` called
``u_tap.test_mode$_DFFE_PN0P__4479`` stopped the clock tree step, because the
constraints' helper ``mar_register_output`` found two outputs for ``u_tap.test_mode*``.
The helper now counts only ``Q`` and ``QN`` pins. The constraints are an input of
synthesis, which therefore ran again and gave a netlist with the same sha256.

Every run is ``make final FLOW_THREADS=4`` on the S = 8 netlist (48,125 cells). Timing is
the flow's own, setup at SS in the worst mode and hold at SS and FF, on extracted routes
except for the placed line. Sign-off figures are from ``--only slack,electrical`` on the
final run and from ``--only electrical`` on a rebuild of the unfenced flow.

================================  ==============  ==================  ==================
figure                            no fence        first fence (62%)   final
================================  ==============  ==================  ==================
worst setup at placement          +14.3 ps        +17.9 ps            +22.1 ps
TNS at placement                  0               0                   0
global route usage                17.43%          18.56%              17.90%
first global route overflow       none            1 gcell edge        2 gcell edges
global route wire                 467,212 um      490,693 um          473,226 um
routed wire                       351,697 um      375,207 um          359,158 um
router violations                 0               0                   0
worst setup, routed               +33.6 ps        +31.4 ps            +36.2 ps
worst hold SS, routed             +20.6 ps        +17.2 ps            +27.0 ps
worst hold FF, routed             +8.7 ps         +8.8 ps             +10.2 ps
sign-off setup and hold           n/r             n/r                 +41.0 and +9.9 ps
sign-off electrical               pass            n/r                 pass
design area                       19,211 um2      19,206 um2          19,209 um2
cells without fill                61,776          61,919              61,736
repair buffers                    7,019           7,001               6,746
solver cells east of 184.96 um    11,033          0                   0
other cells in the corridor       5,537           0                   0
================================  ==============  ==================  ==================

The corridor figures are those of the floorplan check on the placed DEF. On the DEFs of
the clock tree step, the global routes and the routed layout of the final run it passes
as well. The two overflowing edges of the final run lie below the corner of ``u_guide1``
(x = 57 and 62.7 um), far from the corridor. They exceed the adjusted capacity by one
track each and have free tracks, the global route after the repairs kept one of them,
and the router finished without a violation. Note that the layout tool does not repeat a run exactly: two rebuilds of the
same inputs have differed by 3 ps of setup slack, and the fenced layout at 66% before the
scan enable changes had 351,166 um of routed wire and no overflow. Placement took 42 s
with the fence and 49 s without, the clock tree step 38 s and 54 s, and routing 36 s and
38 s, with other work on the machine.

Not checked
===========

Of sign-off only the groups named above ran on the final layout, and the early run on
its placement (``make early``: lock, placement, constrained, exceptions and sdc pass).
The hand-off views were not rebuilt. The placed netlist was proved equal to the RTL
(``make equivalence``), and the flow's CI checks on the placement pass. Each setting ran
with one placement seed only.

Planted faults
==============

Two faults show that the check catches a misplaced cell: ``floorplan_solver_flop_east``
moves the first ``u_solver`` flop 10 um inside the east edge, and
``floorplan_stats_flop_west`` moves the first ``u_stats`` flop to x = 100 um. By hand on
a copy of ``placed.def`` the check exits 1 with these lines:

.. code-block:: text

   FAIL: 1 cells of u_moment and u_solver reach east of the corridor's west edge at 184.96 um, such as ['u_solver.cofactor_shift[0]$_DFF_P_']
   FAIL: 1 statistics flops lie outside the corridor, such as ['u_stats.data_q[0]$_DFF_P_ at x 100.00']

The sign-off fault check (``--only faults``, 155 s) caught both, with 15 of its 16 items
passed. The item that failed is ``abstract_pin_direction``, whose check fails even
without the fault because this build has no hand-off views (``make views`` was not
run). The check also fails on a DEF without a NETS section, on a net it cannot parse and
on a pin that the LEF does not have.
