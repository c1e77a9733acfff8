=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
readers who had no part in it. They worked concrete cases through it and
reported only faults they could show. A second reading of the plan added
cases R1 to R6, and the four-state netlist simulation found R7. Every row below is fixed in the specification or the
interface document; the last column names the test or run that covers it.

==== ========================================================================= ======== ============================================================== ==============================================
#    failing case                                                              severity fix                                                            covered by
==== ========================================================================= ======== ============================================================== ==============================================
DR1  A word read once is used for four slots, but the macro drives X on       serious  Read register clock-gated, loads only in the cycle after a      bench on RTL and netlists with the macro model;
     ``rd_out`` after an edge with ``ce_in`` low, so a plain read register              read and holds the word                                         assertion in the wrappers
     reloads X.
DR2  The kit models OR each write into the old word, so March C- fails from   serious  Own plain-write macro model for every simulation              BIST run through the TAP, random and all-ones
     an X or all-ones start and line buffers store OR-ed pixels.                                                                                       starts
DR3  A configuration that crosses one write at a time by toggles loses or     serious  Whole set sent by ``COMMIT`` in one four-phase handshake,    bench runs ``resets`` and ``frames``
     mixes sets around resets and frame starts.                                         applied at the next frame start; re-requested after a
                                                                                        ``clk_isp`` reset
DR4  A BIST start by toggle is restarted by a later ``trst_n`` or reset, and  serious  Level run bit, synchronized, started on its rising edge;      bench run ``bist``: ``trst_n`` and
     March C- leaves the line buffers at zero in functional mode.                       edge detector loaded during reset; ``trst_n`` aborts           ``isp_rst_n`` after a finished BIST
DR5  ``tdo`` launched on the falling edge misses a 10 ns outside share by     serious  ``tdo`` and ``tdo_en`` registered on the rising edge; the    sign-off port budget on ``tdo``; bench run ``tap``
     about 0.75 ns.                                                                     chip retimes them on the falling edge
DR6  Row and column counters never resynchronize after a framing error.       serious  Early TUSER closes the frame, early TLAST pads the line,      bench run ``framing``
                                                                                        late pixels are dropped, each with a sticky status bit
DR7  Solving windows centred outside the frame needs 1,026 a and b values a   serious  a and b' replicated at the borders for their 3x3 mean; only    bench cases ``workload`` and ``border`` at full
     line, but two macros hold 1,024.                                                   windows centred inside the frame are solved and stored         width
DR8  A stage fitted to 780 ps at placement has nothing left for skew, clock   serious  Every stage pipelined to about 700 ps of logic at placement    placed timing at SS with scan, gates, OCV
     derate and routed wires.
DR9  Macro clock pins joined to the tree late overload a shared leaf (94 ps   serious  Each macro clock pin has its own buffer, a sink of the tree    sign-off clocks check; own clock report
     slew against 60 ps).                                                               from the start
DR10 Adding the full macro power on top of the Liberty figure counts it       serious  3.0 mW added to each 256x128, nothing to the 256x32            sign-off power and ir
     twice and oversizes the grid.
DR11 With EPSILON zero a flat window overflows a and b, and a zero            minor    EPSILON minimum enforced by the register, a and b' saturate,  model and bench case ``flat``; register run
     determinant has no reciprocal.                                                     the reciprocal of a non-positive determinant saturates
R1   The EPSILON minimum derived from a flat window sets no bound: a nearly   serious  Minimum of 16 derived from the worst window,                  model against the double-precision filter on
     flat window with one channel stepping by 1 where the mask steps gives              |a| <= 127.5 / (2 sqrt(eps)); a in Q4.11, b' relative to       case ``border``; solver unit vectors
     a = 181 at eps 0.1, and a saturates.                                               grey in Q13.2
R2   Capture pulses both scan clocks together, so paths between the domains   serious  Only one of ``clk_isp`` and ``clk_cfg`` is pulsed in each      capture constraints; test protocol
     race with tester skew.                                                             capture cycle
R3   A new set applied at a start of frame reaches pixels of the old frame    serious  The next frame's first slot waits until the pipeline has       bench run ``frames`` with back-to-back frames
     still in the pipeline.                                                             drained
R4   After a ``clk_isp`` reset the datapath receives uncommitted register      serious  A committed copy of the set, loaded only by ``COMMIT``, is     bench run ``resets``
     writes.                                                                            what every crossing sends
R5   A rising-edge ``tdo`` fed from shift bit 0 makes TDO one TCK late.       serious  ``tdo`` and ``tdo_en`` load their next-state values          bench run ``tap``: one-bit BYPASS through a
                                                                                                                                                       falling-edge flop
R6   BIST started during a frame drops TVALID or truncates the output frame.  serious  FIFO and TVALID kept through BIST; the interrupted output     bench run ``bist_frame``
                                                                                        frame is completed with alpha 0
R7   At power-up ``clk_isp`` can leave reset while the ``clk_cfg`` request    serious  At power-up both resets are held together for 8 ``clk_cfg``   own four-state netlist check ``xprop``
     level is still unreset; a request that powers up high hands the                    cycles (interface, *Resets*); alone later, each domain sees
     datapath a garbage set, and no commit follows because it asks for none.           the other's defined levels
==== ========================================================================= ======== ============================================================== ==============================================
