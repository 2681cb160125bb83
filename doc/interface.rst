Interface of ipred
==================

Every transfer is valid/ready. A beat moves on a rising edge of its clock on
which both are high. Ready never depends combinationally on valid, and no
output depends combinationally on an input. Prediction arithmetic is defined
in ``plan.rst``.

Ports
-----

==================  =====  =====  ============  =====  ==========================================
Port                Dir    Width  Clock         Edge   Function
==================  =====  =====  ============  =====  ==========================================
clk                 in     1      core          north  833 ps core clock, 909 ps in the 1.1 GHz grade
rst_n               in     1      async         north  core reset, active low
ed_clk              in     1      entropy dec.  north  1667 ps mode-stream clock
ed_rst_n            in     1      async         north  entropy-decoder reset, active low
mode_valid          in     1      ed_clk        north  record valid
mode_data           in     64     ed_clk        north  record
mode_ready          out    1      ed_clk        north  record accepted
fill_valid          in     1      clk           north  fill beat valid
fill_data           in     160    clk           north  sixteen 10-bit samples
fill_ready          out    1      clk           north  fill beat accepted
recon_valid         in     1      clk           east   reconstructed beat valid
recon_data          in     96     clk           east   eight samples and tag
recon_ready         out    1      clk           east   reconstructed beat accepted
pred_valid          out    1      clk           east   predicted beat valid
pred_data           out    96     clk           east   eight samples and tag
pred_ready          in     1      clk           east   predicted beat accepted
scan_en             in     1      static        south  scan shift enable
test_mode           in     1      static        south  test mode
scan_in             in     16     clk, ed_clk   south  scan chain inputs
scan_out            out    16     clk, ed_clk   south  scan chain outputs, 0 unless test_mode
==================  =====  =====  ============  =====  ==========================================

In functional mode ``scan_en`` and ``test_mode`` are 0 and ``scan_out`` is 0.

Records
-------

``mode_data[63:62]`` gives the record kind. Fields are unsigned. A record with
an illegal field is discarded whole and changes nothing. A store-only block
record of legal size is the one exception: it keeps its recon beats (below).

====  ======================  ==============================================
Kind  Record                  Notes
====  ======================  ==============================================
0     configuration
1     superblock start
2     block
3     none                    illegal
====  ======================  ==============================================

Configuration
~~~~~~~~~~~~~

=========  ===============================  =====================================
Bits       Field                            Legal values
=========  ===============================  =====================================
61:48      picture width in luma minus 1    any (1 to 16384 samples)
47:46      bit depth                        0 = 8 bits, 1 = 10 bits
45:44      chroma format                    1 = 4:2:0
43         multiple reference lines enable  any
42         classifier enable                any
41         wide-angle enable                any
40:0       reserved                         ignored
=========  ===============================  =====================================

The picture width gives the number of superblocks in a row,
``ceil(width / 256)``, which decides whether a superblock's fill carries an
extension. A configuration packet takes effect for the records after it.

Superblock start
~~~~~~~~~~~~~~~~

=========  ===============================  =====================================
Bits       Field                            Legal values
=========  ===============================  =====================================
61:56      superblock column ``sb_x``       below the superblocks in a row
55         left available                   0 at a row or tile start; 1 needs
                                            ``sb_x > 0``
54:0       reserved                         ignored
=========  ===============================  =====================================

Block
~~~~~

=========  ===============================  =====================================
Bits       Field                            Legal values
=========  ===============================  =====================================
61:60      component                        0 luma, 1 Cb, 2 Cr
59:52      ``y0`` in the superblock         multiple of 4; ``y0 + H`` at most 256
                                            (chroma 128)
51:46      ``x0 / 4`` in the superblock     ``x0 + W`` at most 256 (chroma 128)
45:43      ``log2(W) - 2``                  0 to 4
42:40      ``log2(H) - 2``                  0 to 4, aspect ratio at most 4
39:38      mode                             0 directional, 1 DC, 2 smooth,
                                            3 store only
37:30      angle index                      0 to 128 (checked only when
                                            directional)
29:28      reference line                   any
27         above available                  any
26         left available                   any
25:23      above-right count, 4-sample      0 to 4 (checked only when
           units                            predicted)
22:20      below-left count, 4-sample       0 to 4 (checked only when
           units                            predicted)
19         save right                       any, but the last block of a
                                            superblock carries no save bit
18         save lower                       as save right
17:0       reserved                         ignored
=========  ===============================  =====================================

A store-only block (mode 3) is a block that this unit does not predict, such
as an inter block. The unit sends no pred beat for it and uses its recon beats
only to update the stored edges and the corner table. Its angle, reference
line, availability bits and counts are ignored and not checked. Its component,
position, size and save bits are used and checked as for any block. Every
block of a picture needs a record, in decoding order, whether this unit
predicts it or not, because the stored edges of later blocks come from it.

A store-only record whose size is legal (both size fields 0 to 4, aspect ratio
at most 4) always keeps its place in the recon stream. When the unit discards
it, because it comes before the restart point or has an illegal component or
position, the unit still takes its recon beats in record order and drops them.
It then changes no stored edge and no corner entry. A store-only record of an
illegal size has no defined number of beats, so the entropy decoder must never
send one. If it does and the adder sends beats for it, the recon stream is out
of step until a core reset, which the adder shares. An entropy-decoder reset
does not recover it.

The availability bits, counts and save bits come from the entropy decoder's
knowledge of the partition. Above available is 0 at the picture top, left
available 0 at the picture's or a tile's left edge. The counts give how many
decoded samples exist beyond the block along the above row and the left
column. ``plan.rst`` defines the save bits.

Records are taken in order. Blocks are predicted one after another in record
order. After a restart, every record is discarded until a configuration packet,
and then every record but a configuration packet until a superblock start with
left available 0. The entropy decoder must not send a superblock start that
will be discarded, because its fill would be taken by the next superblock
(``plan.rst``, Front end and restart).

Fill beats
----------

``fill_data[10n+9:10n]`` is sample ``n``. Samples ``4r`` to ``4r+3`` are
columns ``4g`` to ``4g+3`` of the row ``r + 1`` above the superblock. The beat
order after each superblock start is given in ``plan.rst`` (Fill). Values of 8-bit
video are in the low bits. The source offers a beat only once all its samples
are reconstructed. ``fill_ready`` is low while no fill is open, while the
unit holds two beats that it has not yet written, and during a core reset. A
superblock start's fill can open before the blocks ahead of its record have begun (``plan.rst``,
Fill).

Predicted and reconstructed beats
---------------------------------

``pred_data`` and ``recon_data`` share one layout. Bits ``10l+9:10l`` hold
sample ``l`` (0 to 7) of the beat, and bits 95:80 the position tag.

=========  ==============================  ======================================
Tag bits   Luma                            Chroma
=========  ==============================  ======================================
15         orientation (0 row, 1 column)   orientation (0 row, 1 column)
14         0                               1
13:6       line (8 bits)                   13: 0 Cb, 1 Cr; 12:6 line (7 bits)
5:0        start / 4 (6 bits)              5: 0; 4:0 start / 4 (5 bits)
=========  ==============================  ======================================

For a row beat the line is the row ``y0 + y`` and the start is the column
``x0 + 8g`` of sample 0. For a column beat the line is the column ``x0 + y``
and the start is the row ``y0 + 8g`` of sample 0. Samples past the end of
a 4-sample line are 0.

Recon beats belong to blocks in record order. A predicted block owns exactly
one recon beat for each of its pred beats, in the same order and with the same
tag, its samples being the predicted samples plus the residual, clipped to the
bit depth. The adder sends it only after the pred beat that it answers. A
store-only block owns ``H x max(1, W/8)`` row beats in the order of a
vertical-class block, with row tags and with samples past the end of a
4-sample row at 0. The adder may send them at any time after the beats of the
block before it and after the ``ed_clk`` edge on which the block's record
transfers on the mode stream, but never earlier. The unit takes the position
of a recon beat from its order, not from its tag. When a beat arrives before its block takes beats, it waits
in the recon input buffer and ``recon_ready`` stays low until the block has
taken it, so at most one beat waits.

``recon_ready`` is low during a core reset and while a beat waits for a block
that does not take beats yet. ``pred_valid`` stays high until the beat transfers, and the beat
does not change meanwhile.

Throughput and latency
----------------------

Counting transfer edges, the first pred beat of a block up to 8 x 8 transfers
at most 13 edges after the last recon beat of the block before it, predicted
or store-only, when ``pred_ready`` is high, the block's record has transferred
at least 10 ``clk`` cycles before the last recon beat of the block before it,
and the fill source offers each fill beat as soon as ``fill_ready`` allows it.
The fill brings at most one beat a cycle, so a block of a row start other
than the first luma, Cb and Cr blocks at ``(0, 0)`` also waits until the fill
has written its own columns. Under the same conditions, a larger block sends
its first pred beat at most 83 edges after the last recon beat of the block
before it. Back-to-back 8 x 8 blocks take 20 cycles each with an adder that
returns each beat one cycle after it transfers.

Where requests meet
-------------------

==========================================  ============================================================
Case                                        Outcome
==========================================  ============================================================
recon write and a gather read of one bank   cannot occur: a block gathers only after the previous
                                            block's last recon write
recon write and a fill write of one bank    recon write first; the fill beat's word for that bank waits,
                                            and its words for free banks are written
gather read, save or corner access and a    the other access first; the fill beat's word for that bank
fill write of one bank                      waits
save of an entry and corner read of the     the save comes after the block's own corner read; the next
same entry                                  block's corner read comes after the save
FIFO full                                   ``mode_ready`` low; the record waits
FIFO empty                                  the front end idles; no partial record is ever read
``pred_ready`` low                          the beat holds; the pipeline stalls within two beats, which
                                            the skid buffer takes; nothing is lost or repeated
recon beats late                            the next block waits for the previous block's last recon
                                            write
recon beats of a store-only block early     the first waits in the recon input buffer and
                                            ``recon_ready`` is low until the blocks before it have
                                            taken their beats and its saves are made
store-only record discarded, legal size     its beats are taken in record order and dropped
fill beats late                             a block waits for the above-group words that its gather
                                            reads, in a row start for the own groups of its columns,
                                            and at ``(0, 0)`` for its component's corner beat; no
                                            other block waits
==========================================  ============================================================

Resets
------

======================  ====================================================================
Event                   Outcome
======================  ====================================================================
``rst_n`` low           every output port of the core side is idle: ``pred_valid``,
                        ``recon_ready`` and ``fill_ready`` low; ``mode_ready`` low; the
                        FIFO empties on both sides; stored edges, configuration and blocks in
                        flight are lost
``rst_n`` high again    ``recon_ready`` rises on the third ``clk`` edge after ``rst_n``
                        rises (two synchronizer stages, then its register); the unit
                        discards records until a configuration packet and then a
                        superblock start with left available 0; ``mode_ready`` rises only
                        when both sides are out of reset
``ed_rst_n`` low        ``mode_ready`` low; the FIFO empties on both sides; records in
                        flight and in the command queue are lost; a predicted block held
                        by the edge store finishes with its pred beats and recon writes
                        if its gather has begun, and is dropped otherwise; a held
                        store-only block is dropped, whatever beats it has taken; while
                        the reset lasts on the core side, recon beats that no finishing
                        predicted block owns are taken and dropped; a held superblock
                        start whose fill has not opened is dropped; ``fill_ready`` stays
                        low for an open fill that has taken no beat, which is then
                        closed; the fill source drops every fill not yet begun
``ed_rst_n`` high       the unit waits for the restart point above; ``mode_ready`` rises
again                   once both FIFO sides are out of reset and every block that the
                        unit kept has taken its last recon beat
======================  ====================================================================

The fill source and the adder follow the entropy decoder's reset. From the
first ``clk`` edge at which it sees ``ed_rst_n`` low, the fill source sends
no first beat of a fill and withdraws one that it offers, and the adder sends
no further beat of a store-only block and withdraws one that it offers. The
adder keeps returning a beat for every pred beat. At most two beats are held in
the recon input buffer, and the reset lasts at least seven ``clk`` cycles on
the core side, so every stray beat is dropped before the reset ends there.

A block that the unit keeps through an entropy-decoder reset still owns the
next recon beats, while the adder, which restarted with the entropy decoder,
knows nothing of it. The unit therefore keeps the read side of the FIFO in
reset until every kept block has taken its last recon beat, so ``mode_ready``
stays low until then. No record after the reset can transfer before that, and
with the rule above no beat of a store-only block after the reset can arrive
before the kept blocks are complete.

No port accepts a transfer while the logic behind it is in reset. Each ready
output is its register ANDed with the synchronized reset of its side, which is
asserted asynchronously, so a ready output falls as soon as a reset is
asserted. A transfer in the first cycle in which a ready output is high again
is taken normally. Each reset must be held low for at least four cycles of the
slower clock.
