===========================
The 2K derivative at 833 ps
===========================

Release 1.6 closes the derivative ``mar2k_top`` at the 1.2 GHz grade. Its synthesis,
placement, tree, repairs and routing now read ``constraints/mar_grade_1200.sdc``, and one
layout is signed off at levels ``mar2k1200`` and ``mar2k``. All runs below used 8 threads
(``make BLOCK=mar2k``) on the 1.5 floorplan: same outline, pins, macro row and fences.
Placement writes its endpoint classes itself (``flow/path_classes.tcl``).

First placement, before any change
==================================

Synthesis at 833 ps gave 54,921 cells (11.9% SLVT, 8,211 um2 against 7,982 um2 at
1.06 GHz). Before timing repair 44 endpoints in five classes failed:

========================================================  =========  ==========  =====
class (launch -> capture, register)                       endpoints  worst (ps)  depth
========================================================  =========  ==========  =====
u_coef3 -> u_collar_coef3 fail_addr                       24         -19.7       13
u_solver.u_second_step -> u_second_step partial           12         -7.0        19
u_solver.u_coefficient -> u_coefficient partial           3          -4.2        16
u_solver.u_product -> u_solver.u_exponent_hold q          3          -0.7        14
m_axis_tready -> u_output count                           2          -0.3        10
========================================================  =========  ==========  =====

By cause, the first is the BIST compare of a wide read word into the collar's fail
address, the next three are solver arithmetic inside one unit, and the last is the alpha
stream's handshake, which crosses about 180 um from the east pins to the output unit's
FIFO (its stream registers stood at x = 190 to 260 um, the pins at 361 um). No class came
from the guide read family (the macros' read registers through the 8:1 select into the
line buffer), so its lane select stays where it is.

After repair the placement read -16.0 ps (TNS -44.1 ps), worse than before it. The
repair had resized 19,772 cells, 15,842 of them to another threshold, and stopped with
the note that further steps "gained less than they cost": its default price of speed
traded solver slack for area. The worst class was ``u_coefficient`` partial at -16.0 ps
with a 20-cell path of full adders, then ``u_second_step`` partial (-8.6) and
``u_offset_scale`` partial (-5.8). The alpha classes read +7.1 ps (``u_output`` to
``m_axis_tdata``) and +12.9 ps (``m_axis_tready`` to ``count``) on ideal clocks.

Changes
=======

Price of speed. The derivative's repairs now value 1% of the period at 10% of area
(``area_per_period`` in the settings, given to the router by the hooks). Placed again with
nothing else changed, the worst slack was +13.4 ps (TNS 0) at the same area (30,077 um2
against 29,892 um2 in release 1.5), and every class below +30 ps was solver arithmetic.

Alpha register slice. The port classes get no credit for a gain from placement to
sign-off (the base's alpha class lost 7.4 ps there), and at 1.5's layout the ready path
would be about -21 ps at 833 ps. A two-entry register slice now stands between the
output unit and the ``m_axis`` pins in the derivative alone (``g_alpha_slice``), fenced
into the strip east of the statistics corridor. Its 24 registers lie at x = 342 um, so
the ports see only the slice, and the output unit reaches the slice through a full
cycle. The base keeps its netlist (md5 83215447...).

Tried and dropped. A placement repair aimed 10 ps above zero gave +4.9 ps placed but
+17.4 ps routed in the flow, against +35.9 ps without it, and 60 um2 more area.

Final form
==========

The slice changes the netlist (54,686 cells), and this placement's repair left one
solver class at -15.8 ps (``u_second_step`` product, six endpoints, 25 cells deep, in one
unit). After the tree and its repair, before routing, the worst setup slack was +30.1 ps
at SS in func, tap and mbist, with propagated clocks, scan flops, gates and uncertainty.
The clock-gate enables read -76.5 ps after the tree and before repair (the line buffer's
write buffer gate) and +101.0 ps after it.

.. code-block:: text

   path classes: placement before timing repair, 102 endpoints below 0 ps in 8 classes
   place: worst setup slack -15.8 ps, TNS -15.8 ps
   cts before repair: clock-gate enables: 94 gates, worst setup slack -76.5 ps at u_linebuf.g_write_buffer[0].u_buffer_gate.u_icg/ENA
   cts func: func_ss            30.1          0.0       27.2          0.0
   final tap: tap_ss             41.9          0.0       31.4          0.0
   final tap: tap_ff            217.5          0.0        6.9          0.0

Sign-off (``--only slack,electrical`` at ``mar2k1200``) read +41.9 ps of setup at SS and
+7.0 ps of hold at FF, with electrical passing.

Results
=======

Slack is the flow's on the extracted routes (after the final extraction moved to
OpenROAD, run record *Routed hold of the flow and of sign-off*), and sign-off's follows
in parentheses.

==============================  ==================  ====================  ===================
figure                          first placement     price of speed        slice (final form)
==============================  ==================  ====================  ===================
synthesis cells                 54,921              54,921                54,686
placed worst setup              -16.0 ps            +13.4 ps              -15.8 ps
after tree and repair, SS       n/r                 +3.5 ps               +30.1 ps
worst setup at 833 ps, SS       n/r                 +35.4 ps              +41.9 (+41.9) ps
worst hold, FF                  n/r                 +2.5 ps               +6.9 (+7.0) ps
global route, edges over        n/r                 n/r                   36
router violations               n/r                 0                     0
design area, macros included    29,892 um2 placed   30,077 um2 placed     30,331 um2 routed
==============================  ==================  ====================  ===================

The "price of speed" column was routed without the slice, and its flow figures came from
the router's own extraction; the sign-off run on it stopped when two levels ran side by
side and the machine ran out of memory, so it has no sign-off figures.
