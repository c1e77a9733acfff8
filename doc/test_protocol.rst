============================
Scallop-MAR test protocol
============================

``mar_top`` is tested in two ways. Full scan covers the logic of ``clk_isp`` and
``clk_cfg`` through twelve chains of SDFH flip-flops, and a March C- BIST covers
the eight SRAM macros. Both are controlled from the IEEE 1149.1 TAP, and a tester
program can be written from this document and the scan chain view alone. Ports and
registers are specified in *Scallop-MAR interface*.

This document describes the release 1.4 layout. It carries the bypass in the base
function, with spare cells and revision fields, and is signed off at two grades of
``clk_isp``, 1.06 GHz (level ``mar``) and 1.2 GHz (level ``mar1200``). Scan runs at the
same 100 MHz at both. The tables marked as generated are made by
``doc/tables.py`` from the hand-off views, which ``make views`` writes from the final
database, and from the BIST check on the final netlist (``make check-bist``). Each
one names the command and the build output that makes it. They show the release 1.7
views of the release 1.4 layout and must be made again from any other layout that is
handed over.

Release 1.5 adds the 2K derivative ``mar2k_top`` (level ``mar2k``, 1.06 GHz), and
release 1.6 signs its one layout off at 1.2 GHz as well (level ``mar2k1200``). Its
test architecture is the base's, with its own IDCODE and wider memories, and
everything here holds for it except where *The 2K derivative* says otherwise.

TAP
===

Instructions
------------

The instruction register is 4 bits long, shifted least significant bit first, and
captures 0001, so an instruction scan shows ``1 0 0 0`` on ``tdo``. Every code not
listed selects BYPASS.

===========  =====  ======  ===================================================================
instruction  code   length  data register
===========  =====  ======  ===================================================================
IDCODE       0001   32      0x24D41001 (0x14D32001 in the derivative), selected after ``trst_n``
                            and in Test-Logic-Reset
BIST_CTRL    0010   1       BIST run bit
BIST_STATUS  0011   73      BIST results, captured only while ``done`` is high
TEST_MODE    0100   1       test mode bit
BYPASS       1111   1       captures 0
===========  =====  ======  ===================================================================

Data registers shift least significant bit first. BIST_CTRL and TEST_MODE capture
the value they hold and take the shifted bit at Update-DR, so the same scan
repeated reads back what the first one wrote.

================  ========  ===========================================================
register          bits      content
================  ========  ===========================================================
IDCODE            0         1
                  11:1      manufacturer, 0 (left to the chip)
                  27:12     part number 0x4D41 (0x4D32 in the derivative)
                  31:28     version 2 (1 in releases 1.1 and 1.2, 0 in release 1.0, 1 in
                            the derivative)
BIST_CTRL         0         run bit, 0 after reset
TEST_MODE         0         test mode, 0 after reset
BIST_STATUS       0         ``done``
                  1 + k     fail bit of macro k (k = 0 to 7)
                  9 + 8k    first failing address of macro k, bits 9 + 8k (address bit 0)
                  to 16+8k  to 16 + 8k (address bit 7)
================  ========  ===========================================================

===========  ================  ===================
macro k      instance          macro
===========  ================  ===================
0            ``u_band_hist``   ``fakeram7_256x32``
1 to 3       ``u_guide0..2``   ``fakeram_256x128``
4 to 7       ``u_coef0..3``    ``fakeram_256x128``
===========  ================  ===================

Reset
-----

``trst_n`` low puts the controller in Test-Logic-Reset at once, selects IDCODE
and clears the run bit, test mode, ``tdo`` and ``tdo_en``. It must be held for at
least one ``tck`` period. Its release is not synchronized to ``tck``, so it must
come with ``tms`` high and away from a rising edge of ``tck``. Five ``tck``
periods with ``tms`` high reach Test-Logic-Reset as well, and the next rising edge
of ``tck`` in that state selects IDCODE and clears the run bit, test mode and
``tdo_en``. ``tdo`` is defined only while ``tdo_en`` is high (interface, *Test
access port*). A BIST run in progress is aborted by either. After a finished run
nothing starts, and ``done`` falls with the run bit, so BIST_STATUS reads 0.

TDO
---

The block loads ``tdo`` and ``tdo_en`` on the rising edge of ``tck``, with the
value that belongs to the next state, so ``tdo`` shows bit 0 of a register right
after the rising edge that enters Shift-DR or Shift-IR. IEEE 1149.1 places the
change on the falling edge, so the chip retimes both signals through a
falling-edge flip-flop on its TCK before the TDO pad. At the chip's pin the
tester then samples each bit at the next rising edge, as for any 1149.1 device.
Without that flip-flop every register would read one bit late. ``tck`` runs at up
to 50 MHz (20 ns).

Memory BIST
===========

March C-
--------

March C- runs on all eight macros at once, one operation per ``clk_isp`` cycle.
Every operation writes or reads the whole word, and the data background is solid:
w0 writes a word of zeros, w1 a word of ones, and r0 and r1 read and expect them.

=========  =============  ===========
element    address order  operations
=========  =============  ===========
M0         0 to 255       w0
M1         0 to 255       r0, w1
M2         0 to 255       r1, w0
M3         255 to 0       r0, w1
M4         255 to 0       r1, w0
M5         0 to 255       r0
=========  =============  ===========

==========  ==================================  ===================
background  ``fakeram_256x128`` (128 bits)      ``fakeram7_256x32``
==========  ==================================  ===================
0           0x00000000000000000000000000000000  0x00000000
1           0xFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFFF  0xFFFFFFFF
==========  ==================================  ===================

A run is 10 x 256 = 2,560 operations. A read fails when any bit of the word
differs from the background. Each macro keeps a fail bit and the address of its
first failing read in the order of the march, so in M3 and M4 the first failure
is the highest failing address. The element of that read is not recorded.

Running
-------

BIST needs no test mode. It runs at the functional clock of the grade, 943 ps at
levels ``mar`` and ``mar2k`` and 833 ps at ``mar1200`` and ``mar2k1200``, with both functional resets released after
their power-up reset and ``scan_en`` low.
``isp_rst_n`` clears the results, so it must stay high from the start of a run
to the last read of BIST_STATUS. The run starts at the rising edge of the run
bit, which reaches ``clk_isp`` through a synchronizer, and the datapath stops at
once. The synchronizer, the edge detector and the three-stage compare pipeline
add a few cycles to the 2,560 operations before ``done`` rises. ``done`` reaches
the TAP through a second synchronizer on ``tck``.

BIST_STATUS reads all zeros until ``done`` is high, so the tester can poll it
with one-bit scans until bit 0 reads 1 and then read all 73 bits. The results
hold until the next run as long as the run bit stays set. Clearing the run bit
during a run, or ``trst_n``, aborts it, and ``done`` then stays low.

Sequence
--------

This is the sequence that the BIST check applies to the final netlist (``make
check-bist``). Each row covers a number of ``tck`` periods. TMS and TDI change
at the falling edge of ``tck``, and TDO is sampled at the rising edge after the
chip's falling-edge retiming, least significant bit first. ``x6`` stands for six
periods with the same value. Before the first row ``trst_n`` is low with ``tms``
high, and the first row starts after its release. The TDI values outside a shift
are don't-care and are driven 0.

.. generated by doc/tables.py tap build/checks/bist_netlist/random.tap

==================================================  ===========  =======  =======  ===========  ================
step                                                TCK periods  TMS      TDI      TDO sampled  state afterwards
==================================================  ===========  =======  =======  ===========  ================
reset                                               7            1 x6 0   0 x7                  Run-Test/Idle
instruction BIST_CTRL                               4            1 1 0 0  0 x4                  Shift-IR
                                                    4            0 0 0 1  0 1 0 0  1 0 0 0      Exit1-IR
                                                    2            1 0      0 0                   Run-Test/Idle
run bit                                             3            1 0 0    0 0 0                 Shift-DR
                                                    1            1        1        0            Exit1-DR
                                                    2            1 0      0 0                   Run-Test/Idle
instruction BIST_STATUS                             4            1 1 0 0  0 x4                  Shift-IR
                                                    4            0 0 0 1  1 1 0 0  1 0 0 0      Exit1-IR
                                                    2            1 0      0 0                   Run-Test/Idle
poll, while ``tdo`` reads 0 (19 times in this run)  3            1 0 0    0 0 0                 Shift-DR
                                                    1            1        0        0            Exit1-DR
                                                    2            1 0      0 0                   Run-Test/Idle
poll that reads ``done`` = 1                        3            1 0 0    0 0 0                 Shift-DR
                                                    1            1        0        1            Exit1-DR
                                                    2            1 0      0 0                   Run-Test/Idle
read                                                3            1 0 0    0 0 0                 Shift-DR
                                                    73           0 x72 1  0 x73    1 0 x72      Exit1-DR
                                                    2            1 0      0 0                   Run-Test/Idle
==================================================  ===========  =======  =======  ===========  ================

The run bit takes effect at the rising edge that leaves Update-DR. The check
measures from the ``clk_isp`` edge at Update-DR of the run bit to the capture of
the poll that reads ``done``. On the release 1.1 and 1.2 netlists it read 2,712 ``clk_isp``
cycles for both memory starts (random and all ones) at ``clk_isp`` 943 ps and ``tck``
20 ns. A poll takes six ``tck`` periods (about 127 ``clk_isp`` cycles), so that figure
is up to one poll above the run itself. A tester that does not poll can instead wait 2,712
``clk_isp`` cycles plus three ``tck`` periods in Run-Test/Idle and read once. The
run's exact length without the poll was not measured on the final netlist. In release
1.4 ``make check-bist`` runs the check twice, with ``clk_isp`` at 943 ps and at 833 ps
(``+isp_period_ns``), and reads 2,712 and 2,782 cycles for both memory starts. At the
faster clock a poll spans more ``clk_isp`` cycles, which accounts for the difference.

A passing run reads ``done`` = 1 and every other bit 0 (``1 0 x72`` on TDO). A
failing macro k shows its fail bit and its first failing address. For example,
if ``u_guide1`` (k = 2) first fails at address 0x5A, bit 3 reads 1 and bits 25 to
32 leave ``tdo`` as ``0 1 0 1 1 0 1 0``.

Scan
====

Entering test mode
------------------

Test mode is the TEST_MODE data register. After ``trst_n`` the TAP is in
Test-Logic-Reset, and this sequence sets the bit and leaves the controller in
Run-Test/Idle:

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

The same data scan repeated reads back 1 on ``tdo``. The internal scan enable is
``scan_en`` and test mode together, so ``scan_en`` has no effect outside test
mode. Test mode must stay set for the whole scan test, and ``tck`` can stop in
Run-Test/Idle meanwhile. ``isp_rst_n``, ``cfg_rst_n`` and ``trst_n`` are held
high. After test mode, function resumes only once ``isp_rst_n`` and ``cfg_rst_n``
have been asserted (interface, *Test mode*).

Test mode holds the handshake outputs low. ``cfg_ack`` is gated after its
register and goes low at once. ``m_axis_tvalid``, ``s_axis_tready`` and
``stats_out_valid`` come straight from registers whose next state test mode
clears, so they are low from the first rising edge of ``clk_isp`` after the
update and stay low through shift and capture.

Chains
------

The order of the chains is handed over as ``mar_top.scan_chains`` with the other
views. The layout writes it from the routed database of the same build, one line an
element, by tracing each chain from ``scan_in[i]`` through the netlist:

==============  =======================================================================
column          content
==============  =======================================================================
chain           0 to 11
position        from 0 at ``scan_in``, counting the lockup latch
instance        instance name in the final netlist
clock           ``clk_isp`` or ``clk_cfg``, the clock port behind the element
inverted        ``yes`` where the element holds the complement of the bit applied at
                ``scan_in``, and on the last line whether ``scan_out`` shows it inverted
kind            ``flop``, ``lockup``, or ``out`` for the ``scan_out`` port
==============  =======================================================================

For example, ``3 10 u_moment.g_sum[6].column_b[3]$_DFF_P_ clk_isp no flop`` is the
eleventh element of chain 3. The view check (``checks/views.py``) traces every
chain again in ``mar_top.v`` and requires the same order, clocks and inversions,
and the same order as the layout's stitch report. The chains of the release 1.4 layout:

.. generated by doc/tables.py chains build/views/mar_top.scan_chains

=======  =====  ======================================================================================  ============
chain    flops  elements from ``scan_in``                                                               ``scan_out``
=======  =====  ======================================================================================  ============
0 to 6   943    943 on ``clk_isp``                                                                      inverted
7 to 10  942    942 on ``clk_isp``                                                                      true
11       942    717 on ``clk_isp``, lockup latch ``scan_lockup_11`` on ``clk_isp``, 225 on ``clk_cfg``  true
=======  =====  ======================================================================================  ============

That makes 11,311 flops and one lockup latch, 943 cells on chains 0 to 6 and 11 and 942
on chains 7 to 10.
The chains are stitched after the first global placement, each across a horizontal
stripe of the core from ``scan_in[i]`` on the west edge and back to ``scan_out[i]``. Lengths differ by
at most one flop. The ``clk_cfg`` flops are kept together at the end of chain 11,
behind a DLLx1 lockup latch. The latch is clocked by the last ``clk_isp`` flop's
clock and is open while that clock is low, so it holds the bit across the next
rising edge of either clock. Each synchronizer's second stage follows its first
stage, and no chain ends on a first stage.

From release 1.2 the layout reorders each chain after the clock tree and before
hold repair, by the clock arrival at its flops in shift at FF, so that shift hops go
from a later clock to an earlier one (floorplan document, *Scan order*). Each chain
keeps its flops, its lockup latch and the rules above, so the lengths do not change.
A synchronizer's second stage moves with its first. The latch keeps its own
``clk_isp`` leaf, which need not be that of the last ``clk_isp`` flop, and it is still
open while ``clk_isp`` is low. Only the scan inputs are rewired, and the chain list and
the view are written from the new order.

Both stages of a synchronizer must be on one chain for that. The stitch at placement
cuts the core into stripes, one a chain, and a stripe edge can fall between the two
stages. The second stage then trades places with the flop of the first stage's chain
that lies nearest to it, so that the pair can stay adjacent and every chain keeps its
length.

The ECO of release 1.1 kept that order and rewired only scan inputs. In 1.0, chain
11 held 738 ``clk_isp`` flops, the lockup latch and 201 ``clk_cfg`` flops, and the
chains were 939 and 940 flops long. The 21 new ``clk_cfg`` flops were appended behind
the ``clk_cfg`` tail of chain 11, so the chain still ended on a register-file flop
(``u_regs.alpha_core_reg[6]``, never a send register flop, which the set crossing
reads) and no chain gained a second change of clock. To keep the lengths even, the
first 18 ``clk_isp`` flops of chain 11 moved to the heads of the shortest chains, and
the 14 new ``clk_isp`` flops went to the heads of the shortest chains as well.
Appended with no flop moved, the new ``clk_cfg`` flops would have made chain 11 960
flops long against 939 (2.2%).

A new layout stitches every chain again after its own global placement, by the rules
above, so its chain order, its lengths and the chain that carries the ``clk_cfg``
flops come from its own scan chain view.

Every register of ``clk_isp`` and ``clk_cfg`` is on a chain but three, and the
TAP has none on a chain:

- The registers that drive ``m_axis_tvalid``, ``s_axis_tready`` and
  ``stats_out_valid`` are left off with SE tied low. Test mode clears them at
  every clock, and on a chain they would show the shifted bits to the neighbours.
- The TAP's 91 flip-flops (79 SDFH, and 12 with the asynchronous ``trst_n``
  reset) stay off, because the scan test needs the TAP to keep test mode. Their
  SE is tied low as well.

The base also holds 76 spare flops (``spare_g<NN>_sdfh<k>``), which belong to no
clock and no chain: every input, the clock included, is on a tie-low cell (floorplan
document, *Spare cells*).

In release 1.3 the bypass was a metal-only ECO built from five of these spare flops,
which were on no chain. From release 1.4 the bypass is part of the base, and its five
flip-flops are ordinary scan flops on the chains: the register bit ``BYPASS``, its
committed copy and its send register bit on ``clk_cfg``, and the received bit and the
frame copy (``bypass_q``) on ``clk_isp``. They shift, capture and unload like any other
flop, so the faults in their load paths (the 0x0C decode, the reset terms, the send
and frame copies) are reached by scan as well as by the functional test of
``CONTROL``. Note that the received bit does not hold its value during scan enable.
It sits with the rest of the received set behind the capture gate ``u_capture_gate``,
whose test enable is the internal scan enable, so the gate is open at every
``clk_isp`` edge while scan enable is on. In the RTL the whole
received set, ``isp_bypass`` included, then reloads from the send register at each
edge, and in the netlist these flops take their chain's bit in shift like any other.
No ATPG tool was run, so no stuck-at coverage figure is given.

Polarity
--------

SDFH flip-flops have only a QN output, so every flop inverts the bit it passes
on. The lockup latch and the buffer in front of ``scan_out`` do not invert. A
register's value (its value in the RTL, the complement of its QN) is the bit
applied at ``scan_in`` inverted as often as the view's ``inverted`` column says.
To load a 1 into a register marked ``yes``, the tester applies a 0. A chain of L
flops returns the bit applied before rising edge k at ``scan_out`` after edge
k + L - 1, inverted when L is odd. The lockup latch adds no cycle. For example, a
943-flop chain returns ``1011`` as ``0100``, and a 942-flop chain returns it
unchanged.

Shift
-----

Shift runs at 100 MHz (10 ns) with ``scan_en`` high and ``clk_isp`` and
``clk_cfg`` pulsed together in phase. The lockup latch makes the skew between the
two clocks harmless. ``scan_in`` changes at the falling edge of the clocks, and
the tester strobes ``scan_out`` just before the rising edge. A load takes the
longest chain's length, 943 cycles or 9.43 us in releases 1.1 and 1.2.

Capture
-------

A capture cycle has ``scan_en`` low and exactly one clock pulsed, either
``clk_isp`` or ``clk_cfg``. Paths between the two domains are not timed against
each other, so pulsing both in the same capture cycle could race. Flops of the
clock that is not pulsed keep the bit they were loaded with. A pattern has these
steps:

#. Load with ``scan_en`` high (shift as above).
#. Set ``scan_en`` low at the start of the capture cycle, half a period ahead of
   the capture edge.
#. Pulse ``clk_isp`` or ``clk_cfg`` once.
#. Set ``scan_en`` high after the falling edge of that pulse, and unload while
   the next pattern is loaded.

Most ``clk_isp`` registers take their clock from a clock gate (specification,
*Clock gating*). In shift the internal scan enable holds every gate open, so each of
them shifts like any other flop. In capture a gated register captures only if its
gate's functional enable is on in the capture cycle. Otherwise it keeps the bit that
was shifted into it, and shows that bit on unload. Every enable is formed from
registers on the chains (such as the run bit and the one-hot phase of the slot
engine, the BIST requests, the reset synchronizer's output and the set handshake),
so the pattern sets it like any other input. For example, a pattern that loads ``u_linebuf.run`` with
1 and ``u_linebuf.phase`` with 0x02 opens, among others, the gates of the output
unit's coefficient and delay registers, of stage 4 of its alpha pipeline and of the
line buffer's column bank. The output unit's column sums (``u_column_gate`` and
``u_newest_gate``, which open in phase 2) keep their shifted bits.

The memory wrappers' address and write-data registers (``addr_q`` and ``wdata_q``,
992 flops) follow the same rule. They capture only when the pattern loads
``u_bist.bist_sel`` and ``u_bist.b_ce`` with 1, or ``bist_sel`` with 0, ``run`` with 1
and ``phase[0]`` or ``phase[1]`` with 1. Their enable and write-enable registers
capture at every capture edge.

The macros are disabled during shift, so their read data is undefined
afterwards. A read register in a memory wrapper whose clock gate is enabled by
the pattern captures that undefined word on ``clk_isp``. These registers (928
flops, 128 for each ``fakeram_256x128`` and 32 for ``u_band_hist``) must be
masked on unload, or the pattern must hold their gate enables off. Every other
flop captures a known value.

Checks
======

These checks run on the final layout and netlist of the build:

- The chain balance check reads the stitch report and fails if the lengths
  differ by more than 2%, if a chain ends on a synchronizer's first stage, or if
  a change of clock has no lockup latch (``make scan-check``).
- The shift simulation runs the final netlist with the kit's cell models in
  four-state logic (``make scan-check``). It sets test mode through the TAP,
  flushes all twelve chains and checks each ``scan_out`` for delay and polarity,
  then every flop against the loaded bit. It captures once on each clock, checks
  that the other clock's flops held and that only the read registers behind the
  macros captured X, and checks the unloaded bits. Further loads give each flop
  its own position in binary, which proves the order of every chain. Throughout
  shift and capture it checks that the handshake outputs stay low.
- The view check compares ``mar_top.scan_chains`` with the netlist and the stitch
  report, and requires every register to be on a chain but those listed above
  (``make views``).
- The BIST check runs the sequence above on the final netlist from a random and
  from an all-ones memory start (``make check-bist``).

The 2K derivative
=================

``mar2k_top`` is tested like the base, from the same TAP with the same instructions,
data registers and sequences. Its IDCODE reads 0x14D32001 (version 1, part 0x4D32,
manufacturer field 0), so the IDCODE scan of *Instructions* shifts out
``1 0 0 0 0 0 0 0 0 0 0 0 0 1 0 0 1 1 0 0 1 0 1 1 0 0 1 0 1 0 0 0`` from bit 0.

Memory BIST
-----------

March C- runs on all eight macros in parallel, as in *March C-*. The macros still have
256 words, so the elements, the address orders, the 2,560 operations and the cycle
count are those of the base. Every operation writes or reads the whole word, 256 bits
in the seven ``fakeram7_256x256`` and 64 bits in ``fakeram_256x64``, and each collar
compares all of them:

===========  ================  ====================  ================================
macro k      instance          macro                 background 1
===========  ================  ====================  ================================
0            ``u_band_hist``   ``fakeram_256x64``    0xFFFFFFFFFFFFFFFF
1 to 3       ``u_guide0..2``   ``fakeram7_256x256``  the 256-bit word of ones
4 to 7       ``u_coef0..3``    ``fakeram7_256x256``  the 256-bit word of ones
===========  ================  ====================  ================================

Background 0 is the all-zero word of each width. BIST_STATUS is unchanged: 73 bits,
``done``, one fail bit and one 8-bit first failing address a macro, in the macro
numbering of the base. The BIST check on the derivative's final netlist (``make
check-bist BLOCK=mar2k``) applies the sequence of *Sequence* at 943 ps and reads
2,712 ``clk_isp`` cycles for both memory starts on the layout of commit 5c70d63, the
base's figure at the same clock. From release 1.6 it runs at 833 ps as well, and reads
2,782 cycles on the new layout.

Chains
------

The derivative has twelve chains within 2% of each other, stitched, reordered and
handed over by the rules of *Chains*, with the ``clk_cfg`` flops behind a lockup latch
at the end of one chain. It has about 2,100 more flip-flops than the base
(specification, *Size and power of the derivative*), so its chains are about 175
flops longer. Its chain view is ``mar2k_top.scan_chains``, and its chains hold
1,121 to 1,122 flops, one apart (0.09%), on the layout of commit 9703a46, which has the
alpha slice's 24 flops more than release 1.5's.

The masking rule of *Capture* applies with the derivative's widths. The read registers
behind the macros, which capture an undefined word when their gate is enabled, are
1,856 flops (256 for each ``fakeram7_256x256`` and 64 for ``u_band_hist``). The
wrappers' address and write-data registers are 1,920 flops (264 in each
``mar_sram_256x256`` and 72 in ``u_band_hist``), and they capture under the same
enables as in the base.
