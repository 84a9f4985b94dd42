Soft demapper specification
===========================

The demapper turns equalized 64-QAM and 256-QAM symbols of two layers into
max-log LLRs. It demaps every element twice: once as the symbols arrive, and
again after the decoder has returned extrinsic LLRs, from which each slice
refines the noise variance of every half resource block. Four identical slices
(``dmap_slice``) do the arithmetic. The top (``dmap_top``) decodes in-band
configuration, derives the residual-phase variance from PT-RS statistics, issues
work to the slices and puts the LLRs back into code-block order on the output.

The block runs on one core clock, ``core_clk`` at 1.41 GHz (709 ps), and is
closed at SS, 0.63 V, 100 C, with hold also closed at FF. Ports, registers and
the outcome of every conflict on a shared resource are given in the Demapper
interface document. This document gives formats, arithmetic, pipelines,
ordering rules, reset, clocking and the floorplan.

.. contents::
   :local:
   :depth: 1

Terms
-----

============== ==============================================================
Term           Meaning
============== ==============================================================
element        One layer's symbol at one resource element (32 bits)
beat           One s_sym data transfer: four elements, one per slice
slot           Position of a beat in the 2,048-beat symbol buffer ring
group          Half resource block; 8-bit index carried by every element
bank           One of two variance-map banks, chosen by symbol parity
pass           0 for the first pass, 1 for the second pass (replay)
work item      One instruction to a slice: demap, replay or variance write
============== ==============================================================

Data formats
------------

Element
~~~~~~~

======= ===== ================================================================
Bits    Field Meaning
======= ===== ================================================================
11:0    i     In-phase value, two's complement, 7 fraction bits
23:12   q     Quadrature value, two's complement, 7 fraction bits
31:24   group Half-resource-block index
======= ===== ================================================================

Constellation points lie at odd integers (64-QAM: -7 to 7, 256-QAM: -15 to 15),
that is, the amplitudes of TS 38.211 clause 5.1 without the normalization
factor. Lane *i* of every beat (bits 32i+31 to 32i) always goes to slice *i*.
Elements arrive in code-block order (RE k layer 0, RE k layer 1, RE k+1 layer 0,
RE k+1 layer 1), so slices 0 and 2 serve layer 0 and slices 1 and 3 layer 1.

LLR word
~~~~~~~~

An LLR word holds eight 6-bit two's complement LLRs. LLR *k* (bits 6k+5 to 6k)
belongs to bit b\ :sub:`k` of TS 38.211. A positive value favours a zero bit.
One LSB is 0.5 of a natural-log ratio. 64-QAM uses LLRs 0 to 5 and sends zero in
LLRs 6 and 7. A 192-bit m_llr or s_fb beat carries four words, word *i* at bits
48i+47 to 48i, in the same lane order as the s_sym beat. A lane that is not
valid carries zero on m_llr and is ignored on s_fb.

Bit labels
~~~~~~~~~~

Each axis carries half of the bits: the I axis b0, b2, b4 (and b6 for
256-QAM), the Q axis b1, b3, b5 (and b7). The first bit of an axis is the sign
(1 for a negative amplitude). The others follow from the magnitude:

============ ======================== ==================================
Magnitude    64-QAM (b2, b4)          256-QAM (b2, b4, b6)
============ ======================== ==================================
1            0, 1                     0, 1, 1
3            0, 0                     0, 1, 0
5            1, 0                     0, 0, 0
7            1, 1                     0, 0, 1
9                                     1, 0, 1
11                                    1, 0, 0
13                                    1, 1, 0
15                                    1, 1, 1
============ ======================== ==================================

The Q axis uses the same table for b3, b5 and b7. Along an axis with *L* points
(8 or 16), point index *n* (0 to L-1) has amplitude a = 2n - L + 1.

Configuration words
-------------------

A beat with ``s_sym_tuser[0]`` (cfg) set is a configuration word. Its type is in
``tdata[127:124]``. Unused bits are ignored. On a configuration word lane_valid
and tlast are ignored.

Symbol header (type 1)
~~~~~~~~~~~~~~~~~~~~~~

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
0       parity        Variance bank of the symbol
1       modulation    0: 64-QAM, 1: 256-QAM
9:2     llr_scale     LLR scale, 4 fraction bits (16 is 1.0)
18:10   group_count   Groups in the symbol, 1 to 256
19      ptrs_present  The symbol has PT-RS statistics on s_ptrs
======= ============= ========================================================

A symbol's header and noise words follow the previous symbol's last data beat
(``s_sym_tlast``) and precede its own data. Consecutive headers alternate in
parity.

Code-block descriptor (type 2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
10:0    length        Beats in the block, 1 to 2,047
12:11   span          Symbols touched after the first: 0, 1, or 2 for two or more
23:13   start         Beat offset of the block in its first symbol
======= ============= ========================================================

The descriptor of every block precedes the block's first beat. Descriptors are
queued in order (up to four), and each data beat that starts a block takes the
oldest. ``start`` is carried for the SoC's bookkeeping and is not used.

Noise word (type 3)
~~~~~~~~~~~~~~~~~~~

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
7:0     base          First group of the word (a multiple of 4)
55:8    noise0        Layer-0 noise variance of groups base to base+3, 12 bits
                      each, group base+k at bits 12k+19 to 12k+8
103:56  noise1        Layer-1 noise variance, likewise at bits 12k+67 to 12k+56
107:104 mask          Bit k set: group base+k is written
======= ============= ========================================================

Noise variance is unsigned with 8 fraction bits, in squared amplitude units.
Each written group produces one variance write in all four slices: slices 0 and
2 take noise0, slices 1 and 3 noise1.

Block parameters (type 4)
~~~~~~~~~~~~~~~~~~~~~~~~~

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
7:0     ici_factor    ICI variance per unit of phase variance (see below)
12:8    clip          LLR clipping value, 1 to 31
======= ============= ========================================================

After reset ici_factor is 0 and clip is 31. A new value applies to variance
writes and headers that follow the word in the stream.

Illegal words
~~~~~~~~~~~~~

These words are consumed and have no effect: an unknown type; a header whose
group_count is 0 or above 256, or whose parity equals the previous header's; a
descriptor with length 0 or a fifth queued descriptor; a noise word before the
first header, or with a base that is not a multiple of 4 or not below the
header's group_count; block parameters with clip 0. A data beat that would start
a block while no descriptor is queued is consumed and dropped; it produces no
LLR. The first header after reset may have either parity. A descriptor with span
3 is taken as span 2.

These inputs are forbidden, and the design gives no defined result for them: a
data beat before the first header after reset; an element whose group is at or
above its header's group_count; a noise word after its symbol's first data beat;
a chunk sent twice in one PT-RS set; a descriptor whose span differs from the
symbols that its block touches.

PT-RS statistics
----------------

Each s_ptrs transfer carries one chunk's statistics. ``s_ptrs_last`` ends a
symbol's set. Chunk *c* covers groups 2c and 2c+1.

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
6:0     chunk         Chunk index, 0 to 127
14:7    count         PT-RS elements in the chunk
30:15   sum           Sum of phase errors, two's complement, LSB 2^-8 rad
54:31   sumsq         Sum of squared phase errors, unsigned, LSB 2^-16 rad^2
======= ============= ========================================================

After ``s_ptrs_last`` the store derives every chunk's phase variance, from chunk
127 down to chunk 0. RC8(c) is floor(2^16/c + 0.5) for c from 1 to 255.

.. code-block:: text

   if count == 0:  phase = phase of chunk c+1   (0 for chunk 127)
                   (a chunk that was not sent has count 0)
   else:           mean  = (sum * RC8(count)) >> 16        arithmetic shift
                   power = (sumsq * RC8(count)) >> 16
                   phase = min(max(power - mean*mean, 0), 1023)

Phase variance has LSB 2^-16 rad^2. The ICI variance of a group is formed when
its variance word is written, as ``min((phase * ici_factor) >> 6, 1023)``, with
LSB 2^-8 in squared amplitude units.

PT-RS store banks
~~~~~~~~~~~~~~~~~

The store has two banks (one fakeram7_128x64 each). They are used in turn, one
per PT-RS symbol, not by symbol parity. A bank moves through these states:

============ ================================================================
State        Meaning
============ ================================================================
free         may take the next symbol's statistics
filling      s_ptrs writes it; ``s_ptrs_last`` ends the state
deriving     the phase variances are computed (two cycles a chunk)
complete     waits for the header of the next symbol with ptrs_present
in use       supplies the variance writes of that symbol; its first data
             beat makes the bank kept
kept         supplies symbols without PT-RS until the next PT-RS symbol's
             first data beat; then it becomes free
============ ================================================================

A header with ptrs_present waits in the s_sym port register until a bank is
complete. A data beat dropped for want of a descriptor counts as its symbol's
first data beat for the PT-RS banks. A symbol without
PT-RS takes its phase variance from the kept bank, or 0 when no bank has been
kept since reset. s_ptrs is not ready while no bank is free or filling.

Variance word
~~~~~~~~~~~~~

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
11:0    noise         From the noise word, 8 fraction bits
21:12   ici           ICI variance, 8 fraction bits
31:22   phase         Phase variance of chunk group/2, LSB 2^-16 rad^2
======= ============= ========================================================

The accumulator word in the same bank and group is cleared by the same write:

======= ============= ========================================================
Bits    Field         Meaning
======= ============= ========================================================
19:0    error_sum     Sum of error powers, 8 fraction bits, saturating
31:20   count         Elements accumulated, at most 31
======= ============= ========================================================

Slice arithmetic
----------------

The window has ``COLS`` points on the I axis and ``ROWS`` on the Q axis, set
from the parameter ``WINDOW``: 8 is 4 x 2, 12 is 4 x 3, 16 is 4 x 4 and 20 is
5 x 4. The block is built with 20, the default of dmap_slice, because that
value brings the placed cell count nearest the requirement. All shifts of signed
values are arithmetic. sat(x, lo, hi) clamps.

Slicer and distances
~~~~~~~~~~~~~~~~~~~~

For each axis with value y (12 bits) and L points:

.. code-block:: text

   yq    = sat(y >> 3, -255, 255)                  4 fraction bits
   near  = (yq + 16*(L-1)) >> 5                    nearest point at or below
   start = sat(near - (N-1)/2, 0, L - N)           N = COLS or ROWS, integer /
   a[j]  = 2*(start + j) - L + 1                   j = 0 .. N-1
   d[j]  = sat(yq - 16*a[j], -255, 255)
   sq[j] = d[j] * d[j]                             16 bits, 8 fraction bits
   pe[j] = (a[j]*a[j] * phase) >> 8                10 bits, 8 fraction bits

Metric
~~~~~~

For row r and column c of the window:

.. code-block:: text

   V    = max(noise_used + ici + pe_I[c] + pe_Q[r], 1)       13 bits
   D    = sq_I[c] + sq_Q[r]                                  17 bits
   e    = position of the leading one of V                   0 .. 12
   mn   = (V << (12 - e)) >> 4                               256 .. 511
   k    = mn[7:2]
   r0   = R0[k]                                              9 bits
   t    = mn * r0                                            18 bits
   c9   = (2^18 - t) >> 8
   r1   = (r0 * c9) >> 9                                     10 bits
   q    = D * r1                                             27 bits
   dv   = min(q >> (3 + e), 16383)
   lnv  = LN[k] + LE[e]
   M    = min(dv + lnv, 32767)                               15 bits, 6 fraction bits

M is D/V + ln V in units of 1/64, less the constant 8 ln 2 that cancels in the
LLR. The tables, with round(x) = floor(x + 0.5):

- R0[k] = round(2^17 / (258 + 4k)):
  508 500 493 485 478 471 465 458 452 446 440 434 428 423 417 412
  407 402 397 392 388 383 379 374 370 366 362 358 354 350 347 343
  340 336 333 329 326 323 320 317 314 311 308 305 302 299 297 294
  291 289 286 284 281 279 277 274 272 270 267 265 263 261 259 257
- LN[k] = round(64 ln((258 + 4k) / 256)):
  0 1 2 3 4 5 6 7 8 9 10 11 11 12 13 14 15 15 16 17 18 19 19 20 21 21 22 23
  24 24 25 26 26 27 28 28 29 30 30 31 31 32 33 33 34 34 35 36 36 37 37 38 38
  39 39 40 40 41 42 42 43 43 44 44
- LE[e] = round(64 e ln 2): 0 44 89 133 177 222 266 311 355 399 444 488 532

One reciprocal seed from a table and one Newton step give 1/V to within 2^-7.6
(mean about -2^-9), which is below the LLR's resolution.

Noise used
~~~~~~~~~~

The first pass uses the variance word's noise. The second pass uses the refined
noise when the group has accumulated elements:

.. code-block:: text

   noise_used = count > 0 ? min((error_sum * RC(count)) >> 16, 4095) : noise
   RC(c)      = round(2^16 / c)   for c = 1 .. 31

Refinement is per slice: each slice refines a group from the elements that it
demaps itself, so slices 0 and 2 may give one group different values.

Minimum search and LLRs
~~~~~~~~~~~~~~~~~~~~~~~

.. code-block:: text

   colmin[c] = min over r of M[r][c]
   rowmin[r] = min over c of M[r][c]
   for each I-axis bit b (label of point start_I + c) and Q-axis bit (rows):
       min0 = least colmin (rowmin) of the window points whose bit is 0
       min1 = least of those whose bit is 1
       both exist:  llr = sat((min1 - min0) * llr_scale >> 9, -clip, clip)
       only zeros:  llr = clip
       only ones:   llr = -clip

Feedback arithmetic
~~~~~~~~~~~~~~~~~~~

The soft symbol is the mean amplitude given the extrinsic LLRs, from
E[1 - 2b] = tanh(L/2). For an LLR l (6 bits), ``T(l) = sign(l) TT[min(abs(l), 31)]``
with ``TT[m] = round(127 tanh(m/4))``:
0 31 59 81 97 108 115 120 122 124 125 126 126, and 127 from m = 13 on.

.. code-block:: text

   256-QAM axis (bits x0, x2, x4, x6 of that axis):
       p1 = (T(x4) * (256 - T(x6))) >> 7
       p2 = (T(x2) * (512 - p1)) >> 7
       a  = (T(x0) * (1024 - p2)) >> 7            7 fraction bits
   64-QAM axis (bits x0, x2, x4):
       p1 = (T(x2) * (256 - T(x4))) >> 7
       a  = (T(x0) * (512 - p1)) >> 7
   err  = sat(yq - (a >> 3), -255, 255)  per axis, yq as in the slicer
   e    = err_I^2 + err_Q^2                       17 bits, 8 fraction bits

When count < 31, the element's group adds e to error_sum (saturating at
2^20 - 1) and adds 1 to count. At 31 the element is not accumulated.

Slice pipeline
--------------

The demap pipeline takes one work item every cycle and never stalls. Every
multiplication takes two stages, and no stage holds more than one multiplier
level. Stages 2 and later are clock-gated on the valid bit of the stage before.

===== ========= ===============================================================
Stage Name      Work
===== ========= ===============================================================
1     in        Input register of the work port
2     buf       Symbol-buffer write (first pass) or read (second pass)
3     sel       Element select and replay lane; variance-map read by group;
                window start
4     var       VAR and ACC words registered; RC(count) look-up
5     mul1      a^2 x phase per column and row, refined-noise product, first half
6     mul2      The same products completed
7     vsum      Noise used; V for every window point; leading zeros of V
8     norm      Mantissa, R0 and correction look-ups, c9; distances; squares,
                first half
9     nr1       r0 x c9, first half; squares completed
10    nr2       r0 x c9 completed; D for every window point
11    dq1       D x r1, first half
12    dq2       D x r1 completed
13    msum      Shift by e, saturation, M = dv + lnv
14    minc      Column and row minima; bit labels of the window points
15    minb      Per-bit minima, difference, clip flags
16    scl1      Difference x llr_scale, first half
17    scl2      Product completed
18    llr       Shift, clipping; output register
===== ========= ===============================================================

A multiplier leaves its product in a register, so work on a product falls in
the stage after the product is completed. The element arrives late in stage 3,
and the VAR and ACC words arrive late in stage 4, straight from the macros.
Stage 3 therefore only finds the window, and the distances are formed in stage 8
beside the squares. Stage 4 only registers the words and looks up RC(count).

The product mn x r0 of the Newton step takes no multiplier. With
mn = 256 + 4k + mn[1:0], the value 2^18 - t is 2^17 plus a 64-entry table of
2^17 - (256 + 4k) R0[k] (328 to 1,092), less mn[1:0] x r0, which is a sum of
two shifted copies of r0.

The feedback pipeline runs beside it:

===== ========= ===============================================================
Stage Name      Work
===== ========= ===============================================================
F1    in        Input register of the feedback port
F2    buf       Symbol-buffer read of the element
F3    soft      Element select, T look-ups
F4-F9 prod      Up to three products, two stages each
F10   err       Error per axis
F11   sq1       Squares, first half
F12   sq2       Squares completed, e; accumulator read on a group change
F13   acc       20-bit add with forwarding; accumulator write
===== ========= ===============================================================

In F13 the adder's operand is the running sum when the item's bank and group
equal the previous accumulated item's and no variance write has reached that
bank since; otherwise it is the word read in F12. The sum is written back in the
same stage, so the map always holds the running sum. Each bank's accumulator
takes a write word of its own, the running sum or that bank's own sum, so that
no path leads from one bank's read data to the other bank's write data. The top spaces feedback
items at least two cycles apart, so an accumulator read never meets the previous
item's write.

fb_busy is registered. For a feedback item on the slice's inputs in cycle t,
fb_busy is high in cycles t+1 to t+12, and the map holds every sum from the
first cycle in which it is low. A feedback item whose lane is not valid
reads nothing and accumulates nothing, but counts for fb_busy.

Slice memories
--------------

The symbol buffer holds the ring of the slice's lane in four fakeram_256x64
macros. Slot *s* is in word s >> 1, which lies in bank (s >> 1) mod 4 at
address s >> 3.

======= ======================================================================
Bits    Content of a buffer word
======= ======================================================================
31:0    Element of the even slot
63:32   Element of the odd slot
======= ======================================================================

The macro has no write mask, so a first-pass item writes the whole word, with
its element in its own half and the pair register in the other half. The pair
register holds the element of the previous first-pass item as it was stored. An
even slot therefore writes a stale odd half, which its partner replaces on
arrival, and an odd slot rewrites its even partner unchanged. An element is
written whether or not its lane is valid, to keep the pair register one slot
behind.

A block that ends on an even slot leaves the stale odd half in place. That slot
must not hold an element that is still needed, so the ring is never filled to
its last slot while the oldest live block starts on an odd slot, whose first
element shares a word with the slot before it (see Admission).

The stored I field marks a missing element. An element whose lane is not valid
is stored with I = -2048 (12'h800), and a valid element whose I is -2048 is
stored with I = -2047. Both values give yq = -255 in the slicer and in the
feedback unit, so the mark changes no result. A second-pass item takes its lane
as valid exactly when the stored I is not -2048, whatever its work_lane_valid
says, and a first-pass item takes work_lane_valid.

The variance map has a VAR and an ACC macro (fakeram7_256x32) for each bank,
addressed by group. A variance write writes VAR and clears ACC at stage 3. A
demap item reads VAR at stage 3 by its element's group. Only second-pass items
read ACC, because a first-pass item does not use the word and may meet feedback
accumulation of an earlier block in the same bank. The ACC read data at stage 4
are undefined for a first-pass item.

============= =========================================== =======================
Macro         Demap pipeline                              Feedback pipeline
============= =========================================== =======================
Buffer bank   First-pass write or replay read (stage 2)   Element read (F2)
VAR bank      Read or variance write (stage 3)            None
ACC bank      Replay read or clear (stage 3)              Read (F12), write (F13)
============= =========================================== =======================

Top memories
------------

The top has six SRAMs and each slice eight, so the block has 38.

================== ================ ==========================================
SRAM               Macro            Content
================== ================ ==========================================
PT-RS banks 0-1    fakeram7_128x64  Each chunk's statistics, then its phase
                                    variance
Reorder, lanes 0-3 fakeram_256x64   One lane's LLR words with lane_valid and
                                    tag, the first pass in the lower half
================== ================ ==========================================

First-pass latency
------------------

========================================================= ========
Step                                                      Cycles
========================================================= ========
s_sym port register                                       1
Decode, lane split and work arbiter                       1
Spine register toward the slice                           1
Slice, input register to output register                  18
Spine register toward the top                             1
Return register toward the reorder                        1
Reorder write or bypass (m_llr register)                  1
Total                                                     24
========================================================= ========

Without contention a beat accepted on s_sym at clock edge *t* appears in the
m_llr register at edge *t* + 23, that is, 24 register stages. The requirement
allows 25. The return register gives the LLR words of the west slices a cycle of
their own for the wire across the die, and all four lanes have it so that they
stay in step.

Ordering rules
--------------

Admission
~~~~~~~~~

A code block is admitted whole. The data beat that starts it waits in the s_sym
port register until all of these hold:

- the symbol-buffer ring has room for all of the block's beats, and for one
  slot more while the oldest block in the tracker starts on an odd slot (see
  Slice memories);
- the code-block tracker has a free entry (four entries);
- for a block with span 0 or 1, the variance bank of every symbol that it
  touches holds no work of an older symbol;
- for a block with span 2 or more, neither variance bank holds any work.

A block with span 2 or more is demapped once. Its LLRs carry single_pass, and it
holds no variance bank. Its admission waits for both banks because the headers
inside it are taken without waiting and rewrite both banks, which would
otherwise change the second pass of an older block.

A header that arrives inside an admitted block is taken without waiting, because
admission has already checked its bank. A header outside a block waits in the
s_sym port register until its bank holds no work of an older symbol. A bank holds work of a symbol while an
admitted two-pass block that touches the symbol has not issued its whole replay
and has not been released.

Feedback and replay
~~~~~~~~~~~~~~~~~~~

Every block, single-pass blocks included, gets exactly one packet on s_fb,
matched by order and ended by ``s_fb_tlast``: either feedback (one beat for each
of the block's beats) or a release (one beat with the release bit set). Beats of
block k are accepted only after block k's first pass has been issued.

- Feedback of a two-pass block is sent to the slices. When the packet has ended,
  its last feedback item was issued at least four cycles before and every
  slice's fb_busy is low, the block's replay is issued, one second-pass item for
  each beat. Feedback of the next block is held until the replay has been
  issued.
- Feedback of a single-pass block is consumed and dropped.
- A release frees the block without a second pass. A release for a single-pass
  block is the same as feedback for it.
- Beats beyond the block's length before tlast are dropped. A packet that ends
  early is taken as complete.
- Only a packet's first beat is read for the release bit. A packet whose first
  beat has it set is a release, and its later beats up to tlast are dropped.

The four cycles count from the issue of the last feedback item, not from the
transfer of tlast, because that item can still be waiting for its buffer bank.
An item issued in cycle i is in the arbiter's output register in cycle i+1 and
on the slices' inputs in cycle i+2, through the spine register. Its fb_busy is
high in cycles i+3 to i+14 and reaches the top through the spine register in
cycles i+4 to i+15. A top that read fb_busy in cycle i+3 would find it low and
issue the replay before the item's accumulator write, so four cycles is the
least gap. The top first reads fb_busy six cycles after the issue, in cycle
i+6, and issues the first replay item in the cycle after it reads fb_busy low,
cycle i+17 at the earliest.

A second-pass item takes the modulation, llr_scale and clip of its beat's own
symbol.

A feedback item takes its lane_valid from its s_fb beat. A second-pass item
takes the lane_valid of its first-pass beat from the element that each slice
stored (see Slice memories), so the top keeps no lane_valid for the ring.

A block's tracker entry and ring slots are freed when its replay has been
issued, or when its packet has been consumed for a single-pass or released
block, in block order. s_fb is not ready for the next block's packet, feedback
or release, until the block has been freed.

Output
~~~~~~

Each pass leaves in code-block order. The output stays on one pass until that
pass's current block has ended on m_llr; at each block end it switches to the
other pass if that pass has words waiting or in flight. Between blocks, the
output switches as soon as the other pass has some, but only while the pass
being output has no words waiting or in flight. Otherwise a second pass could
wait for a first-pass block end that never comes, for example after the last
block before a pause in s_sym.
One holding register stands behind m_llr. Words of the pass being output go
straight to the m_llr register while nothing of that pass is stored or held and
the register is empty or being emptied, and to the holding register while m_llr
is full and not being emptied; all other words are stored in their pass's
reorder region (128 words a lane). While the pass being output has stored
words, one is read in every cycle that has no arrival and in which m_llr or the
holding register will have room, so that stored words leave m_llr at one a
cycle while m_llr_tready is high. A word read from a region goes to the holding
register when m_llr cannot take it in the cycle after the read. A block counts
as ended, and the switch is decided, when its last word enters m_llr or the
holding register, or is read from its region.
The work arbiter issues an item of a pass only while fewer than 128 of that
pass's words are issued and not yet sent, and issues nothing while the pass being
output has stored words, so that every reorder macro makes at most one access a
cycle.

Decoder requirement
~~~~~~~~~~~~~~~~~~~

The decoder must keep accepting m_llr while s_fb is not ready. A decoder that
stops m_llr until its feedback is taken can deadlock the pair, because the
second pass of an earlier block may be waiting for the output to reach the end
of a first-pass block. Its buffer must hold the first passes of three blocks
(one fewer than the tracker's entries) whose packets it has not finished
sending. It may hold back the first word of a block's first pass only while
that buffer is full, and must accept every other word. Other stalls of
m_llr_tready are allowed if they end without waiting on s_fb. A second pass is never
held back for a full buffer, because a replay longer than the pass's 128
credits would then stop, and the packets that would empty the buffer wait for
that replay.

Reset
-----

``rst_n`` is asserted low asynchronously and released through the two-flop
synchronizer ``dmap_reset_sync``. Every register that needs a reset takes the
synchronized reset synchronously; each slice gets its own registered copy.
While reset is active and for the cycles it takes to reach every register,
s_sym_tready, s_ptrs_ready and s_fb_tready are low and m_llr_tvalid is low.
Because the reset is taken synchronously, these outputs are defined only from
the fourth rising edge with rst_n low, and they stay low until at least the
second rising edge after rst_n has risen. Before the fourth edge they may hold
any value.

The minimum reset length is 4 core_clk cycles with rst_n low: two synchronizer
stages, the slices' copy register and one cycle in which every valid bit is
cleared. A reset empties every pipeline, the tracker, the ring, the descriptor
queue and both PT-RS banks, and returns block parameters to their defaults.
Memory contents are not cleared. A variance word or accumulator that no noise
word of the current symbol has written is undefined, and so are the LLRs of
elements in such a group. A replay reads only slots that its own block's first
pass has written since the reset, so the lane marks in the symbol buffers need
no clearing.

The first transfer may be presented in the first cycle after the ready signals
rise, and is taken normally.

Clocks and modes
----------------

======== ========== ======= ==================================================
Clock    Source     Period  Mode
======== ========== ======= ==================================================
core_clk port clk   709 ps  func (test_mode 0, scan_en 0)
scan_clk scan_clk   5.0 ns  shift (test_mode 1, scan_en 1)
======== ========== ======= ==================================================

The clock mux ``dmap_clock_mux`` at the root of the top's tree selects scan_clk
while test_mode is 1. The slices have one clock port, which carries either clock.
Scan uses the kit's mux-D flip-flops, which have only an inverted output, so
chains invert. Each slice has four chains and the top four of its own, 20 at the
top's ports.

Every SRAM takes its clock through a clock gate of its own, inside its wrapper,
which the macro's chip enable (ce) opens. A macro writes nothing and holds
rd_out while ce is low, so the gate changes no result, and the macro's clock
pin toggles only in the cycles of an access. The gate's scan enable is tied
low because no macro is in a scan chain. In shift a macro is therefore clocked
only when the shifting flops assert its ce, and a reorder macro also when the
m_llr_tready port opens room for a read.

The gate's enable is timed at the gate's CLK pin, which the tree balances one
gate delay (about 30 ps at SS) ahead of the macro's clock pin, and the gate's
setup is 59 to 77 ps at SS against the macro's 50 ps on ce_in. An enable
therefore needs 40 to 60 ps more than the macro's own ce_in did. The paths that
take most of it are the ACC enable on a group change in the slice and the path
from m_llr_tready to the reorder macros at the top.

Implementation limits
---------------------

Each level is held to these limits on its final layout, besides the timing,
electrical and physical checks of sign-off.

================ ===============================================================
Limit            Value
================ ===============================================================
SLVT cells       At most 25% of the standard cells
Hold buffers     Under 7% of the standard-cell area
Clock-path slew  At most 90 ps at every pin of the clock tree, at SS, TT and FF
                 in both modes
================ ===============================================================

Standard cells leave out taps, end caps, fill and decap cells. Hold buffers are
the cells that hold repair inserts. The pins of the clock tree are those of its
buffers and inverters, the clock gates' CLK and GCLK, the clock mux and the
clock pins of registers, SRAMs and slices. The trees of both levels are built to
85 ps at SS, and the SDC of every mode carries the 90 ps limit on clock paths.
After detailed routing, SLVT cells whose paths keep the setup margin at SS are
moved to LVT, the clock tree, clock gates, registers and port paths left aside,
so that the base revision keeps its SLVT share well below the cap and later
hold fixes have room under it. The flavours share every pin shape, so the move
needs no new routing.

Revision B
~~~~~~~~~~

Revision B raises the hold uncertainty to 10 ps on both clocks in both modes
and lowers the transition limit to 90 ps, while the clock-path limit stays
90 ps. It is made by an ECO on each level's signed-off routed layout, which may
add buffers and resize cells (a change of threshold flavour is a resize) and
nothing else. Function, clock tree, floorplan, pins and power grid stay as they
are, and the routed netlist is proved equivalent to the unchanged RTL. Setup
closes at SS at the same 709 ps period and 21 ps setup uncertainty, and the
limits above hold for revision B as well.

============= ==================================================================
Limit         Value
============= ==================================================================
New cells     At most 3% of the base layout's standard cells
Cell moves    No cell of the base layout moves more than 2 um or is removed
============= ==================================================================

Every new instance counts as a new cell, taps included, except the fill and
decap cells that replace the base's. A move is measured on the cell's placed
origin as the sum of its x and y distances. Fill and decap cells of the base
may be removed, moved or replaced.

Floorplan
---------

The top is a 3:2 rectangle. The four slices stand in two rows split by a
horizontal spine. The spine belongs to the top, as do a strip along the west
edge and one along the east edge, and data flow from west to east.

========== ===================================================================
Area       Contents
========== ===================================================================
West strip Ingress, PT-RS store, variance writer and work arbiter. The
           PT-RS SRAMs stand against the west edge beside the slice rows,
           alternately north and south of the spine in name order, with
           their pins facing east.
North row  u_slice_0 (west) and u_slice_1, mirrored about the x axis
Spine      Spine registers, the west slices' return registers, and the
           buses between the strips and the slices
South row  u_slice_2 (west) and u_slice_3, upright
East strip Feedback ingress, tracker, reorder and egress. The four reorder
           SRAMs stand in one column against the east edge, centred on the
           spine with lane 0 at the north end, and their pins face west.
========== ===================================================================

s_sym, s_ptrs, clk, scan_clk, rst_n, test_mode, scan_en, scan_in and scan_out
enter on the west edge, s_fb and m_llr on the east edge. The top's own four scan
chains are stitched by place through strips of its flops that lie one above the
other, each running east from the west edge and back, so that both ends lie near
the west edge. Their scan_in and scan_out ports are fixed on the spine's stretch
of the west edge, in chain order from the south, which also gives each chain its
strip. Every SRAM is upright (R0 or MY).

The reorder column leaves the east edge free only beyond its ends and in the
gaps between its SRAMs, so the s_fb and m_llr ports lie there, up to 90 um from
the spine. The s_fb port and skid registers are held in boxes in the east strip
beside their ports, because the inputs arrive late in the cycle.

The die is as wide as the west strip, two slices, the channel between them and
the east strip, and as high as two slices and the spine. The short side then
grows to 3:2. Width gained so is shared by the two strips, and height gained
goes to the spine. The slice's outline (see Slice) is chosen so that little
growth remains, and the die is 394.1 x 262.7 um, 0.1 um wider than drawn. A
strip is its SRAM column, a 1.08 um halo and a 15 um band of logic, because
narrower rows get no taps. The channel between the slices of a row is at most
12 um and holds no cells. The spine is at least the keep-out and a 5.4 um band
of registers on each side of it.

A 25 x 25 um keep-out for the SoC's thermal sensor and process monitor is
centred on the spine at one third of the die width from the west edge. It holds
no cells and no wires on any layer, so buses that pass it detour over the
slices on M6 and M7. The slices route M1 to M5 and the top up to M7.

Every signal pin of the slice lies on its north edge, which faces the spine in
all four copies. The copies share one abstract, so every slice leaves free the
stretch of that edge that lies under the keep-out in the west column, with 1 um
more on each side. Work, variance-write and feedback pins lie west of that
stretch, and the LLR pins and fb_busy east of it. Each register of the spine
stage lies within 40 um of the pin group of the slice that it serves. The return
register of a west slice stands in the middle of the spine, halfway between the
end of its LLR band and the reorder's pins. Those of the east slices, which lie
close to the reorder, are placed freely.

The top's grid has M1 and M2 rails and M5 straps over its own rows, M5 straps
across its SRAMs, M6 and M7 straps over the whole die and an M8 and M9 mesh.
The M6 straps join the slices' M5 straps, which are the slices' supply pins.

Slice
~~~~~

The slice is 162.0 um wide and 113.4 um high: a core of 162.0 x 112.32 um and
a 1.08 um strip along the north edge that holds the pins. The core holds the
standard cells of the synthesized netlist, each flop counted as its scan flop,
at a starting utilization of 56%, beside the area that the SRAMs and their 2 um
halos block (5,106 um2 of the core, each halo clipped to the core and counted
once where two meet).

The core has the shape with which the top's drawing is 3:2 before any growth.
With core width w and height h, strips and channel F (69.98 um) and spine S
(35.8 um), the drawing is 2w + F wide and 2(h + 1.08) + S high, so 3:2 needs
w = 1.5h + 1.62 + 0.75S - F/2 = 1.5h - 6.52 um. With wh equal to the core area,
h is 112.28 um. The height is rounded up to a multiple of 2.16 um, on which
rows, sites and the M4 and M5 tracks meet, and the width is the least such
multiple that holds the core area at that height. F and S are taken from the
top's settings.

Because the width is rounded up by less than one 2.16 um step, the core holds
the cells at 56% or less, and by less than one step's area (2.16 x 112.32 =
242.6 um2) more than 56% needs. A netlist of cell area A therefore fits the
outline when the free core lies between A / 0.56 and A / 0.56 + 242.6 um2, that
is, when the starting utilization lies between about 55.0% and 56.0%. The
floorplan check holds the slice to that band on every run. In signoff-8 the
synthesized netlist took 7,227.9 um2 (49,398 cells, 7,267 flops counted as scan
flops) over 13,089.5 um2 of free core, 55.22% against a band of 54.97% to
56.00%.

======================== ====================================================
SRAM                     Place
======================== ====================================================
Symbol buffer, banks 0-1 West edge, bank 0 in the south corner and bank 1
                         0.432 um above it, mirrored (MY) so that the pins
                         face east
Symbol buffer, banks 2-3 East edge in the same order, upright (R0)
Variance map, bank 0     South edge, centred on a third of the width, VAR
                         (R0, pins west) and ACC (MY, pins east) back to
                         back, ACC 8.64 um east of VAR
Variance map, bank 1     South edge, centred on two thirds of the width, ACC
                         (R0, pins west) and VAR (MY, pins east) back to back
======================== ====================================================

Each variance macro's pin column faces open core. Both ACC columns face the
stretch between the pairs, where the feedback unit's adders and the demap read
mux are placed, because the accumulator's read-modify-write and its address
from the symbol buffer are the slice's tightest SRAM paths. The VAR words have
most of a cycle to spare and are read around the pairs. The two macros of a pair
stand on the 0.432 um grid with a 0.28 um gap, and their M4 supply stripes meet
end to end on the same nets.

The two SRAMs of a symbol-buffer column do not abut, because abutted macros
would put one's VDD stripe 48 nm from the other's VSS stripe on M4, closer than
the spacing rule allows. The gap is nine M4 pitches, so the upper SRAM keeps
its pins on the tracks.

The stretch of the north edge that lies under the top's keep-out in the west
column, with 1 um more on each side, stays free of pins. The flow takes it from
the top's settings for the outline in use. For this outline it runs from 52.5%
to 69.2% of the width (85.0 to 112.1 um), measured from the west end. clk enters
within 2 um east of it, the LLR pins and fb_busy further east, and all other
pins west of it. The grid has M1 and M2 rails and M5 straps 0.12 um wide, a VDD
and VSS pair every 4.32 um, which cross the SRAMs' M4 supply stripes and are the
slice's supply pins. The slice's LEF gives each strap as pieces eight rows
(2.16 um) long. The top's static IR analysis takes a block's current in at the
middle of each of its pin shapes, and whole straps would put a slice's current
into the top's grid along one line across the slice, where the rails really
draw it all along each strap. The four scan chains are stitched by place, each through an
upright strip of the core with a quarter of the flops.

Budgets
~~~~~~~

Every figure holds at SS, 0.63 V, 100 C, and hold also at FF. Setup uncertainty
is 21 ps and hold uncertainty 5 ps, with 5% derates early and late on cells and
nets.

=============================== ============== ================================
Port or path                    Outside share  Inside
=============================== ============== ================================
s_sym inputs                    285 ps         403 ps to the port register
s_ptrs inputs                   355 ps         333 ps
s_fb inputs                     320 ps         368 ps
m_llr outputs                   320 ps         368 ps from the m_llr register
Slice ports, either level       354.5 ps       333.5 ps, register to pin or pin
                                               to register
scan ports in func              100 ps         the top's own chain ends
every top port in shift         2.0 ns         of the 5.0 ns scan_clk period
every slice port in shift       2.5 ns         half the scan_clk period
=============================== ============== ================================

The slice's budget is half the period on each side of every port, because every
slice port is registered inside the slice and the top keeps a register within
40 um of each pin group. A 40 um wire with one buffer takes well under the
333.5 ps left once the outside share and uncertainty are taken off.

The outside share of a top port counts from the mean clock arrival at the top's
own registers at each corner. The slices' registers are not counted, in flat
timing across both levels as at the top alone, because the SoC is given the
top's budgets and the top's sign-off closes them with each slice as a block.

The clock trees of both levels are built to 85 ps of transition at SS, below the
90 ps clock-path limit that both revisions' constraints carry, so that revision
B, whose ECO may not touch the tree, inherits a legal tree. Data nets are
repaired on the routed wires to 85 ps at both levels, and the threshold recovery
keeps that figure, so that revision B's 90 ps limit holds without buffering in
the ECO. A target of 100 ps left 18 pins of the slice between 90 and 100 ps, and
mending them in revision B's ECO cost 8.3 ps of setup in its first round
(Slice floorplan and slew target, in the runs folder). Sign-off's extraction reads slews a few percent above the
flow's, which the 5 ps below 90 ps allows for.

The top's tree is balanced against the insertion delay that each slice's clock
pin shows in the slice's routed views. The latest arrival that a view gives
(its max_clock_tree_path) is taken, so the top's registers are clocked with the
slices' latest flops, and the earlier flops of a slice lead them by the spread
of the slice's own tree. The skew that remains is the slice's hold budget at its
ports, on top of the 5 ps hold uncertainty. Hold buffers stay under
7% of each level's cell area, and SLVT cells under 25% of each level's cells,
well below that in the base revision, so that revision B's 10 ps hold
uncertainty and 90 ps transition limit leave room under both caps.

Static IR drop is 2.5% of the supply in all: 1.0% inside a slice and 1.5% in the
top, because the drops add. The analysis takes 2.5 mW for each fakeram_256x64
and 1.5 mW for each fakeram7_256x32 or fakeram7_128x64. The top is fed from the
SoC's bumps on its M9 mesh, a VDD and a VSS bump every 43.2 um in each direction,
the two arrays set off by half that pitch, and none over the keep-out.

RTL freeze
----------

The RTL was frozen at commit ``5dc3e79`` with the
outlines below. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and is listed in this section with that reason.

===================================================== =========================================
Change after the freeze                               Report that asked for it
===================================================== =========================================
Each variance bank's accumulator takes its own write  Revision B's sign-off of the slice in
word (the running sum or its own bank's sum) in       signoff-3, -2.1 ps at SS from rd_out[6]
place of one word shared by both banks                of g_bank[0].u_acc to wd_in[15] of
                                                      g_bank[1].u_acc, a path that never
                                                      carries a written value
Every SRAM's clock passes a clock gate of its own,     The power breakdown of signoff-5 (Power
opened by the macro's chip enable                     recovery, in the runs folder): the clock
                                                      pins of the 38 SRAMs took 142.8 of the
                                                      block's 338.1 mW, toggling every cycle
                                                      while ce was high in 5 to 52% of them
A block is admitted with room for one slot more than  The bench case ring_exactly_full: with
its length while the oldest block in the tracker      the ring filled exactly and the oldest
starts on an odd slot                                 block on slot 1, the newest block's last
                                                      write to slot 0 replaced slot 1, and the
                                                      oldest block's second pass of beat 0
                                                      came out wrong in all four lanes
===================================================== =========================================

============= ======================
Outline       Size
============= ======================
Die           394.1 x 262.7 um
Slice         162.0 x 113.4 um
============= ======================

From the freeze on, both outlines are settings of the layout (the die is
394.092 x 262.710 um, the slice 162.000 x 113.400 um) and are no longer derived
from the synthesized cell area on each run, so that a change of synthesis cannot
move the die under a signed-off top. The derivation in Floorplan gave these
figures, and the top's settings still check that the die holds the drawing of
strips, slices, channel and spine.

These RTL changes came from the top's placement runs before the freeze. Each
run and path is recorded in Placed timing of the top, in the runs folder.

================================================= ============================================
Change                                            Run and path that asked for it
================================================= ============================================
A return register on every LLR lane, so that the  top-w20-3, -283.2 ps, from the west slices'
first pass takes 24 cycles                        spine registers to u_reorder
End flags kept in registers at each read pointer  top-ret-1, -4.7 ps, output_pass to
and the word after it                             output_stored
output_pass and output_stored picked behind       top-ret-2, -105.6 ps, m_llr_tready to
registers that hold both outcomes of a read       output_stored
item_take reads only the first-pass beat's        top-ret-2, -6.4 ps, s_fb_tvalid to
readiness                                         skid_valid
The PT-RS mean held once for each operand of its  top-ret-4, -16.9 ps, in the first stage of
square                                            u_ptrs.u_square
================================================= ============================================
