=====================================
Metal-only ECO of release 1.3
=====================================

The bypass of release 1.3 (specification, *Bypass*) built from the spare cells and
revision tie cells of the routed 1.3 base, with no cell added, removed, moved or
resized and only M1 to M4 and V1 to V3 changed. The figures are those of ``make
eco-route`` on the base of the release build (run record *Release 1.3*); the layout
stages repeat exactly, and the clean build gave the same map, the same cuts and the
same comparison.

The logic
=========

``eco/bypass_gates.txt`` writes the patch's new registers and gates in the spare
kinds. A spare flop has only QN, so each register keeps its true value and gates take
its complement where they need it. Its scan input and scan enable serve as the load
path and its enable (next state = SE ? SI : D), so an enabled register needs no
multiplexer, and a synchronous reset is a NOR with the reset in both paths:

.. list-table::
   :header-rows: 1

   * - register
     - spare flop
     - SE (load) / SI / D
     - clock leaf
   * - ``bypass_reg``
     - ``spare_g23_sdfh1``
     - write of 0x0C / ``cfg_wdata[0]`` and not reset / itself and not reset
     - ``clknet_leaf_2_clk_cfg``
   * - ``committed_bypass``
     - ``spare_g23_sdfh2``
     - ``commit_write`` / ``bypass_reg`` and not reset / itself and not reset
     - ``clknet_leaf_2_clk_cfg``
   * - ``send_data[53]``
     - ``spare_g34_sdfh1``
     - ``send_start`` / committed bit / itself
     - ``clknet_leaf_1_clk_cfg``
   * - ``isp_bypass``
     - ``spare_g15_sdfh1``
     - internal scan enable / itself / send bit
     - ``clknet_leaf_1__012386_`` (capture gate)
   * - ``bypass_q``
     - ``spare_g38_sdfh1``
     - ``start_frame`` / received bit / itself
     - ``clknet_leaf_49_clk_isp``

The received bit holds its value while the internal scan enable is on, since it is on
no chain and its gate is open in shift; with the enable off it loads the send bit on
the capture gate's clock, as the other received bits do. The frame copy reads a port
through ``start_frame``, so it takes the leaf of ``u_linebuf.alpha_core_q[0]``, a port
register of the same stage, whose arrival lies near the mean of the port registers.

The gates: the write decode of 0x0C (NAND2, NOR2, NAND2, NOR2 on the port nets and the
base's ``write_accept`` with address[7:4] = 0), the register bit's load and hold terms
(an inverter and three NOR2), three inverters for true values, the band and edge
clearing (two NAND2 and two inverters), and the read term (a NAND2, a NOR2 and a NAND2
for address 0x0C and ``read_select``, an inverter and an OAI22 in front of
``rdata_q[0]``): 26 gates and 5 flops in 6 groups. The bypass clears the flags at the
second stage of the output unit's delay line: the first stage's D nets come about
40 um from the band unit through M5 and above, and a first map that branched there put
136 um of M2 to M4 on an INVx1 (slew 0.44 ns at SS against 0.32).

``flow/meco_map.py`` finds the base nets that the logic reads by their function. It
simulates the base's combinational logic bit-parallel on 4,096 random values of its
flops and ports, takes each net whose values equal the signal's expression or its
complement, and proves the candidate by evaluating its cone exhaustively over all its
inputs. Found and proved: ``write_accept`` with address[7:4] = 0 (``_036841_``),
address[7:4] = 0 (``net107``), ``read_select`` (``_048345_``), ``commit_write``
(``net1035``), ``send_start`` (``_035896_``) and ``start_frame`` (``net2736``).
``write_accept`` alone is no net of the base.

It then puts each gate on the free spare of its kind that lies nearest to what it
connects (the nearest pin of a base net, the other gates of a new net, and twice the
distance to a moved pin), in the file's order and twice more over all gates, and each
new flop near a sink of a leaf of its clock, whose distance counts six times. Every
leaf that reaches the same root through clock buffers alone serves, but for the frame
copy, which takes its reference flop's leaf.

The change
==========

``eco/spare_map.tsv`` lists the 91 pins that change net: the spare pins that leave
their group's tie nets, the three moved D pins (``rdata_q[0]``, ``band_chain[1][1]``,
``band_chain[1][0]``) and the six tie-cell pins of the three revision bits (``ID``
version bit 0 to its tie-high cell, IDCODE version bit 0 to its tie-low and bit 1 to
its tie-high). ``make eco-route`` gave:

==========================================  ====================================
figure                                      value
==========================================  ====================================
nets that gain a branch                     23
new nets                                    29 (26 of two pins or more)
wire of branches and new nets               558.5 um on M2, M3 and M4, 565 vias;
                                            longest 120.7 um (received bit to
                                            the frame copy's scan input)
shapes cut                                  635: 70 vias on pins that leave a net,
                                            3 of them kept as patches of their
                                            upper pad, and 3 tie nets of spare
                                            groups routed again (238 shapes)
rounds                                      4; 10 branch start pins avoided
rule check of the result                    0 violations
M5 to M9 and V4 to V9                       131,625 shapes, all identical
cells and places                            143,062, all identical
==========================================  ====================================

The three tie nets (``spare_g15_low``, ``spare_g23_low``, ``spare_g34_low``) were
routed again on M1 to M4 because the via that a cut took also joined their own wire to
other pins of the group. A branch's start pin was avoided where the rule check of the
result named an end-of-line rule between the branch and a held wire next to the start
pin: ``send_start``'s branch, whose candidates are the B2 pins of the send register's
load gates, started from a farther one once the nearer ones were avoided.

Timing of the changed nets
==========================

``make eco-route`` times every changed net and every new pin before and after, in
modes tap and shift at SS and FF (``build/eco/slack.tsv``). The smallest setup slack
through a changed net at SS is +189.4 ps (``start_frame`` into the frame copy's load
enable, +186.4 ps before), and the smallest hold slack at FF +12.8 ps (``cfg_wdata[0]``
into the register bit's load path). The read term adds 114.5 ps on ``rdata_q[0]``, in
``clk_cfg``'s 4 ns. The band and edge clearing adds 30.5 ps of setup on
``band_chain[1]`` in shift and leaves its hold at +44.4 ps at FF. Over the whole
design the flow's timer reads setup +34.7 ps before and +37.3 ps after at SS, and hold
+3.4 and +5.2 ps at FF; the sign-off figures are in the run record *Release 1.3*.

Earlier tries
=============

Each try was judged by the sign-off command's checks on the ECO alone:

- First map (costs summed over all pins of a net): a 121 um branch on a clock leaf and
  the band clearing 136 um from its driver, slew 0.44 ns at SS (electrical failed).
  Cost by the nearest pin, moved pins left out, and the clearing moved to the second
  stage of the delay line.
- The received bit with its scan enable tied low loaded the send bit in shift, where
  the capture gate is open: crossings failed (qualified entry in shift). It now holds
  while the internal scan enable is on.
- The frame copy on another leaf of ``clk_isp``: port skew of 60.5 ps at SS (clocks
  failed). It now takes its reference flop's leaf.
- In shift the crossing check reads the ECO's flops' function paths, and with them the
  hop of chain 11's lockup latch; ``signoff/mar_meco.toml`` lists it for shift.

The frozen check at sign-off (``signoff/mar_meco.toml``, start the base's routed DEF)
passed 18 of 18 items, with the clock tree's five changes excepted by name.
