============================
Scallop-MAR test protocol
============================

``mar_top`` is tested in two ways. Full scan covers the logic of ``clk_isp`` and
``clk_cfg`` through twelve chains of SDFH flip-flops, and a March C- BIST covers
the eight SRAM macros. Both are controlled from the IEEE 1149.1 TAP. This
document describes how a tester drives them at the block's pins. The ports and
the TAP are specified in *Scallop-MAR interface* (the interface document).

TAP instructions
================

The instruction register is 4 bits long and shifted in least significant bit
first. Every code not listed selects BYPASS.

===========  =====  ======  ==================================================================
instruction  code   length  use in test
===========  =====  ======  ==================================================================
IDCODE       0001   32      reads 0x04D41001, selected after ``trst_n`` or Test-Logic-Reset
BIST_CTRL    0010   1       BIST run bit, set to start a run and cleared to abort it
BIST_STATUS  0011   73      BIST results, see *Reading the results*
TEST_MODE    0100   1       test mode bit, set for scan
BYPASS       1111   1       captures 0
===========  =====  ======  ==================================================================

The TAP registers ``tdo`` on the rising edge of ``tck``, so at the block's pins
the tester strobes ``tdo`` just before the next rising edge. The chip retimes
it on the falling edge, as the interface document describes. ``tck`` runs at
up to 50 MHz (20 ns).

Scan test
=========

Entering test mode
------------------

Test mode is the TEST_MODE data register. After ``trst_n`` the TAP is in
Test-Logic-Reset, and the following sequence sets the bit and leaves the
controller in Run-Test/Idle:

=======================  ================  ==================  ==================================
step                     TMS               TDI                 state afterwards
=======================  ================  ==================  ==================================
leave reset              0                 x                   Run-Test/Idle
instruction scan         1, 1, 0, 0        x                   Shift-IR
instruction TEST_MODE    0, 0, 0, 1        0, 0, 1, 0          Exit1-IR
update instruction       1, 0              x                   Run-Test/Idle
data scan                1, 0, 0           x                   Shift-DR
test mode bit            1                 1                   Exit1-DR
update data              1, 0              x                   Run-Test/Idle
=======================  ================  ==================  ==================================

The data register captures the bit it holds, so the same scan repeated reads
back 1 on ``tdo`` before the shifting edge. The internal scan enable is
``scan_en`` and test mode together, so ``scan_en`` has no effect outside test
mode. Test mode must stay set for the whole scan test, and ``tck`` can stop in
Run-Test/Idle meanwhile. ``isp_rst_n``, ``cfg_rst_n`` and ``trst_n`` are held
high.

Test mode holds the handshake outputs low. ``cfg_ack`` is gated after its
register and goes low at once. ``m_axis_tvalid``, ``s_axis_tready`` and
``stats_out_valid`` come straight from registers whose next state test mode
clears, so they are low from the first rising edge of ``clk_isp`` after the
update and stay low through shift and capture.

Chains
------

Every flip-flop of ``clk_isp`` and ``clk_cfg`` is on a chain but three. The
registers that drive ``m_axis_tvalid``, ``s_axis_tready`` and
``stats_out_valid`` are left off with SE tied low, because on a chain they
would show the shifted bits to the neighbours. The TAP's own flip-flops are
not on a chain either, because the scan test needs the TAP to keep test mode.

The chains are stitched after the first global placement, in placement order.
Each one runs from ``scan_in[i]`` on the west edge out across a horizontal
stripe of the core and back to ``scan_out[i]``. The flops are divided
equally, so lengths differ by at most one flop, and the chain balance check
allows 2%.

The ``clk_cfg`` flops are kept together at the end of a single chain, behind a
DLLx1 lockup latch. The latch is clocked by the clock of the last ``clk_isp``
flop before it and is open while that clock is low, so it holds the bit that
flop launched across the next rising edge of either clock. Each synchronizer's
second stage follows its first stage in the chain, and no chain ends on a first
stage.

The layout writes the chains to ``scan_chains.txt`` in the layout's build
folder, one line an element (chain, position from ``scan_in``, instance, clock,
inverting, flop or lockup), followed by a summary line. The file is written
again whenever the layout is rebuilt, and it is the reference for pattern
generation. The layout of the last whole sign-off run (commit 0aa30d0) gives:

=======  ======  ===========================================================
chain    flops   clocks
=======  ======  ===========================================================
0        940     ``clk_isp``
1        940     739 of ``clk_isp``, lockup latch, 201 of ``clk_cfg``
2-11     939     ``clk_isp``
=======  ======  ===========================================================

That makes 11,270 flops and one lockup latch.

Polarity
--------

SDFH flip-flops have only a QN output, so every flop inverts the bit it passes
on. The lockup latch and the output buffer in front of ``scan_out`` do not
invert. A bit applied at ``scan_in[i]`` before rising edge k appears at
``scan_out[i]`` after edge k + L - 1, where L is the chain's length, and it is
inverted when L is odd. For example, a 939-flop chain returns ``1011`` as
``0100``, and a 940-flop chain returns it unchanged. After a load, the flop at
position j (from 0 at ``scan_in``) holds its bit inverted j + 1 times, so in its
true sense when j is odd.

Shift
-----

Shift runs at 100 MHz (10 ns) with ``scan_en`` high and ``clk_isp`` and
``clk_cfg`` pulsed together in phase. The lockup latch makes the two clocks'
skew harmless. ``scan_in`` changes at the falling edge of the clocks, and the
tester strobes ``scan_out`` just before the rising edge. A load takes the
longest chain's length, 940 cycles or 9.4 us, and a flush takes that plus a
margin (32 cycles in the shift simulation).

Capture
-------

A capture cycle has ``scan_en`` low and exactly one clock pulsed, either
``clk_isp`` or ``clk_cfg``. Paths between the two domains are not timed
against each other, so pulsing both in the same capture cycle could race.
Flops of the clock that is not pulsed keep the bit they were loaded with. A
pattern has the following steps:

#. Load with ``scan_en`` high (shift as above).
#. Set ``scan_en`` low at the start of the capture cycle, half a period ahead of
   the capture edge.
#. Pulse ``clk_isp`` or ``clk_cfg`` once.
#. Set ``scan_en`` high after the falling edge of that pulse, and unload while
   the next pattern is loaded.

The macros are disabled during shift, so their read data is undefined
afterwards. A read register in a memory wrapper whose clock gate is enabled by
the pattern captures that undefined word on ``clk_isp``. These registers (928
flops, 128 for each ``fakeram_256x128`` and 32 for ``u_band_hist``) must be
masked on unload, or the pattern must hold their gate enables off. Every other
flop captures a known value.

Memory BIST
===========

Running
-------

March C- runs on all eight macros at once, one operation per ``clk_isp``
cycle:

  up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

Background 0 is the all-zero word and background 1 the all-one word. BIST
needs no test mode and runs at the functional clock (943 ps). The tester
writes 1 to BIST_CTRL. The rising edge of the run bit reaches ``clk_isp``
through a synchronizer and starts the run, and the datapath stops at once.
A run is 10 x 256 = 2,560 operations, and with the synchronizer and the
three-cycle compare pipeline ``done`` rises about 2,565 ``clk_isp`` cycles
(2.4 us) after Update-DR. Writing 0 to BIST_CTRL during a run aborts it, and
``trst_n`` does the same.

Reading the results
-------------------

BIST_STATUS captures the results only while the synchronized ``done`` is high
and zeros otherwise, so the tester can poll it with short scans until bit 0
reads 1 and then read all 73 bits. The results hold until the next run, as
long as the run bit stays set.

==========================  ================================================
bits                        content
==========================  ================================================
0                           ``done``
1 + k                       fail bit of macro k
9 + 8k to 16 + 8k           first failing address of macro k
==========================  ================================================

===========  ================  ===================
macro k      instance          macro
===========  ================  ===================
0            ``u_band_hist``   ``fakeram7_256x32``
1 to 3       ``u_guide0..2``   ``fakeram_256x128``
4 to 7       ``u_coef0..3``    ``fakeram_256x128``
===========  ================  ===================

A passing run reads ``done`` = 1 with all fail bits 0. The first failing
address of a passing macro reads 0.

Checks
======

Two checks run on the stitched layout. The chain balance check reads
``scan_chains.txt`` and fails if the lengths differ by more than 2%, if a
chain ends on a synchronizer's first stage, or if a change of clock has no
lockup latch. The shift simulation runs the placed netlist with the kit's cell
models in four-state logic. It sets test mode through the TAP, flushes all
twelve chains and checks each ``scan_out`` for delay and polarity, then checks
every flop against the loaded bit. It captures once on ``clk_isp`` and once
on ``clk_cfg``, checks that the other clock's flops held and that only the
read registers behind the macros captured X, and checks the unloaded bits.
Further loads, one for each bit of the longest chain's length, give each flop
its own position in binary, which proves the order of every chain against
``scan_chains.txt``. Throughout shift and capture it checks that the handshake
outputs stay low.
