Directional intra prediction unit
=================================

The unit predicts intra samples for an AV2-class video decoder. It takes
per-block mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns one row (or, for
horizontal-class modes, one column) of up to eight predicted samples per cycle
to the reconstruction adder. It is one hardened level, ``ipred``, laid out flat
on ASAP7 with the metal stack cut to M1 to M7. One layout in the 2.0 outline
serves two speed grades, an 833 ps core clock (1.2 GHz) and a 909 ps one
(1.1 GHz), and a compact part of the same RTL serves the 1.1 GHz grade in a
smaller die (Compact part), from release 4.1 with its own netlist
synthesized at 909 ps (Power recovery of the compact part).

This document is the specification. The port-level behaviour, with every
record and beat, is in ``interface.rst``. Integration facts are in
``integration.rst``. Two facts come from outside documents and nothing else
does. The reference line is one of four above rows and left columns (the
slides "AV2 Video Codec Architecture", section "Intra: MRLS and AIMC"). A
sample projects onto the reference at a position in 1/32 sample whose integer
part selects the base sample and whose low five bits select the phase (the
paper on the dual-mode directional intra architecture for AV1, section 2,
equations 1 to 3). Here the phase selects a 6-tap coefficient row instead of
that paper's two-tap weights.

Prediction
----------

Geometry
~~~~~~~~

Video is 4:2:0 with 8-bit or 10-bit samples. A superblock is 256 x 256 luma
samples and 128 x 128 samples of each chroma component. A block lies inside
one superblock, has a width ``W`` and a height ``H`` of 4, 8, 16, 32 or 64
samples with ``max(W,H) / min(W,H)`` at most 4, and sits at a position
``(x0, y0)`` that is a multiple of 4 within its superblock, in samples of its
own component.

Reference lines
~~~~~~~~~~~~~~~

Line ``r`` (0 to 3) is the row ``y0 - 1 - r`` above the block and the column
``x0 - 1 - r`` to its left. Line 0 touches the block. When multiple reference
lines are disabled in the configuration, ``r`` is 0 whatever the record says.

Angles and classes
~~~~~~~~~~~~~~~~~~

The angle index ``a`` runs from 0 to 128 and sweeps from the bottom-left
diagonal through horizontal, the top-left diagonal and vertical to the
top-right diagonal. Each index gives a class and a step ``s`` in 1/32 sample
per line.

================  ==========  ==============
Index             Class       Step ``s``
================  ==========  ==============
0 to 63           horizontal  ``32 - a``
64 to 128         vertical    ``a - 96``
================  ==========  ==============

Index 32 is pure horizontal, 96 pure vertical and 64 the top-left diagonal.

Wide angles replace the angles nearest the diagonal that points past the short
side of a non-square block, when wide angles are enabled in the
configuration. With ``N = 8`` for an aspect ratio of 2 and ``N = 16`` for 4:

* a wide block (``W > H``) maps index ``a < N`` to the vertical class with
  ``s = 32 + 4 (a + 1)``;
* a tall block (``H > W``) maps index ``a > 128 - N`` to the horizontal class
  with ``s = 32 + 4 (129 - a)``.

Steps therefore range from -32 to 96.

Prediction frame
~~~~~~~~~~~~~~~~

Every mode is computed in a frame of ``Hm`` lines of ``Wm`` samples, each line
predicted from one main reference array ``M`` extended by one side array
``S``.

================  ==========  ==========  ===============  ============  ==================
Class             ``Wm``      ``Hm``      Main line        Side line     Output beat
================  ==========  ==========  ===============  ============  ==================
vertical          ``W``       ``H``       above row r      left col r    row segment
horizontal        ``H``       ``W``       left column r    above row r   column segment
================  ==========  ==========  ===============  ============  ==================

DC and smooth use the vertical frame. Horizontal-class modes run transposed:
the frame's line ``y`` is the block's column ``y`` and the frame's position
``x`` is the block's row ``x``.

Along the main line, ``M[k]`` is the sample at position ``p0 - 1 - r + k``,
where ``p0`` is ``x0`` for the vertical class and ``y0`` for the horizontal
class. ``M[0]`` to ``M[r]`` lie in the block's above-left corner region,
``M[r+1]`` to ``M[r+Wm]`` span the block, and ``M[r+Wm+1]`` to ``M[Kend]``
are the extension beyond it, with ``Kend = r + Wm + E``. The extension length
``E`` is the smaller of four times the record's extension count (above-right
for the vertical class, below-left for the horizontal class) and a cap of 8
samples for ``Wm = 4``, 4 for ``Wm = 8`` and 16 otherwise. Past ``Kend`` the
array repeats ``M[Kend]``.

Along the side line, ``S[j]`` is the sample at position ``q0 - 1 - r + j``,
with ``q0`` the other coordinate, for ``0 <= j <= Jend = r + Hm``. Past
``Jend`` the array repeats ``S[Jend]``. ``S[0]`` and ``M[0]`` are the same
sample.

Negative indices take side samples placed by the inverse angle::

    M[-k] = S[min((k * inv + 128) >> 8, Jend)]        k >= 1
    inv   = round(8192 / -s)    for s < 0
    inv   = 256                 for s >= 0

``inv`` is a 32-entry table for ``s`` from -1 to -32 (8192 down to 256,
halves rounded up).

Availability
~~~~~~~~~~~~

The record states whether the above and left neighbours exist. With
``base = 2^(bd-1)``:

* both available: the corner samples ``M[0..r]`` and ``S[0..r]`` come from the
  corner table (see Edge store);
* main line unavailable, side available: every ``M[k]`` with ``k >= 0``, and
  ``S[0..r]``, equal ``S[r+1]``;
* side line unavailable, main available: every ``S[j]``, and ``M[0..r]``,
  equal ``M[r+1]``;
* neither available: every sample equals ``base``.

An unavailable line is never read from the banks. The extension count is taken
as zero when the main line is unavailable.

Directional modes
~~~~~~~~~~~~~~~~~

Sample ``x`` of frame line ``y`` projects to::

    pos = 32 (x + 1 + r) + (y + 1 + r) s
    idx = pos >> 5          (arithmetic shift)
    f   = pos & 31

and is predicted as::

    sum  = c[set][f][0] M[idx-2] + ... + c[set][f][5] M[idx+3]
    pred = clip((sum + 64) >> 7, 0, 2^bd - 1)

Because ``32 x`` is a multiple of 32, all samples of a line share ``f`` and so
one coefficient row.

The two coefficient sets of 32 phases x 6 taps are generated by
``scripts/gen_tables.py`` into ``rtl/ipred_tables_pkg.sv``. Each row sums to
128. The sharp set is a three-lobe Lanczos kernel and the smoothing set a
Gaussian of standard deviation 0.75 sample, both sampled at the tap distances
``-2 - f/32`` to ``3 - f/32``, scaled to 128 and rounded, with the rounding
error added to the largest tap. Phase 0 of the sharp set is
``0 0 128 0 0 0``.

Classifier
~~~~~~~~~~

When the classifier is enabled, the block's set is chosen from the second
differences of the eight samples after the corner on each side::

    D = sum over i = 1..6 of |M[r+i] - 2 M[r+i+1] + M[r+i+2]|
      + sum over i = 1..6 of |S[r+i] - 2 S[r+i+1] + S[r+i+2]|

A luma block uses the smoothing set when ``D < 40 << (bd - 8)``, that is
below 40 at 8 bits and below 160 at 10 bits. A chroma block (component 1 or
2) uses it when ``D < 20 << (bd - 8)``, below 20 at 8 bits and below 80 at
10 bits. Otherwise the sharp set is used. With the classifier disabled the
sharp set is always used. Both arrays are read with their repeats, so a
4-sample side uses ``S[Jend]`` for the rest.

Release 2.1 uses these thresholds. Releases 1.1 and 2.0 used
``D < 40 << (bd - 8)`` for every component, and release 1.0
``D < 48 << (bd - 8)`` (48 and 192). Release 1.1 changed the threshold by a
functional ECO on the routed 1.0 layout, and release 2.1 by a metal-only
ECO on the spares of the routed 2.0 layout (Release 2.1 in metal). Each
change is a patch of the RTL, model, bench and this section, applied to a
copy (``doc/verification.rst``, Releases 1.1 and 2.1).

DC
~~

The DC value is the rounded mean of the above samples ``A[x] = M[r+1+x]`` and
the left samples ``L[y] = S[r+1+y]`` of line ``r``. A square block averages
both, ``(sum + W) >> log2(2W)``. A wide block averages only ``A``, a tall block
only ``L``, each as ``(sum + n/2) >> log2(n)`` over ``n`` samples. Every
predicted sample equals the DC value.

Smooth
~~~~~~

With the weights ``w_n[i] = 32 + round(223 (n - i)^2 / n^2)`` for block sizes
``n`` of 4 to 64 (generated into the same package), the bottom-left sample
``BL = L[H-1]`` and the top-right sample ``AR = A[W-1]``::

    pred(x, y) = (w_H[y] A[x] + (256 - w_H[y]) BL
                + w_W[x] L[y] + (256 - w_W[x]) AR + 256) >> 9

Output order
~~~~~~~~~~~~

A block is sent as ``Hm`` frame lines, each cut into segments of eight
samples: a line of 4 is one segment whose upper four samples are 0. Beats go
out line by line, segments left to right (top to bottom for columns). An 8 x 8
block is eight beats.

Units
-----

=================  =====================================================================================
Unit               Function
=================  =====================================================================================
mode FIFO          8 x 64, written on ``ed_clk``, read on ``clk``, Gray pointers through two-flop
                   synchronizers
front end          record decode, configuration registers, restart control, legality checks, angle
                   remap and frame set-up, a two-entry command queue
edge store         eight banks, fill writes and watermark, recon write assembly, corner table saves and
                   reads, gather of the block's reference into the reference buffer, inverse-angle
                   extension
datapath           classifier, DC and smooth sums, line sequencer, window shifter, coefficient tables,
                   eight lanes of 6-tap multiply, add, round and clip
ports              recon input buffer, output skid buffer, registered stall
=================  =====================================================================================

The lane count is 8. The lanes compute one row of an 8-wide block per cycle,
which matches the 8-sample port. Nine lanes would leave one idle on 8-wide
rows, ten cannot be fed through an 8-sample port, and six or seven lanes
working row by row would take 29 cycles per 8 x 8 block.

Reference buffer
~~~~~~~~~~~~~~~~

The gather copies the block's whole reference into registers before its first
line is predicted, so a block never reads the banks while its own
reconstructed samples are written. The main buffer holds 176 samples
``B[t]``, with ``B[t] = M[t - 71 + r]``, so that ``B[72 + x]`` is frame
position ``x`` whatever the line. Positions past ``Kend`` hold ``M[Kend]``,
and positions left of ``M[0]`` hold the inverse-angle extension. The side
buffer holds 68 samples ``C[u] = S[u - 3 + r]``, with positions past ``Jend``
holding ``S[Jend]``. Both are in 4-sample words that line up with the bank
words, so the gather writes whole words.

A frame line's window starts at ``t0 = (pos(8g) >> 5) - 2 + 71 - r`` for
segment ``g``, clamped to the position of ``M[Kend]``. Lane ``l`` takes
``B[t0 + l]`` to ``B[t0 + l + 5]``. The shifter picks the four words that hold
the 13-sample window and then shifts by ``t0 mod 4``.

This buffer replaces the planned write-back buffer and per-segment reads for
blocks larger than 8 x 8; see ``design_review.rst``, item 11.

Pipeline and reconstruction loop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cycle 0 is the edge on which the last recon beat of block N transfers. The
first pred beat of block N+1 must transfer by edge 13 under the conditions of
``interface.rst`` (Throughput and latency).

======  ================================================================================
Edge    Stage
======  ================================================================================
0       recon beat in the input buffer
1       write assembly: bank, address, data and enables registered at the SRAM pins
2       SRAM write
3       SRAM read of block N+1's main and side words (corner read earlier)
4       reference buffer loaded, with corner, repeats and the inverse-angle extension
5, 6    shifter in two stages; classifier second differences, DC partial sums
7       classifier decision; coefficient row registered for broadcast
8       lane-local coefficient and window registers
9       products and adder tree
10      round and clip
11      output register loaded, ``pred_valid`` high
12      first pred beat transfers
======  ================================================================================

A low ``pred_ready`` is registered and stops the datapath stages after the
reference buffer through their clock gates. A two-entry skid buffer at the
output takes the beats already in flight. The gather is never stopped. Every
bank read is loaded into the reference buffer, the save register or the
corner register two edges after its request, and a block gathers only after
every pred beat of the block before it has transferred, so a stall never
meets a read whose data are still at the bank outputs.

One cycle of the 13 is spare. With an adder that returns each row one cycle
after it transfers, back-to-back 8 x 8 blocks take 8 + 12 = 20 cycles, or
3.52 G samples/s at 1.1 GHz. A block larger than 8 x 8 gathers its main and
side words four at a time and builds its extension one sample a cycle before
its first line, so its first pred beat has the longer bound given in
``interface.rst`` (Throughput and latency).

The set-up of a block up to 8 x 8 (its corner read and the sources of its
inverse-angle extension, two a cycle) overlaps the block before it. After a
store-only block of 4 x 4 whose beats were all waiting, that overlap is only
about seven cycles, and the first pred beat of the next block then transfers
13 edges after the last recon beat, at the bound. A superblock start between
the two costs the set-up no cycle, because it is taken ahead of the blocks
that wait before it (Fill).

Edge store
----------

Each bank is one ``fakeram_256x64`` (16.72 x 42.0 um, one port, 218 ps clock
to output, 50 ps setup and hold). Its Liberty is typical only, so it is scaled
by how much the kit's own cells change from TT to SS and FF, and the 5%
on-chip variation is stacked on top of that scaling. The arcs are read at 20 ps
input slew and 2.88 fF load (``scripts/sram_derates.py``).

=================================  ========  =======  =======
Arc (RVT / LVT)                    TT (ps)   SS/TT    FF/TT
=================================  ========  =======  =======
DFFHQNx1 clock to QN, rise         64.7      1.461    0.721
                                   50.9      1.403    0.749
DFFHQNx1 clock to QN, fall         64.0      1.497    0.716
                                   49.3      1.430    0.743
BUFx4 A to Y, rise                 48.1      1.439    0.742
                                   39.5      1.384    0.768
BUFx4 A to Y, fall                 48.6      1.455    0.745
                                   39.9      1.382    0.774
DFFHQNx1 setup, rising data        10.0      1.622    0.993
                                   7.0       1.740    0.593
DFFHQNx1 hold, falling data        12.5      1.466    0.985
                                   12.1      1.493    0.969
=================================  ========  =======  =======

Setup of falling data and hold of rising data are under 5 ps at TT, where a
ratio has no meaning, and are left out.

=========================  ===========================  ======  ========
SRAM derate                Worst ratio                  OCV     Applied
=========================  ===========================  ======  ========
delay, late                1.497 (clock to QN, RVT)     1.05    1.572
delay, early               0.716 (clock to QN, RVT)     0.95    0.680
setup check, late          1.740 (setup, LVT)           1.05    1.827
hold check, early          1.493 (hold, LVT, SS)        1.05    1.567
=========================  ===========================  ======  ========

At SS the clock to output is therefore taken as 343 ps and the setup as 91 ps.
An early factor under 1 on a check would shorten the hold requirement, which is
the optimistic side. The hold check therefore takes the kit's largest hold
scaling at either corner, and 78 ps of hold is required at both corners. Both
mode constraints apply the same four factors. SRAM timing figures are estimates. A word holds
four 10-bit samples in bits 39:0. Bits 63:40 are written as zero and never
read. Each bank's clock runs only on that bank's accesses.

Above group
~~~~~~~~~~~

The above group holds four lines of 512 luma columns and 256 columns of each
chroma component. Word ``w`` (four columns) of line ``r`` sits in bank
``(w + r) mod 4``, so any four consecutive words of one line, and the same word
of all four lines, lie in four different banks.

=========  ==============  =====================================================
Component  Words per line  Address in bank
=========  ==============  =====================================================
luma       128             ``32 r + w / 4``
Cb         64              ``128 + 16 r + w / 4``
Cr         64              ``192 + 16 r + w / 4``
=========  ==============  =====================================================

Columns are addressed modulo 512 (chroma 256). Each superblock has a half bit
that toggles at every superblock start and is 0 after a restart. Superblock
column ``x`` (which may run past 255 into the extension) is stored at
``(x + 256 half) mod 512`` for luma and ``(x + 128 half) mod 256`` for
chroma. A superblock's extension is therefore the next superblock's own
columns. Line ``r`` of a column holds the sample ``r`` rows above the bottom of
the last block that covered the column, or the fill.

Left group
~~~~~~~~~~

The left group holds four lines of the superblock's 256 luma rows and 128 rows
of each chroma component, by the same bank map with ``w`` the 4-row word. Luma
uses addresses ``16 r + w / 4``, Cb ``64 + 8 r + w / 4`` and Cr
``96 + 8 r + w / 4``. Line ``r`` of a row holds the sample ``r`` columns left
of the right edge of the last block that covered the row.

Writes from reconstructed samples
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bottom four rows of each block go to the above group (row ``H-1-r`` as
line ``r``) and its right four columns to the left group (column ``W-1-r`` as
line ``r``). A beat along the stored direction (a row beat of a bottom row, a
column beat of a right column) writes two words directly. A beat across it
carries one sample per line, so four beats are collected in a 4 x 4 assembly
register and written as four words. Every beat of a block lands in distinct
banks, so each is written in one cycle.

Blocks that this unit does not predict, such as inter blocks, come as
store-only block records. Such a block goes through the edge store like any
other, but its gather reads nothing and starts no prediction. It makes its
saves and then writes its recon beats, which arrive as row beats, exactly as a
vertical-class block's. Without these records the edges of an inter block
would never reach the banks, and the next intra block would predict from
older samples.

Corner table
~~~~~~~~~~~~

A block's above-left 4 x 4 region is overwritten in both groups before later
blocks use it. The left banks' upper halves (addresses 128 to 255) hold a
corner table of 128 entries of four words, keyed by component and 4-column
position ``X / 4`` within the superblock (luma 0 to 63, Cb 64 to 95, Cr 96 to
127). Word ``j`` of an entry sits in left bank ``j`` and holds the row
``Y - 1 - j`` at columns ``X - 4`` to ``X - 1`` for the block at ``(X, Y)``.

A block reads its corner from the entry of its own ``x0``. The entries are
written by the fill (the corner of each superblock's first block) and by two
saves, each made right after a block's gather and before any of its own recon
writes:

* save right (record bit): the old above-group words of lines 0 to 3 at the
  block's rightmost four columns go to entry ``(x0 + W) / 4``;
* save lower (record bit): the old left-group words of lines 0 to 3 at the
  block's bottom four rows go, transposed, to entry ``x0 / 4``.

The entropy decoder sets save right when the point ``(x0 + W, y0)`` lies
inside the superblock, the 4 x 4 unit above it has been decoded (or
``y0 = 0``) and the unit at it has not. It sets save lower when
``(x0, y0 + H)`` lies inside the superblock, the unit left of it has been
decoded (or ``x0 = 0``) and the unit at it has not. These are the inner corners
of the decoded region, which have distinct columns, so no entry is needed by
two blocks at once. The last block of a superblock carries no save bit,
because no later block of its superblock reads such an entry. A save whose
point lies outside the superblock is ignored.

Fill
~~~~

A superblock start record opens that superblock's fill from the line buffer.
Its beats, 16 samples each, carry four columns of the four rows above the
superblock (line ``r`` in samples ``4r`` to ``4r+3``) in this order:

1. the above-left 4 x 4 of luma, Cb and Cr, which go to corner entries 0, 64
   and 96;
2. if the superblock starts a row (its left edge unavailable), its own column
   groups, interleaved by column: for ``g`` from 0 to 31, luma groups ``2g``
   and ``2g+1``, then Cb group ``g``, then Cr group ``g`` (128 beats);
3. unless it is the last superblock of the row, the groups of its extension
   (superblock columns 256 to 511, chroma 128 to 255), interleaved in the same
   way (128 beats).

That is 131 beats for a superblock inside a row, 259 for the first of a row,
3 for the last, and 131 for one that is both first and last. The interleaving
lets the first luma and chroma blocks of a row start within the loop budget.

A superblock start is taken and its fill opened once the previous
superblock's fill is complete and no save is in progress. It does not wait
for the blocks before it to start: it is taken past the block that waits in
the set-up's slot and, when it is second in the command queue, past the
block at the queue's head as well. Each block passed must have no
corner entry of column 0 still to read or save, because the new fill's corner
beats write those entries: it is store-only or does not start in column 0,
and it has no save lower in column 0 and no save right that ends at the
superblock's right edge. A block passed keeps the half of its own superblock
for its reads, saves and recon writes, and its fill watermark is met, since
the fill that it needed is complete. Otherwise the start waits in the slot
until the blocks before it have begun their gathers, and is taken on the edge
on which a store-only block without saves begins its own. A row start's
corner beats and own groups are thus taken while the last short blocks of
the superblock before it still finish, and its first blocks meet the loop.

The corner beats are taken once the block that last began its gather has
made its saves. Own
groups of a row start go to the half that the previous superblock used only as
an unfilled extension, so they are taken at once. Extension groups go to the
half that the previous superblock used for its own columns, so they are taken
only after the last recon write of every block of that superblock: each
that has begun its gather and not made its last recon write when the start is
taken, one that begins its gather on that edge, and those that the start was
taken past. After a restart there is no previous block or superblock, and
these gates are open, except that the recon writes and saves of a block that
was still finishing when an entropy-decoder reset arrived are still waited
for. A block that an entropy-decoder reset drops is no longer waited for. A
fill that has taken a beat is always completed before the next superblock
start is taken, after a restart too.

Every block waits until the fill has written the own groups of its columns,
so that no late fill beat overwrites its bottom rows (this matters only in a
row start, whose own groups come in its fill). A block at the superblock's top
row also waits until every above-group word that its gather reads has been
filled. The first block at ``(0, 0)`` waits for its component's corner beat
of its own superblock's fill in every case, because its own save lower writes
the same corner entry and a later corner beat would overwrite it. A block
that a start was taken past has its own fill complete and does not wait. A
superblock start waits until the previous superblock's fill is complete.

Fill writes yield to recon writes and to gather, save and corner reads, bank
by bank. A beat writes its four words (one in each above bank, or one in each
left bank for a corner beat) into the banks that no other request takes in
the cycle, and the rest in later cycles. The next beat begins only after
that. A beat counts as written, and the fill's count, watermark and completion
move on, once its last word is written, and a block that waits for a beat
reads nothing of it before then. A beat that has been taken is written even
through an entropy-decoder reset, and only a core reset drops it. A row beat of a
store-only block writes at most two words of the above group, so the fill
keeps writing while the last short blocks of a superblock send their beats
one a cycle. A row start's first beats are thus written before its first
blocks begin their gathers, also after short store-only blocks four rows
high.

Bank access order
~~~~~~~~~~~~~~~~~

Block N+1 gathers only after block N's last recon write, so no block reads
words that an earlier block has still to write. This holds for store-only
blocks too, whose empty gather marks the point after which their saves and
writes may start. In a cycle where several
requests want one bank, the order is: recon write, gather read, save or corner
access, fill write. The order holds for each bank alone, so a fill beat's
words can be written in different cycles. A block's corner entry is read after the previous block's
saves and before its own gather.

Front end and restart
---------------------

The front end takes records from the FIFO, keeps the configuration and checks
each record. A record with an illegal field is discarded whole (interface.rst
lists the fields). A discarded block leaves the stored edges as they were, so
the entropy decoder must restart before sending blocks that depend on it.

Recon beats carry a tag, but the unit places them by their order, so every
block that the adder sends beats for must hold its place in the stream. A
store-only record is checked only on its component, position and size, which
it uses. One of legal size that is still discarded, because it comes before
the restart point or has an illegal component or position, goes on to the edge
store marked as discarded. There it waits for no fill and no corner, saves
nothing, and takes and drops its beats in record order. A predicted block that
is discarded owns no beats, because the adder answers only pred beats.

A core reset alone (``rst_n``) is a restart. Stored edges and configuration are
lost, and the front end discards records until a configuration packet and then
a superblock start whose left edge is unavailable. The fill source and the
reconstruction adder share ``rst_n``.

An entropy-decoder reset alone (``ed_rst_n``) empties the FIFO and loses the
records in flight, including the two in the front end's command queue. The
edge store finishes a predicted block whose gather has begun, with its pred
beats and recon writes, and the front end then waits for the same restart
point. The fill source and the adder restart with the entropy decoder: from
the first ``clk`` edge at which they see ``ed_rst_n`` low, the fill source
sends no first beat of a fill, drops every fill whose first beat has not
transferred, and finishes the one in progress, and the adder sends no further
beat of a store-only block but keeps answering pred beats. When the reset
reaches the core side, the edge store takes no command while it lasts, drops a
held superblock start whose fill has not opened, keeps ``fill_ready`` low for
an open fill that has taken no beat and then closes that fill, drops a held
block whose gather has not begun, and drops a held store-only block whatever
beats it has taken. While the reset lasts there, recon beats that no
finishing predicted block owns are taken and dropped. ``ed_rst_n`` must be
held low for at least four ``ed_clk`` cycles so that both sides see it, and
the stray beats, at most the two in the recon input buffer, are gone within
that time.

The adder restarts without the blocks that the unit keeps, so after the reset
it could send the beats of a new store-only block while a kept block still
owes beats, and the kept block would take them. Two rules prevent this. The
FIFO's read side stays in reset after ``ed_rst_n`` rises until the edge store
is idle (no block held and no recon beat owed), so ``mode_ready`` stays low and
no record after the reset transfers before the kept blocks are complete. The
adder in turn sends no beat of a store-only block before its record has
transferred. The read side's reset is one register in the core domain, set by
the synchronized reset and cleared when the edge store is idle, and it reaches
the write side through the FIFO's existing two-flop synchronizer.

Because fill beats carry no superblock number, the fill stays aligned only if
every superblock start that the entropy decoder sends is taken. A superblock
start that the front end discards (an illegal one, or one sent before the
restart point) leaves its fill unclaimed, and the stream must then be
restarted with a core reset.

Clocks, resets and modes
------------------------

=====================  ===========  ================================================
Clock                  Period       Domain
=====================  ===========  ================================================
``clk``                833 ps       everything except the FIFO write side; 909 ps
                                    in the 1.1 GHz grade
``ed_clk``             1667 ps      mode FIFO write side only
both, scan shift       10 ns        scan shift
=====================  ===========  ================================================

The mode FIFO carries the only data crossing. Each reset is asserted
asynchronously and released through a synchronizer in its own domain, and is
also synchronized into the other domain, where it holds that side of the FIFO
in reset. All other registers reset synchronously. Either reset therefore
empties the FIFO on both sides, and ``mode_ready`` stays low until both sides
are out of reset and, after an entropy-decoder reset, until the blocks kept
through it are complete (Front end and restart).

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz. There are 16 chains:
chains 0 to 14 on ``clk`` and chain 15 on ``ed_clk``, so no chain crosses a
domain. The reset synchronizer flops and the spare flops (Spare cells) are
the only flops outside the chains. Clock
gates sit on the pipeline stages, each lane stage, the FIFO entries, the
configuration registers, each SRAM, and from release 5.0 the arbiter's bank
registers, the set-up's block and corner registers and the entries of the
recon buffer, command queue and output skid (Register clock gating), and
from release 5.2 the fill's register of the banks written for its
current beat, and ``scan_en`` opens them.

Floorplan
---------

The die is a 1.4:1 rectangle, wider than tall, whose core the standard cells
and the eight macros fill to 56% at the floorplan. The eight macros take
8 x 702 = 5,618 um2. The block is planned at about 50,000 instances with
about 6,600 um2 of cells, which would give a core near 175 x 125 um.

The RTL is frozen at commit 2f07da7. Synthesis gives 42,792 standard cells of
6,227.5 um2 and the macros 5,617.9 um2, 11,845.4 um2 in all. At 56% that is a
core of 21,152 um2, placed as 172.96 x 122.31 um inside a die of
177.28 x 126.63 um (1.400:1, 22,449 um2), with 2.16 um between core and die edge
on each side. From the freeze on, the outline is fixed, and an
RTL change needs a reason from a report, a review or a failing test. The
store-only block record, added after the freeze for a review finding
(``design_review.rst``, item 20), gives 42,264 standard cells of 6,140.8 um2.
The floorplan script derives the outline from the frozen area, so such a
change moves only the utilization, to 55.8% in run 005. The recon stream
rules of items 27 and 28 and the derived SRAM derates give 43,483 cells of
6,223.1 um2, 55.97% (run 006).

The above banks form a row of four along the north edge in the west part of
the die and the left banks a mirrored row along the south edge. In each row
the banks stand in two pairs, MY and R0, so that both macros of a pair face one
north-south pin channel of about 12 um, which also holds their hold buffers.
The band between the two rows, about 91 x 38 um, holds the write side (recon
writer, saves and arbiter), the set-up logic, the classifier and the west part
of the gather's reference buffer. The gather, shifter and classifier together
need about 2,400 um2 of cells, which the band cannot take at 56% beside the
write side, so the rest of the gather and the shifter sit east of the bank
rows, where the read data of both groups still meet. The lanes lie east of the
shifter, stacked north to south, so each window enters from the west and each
result leaves toward the east edge. The recon input registers and the output
registers are held in a 5 um strip along the east edge by a placement region,
because the recon input registers otherwise follow their only load, the recon
writer, into the west band. The front end and FIFO sit in the north-east under
the mode pins, and the fill pins above the north channels.

Scan chains are stitched by location after the first placement. Within each
stretch of 16 flops the flops of one clock gate are taken together, because a
scan step between two gated branches loses the derate of their unshared clock
paths and then needs hold buffers.

Signal pins are on M5 on the north and south edges and on M4 on the east and
west edges. Mode, fill, clocks and resets are on the north edge, recon and
pred on the east edge, and scan on the south edge.

Spare cells
-----------

From release 2.0 the layout carries spare cells, so that a later fix can be
made in the metal and via layers alone. They stand in groups over the core,
each group with the same mix. A fix takes a spare's inputs off its group's tie
net and wires the spare into the logic, which changes no base layer.

Mix
~~~

The mix follows the logic that fixes of this block need. The 1.1 change (the
classifier threshold) took one flop, a full adder, two AND5, an AND3, an
OA21, a MAJ and three inverters, and repair then upsized four of those cells
and seven loads. A metal-only fix cannot resize a cell, so each spare gate
has the x2 drive where the library has one, and a load is split with a
strong inverter or buffer instead. The other functions are those of common
fixes: gating or inverting a signal, a select or a hold on an existing
register, a compare against a constant, and one new state bit.

===========  =======================  =====  ===============================================
Function     Cell                     Count  Use
===========  =======================  =====  ===============================================
inverter     ``INVx2_ASAP7_75t_L``    3      polarity, and the inputs of wide gates (three
                                             in the 1.1 change)
inverter     ``INVx4_ASAP7_75t_L``    2      a split load, or the driver of a long new net
buffer       ``BUFx6f_ASAP7_75t_L``   1      a split load without inversion
nand2        ``NAND2x2_ASAP7_75t_L``  2      gating, and any function built from gates
nor2         ``NOR2x2_ASAP7_75t_L``   2      gating, and any function built from gates
and3         ``AND3x2_ASAP7_75t_L``   1      a compare against a constant (one in 1.1)
and5         ``AND5x1_ASAP7_75t_L``   2      a compare against a constant (two in 1.1)
aoi21        ``AOI21x1_ASAP7_75t_L``  1      an enable or a forced value
oai21        ``OAI21x1_ASAP7_75t_L``  1      an enable or a forced value
aoi22        ``AOI22x1_ASAP7_75t_L``  1      a two-way select, or a hold mux at a register
oai22        ``OAI22x1_ASAP7_75t_L``  1      a two-way select, or a hold mux at a register
oa21         ``OA21x2_ASAP7_75t_L``   1      a compare chain (one in 1.1)
maj          ``MAJx2_ASAP7_75t_L``    1      a carry or compare chain (one in 1.1)
xor2         ``XOR2x2_ASAP7_75t_L``   1      a bit inverted under control, parity, compare
xnor2        ``XNOR2x2_ASAP7_75t_L``  1      a bit compare
full_adder   ``FAx1_ASAP7_75t_L``     1      an adder or comparator bit (one in 1.1)
flop         ``SDFHx1_ASAP7_75t_R``   1      a new state bit or pipeline stage
tie_low      ``TIELOx1_ASAP7_75t_L``  1      holds every input of the group
===========  =======================  =====  ===============================================

A group holds 24 cells of 3.106 um2 (``flow/spare_cells.txt``), so the 1.1
change fits in two neighbouring groups. The gates are LVT, which is not
restricted, so that a spare makes up for the wire of its detour. AND5 comes
in the x1 drive, because the x2 takes 2.5 times the area; the AOI and OAI
gates and the full adder have no larger drive in the library. The flop is
the design's own scan flop in RVT, so that a new register has the
clock-to-output and hold of the registers that it joins.

There is no spare clock gate. The spare flops are on the ungated clock, and a
register that must hold takes an AOI22 or OAI22 as a hold mux at its D
input. A spare gate on the tree would carry a branch with nothing behind it,
and a tied-off one would put an unbalanced branch into the tree once a fix
connects it.

Density and placement
~~~~~~~~~~~~~~~~~~~~~

A spare at a Manhattan distance ``d`` from the logic that it joins adds up to
two wires of length ``d``, to the spare and back. The first is driven by the
design's own cell, taken as an x2 drive, and the second by the spare. With
the extraction rules' 0.173 fF/um and 32 ohm/um, a driver that adds ``k``
ps/fF at SS (rise, 40 ps input slew) costs ``0.173 k d`` ps on its wire, and
the two wires together ``0.0056 d^2`` ps more. The block closes with 22 to
32 ps of setup slack at SS (runs 009 to 011), so a fix on the worst path can
afford about 20 ps of new wire. The spare's own gate delay is the fix's
logic, which the path needs whatever the distance. The reach of each
function within 20 ps is then:

================================================================  ============  ==========
Spare                                                             k (ps/fF)     Reach (um)
================================================================  ============  ==========
INVx4, BUFx6f                                                     0.9 to 1.3    25 to 27
INVx2, NAND2x2, NOR2x2, AND3x2, OA21x2, MAJx2, XOR2x2, XNOR2x2    2.4 to 2.6    20
AOI21x1, OAI21x1, AOI22x1, OAI22x1, AND5x1                        4.8 to 5.1    14
SDFHx1 (QN)                                                       6.4           12
FAx1 (SN)                                                         21.9          5
================================================================  ============  ==========

The groups stand at the centres of a grid of 10 x 7 squares over the core,
17.30 x 17.47 um each, so that no point is more than 17.4 um from a group,
within the reach of the x2 gates. Where fixes are likeliest a second grid at
the corners of the squares halves that distance to 8.7 um, within the reach
of the x1 gates and the flop. These are the boxes of the middle 80% of the
registers of the classifier, the front end and mode FIFO, the coefficient
broadcast, and the lanes' control (sequencer and pipeline stage tags) at
global placement; a box narrower than a square can miss every corner, so its
centre is a site too. Outside those boxes, a fix that uses an x1 gate or the
flop more than their reach away drives the return wire with the group's
INVx4 or BUFx6f, and the full adder's outputs always take one of them unless
the adder sits beside its load. A site on a bank or its 2 um halo moves to
the nearest free point of its own square, or is dropped when the whole
square is taken. The bank pairs' pin channels take groups too, because the
buffers on the banks' pins are logic that a fix may have to reach. Two
squares beside a bank can snap to the same point, so a site within half a
square of one already taken is dropped. The group then goes into the
emptiest free bin of 2.7 x 2.7 um among the 3 x 3 bins around its site,
packed in rows, and detailed placement legalizes it with the rest.

Insertion is a stage of its own after global placement (``flow/spares.tcl``,
``2_2_spares.odb``). On the 2.0 placement it gives 76 groups, 58 on the
first grid and 18 on the second, with 1,824 cells of 236.0 um2, 3.8% of the
6,161.4 um2 of synthesized cells. On the 3.0 placement it gives 78 groups,
58 and 20, with 1,872 cells of 242.2 um2. Utilization at the floorplan rises from 55.68% to 56.80%. At the
legal placement before and after insertion, with ideal clocks and before the
clock tree and repair, the worst setup slack at SS stays at -4.9 ps and the
worst hold slack at FF at -37.5 ps, and the total hold slack at FF moves from
-3,719.8 to -3,720.9 ps (run 011). On the routed layout of run 011 every
cell has a spare of each function within 20.4 um, and 95% of cells within
13.8 um, because legalization spreads a group's cells up to about 3 um from
its site. At TT the spares leak 2.40 uW of the standard cells' 21.60 uW
(Liberty leakage), and the workload draws 32.30 mW against 32.13 mW for
release 1.0, 0.08 mW of the difference in the clock tree that the spare
flops extend. The outline, pins and pin order are those of release 1.0.

Ties, outputs, names, clock and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every input of a group, the flop's D, SE and SI included, is on the net
``spare_gNN_tie_low``, driven by the group's own ``TIELOx1``, and never on a
rail. A gate input on the rail would have no tie cell between it and the
grid, and a fix would have to cut the rail's via, so a tie net is cut in
signal metal instead. Outputs are left open, so the spares load no net and
start no timing path.

Cells are named ``spare_gNN_<function>_<k>`` and their tie nets
``spare_gNN_tie_low``. Scripts and a later ``[frozen]`` table find them by
the prefix ``spare_``. The gates, the tie cells and the tie nets are
dont_touch, so no repair, resizer or fill step removes, resizes or buffers
them. The resizer warns at each repair that the groups' tie cells hold too
many pins (RSZ-9918) and leaves them. Because a tie cell of the design would
be counted into the same warning, ``make check-final`` fails when the
warning counts more tie cells than the layout has groups. The flops are not, because the tree builder must connect them and
stops at a dont_touch sink; with their outputs open and their inputs tied,
no repair has anything to change on them.

The spare flops are clocked by ``clk`` ahead of any clock gate and join the
tree as sinks, so that a fix's register is clocked at the tree's balanced
latency with no clock wire to add. There is no spare flop on ``ed_clk``,
whose domain holds only the FIFO's write side. A fix that needs a register
there moves a spare flop's clock pin from its ``clk`` leaf net to the
nearest ``ed_clk`` leaf net in metal, and is checked for hold, because the
flop is then a sink that the ``ed_clk`` tree was not balanced for. The spare
flops stay out of the 16 chains.
With their outputs open they would add shift length and test nothing. A fix
that uses one joins it to the nearest chain by wiring its SI and SE in metal.

``make reports`` writes ``spares.rpt`` from the routed DEF, with the count,
area and distance to the nearest spare of each function, and fails on a
missing or untied spare.

Release 2.1 in metal
--------------------

Release 2.1 gave chroma blocks half the luma threshold (Classifier) as a
metal-only change on the routed 2.0 layout, with 13 spares of groups 16 and
47 and no cell added, removed, resized or moved. It is commit df47d78, signed
off in run 012 (``runs/012-release-2.1.rst``). Its RTL, model and bench
change is now part of the sources, and release 3.0 is laid out from them.

1200 MHz grade
--------------

Release 3.0 is a second speed grade of the 2.1 function: ``clk`` at 833 ps,
in the outline and pins of 2.0, so that the abstract is the 2.0 LEF byte for
byte and a parent changes only the Liberty. It is a new layout on every
layer. The same layout is signed off at both clocks, ``signoff/ipred_1200mhz.toml``
at 833 ps and ``signoff/ipred.toml`` at 909 ps, so one part serves both
grades. The period changes, and with it the 3% setup uncertainty (25 ps), the
scan output budget and the crossing bounds (``integration.rst``, Clocks).
Everything else is as for 1.1 GHz: the other port delays in ps, ``ed_clk``,
scan shift, derates, layers, straps, feed points, chains and spare groups.
The loop keeps its cycle counts (13 and 21), so no stage is added and every
fix below works inside the existing stages.

SLVT may take at most 25% of the standard cells, fill and tap cells left
out, spares and hold buffers counted. ``scripts/check_targets.py`` counts
them on the routed DEF and fails above the cap.

Budget
~~~~~~

The table gives the worst path of each class on the routed 2.1 layout, from
the flow's timing with its own extraction at SS with 5% OCV, at 909 ps with
27.3 ps of uncertainty and at 833 ps with 25 ps. The flow reads about 13 ps
worse than sign-off at SS (+27.9 against +41.1 ps at 909 ps). At 833 ps
335 endpoints miss, with a total of -9.2 ns, and their paths hold 2,135
cells. 286 of the endpoints are in the lanes, 32 in the gather behind the
banks, 6 in the classifier, 5 in the set-up unit, 3 in the DC sum, and one
each in the coefficient, shifter and command queue registers.

=============================  ========  ========  =====  ==============================
Class                          909 ps    833 ps    Depth  Fix
=============================  ========  ========  =====  ==============================
lane register to register      +27.9     -45.8     24     synthesis at 833 ps with
(coefficient to 6-tap sum)                                SLVT, SLVT by slack
bank to register (gather)      +43.3     -30.4     9      banks clocked 90 ps early
register to bank               +353.6    +279.9    7      gives the banks' 90 ps
coefficient broadcast          +387.6    +313.9    4      none (registered in the lane)
fill input to register         +111.8    +38.1     3      none
recon input to register        +89.1     +15.4     13     SLVT by slack
pred and recon_ready outputs   +241.7    +168.0    6      none
fill_ready output              +142.3    +68.6     6      none
decision (classifier total)    +42.7     -31.0     17     SLVT by slack
shifter window                 +48.4     -25.3     19     SLVT by slack
set-up unit (inverse index)    +43.3     -30.4     25     SLVT by slack
crossing reset (max delay)     +633.6    +557.6    3      none, bound is one period
scan shift at 100 MHz          +576.1    +576.1    2      none
=============================  ========  ========  =====  ==============================

The bank to register path starts behind the macro's clock to output, 343 ps
at SS with the derates, which no cell change shortens, and it ends at the
gather registers 9 stages on, the macro included. With the bank clock 12.8 ps ahead of the
registers' mean in 2.1, it misses by 30.4 ps at 833 ps.

Fixes
~~~~~

Synthesis
    Synthesis targets 833 ps and reads RVT, LVT and SLVT. At 833 ps with RVT
    and LVT alone it gave 43,811 cells and a worst estimate of -190 ps
    (ideal clocks, wires by fan-out); with SLVT as well it gave 42,582 cells,
    5,164 of them SLVT (12.1%), and -148 ps. Outside the steps named below
    SLVT cells are not used, so timing-driven placement and repair may size
    synthesis's SLVT cells into their RVT or LVT twins. No register is moved
    across a stage boundary, because cell changes close every class in this
    budget. Moving the last level of the lanes' adder tree into the round and
    clip stage would keep both loop counts, and stays in hand should the
    lanes fall short.

Bank clocks
    The tree is built with the eight bank clock gates in it. Each gate then
    moves up its own branch, from its leaf net toward the root, to the first
    net that arrives early enough for its bank to lead the registers' mean
    by 90 ps at SS. It never goes onto the root buffer's net, which drives
    the whole tree and would slow every register through a long wire, so
    the lead is what one or two levels of the branch give, 40 to 60 ps at
    SS. The tree stage prints each bank's lead. The bank to register paths
    gain the lead less the OCV of the branch that is no longer shared, which
    at 45 ps puts the worst near +10 ps before any cell change. The register
    to bank paths give it from their +280 ps. The 78 ps hold requirement at
    the banks' pins (the macro's typical value with the kit's largest hold
    scaling) gains about half the lead at FF, so fewer of the 1,253 hold
    buffers in front of the banks in 2.0 are needed. Hold at the gather,
    corner and save registers loses the same time, which the macro's clock
    to output at FF (about 148 ps) covers.

Clock tree
    The tree's buffers are SLVT, about 330 cells, for a shorter insertion
    delay and less derated clock path outside the common part. The tree
    builder's own skew target stays at 40 ps. The tree stage and the final
    report give the insertion and skew at SS and FF over the registers, and
    the banks' lead apart.

SLVT by slack
    ``flow/slvt.tcl`` runs after setup repair at the clock tree stage, at
    global route and at the ECO stage. It takes the late paths at SS worst
    first and swaps the cells with the largest delay on each to their SLVT
    twin until the path's estimate reaches the target (15 ps after the tree,
    5 ps later), counting 16% gain from LVT and 30% from RVT. The twin has
    the same footprint, so nothing moves. A swapped cell also speeds the
    early paths through it, so a cell whose output keeps less hold slack
    than 15 ps plus its own gain stays as it is, and each stage repairs hold
    after the swap. Each stage stops at its own limit (20%, 22% and 23% of
    the standard cells) so that 2% of the cap stays in hand. Every other
    step, hold repair included, uses RVT and LVT only.

Sizing and placement
    Setup repair keeps its sizing and buffering in RVT and LVT, with the
    margins of 2.1. The floorplan, grid, pin and spare scripts are those of
    2.0, because every class that misses is inside a unit and not between
    them.

Expected SLVT count
    Synthesis gives 5,164 and the tree about 330. The 2,135 cells on the
    late paths of the 2.1 layout at 833 ps bound what SLVT by slack needs
    once synthesis has targeted 833 ps; with 2,500 the block ends near
    8,000 SLVT cells of about 51,000, or 16%.

Hold, clocks, IR and power
~~~~~~~~~~~~~~~~~~~~~~~~~~

Hold is repaired at both corners and in both modes with RVT and LVT buffers,
with 15 ps of margin at global route and 10 ps at the ECO stage as in 2.1,
whose FF hold slack was +11.7 ps in sign-off. SLVT cells sit only on late
paths, whose early arrivals are far from the hold bound. A bank is now
clocked earlier than the registers it feeds, so its read path gains hold
slack at the registers as well as at its own pins.

The tree of 2.1 had an insertion delay of 217 ps at SS (mean of the
registers) with 42 ps of skew, and 110 ps at FF with 21 ps.

Power at 1.2 GHz scales the dynamic part by 909/833. From run 011's
32.3 mW at TT, with 20.2 mW in the banks, the logic's 12.1 mW become
13.2 mW and the banks' Liberty power 4.6 mW, and each bank adds 2.2 mW, for
about 35.4 mW, plus the leakage of the SLVT cells. The static drop follows
the current: 2.04% on VSS and 1.68% on VDD in 2.1 become about 2.2% and
1.8%, inside the 3% limit. These are estimates on the SRAM's typical-only
model, and run 013 gives the measured figures. Sign-off of the 1200 MHz
grade takes each SRAM at its Liberty power plus 2.2 mW, its 2 mW scaled to
the faster clock, and that of the 1.1 GHz grade at plus 2 mW.

The abstract is written from the outline, the pins and an obstruction over
each routing layer's whole area, with no figure taken from the routing, so
it equals the 2.0 LEF byte for byte. The hand-off compares its checksum
with that of the 2.0 abstract.

Compact part
------------

Release 4.0 is a second part of the 3.0 function for the 1.1 GHz grade
(``clk`` at 909 ps, 27.3 ps setup uncertainty), laid out in a die of at most
19,080 um2, 85% of the 2.0 outline. In 4.0 it is laid out from the same
netlist, synthesized for 833 ps, and from 4.1 from its own, synthesized at
909 ps. It has the same RTL, bench and model, and has its own
floorplan, bank placement, grid, pins and abstract. Everything else is as for
1.1 GHz: port delays, ``ed_clk``, scan shift, derates, layers, strap shares,
feed pitch, drop, the SLVT cap, 16 chains, clock gating and the spare rules.
The loop keeps its 13 and 21 cycles, and no RTL change is planned. The 3.0
part stays in the 2.0 outline and is rebuilt unchanged beside it. Its
settings are in ``flow/settings/ipred.tcl`` and the compact part's in
``flow/settings/ipred_compact.tcl``. Both parts share every stage script, and
each part has its own build folder. The part is signed off by
``signoff/ipred_compact.toml``.

Outline
~~~~~~~

The floorplan script reads the area limit from the part's limits and takes
the largest 1.4:1 die within it, with the core rounded down to whole rows and
sites and the 2.16 um margin of 2.0. That gives a core of 416 rows by 2,946
sites, 159.084 x 112.320 um, in a die of 163.404 x 116.640 um (19,059.4 um2,
1.4009:1, 84.9% of 2.0's 22,449.2 um2). The 3.0 netlist's 6,116.3 um2 of
cells and the 5,617.9 um2 of banks fill 65.7% of the core at the floorplan,
against 55.5% in 3.0. The 3.0 layout grew to 7,778.6 um2 of cells by routing
(taps, scan, spares, tree and repairs), which is 75.0% of the compact core
with the banks. Repair at 909 ps needs less sizing than at 833 ps. The 2.1
layout, repaired at 909 ps, ended at 7,544.9 um2 (73.7% here).

Regions
~~~~~~~

The table takes the cell area that each region of the 3.0 layout holds, at
the legal placement after scan stitching and routed, into the same region at
the compact outline. The bank rows keep their 91 um length, their two 12 um
pin channels and their 2 um row keep-out, so the channels keep their size.
The band between the rows falls from 34.3 to 24.3 um (2 um keep-outs left
out), and the east region from 75.0 to 61.1 um wide. Area is the region's
whole area, rows and keep-outs within it included.

=====================  ==============  ==============  ===========================  =======================
Region                 Area 3.0 (um2)  Area 4.0 (um2)  3.0 cells, placed / routed   4.0 density, placed /
                                                       (um2)                        routed
=====================  ==============  ==============  ===========================  =======================
band between the rows  3,189           2,261           1,681 / 1,856                74.4% / 82.1%
east region            9,172           6,864           5,036 / 5,566                73.4% / 81.1%
east edge strip, 5 um  612             562             130 / 147                    23.2% / 26.1%
north pin channels     2 x 528         2 x 528         18 and 20 / 73 and 72        3.6% / 13.7%
south pin channels     2 x 528         2 x 528         18 and 18 / 33 and 33        3.4% / 6.3%
=====================  ==============  ==============  ===========================  =======================

The band holds the write side (720 gather, 520 write-side, 217 set-up, 153
classifier and 97 datapath control registers in 3.0). The east region holds
the rest of the gather (1,962 registers), the lanes (1,536), the front end and
FIFO (657), the shifter (422) and the rest of the write side and set-up. At
3.0's content the two regions together hold 7,422 um2 in 9,125 um2 (81.3%)
once routed. Repair at 909 ps leaves about 230 um2 less than at 833 ps, which
gives about 79%. Placement may share that out between them, since they meet
at the end of the bank rows, but it removes no area. Global placement gets a
target density of 0.80, the 3.0 ratio of target to mean density (0.60 to
0.55) at the compact part's mean of about 0.74 of the free rows outside the
channels. The channels stay closed to logic, as in 2.0, because they carry
the bank pins' wires and their hold buffers. They hold about 1,900 um2 with
little use and are the reserve if the band or the east region overflows.

Macro arrangement
~~~~~~~~~~~~~~~~~

Two arrangements were weighed. Both keep each pair of banks facing one 12 um
pin channel (each bank has its pins on one edge), and both leave the east
region to the shifter, the lanes and the ports.

Rows north and south (2.0 shrunk)
    The above banks form the north row and the left banks the south row, as
    in 2.0, with a band of 24.3 um between them. Each channel opens into the
    band, so the write data and addresses from the arbiter in the band and
    the read data to the gather leave a bank's pins through a channel of
    44 um at most. The fill pins stay above the north channels.

Rows stacked in the south-west
    Both rows stand together in the south-west, the north row directly above
    the south row, with one band of 24.3 um along the north edge. The fill
    enters the band directly, but the south row's channels end at the die's
    south edge, so its 182 bank nets climb through the north row's channels
    as well, 88 um in all.

A bank has 91 wired signals (40 read bits, 40 write bits, 8 address bits,
write and chip enables and the clock; bits 63:40 of the write data are tied
to a constant and those of the read data are unread). A channel with two
banks therefore carries 182 nets, and a north channel also the 81 fill nets
from the pins above it. Its mouth of 12 um offers 333 M3 tracks, about 225
M5 tracks beside the M5 straps and about 155 M7 tracks beside three M7
straps, about 713 vertical tracks in all. The 2.0 arrangement loads a north
mouth to 263 nets, 37%. Stacked rows load the north row's mouths with 364
bank nets and the fill, 51%, and every one of them passes the bank corners
at the band's edge.

East of the rows every read bit goes on to the gather registers, and the
gather's words in the band go on to the shifter. At the end of the rows
(x = 95 um) about 1,050 nets cross toward the east: 234 read bits whose
gather registers lie east, about 720 gather outputs from the band into the
shifter and about 100 recon data and control nets from the east edge to the
write side. Horizontal tracks there are M2, M4 and M6. M6 keeps 86.1% of its
tracks beside the straps. Over the banks M1 to M4 are obstructed, while M6
passes. In the 2.0 arrangement the cut offers 832 M4 and M6 tracks in the
band and 1,180 M6 tracks over the two rows, 2,012 in all, so the crossing
uses about 52% of them (3.0: 2,480 tracks, 42%). M2 is left out as local
wiring. The band's own 834 tracks would be nearly filled by the 820 nets that
start or end in it, so the crossing relies on M6 over the bank rows, which
the first global route must show without overflow. Stacked rows give the same count at the cut, but every net from the
south row also turns at the north row's corner. The 2.0 arrangement is
therefore kept. The shifter's inputs come from registers, so it is not
placed beside the banks.

Pins
~~~~

The pins keep their edges, layers and order from 2.0, and the pin script
places them from the new outline. The east edge (116.640 um, the shorter
one) holds 264 recon and pred pins on M4 over 108.64 um, 0.412 um apart
(2.0: 0.449 um), which is 8.6 M4 tracks. The north edge holds fill over the
two channels at 0.148 um (about three M5 tracks of 0.048 um), the clocks and resets between the
bank row and the mode pins, and 67 mode pins from 70% of the width to 4 um
from the corner, 0.671 um apart. The south edge holds 34 scan pins 4.57 um
apart.

Power grid
~~~~~~~~~~

The straps keep their widths and pitches (M6 13.9% and M7 17.1% of their
tracks, Power). Feed points stay 40 um apart on the M7 straps, but they are
centred on the core. From the first strap, as in 3.0, the east region would
be 37 um from the nearest column. Centred, the VSS columns stand at 20.16 to
140.16 um and the VDD columns at 24.16 to 144.16 um, with rows at 18.32,
58.32 and 98.32 um, 12 points on each rail against 15 in 3.0, and no edge is
more than 23.3 um from a column. The workload at 909 ps drew 32.7 mW in 3.0,
about 47 mA, so each point carries about a quarter more current than in 3.0.
With 3.0's 2.05% (VSS) and 1.76% (VDD) at 909 ps, the drop is expected near
2.6% and 2.2%, inside the 3% limit. These are estimates on the SRAM's
typical-only model. Should a rail pass 3%, the M7 straps can widen up to
about 25% of the tracks.

Spares
~~~~~~

The spare rules are those of Spare cells. The script divides the core into
squares of at most 17.5 um, which at the compact core gives 10 x 7 squares as
in 3.0, now 15.91 x 16.05 um, so every point is nearer a group. The groups
and their area stay about as in 3.0 (78 groups, 242 um2), 1.4% of the
compact core. No new density is needed. At a denser placement more squares
have no free bin of 2.7 um, and a group then goes to the emptiest bin around
its site, up to 5.4 um off in Manhattan distance. A point halfway between
squares is 16.0 um from a site, so with that offset a spare can be up to
21.4 um away, beyond the 20 um that the x2 gates reach within 20 ps. The
rules of 3.0 are kept, since 3.0 itself had 20.6 um at most, and ``make
reports`` gives the largest distance of each function on the routed layout,
which the run record holds against the reach.

Hold buffers
~~~~~~~~~~~~

Of 3.0's 1,926 hold buffers, 932 stood in front of the banks, in the pin
channels, which use 14% of their area in the north row and 6% in the south
row. The channels keep their size, so their buffers fit as before. The other
hold buffers (648 at the inputs and 346 between registers) go into the band
and the east region. At 82% they come at about 0.1 um2 each, about 100 um2,
which the density above includes.

Budget
~~~~~~

The table gives the worst path of each class on the routed 3.0 layout timed
at 909 ps with 27.3 ps uncertainty, from the flow's timing with its own
extraction at SS with 5% OCV, and hold at FF. Sign-off read +97.4 ps at
909 ps on that layout, and the flow about 6 ps less.

==============================  ==========  ======  ==========  ===========================
Class                           Setup (ps)  Depth   Hold FF     Expected cost and fix
                                                    (ps)
==============================  ==========  ======  ==========  ===========================
lane register to register       +91.1       24      +15.7       20 to 40 ps of legalization
                                                                at 81%; repair and SLVT by
                                                                slack
bank to register (gather)       +108.4      8       +139.7      10 to 20 ps of detour
                                                                through the band; none
register to bank                +317.8      8       +19.4       none
coefficient broadcast           +345.7      5       +20.9       longer wire across 61 um of
                                                                lanes; none
fill input to register          +126.4      4       +24.2       none
recon input to register         +146.3      11      +19.7       none
pred output                     +236.8      4       +44.5       none
classifier                      +113.1      16      +17.0       10 to 20 ps of detour; none
shifter window                  +131.7      16      +13.9       10 to 20 ps; none
set-up unit                     +114.3      23      +15.4       10 to 20 ps; none
DC sum                          +106.0      21      +14.6       10 to 20 ps; none
front end                       +146.6      16      +15.5       none
crossing into ``clk``           +644.8      4       none        none
mode stream to register         +585.5      8       +16.3       none
==============================  ==========  ======  ==========  ===========================

Every class has at least 90 ps of setup slack at 909 ps, which covers the
cost of the denser placement with room. The setup margins of repair stay as
in 3.0. The hold margins stay at 15 ps after the tree and at global route
and 10 ps at the ECO stage, because the FF hold of 3.0 at sign-off was
+10.9 ps and a denser placement puts hold buffers further from their pins.
The SLVT cells of synthesis are sized back to RVT and LVT where placement
finds them not needed, as in 3.0, where 1,212 cells (2.3%) stayed, about 330
of them tree buffers and the rest synthesis's SLVT cells that timing-driven
sizing kept. SLVT by slack keeps its share limits (20%, 22% and 23%), and at
909 ps it is expected to swap few cells, so the share should end near 2 to
3% against the cap of 25%.

Trials
~~~~~~

Each trial floorplan is judged at global placement and global route: the
overflow and the congestion map, the placed unit picture and the worst
paths. Detailed routing starts only with no overflow and timing nearly met.
The first trial is the 2.0 arrangement with the settings above. If the band
overflows, the next trial opens the channels' middle to logic. If the east
region overflows, the next trial moves the bank rows' pairs apart to give
the band a share of the width.

Power recovery of the compact part
----------------------------------

Release 4.1 is a new layout of the compact part with the same function, die,
pins and routing obstructions as 4.0, so that a parent takes it in 4.0's
place. The power of its standard cells in the workload at TT, sign-off's
``power_mw`` less ``macro_power_mw``, must be at most 11.0 mW. Everything
else is as for 4.0 (Compact part). The abstract may differ from 4.0's only
in the implant lines that follow the thresholds used. The RTL, bench and
model stay as they are, and the 1200 MHz part keeps its netlist and layout.

Breakdown of 4.0
~~~~~~~~~~~~~~~~

Sign-off's power check of the 4.0 layout, built again from cbcdbfc, gives
32.437 mW, of which 20.225 mW is in the banks (their Liberty power plus
2 mW each), so the standard cells draw 12.212 mW. Clock power is 2.915 mW,
sequential 5.895 mW, combinational 3.402 mW and leakage 1.076 mW, nearly
all of it the banks' (the cells leak 0.045 mW at TT). ``make reports``
writes the tables below from sign-off's instance figures and the routed
netlist (``scripts/power_report.py``).

================  ======  ============  =============  ==========  ======
Group             Cells   Internal      Switching      Total       Share
                          (mW)          (mW)           (mW)
================  ======  ============  =============  ==========  ======
registers         7,610   5.376         0.409          5.793       47.4%
clock buffers     331     1.025         1.690          2.727       22.3%
logic             35,113  1.052         1.606          2.674       21.9%
repair buffers    2,935   0.083         0.402          0.487       4.0%
clock gates       91      0.131         0.053          0.188       1.5%
hold buffers      2,295   0.123         0.052          0.176       1.4%
spare cells       1,848   0.102         0.000          0.105       0.9%
port buffers      426     0.021         0.042          0.063       0.5%
================  ======  ============  =============  ==========  ======

A register's power is mostly internal power, drawn on every clock edge that
reaches it at nearly the same energy whatever its threshold and the clock's
slew, and on each change of its data, so it follows the clock gating of the
RTL. The spare flops are the 0.102 mW of
the spare cells, since they are on the ungated clock (Spare cells).

By unit, each cell that keeps no name of its own is counted with the
nearest register or bank that it feeds. The clock tree and the spares are
left out.

===============================  ======  ==========  ==============
Unit                             Cells   Total (mW)  Registers (mW)
===============================  ======  ==========  ==============
lanes (8)                        15,665  3.699       1.962
store arbiter                    3,577   0.884       0.588
shifter                          2,552   0.816       0.521
store set-up                     2,688   0.743       0.657
gather                           10,985  0.701       0.405
recon buffer                     789     0.383       0.249
output skid                      559     0.307       0.281
bank inputs and gates            1,888   0.229       0
recon writer                     705     0.210       0.096
command queue                    560     0.179       0.173
datapath stages                  401     0.170       0.157
classifier                       1,177   0.156       0.142
coefficients                     1,602   0.140       0.084
front end                        633     0.133       0.128
DC sum                           1,838   0.122       0.102
sequencer                        453     0.105       0.084
fill                             1,218   0.083       0.072
other units and ports            1,064   0.134       0.092
===============================  ======  ==========  ==============

The clock tree is built of 331 SLVT buffers and 91 gates. By level from the
port, the gates at the level of their clock input, with the four commonest
cells of each level:

=====  =====  ==========  ==============================================
Level  Cells  Power (mW)  Cells
=====  =====  ==========  ==============================================
0      2      0.038       BUFx16f
1      14     0.121       BUFx12 5, ICGx4 4, ICGx5 4
2      49     0.349       BUFx12 31, ICGx8DC 8, BUFx4 6
3      82     0.359       ICGx2 24, BUFx8 18, ICGx4 13, ICGx8DC 10
4      227    1.585       BUFx8 114, BUFx4 58, BUFx16f 31, BUFx12 10
5      48     0.463       BUFx8 29, BUFx12 19
=====  =====  ==========  ==============================================

The 114 cells ahead of any gate draw 1.712 mW and the 308 behind gates
1.203 mW. The ungated nets carry 1,971 registers at the full clock rate,
the 91 gates' clock pins (2.2 fF each, 5.9 fF in the 32 ICGx8DC that the
tree sized up, 27 of them in SLVT) and the wires of the upper levels. The tree's wires hold
1.68 pF against 4.34 pF of pins.

=====================  =======  ==========  ======================================
Hold buffers           Count    Power (mW)  Cause
=====================  =======  ==========  ======================================
register to bank       1,204    0.121       SRAM hold of 50 ps at FF with its
                                            derate, against a bank clock only
                                            17.5 ps ahead of the registers at FF
input to register      676      0.041       input delays at the mean arrival and
                                            registers clocked up to 25 ps after it
register to register   415      0.014       skew, +14.8 ps on average at the
                                            checks
=====================  =======  ==========  ======================================

The thresholds: 331 clock buffers and 59 gates in SLVT (2.89 mW), 154
registers in SLVT (0.223 mW) and 760 in LVT (1.026 mW), and in the logic
301 cells in SLVT (0.030 mW), 13,570 in LVT (1.449 mW) and 1,319 repair
buffers in LVT (0.240 mW). The cells leak too little at TT for leakage to
count, so a threshold changes only a cell's internal power and its input
pins' load, and the dynamic power of a cell with less slack changes little.
A what-if of sign-off's power on the 4.0 layout, with its wires and
activities kept and only the cells changed, measures each threshold lever
below.

The 833 ps netlist and its repair made cells faster than 909 ps needs. At
SS with the flow's extraction, 14,095 LVT cells of the logic and the repair
buffers have over 40 ps of setup slack on their worst path (1.608 mW), and
889 LVT and SLVT registers (1.190 mW). Synthesis at 909 ps gives 42,727
cells of 6,102.3 um2, 31,628 RVT, 7,288 LVT and 3,811 SLVT, against
28,701, 8,717 and 5,164 (42,582 cells, 6,116.3 um2) at 833 ps. The layout
sizes synthesis's SLVT cells back to LVT and RVT where placement finds them
not needed, which left 301 in the logic of 4.0.

Levers
~~~~~~

Own netlist
    The compact part is synthesized at 909 ps with the same thresholds
    (RVT, LVT and SLVT) and settings as the 1200 MHz part, in its own build
    folder. CI proves its placed netlist, without its scan output, equal
    to the RTL as it does the 1200 MHz part's, and sign-off proves the
    synthesized netlist. Scan and spares are added by the layout with the
    same rules. Since thresholds draw little, its saving is in the repair
    buffers that 833 ps asked for, 0 to 0.05 mW.

Clock tree
    The 41.6 ps of skew at SS has two causes. The bank gates moved to a
    level 2 net whose arrival (105 to 114 ps) lies after the one they
    needed (about 85 ps), because the climb stops below the root, and the
    tree balances the gated branches against the free ones coarsely at the
    denser placement. The lane path's capture register sits on a leaf
    29 ps earlier than its launch register's. The new tree is built of LVT
    buffers and keeps the gates at their small sizes. The what-if with the
    4.0 tree's buffers and gates in LVT draws 0.273 mW less. The tree
    sized 32 gates up to ICGx8DC, whose clock pin loads the ungated nets
    with 5.9 fF against 2.2 fF and draws 1.64 fJ a rising edge against
    0.65 fJ. With the large gates barred, the tree stage's estimate (the
    placed tree with sign-off's activities of 4.0) is 0.24 mW lower than
    with them. The skew limit stays at 4.0's 40 ps, as a limit of 25 ps
    added buffers on the ungated levels, and every clock net gets twice
    the layer's spacing, which cuts the coupling share of its wires. The
    LVT tree is 50 to 75 ps longer at SS than 4.0's (mean 200 ps), which
    a parent reads in the timing views. The lever is expected at 0.3 to
    0.35 mW.

Bank gates
    The tree is built with the bank gates, which it sizes for their banks,
    and each bank row's four gates are then fed from one LVT buffer of
    their own on the clock port's net, ahead of the root buffer, placed at
    the gates' centre. The buffers that fed only a bank gate are removed.
    The bank clock then leads the registers' mean by 65 to 100 ps at SS and
    35 to 55 ps at FF, against 30 and 17.5 ps in 4.0. The SRAM's hold at FF
    needs 50 ps times the derate of 1.567, plus 8 ps, after its clock, so
    a register to bank path with a short clock to output still needs a
    buffer, and 146 to 296 of the 1,204 stay. The bank to register paths
    gain the lead on setup and keep over 100 ps of hold at FF behind the
    macro's clock to output. The bank gates' enables lose the lead on
    setup and are timed with the rest at the tree stage. The lever saves
    about 0.1 mW of hold buffers and their wires.

Hold at the other classes
    Input registers need buffers where they are clocked after the mean
    arrival that the input delays follow, and register pairs where the
    capture clock is late. Both follow the skew and the OCV of the longer
    tree, so the 1,091 buffers of 4.0 are expected to stay about as many.
    The hold margins stay as in 4.0 (15 ps after the tree and at global
    route, 10 ps at the ECO stage).

Threshold recovery
    A stage after the ECO stage (``flow/recover.tcl``) takes every LVT or
    SLVT cell of the logic and the registers, widest setup slack first, and
    gives it its RVT twin, or an SLVT cell its LVT twin, where the worst
    path through it keeps the setup margin at SS and its hold slack over
    every mode and corner keeps the hold margin. The twins share footprint
    and pins, so no cell moves and no wire changes. The clock tree, its
    gates, the spares and the tie cells keep their cells. A swap also loads
    its driver a little more, so the paths that end under the margin take
    their cells back, and the stage fails if the design's worst setup or
    hold ends under its margin, or under the figure it had before. On the
    4.0 layout the stage swaps 9,687 cells, and the what-if of those swaps
    draws 0.096 mW less.

Placement priced by the registers' clocks
    Global placement can price each register's clock pin by its clock and
    line registers up behind their gates, so that the gated branches and
    the register outputs get shorter. The router takes this as its own
    setting, which stands with the tools (``tools/README.rst``). At the
    tree stage it lowers the estimate of the tree by 0.09 mW and of the
    register outputs by 0.05 mW.

Others
    The coefficient broadcast (112 nets, the longest 83.8 um) draws little:
    its 63 row registers and the 58 buffers and inverters behind them draw
    0.065 mW in all, and the largest driver of any net outside the tree
    draws 0.005 mW, so the switching of the logic is spread over many nets.
    The spare flops stay on the ungated clock by the spare rules.

The margins of recovery are 20 ps of setup at SS and 10 ps of hold at FF,
in the flow's timing with its own extraction. After recovery nearly every
class ends within 1 ps of 20 ps in the flow, and sign-off's timing of the
recovered layouts reads +25.0 to +26.2 ps at SS, so the stage ends about
7 ps clear of the 18 ps (2% of the period) by which sign-off's record lets
a slack move between runs. Hold at FF read the same in sign-off and the
flow in 4.0 (+12.5 and +12.6 ps).

======================  ==============  ==================  ==================
Lever                   Recovery (mW)   Setup at SS         Hold at FF
======================  ==============  ==================  ==================
own netlist             0 to 0.05       none                none
LVT tree                0.27            insertion +50 to    insertion +25 ps,
                                        75 ps, with OCV     with OCV
small gates, spacing    0.05 to 0.1     none                none
bank gates              0.1             bank to register    bank pins gain
                                        gains 35 to 70 ps   20 to 35 ps
threshold recovery      0.1             down to 20 ps       down to 10 ps
placement by clocks     0.1 to 0.15     repair restores     none
sum                     0.6 to 0.7
======================  ==============  ==================  ==================

The layout levers are expected to leave the part near 11.5 mW, short of the
11.0 mW goal by about 0.5 mW. The three trials ended at 12.081, 11.754 and
11.699 mW (run 015), so the part stands in the pending list with 11.699 mW,
and the release goes on from the third trial's layout. What remains is the
registers' clocking: the
registers draw 5.8 mW, most of it at their clock pins on every edge that
their gates pass, and the tree that carries those edges about 2.6 mW. Only
the RTL changes how often a register is clocked, and these items stand open
for a later release, with the share of their clock pins that gating by
their data would save on the 4.0 layout:

* the arbiter's 320 bank data registers take the full clock while their
  data changes in 4.5% of cycles (0.466 mW, about 0.44 mW to save);
* the recon buffer's 160 entry registers are on the full clock
  (0.245 mW);
* the output skid's 96 second-stage registers are on the full clock and
  never change in the workload (0.128 mW, nearly all of it to save);
* the lanes' 1,528 registers are clocked in 71% of cycles (1.96 mW in all).

Release 5.0 takes these items up (Register clock gating).

Trials
~~~~~~

Each trial is judged at the clock tree stage for the tree's skew, insertion
and estimated power, the bank lead, the worst setup path and the hold
buffers that repair adds, and then on the routed layout with sign-off's
power check and sign-off's timing. Detailed routing starts only with no
overflow and setup nearly met. The first trial takes the own netlist, the
LVT tree, the bank gates and the recovery stage, the second the tree built
for power (small gates, spacing, skew limit), and the third placement
priced by the registers' clocks. The levers are priced apart by what-ifs
and tree-stage estimates. If the goal is missed after the three, the part
stands in the pending list with its best figure and cause, and the release
goes on from the best routed layout.

Register clock gating
---------------------

Release 5.0 is a new revision of the RTL in which the register groups that
the power breakdown of 4.1 finds clocked without need are clocked through a
gate opened by their load condition. The function at the ports stays the
same cycle for cycle, and no pipeline stage is added. Both parts are laid
out anew from it: the compact part in 4.0's die, pins and routing
obstructions, with its standard cells at most 11.0 mW in the workload at TT,
and the 1200 MHz part in 2.0's outline, pins and obstructions, at 833 and
909 ps. Every other target of 4.1 and of 3.0.1 (the 3.0 layout with the
SLVT implant obstructions in its abstract) stands. Each part's abstract may
differ from its last release's only in implant lines.

Breakdown of 4.1
~~~~~~~~~~~~~~~~

``make reports`` now lists the registers by group with their clock, from
sign-off's pin activity of the workload (``power.rpt``, register lines). A
fit over all 7,610 registers of the 4.1 layout gives 1.275 uW for a
register that is clocked in every cycle and 1.384 uW for one whose data
changes in every cycle, so a register's clock pin costs 1.275 uW times the
share of cycles in which its clock runs. Where the fit gives more than a
group's whole power, as for the corner samples, the whole is taken. The
change share is the mean over the group's registers of output changes a
cycle, so the bank data change in 8.9% of cycles by this measure. The workload clocks the core in
36,152 cycles, of which 65.6% carry a predicted beat (``pred_valid``) and
2.7% start a block (963 records). The output never stalls in it.

=================================  =====  ======  =======  =======  ===========  =================================
Register group                     Regs   Total   Clocked  Changed  Clock pins   Clock branch
                                          (mW)                      (mW)
=================================  =====  ======  =======  =======  ===========  =================================
lanes, operands (edge 8)           928    1.131   70.9%    12.0%    0.839        lane gate, ``back_enable``
lanes, pair sums (edge 9)          520    0.633   70.9%    14.5%    0.470        lane gate
lanes, results (edge 10)           80     0.107   70.9%    16.7%    0.072        lane gate
arbiter, bank data                 320    0.470   100%     8.9%     0.408        ungated
arbiter, bank addresses            64     0.097   100%     8.2%     0.082        ungated
set-up, block registers            233    0.299   100%     0.6%     0.297        ungated
recon buffer, entry 0              80     0.130   100%     23.6%    0.102        ungated
recon buffer, entry 1              80     0.114   100%     0%       0.102        ungated
command queue, two entries         132    0.170   100%     0.5%     0.168        ungated
output skid, first entry           96     0.150   100%     15.3%    0.122        ungated
output skid, second entry          96     0.128   100%     0%       0.122        ungated
set-up, corner samples             80     0.099   100%     0.9%     0.099        ungated
gather, write selects and block    115    0.152   100%     0.2%     0.146        ungated
front end, record and check        95     0.122   100%     0.5%     0.121        ungated
set-up, command slot               65     0.084   100%     0.5%     0.083        ungated
set-up, extension selects          48     0.063   100%     2.1%     0.061        ungated
=================================  =====  ======  =======  =======  ===========  =================================

The ungated registers sit on the leaves of the free tree, whose 114 cells
ahead of any gate draw 1.461 mW in 4.1 (``power.rpt``), so each one
that moves behind a gate also unloads that tree. The lanes are gated
already, but their one gate opens when any of their three stages holds a
beat, in 70.9% of cycles, while each stage holds one in 65.6%.

Gates
~~~~~

Each group below gets gates of its own through the clock gate wrapper
(``ipred_clock_gate``), as the other gates do, with ``scan_en`` on the
wrapper's test enable, so that every new gate passes the clock in
``shift``. The chains are stitched by location as before and now cross
more gated branches, whose skew hold repair in ``shift`` covers. The lanes'
eight gates give way to 24, so 48 gates in the table are 40 more than in
4.1, 131 in all. A gate opens for the
edge that ends the cycle in which its enable is high, and the enable is the
load condition of that edge. Groups that reset also open their gate while
their reset is low, so that reset clears them as before.

=========================  =====  ===========================================================  ============
Group                      Gates  Enable (load condition)                                      Load share
=========================  =====  ===========================================================  ============
arbiter, bank data         8      recon write, save with write, or fill request to the bank    about 10%
arbiter, bank addresses    8      any request to the bank (recon, gather, save, fill, and the  about 15%
                                  corner request on the left banks)
lanes, one gate a stage    24     the stage's operands valid and no stall (``stage_valid``     65.6%
                                  bits 3, 4 and 5)
set-up, block registers    1      ``state == PREPARE``                                         2.7%
set-up, corner samples     1      ``corner_arrived``                                           under 2.7%
recon buffer, each entry   2      4.1's load select of the entry, or reset                       65.6% and 0%
command queue, each entry  2      4.1's load select of the entry, or reset                       2.7%
output skid, each entry    2      4.1's load select of the entry, or reset                       65.6% and 0%
=========================  =====  ===========================================================  ============

The bank data and addresses take the requests, not the grants, because the
fill grant depends on every other request of every bank and would put the
grant logic on the recon write path. A request that is not granted loads
the register without a bank access, which the bank never sees. The command
slot (65 registers) is left on the free clock for the same reason: its load
condition is the slot's own ready, which takes the gather's and the save's
state. The gather's, the front end's and the extension registers draw
0.33 mW in all and stay for a later release.

What the registers hold
    In the recon buffer, the command queue, the output skid and both
    set-up groups the RTL of 4.1 already held these registers when they
    did not load, so their contents are the same as 4.1's in every cycle,
    with any input, valid low or high. The bank data and addresses were
    loaded in every cycle in 4.1 and now keep the last request's values. A
    bank reads its address only on an access and its data only on a write,
    and each access follows the request that loaded them in the cycle
    before, so no bank and no port sees the difference. The lane stages
    were loaded in 4.1 whenever any of the three held a beat, so a stage
    took the previous stage's stale values behind the last beat of a run.
    Now it keeps its last beat. Its values reach ``out_data`` only through
    the result stage, and the output skid takes ``out_data`` only while
    ``out_valid`` is high, which follows the result stage's own load.

Resets
    A core reset clears the recon buffer, command queue and output skid
    entries through their gates, which the reset term opens, in the same
    edges as in 4.1. The entropy-decoder reset clears the command queue
    through ``active``, which holds its reset term. The set-up, arbiter and
    lane groups have no reset: in reset their enables are low, since the
    states, requests and valid flags that make them are reset, and the
    first load after a reset comes with the first request or beat, in the
    edge that also sets the matching ``bank_read``, ``bank_write`` or valid
    flag.

Enable paths
    Each enable is computed in the cycle before the edge that it opens,
    from registers and, for the recon buffer and the output skid, from the
    ports ``recon_valid`` and ``pred_ready``. It ends at the gate's enable
    pin, whose clock comes 61 to 91 ps before the registers' (the lane
    gates at 118 ps against 188 to 198 ps at SS in 3.0, and at 174 to
    190 ps against 251 to 265 ps in 4.1), and the gate's set-up comes on
    top. Each enable is also the select of the hold mux or data mux that it
    replaces, whose path to the registers is longer by the mux and its
    fan-out of 40 to 96 bits, about 30 ps. The enable's slack is therefore
    estimated as the register path's slack, less the gate's lead of 75 ps,
    plus that mux. The table gives the register paths of the 3.0 layout at
    833 ps and the estimate at each period, 909 ps adding 73.7 ps to 3.0's
    paths (the 4.1 layout's slacks were brought down to 20 ps by its
    recovery stage and read nothing here). The compact part's own netlist
    and tree differ from 3.0's, so its column is a guide only.

=======================  =========================  ==============  ============  ============
Group                    Start of the worst path    Register slack  Enable slack  Enable slack
                                                    at 833 ps       at 833 ps     at 909 ps
=======================  =========================  ==============  ============  ============
arbiter, bank data       recon writer position      73.4 ps         about 28 ps   about 102 ps
arbiter, bank addresses  fill count                 79.5 ps         about 34 ps   about 108 ps
recon buffer entries     ``recon_valid`` port       72.6 ps         about 28 ps   about 102 ps
command queue entries    front end check register   78.8 ps         about 34 ps   about 108 ps
output skid entries      ``pred_ready`` port        119.8 ps        about 75 ps   about 149 ps
set-up and lanes         state and valid registers  over 300 ps     over 200 ps   over 280 ps
=======================  =========================  ==============  ============  ============

At a lead of 91 ps the recon buffer's and the bank data's enables end
near 12 ps at 833 ps, under the 17 ps margin, before repair. The flow times
every enable pin with the built tree from the tree stage on, so repair sizes
and places each gate beside its logic with the real lead. The enables are
judged at the tree stage of each trial and listed in the class report
(``enables``), and sign-off's slack times them in every scene.

Savings
    Each group's saving is its clock pins' power times the share of
    clocked cycles in which it no longer loads. The 40 new gates take
    about 1.35 uW each on the free clock (the 91 gates of 4.1 draw
    0.123 mW), and the free tree loses nearly 1,200 leaves, which is
    estimated at 0.2 to 0.4 mW from its 1.461 mW. The 1200 MHz part's
    savings are the compact part's times 909/833.

=========================  =====================  ======================
Group                      Compact part (mW)      1200 MHz part (mW)
=========================  =====================  ======================
arbiter, bank data         0.367                  0.400
arbiter, bank addresses    0.070                  0.076
set-up, block registers    0.289                  0.315
set-up, corner samples     0.097                  0.106
recon buffer               0.137                  0.149
command queue              0.164                  0.179
output skid                0.164                  0.179
lanes                      0.103                  0.112
new gates                  -0.054                 -0.059
registers, sum             1.337                  1.459
free tree                  0.2 to 0.4             0.2 to 0.45
=========================  =====================  ======================

The compact part is therefore expected at 11.699 mW less 1.54 to 1.74 mW,
plus about 0.1 mW that its recovery stage saved and that 5.0 gives up
(below), so at 10.06 to 10.26 mW, 0.74 to 0.94 mW under the goal. Run 016
reached 9.992 mW. The
1200 MHz part's standard cells drew 13.599 mW at 833 ps and 12.471 mW at
909 ps in 3.0 (run 015), and are expected near 11.9 mW and 10.9 mW. Neither
part has a power goal other than the compact part's.

Threshold recovery
    In 4.1 the recovery stage swapped 11,788 cells for 0.096 mW. In the
    flow's timing at SS, 32 endpoints lay within 5 ps of its 20 ps margin
    before it (6 of them under the margin, which it did not touch) and
    391 after it (4 under), out of 286 and 1,379 endpoints within 60 ps.
    With the gating the power goal no longer needs the stage, and a layout
    with twelve times as many endpoints near the margin is more likely to
    lose the 18 ps (2% of the period) that this release requires in
    sign-off's figures when a small change moves it.
    The stage is dropped: the compact part ends at the ECO stage, as the
    1200 MHz part does, and its script leaves the flow (4.1 rebuilds from
    its own commit).

Function at the ports
    The locked bench runs on the RTL and on both parts' netlists.
    Beyond it, ``make lockstep`` runs every run of the locked bench on a
    top that holds the 5.0 and the 4.1 RTL side by side, with the same
    inputs, and compares every output port of both in every cycle after
    reset. ``make unit-proof`` proves each changed unit whose registers hold
    4.1's values in every cycle equal to its 4.1 RTL after synthesis, and
    ``make unit-equiv`` checks the arbiter and the lanes, whose registers
    differ while they do not load, against their 4.1 copies in a bounded
    formal run from reset (the bank data and addresses when the bank reads
    them, the lane's result when valid). Each check is seen to fail on a
    copy with one enable changed. Both parts' netlists are proved equal to
    the new RTL. These three checks compare 5.0's own sources, so
    ``make release-5.0-checks`` runs them in a clone at commit 7cad4f7.

Trials
    The compact part goes first: synthesis and gate count at 909 ps, then
    the layout judged at placement and at the tree for timing, skew, hold
    buffers and the enable paths, then routed and priced by sign-off's
    power check. The 1200 MHz part follows at 833 ps with the same checks.
    The flows and their settings are 4.1's and 3.0's, except for the
    dropped recovery stage.

Power
-----

M1 and M2 carry the standard-cell rails. M5 straps cross the SRAMs' M4 supply
pins and the core. M6 straps use at most 20% of M6 tracks and M7 straps at
most 30% of M7 tracks.

=======  =============  ==================  =====================
Layer    Strap width    VDD-VSS pair pitch  Tracks blocked
=======  =============  ==================  =====================
M5       0.120 um       5.40 um             vertical, under M6
M6       0.288 um       6.48 um             13.9% of M6 tracks
M7       0.544 um       8.00 um             17.1% of M7 tracks
=======  =============  ==================  =====================

A track counts as blocked when a minimum-width wire on it would come closer
to a strap than the wide-metal spacing (0.072 um), as
``scripts/check_targets.py`` measures on the routed DEF. The widths follow
the drop: a bank pair draws about 15 mA at its Liberty power plus 2 mW each,
which the M7 and M6 straps within one 40 um feed cell carry to the bank's M4
pins through the M5 straps over the bank. VDD and VSS are fed at points on the M7 straps on a
40 um grid, which sign-off takes as the power sources. The static drop limit
is 3% of the supply on each rail, with each SRAM at its Liberty power plus
2 mW. The SRAM clock pin alone costs 2.7 pJ a cycle, so each bank's clock is
gated by its accesses.

On the routed block of release 2.0 (run 011) the workload draws 32.3 mW at
TT, 20.2 mW of it in the eight SRAMs at their Liberty power plus 2 mW each,
which is 46.1 mA from the 0.70 V supply. With each rail fed at its 15 points
on the M7 straps, the worst static drop is 14.3 mV (2.04%) on VSS and
11.8 mV (1.68%) on VDD, both at the supply nodes of above banks. At the
banks' supply nodes the drop lies between 7.3 and 14.3 mV. Release 1.0
(run 009) drew 32.1 mW, with 2.04% on VSS and 1.79% on VDD. These power,
current and drop figures
rest on the SRAM's typical-only model and are estimates. ``make reports``
writes them, with the strap track shares, to ``build/reports/``.
