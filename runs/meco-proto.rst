===================================================
Metal-only ECO: prototype on the release 1.2 layout
===================================================

Release 1.3 will change its function through spare cells and revision bits by metal
alone: no cell is added, moved or resized, M5 to M9 and V4 to V9 stay exactly as in the
base, and no existing wire or via is removed, except the shapes on a pin that leaves its
tie net. That stage (then ``make meco``) was built and tried on the signed-off release 1.2
layout with eight made-up changes, since the 1.3 base with its spares is not yet
available.

How the stage works
===================

The change table (``MECO_TABLE``, here ``flow/meco_proto.tsv``) has one row per pin,
with tab-separated columns:

==========  ==============================================================
column      content
==========  ==============================================================
action      ``branch`` (join an existing net), ``new`` (join a new net) or
            ``cut`` (leave the tie net and stay open)
instance    instance name as in the netlist, brackets unescaped
pin         pin of the cell
net         the net that the pin joins, ``-`` for a cut
was         the pin's net in the base, ``-`` for an open pin
reason      free text
==========  ==============================================================

The stage refuses a row whose ``was`` differs from the base, a pin that leaves a net
other than a tie net (a net with a ``TIEHI`` or ``TIELO`` pin), a ``branch`` to a net that
the base lacks and a new net of fewer than two pins. Rows apply in order, so a tie cell
that loses its load in one row can drive a new net in a later one. New nets get readable
names (``eco_dr_shift18_scan_low``).

``flow/meco_route.py prepare`` applies the table to a copy of the base DEF. A pin that
leaves its tie net loses the via or wire of that net that overlaps the pin, and nothing
else, with two exceptions. Where the net still joins two pins or more, the dead stub
behind the cut is removed back to the first junction, because the router counts a dead
end there as a violation. Where the net keeps no pin at all, its whole wire goes, because
the sign-off timer reads a net without connections in the parasitics as a syntax error.
Both are limited to M1-M3, and every removed shape is listed in ``build/meco/cuts.tsv``.

The router routes every pin of a net anew and never starts from a wire that it is given,
so each branch becomes a two-pin net of its own, from the new pin to the nearest pin of
the net it joins (a clock pin of the leaf for a clock net). The scratch layout for the
router holds every other wire as a special net, the changed net included, and leaves out
only the changed net's vias on that nearest pin, which would otherwise shut the pin in.
``flow/meco_route.tcl`` routes the branch nets and the new nets on M2-M4, with M1 reached
only through V1 at the pins. If a start pin is still shut in, the router stops at once,
the pin goes on an avoid list and the stage prepares again. That happened once while the
stage was being built, at ``_086440_/A3``, under the floating wire of a tie net that the
stage now removes; the final run needed no retry.

``flow/meco_route.py splice`` appends each branch's wiring to its net in the patched DEF
and drops a branch via that repeats a via of the net. It refuses any branch wire outside
M1-M4 and V1-V3. ``flow/meco.tcl`` reads the result, runs the router's rule check over the
whole layout and the wiring check, and writes ``final.odb``, ``final.def``, ``final.v``,
``final_pg.v`` and ``final.spef`` (extraction as in the routing stage). Fill needs no
change, since no cell moves. ``compare`` then checks the result against the base, and
``flow/meco_slack.tcl`` times the changed nets on the base and on the result.

The prototype changes
=====================

=====================================================  ======  ============================  =================================
pin                                                    action  net                           case
=====================================================  ======  ============================  =================================
``u_tap.dr_shift[17]$_DFFE_PP_/SI``                    branch  ``_011044_``                  tied pin to a signal net
``u_solver.u_offset_scale.b_taken[0]$_DFF_P_/D``       branch  ``_002662_``                  tied pin to a signal net
``u_tap.dr_shift[7]$_DFFE_PP_/SI``                     branch  ``clknet_leaf_10_tck``        tied pin to a clock leaf (M4-M7)
``u_solver.u_covariance.g_mul[0]...b_taken[12]/D``     branch  ``clknet_leaf_9__012357_``    tied pin to a clock leaf (M5)
``u_tap.dr_shift[17]$_DFFE_PP__3769/L``                new     ``eco_dr_shift18_scan_low``   new net between two tied pins
``u_tap.dr_shift[18]$_DFFE_PP_/SI``                    new     ``eco_dr_shift18_scan_low``   new net between two tied pins
``u_solver.u_offset_scale.b_taken[1]$_DFF_P__3660/L``  cut     (open)                        revision bit leaves its tie-low
``u_solver.u_offset_scale.b_taken[0]$_DFF_P__3669/H``  branch  ``net3660``                   revision bit to a tie-high
=====================================================  ======  ============================  =================================

Release 1.2 has no tie cell with an open output, so the two tie cells that the new net
and the revision bit use are freed by the first and second rows. The clock branches
connect a clock to a data pin, which no real change would do, and they miss hold.

Results
=======

Each branch is short, on M2 to M4 (M1 only in the V1 landings):

============================  ======================  ===========  ====
net                           starts from             length (um)  vias
============================  ======================  ===========  ====
``_002662_``                  ``QN`` of the flop      1.07         5
``_011044_``                  ``_086440_/A3``         0.31         3
``clknet_leaf_10_tck``        ``CLK`` of the flop     0.43         5
``clknet_leaf_9__012357_``    ``CLK`` of a neighbour  0.68         5
``net3660``                   ``D`` of the bit        2.74         4
``eco_dr_shift18_scan_low``   (new net)               1.71         5
============================  ======================  ===========  ====

The checks on the result:

===============================================  =====================================
check                                            result
===============================================  =====================================
router rule check, whole layout                  0 violations
wiring check                                     20 dead ends, on three tie nets left
                                                 with one pin (``net3662``,
                                                 ``net3677``, ``net3777``)
cells and places, supply wiring (``compare``)    unchanged
connections, DEF and written netlist             8 pins change net, as in the table
shapes on M5-M9 and V4-V9                        129,115, all unchanged
shapes of other nets on M1-M4                    unchanged but the 17 cut statements
new shapes                                       107, on M1-M4 and V1-V3
changed nets, pins joined by metal               all
sign-off ``frozen`` (ports, pins, pin order,     16 of 16 items pass
outline, base layers, M5-M9, V4-V9)
sign-off ``routing``                             5 of 5 items pass: 0 of 56,627 nets
                                                 open, 0 shorts, 0 violations
sign-off ``slack``                               90 of 105 items pass; hold fails on
                                                 the two clock branches only
===============================================  =====================================

The compare step was seen to fail on four planted faults: an M5 wire moved by 1 nm, a
pin moved to another net, an M2 wire of an untouched net dropped, and the via at the new
pin of a branch removed (an open). The router's rule check counted two violations (a short and a
minimum area) where a second V1 was planted 36 nm from a branch via.

Sign-off reports ``cells_removed = 1``. That is the tie-low cell of the revision bit,
whose only pin is now open, so the netlist written from the DEF gives it no connection;
its ``base_layers`` item passes. ``nets_rerouted = 11`` counts the six nets that gained
wire and the five tie nets that only lost shapes (two of them removed with their floating
wire). ``compare`` finds the other wires of all eleven unchanged. The other figures are
``cells_added``, ``cells_resized`` and ``cells_moved`` = 0. The sign-off configuration
(``build/meco_try.toml``, not committed) is ``signoff/mar.toml`` with the ECO's DEF and a
``[frozen]`` table on the base, run as ``--only frozen,routing,slack``.

Timing of the changed nets, worst path through each net and into each new pin, in ps:

============================  ========  =============  ============  ============  ===========
net                           scene     setup before   setup after   hold before   hold after
============================  ========  =============  ============  ============  ===========
``_002662_``                  func_ss   53.3           48.6          81.7          86.5
``_002662_``                  func_ff   465.1          465.0         32.6          35.4
``_011044_``                  shift_ss  19,190.4       19,181.1      82.4          73.5
``_011044_``                  shift_ff  19,300.6       19,296.8      35.9          27.3
``clknet_leaf_10_tck``        shift_ff  (none)         9,384.5       (none)        -2.7
``clknet_leaf_9__012357_``    func_ss   (none)         398.7         (none)        -4.7
``clknet_leaf_9__012357_``    func_ff   (none)         419.2         (none)        -6.8
============================  ========  =============  ============  ============  ===========

The tie nets carry no timing. Sign-off's own timing agrees: in every mode hold misses
by 5.3 ps at SS, 7.5 ps at TT and 7.1 ps at FF into ``b_taken[12]/D``, and by 1.4 ps at TT
and 3.5 ps at FF into ``dr_shift[7]/SI``. Its worst setup slack is +33.8 ps, as for
release 1.2. In the stage's own timing, setup of the whole block at SS in func went from
+26.7 to +31.4 ps.

The whole stage took 77 s on 8 threads: about 10 s for each prepare, 4 s for routing, 3 s
for the checks and extraction, 25 s for ``compare`` and the rest for the two timing
sessions.

What did not work
=================

The first try kept each changed net as a regular net with its old wiring. The router then
routed anew the two clock nets that have wire above M4 (108 um for branches of about
1 um) and dropped the dead end on the revision bit net. Making the changed net's old
wiring special and the net regular again did not help either: the router ignored that
wiring and routed all pins of the net in full (107 um, 170 vias). Both ways stay out of
the stage, and ``tools/README.rst`` has the router's messages.

What is open
============

- A branch starts from a pin, never from the middle of a wire, so a pin far from every
  pin of its net gets a long branch. The spare groups of 1.3 sit beside their leaves, so
  this is expected to matter little.
- A branch via that lands close to the net's own via on the start pin, rather than on
  it, would fail the rule check and needs another start pin by hand (the avoid file).
  It did not happen here.
- The slack table covers func and shift at SS and FF (``MECO_MODES``). Sign-off times
  every mode.
- The GDS of the result was not made, and signoff's ``drc`` and ``lvs`` were not run on
  it.

After the prototype
===================

On the release 1.3 base the stage became ``make eco-route`` with the committed map
``eco/spare_map.tsv`` as its table, and it changed in four ways (run record *Metal-only
ECO of release 1.3*): a ``move`` row takes a pin off a signal net; the via of a pin that
leaves a signal net goes but its upper pad stays as a patch, so the wire behind keeps its
area and line ends, and nothing is pruned; a net that a cut opens, or that the result's
rule check names, and that lies wholly on M1 to M4 is routed again; and a branch whose
start the rule check names starts from the next pin of its net in the next round.
