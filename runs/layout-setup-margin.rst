===============================
Bump-grid mesh and setup margin
===============================

The power grid was rebuilt for the bump grid (M7 straps at 7.2 um instead of 10.8 um,
M8 and M9 straps of 2.0 um at 6.25 um). We ran the whole flow again on it, with nothing
else changed. Routing stayed easy, but the worst setup slack fell from +20.7 ps to
+10.0 ps at SS:

.. code-block:: text

   u_solver.u_second_step.b_taken[17]$_DFF_P_ -> u_solver.u_second_step.partial[1][24]$_DFF_P_/D
   1118.13 data arrival time                                  10.05 slack (MET)

This is a solver multiplier path of 18 cells, and the repairs had simply stopped once it
met. The setup repairs after the tree and on the global routes now aim 15 ps past the
clock. That took the path back to +30.7 ps with a slightly smaller design, since the
repair then trades fewer cells for slack near the end.

=================================  ================  ================
figure                             no setup margin   15 ps margin
=================================  ================  ================
worst setup, SS (flow)             +10.0 ps          +30.7 ps
worst hold, FF (flow)              +6.7 ps           +9.6 ps
worst setup, sign-off              +16.4 ps          n/r             
worst hold, sign-off               +6.5 ps           n/r             
global route usage                 17.3%             17.4%
overflow                           1 gcell edge      none
router violations                  0                 0
hold buffers                       5,359             5,316
design area                        19,215 um2        19,206 um2
cells without fill                 61,832            61,793
=================================  ================  ================

Figures marked n/r were not recorded. With the margin, the clock tree stage takes 44 s and 5.2 GB, routing 34 s and 4.1 GB.
