=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. They worked concrete cases through it and
reported only faults they could show. A second reading of the plan added
cases R1 to R6, and the four-state netlist simulation found R7. Every row below is fixed in the specification or the
interface document; the last column names the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 35 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A word read once is used for four slots, but the macro drives X on ``rd_out`` after an edge with ``ce_in`` low, so a plain read register reloads X.
     - serious
     - Read register clock-gated, loads only in the cycle after a read and holds the word
     - bench on RTL and netlists with the macro model; assertion in the wrappers
   * - DR2
     - The kit models OR each write into the old word, so March C- fails from an X or all-ones start and line buffers store OR-ed pixels.
     - serious
     - Own plain-write macro model for every simulation
     - BIST run through the TAP, random and all-ones starts
   * - DR3
     - A configuration that crosses one write at a time by toggles loses or mixes sets around resets and frame starts.
     - serious
     - Whole set sent by ``COMMIT`` in one four-phase handshake, applied at the next frame start; re-requested after a ``clk_isp`` reset
     - bench runs ``resets`` and ``frames``
   * - DR4
     - A BIST start by toggle is restarted by a later ``trst_n`` or reset, and March C- leaves the line buffers at zero in functional mode.
     - serious
     - Level run bit, synchronized, started on its rising edge; edge detector loaded during reset; ``trst_n`` aborts
     - bench run ``bist``: ``trst_n`` and ``isp_rst_n`` after a finished BIST
   * - DR5
     - ``tdo`` launched on the falling edge misses a 10 ns outside share by about 0.75 ns.
     - serious
     - ``tdo`` and ``tdo_en`` registered on the rising edge; the chip retimes them on the falling edge
     - sign-off port budget on ``tdo``; bench run ``tap``
   * - DR6
     - Row and column counters never resynchronize after a framing error.
     - serious
     - Early TUSER closes the frame, early TLAST pads the line, late pixels are dropped, each with a sticky status bit
     - bench run ``framing``
   * - DR7
     - Solving windows centred outside the frame needs 1,026 a and b values a line, but two macros hold 1,024.
     - serious
     - a and b' replicated at the borders for their 3x3 mean; only windows centred inside the frame are solved and stored
     - bench cases ``workload`` and ``border`` at full width
   * - DR8
     - A stage fitted to 780 ps at placement has nothing left for skew, clock derate and routed wires.
     - serious
     - Every stage pipelined to about 700 ps of logic at placement
     - placed timing at SS with scan, gates, OCV
   * - DR9
     - Macro clock pins joined to the tree late overload a shared leaf (94 ps slew against 60 ps).
     - serious
     - Each macro clock pin has its own buffer, a sink of the tree from the start
     - sign-off clocks check; own clock report
   * - DR10
     - Adding the full macro power on top of the Liberty figure counts it twice and oversizes the grid.
     - serious
     - 3.0 mW added to each 256x128, nothing to the 256x32
     - sign-off power and ir on the routed layout; own IR estimate at placement (``make check-ir``)
   * - DR11
     - With EPSILON zero a flat window overflows a and b, and a zero determinant has no reciprocal.
     - minor
     - EPSILON minimum enforced by the register, a and b' saturate, the reciprocal of a non-positive determinant saturates
     - model and bench case ``flat``; register run
   * - R1
     - The EPSILON minimum derived from a flat window sets no bound: a nearly flat window with one channel stepping by 1 where the mask steps gives a = 181 at eps 0.1, and a saturates.
     - serious
     - Minimum of 16 derived from the worst window, \|a\| <= 127.5 / (2 sqrt(eps)); a in Q4.11, b' relative to grey in Q13.2
     - model against the double-precision filter on case ``border``; solver unit vectors; bench run ``regs`` (clamp)
   * - R2
     - Capture pulses both scan clocks together, so paths between the domains race with tester skew.
     - serious
     - Only one of ``clk_isp`` and ``clk_cfg`` is pulsed in each capture cycle
     - capture constraints; test protocol
   * - R3
     - A new set applied at a start of frame reaches pixels of the old frame still in the pipeline.
     - serious
     - The next frame's first slot waits until the pipeline has drained
     - bench run ``frames`` with back-to-back frames
   * - R4
     - After a ``clk_isp`` reset the datapath receives uncommitted register writes.
     - serious
     - A committed copy of the set, loaded only by ``COMMIT``, is what every crossing sends
     - bench run ``resets``
   * - R5
     - A rising-edge ``tdo`` fed from shift bit 0 makes TDO one TCK late.
     - serious
     - ``tdo`` and ``tdo_en`` load their next-state values
     - bench run ``tap``: one-bit BYPASS through a falling-edge flop
   * - R6
     - BIST started during a frame drops TVALID or truncates the output frame.
     - serious
     - FIFO and TVALID kept through BIST; the interrupted output frame is completed with alpha 0
     - bench run ``bist_frame``
   * - R7
     - At power-up ``clk_isp`` can leave reset while the ``clk_cfg`` request level is still unreset; a request that powers up high hands the datapath a garbage set, and no commit follows because it asks for none.
     - serious
     - At power-up both resets are held together for 8 ``clk_cfg`` cycles (interface, *Resets*); alone later, each domain sees the other's defined levels
     - own four-state netlist check ``xprop``


Each finding whose fix can be undone in a few lines is also shown to be caught. A patch
in ``tests/faults`` puts back the unfixed behaviour in the RTL or the macro models, and
the sign-off fault check plants it in a copy of the project and requires the testbench
to fail on it. The R7 patch changes the power-up sequence of the four-state check
instead, and the check must then fail on the final netlist. The runs that fail are
listed in the verification document, section *Planted faults*.

======== ======================================= ==================================================
finding  patch                                   unfixed behaviour
======== ======================================= ==================================================
DR1      ``dr1_read_register_every_cycle``       256x128 read register loads on every edge
DR1      ``dr1_band_read_register_every_cycle``  256x32 read register loads on every edge
DR2      ``dr2_macro_model_or_write``            both macro models OR each write into the old
                                                 word, as the kit's do
DR3      ``dr3_set_applied_at_once``             ``THRESHOLD`` and ``EPSILON`` of an arriving set
                                                 used at once, not from the next frame start
DR4      ``dr4_run_edge_reset``                  BIST edge detector reset instead of loaded, so a
                                                 ``clk_isp`` reset with the run bit set starts a run
DR4      ``dr4_trst_keeps_run``                  ``trst_n`` and Test-Logic-Reset leave the run bit set
DR5, R5  ``r5_tdo_late``                         ``tdo`` and ``tdo_en`` from the current state and
                                                 shift bit, one TCK late
DR6      ``dr6_early_tlast_no_pad``              early TLAST does not pad the line
DR7      ``dr7_store_outside_column``            a and b' of the window centred one column past
                                                 the right edge stored too, which at full width
                                                 wraps onto word 0 of the row
R1       ``r1_epsilon_minimum_one``              ``EPSILON`` clamped to at least 1, not 16
R3       ``r3_no_drain_wait``                    next frame starts without waiting for the drain
R4       ``r4_resend_register_file``             set sent after a ``clk_isp`` reset taken from the
                                                 register file
R6       ``r6_bist_clears_fifo``                 BIST start clears the output FIFO and TVALID
R6       ``r6_no_frame_fill``                    interrupted output frame not completed
R7       ``r7_isp_reset_early``                  four-state check releases ``isp_rst_n`` at
                                                 power-up after its own 8 ``clk_isp`` cycles,
                                                 while ``cfg_rst_n`` is still held
======== ======================================= ==================================================

The DR3 and DR7 patches put back one part of the unfixed behaviour each, because the
whole of it (a crossing for every write, a solved window for every column outside the
frame) is more than a few lines. DR8 to DR10 and R2 are met by the layout, the
constraints and the power analysis rather than by RTL, so they have no planted fault.

Release 1.1 change
==================

The review of the release 1.1 plan, alpha coring as an ECO on the routed 1.0
database, found the four cases below. ER3 restated the purpose of coring. It
cleans the filter's output where the band reaches into flat regions, and pixels
outside the band keep the mask. Every fix is in the specification, the interface
document or the test protocol.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 35 30

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - ER1
     - In the plan, c went from the received set straight to the output unit, with no frame copy. A ``COMMIT`` of ``ALPHA_CORE`` = 10 at output row 300 cores rows 300 on and not rows 0 to 299, and a set captured on the ``start_frame`` edge gives the new frame the old size and threshold but the new c.
     - serious
     - Frame copy ``alpha_core_q`` loaded on ``start_frame`` beside ``threshold_q``, not on the output unit's ``frame_first`` a cycle later; 35 new flops, 14 of them on ``clk_isp``
     - bench run ``frames``: ``COMMIT`` of a new c during a frame and racing a start of frame, every frame cored with exactly one c
   * - ER2
     - The plan put the new ``clk_cfg`` flops on chain 1, but the ``clk_cfg`` flops end chain 11, behind ``scan_lockup_11``. On chain 1 the new flops change clock with no lockup latch, and appended to chain 11 alone they make it 960 flops long against 939 (2.2%).
     - serious
     - New ``clk_cfg`` flops appended behind the ``clk_cfg`` tail of chain 11, which still ends on a register-file flop (``u_regs.alpha_core_reg[6]``); the first 18 ``clk_isp`` flops of chain 11 and the 14 new ``clk_isp`` flops go to the heads of the shortest chains; only scan inputs rewired
     - scan chain simulation and chain balance on the ECO's final netlist (942 and 943 flops, 0.11%); crossings; chain-order view
   * - ER3
     - The purpose (alpha exactly 0 or 255 away from the edge) is not met outside the band, where a soft mask of 1 to 4 passes unchanged as the requirements fix it.
     - serious
     - Purpose restated; pixels outside the band keep the mask
     - bench run ``frames`` with a soft mask: pixels outside the band equal the mask at every c
   * - ER4
     - The field is [6:0] with the higher bits ignored, so 0x80 gives c = 0 while 0x7F gives the strongest coring.
     - moderate
     - Writes above 127 are clamped to 127
     - bench run ``regs``: 0x7F, 0x80 and 0xFFFFFFFF read back 127

Each fix also has a planted fault. The ER1, ER3 and ER4 patches are in
``tests/faults`` with the others and change the RTL, and the sign-off fault check of
level ``mar`` requires the testbench to fail on each. The ER2 patch changed the
ECO's scan rewiring and made the chain balance check fail at a spread of 2.24%. It
stays with release 1.1, because a new layout stitches its own chains.

======== ======================================= ==================================================
finding  patch                                   unfixed behaviour
======== ======================================= ==================================================
ER1      ``er1_core_from_received_set``          output unit cores with the received set's c, so a
                                                 ``COMMIT`` changes c within a frame
ER1      ``er1_core_copy_late``                  frame copy of c loaded on ``frame_first``, a cycle
                                                 after the threshold and epsilon
ER3      ``er3_core_outside_band``               pixels outside the band cored as well
ER4      ``er4_core_no_clamp``                   ``ALPHA_CORE`` takes the low seven bits of a write,
                                                 so 0x80 reads back 0
======== ======================================= ==================================================

Release 1.2 change
==================

Release 1.2 is a new layout of the 1.1 function. Registers that load once a slot,
or only ahead of a macro access, take their clock from a clock gate of their own,
and each class of hold buffers is removed at its cause. The review of this change
read the requirements, the released sources and the run records. It found no fault
in the clock gating's function cycle by cycle, in resets, stalls, BIST or the TAP,
and found the power and area targets consistent with the figures of release 1.1.
It found the six cases below, all in the way the hold buffers are removed and the
wrapper's gate is enabled.

The status column says where each fix is implemented and what the release 1.2
sign-off run (run record *Release 1.2*) gave.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - PR1
     - The chains are stitched after global placement, before the clock tree exists, so no leaf or arrival is known there and a hop cannot be ordered from the later leaf to the earlier one. The tree groups sinks by location, so the scan class stays near 1,170 buffers, over the budget of 1,000 by itself.
     - serious
     - Placement stitch kept; after the clock tree and before hold repair each chain is reordered by FF clock arrival with the same members, and the chain list and chain-order view are written from the final order
     - hold-buffer report by class on the routed layout; scan chain simulation and chain balance on the final netlist
     - fixed in the clock tree stage (``flow/scan_reorder.tcl``); release 1.2: 156 scan-path buffers (991 before the reorder), scan chain simulation and chain balance pass
   * - PR2
     - Placing each wrapper register later than its macro's ``clk`` pin by the hold time less the clock-to-output delay makes it only 7 ps later at FF. With early and late arrivals 7 to 10 ps either side of the midpoint, the launch still comes before the late capture, as in 1.0 (3.8 ps before, 822 buffers).
     - serious
     - At FF the early edge of every wrapper input register comes at or after the late edge of its macro's ``clk`` pin, about 20 ps between midpoints, checked in the clock stage
     - the clock stage's macro-pin check; hold-buffer report, macro classes
     - fixed in the clock tree stage with its lag check (``flow/clock_macro.tcl``, 14 ps); release 1.2: no buffer in either macro class
   * - PR3
     - The input registers already met "no later than the port reference" in 1.0 (capture late edge 149.2 ps against a mean of 145.8 ps at FF), so that rule removes none of the 610 port buffers. With a minimum input delay of 0 ps only a buffer covers the hold time, the uncertainty and the margin.
     - serious
     - The statistics stage-1 and pixel input registers lead the reference at FF by the hold time, 8 ps and the margin, less the port buffer and wire (about 20 to 30 ps), within the sign-off port-skew limit at SS; the reference does not move
     - sign-off port skew; hold-buffer report, input class
     - not adopted: a clock stage that moved those registers left none of the pixel inputs buffered, but 250 of the 312 statistics registers could not get their lead within the port-skew limit at SS, and one of its layouts failed sign-off on port skew; the input class stays with the hold repair (run record *Hold buffers of release 1.2, class by class*)
   * - PR4
     - The ungated enable and write-enable registers of the wrappers stay on the early macro net and are 15 to 21 ps short of hold on 16 pins. The first count of the macro class left them out, and the 4 hold buffers of the 1.1 ECO as well.
     - minor
     - They count as macro inputs and hang on a later branch of their own; the classes are counted again from the 1.0 report
     - hold-buffer report, macro classes
     - fixed in the clock tree stage, which takes every register in front of a macro input (``flow/clock_macro.tcl``); release 1.2: no buffer in either macro class
   * - PR5
     - A wrapper gate enabled by the 11-bit address comparisons has a path with less time than the ``ce_q`` path that met timing in 1.1.
     - minor
     - The gate opens on the run bit and the access phases in function, and on the BIST enable in BIST
     - sign-off slack at SS; BIST run on the final netlist
     - fixed in the RTL, wrapper gate ``u_input_gate`` on ``f_load`` or ``b_ce``; release 1.2: setup +33.8 ps at SS, BIST on the final netlist in 2,712 cycles
   * - PR6
     - Reordering by arrival would split a synchronizer's two stages, which the crossing check requires to be adjacent, or need a buffer on that hop.
     - minor
     - A synchronizer's two stages stay adjacent, and no chain ends on a first stage
     - sign-off crossings; scan chain simulation
     - fixed in the stitch (``flow/scan_stitch.tcl``) and the reorder, and the chain balance check requires the pair adjacent; release 1.2: crossings and the scan chain simulation pass

None of these fixes changes the function, so the testbench cannot see one undone.
PR2 has a planted fault of its own (``pr2_macro_inputs_on_tree``: the clock stage
leaves the wrapper input registers on the tree and its check must stop it). The
hold-buffer budget check that PR1 to PR4 rest on has one
(``hold_buffers_over_budget``), the chain balance check has one for PR6
(``split_synchronizer_pair``), and the scan chain view has its own.

Release 1.3 change
==================

Release 1.3 is a new layout of the 1.2 design with spare-cell groups and
metal-programmable revision fields (level ``mar``), and one metal-only ECO on it that
added the bypass (level ``mar-meco``, which left the head in release 1.4). The review
of this change read the requirements, the whole plan and the released 1.2 sources and
flow, hunting ordinary operation, limits, resets, mode changes and budgets. It found
the eight cases below; the plan holds their fixes.

The status column says where each fix is implemented and what covers it in release
1.3 (run records *Release 1.3* and *Metal-only ECO of release 1.3*).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - SR1
     - Bypass forced only the band flag, but the output unit picks ``edge ? blend_mean : band ? cored : mask``, so an edge pixel with mask 255 and cored alpha 0 still leaves as 128 with ``BYPASS`` set.
     - serious
     - Both the band and the edge decision are forced off at the same stage
     - bench: a frame whose 63 edge and 307 band pixels differ from the mask equals the mask with ``BYPASS`` set; ``BYPASS`` changed by ``COMMIT`` between frames and racing a start of frame
     - fixed in the ECO's RTL (second stage of the output unit's delay line); planted fault ``sr1_bypass_band_only`` fails the bench (runs resets and frames)
   * - SR2
     - The new flops hang on existing clock nets, which run on M4 to M7; the 1.1 ECO script destroys a touched net's whole wire and reroutes it, which rewrites M5 to M7 and fails the frozen layers. Long signal nets such as ``start_frame`` or ``cfg_wdata`` have the same problem.
     - serious
     - No existing shape is ripped up: each new pin joins its net by a branch on M1 to M4 from an existing pin of that net, other nets held; spares for the new flops are chosen near a sink of their leaf; the ECO is timed on its extracted layout
     - sign-off frozen (layers M5 to M9 and V4 to V9) and slack at level ``mar-meco``; the ECO stage's own comparison with the base
     - fixed in the ECO stage (``flow/meco_map.py``, ``flow/meco_route.py``); frozen and slack pass at ``mar-meco``. Where a pin leaves a net, the via on it goes; three tie nets of spare groups that this opened or left too small were routed again on M1 to M4 (run record *Metal-only ECO of release 1.3*)
   * - SR3
     - Keeping the revision tie cells does not keep the logic that reads them: synthesis knows a tie cell's constant, can fold it into the ``ID`` read mux and the IDCODE capture, and placement splits tie nets per load, so moving a bit's net at the ECO would change nothing. No base check sees it, since a constant equals a constant.
     - serious
     - The cells and their nets are dont_touch from synthesis through routing, each pair abutted; before release a copy of the base's final netlist with each revision bit moved is simulated reading ``ID`` and IDCODE, and each shows its flipped bit
     - ``check-revision`` on the base's final netlist (13 reads); ``eco-check-revision`` on the ECO's, which reads 0x4D410308 and 0x24D41001
     - fixed in ``rtl/mar_revision.sv``, the synthesis script and the layout stages; planted fault ``revision_bit_folded`` fails the check
   * - SR4
     - Spares inserted at global placement meet the scan stitch (which takes every SDFH and stops on a flop with a tied clock), the floorplan check's SDFH count (off by two a group, so CI fails), and the tree builder, which stops on a dont_touch flop.
     - serious
     - Groups go in after the stitch; the stitch, chain count and floorplan check leave out the spare prefix; gates and ties are dont_touch at insertion, flops only after the clock tree
     - CI's floorplan check; ``check-spares`` on the routed base; scan chain simulation
     - fixed in ``flow/spares.tcl`` and the checks; the spare flops are dont_touch from insertion too, free only around the tree builder, because a free flop with no clock made the repairs size far fewer cells (specification, *Releases*)
   * - SR5
     - The bypass logic is about 30 gates, not 15: the flops have only QN, there is no AND or OR kind, synchronous resets need gates, and the register bit alone takes about 24 gates and 4 flops, more than two groups hold.
     - minor
     - Groups of 3 inverters, 3 NAND2 and 3 NOR2; at least four groups within 30 um of the register file's write decode; the plan counts about 30 gates
     - ``check-spares``; the ECO itself
     - fixed: 5 groups lie within 30 um of the write decode; the ECO takes 26 gates and 5 flops, since each flop's scan input and enable serve as its load path
   * - SR6
     - M1 to M4 with V1 to V3 are seven masks, not five.
     - minor
     - Corrected
     - none needed
     - the ECO changes M1 to M4 and V1 to V3 only
   * - SR7
     - A 0.5 to 1.5% range of standard-cell area allows 127 um2, more than the 100 um2 in the 8,550 um2 area bar.
     - minor
     - 0.5 to 1.2%
     - sign-off goals; ``check-spares``
     - fixed: 79.2 um2, 0.95% of the standard-cell area
   * - SR8
     - The ECO's crossings listed only the base's ``send_data``, so the new send flop (a spare instance) into the received flop is an unlisted crossing.
     - minor
     - The new send flop is named in the qualified entry and the capture-mode entry
     - sign-off crossings at ``mar-meco``; ``check-eco-frozen`` compares the names with the map
     - fixed in ``signoff/mar_meco.toml``

SR1's bench checks and fault sit in the ECO's patch. SR4's floorplan check, SR3's
revision check and ``check-spares`` have planted faults of their own
(``spare_output_load``, ``revision_bit_folded``).

Release 1.4 change
==================

Release 1.4 signs off one RTL and one layout at 1.06 GHz (level ``mar``) and at 1.2 GHz
(level ``mar1200``), and folds the bypass of release 1.3 into the base. The review of
this change found the six cases below. Five concern where the time at 1.2 GHz is lost
and how it is counted, and one the views that the chip already uses.

The status column says where each fix is implemented and what covers it in release
1.4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - GR1
     - The first cut aimed at the solver's multipliers alone. At placement the worst path of release 1.3 is the covariance bias (9 x ``squares_hold`` + 81 x epsilon), 870 ps long, +14.0 ps at 943 ps and about -93 ps at 833 ps. The routed worst path ends at ``partial``, so a stage between the slice products and their sum would land after it. The slices are 9 bits wide in ``u_coefficient`` and 13 in ``u_second_step``.
     - serious
     - The failing endpoints at placement are grouped by unit and cause before any change. Known cuts: 81 x epsilon registered once from the frame copy, and more slices or carry-save rows inside the slice product
     - run record of the placement classes at 833 ps; sign-off slack at ``mar1200``
     - placement writes the classes (``flow/path_classes.tcl``, floorplan document, *Runs*); no cut was needed: the release 1.3 function, synthesized at 833 ps, places at +17.0 ps, and the three cuts tried gave no placed gain (run record *Placement classes at 833 ps and RTL cuts*); sign-off setup at ``mar1200`` +22.0 ps
   * - GR2
     - The chip took the views of the 1.3 ECO. A 1.4 base without the bypass would drop a register that the chip uses, and the ECO, signed off at 1.06 GHz alone, would hand off metal that was never timed at 833 ps.
     - serious
     - Bypass folded into the sources; ``ID`` and IDCODE from the revision ties; the 1.3 ECO's bench and cases locked; level ``mar-meco`` leaves the head; one layout signed off at both grades
     - locked bench at both levels; ``check-revision``; sign-off at ``mar`` and ``mar1200``
     - fixed in the sources (``ID`` 0x4D410308, IDCODE 0x24D41001, locked bench and cases unchanged); locked bench 17 of 17 at both levels, ``check-revision`` 13 of 13 reads, SIGNOFF PASS at ``mar`` and ``mar1200`` (run record *Release 1.4*)
   * - GR3
     - The plan allowed placed timing down to -42 ps at 833 ps, which would land at about -21 to -14 ps at sign-off.
     - moderate
     - The RTL is cut until placed timing at 833 ps is about -10 ps or better
     - placement run record; sign-off goals at ``mar1200``
     - placed +17.0 ps at 833 ps with no cut; sign-off setup +22.0 ps at ``mar1200`` against the +10 ps goal
   * - GR4
     - Port delays written as a share times the period round below the locked figures: 291.55 against 292 ps, 416.5 against 417 ps and 374.85 against 375 ps at 833 ps, and 471.5 against 472 ps at 943 ps.
     - moderate
     - Each level's variables carry the delays in ps
     - sign-off sdc at both levels
     - fixed in the grade files ``constraints/mar_grade_1060.sdc`` and ``constraints/mar_grade_1200.sdc`` (specification, *Speed grades*); sign-off sdc 49 of 49 items at both levels
   * - GR5
     - Every solver multiplier kept its operand register only at ``LATENCY == 3`` (``INPUT_STAGE``). Raising ``SOLVER_MUL_LATENCY`` to 4 would drop that register everywhere, so the multipliers would keep three stages while the schedule counts four.
     - moderate
     - ``mar_mul`` takes its stage count from a ``LATENCY`` parameter of its own and keeps the operand register at every latency; stages beyond three delay the sum, and elaboration stops below 3
     - locked bench; sign-off equivalence and slack
     - fixed in ``rtl/mar_mul.sv``; at latency 3 the netlist is the same byte for byte as before the change (specification, *Multiplier*); sign-off equivalence 6 of 6 and slack 105 of 105 items at both levels
   * - GR6
     - The 620 ps stage budget takes 20 ps of skew, but the enable of the solver's run gate, from ``u_linebuf.run``, sees about 180 ps of setup skew at SS, which placement cannot show. Duplicating the ``partial`` stage (about 940 flops) would take about 340 um2 and 1 mW of the 441 um2 and 1.6 mW left.
     - minor
     - Gate enables are budgeted on their own and checked after the clock tree; narrower cuts come first
     - timing after the tree at 833 ps; sign-off goals (area, power)
     - budget in the specification (*Stage budget*), check after the tree (floorplan document, *Timing at 833 ps*); worst gate enable +28.0 ps after the tree before its repair, +102.9 ps after it and +135.1 ps routed; no cut taken, so area 8,498.7 um2 and power 64.0 / 72.3 mW

GR2 rests on the bench and the cases of the 1.3 ECO, which are kept as they were
(verification document, *Release 1.4*). GR1, GR3, GR4 and GR6 concern timing and the
constraints rather than the function, so the testbench cannot see one undone. GR5 keeps the function at latency 3, so it is
covered by the locked bench and by equivalence, not by a planted fault.

Release 1.5 change
==================

Release 1.5 adds the derivative ``mar2k_top`` for lines of up to 2,048 pixels, from the
same RTL with memories of twice the word width, while the base keeps its 1.4 netlist
and layout. The review of this change read the requirements, the whole plan and the
released 1.4 sources, flow and macro views, hunting ordinary operation, limits, mode
changes and budgets. It found the five cases below, and the plan holds their fixes.

It also worked through these and found them sound: the frame time (25.25 M cycles,
23.8 ms at 2048 x 1536), throughput within 1%, the macro power estimates (11.3 and
3.3 mW, 8.4 and 0.4 mW added, 83.0 mW), the wide macros' pins on M4 along one edge
with their obstructions on M1 to M4, the drop at about the base's power density, BIST
at about 2,700 cycles with 8-bit addresses, the wider word selects and compare trees
at 943 ps, the coefficient lines at widths 8, 2,047 and 2,048, and chains of about
1,120 flops.

The status column says where each fix is implemented and what covers it in release
1.5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DK1
     - The line buffer writes a guide or band-history word in the slot of its last lane and counts on the three padding slots to reach that lane for the last word of a line. With eight lanes and ``FRAME_WIDTH`` 1,025 the last word is word 128, whose lane 7 would come at x = 1,031 while the line ends at x = 1,027. Word 128 is never written, and the rows below read stale data or X at the right border. Widths 2,041 to 2,044 fail the same way.
     - serious
     - The last guide and band-history word of a line is written no later than the slot of pixel W - 1 wherever the padding slots do not reach its last lane, as the output unit does for the coefficient lines
     - the derivative's cases at widths 1,025, 2,041 to 2,044 and 2,047 and ``lines_2043``; bench and gate simulation at ``mar2k``; planted fault ``dk_last_word_not_written``
     - fixed in ``mar_linebuf`` (specification, *Line length*); the case generator fails unless a stale last word changes the output; at ``mar2k`` the bench passed 17 of 17 items and gate simulation 24 of 24, and the planted fault was caught (run record *Release 1.5*)
   * - DK2
     - The bench instantiated ``mar_top`` with no parameter and fixed the base's ``ID``, IDCODE, ``COMMITTED`` with an 11-bit width, the clamp at 1,024 and cases no wider than 1,024, and the sign-off command cannot set a parameter of the bench. At ``mar2k`` it would test the base at 1,024, find no ``mar_top`` in the derivative's netlist and reject every 2K case.
     - serious
     - The bench instantiates the device under test by a name and takes its configuration from defines that each level's design file sets. The bench leaves the lock for this release, and the base's cases stay locked
     - sign-off design, bench, gate simulation, coverage and mutants at ``mar``, ``mar1200`` and ``mar2k``
     - fixed in the bench and the design files (verification document, *Release 1.5*); SIGNOFF PASS at ``mar``, ``mar1200`` and ``mar2k`` (run record *Release 1.5*)
   * - DK3
     - The plan counted about 900 new flip-flops. The read registers add 928, the wrappers' write-data registers another 928 and the write assembly about 260, so about 2,100, which with the wider BIST muxes and comparators gives about 9,500 to 9,700 um2 against a bar of 9,600 um2. The 55,600 um2 of the outline formula is core area, not die area.
     - moderate
     - Planned at about 9,600 um2 with the bar at 10,200 um2. The core width is derived from the core height of 148.23 um, about 380 um, for a die of about 382 x 150 um
     - sign-off goal on cell area; the floorplan check of utilization
     - plan in the specification (*Size and power of the derivative*) and the floorplan document (*The 2K derivative*); 9,690 um2 of standard cells routed, from 7,982 um2 at the first synthesis
   * - DK4
     - A ``mar2k_top`` that instantiates ``mar_top`` moves every path one level down. The fences (``u_stats``, ``u_moment``, ``u_solver``), the macro row order, the crossings (``u_regs.send_data``, ``u_collar_*``) and the prefixes of our own checks then match nothing, or an empty fence lets the covariance inputs cross the corridor.
     - moderate
     - The derivative keeps the base's instance paths: two thin module shells share one body
     - sign-off crossings and early run at ``mar2k``; the floorplan check of the fences; ``check-spares``
     - fixed in the RTL, where ``mar_top`` and ``mar2k_top`` include the same body (specification, *Line length*); crossings 16 of 16 and the early run pass at ``mar2k``, as do the floorplan check and ``check-spares`` on its layout
   * - DK5
     - The requirements give a 1.5:1 outline, and the plan's derivative is about 2.5:1 without saying so. At 1.5:1 it would be about 291 x 194 um, and the macro row with its channels (about 304 um) does not fit.
     - moderate
     - The plan states that 1.5:1 is the base's outline, and that the derivative's outline is set by the row height and 53% utilization at its first synthesis, which its targets state instead
     - the floorplan check of die height and utilization at the first synthesis
     - floorplan document, *The 2K derivative*; die 361.584 x 150.390 um at 53.0% of the first synthesis, and the floorplan check passes

DK1 is a change of the RTL that can be undone in a few lines, so it has a planted
fault at level ``mar2k`` (``dk_last_word_not_written``) beside those of the word selects
and the collars
(verification document, *Release 1.5*). DK2 is the bench itself, which every level's
sign-off runs. DK3 and DK5 concern the plan and the layout, and DK4 the structure of
the RTL, so the testbench cannot see one undone. The sign-off goals and crossings and the
floorplan check cover them.

Release 1.6 change
==================

Release 1.6 lays the derivative out again at 1.2 GHz and signs the one layout off at
both grades (levels ``mar2k`` and ``mar2k1200``), while the base keeps the netlist and
routed DEF of release 1.5. The review of the plan for this change found the four cases
below, which concern how placed timing is read at 833 ps, a cut that the plan offered
for the guide read, a hold rule that could not be measured, and the lock's pending list.

The status column says where each fix is implemented and what covers it in release
1.6.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 24 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DG1
     - The plan let placed timing at 833 ps stop at about -10 ps, counting on the gain of 21 to 28 ps from placement to sign-off that release 1.3 showed at 943 ps. At 833 ps the base gained only 5 ps (+17.0 ps placed, +22.0 ps at sign-off), and its alpha port class lost 7.4 ps (+29.4 to +22.0 ps), so a derivative placed at -10 ps would land at about -5 to -17 ps, below the +10 ps goal. Placement's ideal clocks also hide the gate-enable family: in release 1.4 the tree took placed slack from +17.0 to -1.4 ps before its repair.
     - serious
     - Placed timing at SS at 833 ps of about +15 ps or better before routing, no credit for a gain on port and long-wire classes, and the gate enables checked after the tree
     - run record *The 2K derivative at 833 ps* (placement classes); sign-off slack and goals at ``mar2k1200``
     - the port classes moved into the alpha slice (specification, *Alpha slice of the derivative*). Placement alone reads -15.8 ps, which is below +15 ps, on one solver class inside ``u_second_step`` that is neither a port nor a long-wire class; after the tree and its repair, before routing, +30.1 ps. Gate enables -76.5 ps after the tree before its repair, +101.0 ps after. Sign-off setup +41.9 ps at ``mar2k1200``
   * - DG2
     - "A stage after the 8:1 select" cannot cut the guide read path. It runs from each macro's 256-bit read register in its pin channel through the row rotation and the lane select into the column registers, which are registers already, over up to about 150 um. The flush write-back uses the same wires, and the BIST mux stands ahead of the wrappers' input registers.
     - moderate
     - If that family fails, the lane is selected beside each macro's read register and 32 bits are registered there, a phase earlier
     - placement classes at 833 ps; sign-off slack at both grades; locked bench and gate simulation
     - not needed: no class of the guide read family appeared in the first placement at 833 ps (run record *The 2K derivative at 833 ps*), so the change was not made, and the macro row keeps its order (floorplan document, *Layout at 1.2 GHz*)
   * - DG3
     - "Flow hold within 2 ps of sign-off at every mode and corner" cannot be measured. The flow times hold only in its repair scenes (tap and shift at SS and FF) and never loads TT, and the 7 ps gap of release 1.5 compared different worst paths. On the shift path into the ``clk_cfg`` synchronizer the repair saw about 14 ps where sign-off read +2.2 ps.
     - moderate
     - Agreement endpoint by endpoint in tap and shift at SS and FF, on the same routed database; func, mbist, capture and TT are left to sign-off
     - run record *Routed hold of the flow and of sign-off*; own check ``check-hold-agreement``; sign-off slack at FF
     - cause found in the router's own extraction, which gives the vias no resistance; fixed by the final extraction in OpenROAD with the platform's via resistances (floorplan document, *Routing*). Timed one corner a session, as sign-off does, every endpoint under 50 ps agrees within 0.8 ps on the derivative (-0.25 to +0.75 ps at FF, -0.13 to +0.15 ps at SS) and within 1.5 ps on the base
   * - DG4
     - The lock's bench pending list holds the bare row ``*``, which could let misses at ``mar`` and ``mar1200`` stand as pending while the plan says that the base keeps its results.
     - minor
     - No change to the lock. The base must pass at ``mar`` and ``mar1200`` with its netlist and DEF unchanged, and every pending row that the project adds is read at review
     - sign-off at ``mar`` and ``mar1200``; the checksums of the base's netlist and DEF
     - ``signoff/pending`` is empty; the lock's pending list is not copied, because the copy command leaves it out, as in release 1.4

The alpha slice that DG1 led to is a change of the RTL that can be undone in a few
lines, so it has a planted fault at level ``mar2k`` (``dk_slice_drops_held_beat``,
verification document, *Release 1.6*). DG1 and DG2 concern timing and the plan, and DG4
the lock, so the testbench cannot see one undone, and sign-off's slack and goals and the
base's checksums cover them. DG3 is covered by its own check, which has no planted fault.
It was seen to fail on the router's own extraction, where 4 of the 10 worst endpoints in
tap at FF differed by more than 2 ps (run record *Routed hold of the flow and of
sign-off*).
