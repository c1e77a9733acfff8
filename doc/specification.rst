=====================================
Scallop-MAR matting alpha refiner
=====================================

The matting alpha refiner (MAR) sits in the portrait path of the camera ISP. It
takes the segmentation network's coarse person mask together with the
downscaled preview frame as one 32-bit pixel stream, finds the uncertain band
around the mask edge, and inside that band replaces the mask by the alpha of a
guided filter whose guide is the RGB frame. Outside the band the mask passes
through unchanged. Release 1.1 adds alpha coring, which takes the filter's
alpha to exactly 0 or 255 near either end, and release 1.3 a bypass that passes
the whole mask through. The block is one flat ASAP7 macro
(top module ``mar_top``) with eight SRAM macros, full scan, memory BIST and an
IEEE 1149.1 TAP. Its datapath clock runs at 1.06 GHz (level ``mar``), and from
release 1.4 the same layout is also signed off at 1.2 GHz (level ``mar1200``,
*Speed grades*). Release 1.5 adds a derivative for preview lines of up to 2,048
pixels, ``mar2k_top``, built from the same RTL with memories of twice the word width
(*Line length*), and from release 1.6 its one layout is signed off at both grades as
well (levels ``mar2k`` and ``mar2k1200``). Ports, registers and protocols are specified in
*Scallop-MAR interface* (the interface document); this document covers the
function, the arithmetic, the micro-architecture, the clocks and the floorplan.

Function
========

A frame has ``FRAME_WIDTH`` x ``FRAME_HEIGHT`` pixels (W x H). Pixel (y, x)
carries the guide I = (R, G, B) and the mask p, each 8 bits. All windows
replicate the frame's border pixels, so every pixel has a full neighbourhood.

Band
----

The thresholded mask is T(y, x) = 1 when p(y, x) >= ``THRESHOLD``. With
D\ :sub:`k` and E\ :sub:`k` the OR and the AND of T over the k x k window
centred on a pixel:

* ``band`` = D\ :sub:`7` and not E\ :sub:`7` (the 7x7 window holds both values),
* ``edge`` = ``band`` and (D\ :sub:`5` = E\ :sub:`5`) (the outer ring of the band,
  whose 5x5 window is uniform).

Guided filter
-------------

For every pixel k the solver works on the 3x3 window centred on k. With the
window sums S\ :sub:`i` = sum I\ :sub:`i`, S\ :sub:`p` = sum p,
S\ :sub:`ij` = sum I\ :sub:`i` I\ :sub:`j` and S\ :sub:`ip` = sum I\ :sub:`i` p
(nine pixels, i and j over R, G, B), the exact integer covariance and
cross-covariance, scaled by 81, are

* C\ :sub:`ij` = 9 S\ :sub:`ij` - S\ :sub:`i` S\ :sub:`j` + 81 eps [i = j]
* v\ :sub:`i` = 9 S\ :sub:`ip` - S\ :sub:`i` S\ :sub:`p`

and the filter coefficients are a = C\ :sup:`-1` v and
b = (S\ :sub:`p` - a . S\ :sub:`I`) / 9. The block stores b relative to the
mid grey guide, b' = b + 128 (a\ :sub:`R` + a\ :sub:`G` + a\ :sub:`B`), which keeps
it small. Each pixel's alpha uses the means of a and b' over the nine windows
that cover it:

  alpha = mean(a) . (I - 128) + mean(b')

clamped to 0..255. The output unit then cores alpha and blends it with the mask
(*Coring*).

Coring
------

Where the band reaches into flat background or flat subject, the guided filter
leaves alpha a few LSB away from 0 or 255, and the blend stage after the block
needs those pixels at exactly 0 or 255. With c the value of ``ALPHA_CORE`` (0 to
127), the cored alpha is

* 0 when alpha <= c,
* 255 when alpha >= 255 - c,
* alpha otherwise.

c is at most 127, so the two cases never meet. Pixels in the band take the cored
alpha, pixels on the band edge take (cored alpha + p + 1) / 2 rounded down, and
all others take p unchanged, as the requirements fix it. Coring therefore cleans
only the filter's output. A soft mask outside the band, for example a background
of 1 to 4, passes as it is at any c. With c = 0 every output is exactly that of
release 1.0.

Bypass
------

While the ``BYPASS`` bit of ``CONTROL`` is set in a frame's set, every pixel of
that frame takes p unchanged, in the band and on its edge as everywhere else.
The band, moment and solver units run as before, so a bypassed frame takes as
many cycles as any other. The output unit clears both the band flag and the
edge flag of each pixel at the second stage of its delay line, where they come from
its first stage alone; no pixel of an earlier frame is in the line when the frame
copy changes (*Pixel slots*). The two must be cleared in the same stage, because the
blend tests the edge flag ahead of the band flag. Clearing only the band flag would still give every edge pixel
(cored alpha + p + 1) / 2.

Arithmetic
----------

The reference model (``model/mar_model.py``) is bit-exact with the RTL. Every
operation below is on integers. ``>>`` is an arithmetic shift (floor),
``sat16`` clamps to -32768..32767 and ``bitlen(x)`` is the position of the
leading one plus one.

Ranges. S\ :sub:`i` and S\ :sub:`p` lie in 0..2295 (12 bits), the product sums
in 0..585,225 (20 bits). ``EPSILON`` is an integer in intensity squared, at
least 16. C is then symmetric positive definite with entries in 24-bit two's
complement (diagonal at most 6.61 M), and v fits 22 bits.

1. Covariance: C (six unique entries) and v from the formulas above. Nine
   12 x 12-bit products.
2. Cofactors (exact, 48-bit):

   * A00 = C11 C22 - C12\ :sup:`2`, A11 = C00 C22 - C02\ :sup:`2`,
     A22 = C00 C11 - C01\ :sup:`2`
   * A01 = C02 C12 - C01 C22, A02 = C01 C12 - C02 C11, A12 = C01 C02 - C00 C12

   Twelve 24 x 24-bit products.
3. Normalization: m = max(A00, A11, A22) and sA = max(0, bitlen(m) - 23).
   Every A'\ :sub:`ij` = A\ :sub:`ij` >> sA then fits 24 bits, because no entry
   of a positive definite matrix exceeds the largest diagonal entry.
4. Determinant and numerators (50-bit):
   det' = C00 A'00 + C01 A'01 + C02 A'02 and
   n\ :sub:`i` = sum\ :sub:`j` A'\ :sub:`ij` v\ :sub:`j`. Twelve 24 x 24-bit products.
5. Reciprocal. If det' <= 0 then r2 = 2\ :sup:`24` - 1 and e = 1 (saturation;
   unreachable with ``EPSILON`` >= 16). Otherwise e = bitlen(det') and the
   mantissa md = det' shifted to exactly 24 bits (left by 24 - e or right by
   e - 24, truncating), so md / 2\ :sup:`23` is in [1, 2). Then

   * seed: idx = (md >> 17) & 63 and
     r0 = (2\ :sup:`17` + q) // (2 q) with q = 129 + 2 idx, which is
     2\ :sup:`9` / (1 + (idx + 0.5) / 64) rounded (9 bits, 257 to 508),
   * first step: d1 = (2\ :sup:`33` - md r0) >> 16, r1 = (r0 d1) >> 9 (17 bits),
   * second step: d2 = (2\ :sup:`40` - md r1) >> 15, r2 = (r1 d2) >> 16, capped at
     2\ :sup:`24` - 1.

   r2 / 2\ :sup:`24` approximates 2\ :sup:`23` / md. Four products.
6. Coefficient a: sN = max(0, e - 19), n'\ :sub:`i` = n\ :sub:`i` >> sN clamped
   to 24-bit two's complement, and
   a\ :sub:`i` = sat16((n'\ :sub:`i` r2 + 2\ :sup:`k-1`) >> k) with k = 12 + e - sN.
   a is signed Q4.11 (range -16 to +16). Three products.
7. Offset b': X = S\ :sub:`p` 2\ :sup:`11` - sum\ :sub:`i` a\ :sub:`i` (S\ :sub:`i` - 1152)
   and b' = sat16(((X + 2304) x 3641) >> 24), which is within one of X / 4608
   rounded, in signed Q13.2. Three products.
8. Output: with SA\ :sub:`i` and SB' the sums of a\ :sub:`i` and b' over the nine
   windows that cover the pixel,
   num = sum\ :sub:`i` SA\ :sub:`i` (I\ :sub:`i` - 128) + SB' 2\ :sup:`9` and
   alpha = clamp(((num + 9216) x 14564) >> 28, 0, 255), which is within one of
   num / 18432 rounded.
9. Coring and blend as in *Coring*.

``EPSILON`` has a minimum of 16 because the largest coefficient of any window
is \|a\| <= sigma\ :sub:`p` / (2 sqrt(eps)) <= 127.5 / (2 sqrt(eps)): the bound
comes from a window that is nearly flat, with one channel stepping by about
2 sqrt(eps) exactly where the mask steps from 0 to 255 in a 5:4 split (R at 100
and 101 gives a = 181 at eps = 0.1; at eps = 16 the worst step is 8, R at 100
and 108, which gives a = 15.84). At eps = 16 the bound is 15.94, inside Q4.11.
The output unit sums nine values of a and b', so SA and SB' are 20-bit signed. With that bound, \|b'\| <= 255 + 15.94 x 128 sqrt(3) = 3,790, inside
Q13.2. A zero or negative determinant saturates the reciprocal.

Stream framing
--------------

The pixel stream is raster order, one pixel a beat. ``s_axis_tuser`` marks the
first pixel of a frame and ``s_axis_tlast`` the last pixel of each line. The
output has exactly the same framing, one alpha a pixel, and every output frame
has exactly W x H pixels. Errors in the input framing are handled so that the
block always stays aligned to the stream:

* A pixel with TUSER while a frame is in progress closes that frame early. Its
  current line is completed by replicating the last pixel, its missing lines by
  replicating the last line, and then the new frame starts with that pixel.
  ``STATUS.EARLY_SOF`` is set. A TUSER in the first column of a line leaves
  that line empty, so the last complete line is repeated. A TUSER after the
  last line's pixel W - 1 is an ordinary start of frame, also after dropped
  pixels.
* A TLAST before column W - 1 ends the line, which is completed by
  replication. ``STATUS.SHORT_LINE`` is set.
* Pixels after column W - 1 up to and including the one with TLAST are
  accepted and dropped, and so are pixels without TUSER while no frame is in
  progress. ``STATUS.DROPPED`` is set. A pixel with TUSER ends the dropping.

Micro-architecture
==================

Pixel slots
-----------

The datapath advances in *pixel slots* of ``SOLVE_CYCLES`` cycles (S, a
parameter of ``mar_top``, 2 to 8). A one-hot phase counter divides a slot; the
memory ports and the solver's multipliers are shared between the phases. In
every slot the block accepts at most one input pixel, shifts every window by
one column, starts one solve and produces at most one alpha pixel.

A slot runs its S cycles without a break. At the end of each slot the slot
engine decides whether the next slot starts at once. It starts when the output
FIFO has room and the slot has its input: a pixel (``s_axis_tready`` is high in
the last cycle of a slot, or continuously while the engine waits), or nothing
for padding, flush and drain slots. Otherwise ``run`` falls and every slot
pipeline register in the datapath holds until a slot can start. ``run`` is the
only stall, it reaches the datapath as a registered enable, and
``m_axis_tready`` reaches only the output FIFO, or in the derivative only its alpha
slice (*Alpha slice of the derivative*).

Each line of the frame takes W + 3 slots: W slots that carry input pixels and
three padding slots that carry the line's last pixel again, which replicates
the right border. Each frame takes H + 3 lines: H input lines and three flush
lines that carry the last line again (read back from the line buffer), which
replicates the bottom border. A drain follows, of as many empty slots as the
pipeline is deep, so that the last alpha leaves before the next frame's first
slot. The next frame's first slot never starts while a pixel of the previous
frame is in the pipeline, and the received configuration set is applied in
that first slot. A 1024 x 768 frame takes (768 + 3) x (1024 + 3) x S cycles plus the
drain, 6.33 M cycles (6.0 ms) at the block's S = 8 and 3.17 M at S = 4. The
derivative's 2048 x 1536 frame takes (1536 + 3) x (2048 + 3) x 8 = 25.25 M cycles
plus the drain, 23.8 ms at 1.06 GHz.

S is set to the value whose synthesized cell count comes nearest the planned
48,000 cells, 8 for the present RTL (48,151 cells, against 49,063 at S = 6 and
52,227 at S = 5); the record of runs gives the counts.

Rows and columns
----------------

While input line c streams in (slot x of the line carries input column x):

==========================  ================================  ==================================
unit                        works on                          needs
==========================  ================================  ==================================
band                        row c - 3, column x - 3           T of rows c - 6 .. c, columns x - 6 .. x
moment                      window centred (c - 2, x - 1)     guide of rows c - 3 .. c - 1, columns x - 2 .. x
solver                      the same window, later            the moment sums
output                      row c - 3, column x - 3           a, b' of rows c - 4 .. c - 2, columns x - 4 .. x - 2
==========================  ================================  ==================================

The line buffers hold exactly what these need. Border replication is applied
where each field is read: the guide and mask for the moments, T for the band,
and a and b' for their 3x3 means. So no window is centred outside the frame and
each stored line of a and b' has exactly W entries. The three line-level
replacements are:

* top: for c = 2 the moment unit takes row c - 2 in place of row c - 3; for
  c = 3 the output takes stored row c - 3 in place of row c - 4; the band takes
  row 0 for any row above it.
* bottom: flush lines write the last line back into the line buffer, which
  replicates rows H .. H + 2; for c = H + 2 the output takes stored row c - 3
  in place of the live row c - 2.
* left and right: the first slot of a line fills each column window (T,
  moment column sums, a and b' column sums) with column 0; padding slots and
  the column clamp min(x, W - 1) replicate column W - 1.

Solver pipeline
---------------

The solver takes one window a slot and gives its a and b' exactly
``SOLVER_SLOTS`` slots later (a function of S in ``mar_pkg``). Its steps follow
the arithmetic above. Each step has an operand bank that is loaded once a slot,
a set of multipliers that each serve S products of the step in turn, behind an
operand mux driven by the step's own one-hot phase, and a result bank. The
multipliers register their operands and then take two more cycles, so a
product is ready three cycles after its operands. The schedule counts that latency
as ``mar_pkg::SOLVER_MUL_LATENCY`` (*Multiplier*). Steps are offset by S plus
that latency plus one cycle for the adder that combines a step's products, so
that a step loads its operands in the cycle after the previous step's last
result is registered. The reciprocal is a seed table and two Newton steps on
four small multipliers of its own. The number of multipliers of a step is its product count
divided by S, rounded up, which is how ``SOLVE_CYCLES`` trades area against
throughput.

Memories
--------

All macros are single-port, with the read data registered once in the wrapper.

=================  ===================  ====================================================  ==================================================
instance           macro                contents                                              accesses
=================  ===================  ====================================================  ==================================================
``u_guide0..2``    ``fakeram_256x128``  guide and mask lines c - 3, c - 2, c - 1 (rotating),  one read every four slots, of the word holding
                                        four 32-bit pixels a word                             columns 4w .. 4w + 3; row c's word is written into
                                                                                              line c - 3's macro after that macro's read
``u_coef0..3``     ``fakeram_256x128``  a and b' of rows c - 4 and c - 3, two pixels of       one read of each stored row and one write every
                                        4 x 16 bits a word, a line in a pair of macros        two slots
``u_band_hist``    ``fakeram7_256x32``  T of lines c - 6 .. c - 1, four pixels of six bits    one read and one write every four slots
                                        a word (bits 6k .. 6k + 5 for pixel k)
=================  ===================  ====================================================  ==================================================

Each wrapper registers the macro inputs (address, write data, write, enable)
and registers ``rd_out`` at once, with no logic in front of that register. The
address and write-data registers load only in the access phases, through a clock
gate of their own (*Memory wrappers*). The read register is clock-gated to load only in the cycle after a read, because
the macro's ``rd_out`` is undefined after an edge with ``ce_in`` low; it then
holds the word for the slots that use it. The word select and the BIST
comparator both start from the read register. The BIST mux sits in front of
the input registers. Macro enables are low except in an access phase and held
low during scan shift. Simulations use the project's plain-write model of both
macros (``tests/models``), since the kit's behavioural models OR each write
into the old word.

Line length
-----------

``mar_top`` takes the longest line as a parameter, ``LINE_PIXELS``, which is 1024
for the base and 2048 for the derivative. The pixels held in a word of each line
memory, the word widths and word selects, the column, width and height counters, the
register fields that carry the width and the memory wrappers all follow from it. The
depth of every macro stays 256 words, so the addresses, the March C- sequence and its
cycle count are the same in both.

The derivative's top is ``mar2k_top``. It has the ports of ``mar_top`` and the same
instance paths below it (``u_linebuf``, ``u_solver``, ``u_regs``, ``u_collar_*``,
``u_guide0..2``, ``u_coef0..3``, ``u_band_hist`` and the rest). The floorplan's
fences, the macro row, the sign-off crossings and our own checks select objects by
these names, and a derivative that instantiated ``mar_top`` would move every one of
them a level down. So the two tops are thin module shells that include one shared
body, the ports and the whole block, and differ only in their parameters and their
memory wrappers. ``mar_top`` has ``LINE_PIXELS`` = 1024 and ``mar2k_top`` 2048. At
1024 the base synthesizes to the netlist of release 1.4 byte for byte, so it keeps the
1.4 layout and every 1.4 result.

The derivative's memories are still eight macros of 256 words, each twice as wide as
the base's:

=================  ====================  ====================================================  ==================================================
instance           macro                 contents                                              accesses
=================  ====================  ====================================================  ==================================================
``u_guide0..2``    ``fakeram7_256x256``  guide and mask lines c - 3, c - 2, c - 1 (rotating),  one read every eight slots, of the word holding
                   (33.25 x 84 um)       eight 32-bit pixels a word                            columns 8w .. 8w + 7; row c's word is written into
                                                                                               line c - 3's macro after that macro's read
``u_coef0..3``     ``fakeram7_256x256``  a and b' of rows c - 4 and c - 3, four pixels of      one read of each stored row and one write every
                                         4 x 16 bits a word, half a line a macro               four slots
``u_band_hist``    ``fakeram_256x64``    T of lines c - 6 .. c - 1, eight pixels of six bits   one read and one write every eight slots
                   (16.72 x 42 um)       a word (bits 6k .. 6k + 5 for pixel k, 48 of the 64
                                         bits)
=================  ====================  ====================================================  ==================================================

The word selects become 8:1 for the guide and band history and 4:1 for the
coefficients, and the read registers double: three of 256 bits for the guide lines,
four of 256 bits for the coefficient lines and 64 bits for the history. The wrappers
``mar_sram_256x256`` and ``mar_sram_256x64`` follow the rules of the base's
(*Memory wrappers*), and the collars compare 256 or 64 bits. The macros are numbered
as in the base: 0 ``u_band_hist``, 1 to 3 ``u_guide0..2``, 4 to 7 ``u_coef0..3``.

The base writes a guide or band-history word in the slot of its last lane, and for
the last word of a line, which may be only partly filled, it relies on the three
padding slots to reach that lane. With four lanes that always holds, because lane 3
of the last word comes at most three slots after pixel W - 1. With eight lanes it
does not. At a width of 1,025 the last word is word 128, which holds pixel 1,024
alone. Its lane 7 would come at x = 1,031, but the line ends with its third padding
slot at x = 1,027, so word 128 would never be written and the next rows would read
stale data or X at the right border. The derivative therefore writes the last guide
and band-history word of a line no later than the slot of pixel W - 1 wherever the
padding slots do not reach its last lane, as the output unit already does for the
coefficient lines, and the word's lanes past pixel W - 1 carry that pixel, as the
padding slots would have. This is the case for every width whose last word holds one to four
pixels (W mod 8 from 1 to 4), 1,025 and 2,041 to 2,044 among them. At 2,048 the last
word is full and its lane 7 is pixel 2,047 itself. Edge replication, the three
padding slots of a line and the three flush lines of a frame are unchanged.

Alpha slice of the derivative
-----------------------------

The derivative's output unit is placed 100 to 170 um from the east pins, so both
stream handshake paths (``m_axis_tready`` into the FIFO's count and read pointer, and
the FIFO's output registers to ``m_axis_*``) would cross the die within one cycle. At
833 ps the ready path would read about -21 ps on the layout of release 1.5. A two-entry register slice, ``mar_alpha_slice`` (instance
``g_alpha_slice.u_alpha_slice``), is therefore placed between the output unit's stream
master and the ports, in the strip beside the east pins (floorplan document, *The 2K
derivative*). The base has no slice, and its output unit drives the ports as
before.

A beat from the output unit goes into the slice's port register, or into its skid
register when the port register is full and the port is not ready. The ready toward
the output unit is a register that is high while the skid register is empty, so the
slice passes one beat a cycle under constant ready and adds exactly one ``clk_isp``
cycle of latency. The four ``m_axis_*`` outputs are registers of the slice, and
``m_axis_tready`` reaches only the slice's own registers. As in the output unit, the
valids reset with ``isp_rst``, TUSER and TLAST reset to 0, and test mode holds
``m_axis_tvalid`` and both readies low.

Nothing in the block waits for the FIFO to empty. ``out_busy`` falls when the last
alpha of a frame is pushed, and the slot engine looks only at the FIFO's room, which
the slice does not change. A beat held in the slice therefore needs no count of its
own, and across a BIST run the slice keeps its beats and passes them on, as the FIFO
does.

Size and power of the derivative
--------------------------------

Release 1.4 has 47,160 cells after synthesis and 8,499 um2 of standard-cell area. The
derivative adds about 2,100 flip-flops. The wrappers' read registers grow by 928
bits (3 x 128 + 4 x 128 + 32), their write-data input registers by another 928, and
the write assembly of the line buffer and the output unit by about 260. The BIST
write muxes and the collars' comparators double in width with the words. We plan the
derivative at about 52,000 cells and about 9,600 um2 of cell area, against a bar of
10,200 um2.

The requirements give the macro power at 1.06 GHz for two widths only (6 mW for a
256x128, 2 mW for a 256x32). We scale it linearly in word width, and each Liberty
view already gives about 2.98 mW with its clock toggling in every cycle, so the limits
of level ``mar2k`` add only the difference:

======================  ========  =========  =============  ==========
macro                   count     estimate   Liberty view   added
======================  ========  =========  =============  ==========
``fakeram7_256x256``    7         11.3 mW    2.98 mW        8.4 mW
``fakeram_256x64``      1         3.3 mW     2.98 mW        0.4 mW
======================  ========  =========  =============  ==========

The macros then count 8 x 2.98 + 7 x 8.4 + 0.4 = 83.0 mW. In release 1.4 the cells
drew 19.1 mW of the 64.0 mW of an all-band frame. Most of the new flip-flops are
gated and load once in four or eight slots, so we expect about 22 mW in the cells and
about 105 mW for the all-band frame, 83 mW of it in the macro row. The power limit is
108 mW (the macros' 83.0 mW and 25 mW for the cells), and the static drop is judged
at 2.4% of that power, which is the requirements' 3% at 1.25 times it.

At 1.2 GHz the estimates scale with the clock to 12.79 mW a 256x256 macro and 3.74 mW
the 256x64, and each Liberty view gives about 3.36 mW, so the limits of level
``mar2k1200`` add 9.5 and 0.4 mW:

======================  ========  =========  =============  ==========
macro at 1.2 GHz        count     estimate   Liberty view   added
======================  ========  =========  =============  ==========
``fakeram7_256x256``    7         12.79 mW   3.36 mW        9.5 mW
``fakeram_256x64``      1         3.74 mW    3.36 mW        0.4 mW
======================  ========  =========  =============  ==========

The macros then count 8 x 3.36 + 7 x 9.5 + 0.4 = 93.8 mW. Release 1.5 measured 19.3 mW
in the cells at 1.06 GHz, which is about 22 mW at 1.2 GHz, and the alpha slice and the
faster netlist add a little, so we expect about 117 mW for the all-band frame. The
limit at ``mar2k1200`` is that of ``mar2k`` at the same energy a pixel, 108 mW x 943 /
833 = 122.3 mW.

Configuration
-------------

The registers live in ``clk_cfg``. The set that the datapath uses is
``FRAME_WIDTH``, ``FRAME_HEIGHT``, ``THRESHOLD``, ``EPSILON``, ``ALPHA_CORE``
and ``CONTROL.BYPASS``, 54 bits in all. Ordinary writes load only the register file. A
write to ``COMMIT`` copies the register file into the committed set and sends
the committed set to ``clk_isp`` in one four-phase handshake: the request and
acknowledge are levels through two-flop synchronizers, and the data is held
from the rising request to the falling acknowledge. The datapath keeps the
received set, and the line-buffer control copies it into its frame copy
(``threshold_q``, ``epsilon_q``, ``alpha_core_q``, ``bypass_q`` and the frame
size) on ``start_frame``, in the first slot of the next frame. The output unit
cores and bypasses with that copy, so a frame never mixes two sets. Note that c
and ``BYPASS`` are loaded together with the threshold and not on the output
unit's ``frame_first`` a cycle later, because a set captured on the
``start_frame`` edge would then give the frame the old threshold with the new c
or ``BYPASS``. After a reset of ``clk_isp`` alone
the datapath has no set, holds ``s_axis_tready`` low and asks for one with a level back into ``clk_cfg``,
which sends the committed set (never uncommitted register contents). A reset
of ``clk_cfg`` alone returns the registers and the committed set to their
defaults and drops a request in progress; the datapath keeps the set it has.
A frame after a ``clk_cfg`` reset is therefore still bypassed if the datapath's
set has ``BYPASS``, until the next ``COMMIT`` or ``clk_isp`` reset brings it the
cleared bit.

Clock gating
------------

At the block's S = 8 most registers of the datapath load once a slot, in one cycle
of eight. On a free clock such a register takes every edge and passes its own value
back through a feedback mux in the other seven. Release 1.0 already gated the
solver, the moment unit's multiplier pipeline and the wrappers' read registers.
Release 1.2 gates most of the remaining groups, 3,734 flip-flops of ``clk_isp`` on
45 more gates, because on the release 1.1 layout the enable flip-flops on the free
clock and the wrappers' input registers drew about 5 mW together (run record *Power
by unit and by kind on the release 1.1 layout*).

Every gate is a ``mar_clock_gate``, and the gated groups follow these rules:

* A group has at least 16 flip-flops on one enable, so that the gate and its enable
  logic cost less than the clock pins that it stops.
* The enable is a register, the one-hot phase or a small decode of them. A gate sits
  early in the tree, so its enable has less than a full period to settle (*Stage
  budget*).
* The registers lose their feedback mux. Where the exact load condition settles too
  late for a gate, the gate opens on a wider condition and the registers keep their
  selection logic. The line buffer's slot group opens in the last phase of every
  slot, because the slot decision depends on ``s_axis_tvalid`` and on wide compares.
  The collars open for every compare, because the mismatch is a 128-bit compare. The
  wrappers open in every access phase (*Memory wrappers*).
* A gated register with a synchronous reset takes the reset into its gate's enable,
  so that every reset still clears it within its minimum length. Where a clear
  matters and the gate would open for little else, the register stays on the free
  clock.
* The test enable of every gate is the internal scan enable, so shift clocks every
  flip-flop. In capture a gated register loads only while its enable is on (test
  protocol, *Capture*).
* Macro clocks are never gated. The pass-through flip-flops stay as they are,
  because the interface fixes their output in every cycle.

The gated groups of release 1.2 follow, with the flip-flops that synthesis keeps and
the enables at S = 8. Stage gate k of the output unit also clocks the control bits
``g_ctl[k].ctl_q`` (10 flip-flops), which its count includes. ``run`` and ``phase``
are the slot engine's registers, and ``isp_rst`` is the output of the reset
synchronizer.

=========  =========================  =========================================  ======  =====================================  =========
unit       gate                       registers                                  flops   enable                                 reset
=========  =========================  =========================================  ======  =====================================  =========
u_output   ``u_slot_gate``            ``xo``, ``co``                             23      ``run & phase[7]``                     none
u_output   ``u_coef_gate``            ``cbuf``, ``pair_sum``, ``live_q``,        199     ``run & phase[1]``                     none
                                      ``fill_a``, ``shift_a``, ``hold_a``
u_output   ``u_delay_gate``           ``pixel_chain`` (14 x 32),                 468     ``run & phase[1]``                     none
                                      ``band_chain`` (10 x 2)
u_output   ``u_column_gate``          ``column_pair``, ``column_b``              148     ``run & phase[2]``, and                none
                                                                                         ``fill_a``, ``shift_a`` or ``hold_a``
u_output   ``u_newest_gate``          ``column_c``                               72      ``run & phase[2]``, and                none
                                                                                         ``fill_a`` or ``shift_a``
u_output   ``u_operand_gate``         ``g_operand[0..1]``                        56      ``run``, and ``phase[3]``,             none
                                      (``mean_q``, ``pixel_q``)                          ``phase[4]`` or ``phase[5]``
u_output   ``g_stage_gate[0]``        ``g_operand[2]`` (``mean_q``,              58      ``run & phase[3]``                     none
                                      ``pixel_q``), ``sb_mean``
u_output   ``g_stage_gate[1]``        ``sb_q``                                   30      ``run & phase[4]``                     none
u_output   ``g_product[n].u_gate``    ``g_product[n].product_q``                 3 x 28  ``run & phase[4 + n]``                 none
u_output   ``g_stage_gate[2]``        ``sum01``, ``sum2b``                       69      ``run & phase[7]``                     none
u_output   ``g_stage_gate[3]``        ``num``                                    41      ``run & phase[0]``                     none
u_output   ``g_stage_gate[4]``        ``low``, ``high``, ``t``                   35      ``run & phase[1]``                     none
u_output   ``g_stage_gate[5]``        ``u``, ``t_u``, ``limit_u``                58      ``run & phase[2]``                     none
u_output   ``g_stage_gate[6]``        ``v``, ``t_v``, ``limit_v``                64      ``run & phase[3]``                     none
u_output   ``g_stage_gate[7]``        ``a9``, ``limit_y``                        21      ``run & phase[4]``                     none
u_output   ``u_position_gate``        ``px``, ``py``                             22      ``run & phase[0] & frame_first``,      none
                                                                                         or a FIFO push
u_moment   ``u_take_gate``            ``first_q``, ``linear_fresh``              41      ``run & phase[3]``                     none
u_moment   ``g_sum[i].u_write_gate``  ``g_sum[i]`` (``column_pair``,             9 x 55  ``run & phase[p]``, p = 5, 5, 6,       none
                                      ``column_b``, ``column_c``)                        6, 7, 7, 0, 0, 1 for i = 0 to 8
u_moment   ``u_sum_gate``             ``linear_pair``, ``linear_b``,             352     ``run & phase[5]``                     none
                                      ``linear_c``, the 13 window sums
u_linebuf  ``u_column_gate``          ``col_top``, ``col_mid``, ``col_bottom``,  104     ``run & phase[1]``                     none
                                      ``col_t``, ``col_first``
u_linebuf  ``g_write_buffer[k]``      ``g_write_buffer[k]``                      3 x 33  ``run & phase[1]``, and                none
           ``.u_buffer_gate``         (``pixel``, ``t``)                                 ``x[1:0] == k``
u_linebuf  ``u_slot_gate``            ``width_q``, ``height_q``, ``x``, ``c``,   52      ``isp_rst | phase[7]``                 in enable
                                      ``rot``, ``lane``, ``line_flush``,
                                      ``flush_rest``, ``repl_line``
u_band     ``u_reduce_gate``          ``window``                                 26      ``run & phase[2]``                     none
mar_top    ``u_collar_gate``          ``fail``, ``fail_addr`` of the             72      ``isp_rst | collar_start |             in enable
                                      eight collars                                      cmp_en``
u_regs     ``u_capture_gate``         the received set ``isp_*``                 54      ``request_sync & ~isp_ack``            none
wrappers   ``u_input_gate`` (8)       ``addr_q``, ``wdata_q``                    992     ``bist_sel ? b_ce : f_load``           none
=========  =========================  =========================================  ======  =====================================  =========

That is 1,448 of the output unit's 1,528 flip-flops on 18 gates, 1,295 in the moment
unit, the line buffer, the band unit, the collars and the register port on 19 gates,
and 992 in the wrappers on 8 gates (136 in each ``mar_sram_256x128``, 40 in
``u_band_hist``). The gates of release 1.0 stay as they were: the solver's run gate
(2,702 flip-flops) and its other gates (2,561), the moment unit's run gate over its
multiplier pipeline (336) and the read gates of the wrappers (928).

These registers of ``clk_isp`` and ``clk_cfg`` stay on the free clock:

=========  =======================================  =====  ===========================================
unit       registers                                flops  reason
=========  =======================================  =====  ===========================================
u_output   ``pre``, ``active``, ``busy``, ``fill``  11     reset, and a different enable for each bit
u_output   ``valid_a``, ``valid_b``, ``valid[k]``   10     cleared by ``isp_rst`` and ``bist_active``,
                                                           single bits
u_output   ``fifo[0..3]``                           40     10 bits each, each on its own write select
u_output   ``m_tdata``                              8      loads on a pop, which follows the
                                                           ``m_axis_tready`` port
u_output   ``wr_ptr``, ``rd_ptr``, ``count``,       11     reset, and can change in any cycle
           ``m_tvalid_q``, ``m_tvalid``,
           ``m_tuser``, ``m_tlast``
u_moment   ``g_unit[u].select``, ``first_w``        10     copies of the phase that load every cycle,
                                                           and a single bit
u_linebuf  ``pixel_q``, ``pending_q``,              65     take ``s_axis_tdata`` and sit on early
           ``pending_last``                                leaves for the hold time of the input ports
u_linebuf  ``threshold_q``, ``epsilon_q``,          32     load on ``start_frame``, which settles too
           ``alpha_core_q``, ``bypass_q``                  late for a gate, kept as they were
u_linebuf  ``phase``, ``run``, engine state,        21     reset, handshake and single bits
           ``events``, ``bist_q``
u_band     ``in_band``, ``on_edge``                 2      single bits
u_bist     sequence, requests and                   60     load every cycle, or have a reset and
           compare pipeline                                fewer than 16 bits on one enable
u_regs     ``isp_ack``, ``isp_want``,               17     reset, handshake and event bits
           ``isp_set_valid``, event bits,
           ``u_request_sync``
u_regs     register file, committed set             169    load on decodes of the register port's
           and port (``clk_cfg``)                          inputs, or are handshake bits
u_regs     ``send_data`` (``clk_cfg``)              54     loads on ``send_start``, at about a quarter
                                                           of the rate of ``clk_isp``, kept as it was
wrappers   ``ce_q``, ``we_q``, ``read_done``        24     load every cycle, because the enables must
                                                           fall again after the access
u_stats    both stages of the                       514    the interface fixes their output in every
           pass-through bus                                cycle
=========  =======================================  =====  ===========================================

The two reset synchronizers and the TAP stay as they were.

Clocks, resets and modes
========================

=========  =========  ==================================  =============================================
clock      port       period                              domain
=========  =========  ==================================  =============================================
clk_isp    clk_isp    943 ps (1.06 GHz) or 833 ps         datapath, line buffers, BIST, pass-through
                      (1.2 GHz), *Speed grades*
clk_cfg    clk_cfg    4.0 ns, asynchronous                register port and register file
tck        tck        20 ns, asynchronous                 TAP
=========  =========  ==================================  =============================================

Setup uncertainty is 3% of each period and hold uncertainty 8 ps. Every
flip-flop has a synchronous reset or none, except the TAP's, which
``trst_n`` resets asynchronously as IEEE 1149.1 requires. ``isp_rst_n`` and
``cfg_rst_n`` pass through two-flop reset synchronizers.

=========  ==================  =======  =======  ==========================================
mode       clk_isp (1.06 /     clk_cfg  tck      case analysis
           1.2 GHz)
=========  ==================  =======  =======  ==========================================
func       943 ps / 833 ps     4 ns     20 ns    scan_en 0, test mode 0, BIST select 0
mbist      943 ps / 833 ps     4 ns     20 ns    scan_en 0, test mode 0, BIST select 1
tap        943 ps / 833 ps     4 ns     20 ns    scan_en 0, TAP registers free
shift      10 ns               10 ns    20 ns    scan_en 1, test mode 1
capture    10 ns               10 ns    20 ns    scan_en 0, test mode 1
=========  ==================  =======  =======  ==========================================

Speed grades
------------

The chip runs ``clk_isp`` at 1.2 GHz in the same pixel slot, so one RTL and one
layout are signed off at two grades. Level ``mar`` is the specification's grade at
1.06 GHz, with the limits as before, and level ``mar1200`` is the 1.2 GHz grade. The
grades differ only in ``clk_isp`` in func, mbist and tap, and in the budgets of its
ports. ``clk_cfg``, ``tck`` and the scan clocks are the same at both. The derivative
``mar2k_top`` had the 1.06 GHz grade alone in release 1.5. From release 1.6 it has both,
with the same figures: level ``mar2k`` at 1.06 GHz and level ``mar2k1200`` at 1.2 GHz.

==================================  ===============  ===================
figure                              ``mar``,         ``mar1200``,
                                    ``mar2k``        ``mar2k1200``
==================================  ===============  ===================
``clk_isp`` period                  943 ps           833 ps
setup uncertainty                   28.3 ps          25 ps
hold uncertainty                    8 ps             8 ps
pixel stream ``s_axis_*``           330 ps           292 ps
alpha stream ``m_axis_*``           472 ps           417 ps
pass-through ``stats_*``            424 ps           375 ps
register port, on ``clk_cfg``       2.0 ns           2.0 ns
TAP, on ``tck``                     10 ns            10 ns
==================================  ===============  ===================

Each port budget is the outside share, set as the maximum input and output delay on
both sides of the interface. The streams keep the shares of the 1.06 GHz grade (pixel
35%, alpha 50%, pass-through 45%), but the delays are given in ps, because a share of
833 ps rounds below them: 35% of 833 ps is 291.55 ps, against 292 ps.

The inside time is larger at 1.06 GHz on every port (pixel in 613 against 541 ps,
alpha out 471 against 416 ps, pass-through 519 against 458 ps), and hold does not
depend on the period. So every path at 1.06 GHz has at least the margin that it has at
1.2 GHz, and synthesis, placement, the clock tree, the repairs and routing all close
against the 1.2 GHz set, for the base from release 1.4 and for the derivative from
release 1.6. Sign-off checks each level against its own.

A grade file sets the period, the setup uncertainty and the three port delays of
``clk_isp`` in ps (``::isp_period_ps``, ``::isp_setup_uncertainty_ps``,
``::pixel_delay_ps``, ``::alpha_delay_ps``, ``::stats_delay_ps``), in
``constraints/mar_grade_1060.sdc`` and ``constraints/mar_grade_1200.sdc``. Each
level's modes read their grade file first and then the mode file
``constraints/mar_<mode>.sdc``, which sources the common constraints. These stop when
no grade has been read.

Stage budget
------------

A register-to-register stage at SS has the period less the setup uncertainty, the
launching flop's clock-to-output with its derate (about 100 ps), the capturing flop's
setup (about 30 ps), the local skew (about 20 ps, the tree's bound) and the 5% late
derate on the logic (about 35 ps on a 700 ps path). At 833 ps that leaves

  833 - 25 - 100 - 30 - 20 - 35 = about 620 ps of logic and wire,

against the 700 ps that every stage was pipelined to at 1.06 GHz (design review, DR8).
Placement times the stages with ideal clocks, so this is the figure that placed timing
checks.

Clock-gate enables have less. A gate sits early in the tree, and its enable must
settle by the gate's own clock edge, while the register that launches the enable
hangs on a late leaf. The solver's run gate is the worst case. Its enable comes from
``u_linebuf.run`` and sees about 180 ps of setup skew at SS. The enables are
therefore budgeted on their own, and they are checked after the clock tree, because
placement's ideal clocks cannot show the skew. Narrow cuts come first, because the
area and power targets leave little room: a duplicated ``partial`` stage (about 940
flops) would take about 340 um2 and 1 mW of the 441 um2 and 1.6 mW that are left
(design review, GR6).

Test
====

Scan uses SDFH flip-flops in twelve chains whose lengths lie within 2% of each
other, stitched in placement order from ``scan_in[i]`` to ``scan_out[i]`` on
the west edge, with a DLLx1 lockup latch wherever a chain passes from one
clock to the other. After the clock tree the layout reorders each chain by the
clock arrival at its flops, with the same members (floorplan document, *Scan
order*). The internal scan enable is ``scan_en`` and test mode
together; it also forces the clock gates on. In capture a gated register loads
only while its own enable is on (*Clock gating*). No chain ends on a
synchronizer's first stage. In capture the tester pulses only one of ``clk_isp`` and
``clk_cfg`` in each capture cycle, so that paths between the two domains
cannot race; shift may pulse both, since lockup latches protect it.

March C- runs on all eight macros at once: up(w0); up(r0, w1); up(r1, w0);
down(r0, w1); down(r1, w0); up(r0), one operation a cycle, with the all-zero
word as background 0 and the all-one word as background 1. It is started from
the TAP and reports done, a pass/fail bit and the first failing address of
each macro.

Units and their interfaces
==========================

One module a file under ``rtl/``. Resets are synchronous and active high
inside the block (``isp_rst``, ``cfg_rst``), from ``mar_reset_sync``.
``scan_enable`` is ``scan_en`` and test mode together.

=========================  ==========  ====================================================================
module                     clock       what it does
=========================  ==========  ====================================================================
``mar_top``                all         ports, test-mode gating of the handshake outputs, unit wiring
``mar2k_top``              all         the same for the derivative, around the same body (*Line length*)
``mar_linebuf``            clk_isp     AXI4-Stream slave, slot engine (``run``, phase), row and column
                                       counters, framing, guide and band-history memory control, word select,
                                       frame copy of the set
``mar_band``               clk_isp     threshold, 7x7 and 5x5 dilate and erode, ``band`` and ``edge``
``mar_moment``             clk_isp     products and 3x3 sums of the window, as sliding column sums
``mar_solver``             clk_isp     covariance to a and b' (``mar_pkg::solver_slots(S)`` slots)
``mar_output``             clk_isp     coefficient line memories, 3x3 means, alpha, coring, bypass, blend,
                                       FIFO, master
``mar_alpha_slice``        clk_isp     two-entry register slice of the alpha stream, in the derivative only
``mar_stats_pipe``         clk_isp     two register stages of the statistics bus
``mar_regs``               both        register port, register file, committed set, set crossing, status
``mar_tap``                tck         IEEE 1149.1 controller, IR and data registers
``mar_bist``               clk_isp     March C- sequencer for all eight macros
``mar_bist_collar``        clk_isp     comparator, fail bit and first failing address of one macro
``mar_sram_256x128``       clk_isp     ``fakeram_256x128`` with BIST mux, input and read registers
``mar_sram_256x32``        clk_isp     ``fakeram7_256x32`` likewise
``mar_sram_256x256``       clk_isp     ``fakeram7_256x256`` likewise, in the derivative
``mar_sram_256x64``        clk_isp     ``fakeram_256x64`` likewise, in the derivative
``mar_clock_gate``         any         ``ICGx1_ASAP7_75t_R``
``mar_sync``               any         two-flop synchronizer, no reset
``mar_reset_sync``         any         two-flop reset synchronizer, gives an active-high synchronous reset
=========================  ==========  ====================================================================

Memory wrappers
---------------

``mar_sram_256x128`` and ``mar_sram_256x32`` (``W`` = 128 or 32), and the derivative's
``mar_sram_256x256`` and ``mar_sram_256x64`` (``W`` = 256 or 64), have the ports
``clk``, ``scan_enable``, ``bist_sel``, ``f_ce``, ``f_load``, ``f_we``,
``f_addr[7:0]``, ``f_wdata[W-1:0]`` (functional), ``b_ce``, ``b_we``,
``b_addr[7:0]``, ``b_wdata[W-1:0]`` (BIST) and ``rdata[W-1:0]``. A request
present at edge E0 (``ce`` high) is registered there, the macro acts at edge E1,
and for a read the read register loads at E2, so ``rdata`` holds the word from E2
until the E2 of the next read. A write leaves ``rdata`` unchanged.
``scan_enable`` forces the registered enable low and both clock gates on.

The address and write-data registers (``addr_q``, ``wdata_q``) are clocked by the
gate ``u_input_gate``, whose enable is ``b_ce`` while ``bist_sel`` is high and
``f_load`` otherwise. ``mar_top`` drives ``f_load`` of every wrapper with
``run & (phase[0] | phase[1])``, because both memory users request only in the
first two phases of a slot. The gate therefore opens in every access phase, not
on the request. The address compares that decide a request settle too late in the
cycle for a gate's enable, and a load in a phase without a request is harmless,
since ``ce_q`` is low at the next edge. A request must come with ``f_load`` high.
The enable and write-enable registers (``ce_q``, ``we_q``) stay on the free clock
and load at every edge, because they must fall again after the access.

BIST reaches the macro through the same gated registers. ``b_ce`` is high in every
cycle of a March C- operation, so it opens the gate for each one. The macro's own
``clk`` is never gated.

BIST
----

``mar_bist`` (``clk``, ``rst``, ``run_request`` from the TAP through its own
``mar_sync``) gives ``bist_active`` (the datapath stops while it is high),
``done``, the shared BIST request ``bist_sel``, ``b_ce``, ``b_we``,
``b_addr[7:0]``, ``b_wbit`` (every data bit of the word), and for the collars
``collar_start``, ``cmp_en``, ``cmp_addr[7:0]`` and ``cmp_expect``, timed for
the wrappers' two-edge read latency. ``mar_bist_collar #(WIDTH)`` (``clk``,
``rst``, ``start``, ``cmp_en``, ``cmp_addr``, ``cmp_expect``,
``rdata[WIDTH-1:0]``) gives ``fail`` and ``fail_addr[7:0]``.

Register file and crossing
--------------------------

``mar_regs #(SOLVE_CYCLES)`` has the register port (``clk_cfg``, ``cfg_rst``,
``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``,
``cfg_rdata``, ``test_mode``) and, in ``clk_isp`` (``clk_isp``, ``isp_rst``, and
``scan_enable`` for the test enable of the capture gate ``u_capture_gate``),
the received set: ``isp_set_valid`` (a set has arrived since the ``clk_isp``
reset), ``isp_set_new`` (one cycle when a set arrives), ``isp_width[10:0]``
(``[11:0]`` in the derivative),
``isp_height[10:0]``, ``isp_threshold[7:0]``, ``isp_epsilon[15:0]``,
``isp_alpha_core[6:0]``, ``isp_bypass``, and the status events ``isp_event[3:0]`` (one-cycle
pulses, bit order of ``STATUS``).

TAP
---

``mar_tap`` (``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``) gives
``bist_run`` and ``test_mode`` (levels in ``tck``) and reads ``bist_done``
(through its own ``mar_sync``), ``bist_fail[7:0]`` and
``bist_fail_addr[63:0]``, which are static while ``done`` is high. It captures
them only when the synchronized ``done`` is high, and zeros otherwise.

Solver
------

``mar_solver #(SOLVE_CYCLES)`` has ``clk``, ``rst``, ``scan_enable``, ``run``,
``phase[S-1:0]`` (one-hot, bit 0 is the first cycle of a slot), ``in_valid``,
the sums ``in_sum_r``, ``in_sum_g``, ``in_sum_b``, ``in_sum_p`` (12 bits) and
``in_sum_rr``, ``in_sum_rg``, ``in_sum_rb``, ``in_sum_gg``, ``in_sum_gb``,
``in_sum_bb``, ``in_sum_rp``, ``in_sum_gp``, ``in_sum_bp`` (20 bits), and
``epsilon[15:0]``. Inputs are taken in the run cycle with ``phase[0]`` high.
``out_valid``, ``out_a_r``, ``out_a_g``, ``out_a_b`` and ``out_b`` (signed 16
bits) belong to the window that was taken ``mar_pkg::solver_slots(S)`` slots
earlier; they change only in the run cycle with ``phase[0]`` high and hold for
the whole slot. Every register of the solver advances only in run cycles.

Multiplier
----------

``mar_mul #(WIDTH_A, WIDTH_B, PARTS, LATENCY)`` (``clk``, ``a``, ``b``,
``product``) multiplies two signed operands. It registers both operands, then the
products of ``a`` with ``PARTS`` slices of ``b`` (``partial``, the top slice signed),
then their shifted sum. ``LATENCY`` is the number of register stages and defaults to
``mar_pkg::SOLVER_MUL_LATENCY`` (3). The operand register is kept at every latency,
and stages beyond three delay the sum. Elaboration stops for a latency below 3. At 3
synthesis gives the same netlist byte for byte as before the parameter. The multiplier takes its
latency from a parameter of its own because in release 1.3 the operand register
was kept only while the latency was exactly 3. Raising the schedule's latency to 4
would have dropped that register from every solver multiplier, and the multipliers
would no longer have matched the schedule (design review, GR5).

Releases
========

Release 1.0 is signed off. Release 1.1 changes the function once, by the coring
described in *Coring*. It adds 35 flip-flops. 21 are on ``clk_cfg`` (``ALPHA_CORE``,
its committed copy and seven bits of the send register) and 14 on ``clk_isp`` (the
received c and its frame copy). The version field of the ``ID`` register reads 0x02
and that of the IDCODE 1, against 0x01 and 0 in release 1.0 (interface document,
*Registers* and *Test access port*).

Release 1.1 was signed off as an ECO on the routed 1.0 database. Its RTL, model,
testbench and case changes were kept as one patch on the 1.0 sources, and only the
changed logic was placed and routed into the 1.0 layout, with every 1.0 cell, the
pins, the outline and the macros held where 1.0 put them. The files under ``rtl``,
``model``, ``tb`` and ``tests`` now hold the 1.1 sources themselves, and ``make``
synthesizes, places and routes the whole block from them at level ``mar``. The ECO
scripts ``flow/eco_patch.py`` and ``flow/eco.tcl`` are kept for a later ECO.

Release 1.2 is a new layout of the 1.1 function that recovers clock power and hold
buffers. Function, ports, pin order, outline, macros, clocks, modes and the test
architecture stay those of release 1.1, so the chip can take the 1.2 views in place
of the 1.1 views. It puts 3,734 more flip-flops of ``clk_isp`` behind clock gates
(*Clock gating*), and its layout removes hold buffers at their causes (floorplan
document, *Clock tree* and *Scan order*). Besides every sign-off limit, release
1.2 has these targets:

==========================================  =================  ===========================  =================
figure                                      target             release 1.1                  release 1.2
==========================================  =================  ===========================  =================
power at the all-band rows, TT              at most 64.8 mW    68.3 mW (44.9 mW macros)     63.0 mW
standard-cell area                          at most 8,450 um2  8,734 um2                    8,334 um2
hold buffers in the routed layout           at most 1,000      3,041 (4 of them the ECO's)  854
setup at SS, every mode                     at least +20 ps    +47.7 ps                     +33.8 ps
hold at SS, TT and FF, every mode           at least 0         +9.1 ps (FF)                 +5.9 ps (FF)
chain lengths                               within 2%          0.11%                        0.11%
BIST cycles on the final netlist            under 20,000       2,712                        2,712
==========================================  =================  ===========================  =================

The power target leaves the macros' 44.9 mW as it is and takes the cells' share from
23.4 mW in release 1.1 to at most 19.9 mW, 15% less. Hold buffers are counted by the
project's hold-buffer report (``make hold-report``), and the own check ``make
check-hold-buffers`` holds its table to the limit. The figures of release 1.1 are
those of its ECO layout at level ``mar-eco``, and those of release 1.2 come from its
sign-off run (run record *Release 1.2*).

Release 1.3 is a new layout of the 1.2 design that carries spare cells and
metal-programmable revision fields (level ``mar``, the tapeout base), and one ECO on it
that changed metal alone (level ``mar-meco``). Function, ports, pin order, outline,
macros, clocks, modes, budgets and test architecture of the base stay those of 1.2.

- Spare cells: 38 groups of 2 scan flip-flops, 3 inverters, 2 buffers, 3 NAND2, 3
  NOR2, an AOI22, an OAI22 and an XOR2, each with a tie-high and a tie-low cell that tie
  every input; their outputs stay open and their flip-flops are on no clock and no
  chain. Every standard cell lies within 30 um of a group, five groups within 30 um of
  the register file's write decode, and the spares take 0.95% of the standard-cell
  area (floorplan document, *Spare cells*; the own check ``make check-spares``).
- Revision fields: the version byte of ``ID`` ([15:8]) and the IDCODE version ([31:28])
  come from ``mar_revision``, one tie-high and one tie-low cell a bit, abutted, with the
  bit's net on the cell that gives the value. Synthesis and layout keep both cells, the
  net and the logic that reads it, so that a metal change can move the bit; the own
  check ``make check-revision`` simulates the final netlist with each bit moved.

The ECO added the bypass described in *Bypass*. Its new logic was five flip-flops, one
a stage on the clock, gate and enable of that stage's other registers: three on
``clk_cfg`` (``BYPASS``, its committed copy and one bit of the send register) and two on
``clk_isp`` (the received bit and its frame copy), with the decode of address 0x0C,
one term of the read mux and the clearing of the band and edge flags. It was built from
spare cells alone, and the three revision bits that change moved by metal: ``ID`` reads
0x4D410308 at S = 8 and IDCODE 0x24D41001. No cell was added, removed, moved or resized,
and only M1 to M4 and V1 to V3 changed. The five new flip-flops were on no chain. As
for release 1.1, the RTL, model, testbench and case changes were one patch on the
base's sources, applied to a copy of them. The hand-off views of 1.3 were the ECO's,
and the base's were the tapeout views. Release 1.3 is rebuilt from commit 5308833.

Release 1.4 adds a 1.2 GHz grade (*Speed grades*) and folds the bypass into the base.
The bypass is now part of the sources under ``rtl``, ``model``, ``tb`` and
``tests/cases``: ``CONTROL`` at 0x0C with ``BYPASS`` in bit 0, taken through
``COMMIT`` like the rest of the set. ``ID`` reads 0x4D410308 and IDCODE 0x24D41001,
and both version fields are set by the revision tie cells of the base
(``mar_revision``). The five bypass flip-flops are ordinary flip-flops of the base, on
the chains like any other (test protocol, *Chains*). The testbench and the cases of the
1.3 ECO are locked and unchanged. Level ``mar-meco`` and its patch have left the head,
but the metal-only ECO scripts stay for the next metal fix (integration notes, *Spare
cells and metal changes*). The 38 spare groups and the 12 revision tie pairs go in as
in release 1.3, with the same targets. ``ID`` and IDCODE are the same at both grades,
and the chip tells the grades apart by its test program.

``SOLVE_CYCLES`` stays 8, one pixel a slot, and ``mar_pkg::solver_slots(8)`` is
unchanged. Outline, pins, pin order, macro row, power grid and bumps are those of
release 1.3. No pipeline stage was added. Synthesized at 833 ps, the release 1.3
function already places at +17.0 ps, and the cuts that were tried (more slices in two
multipliers, 81 x epsilon registered once) gave no placed gain (run record *Placement
classes at 833 ps and RTL cuts*). ``mar_mul`` takes its stage count from a parameter
of its own (*Multiplier*).

The macro power estimates scale with the clock. At 1.2 GHz a 256x128 macro is
estimated at 6.79 mW, against the 3.36 mW that its Liberty view gives, so the limits of
level ``mar1200`` add 3.4 mW to each 256x128 macro (3.0 mW at 1.06 GHz). The 256x32
macro is estimated at 2.26 mW and its view already gives about 3.4 mW, so nothing is
added to it. Besides every sign-off limit at both grades, release 1.4 has these
targets:

==========================================  ===========================================
figure                                      target
==========================================  ===========================================
setup at SS, every mode                     at least +20 ps at mar, +10 ps at mar1200
hold at SS, TT and FF, every mode           at least 0
power at the all-band rows, TT              at most 64.8 mW at mar, 73.4 mW at mar1200
static IR drop at that power                within 2.4% a rail at both
standard-cell area                          at most 8,800 um2
SLVT share                                  at most 35% of cells
hold buffers in the routed layout           at most 1,000
clock-pin slew at TT                        at most 60 ps
chain lengths                               within 2%
BIST cycles on the final netlist            under 20,000
outline, pins and pin order                 those of release 1.3
spares and revision fields                  the targets of release 1.3
==========================================  ===========================================

The power limit at ``mar1200`` is that of ``mar`` at the same energy a pixel
(64.8 mW x 943 / 833). Over release 1.3 the area bar leaves 441 um2 and the power
limit at ``mar`` 1.6 mW for the cuts of the 1.2 GHz grade. BIST runs at 1.2 GHz in
mbist at ``mar1200``. ``check-revision`` reads the tie values 0x4D410308 and
0x24D41001 on the final netlist and on a copy for each revision bit moved. The README
gives the figures of each release against these targets.

Release 1.5 adds the derivative ``mar2k_top`` for preview lines of up to 2,048 pixels
(2048 x 1536 frames), signed off at level ``mar2k`` at 1.06 GHz, while the base keeps
its release 1.4 netlist and layout at ``mar`` and ``mar1200``. Both come from one RTL
(*Line length*). Clocks, modes, port names and budgets at 1.06 GHz, ``SOLVE_CYCLES`` =
8, the test architecture, the spare groups and the revision ties are those of the
base. The derivative has its own ``ID`` (0x4D320108) and IDCODE (0x14D32001), whose
revision fields start at 1, a ``FRAME_WIDTH`` of 8 to 2,048 and its own layout of the
``COMMITTED`` read-back (interface document, *Registers*). It fills a slot of the same
ISP row as the base, so it keeps the base's die height, pin sides and pin order, and
takes its width from 53% utilization at its first synthesis. That replaces the
requirements' 1.5:1, which is the base's outline and which the derivative's macro row
does not fit (floorplan document, *The 2K derivative*).

Besides every sign-off limit of level ``mar2k``, release 1.5 has these targets, at SS
with OCV as for the base. The results are those of the layout at commit 5c70d63 and its
sign-off (run record *Release 1.5*):

==============================================  ==============================================  =============
figure                                          target                                          release 1.5
==============================================  ==============================================  =============
setup at SS, every mode                         at least +20 ps                                 +31.2 ps
hold at SS, TT and FF, every mode               at least 0                                      +2.2 ps (FF)
power at the all-band rows, TT                  at most 108 mW                                  102.4 mW
static IR drop at that power                    within 2.4% a rail                              0.95% / 1.05%
standard-cell area                              at most 10,200 um2                              9,690 um2
SLVT share                                      at most 35% of cells                            9.2%
hold buffers in the routed layout               at most 1,000                                   508
clock-pin slew at TT                            at most 60 ps                                   53.5 ps
chain lengths                                   within 2%                                       0.09%
BIST cycles on the final netlist                under 20,000                                    2,712
throughput over mid-frame rows of 2,048 pixels  one pixel a slot (at most 1.01 cycles a pixel   1.0015
                                                per ``SOLVE_CYCLES``)
die height                                      150.390 um (core 148.230 um)                    150.390 um
utilization at the first synthesis              53%                                             53.0%
pin sides and pin order                         those of the base                               equal
spares and revision fields                      the targets of release 1.3                      met, 13 of 13
base at ``mar`` and ``mar1200``                 the 1.4 netlist byte for byte, every 1.4        equal, met
                                                result
==============================================  ==============================================  =============

The power limit is the macros' 83.0 mW and 25 mW for the cells (*Size and power of
the derivative*), and the area bar leaves about 600 um2 over the plan. The outline is
written as die height and utilization rather than as an aspect ratio, and the
floorplan check holds the layout to both. ``check-revision`` reads 0x4D320108 and
0x14D32001 on the derivative's final netlist and on a copy for each revision bit
moved.

Release 1.6 is the derivative's next layout. It closes at 1.2 GHz, and the one layout
is signed off at both grades, level ``mar2k`` at 1.06 GHz and level ``mar2k1200`` at
1.2 GHz, as release 1.4 did for the base. The base keeps the synthesized netlist and the
routed DEF of release 1.5 byte for byte, and with them its results at ``mar`` and
``mar1200``. The derivative keeps its outline of 361.584 x 150.390 um, its pin sides,
pin order and pin positions, its macros and their order, its ports, modes and test
architecture, and the spare and revision rules. ``ID`` 0x4D320108 and IDCODE
0x14D32001 are the same at both grades, and the chip tells the grades apart by its test
program.

In the derivative, synthesis, placement, the clock tree, the repairs and routing now
read the 1.2 GHz grade file. Synthesized at 833 ps it has 54,686 cells, 9.6% of them
SLVT. Its alpha stream leaves through a register slice beside the east pins (*Alpha
slice of the derivative*), which adds one cycle of latency at the same throughput
(8.0117 cycles a pixel at S = 8, a ratio of 1.0015). Its repairs weigh speed against
area by a setting of the layout, and the macro row keeps its order, because no class
of the guide read or of the macro feeds failed at 833 ps (floorplan document, *The 2K
derivative*). For both blocks the final parasitics are now extracted by OpenROAD with
the platform's via resistances, and an own check compares the flow's routed hold with
sign-off's endpoint by endpoint (verification document, *Release 1.6*).

Besides every sign-off limit of levels ``mar2k`` and ``mar2k1200``, release 1.6 has the
targets below, at SS with OCV as before. The limits add a die area of at most 54,400
um2 at both levels, which the outline of release 1.5 meets. The other targets of release
1.5 stand at both levels, and the README gives their figures.

=================================  ===============================  ==========================  ==========================
figure                             target                           ``mar2k``                   ``mar2k1200``
=================================  ===============================  ==========================  ==========================
setup at SS, every mode            at least +20 ps at ``mar2k``,    +132.3 ps                   +41.9 ps
                                   +10 ps at ``mar2k1200``
hold at SS, TT and FF, every mode  at least 0                       +7.0 ps (FF)                +7.0 ps (FF)
power at the all-band rows, TT     at most 108 mW at ``mar2k``,     102.8 mW                    116.1 mW
                                   122.3 mW at ``mar2k1200``
static IR drop at that power       within 2.4% a rail               0.83% / 1.04%               0.94% / 1.18%
standard-cell area                 at most 10,200 um2               9,912 um2                   (the same layout)
die area                           at most 54,400 um2               54,379 um2                  54,379 um2
hold buffers in the routed layout  at most 1,000                    699                         699
throughput over rows of 2,048      at most 1.01 cycles a pixel per  1.0015                      1.0015
pixels                             ``SOLVE_CYCLES``
=================================  ===============================  ==========================  ==========================

Setup and hold at ``mar2k1200`` are those of sign-off's slack group on the layout (run
record *The 2K derivative at 833 ps*). The other figures come from the release run. The
base must pass at ``mar`` and ``mar1200`` with the netlist (md5 83215447...) and the
routed DEF (md5 9698a9a8...) of release 1.5 (design review, DG4).
