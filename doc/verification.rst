Verification
============

The unit is checked by a self-checking top-level bench written from the
specification, by the sign-off command's own checks on the RTL and the
netlists, and by the project's checks of what sign-off does not measure.

Bench
-----

The bench (``tb/ipred_tb.sv``) keeps the whole reconstructed picture and
predicts every block with the reference model (``model/ipred_model_pkg.sv``)
from that picture, never from a copy of the edge store, so faults in the bank
map, the corner table and the fill show as mismatches. Its adder returns each
pred beat one cycle after it transfers, with a random residual, and puts the
result back into the picture at the positions that the beat's tag gives. For
a store-only block it writes random content into the picture and sends it as
row beats, mostly right after the previous block's beats and sometimes late.

The adder sends no beat of a store-only block before the ``ed_clk`` edge on
which the block's record transfers. A prompt store-only block has its first
beat offered from that edge itself when the blocks before it have all their
beats, so the beat transfers at the next ``clk`` edge and waits in the recon
input buffer while the record crosses the FIFO. A discarded store-only record
of legal size gets random beats with row tags, which the unit must take in
order and drop and which never reach the picture. After an entropy-decoder
reset the adder knows nothing of a block that the unit keeps, so it sends the
beats of a new store-only block as soon as that block's record has
transferred. The fields that a store-only record ignores are random, with
counts of 0 to 7.

==================  ==================================================================
Run                 Content
==================  ==================================================================
workload            back-to-back 8 x 8 luma blocks across superblock boundaries and two
                    row starts, with Cb and Cr blocks at each row start; prints
                    ``FIGURE loop_cycles`` and ``FIGURE cycles_8x8``
angles              all 129 angles on all four lines, every block size, wide angles
partitions (x2)     random trees with 4 x 4 splits, zone-2 angles, all lines, all
                    components
large               16 x 16 to 64 x 64, both classes, lines 0 and 3, zone-2 angles
dc_smooth           DC and smooth at every size, 8 and 10 bits
stalls (x2)         ``pred_ready`` low and toggling, recon late, fill late
config              configuration changes between blocks, picture edges, a picture one
                    superblock wide, illegal records among which store-only records of
                    legal size whose beats are dropped, a late fill under a top-row
                    block
resets              each reset alone in mid-traffic, four store-only records of legal
                    size before the restart point of a core reset (one at (0,0), one past
                    the superblock's edge), whose 44 beats are dropped in order, short
                    resets in both orders, a reset just before a valid beat on every
                    port and an entropy-decoder reset just before the first beat of an
                    open fill, which is still taken so that the fill runs to its end,
                    the first transfer after each reset, the release latency
                    of ``recon_ready``, stray recon beats dropped in an entropy-decoder
                    reset, an entropy-decoder reset 2 to 6 cycles after the last recon
                    beat of a block, which catches a later record in its set-up cycle,
                    and superblock 6's first fill beat offered at an entropy-decoder
                    reset followed by a new picture
store_only (18)     inter block A at (0,0) with intra B predicted from its right
                    columns and C from its bottom rows on every line, random trees
                    with a third of the blocks store-only (in the second tree the
                    records come with gaps and the store-only blocks are prompt),
                    entropy-decoder resets with a store-only block holding 6 of its 32
                    beats and with one waiting for its corner beat, a store-only block
                    with an above-right count of 7 whose edges are read, two discarded
                    store-only records of legal size between predicted blocks, and a
                    32 x 32 block at step -8 kept through an entropy-decoder reset four
                    cycles into its gather, followed by a restart whose first block is
                    store-only and whose later blocks read its edges and the kept
                    block's right columns; its random trees (seed 18) hold a 4 x 4
                    store-only Cr block with early beats as the last block of a
                    superblock, before a horizontal-class Cb block at (0, 0) of the
                    next
directed            column tags of every component at both ends of the superblock,
                    32 x 32 at step -8 on line 0 and 64 x 64 at steps -32 to -30 on
                    line 3, step 32 and wide angles up to step 96 on line 3 with
                    samples past ``M[Kend]`` unlike the repeat, and ``pred_ready`` low
                    from every offset of 0 to 20 cycles after the record of 42 large
                    blocks while the next fill waits, then the row starts, the
                    extension reads, the superblock starts taken early and the
                    row starts after short last coding blocks below
==================  ==================================================================

Runs of ``store_only`` with seeds 1 to 40 found the loop at 14 and 15 edges
on seven seeds, each where a small store-only chroma block with early beats
ended a superblock: the set-up spent two cycles on the superblock start. The
set-up now takes that start without a cycle of its own, and all 40 seeds
pass. The design's ``store_only`` run now uses seed 18, which gave 15 edges,
in place of the default seed, because sign-off allows at most 12 runs.

Each run checks every beat, reads each tag against the tag table, finds no
tag twice in a block, and fails on a pred beat for a store-only block. It
checks the 13-edge loop bound on blocks up to 8 x 8 whose inputs were ready,
after predicted and store-only blocks alike, checks that no transfer happens
while its side is in reset, and stops on a watchdog.

A block's inputs are ready when ``pred_ready`` stays high from the last recon
beat before it, its record transferred at least 16 ``clk`` edges before that
beat, and the fill is ready as the table below gives. A fill beat is held
back when the source leaves ``fill_valid`` low while the fill has beats
left, because of a gap, a pause or a line-buffer word not yet final. The
interface's bound asks for the record 10 cycles ahead (``interface.rst``,
Throughput and latency), so a block whose record transfers 10 to 15 edges
ahead is not judged by the bench.

============================  ====================================================
Block                         Fill ready when
============================  ====================================================
any block                     every fill beat that the block waits for has been
                              taken by the last recon beat before it
a block at (0,0) of a row     its fill is the first still open, and the source
start, in any component       has held back no beat of it; a beat held back later,
                              before the block's last needed beat transfers,
                              takes the block off the bound
============================  ====================================================

The second row counts the first luma block of a row start and the Cb and Cr
blocks at (0,0) after it, which the fill's interleaving serves within the
bound. A block further into a row start needs more own groups than the fill
can bring in 13 edges and is judged only by the first row. When the bound
fails on a block whose fill was still coming, the message gives the
transfer edges of its fill beats, counted from the last recon beat. The
``workload`` run's ``FIGURE loop_cycles`` is the longest loop over the blocks
that the bound judges and the blocks after a predicted block whose recon
beats each came one cycle after their pred beats. Every run prints how many
blocks the bound judged while their fill was still coming.

On 5.0 the wider count adds no block in the existing runs, whose row starts
have their fill taken by the last recon beat before the first block, so
their figures are unchanged at 833 ps and at 909 ps. Only the row starts of
the ``directed`` run below add blocks (three of them judged while their fill
was still coming).

==========================  =======================  =======================
Run                         Bound judged, longest    ``loop_cycles``,
                            (833 ps / 909 ps)        ``cycles_8x8``
==========================  =======================  =======================
workload                    923, 12 / 923, 12        12, 20.00
angles                      3843, 12 / 3843, 12
partitions                  10279, 12 / 10279, 12
partitions, seed 9          10415, 12 / 10415, 12
large, stalls (x2)          none
dc_smooth                   288, 12 / 288, 12
config                      2724, 12 / 2724, 12
resets                      2565, 12 / 2702, 12
store_only, seed 18         5471, 13 / 5510, 13
directed, up to its row     169, 12 / 169, 12
starts
==========================  =======================  =======================

A block may start while beats of a discarded store-only record before it are
still to come, because such a record owns no stored edge. The loop bound is
not checked across one.

After an entropy-decoder reset the bench fails when ``mode_ready`` is high at
an ``ed_clk`` edge while a predicted block from before the reset still owes
recon beats, and when such a block sends its first pred beat after
``mode_ready`` has risen. Once both resets are high and no kept block owes a
beat, ``mode_ready`` must rise within 8 ``ed_clk`` edges, counted from the
first edge that sees this to the first that sees ``mode_ready`` high. The runs
measured at most 5.

A recon transfer in the first cycle of ``recon_ready`` after a core reset is
not tested. No store-only beat may come before its record, and no record can
transfer before ``mode_ready`` rises, which is later than ``recon_ready``.

Row starts
~~~~~~~~~~

The ``directed`` run ends with six row starts in a picture 256 samples wide,
at 10 bits with every enable on. Each follows a superblock of store-only
blocks, luma, then Cb, then Cr, whose beats wait in the recon input buffer
as the interface allows. The first luma block of the row start is 8 x 8 at
angle 100, above available and left unavailable, with both save bits, and the
Cb and Cr 4 x 4 blocks of the same coding block follow it. The fill source
offers the row start's fill from the cycle after its superblock start
transfers and never holds a beat back. Each of the three blocks is judged
on the 13-edge bound from the last recon beat before it, however many fill
beats the unit has taken by then, and the bench stops on a bound missed.
``+test=row_start`` runs these cases alone.

=====================  ===========  ===========  ===========  ===========
Last block before the  Luma         Luma, 5.0    Luma, 5.1    Cb and Cr,
row start              above-right  (edges)      (edges)      5.0 and 5.1
                       count
=====================  ===========  ===========  ===========  ===========
store-only Cr 4 x 4    2            17           13           12
store-only Cr 4 x 4    0            14           13           12
store-only Cr 8 x 8    2            16           12           12
store-only Cr 8 x 8    0            13           12           12
predicted Cr 4 x 4     2            13           12           12
predicted Cr 4 x 4     0            12           12           12
=====================  ===========  ===========  ===========  ===========

Release 5.0 takes the superblock start only when the store-only Cr block
begins, so the luma block waits for fill beat 7, its above-right words. The
run fails on 5.0 at 833 ps and at 909 ps with the first case::

    block 434 (component 0 superblock (0,2) at (0,0) 8x8 mode 0 angle 100 ... counts 2/0 saves 1/1 ...)
    took 17 edges from the last recon beat of store-only block 433 (component 2 superblock (0,1) at
    (124,124) 4x4 mode 3 ... saves 0/0 ..., beats sent early) to its first pred beat, with its fill
    offered from the superblock start (fill beats 0 to 7 on edges -3 -2 -1 0 1 3 4 5)
    BENCH FAIL

Release 5.1 takes the start past the blocks that wait before it (``plan.rst``,
Fill), and every case meets the bound at both periods.

The general bound judges these blocks (the second row of the table above).
The run also judges each of them directly and fails with a bench error if a
case was not judged, so that a change of the record or fill timing cannot
leave a case unchecked.

Extension reads
~~~~~~~~~~~~~~~

After the row starts, the ``directed`` run builds two pictures 768 samples
wide, three superblocks a row, at 10 bits with every enable on. The first two
superblocks of the row are covered by store-only 64 x 64 coding blocks in
Z-order, each a luma block followed by its Cb and Cr 32 x 32 blocks, with the
save bits of the decoded region. The third is covered in the same way up to
the coding block at (192,0). The adder sends store-only beats as soon as the
interface allows, and the fill source holds no beat back. The second
superblock's fill carries the third superblock's columns as its extension,
into the half whose words the first superblock's last block writes with its
bottom rows.

======================  ============================  ==============================
First superblock ends   Reader in the third           5.0
with                    superblock
======================  ============================  ==============================
Cr (96,96) 32 x 32      Cr (96,0) 32 x 32, angle 110  44 of 128 pred beats wrong
luma (192,192) 64 x 64  luma (192,0) 64 x 64,         512 of 512 pred beats wrong
(chroma before luma)    angle 110
======================  ============================  ==============================

Each reader is predicted from the row above with above and left available
and counts of 0. The bench checks every beat of a reader before it stops, and
names the wrong beats. ``+test=extension`` runs both cases alone. Neither
``row_start`` nor ``extension`` is a run of its own in ``design.json``,
because sign-off takes at most 12 runs. On 5.0 the
extension beats are written before the first superblock's last recon writes,
which then overwrite them, so the reader predicts from the first superblock's
bottom rows. The run fails at 833 ps and at 909 ps with::

    block 113 (component 2 superblock (2,1) at (96,0) 32x32 mode 0 angle 110 line 0 (r 0, vertical,
    step 14) above 1 left 1 counts 0/0 saves 0/0 ten_bit 1 classifier 1) has 44 of its 128 pred beats
    wrong: beats 0 to 1, 4 to 5, 8 to 9, ... 48 to 49, 52, 56, ... 116, 120
    first mismatch in block 113 (...), beat 0 of 128
    BENCH FAIL

The second case, run alone on 5.0, fails with all 512 beats of the luma
reader wrong.

Superblock starts taken early
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 5.1 takes a superblock start past the block in the set-up's slot and
the block at the head of the command queue. The ``directed`` run ends with
cases that reset the unit in that state, or that give it blocks it must not
pass. Every case uses 10 bits with every enable on, and every pred beat is
checked against the model. Store-only blocks cover each superblock in
Z-order, 64 x 64 where they fit, with the save bits of the decoded region,
and their beats are prompt unless the table says otherwise. The first blocks
of a row start are a luma 8 x 8 and the Cb and Cr 4 x 4 at its origin, at
angle 100 with the row above available, so each reads its corner beat.
``+test=row_start`` runs the reset, narrow-row and tile-start cases after
the row starts, and ``+test=extension`` runs the late bottom row after the
extension reads.

The reset cases use a picture 512 samples wide. Their stream starts at
superblock (1,1) with left available 0, and superblock (0,1) stands, like
row 0, for content decoded earlier, because only the blocks ahead of the row
start take part in the state at the reset. Superblock (1,1) ends in four
Cr 4 x 4 blocks at its far corner, and the third of them holds its first beat
back for 300 cycles, so the start of row 2 is taken while the last one waits.
The bench waits for ``fill_ready`` to rise for the row start while a block
ahead of it still owes recon beats, and fails if the fill opens only after
those blocks are complete. For the passed predicted block the reset is
asserted half a cycle after the fourth edge from the last recon beat of the
block before it. After each reset the stream restarts with a configuration
packet, a discarded block and the start of row 2 with left available 0,
followed by six blocks at its origin. The core reset is held for five
``ed_clk`` edges, and the port checks of the Bench section apply throughout.

==============================  ============================  ================================
State at the reset              After ``ed_rst_n``            After ``rst_n``
==============================  ============================  ================================
row start's fill open, held     the fill is dropped and       every block and the fill lost,
by the source before beat 0     ``fill_ready`` stays low      restart predicted
row start's fill at beat 40,    the fill runs to its end      as above
Cr blocks still to finish       past the dropped blocks
passed predicted Cr 4 x 4 at    the block finishes with its   as above
(124,124) in its gather         pred beats, the fill runs
                                to its end after its writes
==============================  ============================  ================================

In the narrow-row cases the picture is 264 or 320 samples wide, so the
second superblock of a row is 8 or 64 luma columns wide and its blocks are
strips at column 0. Its Cr strip ends in three blocks. A store-only block at
(0,96) with save lower holds its beats back for 300 cycles. A predicted block
at (0,112), 8 rows high, has save lower from the decoded region and save
right set at the picture's right edge. A predicted block at (0,120) ends the
superblock. Both predicted blocks read corner entries of column 0, which the
next row start's corner beat would overwrite, so they must not be passed.
The bench fails if they no longer wait when the row start's record is
taken. Row 2 then starts with its origin blocks.

The tile-start case uses a picture 768 samples wide. Superblock (0,1) ends in
store-only Cr 4 x 4 blocks, superblock (1,1) starts with left available 0
and its origin blocks, and superblock 2 holds a Cr 32 x 32 reader at (96,0)
at angle 110, predicted from the tile start's extension. The late bottom-row
case has the same layout with superblock (1,1) inside the row. Its first
superblock's last block, a store-only Cr 4 x 4 at (124,124), holds its
fourth beat, the bottom row, back for 60 cycles, and the reader predicts
from the words that this row and the extension fill share. Every beat of
both readers is checked before the run stops.

Every case passes on 5.2 at 833 ps and at 909 ps, so none is a listed miss.
On 5.2 the bench covers 99.7% of lines and 99.8% of branches, and catches
every mutant of sign-off's draw, 30 of 30 over all modules and 20 of 20 in
control logic (run 018). Sign-off set two aside by rule (the test enable of
a bank's clock gate, and an SRAM's write enable in its gate) and proved two
equivalent (the write reset term in a mode FIFO entry's gate, and the recon
writer's assembly load), the mutants of 5.0's table below.
With the cases up to the superblock starts taken early, the ``directed`` run
covers 335,832 cycles at 833 ps (176,652 before them), and with the row
starts after short last coding blocks below 465,712. In run 018 it took
4.3 s at sign-off, and the 12 runs 16.3 s, under the 40 s above which
sign-off warns that its gate-level and mutant checks slow down. The bench
keeps its stimulus helpers in classes, whose methods that simulator
compiles once instead of copying them into every call, so its build there
stays short.

The save rule of the corner table sets save right at a narrow superblock's
right edge only on its top row, because the unit above that point lies
outside the picture. The block at (0,112) therefore carries a save right
that the rule would not set, which the interface allows. A save right that
ends at the 256-column edge lies outside the superblock and is never set.

Row starts after short last coding blocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases end the ``directed`` run and ``+test=row_start``, after the
cases above, and run at 833 ps and at 909 ps. The picture is 256 samples
wide, one superblock a row, at 10 bits with every enable on. Each superblock
is sent as coding blocks in Z-order, each sending its luma block or blocks
and then its Cb and Cr blocks, with the availability, counts and save bits of
the decoded region (``plan.rst``, Corner table). The first coding block,
(0,0) 8 x 8, is predicted: a luma 8 x 8 and the Cb and Cr 4 x 4 blocks at
angle 100, with the row above available, left unavailable and an above-right
count of 4, so that the luma block carries save right and save lower. The
rest of the superblock is store-only, in 64 x 64 coding blocks (luma
64 x 64, Cb and Cr 32 x 32) split down to 8 x 8 coding blocks towards (0,0)
and towards (248,248). The adder offers the beats of store-only blocks as
soon as the interface allows and returns each pred beat one cycle after it
transfers, and the fill source offers every beat from the cycle after its
superblock start transfers and holds none back.

The last coding block, (248,248), is different in each row. It ends with
Cb and Cr (124,124) 4 x 4, and the Cr block carries no save bit. The origin
luma, Cb and Cr blocks of the next row start are each judged on the 13-edge
bound, counted from the last recon beat of the block before it. Each case is
a row start of its own in one picture. The figures are the same at 833 ps
and at 909 ps.

=======================================  ===============  ===============
Last coding block (248,248)              5.1 (edges:      5.2 (edges)
                                         luma, Cb, Cr)
=======================================  ===============  ===============
luma two 8 x 4 store-only, the first     15, 12, 12       13, 12, 12
with save lower
luma four 4 x 4 store-only               15, 12, 12       13, 12, 12
luma one 8 x 8 store-only                13, 12, 12       13, 12, 12
luma two 4 x 8 store-only                13, 12, 12       13, 12, 12
luma 8 x 8, Cb and Cr 4 x 4 predicted    12, 12, 12       12, 12, 12
=======================================  ===============  ===============

A miss in these cases does not stop the run. The bench runs every case,
lists the misses at the end and then fails. It stops with a bench error if
a block of these row starts was not judged both directly and by the general
bound with its fill offered (Bench), or a block of the last case below was
not judged directly. The ``directed`` and ``row_start`` runs therefore fail
on 5.1 at both periods, after all their cases, with::

    loop bound missed on 2 watched blocks:
      block 1627 (component 0 superblock (0,2) at (0,0) 8x8 mode 0 angle 100 ... counts 4/0 saves 1/1 ...)
      took 15 edges from the last recon beat of store-only block 1626 (component 2 superblock (0,1) at
      (124,124) 4x4 mode 3 ... saves 0/0 ...) to its first pred beat, with its fill offered from the
      superblock start (fill beats 0 to 7 on edges -12 -11 -9 -8 -7 -3 -2 3)
      block 1732 (component 0 superblock (0,3) at (0,0) 8x8 ...) took 15 edges ...
    2 watched blocks missed the 13-edge bound
    BENCH FAIL

The last case uses a picture 768 samples wide. Superblock (0,1) is covered by
store-only 64 x 64 blocks of each component in turn. Superblock (1,1), inside
the row, is covered completely by 8 x 8 coding blocks, each of four
store-only luma 4 x 4 blocks and store-only Cb and Cr 4 x 4 blocks, 6,144
blocks in all, whose beats are offered as soon as the unit takes them. The
predicted coding block at (0,0) of superblock (2,1) follows, as above but
with left available, and its three blocks are judged on the 13-edge bound in
the same way. They take 13, 12 and 12 edges on 5.1 and on 5.2, at
both periods.

This case does not hold a fill back at the judged blocks. The 131 beats of
superblock 1's fill are all taken within 1,811 cycles of its first beat on
5.1 and within 1,724 on 5.2, about 53,000 cycles before
the last recon beat ahead of the luma block, and each judged block has every
fill beat that it waits for by then. The case therefore checks the loop
after a long run of four-row store-only blocks, and not a fill held back by
such a run.

With these cases ``row_start`` covers 340,197 cycles at 833 ps (210,233
without them).

Coverage and mutants
--------------------

All runs together cover 99.7% of the RTL's lines (943 of 946) and 99.8% of
its branches (512 of 513), measured by sign-off ``coverage`` on the RTL of
commit 2f64c1a. Sign-off's mutants catch 30 of 30 drawn over all modules and
19 of 20 in control logic on the same RTL. Two control mutants in
``rtl/ipred_store_setup.sv`` need a directed test or an argument.

===============================================  =============================================
Mutant                                           Result
===============================================  =============================================
``!(main && side available)`` stuck at 0         caught by ``resets``, where the discarded
(``corner_done``)                                store-only record at (0,0) after the core reset
                                                 waits for a corner read that needs a corner
                                                 beat, which no open fill brings, so its beats
                                                 are never taken and the watchdog stops the run
``state == PREPARE`` stuck at 1 (``base``)       survives, and cannot be seen at the ports
===============================================  =============================================

The set-up loads ``slot`` only in ``IDLE``, and the gather reads ``base``
only through the substitute, repeat and extension sources, which it loads
from the first read arrival to its finish. Counted from edge E, on which the
set-up takes block N's record, the two versions of ``base`` are:

======================  ==========  ============  ===================  ===================  ============
Cycle                   State       ``slot``      ``base``             ``base`` with the    Loads that
                                                                       mutant               read ``base``
======================  ==========  ============  ===================  ===================  ============
before E                IDLE or     N-1, or a     from N-1             from ``slot``, 128   none
                        SUPERBLOCK  superblock                         for a superblock
                                    start                              start
E to E+1                PREPARE     N             from N-1             as before E          none
E+1 to gather start G   WORK        N             from N               from N               none
G to gather finish F    GATHER      N             from N               from N               reads from
                                                                                            G+2 to F
F to the next record    IDLE        N             from N               from N               none
======================  ==========  ============  ===================  ===================  ============

The two differ only before E+1, when nothing reads ``base``. A store-only or
discarded block goes from ``WORK`` to ``IDLE`` without a gather, and a record
that arrives while a block is in ``WORK`` waits in the command queue.

One survivor, the first core reset-synchronizer stage left unreset, was
answered by specifying the release latency of ``recon_ready`` and testing it.
An entropy-decoder reset in the set-up cycle after a record is taken is
reached in ``resets`` by the sweep of 2 to 6 cycles. The one branch that no run reaches is the line
sequencer's start of a block while the output is stalled
(``rtl/ipred_dp_sequencer.sv``, line 139), and no legal input reaches it.
``stall`` means that the skid buffer holds a second pred beat. A block starts
after its gather, which waits for the last recon write of the block before
it, and the adder sends that block's last recon beat only after its last pred
beat has transferred. A store-only or discarded block in between sends no pred
beat. Every pred beat before the new block has therefore left the skid buffer,
and ``stall`` is low, when the block starts.

Classifier threshold
--------------------

Release 1.1 changed the classifier threshold (``plan.rst``, Classifier) by a
functional ECO on the routed 1.0 layout, with a patch of the 1.0 RTL, model
and bench applied to a copy. From release 2.0 the change is part of
``rtl/``, ``model/`` and ``tb/``. The ``directed`` run has 40 steps around
the threshold. Each step is an 8 x 8 luma block
on line 0 whose above and left edges are written so that the classifier's D
takes the value below. The angle cycles through 100, 88, 40 and 24, and at each
step the bench checks that D is the one built, that the model's set follows
the rule, and that the two sets predict different samples.

=========  ==========  ===================================================
Bit depth  Classifier  D
=========  ==========  ===================================================
8          on, off     39, 40 to 47, 48
10         on, off     159, 160, 161, 168, 175, 176, 183, 190, 191, 192
=========  ==========  ===================================================

With this model and bench on the 1.0 RTL, the ``directed`` run fails
at the first step between the thresholds (D 40 at 8 bits, where 1.0 still
uses the smoothing set)::

    mismatch in block 36 (... at (16,0) 8x8 mode 0 angle 88 ... ten_bit 0 classifier 1), beat 0 of 8
      samples expected/got: 135/129 125/126 120/121 120/120 121/121 120/120 121/121 118/123
    BENCH FAIL

A copy of the bench that carries on past mismatches showed that exactly the
16 steps between the thresholds with the classifier on differ, and no other
step. On the 2.0 sources the bench covers 99.7% of lines (945 of 948) and
99.8% of branches (516 of 517), with the sequencer branch above unreached,
and the mutants catch 30 of 30 over all modules and 19 of 20 in control
logic, the survivor being the ``state == PREPARE`` mutant in the table below.

Sign-off's bench check was run on the release 1.1 design with mutant
seeds 2 and 3, for review. Both passed, and four mutants survived, all in
logic that 1.1 does not change, and each was made again by hand in a copy of
the RTL, where it survived all 12 runs. One, an SRAM bank's clock gate
enabled on every edge, breaks the plan's clock gating (``plan.rst``, Power:
each bank's clock is gated by its accesses) but changes no port of the
block, and sign-off's bench may not reach inside the design. It now has a
test of its own at the unit's pins: ``make bank-clock`` runs
``tests/sram/bank_clock_tb.sv`` on ``ipred_sram`` with the bench's gate and
SRAM models, 6,000 drawn cycles of reads, writes, idle edges and edges with
``scan_en``, and checks on every edge that the SRAM's clock pin rises exactly
when the bank is read or written or ``scan_en`` is high, and that each read
returns the word last written. It passes on the RTL, and the same target
runs it on a copy whose gate enable is held at 1, where it must fail; it
fails on every idle edge (2,290 errors). CI runs it. Sign-off's mutant check
still counts this mutant as a survivor, since its bench cannot see it. The
other three cannot be seen at the ports or at the outputs of their own
module, so no test can tell them from the design:

=============================================  ===========================================
Mutant                                         Why it survives sign-off's bench
=============================================  ===========================================
clock gate enable of an SRAM bank stuck at 1   On an edge without ``ce_in`` the SRAM model
(``ipred_sram.sv``), survivor of seed 2        keeps its array and only drives ``rd_out``
                                               unknown, and every register loads a bank's
                                               word only on the edge after that bank's own
                                               read, so only the clock pin's energy
                                               changes. Caught by ``make bank-clock``.
bit 2 of ``sum_even`` cleared on a step        The sum is then low by 4 at k = 6 and by at
(``ipred_store_inverse_pair.sv``), seed 3      most 8 at k = 8, the last even k of a block
                                               up to 8 x 8. For each of the 33 inverse
                                               values the error is at most the sum's low
                                               byte, so bits 14 to 8, the index, never
                                               change (a unit check over all values, lines
                                               and steps: 944 sums differ, 0 indices).
``engine_pair`` stuck at 1                     The engine then also writes the source of
(``ipred_store_setup.sv``), seed 3             M[-(Hm+2)], which no window reads: the lowest
                                               tap of any window is M[-(Hm+1)], and DC,
                                               smooth and the classifier read M[r+1] and up.
``state == PREPARE`` stuck at 1, in            ``main_mask`` follows ``slot`` alone, like
``main_mask`` (``ipred_store_setup.sv``),      ``base``, and is read only between G+2 and F,
seed 3                                         so the cycle table above applies.
=============================================  ===========================================

Release 2.1 gives chroma blocks their own threshold, ``D < 20 << (bd - 8)``,
while luma keeps ``D < 40 << (bd - 8)`` (``plan.rst``, Classifier). Release
2.1 made the change as a metal-only ECO on the routed 2.0 layout, with its
RTL, model, bench and Classifier section as a patch applied to a copy
(df47d78). From release 3.0 they are part of the sources. The ``directed``
run has 140 steps. For each setting of bit depth and classifier there is a row of ten
steps in every component, sent step by step in the order luma, Cb, Cr. A
last row of Cb and then of Cr has a configuration packet before every step,
so that the bit depth alternates between 8 bits on even steps and 10 bits on
odd ones. Every D in those rows is at least 20 and below 80, so a step
decided at the depth of the block before it takes the other set. Chroma
steps use the angles 100, 88, 72 and 112, because a D below 24 lies on the
first above sample alone, which only vertical-class angles read as their
main edge. Of the 140 steps, 28 take the smoothing set.

=========  ======================  ==========  =========================================
Component  Bit depth               Classifier  D
=========  ======================  ==========  =========================================
luma       8                       on, off     39, 40 to 47, 48
luma       10                      on, off     159, 160, 161, 168, 175, 176, 183, 190,
                                               191, 192
Cb, Cr     8, 10                   on, off     19, 20, 21, 39, 40, 41, 79, 80, 81, 160
Cb, Cr     8 and 10, alternating   on          20, 79, 21, 60, 30, 40, 40, 21, 79, 20
=========  ======================  ==========  =========================================

With this bench on the 2.0 RTL the ``directed`` run fails at the first Cb
step with D 20 at 8 bits, where 2.0 still uses the smoothing set::

    mismatch in block 41 (component 1 ... at (16,0) 8x8 mode 0 angle 88 ... ten_bit 0 classifier 1), beat 0 of 8
      samples expected/got: 138/130 125/126 119/121 120/120 120/120 120/120 121/120 117/123
    BENCH FAIL

With the 2.1 function the bench passes all 12 runs, covers 99.7% of lines and
99.8% of branches as on 2.0, and the mutants catch 30 of 30 over all modules
and 19 of 20 in control logic, the survivor being the ``state == PREPARE``
mutant below. Mutant seeds 2 and 3, run for review, left only the four
survivors listed below. Sign-off's draw rarely lands on the new decision, so
80 mutants of the patched classifier and its connection were also made by
hand in copies of the RTL: every bit of the four thresholds inverted,
``chroma``, ``ten_bit``, ``enable`` and ``smoothing`` stuck at 0 and 1, the
comparison inverted, the component test changed to ``== 0``, ``!= 1``,
``!= 2``, a constant or one bit alone, the 2.0 rule, chroma ignoring the
depth or the enable, one threshold for all chroma, ``<=``, and a stale depth
or component from the block before. The ``directed`` run kills all 80. The
stale depth is caught only by the depth changes, and the stale component
only by the luma, Cb, Cr order.

For a functional ECO, ``scripts/eco_cones.py`` finds the logic that the
change needs. For release 1.1 it simulated
the routed 1.0 netlist and the patched netlist on the same 32,768 patterns,
drawn with four densities of ones so that wide comparisons are hit, with
ports and register, clock-gate and SRAM outputs as free inputs named alike.
An input of a register, SRAM or port whose pattern differs is a changed
endpoint. It then looks for one net of the old netlist that, driven by one
net of the patched netlist, gives every changed endpoint its new pattern and
leaves the others alone, and takes only that net's new cone, down to nets
whose pattern or its complement the old netlist already carries. The
simulation only proposes the patch: sign-off's ``equiv`` proves the ECO
layout equal to the patched netlist. The script fails on two netlists that
do not differ, and on a register that the change would remove (both seen).

Register clock gating
---------------------

Release 5.0 clocks the registers that 4.1's breakdown found clocked without
need through gates opened by their load condition (``plan.rst``, Register
clock gating). The locked bench passes all 12 runs on the new RTL with the
same figures as 4.1: ``bench_loop_cycles`` 12, ``bench_cycles_8x8`` 20, and
13 cycles in the ``store_only`` run. It covers 99.7% of lines (953 of 956)
and 99.8% of branches (513 of 514), the sequencer branch above again
unreached. Sign-off's draw of mutants changed with the edited expressions,
and the bench catches 29 of 30 over all modules and 17 of 20 in control
logic. Sign-off's proofs that would set a survivor aside did not run on
this RTL or on 4.1's: the SRAM model is a memory that its prover cannot
model, so each survivor was worked through by hand.

=============================================  ===========================================
Mutant                                         Why it survives sign-off's bench
=============================================  ===========================================
``scan_en`` stuck at 0 on the test enable of   It matters only while ``scan_en`` is high,
a bank's clock gate (``ipred_clock_gate.sv``)  which no functional run drives. The scan
                                               shift simulation of each netlist shifts
                                               through every gate.
``!write_rst_n`` stuck at 0 in the enable of   A write reset then leaves the entry's old
mode FIFO entry 1 (``ipred_mode_fifo.sv``)     word, and the read side counts no entry
                                               before the write side has written it
                                               after the reset, so the word is never read.
``write_en`` stuck at 1 in an SRAM bank's      The bank's clock then runs on every edge,
gate enable (``ipred_sram.sv``)                which changes no port. Caught by
                                               ``make bank-clock``.
``line_end`` stuck at 1 in the recon writer's  The assembly then also loads the beats
assembly load (``ipred_store_recon_writer``)   inside a line, and the line's last beat
                                               writes the same position again before the
                                               word is used, so the word is unchanged.
=============================================  ===========================================

Each survivor changes only the clock of registers whose value no port
reads, or a test pin, so no bench at the ports can catch it. None of the
four is in logic that 5.0 changes.

Beyond the bench, three checks compare 5.0 with 4.1 (5c463a6), whose RTL
they take from the repository's history. They compare 5.0's sources under
5.0's bench, so ``make release-5.0-checks`` runs all three, and their tests
on broken copies, in a clone at commit 7cad4f7, where each passed again as
below. ``make lockstep`` builds a top
that holds both, with their modules renamed, drives both from the locked
bench's inputs and compares every output port of both on every falling edge
of its clock after both resets, in each of the bench's 12 runs.
``make unit-proof`` synthesizes each unit whose registers hold 4.1's values
in every cycle and proves it equal to its 4.1 RTL with the equivalence
checker, ``scan_en`` held at 0. The arbiter's bank registers and the lane
stages hold other values while they do not load, so the checker finds them
different (the arbiter at ``bank_data[121]`` in the second frame), and
``make unit-equiv`` runs a bounded formal check of each against its 4.1 copy
from reset instead.

=====================  ==========================================================  ============  ======
Check                  What runs                                                   Result        Time
=====================  ==========================================================  ============  ======
``make lockstep``      the 12 runs of the locked bench at 833 ps, ``mode_ready``   12 passed     7 s
                       compared on ``ed_clk`` and every other output on ``clk``
``make unit-proof``    recon buffer, command queue, output skid and set-up,        4 equivalent  21 s
                       each synthesized, against 4.1's RTL, registers free
``make unit-equiv``    arbiter and lane, 30 cycles from reset, the gates as the    2 passed      211 s
                       cell's latch and AND with ``clk`` toggling on every
                       solver step
=====================  ==========================================================  ============  ======

Each bounded miter resets both copies in the first cycle and leaves the
reset free after it, ties ``scan_en`` low, and compares the arbiter's bank
addresses only when that bank reads or writes and its bank data only when it
writes, and the lane's result whenever the datapath's ``out_valid`` follows
it. The lane's job also compares each stage's registers under that stage's
valid flag, and lets the 5.0 multipliers reuse the 4.1 products when their
operands are equal and take a free value otherwise, because the solver did
not finish the bare products in 15 minutes. Each check fails on a broken
copy. ``make lockstep-test`` and ``make unit-proof-test`` invert the output
skid's second-entry load, which the ``stalls`` run catches at 221.6 ns
(``pred_data`` differs) and the checker finds at ``pred_data[0]`` in the
eighth frame. ``make unit-equiv-test`` clocks the lane's result by the
operand stage's gate and leaves the fill request out of the bank data's
enable, which their jobs catch at steps 7 and 5. None of them runs in CI,
because they take 4.1's sources from the repository's history, which a
clone without it lacks. The proofs hold with the checker's free start of
the 4.1 registers, the bounded checks cover 30 cycles from reset, and the
datapath's wiring of the lane enables is covered only by ``make lockstep``,
which is as strong as the bench's stimulus.

Netlist checks of the project
-----------------------------

========================  ==============================================================
Check                     What it does
========================  ==============================================================
``make scan-sim``         shifts 555 pseudo-random bits through all 16 chains in shift mode
                          and checks every ``scan_out`` after its chain's length
``make reset-xsim``       starts the netlist from X in a four-state simulation and checks
                          that no control output is unknown in or after reset
``make equiv``            proves the placed netlist equal to the RTL, with ``scan_en`` and
                          ``test_mode`` held at 0
``make check-targets``    strap track shares, feed points and their pitch, SLVT share
``make check-floorplan``  utilization, aspect, the frozen outline or the die within the
                          part's area limit, bank rows and orientations, keep-outs, pins
                          by edge and layer, routing layers
``make checks``           constraints that match nothing, unconstrained endpoints, macros,
                          supplies and legal rows on the placed block, in both modes
``make reports``          ``spares.rpt``: every spare group complete, every spare input on
                          its own group's tie net, count, area and distance to the nearest
                          spare of each function (``scripts/spare_report.py``)
``make check-ties``       no tie cell but the spare groups' is left by the resizer with too
                          many pins (RSZ-9918), in ``make check-final``
``make abstract-check``   the abstract obstructs every routing layer and the implant layer
                          of each threshold voltage in its layout; the 1200 MHz part's
                          equals the 2.0 abstract but for its SLVT implant lines, and the
                          compact part's equals 4.0's but for its implant lines, which it
                          names (``scripts/check_abstract.py``)
``make reports``          ``power.rpt``: sign-off's standard-cell power of the workload by
                          group, unit, tree level, hold class and threshold, which must
                          add up to sign-off's figure within 1% and cover every cell of
                          the routed netlist (``scripts/power_report.py``);
                          ``regions.rpt``: cell area and density of each floorplan region
                          (``scripts/region_density.py``); ``6_final_classes.rpt``: the
                          worst setup and hold path of each class (``flow/class_paths.tcl``)
``recover.tcl``           the recovery stage fails if the design's worst setup at SS or
                          hold ends under the settings' margins or under its figure
                          before the stage
``make parent-check``     the hand-off views read in a parent at SS, TT and FF: abstract,
                          pins against the Liberty, and slack of parent registers on the
                          recon and pred ports
``make eco-equiv``        proves the wired netlist of a metal-only ECO equal to a bridge,
                          the base's synthesized netlist with the change's cones, and the
                          bridge equal to the patched RTL, with ``scan_en`` and
                          ``test_mode`` held at 0
``make mask-report``      compares the ECO's GDS with its base's, layer by layer and placed
                          cell by placed cell, and fails on any change below M1
                          (``scripts/mask_report.py``)
========================  ==============================================================

``make signoff`` runs them on both parts, and the compact part's targets
carry the prefix ``compact-`` (``make compact-check-floorplan``) or run with
``FLOW_PART=ipred_compact``. Each of these was seen to fail once on a bad input: two swapped scan inputs,
an unreset reset synchronizer, one AND gate changed to OR, M7 straps made four
times wider, a pin moved to the west edge, and a constraint on a port that
does not exist. ``scripts/check_kit.py`` fails on the stock nine-layer files,
and ``scripts/check_gds_layers.py`` on a stream with a shape on M8 and V7.
``make spare-report-test``, in CI, runs the spare report on the placed
block and on a copy with one spare removed and one spare input moved to
another group's tie net, which must fail for those two reasons. The floorplan
check fails on the 3.0 placement held to the compact part's limit (a die of
22,449.2 um2 over 19,080 um2) and on the compact placement held to the
frozen outline. ``make abstract-check`` fails on a copy of the abstract
without the SLVTN obstruction and on a copy with one pin edge moved, for
both parts. ``make power-report-test`` fails on a copy of sign-off's
instance figures without lane 3, for its 192 missing registers, and
``make region-density-test`` on a copy of the placed DEF without its banks.
The parent
read-back fails on a copy of the LEF with one pin removed, and the tie check
on a log whose warning counts one tie more than the layout's groups.
``make mask-report-test`` passes the base against itself and a copy with
an M3 strap and a V2 cut added, and fails on a copy with one placed cell
moved by a site (for the cell and 14 base layers) and on a text file. On
the ECO's layout the spare report also checks the spares of the wiring
list on their listed nets. It fails on the 2.0 DEF, whose spares are still
tied, and on a copy with one wired input left on its tie net.
The wired step of ``make eco-equiv`` fails on the unwired 2.0 netlist
(exit 2, with ``total[2]`` of the bridge left without a partner).
``scripts/spare_eco.py`` fails on a spare that the base does not hold as
the spare plan left it (run on the wired netlist again, it stops at the first
output already connected), and on a new net without one driver and a load
(the wiring list without its last line leaves ``classifier_enable`` with no
load).

Not covered
-----------

Scan capture and the clock gates' test pins with ``scan_en`` low, glitches
and the two clocks' crossings in the equivalence proof (it runs with its
pulse rule off), the sequencer branch and the recon transfer after a core
reset described above, and SRAM behaviour beyond its model.
