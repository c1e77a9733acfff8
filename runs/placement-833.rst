==========================================
Placement classes at 833 ps and RTL cuts
==========================================

Release 1.4 closes the layout at the 1.2 GHz grade. Before we changed any RTL, we placed
the release 1.3 function (the bypass folded in, SOLVE_CYCLES = 8) with the flow's
constraints at 833 ps and grouped the setup endpoints by the unit that launches and the
unit that captures, with the capturing register's name and the logic depth of each
class's worst path. Placement writes these tables itself (``flow/path_classes.tcl``):
``build/flow/place/classes_unrepaired.tsv`` lists the endpoints that fail after
``repair_design`` and before timing repair, and ``classes.tsv`` those below +30 ps after
legalization. Runs A, C, D and E used 8 threads on the sources of commit a5ea250, C to E
with their one change each. Run B used 4 threads on commit 03e19d9 with synthesis
reading the 1.06 GHz grade file.

Runs
====

A. Release 1.3 function synthesized at 833 ps (the flow as committed). Synthesis
gives 47,160 cells, 10.3% SLVT. Only three endpoints fail before timing repair, all in
``u_coefficient``'s slice product:

==========================================================  =========  ==========  =====
class (launch -> capture, register)                         endpoints  worst (ps)  depth
==========================================================  =========  ==========  =====
u_solver.u_coefficient -> u_solver.u_coefficient partial    3          -5.1        15
==========================================================  =========  ==========  =====

After timing repair and legalization the worst setup slack is +17.0 ps (TNS 0), and
163 endpoints in 11 classes sit below +30 ps. Ten of the classes are slice products
(``partial``) of solver multipliers, and one is the covariance bias:

==========================================================  =========  ==========  =====
class                                                       endpoints  worst (ps)  depth
==========================================================  =========  ==========  =====
u_solver.u_second_step -> u_second_step partial             18         +17.0       21
u_solver.u_covariance -> u_covariance partial               18         +18.2       21
u_solver.u_cofactor -> u_cofactor partial                   39         +18.8       19
u_solver.u_coefficient -> u_coefficient partial             18         +20.2       19
u_solver.u_product -> u_product partial                     30         +21.0       21
u_solver.u_second_error -> u_second_error partial           15         +21.5       19
u_solver.u_squares_hold -> u_covariance bias_stage          9          +22.5       22
u_solver.u_first_step -> u_first_step partial               6          +25.3       17
u_solver.u_offset_scale -> u_offset_scale partial           6          +26.9       14
u_solver.u_first_error -> u_first_error partial             3          +28.2       20
m_axis_tready -> u_output count                             1          +29.4       11
==========================================================  =========  ==========  =====

Routed by the flow, the same layout has +19.3 ps at SS and +6.0 ps of hold at FF.

B. The same RTL synthesized at 943 ps and placed at 833 ps. This is the netlist that the
plan's estimate of about -93 ps was drawn from. Synthesis gives 46,197 cells (6.6%
SLVT). Before timing repair 129 endpoints in 7 classes fail, the worst at the alpha
stream's ready input (``m_axis_tready`` to ``u_output`` count, -41.1 ps) and in the
second Newton step's final sum (``u_second_step`` product, -37.0 ps, depth 32). The
covariance bias does not fail there, because ``repair_design`` already buffers its
63-load select. After repair the worst is -0.2 ps (``u_second_step`` product), and the
routed layout ends at +13.9 ps.

The speed of release 1.4 therefore comes from synthesis working to the 833 ps clock,
which maps the long paths with faster cells (1.3% more standard-cell area at synthesis, 2.1% more cells). Placed
timing at 833 ps is +17.0 ps, above the -10 ps that the plan asks of the RTL, before
any RTL cut.

Cuts tried
==========

Each cut passed the locked bench (17 of 17) and was placed on its own from run A's
commit. None improved the placed slack, and the change in cell count is mostly
synthesis choosing other structures for unrelated logic (run D's ``u_moment`` class,
for example, is not touched by the change):

=======================================  ======  =======  ===========  =================================================
run                                      cells   placed   area (um2)   worst before timing repair
=======================================  ======  =======  ===========  =================================================
A, release 1.3 function                  47,160  +17.0    18,584       u_coefficient partial -5.1 (3 endpoints)
C, u_coefficient in 4 slices of 7 bits   48,126  +14.1    18,638       u_linebuf -> u_output active -3.8 (5 in 2 classes)
D, u_second_step in 3 slices of 9 bits   46,809  +10.7    18,527       u_coefficient partial -7.2 (6 in 2 classes)
E, 81 x epsilon registered once          47,946  +16.7    18,627       u_moment sum_g -79.2 (24 in 4 classes)
=======================================  ======  =======  ===========  =================================================

Area is the design area at placement, macros included (10,182.5 um2 of it). In run E
the covariance bias class leaves the list below +30 ps, but the worst placed paths are
the slice products, which that cut does not touch. Run C moves the worst to
``u_cofactor`` (+14.1 ps) and run D to ``u_cofactor`` as well (+10.7 ps).

We kept the multiplier's own stage parameter (commit a5ea250, the same netlist byte for
byte) and made no cut, since none gave a placed gain for its flops and cells. Run E
is safe in function (a frame starts only once the output unit is no longer busy, so the
frame copy cannot change under a window in flight) and stays the first cut to take if a
later change makes the covariance bias critical. Its patch is kept beside this record
(``runs/placement-833-bias.patch``).

What was not checked: the trial cuts were placed only, not routed or signed off, and
each was synthesized once, so the spread of synthesis between equal netlists is
estimated from runs A to E, not measured.
