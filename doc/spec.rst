=========================
Melfort-CMS specification
=========================

Melfort-CMS scores the compound and inter-intra masks of AV1 for one encoder
core. Motion compensation streams a block's source S and its two predictions
P0 and P1. For each candidate mask m (the weight of P0, 0 to 64) the unit
finds the error of the blend (m·P0 + (64 - m)·P1) / 64 against the source,
and it returns the best wedge together with the errors of the other compound
modes, one record per block.

The macro is hardened in ASAP7 for a 1.0 GHz core clock at the SS corner. The
top level ``cms_top`` holds four SRAMs, the load, residual and replay stages,
the top mask slot, the unmasked sums, the select unit and the register block.
Eight copies of one hard tile ``cms_tile`` (instances ``u_tile0`` to
``u_tile7``) score the wedges. A block is called a pass while it moves
through the unit.

The ports, the register map and the ordering rules seen from outside are
given in the interface specification.


Arithmetic
==========

Residuals and the error of a mask
---------------------------------

The top forms two residuals per pixel, r1 = S - P1 and d = P1 - P0. The blend
error of one pixel is then

.. math::

   S - \frac{m P_0 + (64-m) P_1}{64} = \frac{64 r_1 + m d}{64}

so the rounded SSE of a mask over a block is

.. math::

   \mathrm{SSE}(m) = \left(\sum (64 r_1 + m d)^2 + 2048\right) \gg 12
                   = (4096 R + 128 A + C + 2048) \gg 12

with R = Σr1², A = Σ(m·r1·d) and C = Σ(m²·d²). The result is unsigned and is
never clamped. Note that this is the error of the unrounded blend, which is
what the team's model computes.

For example, take S = 500, P0 = 400, P1 = 520 and m = 40. Then r1 = -20 and
d = 120, and (64·(-20) + 40·120) / 64 = 55, which is 500 minus the blend
(40·400 + 24·520) / 64 = 445.

The flipped mask 64 - m needs no second pass over the block. Expanding the
sums gives

.. math::

   \sum (64-m) r_1 d = 64 \sum r_1 d - A

   \sum (64-m)^2 d^2 = 4096 \sum d^2 - 128 \sum m d^2 + C

so each masked slot keeps Σ(m·r1·d), Σ(m·d²) and Σ(m²·d²), and the top
keeps the unmasked sums Σr1², Σr1·d and Σd². Both signs of each mask are
scored from these six numbers.

Widths
------

Samples are 10-bit unsigned. The widths below follow from the ranges, and
the accumulators are sized as product width plus log2 of the term count, the
rule given in "A New Concept for Parallel Neurocomputer Architectures",
section 2.

=======================  ==============================  ===================
Quantity                 Range                           Width
=======================  ==============================  ===================
r1, d                    -1023 to 1023                   11 bits signed
r1·d                     ±1,046,529                      21 bits signed
r1², d²                  0 to 1,046,529                  20 bits unsigned
\|d\|                    0 to 1023                       10 bits unsigned
m                        0 to 64                         7 bits unsigned
m·r1·d                   ±66,977,856                     27 bits signed
m·d²                     0 to 66,977,856                 26 bits unsigned
m²·d²                    0 to 4,286,582,784              32 bits unsigned
sum over a block         below 2^42 in magnitude         44-bit accumulator
SSE numerator            0 to 4,389,460,772,864          formed modulo 2^46
SSE                      0 to 1,071,645,696              34-bit field
=======================  ==============================  ===================

The widest product is m²·d², which needs 33 bits as a two's complement
number. A 32x32 block adds 1,024 terms, so log2(1024) = 10 bits more give
43 bits. All 54 accumulators keep 44 bits, so that a
single accumulator design serves all sums with one bit to spare, and no sum
of a legal block can overflow.

The numerator is a sum of squares, Σ(64·r1 + m·d)² + 2048, and each term
is at most 64² · 1023² because the blend lies between 0 and 1023. Over 1,024
pixels it stays below 2^42. The select unit therefore forms it modulo 2^46,
and its partial terms (4096·R, 128·A, the closed form of the flipped sign)
may wrap on the way without harm. The final SSE is at most 1024 · 1023²,
so the upper bits of the 34-bit field read 0 for legal input. Even for
arbitrary 11-bit residuals, which the top never forms, the SSE stays below
2^32 and fits the field.


Masks
=====

Block sizes
-----------

The unit scores the nine block sizes that have wedges in AV1. The size code
is the ``ld_bsize`` header field. Codes 9 to 15 are illegal.

====  =====  ==============  =====================
Code  Size   Words (beats)   Wedge codebook class
====  =====  ==============  =====================
0     8x8    16              heqw
1     8x16   32              hgtw
2     16x8   32              hltw
3     16x16  64              heqw
4     16x32  128             hgtw
5     32x16  128             hltw
6     32x32  256             heqw
7     8x32   64              hgtw
8     32x8   64              hltw
====  =====  ==============  =====================

Sizes are width by height. Beat k of a block carries pixels 4k to 4k + 3 in
raster order, so a beat stays within one row.

Wedge masks
-----------

The wedges are built as the AV1 Bitstream and Decoding Process
Specification builds them in section 7.11.3.11 (Wedge mask process). There
are 16 wedges per size, each with a sign. The tile scores the sign-0 mask and
the select unit derives sign 1 in closed form.

The three master templates (Wedge_Master_Oblique_Even,
Wedge_Master_Oblique_Odd and Wedge_Master_Vertical in the AV1 specification)
have 64 entries each. An entry not listed is 0 below the listed run and
64 above it.

==================  ===============================================
Template            Entries
==================  ===============================================
Oblique even        0 to 27 are 0, then 28 to 35 are
                    1, 4, 11, 27, 46, 58, 62, 63, and 36 to 63 are 64
Oblique odd         0 to 27 are 0, then 28 to 35 are
                    1, 2, 6, 18, 37, 53, 60, 63, and 36 to 63 are 64
Vertical            0 to 28 are 0, then 29 to 34 are
                    2, 7, 21, 43, 57, 62, and 35 to 63 are 64
==================  ===============================================

The six directions are HORIZONTAL (0), VERTICAL (1), OBLIQUE27 (2),
OBLIQUE63 (3), OBLIQUE117 (4) and OBLIQUE153 (5). The AV1 process fills the
64x64 oblique-63 master by shifted copies of the even and odd templates. The
tile generates the same master from its closed form, which is exact for
all rows i and columns j (0 to 63):

.. math::

   O_{63}[i][j] = T_i[\mathrm{clip}(j - 16 + \lceil i/2 \rceil, 0, 63)]

where T_i is the even template for even i and the odd template for odd i.
The other masters follow from it:

* O27[r][c] = O63[c][r]
* O117[r][c] = 64 - O63[r][63 - c]
* O153[r][c] = 64 - O63[c][63 - r]
* V[r][c] = Vertical[c] and H[r][c] = Vertical[r]

A quick check of the templates is that O63 is point symmetric,
O63[i][j] + O63[63 - i][63 - j] = 64 for all entries, and the same holds for
each vertical row.

The codebook (Wedge_Codebook in the AV1 specification) gives each wedge its
direction and its offsets xoff and yoff in eighths of the block. The class of
a size is hgtw for tall blocks, hltw for wide blocks and heqw for square ones.

=====  ===============  ===============  ===============
Wedge  hgtw             hltw             heqw
=====  ===============  ===============  ===============
0      OBLIQUE27 4 4    OBLIQUE27 4 4    OBLIQUE27 4 4
1      OBLIQUE63 4 4    OBLIQUE63 4 4    OBLIQUE63 4 4
2      OBLIQUE117 4 4   OBLIQUE117 4 4   OBLIQUE117 4 4
3      OBLIQUE153 4 4   OBLIQUE153 4 4   OBLIQUE153 4 4
4      HORIZONTAL 4 2   VERTICAL 2 4     HORIZONTAL 4 2
5      HORIZONTAL 4 4   VERTICAL 4 4     HORIZONTAL 4 6
6      HORIZONTAL 4 6   VERTICAL 6 4     VERTICAL 2 4
7      VERTICAL 4 4     HORIZONTAL 4 4   VERTICAL 6 4
8      OBLIQUE27 4 2    OBLIQUE27 4 2    OBLIQUE27 4 2
9      OBLIQUE27 4 6    OBLIQUE27 4 6    OBLIQUE27 4 6
10     OBLIQUE153 4 2   OBLIQUE153 4 2   OBLIQUE153 4 2
11     OBLIQUE153 4 6   OBLIQUE153 4 6   OBLIQUE153 4 6
12     OBLIQUE63 2 4    OBLIQUE63 2 4    OBLIQUE63 2 4
13     OBLIQUE63 6 4    OBLIQUE63 6 4    OBLIQUE63 6 4
14     OBLIQUE117 2 4   OBLIQUE117 2 4   OBLIQUE117 2 4
15     OBLIQUE117 6 4   OBLIQUE117 6 4   OBLIQUE117 6 4
=====  ===============  ===============  ===============

For a block of width w and height h, wedge index n reads a w by h window of
its direction's master starting at row 32 - ((yoff·h) >> 3) and column
32 - ((xoff·w) >> 3). The flip sign of the wedge is 1 when the rounded mean
of the window's first row and first column is below 32. With
T = w + h - 1 entries in that L shape, the mean is (sum + (T - 1) / 2) / T in
integer division. The mask of sign s is the window itself when s equals the
flip sign, and 64 minus the window otherwise.

For example, wedge 1 of an 8x8 block (OBLIQUE63, 4, 4) reads rows and
columns 28 to 35 of O63. Its flip sign is 1, so the first row of its sign-0
mask is 64, 64, 63, 60, 53, 37, 18, 6, and the last row is 58, 46, 27, 11,
4, 1, 0, 0.

The flip signs that this rule gives are listed here for checking. All
other entries are 1.

=====  ==========  ===================
Code   Size        Wedges with flip 0
=====  ==========  ===================
0      8x8         10, 14
1      8x16        4, 10, 14
2      16x8        4, 10, 14
3      16x16       10, 14
4      16x32       4, 10, 14
5      32x16       4, 10, 14
6      32x32       10, 14
7      8x32        4, 8, 10, 14
8      32x8        4, 10, 12, 14
=====  ==========  ===================

Tile t (strap ``tile_id``) scores wedge indices 2t in its mask slot 0 and
2t + 1 in its mask slot 1, with the sign-0 masks.

Difference-weighted mask
------------------------

In a compound pass the top slot scores DIFFWTD_38 (sign 0) and
DIFFWTD_38_INV (sign 1) as in section 7.11.3.12 (Difference weight mask
process). The weight of P0 for one pixel is

.. math::

   m = \min(64, 38 + (((|d| + 2) \gg 2) \gg 4))

and sign 1 is 64 - m. The AV1 process applies Round2(diff, BitDepth - 8 +
InterPostRound) to predictions that still carry InterPostRound extra bits.
The unit sees rounded 10-bit samples, so it applies the same rule with
InterPostRound = 0. A plain shift (\|d\| >> 6) differs from it, first at
\|d\| = 62.

=======  ====
\|d\|    m
=======  ====
0        38
61       38
62       39
63       39
64       39
1023     54
=======  ====

Smooth inter-intra mask
-----------------------

In an inter-intra pass P0 is the intra prediction, and the top slot scores
the mask of section 7.11.3.13 (Intra mode variant mask process) that the
header field ``ld_ii_mode`` names. With sizeScale = 128 / max(w, h), the
weight at row i and column j is:

==========  ====  ==================================
Mode        Code  m
==========  ====  ==================================
II_DC       0     32
II_V        1     Ii_Weights_1d[i·sizeScale]
II_H        2     Ii_Weights_1d[j·sizeScale]
II_SMOOTH   3     Ii_Weights_1d[min(i, j)·sizeScale]
==========  ====  ==================================

Ii_Weights_1d has 128 entries, listed here 16 to a row.

=====  ===============================================================
Index  Entries
=====  ===============================================================
0      60 58 56 54 52 50 48 47 45 44 42 41 39 38 37 35
16     34 33 32 31 30 29 28 27 26 25 24 23 22 22 21 20
32     19 19 18 18 17 16 16 15 15 14 14 13 13 12 12 12
48     11 11 10 10 10  9  9  9  8  8  8  8  7  7  7  7
64      6  6  6  6  6  5  5  5  5  5  4  4  4  4  4  4
80      4  4  3  3  3  3  3  3  3  3  3  2  2  2  2  2
96      2  2  2  2  2  2  2  2  2  2  1  1  1  1  1  1
112     1  1  1  1  1  1  1  1  1  1  1  1  1  1  1  1
=====  ===============================================================

Only sign 0 is a candidate in an inter-intra pass, for the slot and for the
wedges, because AV1 codes no sign there. Inter-intra is defined for 8x8 to
32x32 only. An inter-intra header on 8x32 or 32x8 is scored as a compound
pass and flagged as an error.

Distance weights and the average
--------------------------------

The four distance-weight pairs of AV1 are (9, 7), (11, 5), (12, 4) and
(13, 3) in sixteenths, and the average is an even split. Each is a constant
mask m = 4·w, with w the weight of P0. Which prediction gets the larger
weight follows from frame distances that only the encoder knows, so it comes
with each block in the header bit ``ld_dist_order``.

=================  ======  =======  =======  =======
``ld_dist_order``  (9, 7)  (11, 5)  (12, 4)  (13, 3)
=================  ======  =======  =======  =======
1                  m = 36  m = 44   m = 48   m = 52
0                  m = 28  m = 20   m = 16   m = 12
=================  ======  =======  =======  =======

The average uses m = 32. With a constant mask, A = m·Σr1·d and C = m²·Σd²,
so these five SSEs come from the unmasked sums alone, in both pass kinds.


Scores
======

The select unit scores both signs of all 16 wedges, both signs of the slot
mask, the four distance pairs and the average, and writes one record.

* Best wedge. Among the enabled candidates (index, sign) the one with the
  lowest SSE wins. Ties go to the lower index and then to sign 0. Bit i of
  the WEDGE_EN snapshot enables both signs of index i, and in an inter-intra
  pass only sign 0 is a candidate. If no index is enabled, the record has
  ``res_wedge_valid`` = 0 and the wedge index, sign and SSE fields are 0.
* Mask slot. In a compound pass the better of sign 0 and sign 1 is reported,
  and a tie reports sign 0. In an inter-intra pass sign 0 is reported.
* Distance pairs and average. All four pair SSEs are reported, the weakest
  pair (9, 7) first, and the average SSE.

A block with an illegal size code gives a record with no scores. The record
fields are listed in the interface specification.

The model in ``model/`` is this arithmetic written in Python, and results
are judged bit-exact against it.


Pipeline
========

Stages
------

A pass moves through three buffered stages, so that three passes overlap.
A source/prediction bank is written by the load stage and read by the
residual stage, and a residual bank is written by the residual stage and
read by the replay. The reader may follow the writer through a bank, so a
stage can start a pass before the stage ahead of it has finished it. The
section Sharing a bank gives the rules. Each beat in the load stage's
two-entry input queue carries the WEDGE_EN value that the core held when
the port accepted it, and the block takes its snapshot from its ``ld_sop``
beat. So a register write that arrives while a block's first beat waits in
the queue never reaches that block.

==========================  ========================  ===============  ========
Stage                       Cycles per pass           32x32, LANES=2   Work
==========================  ========================  ===============  ========
load (``cms_load``)         w·h/4 beats or more       256 to 512       load port to a source/prediction bank,
                                                                       120 of 128 bits a word
residual (``cms_resid``)    w·h/4 words or more       256 to 512       source/prediction bank to a residual
                                                                       bank, r1 and d of four pixels a word
replay (``cms_replay``)     w·h/LANES                 512              residual bank to the replay bus,
                                                                       LANES pixels a cycle
tiles (``cms_tile``)        the pass + 2 + 7          512 + 9          replay bus to final sums
slot and unmasked           the pass + at most 7      512 + 7          root feed to final sums
select (``cms_select``)     26 from the first read    26               gathered sums to one record
==========================  ========================  ===============  ========

The replay moves LANES pixels a cycle, and it is the slowest stage, so a
32x32 pass leaves each 1024 / LANES cycles, 512 at LANES = 2. The load and
residual stages move a word a cycle when they have a bank to themselves and
a word in two cycles while they share one, so the load port accepts on
average one beat in two cycles. Legal passes of any sizes follow each other with
no idle cycle on the replay bus, so back-to-back 8x8 passes take 32 cycles
each and a 32x32 pass after an 8x8 pass starts on the cycle after it. LANES
is a constant in ``cms_pkg`` (1 or 2), and it is never a parameter override
on the tile. The first synthesis (``runs/first_synthesis.rst``) gave no
reason to reduce it, so it stays at 2.

Sharing a bank
--------------

Each pair of banks is used in turn: pass n takes source/prediction bank
n mod 2 and residual bank n mod 2. A bank is in one of three states.

=========  ==============================================  =====================================
State      Entered when                                    Left when
=========  ==============================================  =====================================
free       core reset, or the reader releases the bank     the writer opens it for the next pass
open       the writer starts a pass in the bank            the writer closes it
full       the writer closes the bank                      the reader releases it
=========  ==============================================  =====================================

The writer opens a bank only when it is free, that is once the reader has
read the last word of the pass before. The reader starts on the bank of the
pass in its turn as soon as that bank is open or full. The load stage
closes a bank when the block ends (count reached, ``ld_eop``, or a new
``ld_sop``), and the residual stage closes a residual bank when it writes
the block's last word, padded words included. The residual stage releases
a source/prediction bank as it issues the block's last word, and the
replay releases a residual bank as it captures the block's last word.

Words present. The writer keeps a count of the words it has written into
the open bank: the load stage's word counter, and one count for each
residual bank, which returns to zero when the bank closes. A write takes
effect at the clock edge, so the reader may read word k in any cycle in
which the bank is full or k is below the count. Once a source/prediction
bank is full, the count of words received in the pass context decides
instead which words the residual stage reads and which it writes as zero
residuals without a read. A residual bank that is released never shows a
count, because the count is cleared when it closes.

Port sharing. Each bank has one port. A parity bit ``phase`` is 0 in the
even cycles counted from core reset and 1 in the odd ones. A residual-stage
write lands three cycles after its read (read, read data register, residual
register), so a read issued in an even cycle writes in an odd one.

* The replay reads a residual bank in even cycles only. In steady running
  it reads every second cycle at LANES = 2 and every fourth at LANES = 1, so
  this costs it nothing.
* The residual stage issues in every even cycle in which a word is present.
  It issues in an odd cycle only when its source/prediction bank is full
  and the replay cannot read its residual bank three cycles later: the
  replay's read bank is the other one, and the replay has more than two
  words of its block left to read. The replay's read bank is always the
  bank of the pass in its turn, also while it waits. Its flag ``ending`` is
  a register, set from the next word to read and the block size of that
  bank's context. Padded words take the same three cycles as read words.
* The load stage writes the bank that the residual stage is reading in odd
  cycles only, and any other bank in any cycle. The residual stage counts as
  reading a bank from the first cycle in which it can issue a read of it
  until it issues the block's last word, and the load stage sees this in
  the same cycle.

So a bank is never asked for twice in one cycle. The reader of a shared
bank uses the even cycles and the writer the odd ones, and both then move
one word in two cycles, which is the replay's rate. The bank multiplexer in
``cms_top`` gives the port to the reader in a cycle in which it reads.

Why the replay never waits. The replay needs a word every two cycles at
LANES = 2. A stage that follows its writer through a bank moves at the same
rate as the writer, so it keeps the lead that it had when it started. The
residual stage moves a word a cycle whenever it has both its banks to
itself, and regains its lead there. The replay starts a block from idle,
that is with its word register empty, no read in flight and the block's
first word next, only once 16 words of it are written (one 8x8 block) or
the bank is full. The residual stage can start a pass only once the replay
has freed the bank of the pass before last, so behind an 8x8 pass it has
about 26 cycles in hand, against the 8 at most that it needs between the
last read of one block and the first word of the next being readable (a
start cycle, a wait for an even cycle, the read, two registers and the
write).

For example, take a 32x32 pass A, an 8x8 pass B and a 32x32 pass C, with
the load port offered a beat every cycle and ``res_ready`` high. A's
residual bank 0 is released when the replay captures A's last word. While
the replay sends B from residual bank 1 (32 cycles), the residual stage
opens bank 0 for C and writes C's words, one in two cycles while the load
stage is still writing C's source bank, and C's first word is waiting when
B's last beat leaves. The replay then follows the residual stage through
bank 0. With three 8x8 passes between the 32x32 ones, each 8x8 pass is
written in about 30 cycles and sent in 32, so the load stage finds a free
source bank for the second 32x32 pass long before the replay needs it.

Pass context. Each bank has its own context register. The load stage
writes a bank's context (tag, size, kind, inter-intra mode, distance order,
WEDGE_EN snapshot, and whether the pass has scores) when it opens the bank,
and adds the count of words received and the error flag when it closes it.
The residual stage reads the count live from the bank's context, never a
copy, and copies the rest into the residual bank's context when it starts,
and the error flag again when it issues the last word. By then the load
stage has closed the block: the last word is either written, and the block
closes with its last word, or padded, which needs a full bank. The replay
copies the residual bank's context with a block's first word and the error
flag again with its last, and it takes the block size for its last-word
flag from that copy.

Passes with no scores. A block with an illegal size takes no bank, so the
blocks around it keep the banks and the timing that they would have without
it. Its tag, size code and kind are appended to the context of the block
before it, in that block's source bank, and its other beats are dropped up
to its ``ld_eop``. The load stage appends them once the residual stage reads
that bank or has released it, and then holds the bank full. Until then the
``ld_sop`` beat waits at the head of the input queue, where it also waits,
like that of a legal block, for the next bank to be free. The residual
stage keeps a source bank with an appended context full when it issues the
block's last word. Once the replay has released the residual bank of the
same index, the residual stage copies
the appended fields into that bank's context, marks it full and frees the
source bank. The replay pushes the appended context as soon as the context
of the block before it has gone to the select unit, and releases the bank
with it. It does so in a cycle with no read in flight, since in that cycle
it reads the other bank's context; reads are at least two cycles apart, so
such a cycle comes within two cycles, and no scored context is pushed in
between. So the record with no scores follows the record of the block before
it, and the next scored pass starts on time while the load stage's lead
covers the block's beats (below).
A bank that the load stage opens for a new block takes the whole new
context, so nothing of an appended context stays behind, and a core reset
frees every bank with whatever it holds. The dropped beats of such a block
set only ``ERRORS.SIZE``, never ``ERRORS.FRAMING``. For example, with 8x8,
8x8, a block of an illegal size, 8x8 and 32x32 offered back to back, the
replay sends the four scored passes with no idle cycle, and the record with
no scores leaves two cycles after that of the second 8x8 pass.

One appended context waits in a bank pair at a time, and the load stage
appends one only while the select unit's queue holds two contexts at most.
A second block of an illegal size right behind the first waits at the head
of the input queue until the first has been pushed, which is after the
block before them has left the replay. Two to four in a row therefore cost
the replay about 40 to 50 cycles, because the next scored pass then starts
from idle. From the fifth on, the load stage also waits for the select unit
to finish the record before the run, about 30 cycles more, and each further
block adds about 3 cycles as the records with no scores leave one at a time
(92 cycles for ten, ``runs/illegal_runs.rst``). These figures are for blocks
of one beat. Each further beat takes a port cycle, so runs of longer blocks
cost more: 42 to 48 cycles for two blocks of one to six beats, and about 80
for four blocks of five beats, as for five of one beat. A block of an
illegal size with no scored block before it since the last core reset is
appended to the other, empty bank and pushed at once.

The load stage drops the other beats of such a block at one a cycle, and the
next block's ``ld_sop`` beat waits behind them. The replay keeps its pace
while the load stage's lead on it covers these cycles. Illegal blocks in the
gaps before take that lead, and a block that then holds the next one back
too long makes the replay start that pass from idle, 32 cycles late, and 2
cycles more for every two further beats. In the runs, how many beats that
took depended on the illegal blocks before, not on the sizes of the scored
blocks, and one gap without an illegal block restored the lead. It was
as few as three in the project's runs: after five scored blocks of one size
with illegal blocks of 17, 17 and 6 beats between the first four, a block of
three beats before the fifth costs 32 cycles, and one of one or two beats
costs none. In a stream of scored blocks with one illegal block between each
pair, no block of one or two beats cost a cycle in these runs, and blocks of
three to six beats did in some. That is a measurement, not a bound derived from the
design. Behind the first block after a core reset the lead is far larger,
and the first cost came at 33 to 36 beats (``runs/illegal_runs.rst``).
Blocks with illegal sizes are errors, so the throughput figures count only
legal blocks.

Short blocks and surplus beats. An early ``ld_eop`` or a new ``ld_sop``
closes the bank with fewer words. A residual stage that waits at the count
then sees the bank full and pads the rest. A beat without ``ld_sop`` after
a block has closed finds no open bank, sets ``ERRORS.FRAMING`` and writes
nothing.

Core reset. The reset clears the open and full flags, the counts, the
valid bits, the bank pointers of all three stages and ``phase`` together,
so all banks are free, the first pass takes bank 0 everywhere, and no stage
waits for a count of a pass that is gone. The contents of the banks are left and
never read, since every word is written in a pass before it is read.

Memories
--------

Four ``fakeram_256x128`` macros (16.72 x 84 um, single port, typical view
only) sit behind the wrapper ``cms_sram``. ``u_sp_buf0`` and ``u_sp_buf1``
are the source/prediction pair and ``u_res_buf0`` and ``u_res_buf1`` the
residual pair. A 32x32 block fills 256 words of one bank. A source word holds
``ld_data`` in bits 119 to 0. A residual word holds pixel i with r1 in bits
22i + 10 to 22i and d in bits 22i + 21 to 22i + 11, and bits 127 to 88 are 0.
The read data of the macro is valid only in the cycle after a read.

The residual stage writes zero residuals for the words that a short block
did not deliver. Zero residuals add nothing to any sum, so a padded block
scores like the part that arrived.

Tiles
-----

A tile registers its inputs at its pins and drives its outputs straight
from flops. Its pipeline has seven stages: input, two mask stages, two
multiply and lane-sum stages, accumulator and output. A block's final sums
therefore reach the tile outputs exactly TILE_LATENCY = 7 cycles after its
last beat reaches the pins, and the gather schedule below depends on that
exact value, not only on the requirement's upper limit.

An accumulator loads instead of adding on a block's first beat, so blocks
of any size follow each other with no gap. The add-and-load loop is one
cycle, a 44-bit add plus the load multiplexer. There are 54 of them: six in
each tile, three in the slot and three for the unmasked sums. The multiplies
and the lane sum are pipelined ahead of the loop. ``rp_valid`` may drop
between the beats of a block, and the accumulators then hold.

Top slot and unmasked sums
--------------------------

``cms_slot`` and ``cms_unmasked`` sit beside the replay root and take the
root feed, which adds r1², \|d\|, the pass kind and the inter-intra mode to
the tile bus. No tile uses r1², so it stays off the tile bus and saves
20·LANES wires at each stub. Both units have their final sums registered no
later than cycle L + 7, where L is the cycle in which the root holds the
block's last beat, and they hold them until the next block's sums replace
them.


Replay tree and gather
======================

The replay bus is a balanced register tree. The replay output register (the
root) drives a junction register on each spine, and each junction drives two
stub registers, one for each row. ``u_junction0`` on S1 feeds ``u_stub0``
and ``u_stub1``, ``u_junction1`` on S2 feeds ``u_stub2`` and ``u_stub3``,
and stub s feeds tiles 2s and 2s + 1. TREE_DEPTH = 2 counts the register
stages after the root, so a beat that the root holds in cycle L is on the
tile pins in cycle L + 2. The tiles' ``rst_n`` takes the same stages.

The select unit reads the tile sums back through a gather, one mask of 132
bits a cycle. Mask k is slot k mod 2 of tile k / 2. The select issues
``gt_index`` in cycle c, the stub's 4:1 register samples the tile outputs in
cycle c + GATHER_OUT, and the junction's and root's 2:1 registers bring the
sums to the select in cycle c + GATHER_LATENCY. The schedule constants are
in ``cms_pkg``.

==================  =====  ==============================================
Constant            Value  Meaning
==================  =====  ==============================================
TREE_DEPTH          2      register stages from the root to the tile pins
TILE_LATENCY        7      last beat on the tile pins to final sums at the
                           tile outputs
GATHER_OUT          2      select issue to the stub sampling the tiles
GATHER_LATENCY      5      select issue to the sums at the select
SELECT_START_DELAY  7      TREE_DEPTH + TILE_LATENCY - GATHER_OUT
RELEASE_DELAY       9      16 + GATHER_OUT - TREE_DEPTH - TILE_LATENCY
==================  =====  ==============================================

Fixed schedule
--------------

The gather runs on a fixed schedule counted from the root's issue of
the last beat, never on ``acc_valid`` travelling back. Let L_N be the cycle
in which the root holds block N's last beat. In that cycle the replay also
pushes the block's pass context into the select unit's queue of four
entries. The tile sums of block N are valid from cycle L_N + 9
(TREE_DEPTH + TILE_LATENCY) until cycle L_{N+1} + 8, when the next block's
sums replace them.

The select starts block N when its context is at the head of the queue, the
previous block is finished, and the previous record has been taken, because
the record is built in place in the result register. Let c be the cycle in
which it then issues mask 0, no earlier than L_N + SELECT_START_DELAY.
In cycle c it also copies the slot and unmasked sums into its
registers, and it issues masks 1 to 15 in cycles c + 1 to c + 15. The stub
samples mask k in cycle c + k + 2, so the first sample falls in cycle
L_N + 9 at the earliest, the first cycle of valid sums. The record is
complete and ``res_valid`` rises in cycle c + 26.

Release rule
------------

The hazard is a tile output taking block N+1's sums before the select has
read block N's. The replay therefore issues a block's last beat only while
``release_last`` from the select is high, and otherwise keeps that beat in
its word register and holds the stream behind it. ``release_last`` is high
after reset, falls in the cycle after the replay pushes a scored context,
and rises again in cycle c + RELEASE_DELAY for the scored block that the
select started in cycle c. A context with no scores leaves it as it is, when
it is pushed, when the select starts it and when its record leaves. A beat released in cycle x still passes the replay's pixel register
and reaches the root in cycle x + 2.

The rule needs L_{N+1} to be no earlier than c + RELEASE_DELAY. The last
read of block N samples the tiles in cycle c + 15 + GATHER_OUT = c + 17, and
a last beat at the root in cycle c + 9 would reach the tile outputs in
cycle c + 9 + 9 = c + 18, one cycle after that sample. RELEASE_DELAY is
chosen so that the earliest overwrite falls just after the last sample. The
two register stages of the replay add two cycles, so as built
L_{N+1} >= c + 11 and the margin is three cycles.

The slot and unmasked sums of block N are valid from L_N + 7 at the latest
until N+1's last beat reaches them, which is after c + 11. The select copies
them in cycle c, which lies inside that window however long block N waited
to start. So a stalled block is never scored with the next block's slot or
unmasked sums. Note that both rules rely on TILE_LATENCY being exactly 7. A
faster tile would overwrite its outputs early, so the tile bench checks the
latency for equality.

Cycle budget
------------

Without back-pressure the select starts block N at c = L_N + 7, and
``release_last`` rises at L_N + 16. The loop from one last beat to the next
therefore needs SELECT_START_DELAY + RELEASE_DELAY + 2 = 18 cycles, while
the shortest pass at two lanes takes 32. The select itself is busy for 26
cycles a block and frees its result register one cycle after the record is
taken, which also fits in 32. The table follows two back-to-back 8x8 passes
with L_N = 0.

=====  ==========================================================
Cycle  Event
=====  ==========================================================
0      root holds block N's last beat, context pushed
1      ``release_last`` falls
2      the last beat is on the tile pins
7      the select issues mask 0 and copies the slot and unmasked
       sums (c = 7)
9      tile outputs show N's sums, the stub samples mask 0
12     mask 0 reaches the select
16     ``release_last`` rises (c + 9)
18     earliest cycle in which the root could hold N+1's last beat
22     the select issues mask 15
24     the stub samples mask 15
27     mask 15 reaches the select
32     root holds block N+1's last beat (back to back)
33     ``res_valid`` rises with N's record (c + 26)
39     the select issues mask 0 of block N+1
41     tile outputs show N+1's sums
=====  ==========================================================

Back-to-back 8x8 passes therefore run at 32 cycles a pass with 14 cycles to
spare, and no stall. With one lane the 8x8 pass takes 64 cycles and the
margin grows, and larger blocks only widen it.

Back-pressure
-------------

When ``res_ready`` is low the record stays in the result register, so the
select does not start the next block, ``release_last`` stays low, and the
replay holds the next last beat. The residual stage then finds no free
residual bank, the load stage finds no free source bank, and ``ld_ready``
falls. No sum is overwritten before it is read, and no record is lost.

A block with an illegal size has no replay beats. Its context is pushed to
the select right after that of the block before it, without waiting for
``release_last``, and its record leaves without a gather. It does not lower
``release_last``. Scored contexts are pushed only with ``release_last``,
which is also low while the select's four-entry context queue has fewer
than two free entries, and the load stage appends a context with no scores
only under the same condition, so no context is pushed into a full queue.


Clocks, modes and resets
========================

Clocks and modes
----------------

============  ==============  ============  ===============================
Clock         ``func``        ``shift``     Notes
============  ==============  ============  ===============================
``clk``       1.0 ns          10 ns         core, all stages and the tiles
``reg_clk``   4.0 ns          10 ns         register port, asynchronous to
                                            ``clk``
============  ==============  ============  ===============================

There are two modes. Functional mode (``func``) holds ``scan_en`` at 0, and
shift mode (``shift``) holds it at 1 with both clocks at 10 ns (100 MHz).

Resets
------

Each reset input (``rst_n`` for the core, ``reg_rst_n`` for the register
port, both active low) enters its domain through ``cms_reset_sync``. Two
DFFASRHQNx1 flops assert at once and release on the second edge. Two plain
flops follow them, so that assertion is synchronous too, and the last flop's
output drives all resets, clock-gate forces and port gating of the
domain. The internal reset asserts at the 2nd rising edge after the reset
input falls, or the 3rd if the synchronizer resolves late, and releases at
the 4th (or 5th) rising edge after it rises. Any reset pulse therefore gives
at least two cycles of internal reset. The ports of a domain close on a
clock edge, in the cycle its internal reset asserts, because ``ld_ready``,
``res_valid`` and ``cfg_ack`` are each a flop output ANDed with the inverted
internal reset. A neighbour that is still running thus sees a clean,
synchronous handshake.

The two asynchronous flops in each synchronizer are the only registers with
an asynchronous reset and the only ones off the scan chains, because no
ASAP7 scan flop has one. All other registers reset synchronously. The
clocks must run during reset. The enable of each clock gate is forced on while
its domain is in reset, and valid bits, full flags, counters and the tile
reset pipeline stay off clock gates, so a gated unit cannot keep a
stale valid bit through a reset.

A core reset alone empties all banks and drops the passes in flight and any
record not yet taken, while the register port keeps its values. A
register-port reset alone returns the registers to their defaults and leaves
the passes in flight alone. The interface specification gives each port's
behaviour cycle by cycle.

Crossings
---------

Each exchange between the domains is a four-phase handshake on held data,
with two-flop synchronizers (``cms_sync``) on the request and the
acknowledge only.

==========  ==================  ==================================  =======================================
Exchange    Direction           Data                                Sent
==========  ==================  ==================================  =======================================
config      register to core    WEDGE_EN (16 bits)                  after each WEDGE_EN write, after the
                                                                    register side leaves reset, and while
                                                                    the core's ``need_cfg`` level is high
status      core to register    record count (16 bits), error       after each record, after either domain
                                bits (3 bits)                       leaves reset, and while errors are
                                                                    pending
==========  ==================  ==================================  =======================================

The rules below keep the exchanges sound when either side is reset in the
middle of one.

* The sender holds the data stable from the rise of its request until it
  sees the acknowledge. The held data registers have no reset, so a reset
  on the sending side cannot change data that the receiver is sampling.
* Request and acknowledge flops reset low. The synchronizer flops have no
  reset, and they flush within two edges because the clock runs during
  reset.
* After a reset of its side, an initiator that still sees the peer's old
  acknowledge high waits for it to fall before it raises a new request. A
  short core reset in the middle of a status exchange therefore cannot let
  the old acknowledge complete the new request.
* The core waits 24 core cycles after its reset before its first status
  request. The register side can still capture a request cut short by the
  reset up to three register-clock cycles later, and the held data must not
  change under that capture.
* The core leaves reset without a configuration. Its ``need_cfg`` level is
  high from the start of a core reset until it holds one, so the register
  side answers however short the reset was, and often has the value waiting
  when the reset ends. ``ld_ready`` stays low until then. While the register
  side is itself in reset, the core takes the default WEDGE_EN of 0xFFFF.
  The register side ORs the synchronized ``need_cfg`` into
  STATUS.CFG_PENDING, so CFG_PENDING reads 1 during and after a core reset
  until the core holds a configuration again.
* For status the latest value wins, and the core does not wait for the
  register side. No status exchange starts while the register side is in reset.
* The core collects error events (framing, size, inter-intra size) until a
  status exchange starts. The bits then travel in the held data until the
  exchange is acknowledged, and events that arrive meanwhile wait for the
  next exchange. Any pending error starts an exchange, so an error with no
  record behind it still reaches ERRORS. The register side ORs the received
  bits into ERRORS.
* Each side synchronizes the other's reset level. The register side takes
  the register port's internal reset as it is. A core reset can be as short
  as two core cycles, which a synchronizer on ``reg_clk`` often misses, so
  the core sends a level from a flop instead (``u_cfg_core.restarting``).
  It rises one cycle after the internal reset asserts and falls 18 cycles
  after the release, six cycles before the first status request can rise.
  The register side shows it as STATUS.CORE_RESET and holds RECORDS at 0
  while it is high.
* The counts rest on the clock ratio. The level lasts at least 19 core
  cycles, which must outlast three register-clock cycles so that the
  synchronizer samples it and STATUS shows it within three cycles. The six
  cycles between its fall and the first status request must outlast one
  register-clock cycle, so that the register side never takes that request
  while it still sees the core in reset and drops its count. Both hold while
  ``reg_clk`` runs faster than a fifth of ``clk`` (19 ns against 15 ns, and
  6 ns against 5 ns, at 1.0 GHz), and the wait of 24 cycles then outlasts
  three register-clock cycles too.
* The register port's internal reset lasts two register-clock cycles at the
  least, and the core samples it with a synchronizer on ``clk``
  (``u_reg_reset_sync``). The ``clk`` period must therefore stay below two
  ``reg_clk`` periods (8 ns at 250 MHz). With a slower ``clk`` the core can
  miss a register-port reset and score blocks with the written WEDGE_EN
  until the register side sends the defaults after the release.

Each path between the clocks is bounded in the constraints by a maximum
delay of one period of the receiving clock, and has no hold check. Each
reset input is bounded likewise by one period of its clock.


Test
====

The macro has full scan in both domains, and no chain mixes clocks. A tile
has two chains. The top brings all chains out on ``scan_in`` and
``scan_out``, 23 in all.

================  ===========================================
Chain index       Contents
================  ===========================================
2t + k (0 to 15)  chain k of tile t
16 to 21          six chains of the top's own core flops
22                the register-domain flops
================  ===========================================

In the RTL the top's own ``scan_out`` bits and the tile's ``scan_out`` are
tied low, and the chains are stitched by location in the layout. The tile
chains are wired straight through ``cms_top`` to the tile instances. No chain
ends on the first stage of a synchronizer, and ``scan_en`` is
distributed on a buffer tree. The reset inputs must be held constant during
shift.

Clock gates sit behind the wrapper ``cms_clock_gate`` (ICGx1_ASAP7_75t_R,
test enable on ``scan_en``) on the tile pipeline, the top slot, the select
unit and the load and residual stages. The SRAM clocks are gated by their
chip enables. SRAMs, clock gates and synchronizers are only ever
instantiated through their wrappers.


Floorplan
=========

The outlines were sized by the floorplan scripts from the synthesized cell
area and a growth for scan, the clock tree and repair that a routed layout
of the level measured: 13.6% for the tile and 25.8% for the top since
release 1.1, whose flow repairs only what sign-off checks
(``runs/recovery.rst``; release 1.0 had 12% and 52.5%). They are whole rows
(0.27 um) and whole sites (0.054 um), with a core margin of 0.54 um.
The first plan had used the estimates of 25,000 cells a tile and 19,000 of
the top's own, which gave a tile of 62.8 x 93.4 um and a top of about
365 x 281 um. The first synthesis (``runs/first_synthesis.rst``) found 8,564
cells a tile and 18,760 of the top's own, so the outlines were derived again
from the measured area, never padded. The macro held about 107,000
placed cells in release 1.0 (8 x 9,581 in the tile and 30,680 of the top's
own) and about 96,000 in release 1.1 (8 x 9,163 and 22,493), rather than
the 219,000 of the estimates. Release 1.4 sized the portrait derivative's top
the same way, in an outline 1.3 times as high as it is wide. Every top of
release 1.5 keeps the outline of the release that it replaces, so for the
tops the scripts take the row and site counts from the settings rather than
from the area (sections Top and Portrait derivative).

Tile
----

A tile synthesizes to 1,251.1 um² of cells (8,521 cells). With the growth
its core needs 1,251.1 · 1.136 / 0.58 = 2,450 um² at 58% utilization. A
portrait 1.5:1 core of that area is 225 rows high. Rows are added until the
outline height is a multiple of the 0.048 um M4 track pitch, so that the top
can stack tiles on its own rows and tracks, which gives 228 rows (61.56 um);
the height can only move in steps of 16 rows (4.32 um). The width then
follows the area, 737 sites, but no narrower than keeps the outline within
2% of 1.5:1, which sets 739 sites (39.906 um). With the margin release
1.1's outline was 40.986 x 62.640 um (1.528:1, a die of 2,567.4 um²), and
its placed tile filled 58.1% of its core. Release 1.2 added the tile's
spares (section Spare cells) and widened it to 747 sites, 41.418 x 62.640 um
(a die of 2,594.4 um²), which is the tile of the 1.0 GHz product and of the
portrait derivative. Release 1.0's tile, 41.742 x 62.640 um, took its
width from the ratio alone; with release 1.1's flow its placed cells filled
only 56.7% of it.

All pins sit on the west long edge in R0, on M4. The tile has 107 input
pins and 267 output pins, 374 in all, about 0.16 um apart along the edge,
or more than three M4 tracks a pin. Data enters and leaves on the same edge,
so the input and output registers line that edge and the mask, multiply and
accumulator logic lies behind them. Signals route on M2 to M5. The supply
pins are M5 straps, so M6 and above stay free for the top.

Top
---

The top outline counts the tiles and SRAMs at their full outline and the
top's own cells with their growth. In release 1.0 the own cells grew from
2,898 um² synthesized to 4,420 um² routed, mostly repair buffers, and the
growth was 52.5%. Release 1.1's flow repairs only what sign-off checks
(``runs/recovery.rst``): its run at release 1.0's outline grew the own cells
from 2,916.0 um² (18,574 cells) to 3,668.1 um², so the growth is 25.8%.

=====================================  =============
Item                                   Area (um²)
=====================================  =============
own cells, 2,916.0 · 1.258             3,668
eight tiles, 40.986 x 62.640 each      20,539
four SRAMs, 16.72 x 84 each            5,618
total                                  29,825
core at 54% utilization                55,232
=====================================  =============

A landscape 1.3:1 core of 55,232 um² is 763 rows high. Rows are added until
the north core edge lies on the M4 track pitch, so that the upper tiles sit
flush with it, which gave release 1.1 766 rows (206.82 um), 4,945 sites
(267.03 um) and an outline of 268.110 x 207.900 um (1.290:1), a die of
55,739.9 um², against release 1.0's 273.186 x 212.220 um (57,976 um²).
Release 1.2 added the spare cells (section Spare cells) and wider tiles, and
its outline came to 774 rows of 4,944 sites, 268.056 x 210.060 um (1.276:1),
a die of 56,307.8 um². The top of the 1.0 GHz product and that of the
1.1 GHz grade keep this outline, so that each drops into release 1.2's place.
The floorplan script takes the row and site counts from the settings
(``flow/cms_top/setup.tcl``), and the figures below are those of this
outline. The 1.1 GHz grade takes its wider tiles out of the channel and the
spines (section 1.1 GHz grade, Area).

From west to east the regions are:

=================  ================  =========================================
Region             x (um)            Contents
=================  ================  =========================================
west SRAM stack    0.54 to 17.26     ``u_sp_buf0`` and ``u_sp_buf1``, MY,
                                     pins east
SRAM channel       17.26 to 24.98    load and residual logic, 7.722 um
east SRAM stack    24.98 to 41.70    ``u_res_buf0`` and ``u_res_buf1``, R0,
                                     pins west
gap                41.70 to 42.78    1.08 um
column 1           42.78 to 84.20    tiles, MY, pins east
spine S1           84.20 to 111.69   facing pins of columns 1 and 2, 27.486 um
column 2           111.69 to 153.10  tiles, R0, pins west
plain channel      153.10 to 157.10  no logic, 4 um
column 3           157.10 to 198.52  tiles, MY, pins east
spine S2           198.52 to 226.01  facing pins of columns 3 and 4, 27.486 um
column 4           226.01 to 267.43  tiles, R0, pins west
=================  ================  =========================================

Both SRAM pin edges face the channel with the load and residual logic. The
SRAMs never abut. A gap separates the two SRAMs of each stack, and the
residual stack from column 1 (1.08 um), because the lowest pin of an upper
SRAM (``rd_out[0]``, 0.048 um from its edge) could not be routed clean on
the obstruction of the SRAM below. The stacks are centred in height on
whole rows, and the macro placer then puts each SRAM on the M4 track grid,
so they stand at y 20.544 to 104.544 and 105.600 to 189.600, 1.056 um
apart.

The channel between the stacks is what remains once column 1 ends a
corridor of at least 6 um west of the keep-out halo. With the halo's west
edge at 0.4·W - 17 = 90.222 um, the channel is
90.222 - 6 - 41.418 - 0.54 - 2 · 16.72 - 1.08 = 7.744 um, cut to whole
sites as 7.722 um, and the corridor becomes 6.022 um. The flow stops if the
channel would be narrower than 6 um. The two spines share what remains east
of column 1 after three more tiles and the plain channel,
(267.516 - 84.200 - 3 · 41.418 - 4) / 2 = 27.531 um, cut to whole sites as
27.486 um. Column 4 therefore ends 0.090 um short of the east core edge. The
plain channel must stay at most 10 um.

The tiles form two rows of four, the lower row on the south core edge (y
0.576 to 63.216) and the upper row flush with the north core edge (y 146.88
to 209.52). Between them a band of 83.664 um holds the replay root beside
the SRAMs, the top slot and the unmasked sums next to it, the trunk to S1
and S2, the register block and the select unit at the east end next to the
result pins. Each stub feeds the two tiles whose pins face each other across
a spine, so all tiles see the same tree depth. The placer is free to put a
stub's cells between its spine and its junction, and puts them inward of the
spine, nearer the junctions: a stub has about 100 bits of replay bus and 132
bits of sums toward its junction against two tiles' pins on the other side.
Bound to their spines with the logic that feeds only them, the stubs cost
about 4,000 more repair cells (``runs/recovery.rst``, Where the cells sit).

Keep-out
--------

The chip's process and thermal monitor needs a keep-out of 30 x 30 um,
centred 40% across and 60% up from the lower-left corner of the outline,
with a 2 um halo. No cells and no routing on M1 to M5 may lie inside it, and
M6 and M7 may cross it. Placement is blocked on the halo outline, and the
rows are cut around it so that no rail crosses it.

===================================  ==========================
Edge                                 Position (um)
===================================  ==========================
keep-out centre                      (107.222, 126.036)
keep-out                             x 92.222 to 122.222,
                                     y 111.036 to 141.036
halo                                 x 90.222 to 124.222,
                                     y 109.036 to 143.036
bottom of the upper tile row         y 146.880
===================================  ==========================

The keep-out falls at the top of the band, over the east part of spine S1
and the west part of column 2's span. The halo's top edge lies
0.4·H - 17 um below the die top, so its clearance to the upper row is
0.4 · 210.06 - 17 - 0.54 - 62.64 = 3.844 um. This is why the upper row sits
flush with the north edge and tile heights are whole rows. The upper row's
S1 tiles are reached through the corridor west of the halo and over the
keep-out on M6 and M7, and the trunk passes under it. The floorplan check
reports both margins on every layout, and fails if the clearance is negative
or the corridor is narrower than the least corridor of 6 um.
On this outline it reports a halo clearance of 3.844 um and an S1 corridor
of 6.022 um. The portrait derivative's keep-out falls inside its one spine,
beside tiles 4 and 5 (section Portrait derivative).

Pins
----

The load pins (140) sit on the west edge and the result pins (261) on the
east edge, both on M6 and within the band's height less 2 um at each end
(y 65.216 to 144.880), because the tile columns cover the rest of those
edges. The register pins sit on the north edge and the clock, reset and test
pins on the south edge, both on M7. The integration notes give the span of
each interface. The portrait derivative puts the load pins on the south
edge, the result pins on the north edge and the register pins on the west
edge (section Portrait derivative).

The product's top keeps every signal pin of release 1.2, on the same layer,
with the same shape and in the same place, so that its LEF matches release
1.2's. ``scripts/pin_table.py`` wrote the pins of release 1.2's final DEF to
``flow/cms_top/pins_release_1_2.txt``, and the floorplan script places the
pins from that table. ``make pin-check`` holds the final DEF to the table,
and it fails on a copy with one pin moved. The 1.1 GHz grade copies its pins
from the product's top (section 1.1 GHz grade).

Routing and power
-----------------

The top routes signals on M2 to M7, and M8 and M9 carry power. The top grid
is a mesh on M8 and M9 (1.6 um straps at 21.6 um) over the whole die, and its
straps are the macro's supply pins. Below it, M7 (0.544 um) and M6 (0.576 um)
straps at 10.8 um cross the whole die, tiles and SRAMs included, so that every
via joins two straps of full width. The M6 straps meet the tiles' M5 straps
where they cross, M5 straps over the SRAMs reach their M4 pins, and the
standard-cell areas have M5 straps and rails on M1 and M2. A first grid that
dropped from M8 straight to M5 landed its stacks on M6 and M7 at minimum width
and dropped 2.18% (``runs/top_signoff_2.rst``).

The requirement allows a static IR drop of 3% per rail, measured from the
macro's supply pins. The drops of the two levels add, so the budget is
shared as 2% for the top and 1% for the tile. Each SRAM counts 5 mW, an
estimate, because only a typical view exists. The tile's drop is 0.24%
(1.67 mV) in ``runs/tile_signoff_1.rst``. The top's drop is 1.60%
(11.2 mV) in ``runs/closure_signoff.rst``, with the tiles at their own measured
power, so the two levels together stay under 1.9%.


Timing
======

Constraints
-----------

The core clock is 1.0 ns at the SS corner (0.63 V, 100 C), and hold is also
checked at FF. The 1.1 GHz grade times it at 0.908 ns and the register
clock at four core periods (section 1.1 GHz grade). Uncertainty is 30 ps for setup and 8 ps for hold. Cells and
nets get 5% derates early and late, and the SRAMs get 10% because they have
only a typical view.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers, so the
clock latency of the top does not eat them. The registers of each interface
must lie within 30 ps of each other at each corner, so each interface's
registers sit near its edge on one clock branch.

===========  ===========  ================  ==================================
Interface    Clock        Outside budget    Left inside, before derates
===========  ===========  ================  ==================================
``ld_``      ``clk``      0.40 ns           1.0 - 0.40 - 0.03 = 0.57 ns
``res_``     ``clk``      0.55 ns           1.0 - 0.55 - 0.03 = 0.42 ns
``cfg_``     ``reg_clk``  2.0 ns            4.0 - 2.0 - 0.03 = 1.97 ns
===========  ===========  ================  ==================================

Each budget applies both ways, to inputs as input delay and to outputs as
output delay, and the minimum delay outside is 0 for the hold checks. Each
output comes straight from a flop, gated only by the domain's reset, and
every input meets its first flop through little logic, so these paths are
short. The scan ports get 30% of their clock's period outside in each
direction (3 ns at the 10 ns shift clocks).

Tile boundary
-------------

Each tile input and output is registered, so a path between a stub and a
tile flop has a full period. The tile side needs little (a port buffer, the
wire to the edge row, and setup or clock-to-output), while the top side has
the stub register, the wires along the spine and their buffers. The budget
therefore gives the top 650 ps each way. The tile is constrained with 650 ps of input
and output delay, counted from the mean clock arrival at its port registers,
which leaves 1000 - 30 - 650 = 320 ps inside the tile. The minimum input
delay is 30 ps.

The top's clock tree must reach the tile clock pins early by the tile's
insertion delay, so that tile flops and stub flops are clocked together.
The routed tile's insertion delay is 182 ps at SS and 103 ps at FF in
release 1.2's tile (166 and 94 ps in release 1.1, ``runs/recovery.rst``, and
152 and 85 ps in release 1.0). The top's tree takes it from the tile's
Liberty model, and reaches the tile clock pins 161 ps before the mean of its
own registers at SS.

The SRAMs ask for 50 ps of hold at every corner. The tree clocks them with
the registers. Building their clock pins ahead of the registers, so that the
clock meets part of that hold, was tried in release 1.1's flow and cost more
clock buffers and area than the hold cells it saved (``runs/recovery.rst``,
The SRAM clock); the write paths keep at least 139 ps of setup at SS and the read
paths 604 ps.

Critical paths
--------------

The 54 accumulator loops were expected to set the clock. The layouts show
that they do not. Flat timing of the routed macro, with the routed netlists
and the hand-off parasitics of both levels, gives these figures on the
layouts of commit ``8b26958`` (the run that writes
``runs/flat_accumulators.csv``).

=====================================  ===========  ===========
Paths                                  Setup, SS    Hold, FF
=====================================  ===========  ===========
whole macro, ``func``                  +27.5 ps     +6.0 ps
inside each tile instance              +30.2 ps     +6.3 ps
54 accumulator loops, least            +48.3 ps     +29.4 ps
=====================================  ===========  ===========

The worst setup path of the macro lies in the top slot, from the squared
mask register to the m²·d² product register. Inside the tiles the worst
path runs from the load control ``lane_sum_first`` to a sum register, which
is clocked through the accumulate clock gate, and every tile instance has
the slack of the tile alone (``runs/flat_comparison.txt``). The least loop
slack is that of the top's unmasked Σ(r1·d), and every loop is positive.
The full table of loops, per tile instance, is the deliverable report
described in the integration notes. The SRAM read paths close with the 10%
derate on the typical view, so their figures are estimates.

Threshold voltages
------------------

Synthesis maps to LVT, RVT and SLVT cells, with LVT first, so flops, clock
buffers and ties are LVT. LVT and RVT are unrestricted. SLVT may be used only
where timing needs it, and at most 25% of the cells at each level. The
wrapper cells of the reset synchronizer and the clock gate are RVT. The SLVT
share is measured by the project's own script on the final layout of each
level. It is 13.7% in the routed tile and 2.75% in the routed top
(``runs/closure_signoff.rst``), 12.52% and 7.18% in release 1.2, and in
release 1.5 12.52% and 11.73% in the 1.0 GHz product, 18.27% and 10.74% in
the 1.1 GHz grade (whose plan by path class is given in section 1.1 GHz
grade) and 7.75% in the portrait derivative's top (``runs/release_1_5.rst``).


Spare cells
===========

Both levels carry spare cells in their base layers, so that a late functional
fix can be made in the metal layers alone: an ECO connects spares to the
logic that it changes and routes the touched nets again, and no cell moves.
The plan is drawn from the placed layout by ``scripts/spare_plan.py``. The
flow places the spares right after global placement, lets an incremental
placement spread the cells that they overlap, and the spare check
(``make spare-check``) holds each final layout to the plan drawn again from
it. Every layout carries its spares for a later ECO, release 1.2's plan in
the tops of the product and the grade. The portrait derivative places its
groups by stage regions and holds its final layout to the plan stored at the
spare stage (section Portrait derivative).

Mix
---

A group holds the cells below, all LVT, side by side in three rows at the top
and two in the tile.

===========  ==============  =====  =====  ==============================================
Kind         Cell            Top    Tile   Why
===========  ==============  =====  =====  ==============================================
nand2        ``NAND2x1``     3      4      any function of two inputs, with inverters
nor2         ``NOR2x1``      3      4      the same in the other polarity
inv          ``INVx1``       4      4      polarity, since every flop gives only ``QN``
aoi22        ``AOI22xp5``    2      2      a 2:1 multiplexer or an and-or in one cell
oai22        ``OAI22xp5``    3      2      the same in the other polarity, the cell that
                                           a changed enable maps to most
xor2         ``XOR2xp5``     1      2      a compare, a parity or a counter bit
buf          ``BUFx2``       1      1      a long wire
bufstrong    ``BUFx4f``      1      1      more than four rewired loads
flop         ``SDFHx1``      1      0      a register, the scan flop of every flop
tielo        ``TIELOx1``     1      1      drives the inputs of the group's spares
tiehi        ``TIEHIx1``     1      1      a constant 1 for an ECO
clockgate    ``ICGx1``       1/4    2/10   a gated register bank, in a placement ECO
===========  ==============  =====  =====  ==============================================

The two-input gates and the inverter are x1, because an ECO gate drives up to
a group pitch of wire (below). The AOI22, OAI22 and XOR2 are the smaller xp5,
because they mostly drive a neighbour in their own group. Every fourth group
at the top and two groups of the tile add a clock gate. Taking one adds sinks
to the clock tree, which a metal-only ECO must keep, so it serves a placement
ECO only.

Count and area
--------------

The plan was sized with a real fix in hand. The fix of review item B3 (section
Sharing a bank), the ECO of release 1.2.1, was synthesized and compared with
the routed top before the count was fixed. It changes the next state of 111 of
the top's 5,047 registers, the enables of the load stage's two queue clock
gates and 20 inputs of the residual SRAMs, and adds no register. Written by
hand over nets that the base already has, the change is about 50 to 60 gates;
the derivation of the ECO flow, which copies the patched synthesis's logic
above such nets, takes 215 gates, which map onto about 350 cells of the
spares' kinds, a third of them OAI22. The first plan had
two NAND2, two NOR2, two inverters and one each of AOI22 and OAI22 in a group,
43 OAI22 at the top in all, so the top groups now hold three OAI22 and more of
the other kinds. The plan still serves a general fix, not this one alone.

The top has 43 groups (913 cells, 84.75 um²), 2.3% of release 1.1's
3,629.4 um² of own cells, and the tile 10 groups (222 cells, 18.17 um²), 1.3%
of its 1,426.7 um². One top group of the grid falls inside the keep-out halo
and is left out. Both outlines count the spare area (section Floorplan).

Places
------

A group pitch of 25 um follows from the wire that a 1 GHz control path can
take. A ``NAND2x1`` at the slow corner adds 5.1 ps for each fF of load, and the
platform's wire estimate is 0.173 fF and 32 ohm per um, so a wire of L um
adds 0.88·L + 0.0028·L² ps. On a grid of pitch P every cell lies within P
(x and y together) of a group, so an ECO gate has at most about P of wire on
each side: 2 · 24 = 48 ps at P = 25 um, and with the gate itself about 75 ps,
which a control path with 100 ps of slack can afford.

At the top a grid at the pitch covers the band between the tile rows. Groups
between the grid's, at half the pitch, sit where the control logic is: the
replay west of the keep-out and the select unit at the result pins. A column
at the pitch runs along the SRAM channel, with more groups between them
beside the load and residual stages, and two groups sit at the register port
on the west side of the upper S1 spine. Spares keep 3 um from the keep-out
halo and 1.5 um from macros, and none lies in a spine outside the band,
where the stubs' logic sits. The tile has a 2 x 4 grid at least 7 um from the
pin edge, and two more groups just south and north of its south-west group,
next to the replay decode and the output stage's control.

Holding them
------------

Spares are named ``spare_GROUP_KINDn`` (``spare_band12_nand21``). They are
locked at their planned sites. Gates, clock gates and tie cells are
``dont_touch``, with every input on the group's low tie net (also
``dont_touch``) and the output open, so repair never sizes, buffers, moves or
removes them. A spare flop has only D on the tie net. Its clock pin is on
``clk`` (``reg_clk`` at the register port), so the tree builder takes it as a
sink, its scan enable is on the scan enable's net, and the stitch puts it in
a chain like any other flop. Flops are locked but not ``dont_touch``, which
the tree builder refuses, and an ECO that takes one changes neither the
tree's sinks nor the chains.

Clock power
-----------

A spare flop costs clock power at every edge. From the platform's ``SDFHx1``
(about 0.75 fJ a cycle at its clock pin, 0.49 fF on it) and release 1.1's tile
tree (about 0.5 uW a sink), a spare flop was estimated at 1.5 uW at TT, or
15 uW for ten in the tile against the 45 uW that its power goal leaves. The
layouts showed more. Two spare flops in the tile's control groups raised its
power from 4.613 to 4.683 mW, because the tree balanced them, on the
free-running clock, against sinks that sit behind the stage clock gates. So
the tile has no spare flop, and a register in a tile ECO takes a placement
ECO. At the top the 43 spare flops and the tree that reaches them raised the
clock power from 2.18 mW in release 1.1 to 2.46 mW, within the top's power
goals (``runs/eco.rst``).

1.1 GHz grade
=============

The 1.1 GHz grade is a second speed grade of the macro for encoder cores
on a faster clock, first released as release 1.3. It has the product's
function, and its top is synthesized from the patched copy of the RTL like
the product's. It copies the outline and every signal pin (names, layers,
shapes and places) from the product's top, which keeps release 1.2's, so
that chip integration can take either grade. Its ``[frozen]`` sign-off
check holds the outline and pins equal to the product's top. Its tile is
release 1.3's, and in release 1.5 only the top is laid out again. Everything
else stands as for the 1.0 GHz product: the corners, derates and
uncertainty, scan shift at 100 MHz, the port budgets in nanoseconds, the
SLVT cap, the shares of the static drop, the routing layers, the keep-out,
the tile latency and the throughput in cycles. ``make GRADE=1g1`` builds it
in ``build/flow_1g1``, with its settings in ``flow/grade_1g1.mk`` and
``flow/LEVEL/grade_1g1.tcl``.

Period and clocks
-----------------

The grade is meant for a core period of 0.909 ns. It is built and signed
off at 0.908 ns, 1 ps faster. The locked top testbench steps each half
period in whole picoseconds and checks that the outputs change only right
after a rising edge, against the exact period. At 0.909 ns its clock runs
at 0.910 ns, and within about 100 cycles its edges drift 0.1 ns away from
the ones it checks against, so every run failed its own edge check (see the
run record). At 0.908 ns the half period is a whole number of picoseconds,
the bench passes, and every timing figure of the grade holds at 0.909 ns
with 1 ps to spare.

The constraints take the core period from ``CORE_PERIOD`` (in ps, 1000
unless set). The register clock is timed at four core periods, 3.632 ns,
because the testbench runs it at that rate and no workload may run a clock
faster than the constraints time it. That is stricter than the product's
4.0 ns and covers the 250 MHz of the specification. The grade's design
descriptions, written by ``make grade-designs``, give the same periods.

The tile keeps 65% of the period outside each way, 590.2 ps, which leaves
908 - 30 - 590.2 = 287.8 ps inside for a port path, against 320 ps at
1.0 GHz.

Area
----

The top's outline is fixed, so the grade's growth has to fit the room that
release 1.2 left in it. The core is 266.976 x 208.980 = 55,792.6 um², and at
54% within one point the placed cells may fill 55% of it, 30,686 um². Release
1.2's placed cells, tiles and SRAMs at their full outline, fill 54.1%, so
about 500 um² is left for all growth.

The tile keeps its 228 rows (62.640 um), since one more step of 16 rows
would put the upper tile row into the keep-out's halo and the tile's die
over its ceiling, and grows in width alone. Its die may be at most
2,625 um², so at most (2,625 / 62.640 - 1.08) / 0.054 = 756 sites wide:
41.904 um, a die of 2,624.9 um² and a core of 40.824 x 61.56 = 2,513.1 um².
At 58% within one point its placed cells may fill 1,432.6 to 1,482.8 um².
Nine more sites than release 1.2's 747 take 8 x 0.486 x 62.640 = 243.5 um²
of the top's room, which leaves about 250 um² for the top's own cells. The
goal on the top's own routed cell area is 3,950 um², against release
1.2.1's 3,762.2 um².

In the grade's layouts the placed tile fills 59.0% of its core and the top's
placed cells 54.5% of its own. The wider tiles narrow the SRAM channel from 7.722 to 7.236 um and each
spine from 27.486 to 26.784 um. The corridor west of the halo stays at
6.022 um and the halo's clearance to the upper row at 3.844 um. The spare
groups that no longer fit the channel in three rows take a fourth row
(``scripts/spare_plan.py --narrow``), so the grade holds release 1.2's 43
groups and 913 spare cells at the top and 10 groups in the tile.

Timing by path class
--------------------

Release 1.2's routed layouts, timed at 0.908 ns with the flow's own
extraction (which reads 4 to 6 ps worse than sign-off's, see below), show
where the grade has to gain. The worst setup slack at SS of each class, and
the number of endpoints below zero, against the grade's layouts
(``make path-classes``, ``runs/grade_1_3.rst``):

================================  ==================  =====================
Class                             release 1.2, 908    grade, 908
================================  ==================  =====================
tile: products (mask x terms)     -59.1 ps, 81 ends   +37.4 ps
tile: lane sums                   -33.9 ps, 5 ends    +37.5 ps
tile: adds into the accumulators  -31.3 ps, 9 ends    +47.9 ps
tile: mask generator              +12.7 ps            +82.9 ps
top: slot                         -55.1 ps, 69 ends   +52.7 ps
top: unmasked sums                -46.6 ps, 9 ends    +61.8 ps
top: select                       -36.2 ps, 38 ends   +61.3 ps
top: replay spine and stubs       -35.6 ps, 12 ends   +61.3 ps
top: accumulator loops            -33.2 ps, 11 ends   +60.9 ps
top: SRAM writes                  +35.7 ps            over +100 ps
top: result port                  +48.7 ps            +110.5 ps
top: load port                    +76.7 ps            +101.6 ps
top: SRAM reads, crossings        over +100 ps        over +100 ps
================================  ==================  =====================

Flat timing of release 1.2.1's hand-off views at 0.908 ns misses setup by
59.1 ps at 918 endpoints, and three of the 54 accumulator loops miss: the
top slot's m·d² sum by 47.9 ps, the unmasked r1·d and r1² sums by 36.8 and
33.2 ps. The tiles' loops keep at least +13.6 ps. Hold and scan shift do
not move with the period.

No class needed a change to the RTL. Each is closed at its cause by the
grade's synthesis and layout at the grade's period: synthesis maps the
multipliers and adders for 0.908 ns (3.0% more tile area, 1.0% more of the
top's own), and the layout's repair sizes the cells and takes SLVT cells
on the paths that need them. The accumulator loops are self-loops, which
no clock skew can help, and they close by the faster adders and SLVT alone.
No path borrows skew. The flops stay LVT.

Threshold voltages
------------------

LVT and RVT are unrestricted, and SLVT may be used where timing needs it,
at most 25% of the cells at each level. Flops, clock buffers and ties stay
LVT in the grade as in the product, because no class needed faster flops.
The repair takes SLVT by path class as the table shows, counted on the
cells of the setup paths within 100 ps of missing in the grade's layouts:

================================  ===========  ========  ========  ========
Class                             cells        SLVT      LVT       RVT
================================  ===========  ========  ========  ========
tile: products                    736          42.8%     46.2%     11.0%
tile: adds into the accumulators  241          51.0%     48.5%     0.4%
tile: lane sums                   181          39.2%     56.9%     3.9%
tile: mask generator              56           30.4%     69.6%     0%
top: slot                         673          60.0%     33.0%     7.0%
top: select                       446          50.2%     43.0%     6.7%
top: accumulator loops            220          55.9%     40.5%     3.6%
top: unmasked sums                213          73.2%     23.0%     3.8%
top: replay spine                 184          41.8%     48.4%     9.8%
================================  ===========  ========  ========  ========

Over each level the SLVT share stays well inside the cap: 18.27% of the
tile's 9,801 cells and 11.02% of the top's own 23,837 in release 1.3 (own
count on the final layouts, against 12.52% and 7.18% in release 1.2), and
10.74% of the top's own 23,977 in release 1.5.

Agreement with sign-off
-----------------------

Release 1.2's flow read the tile 6 ps and the top 4 ps worse at SS than
sign-off (review item H3). The whole gap is extraction: the router's own
extraction, with the platform's rules, gives about 8% more capacitance a
net than sign-off's OpenRCX on the same DEF, so every gate drives more wire
in the flow's view. The timers agree to 0.1 ps once they read the same
parasitics. The grade's ECO round and final stage therefore extract as
sign-off does (``flow/common/extract.tcl``), and the grade's flow and
sign-off then give the same figures at both levels (run record). The
1.0 GHz product, at both levels, and the portrait derivative keep the
router's own extraction.

Scan
----

The grade's tile chains are stitched by location as in the product, but no
accumulator register may end a chain: the accumulators load on a block's
first beat, so after reset their value stays unknown until traffic comes,
and a chain ending on one left its ``scan_out`` unknown in the four-state
reset check.


Portrait derivative
===================

The portrait derivative, first released as release 1.4, is a second base
of ``cms_top`` at 1.0 GHz for a chip whose encoder cores run from south to
north. It is the same design as the product, with the same RTL, tile and
function, in a second outline, so the repository holds one design in two
outlines as it holds it at two speed grades. Its top is synthesized from the
patched copy of the RTL like the product's, and it holds eight copies of
release 1.2's tile
(41.418 x 62.640 um, pins on M4 along the west long edge in R0). The tile is
not laid out again. The flow reads its layout and views from the product's
build once the tile's final DEF has matched release 1.2's checksum. The
clocks, corners, derates, port budgets, the tile boundary, the keep-out, the
shares of the static drop and the routing layers stand as for the 1.0 GHz
product.

The outline, the places of the macros and the pin edges change. The target
for the top in the requirements (Targets), a 1.3:1 outline with the load
port on the west edge, the results on the east and the register port on the
north, describes the product. The 1.0 GHz product and the 1.1 GHz grade keep
it, and their floorplan checks hold it. The derivative's outline is 1.3 times
as high as it is wide, with the load pins and the clock, reset and test pins
on the south edge, the result pins on the north edge and the register pins
on the west edge. These are its definition, and its floorplan check holds
them in place of the product's. The check fails on a load pin moved to the
west edge (``tests/cases/floorplan_load_west.tcl``). The locked limits name
no ratio and no edge, and their die ceiling of 58,200 um² holds for both
outlines.

``make DERIVATIVE=portrait`` builds the top in ``build/flow_portrait``, with
its settings in ``flow/portrait.mk`` and ``flow/cms_top/portrait.tcl`` and
its own floorplan, pin and placement scripts
(``flow/cms_top/portrait_floorplan.tcl``, ``flow/cms_top/portrait_pins.tcl``
and ``flow/cms_top/portrait_place.tcl``). The derivative's runs are recorded
in ``runs/portrait_1_4.rst``, where attempt A is the first routed layout and
attempt B the second.

Outline
-------

The outline is sized as the product's is (section Floorplan, Top), from the
tiles and SRAMs at their full outline and the top's own cells with the
product's growth of 25.8%. The own cells are those of the patched RTL
synthesized at 1.0 GHz, 2,941.3 um². The spares of the derivative's plan
(below) are added at the area that the outline reserves for them.

=====================================  =============
Item                                   Area (um²)
=====================================  =============
own cells, 2,941.3 · 1.258             3,700.2
eight tiles, 41.418 x 62.640 each      20,755.4
four SRAMs, 16.72 x 84 each            5,617.9
counted by the floorplan               30,073.4
spares of the plan                     170.0
total                                  30,243.4
core at 54% utilization                56,006
=====================================  =============

The floorplan script counts the unrounded areas and prints the count before
the spares ("area counted 30073.4"), 0.1 um² under the sum of the rounded
rows. A core of 56,006 um² that is 1.3 times as high as it is wide
would be sqrt(56,006 · 1.3) = 269.8 um high, about 999 rows of 0.27 um. As in
the product, the north core edge must lie on the 0.048 um M4 track pitch so
that the north tiles sit flush with it. With the 0.54 um margin that holds at
every eighth row count, here at 998 and 1,006 rows. Of the two, the one whose
outline comes nearer the ratio stands, 998 rows (269.46 um), which gives
1.2949 against 1.3154 for 1,006. The width then follows the area, 3,849 sites
(207.846 um).

=================  ==========================  ==========================
Outline            portrait, release 1.4       product, release 1.2
=================  ==========================  ==========================
core               207.846 x 269.460 um        266.976 x 208.980 um
die                208.926 x 270.540 um        268.056 x 210.060 um
die area           56,522 um²                  56,308 um²
die ratio          1.2949, high to wide        1.2761, wide to high
core ratio         1.2964, high to wide        1.2775, wide to high
=================  ==========================  ==========================

Both dies stay under the ceiling of 58,200 um², and the derivative's die
ratio lies 0.4% under 1.3, inside the 2% that the floorplan check allows.
Release 1.5 keeps this outline, so that its derivative drops into release
1.4's place. The settings (``flow/cms_top/portrait.tcl``) give the 998 rows
and 3,849 sites, which the floorplan script takes in place of the
derivation above.

Arrangement
-----------

The data still flows from the load pins through the SRAMs and the replay to
the tiles, and back through the gather to the select, but in the derivative
it runs from south to north like the pins. One vertical replay spine runs
the height of the core between two columns of four tiles. The west column
stands on the west core edge mirrored (MY), with its pins facing east into
the spine, and the east column stands as built (R0), pins west. East of the
tiles a band holds the two SRAM stacks and the load and residual stages,
above the load pins. From west to east:

=================  =====================  ==================================
Region             x (um)                 Contents
=================  =====================  ==================================
west column        0.540 to 41.958        tiles 0, 2, 4 and 6, MY, pins east
spine              41.958 to 106.596      replay tree, gather, top slot,
                                          unmasked sums, select, register
                                          block, keep-out, 64.638 um
east column        106.596 to 148.014     tiles 1, 3, 5 and 7, R0, pins west
band               148.014 to 208.386     SRAM stacks, load and residual
                                          stages, 60.372 um
=================  =====================  ==================================

The halo sets the spine. The east column stands the least corridor of 6 um
east of the halo, cut to whole sites, and the west column on the west core
edge leaves the rest of the spine west of the halo. The spine is therefore
made of the west corridor (24.612 um), the halo (34.000 um) and the east
corridor (6.026 um). The band takes what the core width leaves east of the
tiles.

Two other arrangements were considered and set aside.

* The product's two rows of four tiles in the portrait outline. The band
  between the rows would be 144 um high, and with the product's plain
  channel of 4 um between tile columns 2 and 3 each spine would be only
  (207.846 - 4 · 41.418 - 4) / 2 = 19.1 um wide. The load and result pins
  would sit behind the south and north tile rows, so every load and result
  wire would cross 62.6 um of tile, and the data would run west to east in
  the band, across the chip's flow from south to north.
* Tiles on the west and east core edges, with all the logic and the SRAMs
  in a middle band 207.846 - 2 · 41.418 = 125.0 um wide. A stack of two
  SRAMs is 169 um high, more than the room above or below the halo, and
  both stacks must therefore stay clear of the halo's x 66.6 to 100.6. They
  then stand east of it facing one tile column, and the stubs of that column
  must cross them.

The chosen arrangement needs one spine for all eight tiles, keeps the SRAMs
out of the tiles' way, and puts the keep-out inside the spine, where M6 and
M7 may cross it.

Keep-out and tile places
------------------------

The keep-out follows the rule of section Keep-out, 40% across and 60% up the
derivative's own outline.

===================================  ==========================
Edge                                 Position (um)
===================================  ==========================
keep-out centre                      (83.570, 162.324)
keep-out                             x 68.570 to 98.570,
                                     y 147.324 to 177.324
halo                                 x 66.570 to 100.570,
                                     y 145.324 to 179.324
west corridor                        x 41.958 to 66.570, 24.612
east corridor                        x 100.570 to 106.596, 6.026
===================================  ==========================

Placement is blocked on the halo outline, and M1 to M5 obstructions over it
keep signal and clock wires below M6 out. The rows are cut beside the halo,
so no rail reaches it, and the grid's M5 straps stop outside it with a strap
pair along each side.

Tile 2k stands in row k of the west column and tile 2k + 1 in row k of the
east column. The two tiles of a row face each other across the spine and
share one stub. The south row stands on the first M4 track above the south
core edge (y 0.576), so that the tiles' pins land on tracks, and the
0.036 um below it holds no row. The north row is flush with the north core
edge at y 270.000.

=====  ===================  ================  ================  ===========
Row    y (um)               West column, MY   East column, R0   Stub
=====  ===================  ================  ================  ===========
3      207.360 to 270.000   ``u_tile6``       ``u_tile7``       ``u_stub3``
2      138.240 to 200.880   ``u_tile4``       ``u_tile5``       ``u_stub2``
1      69.408 to 132.048    ``u_tile2``       ``u_tile3``       ``u_stub1``
0      0.576 to 63.216      ``u_tile0``       ``u_tile1``       ``u_stub0``
=====  ===================  ================  ================  ===========

The plain channels between the tiles of a column are under the 10 um that
the requirement allows. They carry wires only. Their cell rows are cut, and
no cell stands there.

==============  =====================  ============
Between rows    y (um)                 Height (um)
==============  =====================  ============
2 and 3         200.880 to 207.360     6.480
1 and 2         132.048 to 138.240     6.192
0 and 1         63.216 to 69.408       6.192
==============  =====================  ============

The keep-out falls in the spine beside row 2, whose tiles span the halo's
whole height. The halo faces tile 4's pin edge across the west corridor and
tile 5's across the east corridor. No tile row lies above or below it.
Unlike the product, there is then no clearance to a tile row to hold, and
neither the tile heights nor the row places depend on the keep-out. Tile 5's
pins beside the halo are reached through the east corridor and over the
keep-out on M6 and M7.

The floorplan check reports both corridors and the halo's clearance to the
nearest tile on every layout. It fails if the clearance is negative or if
either corridor is narrower than the floorplan's least corridor of 6 um,
and it fails on any cell or any supply shape below M6 inside the halo and on
a missing placement blockage or M1 to M5 obstruction over it. On the final
DEF the keep-out wire check (``scripts/check_keepout_wires.py``) fails on
any signal wire or via below M6 inside the halo.

SRAMs
-----

==============  =====================  =====================  ===========  ====
Instance        x (um)                 y (um)                 Orientation  Pins
==============  =====================  =====================  ===========  ====
``u_sp_buf1``   149.094 to 165.814     135.840 to 219.840     MY           east
``u_sp_buf0``   149.094 to 165.814     50.784 to 134.784      MY           east
``u_res_buf1``  191.666 to 208.386     135.840 to 219.840     R0           west
``u_res_buf0``  191.666 to 208.386     50.784 to 134.784      R0           west
==============  =====================  =====================  ===========  ====

The source stack stands 1.08 um east of the east column and the residual
stack on the east core edge. Both pin edges face the SRAM channel between
them, as in the product. The channel takes what the band leaves, 25.852 um,
against release 1.2's 7.722 um. It holds the residual stage and the part of
the load stage and the replay that reads and writes the SRAMs.

The stacks are centred in height on whole rows, and the macro placer then
puts every macro on the M4 track grid. The lower SRAMs therefore stand at
y 50.784, so that the two SRAMs of a stack are 1.056 um apart and the M4
pins of both are on track (release 1.2's stacks stand at y 20.544 and
105.600 for the same reason). The gap parts them for the reason given in
section Floorplan, Top. The tap step cuts the rows within 2 um of every
macro, so the 1.08 um between the east column and the source stack holds no
row and needs no blockage of its own.

Replay spine and stubs
----------------------

The replay tree is the product's (section Replay tree and gather), with
TREE_DEPTH = 2, so every tile sees the same depth and the gather schedule
is unchanged. Only its places differ. Stub s feeds tiles 2s and 2s + 1,
whose pin edges face each other 64.638 um apart, against 27.486 um across a
spine of release 1.2. ``u_junction0`` feeds the stubs of rows 0 and 1 and
``u_junction1`` those of rows 2 and 3.

The stubs are not bound to regions, because binding the product's stubs to
their spines cost about 4,000 repair cells (``runs/recovery.rst``). The
placer puts them on the spine's east side, near the east column. The
table gives the 10th to 90th percentile of each unit's register places in
x and in y, in the routed layout of attempt B (``runs/portrait_1_4.rst``).

==================  ===========  ===========  ================================
Unit                x (um)       y (um)       Note
==================  ===========  ===========  ================================
``u_stub0``         83 to 103    15 to 98
``u_stub1``         83 to 103    75 to 114
``u_stub2``         82 to 103    143 to 192   east corridor beside the halo,
                                              and just south and north of it
``u_stub3``         82 to 103    180 to 247
``u_junction0``     82 to 103    80 to 115
``u_junction1``     82 to 103    122 to 182
``u_gather_root``   64 to 101    115 to 162
``u_select``        57 to 90     120 to 266   west and north of the halo, up
                                              to the result pins
``u_slot``          55 to 87     90 to 125
``u_unmasked``      52 to 92     113 to 161
``u_regs``          44 to 48     127 to 142   register block
``u_cfg_core``      49 to 54     128 to 137
``u_replay``        86 to 187    67 to 138
``u_resid``         169 to 183   116 to 141
``u_load``          95 to 175    83 to 141
==================  ===========  ===========  ================================

Routing supply
--------------

The top routes signals on M2 to M7. Vertical tracks are on M3 (0.036 um
pitch), M5 (0.048 um) and M7 (0.064 um), horizontal ones on M4 (0.048 um)
and M6 (0.064 um). The grid's straps take about 4% of the M5 tracks, and a
strap pair at 10.8 um takes about 11% of M6 and 10% of M7, counted here as
11% for both. The spine's traffic runs north and south, and what matters is
the supply of vertical tracks across a horizontal cut. Beside the halo only
the corridors keep M3 and M5, while M7 may cross the keep-out.

=============================  =====  =====  =====  ==========================
Cut across the spine           M3     M5     M7     After the straps
=============================  =====  =====  =====  ==========================
full width, 64.638 um          1,795  1,346  1,009  1,795 + 1,292 + 898,
                                                    about 4,000
beside the halo, 30.638 um     851    638    1,009  851 + 612 + 898, less the
                                                    strap pairs beside the
                                                    halo, about 2,350
=============================  =====  =====  =====  ==========================

The cut beside the halo has the least supply, so we count there everything
that could cross it, as if the root, the gather root, the slot and the
unmasked sums lay wholly south of the halo and the select wholly north of
it. The widths come from the RTL. Row 2's tiles span the halo's height, so
their pins beside the halo reach stub 2 along the cut. Tile 5's pins run in
the east corridor and over the keep-out on M6, and tile 4's cross the west
corridor and the keep-out on M6.

==================================================  ==========
Signals across the cut beside the halo              Bits
==================================================  ==========
replay bus to the two north stubs, 2 x 100          200
sums gathered from the two north stubs, 2 x 132     264
slot and unmasked sums to the select, 2 x 133       266
gathered sums from the gather root to the select    132
pass context, gather index and release              about 50
row 2's tile pins beside the halo, 2 x 203          about 406
total                                               about 1,316
==================================================  ==========

That is about 56% of the 2,350 tracks beside the halo and a third of the
full spine's.

The tiles' pins enter the spine on M4, each row's two tiles beside their own
stub. A tile edge of 62.64 um has 1,305 M4 tracks for its 374 pins, 3.5 a
pin. Tile 5's edge beside the halo (34 of its 62.64 um) holds about 203
pins. The east corridor keeps about 280 vertical tracks on M3 and M5
(167 + 125, less a strap pair), and the M6 over the halo's 34 um about 470
tracks (531 less the straps).

The SRAM traffic stays in the band. Each source SRAM gives 120 read bits a
word from its east pin edge and takes about 131 write bits (120 data bits,
the address and the controls), and each residual SRAM gives 88 read bits
from its west pin edge (bits 127 to 88 are unused) and takes about 98 write
bits. All of them run in the channel between the stacks. The worst cut
across the channel carries about 440 bits against about 1,550 vertical
tracks on M3, M5 and M7 (28%). The write bus to the upper source SRAM is the
band's longest, about 170 um, and repair buffers it. Its slack is given in
the run record. An SRAM pin edge of 84 um has 1,750 M4 tracks.

What leaves the band for the spine is the replay's output to the root: the
tile bus (100 bits), the rest of the root feed (r1², \|d\|, the pass kind
and the inter-intra mode, 63 bits) and the pass context to the select
(44 bits), about 210 in all. It crosses the source stack on M6 above the
SRAM and the east column on M6 over the tiles or in the plain channels. One
tile row has 62.64 / 0.064 = 978 M6 tracks, about 870 after the straps, and
each plain channel about 96 more. The replay's output needs under a quarter
of one row's tracks. The west column is crossed only by the 71 register
wires, on M6. No result wire crosses a tile, because the result pins stay
over the spine.

The load loops are the add-and-load loops of the accumulators. The 48 in
the tiles route inside the tiles on M2 to M5 and take none of the top's
tracks. The top's six (three in ``cms_slot``, three in ``cms_unmasked``) are
self-loops of a 44-bit adder and its load multiplexer, placed with their
unit beside the gather root. Their wires stay inside the unit. What they
take from the spine is their input, the root feed from the root nearby, and
their sums to the select, which the cut above counts.

These are counts of tracks against signals, not a routed result. The routed
overflow and the worst paths of the spine are given in the run record.

Pins
----

=====================  =====  ====  =====  ================================
Interface              Edge   Pins  Layer  Span along the edge (um)
=====================  =====  ====  =====  ================================
load, ``ld_*``         south  140   M7     150.014 to 206.926, under the
                                           band
result, ``res_*``      north  261   M7     43.958 to 104.596, over the
                                           spine
register, ``cfg_*``    west   71    M6     the whole edge
clocks, resets, test   south  51    M7     43.958 to 104.596, under the
                                           spine
=====================  =====  ====  =====  ================================

The pin names are the product's, and the layer follows the edge as in the
product, M6 on the west and east edges and M7 on the north and south edges.
The load and result pins therefore move from M6 to M7 and the register pins
from M7 to M6. Each span is the edge over its region less 2 um at each end,
and ``flow/cms_top/portrait_pins.tcl`` finds the regions by query. The
result pins stay over the spine, next to the select, so that the result
paths cross no tile. In release 1.4 (attempt B) the pin placer put them at
x 56.6 to 99.9, the load pins at x 157.7 to 179.2, the clock, reset and test
pins at x 44.0 to 104.6 and the register pins at y 2.1 to 268.4, and these
places stand in release 1.5. The register pins lie along
the west column, and their wires cross it on M6 to the register block
(x 44 to 54, y 127 to 142), at most about 190 um, which the 2.0 ns budget
easily covers.

The budgets count from the mean clock arrival at each interface's registers
(section Port budgets). In attempt B the result port keeps +132.2 ps of
setup at SS and the load port +145.8 ps (``make DERIVATIVE=portrait
path-classes``), and sign-off finds the port registers of each interface
within 8 ps of each other.

The order along each edge follows the data flow. Release 1.4's placement
first placed the cells without the pins, then put each pin next to the
cells that it reaches, and then ran timing-driven placement with the pins
in place. Release 1.5 keeps every signal pin of release 1.4 (layer, shape
and place), so that its LEF matches release 1.4's. ``scripts/pin_table.py``
wrote the pins of release 1.4's final DEF to
``flow/cms_top/pins_release_1_4.txt``, the placement
(``flow/cms_top/portrait_place.tcl``) places the pins from that table before
it places the cells, and the pin check of the derivative's own checks holds
the final DEF to the table. Placing the pins by the cells that they reach
stays in ``flow/cms_top/portrait_pins.tcl`` for a derivative that has no
such table.

Power grid
----------

The product's grid script (``flow/cms_top/pdn.tcl``, section Floorplan,
Routing and power) serves unchanged. It finds every object by query and
counts its pitches from the core origin, so it takes the portrait outline as
it is. It lays rails on M1 and M2 along the rows, M5 strap pairs of 0.12 um
at 10.8 um in the standard-cell areas, M6 (0.576 um) and M7 (0.544 um)
straps at 10.8 um over the whole die, tiles and SRAMs included, and the M8
and M9 mesh of 1.6 um straps at 21.6 um that forms the supply pins. No row
reaches the halo, and the M5 straps stop outside it with a strap pair along
each side. M5 straps over the SRAMs reach their M4 pins, and the tiles' M5
straps meet the M6 straps that cross them. The top keeps 2% of the 3%
static drop per rail, with 5 mW for each SRAM as an estimate. The routed
drop is given in the run record.

Clock tree
----------

``clk`` enters on the south edge under the spine. The tree builder keeps the
product's settings: BUFx4, BUFx8 and BUFx12 clock buffers, a skew limit of
25 ps, and clock wires on M4 to M7 with the wire RC of M5. Its sinks are:

* the eight tile clock pins, reached early by the tile's SS insertion
  delay from its Liberty model (182 ps for release 1.2's tile, 103 ps at
  FF, integration notes, section Clocks),
* the four SRAM clock pins, clocked with the registers as in the product,
* about 5,000 of the top's own flops, in the spine and the SRAM band.

The registers of each interface must still lie within 30 ps of each other at
each corner (section Port budgets). The routed arrivals at the port
registers and the tile clock pins are given in the run record.

Tile boundary
-------------

The tile and its constraints are release 1.2's, and the split of the period
stands (section Tile boundary). The top keeps 650 ps each way between a stub
register and a tile pin, and the tile keeps 320 ps inside. What changes is
the wire. With the stubs on the spine's east side, a stub register has
about 29 um to the east tile's edge and up to the whole 64.6 um across the
spine to the west tile's, plus up to 62.6 um along the edge to the farthest
pin. Stubs 0 and 3 also reach outside their rows toward their junctions,
and the farthest corner of stub 0's range (x 103, y 93) lies 61.0 + 92.4 um
from tile 0's pin at y 0.6.
We estimate the wire as in section Spare cells, Places, with an x1 driver
(a ``NAND2x1`` adds 5.1 ps for each fF at the slow corner) and the
platform's 0.173 fF and 32 ohm per um, so a wire of L um adds
0.88·L + 0.0028·L² ps.

=================================================  ===========  ============
Stub to the farthest tile pin                      L (um)       Wire, SS
=================================================  ===========  ============
release 1.2, across a 27.486 um spine              27.5 + 62.6  102 ps
derivative, to the east tile of the row            28.6 + 62.6  104 ps
derivative, to the west tile across the spine      64.6 + 62.6  157 ps
derivative, corner of stub 0's range to tile 0     61.0 + 92.4  201 ps
=================================================  ===========  ============

The estimate is for an unbuffered wire. The flow's repair buffers long
wires for slew and capacitance, and sign-off's electrical check holds the
transition at every pin, tile inputs included (attempt B: PASS, 13 of 13).
The setup budget of the top's side at SS then reads:

======================================================  ==========  ==========
Top's side of the boundary at SS (ps)                   Across the  Stub 0's
                                                        spine       corner
======================================================  ==========  ==========
the top's share                                         650         650
wire                                                    157         201
OCV on the unshared clock path, 5% of 182 + 182         about 18    about 18
data derate, 5% of the wire                             about 8     about 10
skew limit                                              25          25
left for stub register, 4:1 multiplexer and setup       about 442   about 396
======================================================  ==========  ==========

This is an estimate, not a timed path.

Hold is checked at FF in both directions, stub to tile and tile to stub.
The tree is built against the tile's SS view, so that it reaches the tile
clock pins early by the SS insertion delay, and the flow repairs hold at FF
on that tree. Sign-off times hold at FF with the tile's FF view, and flat
timing of the hand-off views times the boundary with the tile's own
netlist. In attempt B every path across the tile pins keeps at least
+197 ps of setup at SS, and +6.4 ps of hold at FF at the top with the tile's
view (+9.8 ps flat). The whole derivative's flat timing is +29.1 ps setup
at SS and +4.6 ps hold at FF, in both modes (``runs/portrait_1_4.rst``).

Spare cells
-----------

The derivative's spares have the product's mix (section Spare cells, Mix)
and names, and are held the same way, but the plan places them by stage
(``scripts/spare_plan.py --plan portrait``). The product's plan follows the
band between its tile rows, which the derivative does not have. The stage
regions are fixed in the settings (``flow/cms_top/portrait.tcl``), because
once the logic moves only the registers keep their stage's names. Only the
free rows inside a region take spares, so a region that crosses a tile or
the halo takes none there.

==========  ==================================  ==============================
Stage       x0, y0, x1, y1 (um)                 Covers
==========  ==================================  ==============================
residual    165.814, 50.784, 191.666, 219.840   the SRAM channel between the
                                                stacks' pin edges
replay      85.0, 120.0, 191.666, 200.0         the replay's registers in the
                                                first placement, from the
                                                gather root south of the
                                                keep-out across the east
                                                column to the residual
                                                stack's pin edge
==========  ==================================  ==============================

Within 40 um of either region the groups stand at a pitch of
25 / sqrt(3) = 14.4 um, three times release 1.2's density. Elsewhere in the
spine, the channel and the band south and north of the stacks they stand on
the product's 25 um grid, and they keep 3 um from the halo. Each grid is
counted in whole steps over its free area, as the product's band grid is,
so the plan holds fewer groups than the density alone would give (about
96). The plan holds 86 groups (1,827 cells, 169.77 um²).

The spares may take at most 5% of the top's own cell area in the routed
layout, the base of the product's 2.3% (section Spare cells, Count and
area). The outline counts 170 um² for them, room for about 86 groups at the
product's 1.97 um² a group.

The plan is drawn once, at the spare stage, and stored in the build
(``reports/spares.csv``). The spare check holds the final DEF to that stored
plan (``scripts/check_spares.py --plan-file``) rather than to a plan drawn
again, and a group moved off its planned sites fails it.


Next base
=========

A next base is a new synthesis of the top from the RTL with the released
patches folded in, laid out from the floorplan on, and metal-only ECOs then
patch that base. Two things in it serve later ECOs, the amended spare plan
and a version that an ECO can change. Release 1.5 lays every top out from
synthesis, but the product and the grade keep release 1.2's spare plan and
every top keeps the constant version, so neither is built in the product
yet.

Spares
------

The next base takes the amended spare plan, with about three times the spares
of release 1.2 within reach of the replay and residual stages, since the fix
of release 1.2.1 mapped onto about 350 spare cells and did not close in the
product's plan (section Spare cells, Count and area). The portrait
derivative carries such a plan, with 86 groups, 72 of them within 40 um of the
two stages, with 1,386 logic cells and 216 OAI22 there (section Portrait
derivative, Spare cells). No ECO has been laid on it, so its reach for a
metal-only fix is untested.

Version
-------

Every release so far, 1.0 to 1.5, reads version 0x01 in ID[15:8]
(interface specification, section Version), although releases 1.2.1 to 1.5
handle a block of an illegal size otherwise than releases 1.0 to 1.2, a
difference that a driver sees only as time, and only release 1.5 shows
every short core reset in STATUS. The value is a constant of the RTL
(``ID_VALUE`` in ``rtl/cms_pkg.sv``), which synthesis folds into the read
multiplexer of the register block, so no metal-only ECO can change it. The
next base carries the version as follows.

* Each of the eight version bits comes from a tie cell of its own,
  ``TIEHIx1`` for a 1 and ``TIELOx1`` for a 0, instantiated in a small
  module beside the register block (``u_regs``) with the base's version as
  a parameter. Its RTL model gives the parameter's bits, so the function is
  the same. The cells and their output nets are ``dont_touch`` in synthesis
  and layout, like the spares, so that the read multiplexer takes each bit
  as a net and no optimization folds the constant through it. The eight
  cells stand in one row within 10 um of the multiplexer's bit, and each
  drives that bit's input alone. They cost eight cells, under 1 um².
* A metal-only ECO changes a bit by moving its net from its own tie cell to
  one of the other polarity. The spare groups at the register port (section
  Spare cells, Places) each hold one ``TIEHIx1`` and one ``TIELOx1``, and a
  tie cell drives any number of inputs, so the two serve every bit. The
  ECO's patch changes the version parameter, its script makes that edit by
  name on the routed database, and the sign-off's equivalence check proves
  the patched netlist against the patched RTL, as for any other ECO.
* The first next base reads version 0x02, which tells it apart from
  releases 1.0 to 1.5. Each later change that software can see raises the
  version by one.
* The benches of the next base take the expected version from the build,
  not from a constant. The base's design description gives the version
  beside the RTL files, make writes it into the bench's plusargs, and an ECO
  patch that changes the version changes that field too, so the bench of a
  patched copy expects the patched value. A run without the plusarg fails,
  and the bench is seen to fail once with a wrong value given. The own
  checks count the eight version cells at their sites, each driving only
  its bit, and are seen to fail on a layout in which one of them was
  removed.

Releases 1.2.1 to 1.5 keep version 0x01, and the locked benches keep the
constant that expects it.


Status
======

The RTL was first frozen at commit ``42dbee4``, after both levels passed the
whole sign-off. The architecture then changed once, for design review
finding D5 (shared banks, section Sharing a bank), and the RTL was frozen
again at commit ``4b97e1f``, the commit of that change, which touched only
the load, residual and replay stages and the top's bank multiplexer. After
that freeze an RTL change needed a reason from a report, a review finding or
a failing test, and was made as an ECO: the frozen RTL and scripts stayed as
they were, the change was a patch that make applies to a copy, and the ECO
had a sign-off configuration of its own with the same limits. Release 1.0 is
commit ``823ff45``, built and signed off from a clean checkout
(``runs/release_1_0.rst``), with outlines of 41.742 x 62.640 um for the tile
and 273.186 x 212.220 um for the top. Release 1.1 keeps the RTL and the
limits and changes the flow alone (``runs/recovery.rst``); its outlines are
40.986 x 62.640 um and 268.110 x 207.900 um, under the limits' ceilings of
2,660 and 58,200 um² of die area.
Release 1.2 adds the spare cells of section Spare cells and keeps the RTL and
the limits; its outlines are 41.418 x 62.640 um and 268.056 x 210.060 um.
Release 1.2.1 is the first such ECO: the fix of review item B3 (section
Sharing a bank) as ``eco/b3_illegal_size.patch``, laid out on release 1.2's
routed top with new cells beside the logic that it changes, since it did not
close in the spares alone (``runs/eco.rst``). Both are commit ``8d3b15e``
(``runs/release_1_2.rst``). Release 1.3, the 1.1 GHz grade, built the
patched copy from synthesis as a base of its own at 0.908 ns with release
1.2's outline and pins (``runs/grade_1_3.rst``), and release 1.4, the
portrait derivative, did the same in an outline of its own
(``runs/portrait_1_4.rst``). The RTL of ``4b97e1f`` describes releases 1.0
to 1.2, and its copy with the B3 patch releases 1.2.1 to 1.4.

Release 1.5 mends STATUS.CORE_RESET (section Crossings) with a second patch,
``eco/core_reset.patch``. The RTL stays frozen, and ``make eco-rtl`` applies
both patches, B3's first, to a copy of ``rtl/`` in ``build/eco/rtl``. Every
top of release 1.5 (the
1.0 GHz product's, the 1.1 GHz grade's and the portrait derivative's) is
built from synthesis of that copy, so each has the illegal-size handling of
release 1.2.1 and the mended STATUS. The tiles are unchanged. The
product and the derivative hold release 1.2's tile and the grade holds
release 1.3's, and ``make reference-check`` holds their layouts byte for
byte to those releases. Each top keeps the outline and signal pins of the
release that it replaces (sections Floorplan, Top and Pins, and Portrait
derivative), so all three are drop-ins for the layouts that they replace.
The product's top carries no ECO, and the ECO flow of release 1.2.1 is
retired (integration notes, section Spare cells and ECOs).
