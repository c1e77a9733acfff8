=========================
Scallop-MAR interface
=========================

This document gives everything that can be seen at the ports and registers of
``mar_top``, fully enough to verify the block from outside. From release 1.5 it
covers the 2K derivative ``mar2k_top`` as well, which takes lines of up to 2,048
pixels and has the same ports. Everything below holds for both tops, except where a
row is marked 2K (the derivative) or base (``mar_top``). Function and arithmetic are
in *Scallop-MAR matting alpha refiner* (the specification).

Ports
=====

==========================  =====  =========  ==========================================================
port                        dir    clock      meaning
==========================  =====  =========  ==========================================================
``clk_isp``                 in                datapath clock, 943 ps or 833 ps (two grades)
``isp_rst_n``               in     async      datapath reset, active low
``clk_cfg``                 in                register port clock, 4 ns
``cfg_rst_n``               in     async      register port reset, active low
``tck``                     in                TAP clock, 20 ns
``trst_n``                  in     async      TAP reset, active low
``s_axis_tdata[31:0]``      in     clk_isp    pixel: R [31:24], G [23:16], B [15:8], mask [7:0]
``s_axis_tvalid``           in     clk_isp    pixel valid
``s_axis_tready``           out    clk_isp    pixel accepted
``s_axis_tuser``            in     clk_isp    first pixel of a frame
``s_axis_tlast``            in     clk_isp    last pixel of a line
``m_axis_tdata[7:0]``       out    clk_isp    alpha
``m_axis_tvalid``           out    clk_isp    alpha valid
``m_axis_tready``           in     clk_isp    alpha accepted
``m_axis_tuser``            out    clk_isp    first alpha of a frame
``m_axis_tlast``            out    clk_isp    last alpha of a line
``stats_in_data[255:0]``    in     clk_isp    pass-through statistics bus
``stats_in_valid``          in     clk_isp    its valid
``stats_out_data[255:0]``   out    clk_isp    the same, two cycles later
``stats_out_valid``         out    clk_isp    its valid, two cycles later
``cfg_req``                 in     clk_cfg    register request
``cfg_write``               in     clk_cfg    1 write, 0 read
``cfg_addr[7:0]``           in     clk_cfg    register address
``cfg_wdata[31:0]``         in     clk_cfg    write data
``cfg_ack``                 out    clk_cfg    transfer done, one cycle
``cfg_rdata[31:0]``         out    clk_cfg    read data, valid with ``cfg_ack``
``tms``                     in     tck        TAP mode select
``tdi``                     in     tck        TAP data in
``tdo``                     out    tck        TAP data out, changes on the rising edge
``tdo_en``                  out    tck        TAP output enable
``scan_en``                 in     both       scan shift enable (active with test mode only)
``scan_in[11:0]``           in     both       scan chain inputs
``scan_out[11:0]``          out    both       scan chain outputs
==========================  =====  =========  ==========================================================

The block is signed off at two grades of ``clk_isp``, 1.06 GHz (943 ps, the
specification's grade) and 1.2 GHz (833 ps). Every budget is the outside share, on
inputs and outputs alike and in every mode:

============================  =========  =========
interface                     943 ps     833 ps
============================  =========  =========
pixel in (``s_axis_*``)       330 ps     292 ps
alpha out (``m_axis_*``)      472 ps     417 ps
pass-through (``stats_*``)    424 ps     375 ps
register port (``cfg_*``)     2.0 ns     2.0 ns
TAP                           10 ns      10 ns
============================  =========  =========

From release 1.6 the derivative is signed off at both grades too. Inputs are driven by
``BUFx4_ASAP7_75t_R``; outputs see 10 fF, and ``m_axis_*`` 20 fF. ``clk_cfg``, ``tck`` and everything that this document counts in cycles are
the same at both grades.

Streams
=======

Both streams follow AXI4-Stream: a transfer takes place at a rising edge of
``clk_isp`` where TVALID and TREADY are both high, and a master never drops
TVALID or changes its data before the transfer. The block accepts at most one
pixel every ``SOLVE_CYCLES`` cycles. Every output frame has exactly
``FRAME_WIDTH`` x ``FRAME_HEIGHT`` alpha values with TUSER on the first and
TLAST on the last of each line, whatever the input framing (the specification,
*Stream framing*). The output of a frame is complete without further input:
the block drains its pipeline at the end of each frame.
In the derivative the alpha stream leaves through a two-entry register slice near
the pins, which adds one ``clk_isp`` cycle of latency and keeps the handshake and one
transfer a cycle (the specification, *Alpha slice of the derivative*).

Pass-through
============

``stats_out_data`` and ``stats_out_valid`` equal ``stats_in_data`` and
``stats_in_valid`` two ``clk_isp`` cycles earlier, BIST included. The valid is
low during a ``clk_isp`` reset and in test mode, and the first beats after the
reset are dropped (*Resets*).

Register port
=============

A transfer takes place in each ``clk_cfg`` cycle in which ``cfg_req`` and
``cfg_ack`` are both high. The requester holds ``cfg_req``, ``cfg_write``,
``cfg_addr`` and ``cfg_wdata`` steady from raising ``cfg_req`` until that
cycle, and may present the next request in the following cycle. ``cfg_ack`` is
high for one cycle a transfer and never two cycles in a row. A read or an
ordinary write is acknowledged in the second cycle of its request, except just
after a ``clk_cfg`` reset (*Resets*). A write to
``COMMIT`` is acknowledged once the set has crossed into ``clk_isp``, at most 20
``clk_cfg`` cycles after the request with both clocks running (about 9), and no
other transfer is served meanwhile.
``cfg_rdata`` is zero outside a read's acknowledge cycle. Reads of unused
addresses return zero, writes to them and to read-only registers are
acknowledged and ignored.

Registers
=========

=======  =================  ====  ======  ==========  ====================================================================
address  name               top   access  reset       fields
=======  =================  ====  ======  ==========  ====================================================================
0x00     ``ID``             base  RO      0x4D410308  [31:16] block code 0x4D41, [15:8] version 0x03, [3:0] ``SOLVE_CYCLES``
0x00     ``ID``             2K    RO      0x4D320108  [31:16] block code 0x4D32, [15:8] version 0x01, [3:0] ``SOLVE_CYCLES``
0x04     ``FRAME_WIDTH``    base  RW      1024        [10:0] pixels a line, 8 to 1024; writes outside are clamped
0x04     ``FRAME_WIDTH``    2K    RW      2048        [11:0] pixels a line, 8 to 2048; writes outside are clamped
0x05     ``FRAME_HEIGHT``   both  RW      768         [10:0] lines a frame, 8 to 2047; writes outside are clamped
0x06     ``THRESHOLD``      both  RW      128         [7:0] T = mask >= ``THRESHOLD``
0x07     ``EPSILON``        both  RW      64          [15:0] regularization in intensity squared, 16 to 65535; writes
                                                      outside are clamped
0x08     ``COMMIT``         both  WO                  any write sends the register file to the datapath; reads return 0
0x09     ``STATUS``         both  RW1C    0           [0] ``EARLY_SOF``, [1] ``SHORT_LINE``, [2] ``DROPPED``, [3] ``BIST_ABORT``
0x0A     ``COMMITTED``      base  RO      see fields  [31:21] height, [20:10] width, [7:0] threshold of the committed set
0x0A     ``COMMITTED``      2K    RO      see fields  [31:21] height, [20:9] width, [7:0] threshold of the committed set
0x0B     ``ALPHA_CORE``     both  RW      0           [6:0] coring limit c, 0 to 127; writes above 127 are clamped to 127
0x0C     ``CONTROL``        both  RW      0           [0] ``BYPASS``, every pixel takes the mask; writes to bits [31:1] are
                                                      ignored
=======  =================  ====  ======  ==========  ====================================================================

The base's ``ID`` is that of releases 1.3 to 1.5, at both grades. It reads
0x4D410208 in releases 1.1 and 1.2, and 0x4D410108 in release 1.0. The derivative
has its own block code, and its revision fields start at 1: ``ID`` version 0x01 and
IDCODE version 1 (*Test access port*). In both tops the version fields come from
revision tie cells that a change of metal alone can move. Unused bits of every
register read 0.

A 12-bit width does not fit the 11-bit width field of the base's ``COMMITTED``, so
the derivative moves the width down by one bit, and its bit 8 reads 0. After a
``clk_cfg`` reset both tops read ``COMMITTED`` as 0x60100080 (768 lines, 1024 or
2048 pixels, threshold 128). With 1,025 pixels committed the derivative reads
0x60080280. A write of 2,049 or more to the derivative's ``FRAME_WIDTH`` reads back
2048, and a write of 7 or less reads back 8.

``STATUS`` bits are sticky; writing a one clears a bit. Events in ``clk_isp``
are collected and sent as toggles at most every ten ``clk_isp`` cycles, so each
reaches ``STATUS`` within about six ``clk_cfg`` cycles. An event that coincides
with the clearing write of its bit sets the bit again.

Coring
------

``ALPHA_CORE`` belongs to the set like the other RW fields. ``COMMIT`` copies it
into the committed set with the others and sends it to the datapath, which
uses it from the first frame that starts after the set has arrived, together
with that set's size, threshold and epsilon. ``COMMITTED`` does not show it.
With alpha the clamped filter output of a pixel and c the committed value, the
cored alpha is 0 when alpha <= c, 255 when alpha >= 255 - c, and alpha
otherwise. The output of each pixel is then:

=================================  ==================================================
pixel                              output
=================================  ==================================================
in the band, not on its edge       cored alpha
on the band edge                   (cored alpha + mask + 1) / 2, rounded down
outside the band                   mask, unchanged at any c
=================================  ==================================================

For example, at c = 10 a band pixel whose alpha is 7 gives 0, one at 248 gives
255 and one at 120 stays 120. An edge pixel with alpha 250 and mask 255 gives
255, where c = 0 gives 253. A pixel outside the band with mask 3 gives 3 at any
c. With c = 0 the block gives exactly the output of release 1.0.

Bypass
------

``CONTROL`` belongs to the set like ``ALPHA_CORE``, and ``COMMITTED`` does not
show it either. A frame that starts with ``BYPASS`` set in the datapath's set
outputs the mask of every pixel unchanged, in the band and on its edge too,
whatever the threshold, epsilon and c. Frame timing and framing stay as
without bypass. For example, the edge pixel above with alpha 250 and mask 255
gives 255 at any c, and a band pixel with mask 200 gives 200.

Resets
======

=============  ======================  =========================================================================
reset          minimum length          what it does
=============  ======================  =========================================================================
``isp_rst_n``  8 ``clk_isp`` cycles    datapath, FIFO, BIST controller and pass-through to their reset state; the
                                       frame in progress and any output in flight are lost. ``s_axis_tready``,
                                       ``m_axis_tvalid`` and ``stats_out_valid`` are low from the third
                                       ``clk_isp`` edge of the reset. Afterwards the datapath asks ``clk_cfg``
                                       for the committed set, c and ``BYPASS`` included, and holds
                                       ``s_axis_tready`` low until it arrives. The register file is kept; BIST
                                       results are cleared.
``cfg_rst_n``  8 ``clk_cfg`` cycles    register file and committed set to their reset values (``ALPHA_CORE``
                                       and ``CONTROL`` 0), ``STATUS`` to 0, any request in flight dropped.
                                       ``cfg_ack`` is low from the third ``clk_cfg`` edge of the reset. The
                                       datapath keeps its set, c and ``BYPASS`` included, and its frame.
``trst_n``     one ``tck`` period      TAP controller to Test-Logic-Reset, instruction to IDCODE, BIST run bit and
                                       test mode cleared (Test-Logic-Reset reached through ``tms`` does the same).
                                       A BIST run in progress is aborted, and ``done`` falls with the run bit. The
                                       datapath is undisturbed.
=============  ======================  =========================================================================

The received set and the datapath's frame copy of it have no reset, for c and
``BYPASS`` as for the other fields. The crossing loads the received set, and every start of
frame copies it, so neither is used before a set has arrived.

At power-up ``isp_rst_n`` and ``cfg_rst_n`` must be asserted together and held
for at least 8 ``clk_cfg`` cycles, because each domain samples the other's
handshake levels as soon as it leaves reset, and those are defined only once
the other domain's reset has taken effect. After that, each reset may be
asserted alone, together with the others or in any order. Each functional
domain leaves reset at the second rising edge of its clock after its pin rises,
and its ports take a transfer from the third edge on (the pixel port once the
set has arrived). A register request raised earlier completes at the fourth
edge, and the pass-through drops the beats of the first two edges.

Test access port
================

The TAP follows IEEE 1149.1 with a 4-bit instruction register (capture value
0b0001). ``tdo`` and ``tdo_en`` are registered on the rising edge of ``tck`` and
take their next-state values there, so that they change on the same edge as
the shift registers and the controller state. The chip must retime ``tdo`` and
``tdo_en`` on the falling edge of its TCK pin, where IEEE 1149.1 places the
change; the bit then reaches the tester at the next rising edge, as the
standard requires. ``tdo`` is defined only while ``tdo_en`` is high, in
Shift-IR and Shift-DR.

===========  =====  ======  ===================================================================================
instruction  code   length  data register
===========  =====  ======  ===================================================================================
IDCODE       0001   32      base: 0x24D41001, version 2, part 0x4D41, manufacturer field 0 (assigned by the chip)
                            2K: 0x14D32001, version 1, part 0x4D32, manufacturer field 0
BIST_CTRL    0010   1       BIST run bit; captures its value, updates at Update-DR
BIST_STATUS  0011   73      captures {first failing addresses (8 x 8 bits, macro 7 first), fail bits [7:0], done}
TEST_MODE    0100   1       test mode bit; captures its value, updates at Update-DR
BYPASS       1111   1       captures 0
===========  =====  ======  ===================================================================================

Other codes select BYPASS. ``done`` is bit 0 of BIST_STATUS, fail bit k is bit
1 + k, and macro k's first failing address takes bits 9 + 8k to 16 + 8k. The
address of a macro that passed reads 0, and the whole register reads 0 while
``done`` is low.
Macro numbers are 0 ``u_band_hist``, 1..3 ``u_guide0..2``, 4..7 ``u_coef0..3``.

Memory BIST
-----------

A rising edge of the BIST run bit, seen in ``clk_isp`` through a
synchronizer, starts March C- on all eight macros (about 2,600 ``clk_isp``
cycles in both tops, whose macros have the same 256 words). The datapath stops at once: ``s_axis_tready`` is low, the frame in
progress is abandoned and ``STATUS.BIST_ABORT`` is set if one was in progress.
A frame is in progress from its first pixel until its last alpha enters the
output FIFO. The output FIFO keeps its contents and ``m_axis_tvalid``. When the
run ends, the output completes the interrupted frame to its configured size with
alpha 0, and the datapath waits for the next start of frame. A frame whose first
pixel waits behind an early start of frame when the run starts is dropped whole.
``done`` is high once the run has finished and while the run bit stays set; the
results hold until the next run. Clearing the run bit, or ``trst_n``, during a
run aborts it; the datapath then resumes as above, and ``done`` stays low.
Neither reset starts a run, because the edge detector is loaded from the
synchronizer during reset.

BIST_STATUS is valid only while ``isp_rst_n`` has stayed high since the run
started. A capture within two ``tck`` periods after a ``clk_isp`` reset can show
``done`` with partly cleared results.

Test mode
---------

The TEST_MODE bit must be static during scan. It holds ``m_axis_tvalid``,
``s_axis_tready``, ``cfg_ack`` and ``stats_out_valid`` low, so the neighbours
see no transfer, and together with ``scan_en`` it forms the internal scan
enable. The streams are not kept across test mode, and function resumes only
after ``isp_rst_n`` and ``cfg_rst_n``.

When requests meet
==================

=============================================  ===========================================================================
case                                           outcome
=============================================  ===========================================================================
``COMMIT`` while a commit is in flight         cannot happen at the port: the first ``COMMIT`` is acknowledged only when its
                                               crossing ends, and the second is served after it
register write while a commit is in flight     served after the commit; the set in flight is not changed
``COMMIT`` during a frame                      the frame keeps the set it started with, c and ``BYPASS`` included; the new set
                                               applies from the next frame
``COMMIT`` racing a start of frame             the set applies to the first frame whose first slot starts after the set
                                               arrived in ``clk_isp``; a frame never mixes two sets
``clk_isp`` reset during a commit              the crossing completes or restarts; ``cfg_ack`` for the ``COMMIT`` follows
                                               the datapath's acknowledge after its reset
``clk_cfg`` reset during a commit              the request is dropped and the ``COMMIT`` is not acknowledged; the datapath
                                               keeps the set it had or the one it received
register access during a ``clk_cfg`` reset     no ``cfg_ack``; the request is served after the reset
register access during a ``clk_isp`` reset     reads and ordinary writes are served; ``COMMIT`` waits for the datapath
BIST started during a frame                    see *Memory BIST*
TAP instruction change during a BIST run       the run continues; the run bit changes only at Update-DR of BIST_CTRL
``trst_n`` after a finished BIST               nothing starts, and ``done`` falls with the run bit, so BIST_STATUS
                                               reads 0
=============================================  ===========================================================================
