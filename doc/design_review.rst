Design review
=============

The plan was reviewed against the statement of work alone, by reads that each
hunted one kind of failure (ordinary operation; limits, errors and mode
changes; budgets) and kept only faults shown by a worked case. The plan in
``plan.rst`` carries every fix below. Bench runs are named by their
``+test`` argument. Rows 29 to 33 are the review of the spare cells of
release 2.0 (``plan.rst``, Spare cells), made the same way against their
requirements, the plan and the first layout that carried them. Rows 34 to
40 are the review of the metal-only change of release 2.1 (``plan.rst``,
Release 2.1 in metal), made against the Classifier section, the spare plan,
the change's plan and its wiring list. It worked luma at D of 39 to 41 and
159 to 161, chroma at 16 to 23 and 79 to 81, the classifier disabled and a
bit depth change between chroma blocks through the gate list, and found the
decision right in each. Rows 41 on are the review of the 1200 MHz grade
(``plan.rst``, 1200 MHz grade), made against the requirements of the grade and
the plan. It worked the worst path of each class at SS with OCV, the bank read
path with the earlier bank clocks at SS and FF, hold at FF after the SLVT
swaps, the SLVT share, the loop after a 4 x 4 store-only block, and IR drop
and power with each SRAM at 2.2 mW. Rows 53 on are the review of the compact
part (``plan.rst``, Compact part), made against the part's requirements and
the plan. It worked the outline and region densities, the channels' and the
band's routing demand against their tracks, the worst path of each class at
SS with OCV after the shrink, the SRAM read path, hold at FF, the drop with
12 feed points a rail, and the spare reach. The loop counts, the SRAM
derates, the budget, hold and the drop estimate held. Rows 60 on are the
review of the compact part's power recovery (``plan.rst``, Power recovery of
the compact part), made against the requirements of release 4.1, the part's
limits and that section alone. It recomputed each lever from the
breakdown, and worked setup and hold after each lever at SS and FF, the
equivalence of a netlist synthesized differently, the scan chains and spare
groups, the drop and the abstract against 4.0's. The breakdown's sums, the
bank paths' setup, the SLVT share and the drop held. Rows 79 on are the
review of the register clock gating of release 5.0 (``plan.rst``, Register
clock gating), made against the specification and that section alone. It
worked each enable through back-to-back blocks, a store-only block, a stall
of one and of many cycles, either reset in mid-traffic and the first cycle
after it, the values that unloaded registers keep, scan shift and capture
through the new gates, each enable path at 833 ps, and each group's saving.
The traffic and reset cases, the values seen at the ports, the register
counts, the savings and their sum against the goal, and the decision on the
recovery stage held. Rows 93 on are the review of release 5.1's superblock
start taken past waiting blocks (``plan.rst``, Fill), made against the plan
and the interface alone. It worked the halves, corner entries 0, 64 and 96,
extension groups and watermarks through row starts, tile starts, a width of
256 and a narrow last superblock, saves in column 0 and at the right edge,
discarded records, and each reset alone with the fill closed or draining.
The halves, corner entries, watermarks, bank order and the 8 x 8 rate held.
Rows 101 on are the review of the fill writes made bank by bank after
release 5.1 (``plan.rst``, Fill), made against the plan and the interface
alone. It worked split own-group and corner beats while blocks of the
superblock before still write, read or save, the half shared with the
superblock two back, a start taken past waiting blocks, extension groups,
either reset with a beat held, a horizontal-class block's writes across the
above group, and watermarks. No fault was shown. The gates on taking a beat
only get later, and the gates on using one count a beat once its last word
is written. The loop arithmetic was not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - The above-left corner region is overwritten before use. 8 x 8 blocks
       A(0,0) then B(8,0): A's bottom row replaces (7,-1) before B reads its
       corner; after a 4 x 4 split, D(4,4) on line 3 needs samples that B
       and C have replaced; the first block of a superblock needs
       (-4..-1, -4..-1), outside both groups.
     - critical
     - Corner table of 128 entries of four words in the left banks' upper
       halves, keyed by component and 4-column position. Two saves, marked in
       the block record at the inner corners of the decoded region, copy the
       old words before the block's own writes. Each superblock's fill brings
       its above-left 4 x 4 of every component.
     - ``partitions`` (random trees with 4 x 4 splits, all lines, zone-2
       angles, checked against the whole-picture model)
   * - 2
     - A block larger than 8 x 8 overwrites its own reference before its later
       segments read it: 16 x 16 at 132 degrees on line 0, beat 15 writes
       left rows 4..7 before row 15's segment 0 reads them.
     - critical
     - A block gathers its whole reference into the reference buffer before
       its first line, so it never reads the banks after its own writes begin
       (item 11).
     - ``large`` (16 x 16 to 64 x 64, both classes, lines 0 and 3, zone-2)
   * - 3
     - The superblock fill sits inside the loop: a 256-beat fill after the
       last block of superblock k puts the first pred beat of k+1 near edge
       250.
     - critical
     - The above group is addressed modulo 512 with a half bit that toggles
       per superblock. The fill brings three corner beats and the next
       superblock's columns into the released half in the background; own
       columns of a row start go to the half the previous row left unfilled.
       Only top-row blocks that read unfilled words wait.
     - ``workload`` (loop figure over superblock boundaries and a new
       superblock row; goal ``bench_loop_cycles`` at most 13)
   * - 4
     - Neither reset reaches the other side of the FIFO: ``ed_rst_n`` alone
       with write pointer 5 and read pointer 3 sends the Gray pointer through
       three bit changes and the read side may pop a stale record.
     - major
     - Each reset is synchronized into both domains and holds both FIFO sides;
       ``mode_ready`` stays low until both are out of reset.
     - ``resets`` (each reset alone in mid-traffic, short resets in both
       orders, a transfer in the first cycle after each reset)
   * - 5
     - Recovery after a core reset alone is undefined: records held until a
       superblock start deadlock, and a half-done fill misaligns.
     - major
     - A core reset is a restart: records are discarded until a configuration
       packet and a superblock start with the left edge unavailable. The fill
       source and adder share ``rst_n``. An entropy-decoder reset finishes the
       queued blocks and waits for the same point.
     - ``resets``
   * - 6
     - The loop count left out the output register's cycle, giving 14 with the
       two planned spare stages.
     - major
     - The loop is counted at transfer edges: 12 cycles with one spare;
       back-to-back 8 x 8 blocks take 20 cycles.
     - ``workload`` (``FIGURE loop_cycles`` and ``FIGURE cycles_8x8``;
       goals at most 13 and 21)
   * - 7
     - One coefficient row per line cannot express smooth mode, where lane
       ``x`` weights ``L[y]`` by its own ``w[x]``.
     - major
     - Smooth lines broadcast the row weight and its side samples; each lane
       takes its own column weight and window sample.
     - ``dc_smooth`` (every block size, 8 and 10 bits)
   * - 8
     - The 16-bit position tag cannot hold component, orientation and a
       4-sample position plainly (17 bits).
     - minor
     - Packed tag: orientation, plane, then luma line (8) and start/4 (6), or
       chroma Cb/Cr, line (7) and start/4 (5).
     - every run checks the tag of every pred beat
   * - 9
     - The SRAM's Liberty charges 2.7 pJ for every clock edge whatever
       ``ce_in`` does: 3 mW per bank clocked every cycle, before the 2 mW of
       the requirement.
     - minor
     - Each bank's clock is gated by its accesses. Drop is judged at Liberty
       power plus 2 mW per SRAM, marked as an estimate.
     - sign-off ``power`` and ``ir`` on the routed block
   * - 10
     - The argument that only 8 lanes work was wrong for 9 and 10 lanes.
     - minor
     - 8 lanes stated as this design's choice, with the reasons for the
       others.
     - first synthesis cell count, ``runs/``
   * - 11
     - Change after the review: per-segment reads and a write-back buffer for
       large blocks need read scheduling interleaved with recon writes and a
       side gather for every segment whose window reaches negative indices.
     - change
     - The gather into a reference buffer of 176 main and 68 side samples
       replaces both. Blocks up to 8 x 8 keep the one-cycle read in the loop;
       larger blocks spend up to about 70 cycles before their first line.
     - ``large``, ``angles``
   * - 12
     - Review of the changed plan. The fill loses its place after an
       entropy-decoder reset: with a superblock start Q in the FIFO when
       ``ed_rst_n`` pulses, Q is lost but its 131 beats are taken by the
       restart superblock R, and every later fill is offset. A discarded
       superblock start does the same.
     - critical
     - The fill source restarts with the entropy decoder: it sends no first
       beat while ``ed_rst_n`` is low and drops fills not begun. The unit
       closes an open fill that has taken no beat and drops the block waiting
       on it. A superblock start must never be discarded; the documents say
       that such a stream needs a core reset.
     - ``resets`` (``ed_rst_n`` with a superblock start in the FIFO, and with a
       fill partly taken)
   * - 13
     - At a row start the fill sent all luma groups before any Cb group, so a
       4 x 4 Cb block at (0,0) after the first luma block waited about 57
       cycles for its above words, against the loop of 13.
     - major
     - Own and extension groups are interleaved by column: two luma groups,
       one Cb, one Cr.
     - ``workload`` (row start followed by luma, Cb and Cr blocks up to
       8 x 8 inside the loop figure)
   * - 14
     - A ready output could take a transfer while its side is in reset:
       ``rst_n`` falling just before an ``ed_clk`` edge leaves ``mode_ready``
       high at that edge, and the record is lost in the reset FIFO.
     - major
     - Every ready output is its register ANDed with the asynchronously
       asserted synchronized reset of its side. Resets are held for at least
       four cycles of the slower clock.
     - ``resets`` (a reset asserted just before a valid beat on every port)
   * - 15
     - The SRAM's 10% derate is below the kit's own SS/TT slowdown (1.47 for
       its flip-flop), so clock to output would be taken as 240 ps instead of
       about 320 ps.
     - minor
     - SRAM delays and checks are derated by 45% late and 28% early, and SRAM
       timing figures are marked as estimates.
     - ``constraints/ipred_func.sdc``; sign-off ``sdc`` and ``slack``
   * - 16
     - The power grid's strap widths and pitches and the drop at the macros
       were not derived.
     - minor
     - Derived in ``plan.rst`` (Power) from the flow's grid script, with the
       drop estimate per rail.
     - grid track-share report and sign-off ``ir``
   * - 17
     - Chain 15 on ``ed_clk`` holds the FIFO's 512 storage flops and about 13
       more, against about 400 on each ``clk`` chain, so it sets the shift
       time.
     - minor
     - No change. The FIFO stores only the 46 record bits that the front end
       reads, so the stitched chain 15 holds 387 flops against 490 on each
       ``clk`` chain and does not set the shift time.
     - scan shift simulation of the final netlist
   * - 18
     - The fill rules left out the 131-beat case of a superblock that is both
       first and last of its row, and the gates on the previous block and
       superblock had no meaning after a restart.
     - minor
     - Both stated in ``plan.rst`` (Fill): the gates are open after a restart.
     - ``config`` (one-superblock picture), ``resets``
   * - 19
     - The two documents gave different restart points for records after a
       restart.
     - minor
     - One rule in both: a configuration packet, then a superblock start with
       left available 0.
     - ``resets`` (block records before the configuration packet and between
       it and the restart superblock start are discarded)
   * - 20
     - Blocks that this unit does not predict never reach the edge store. In
       an inter picture, 8 x 8 inter block A(0,0) is followed by intra block
       B(8,0) predicted from its left edge. Without a record for A, B
       predicts from older samples; a normal record for A would send pred
       beats that the adder does not expect.
     - critical
     - Store-only block record (mode 3). It sends no pred beat, and its row
       beats go through the saves and writes of any block. Recon beats
       belong to blocks in record order. One early beat waits in the recon
       input buffer and ``recon_ready`` stays low until its block takes it,
       so the loop bound also holds after a store-only block. An
       entropy-decoder reset drops a held store-only block, and the adder
       sends no further store-only beat.
     - ``store_only`` (the A and B case, random partitions with a third of
       the blocks store-only, early beats, an entropy-decoder reset with a
       store-only block half taken)
   * - 21
     - The case of item 12 with the fill source ahead: superblock 6's start
       is in the FIFO and its first fill beat is already offered when
       ``ed_rst_n`` pulses alone. The restart superblock would take the old
       beat as its corner and shift every later fill.
     - critical
     - Already covered by the fix of item 12: the fill source withdraws an
       offered first beat and drops every fill not begun, and the unit
       opens no fill until the restart superblock start.
     - ``resets`` (this sequence, then a new picture checked block by block)
   * - 22
     - A large block's negative window spans more side words than one read
       returns: a 32 x 32 vertical-class block on line 0 at step -8 needs
       left samples four rows apart from eight words, and a 64 x 64 block up
       to 13.
     - critical
     - Already covered by item 11: the gather builds the whole inverse-angle
       extension in the reference buffer before the first line.
     - ``directed``, ``large``
   * - 23
     - One 16-sample read does not cover an 8 x 8 block at step 32 on
       line 3, whose taps reach sample 21, while a model working from the
       whole picture would use the real samples.
     - major
     - The specification fixes the reference's end: the extension is capped
       at 8 samples for a 4-sample line and 4 for an 8-sample line, and the
       array repeats ``M[Kend]`` past it. Model and RTL share the rule, so
       blocks up to 8 x 8 need 16 samples per side.
     - ``directed`` (samples past the end differ from the repeat),
       ``angles``
   * - 24
     - A tag of y and x/4 cannot tell adjacent columns apart: the column
       beats of a horizontal-class block at (0,0) for x = 0 to 3 would carry
       equal tags.
     - major
     - The tag carries the beat's line at full resolution and its start / 4,
       so a column beat holds its column exactly and its first row / 4. The
       bench's adder places every recon beat by its tag.
     - ``directed`` (luma and chroma column beats), every run
   * - 25
     - A stall could let a later access replace SRAM read data before the
       stalled capture register takes them, for a block that reads its
       banks during prediction.
     - major
     - No block reads its banks during prediction. Every read is loaded two
       edges after its request whatever ``pred_ready`` does, the stall holds
       only the stages after the reference buffer, and a block gathers only
       after the previous block's pred beats have all transferred.
     - ``directed`` (stalls from every cycle offset over 32 x 32 and 64 x 64
       blocks with fill beats waiting), ``stalls``
   * - 26
     - The typical-only SRAM was derated 1.45 late and 0.72 early in place of
       the 5% OCV rather than on top of it. At SS its clock to output was
       then 316 ps, where the kit's own scaling with OCV gives 337 ps or more,
       and the hold check at FF kept its typical 50 ps while every other
       delay shrank.
     - major
     - The factors are derived from the kit's flip-flop and buffer arcs at
       SS, TT and FF, the worst of each side is taken and the OCV stacked on
       it: 1.572 late and 0.680 early on delays, 1.827 on the setup check and
       1.567 on the hold check, which never shrinks (``plan.rst``, Edge
       store). Both mode constraints apply them, and the block was closed
       again on them.
     - runs 006 and 007 (setup at SS, hold at SS and FF, both modes)
   * - 27
     - An entropy-decoder reset while a 32 x 32 block P at (64,0), line 0,
       step -8, is in its gather. The unit keeps P, but the adder restarts
       with the entropy decoder and, after a restart, sends the beats of a
       store-only 8 x 8 block S1 at (0,0) while P still owes its beats. P
       takes S1's rows 0 to 7, S1 later takes P's rows 28 to 31, and both
       store wrong edges. No port showed that a block was still finishing.
     - critical
     - The FIFO's read side stays in reset after the reset until the edge
       store is idle, so ``mode_ready`` stays low and no record transfers
       while a kept block owes beats. The adder sends no beat of a store-only
       block before its record has transferred. Together no beat after the
       reset can reach a kept block.
     - ``store_only`` (the case itself, with an adder that sends store-only
       beats as early as the rules allow); every run checks that
       ``mode_ready`` is low while a kept block owes beats. The old RTL
       failed it, with ``mode_ready`` high while 126 beats were owed.
   * - 28
     - A store-only record that the front end discards still gets its beats
       from the adder: records B1, X (store-only 8 x 8 at (8,0) with an
       above-right count of 7, which it does not use), a restart and P. P
       takes X's rows as its own and the stream stays 8 beats out of step.
       The same happens to store-only records before the restart point
       after a core reset alone.
     - critical
     - A store-only record is checked only on component, position and size.
       One of legal size that is still discarded goes on as a discarded
       block that takes and drops its beats in record order and writes
       nothing. A store-only record of illegal size has no defined beat count
       and must never be sent; if it is, only a core reset brings the stream
       back in step.
     - ``store_only`` (an above-right count of 7, a discarded record at
       x0 = 252 and one of component 3), ``resets`` (four store-only records
       before the restart point of a core reset), ``config``. The old RTL
       failed each with a block started before the last beat of the record
       before it.
   * - 29
     - The mix cannot repeat the 1.1 change, the plan's own data point. That
       change needed two AND5, an OA21 and a MAJ, and its repair upsized four
       of its cells and seven loads to close setup. A group had one AND5x1,
       no OA21 or MAJ, x1 gates that cannot be upsized, and two strong
       drivers, so seven load splits took four groups.
     - critical
     - The mix takes the x2 drive wherever the library has one, an OA21x2, a
       MAJx2, two AND5, two INVx4 and a BUFx6f. The change now fits in two
       neighbouring groups.
     - run 011 (``spares.rpt``: every group holds the mix)
   * - 30
     - The 20 um reach holds only for an x2 inverter. An x1 NAND2 adds
       5.1 ps/fF and reaches 14.3 um within 20 ps, and the full adder's SN
       adds 21.9 ps/fF and reaches 4.7 um, so a fix 17 um from its group
       costs 25 ps with a NAND2 and 75 ps with the adder.
     - major
     - The plan gives the reach of each function from its own drive. The
       x2 gates reach the base grid's 17.4 um, the x1 gates and the flop
       reach the dense grid's 8.7 um, and beyond that the return wire and
       the adder's outputs take the group's INVx4 or BUFx6f.
     - ``plan.rst`` (Density and placement); run 011 (distances of each
       function)
   * - 31
     - The front end gets no dense group. Its register box spans y 111.9
       to 123.0 um, and the second grid's last row lies at 107.0 um. The
       lane-control box took the DC sum and output registers as well and
       covered 37% of the core.
     - major
     - Each dense box's centre is a site too, and the lane control is the
       sequencer and the pipeline stage tags.
     - run 011 (a dense group at the front end's centre)
   * - 32
     - A fix that needs a new register on ``ed_clk`` has no stated route,
       because every spare flop is on ``clk``.
     - minor
     - The plan states it: the spare flop's clock pin moves to the nearest
       ``ed_clk`` leaf net in metal, and the fix is checked for hold.
     - not run (no ECO has been made on release 2.0)
   * - 33
     - The resizer warns at each repair that the groups' tie cells hold too
       many pins (RSZ-9918) and leaves them. A tie cell of the design left
       the same way would be counted into that warning and pass unseen.
     - minor
     - ``make check-ties``, part of ``make check-final``, fails when the
       warning counts more tie cells than the layout has groups.
     - ``make check-final`` (seen failing on a log that counted one tie
       more)
   * - 34
     - The spare report fails on release 2.1, because 13 spares have inputs
       off their tie nets, and if they were exempted its distances would
       still count the used spares, so the nearest flop to ``total[9]``
       would read about 0 um.
     - major
     - The report reads the wiring list, checks each listed pin on its
       listed net, counts the used spares apart, and gives the distances
       over the spares left. Every other spare must still be tied.
     - ``make reports`` on the 2.1 layout (``spares.rpt``)
   * - 35
     - Group 16 loses its only flop, full adder, AND3, OA21, MAJ and AOI21.
       A later fix at the ``total`` registers then has its flop, adder and
       x1 gates a square away, beyond their reach, which the plan did not
       say.
     - major
     - The plan lists what groups 16 and 47 keep and how a later fix there
       drives its return wire. The constant 1 comes from a NAND2 on the tie
       net instead of an INVx2, so the group keeps one INVx2.
     - ``plan.rst`` (Release 2.1 in metal); ``spares.rpt`` distances over
       the spares left
   * - 36
     - The exhaustive check covers the equations, not the gates, whose
       polarities rest on the base nets. With the parity inverted, chroma
       at 8 bits with D = 16 would take the sharp set and D = 20 the
       smoothing set, while the spare and mask reports still passed.
     - major
     - The wired netlist is proved equal to the patched RTL, and sign-off
       runs the bench on the final netlist.
     - ``make eco-equiv``; sign-off's equiv, rtl and gate simulation on 2.1
   * - 37
     - The plan gave the added length of ``net624`` alone, and ``_45375_``
       loses 34.6 ps, more than the 20 ps that the spare plan allows.
     - minor
     - The plan gives every base net's added length and the cause of the
       ``_45375_`` loss. That path keeps 42.9 ps, above the block's worst.
     - trial route; run 012
   * - 38
     - The frozen table keeps the clock tree while the spare flop's clock
       pin moves from one leaf to another, and the plan gave no latency.
     - minor
     - The plan gives the leaf's latency before and after (1.3 ps more at
       SS, 0.9 ps at FF). Sign-off's frozen check asked for the flop as the
       one exception of the clock tree, which the configuration lists with
       its reason.
     - run 012 (frozen, 8 of 8 items)
   * - 39
     - The new flop adds an inversion to chain 2, so patterns of 2.0 fail
       after ``total[9]``.
     - minor
     - The chain table is written again from the wired netlist and the
       patterns are drawn from it.
     - ``make scan-sim`` on the 2.1 netlist
   * - 40
     - The component bits come from the command register while the next
       block may be set up, with a stall at edges 6 and 7.
     - none
     - No fault: ``ten_bit`` and ``classifier_enable`` come from the same
       register and the 2.0 decision reads them in the same cycle, and the
       patched RTL reads the component there too, which the equivalence
       proof ties to the netlist.
     - ``+test=stalls`` and ``+test=directed`` on the patched RTL and in
       sign-off's gate simulation
   * - 41
     - The budget from 909 to 833 ps at SS with 5% OCV. The period falls by
       76 ps and the uncertainty by 2.3 ps, so each register class moves by
       73.7 ps. The FIFO bound, which carries no uncertainty, moves by 76 ps,
       and scan shift keeps its 10 ns.
     - none
     - No fault. Every row moves by that amount, for example the lanes from
       +27.9 to -45.8 ps, the bank read from +43.3 to -30.4 ps and the recon
       input from +89.1 to +15.4 ps.
     - run 013 (sign-off slack at 833 and 909 ps)
   * - 42
     - The 335 missing endpoints are split as 286, 32, 6, 5 and 3, which
       makes 332. The shifter window misses by 25.3 ps but has no share, and
       the DC sum has 3 endpoints but no row, slack or fix. The bank read
       path is 9 deep in the table and 7 levels in the text.
     - minor
     - The plan lists every class's endpoints (335) and gives the bank read
       path as 9 stages with the macro.
     - run 013 (missing endpoints per class at 833 ps)
   * - 43
     - The earlier bank clock is said to gain hold slack at the gather
       registers, but it takes it away. The banks launch 77 ps earlier at SS
       while the registers capture as before, so a read path without logic
       keeps 148 - 90 - 18 - 8 - 8 = 24 ps at SS, against about 105 ps in
       2.1. The setup gain also loses up to 8 ps to OCV on the branches that
       are no longer shared, and at the bank pins the hold gain at FF is
       about 39 ps, not 45, because 2.1 already led by about 6 ps there.
     - minor
     - The plan now says that hold at the gather, corner and save registers
       loses the lead, which the macro's clock to output at FF covers, and
       that the read path gains the lead less the OCV of the unshared
       branch.
     - run 013 (hold at SS and FF on the bank to register paths)
   * - 44
     - The 90 ps lead cannot be built from the plan, which gives no
       insertion delay for the SLVT tree, no bound on the eight leads and no
       wire from the tap to the gate. If the tree is a quarter shorter than
       the 217 ps of 2.1, the tap must arrive at about 33 ps, near the root
       on the north edge, and a south bank's gate hangs about 100 um of wire
       (about 25 ps) off it. A load added to a balanced net shifts every
       sink below it, and the moved gates' enables, checked 130 ps ahead of
       the registers at SS, are not in the budget.
     - major
     - The tree is built with the bank gates in it, and each gate then moves
       up its own branch to the first net early enough for a 90 ps lead,
       never onto the root buffer's net, so no gate hangs a long wire off the
       root. The lead is what the branch gives (40 to 60 ps at SS), and the
       tree stage prints each bank's lead. Sign-off times the gates' enables
       (gating checks).
     - run 013 (lead of each bank, clock gating checks)
   * - 45
     - A bank's clock gate hung on a tree net, worked for function and for
       scan shift.
     - none
     - No fault. The gate keeps its access enable and its ``scan_en``
       input, each access falls on the same edge, and read data still arrive
       two edges after the request. The enable changes about 200 ps (SS) and
       100 ps (FF) after the early edge, while the gate's latch is closed.
       In shift the gates are open, no bank is in a chain, and hold at the
       bank pins only gains.
     - ``+test=stalls`` and ``+test=workload`` in gate simulation of the
       833 ps netlist, ``make scan-sim``
   * - 46
     - SLVT is said to sit only on late paths, but a swapped cell carries
       every short path through it as well. An RVT cell of 20 ps at FF loses
       30%, so two swaps on a path at the +11.7 ps hold slack of 2.1 leave it
       at -0.3 ps. The swap runs at the ECO stage after setup repair, and the
       plan does not say that hold repair follows.
     - major
     - In each stage the swap runs before hold repair, and a cell whose
       output keeps less hold slack than 15 ps plus its own gain is not
       swapped (``flow/slvt.tcl``). Hold at FF is reported after the last
       swap.
     - run 013 (hold at FF and SS in both modes)
   * - 47
     - The SLVT share against 25%, with fill and tap cells left out and
       spares and hold buffers counted.
     - none
     - No fault. Synthesis gives 5,164, the tree about 330 and the swap about
       2,500, about 8,000 of 51,000 cells (16%), or 17% if most bank hold
       buffers go. The stage limits stop the swap at 23% at most, and later
       steps add only RVT and LVT cells. Even with 3,000 tap cells in a
       stage's base, 23% of it is 24.4% of the counted cells.
     - ``make check-targets`` (SLVT share on the routed DEF)
   * - 48
     - A 4 x 4 store-only block whose beats were all waiting, then an 8 x 8
       block, at 833 ps.
     - none
     - No fault. Synthesis adds no register, the swap keeps each cell's
       footprint and stage, and the bank lead keeps each access on its edge.
       The first pred beat still transfers at edge 13, the bound, and
       back-to-back 8 x 8 blocks take 20 cycles of the 21 allowed.
     - ``+test=store_only`` and ``+test=workload`` (loop figure) in gate
       simulation of the 833 ps netlist
   * - 49
     - Retiming is ruled out because a register added on the lane path
       would cost a loop cycle. Retiming adds no register. The last level of
       the adder tree could move across the edge 9 register into the round
       and clip stage with both loop counts kept.
     - minor
     - The plan gives the reason (cell changes close every class) and keeps
       that move in hand should the lanes fall short.
     - run 013 (lane setup slack)
   * - 50
     - The power estimate is right (bank Liberty power 4.2 to 4.6 mW, logic
       12.1 to 13.2 mW, eight banks at 2.2 mW, 35.4 mW, drops of about 2.2%
       and 1.8%). But the grade keeps everything else as for 1.1 GHz, and
       Power takes each SRAM at its Liberty power plus 2 mW, so the drop
       would be signed off at about 33.8 mW.
     - minor
     - The plan states that the 1200 MHz grade is signed off with each SRAM
       at its Liberty power plus 2.2 mW, and the 1.1 GHz grade at plus 2 mW,
       as each grade's limits give.
     - run 013 (static drop per rail, power at TT)
   * - 51
     - The abstract must be the 2.0 LEF byte for byte, yet the layout is new
       on every layer. Obstructions taken from the routing, or antenna areas
       taken from the pins' nets, would change, and the plan says neither
       how the abstract is written nor that it is compared.
     - minor
     - The abstract is written with an obstruction over each occupied
       layer's whole area and no figure from the routing. The SLVT implant
       obstructions that the new cells would add are left out, since the LVT
       and RVT ones already cover the block. Its checksum is compared with
       the 2.0 abstract's, and the check fails on a changed copy.
     - ``make abstract-check`` in ``make handoff``
   * - 52
     - The skew bound stays at 40 ps, but the tree of 2.1 had 42 ps at SS.
       The plan names no corner for the bound and does not say whether the
       bank clocks, now 90 ps ahead, fall under it.
     - minor
     - The plan names the 40 ps as the tree builder's own target and gives
       insertion and skew at SS and FF over the registers, with the banks'
       lead apart.
     - run 013 (clock tree at SS and FF)
   * - 53
     - The band and the east region cannot both reach the planned 76%
       routed. At 3.0's content they hold 7,422 um2 in 9,125 um2 (81.3%).
       Spreading cells from one to the other and a higher target density
       remove no area, and the 230 um2 that repair saves at 909 ps gives
       78.8%.
     - major
     - The plan expects about 79% in the two regions and keeps the channels
       (about 1,900 um2 with little use) as the reserve should either
       overflow. Trial 1 placed the band at 65.1% and the east region at
       79.0%, and its global route had no overflow.
     - run 014, trial 1 (region densities, global route overflow)
   * - 54
     - Spare reach in a denser placement: a group placed in a corner bin of
       the 3 x 3 bins of 2.7 um is 5.4 um (Manhattan) off its site, and a
       point halfway between squares of 15.91 x 16.05 um is 16.0 um from a
       site, so a spare can be 21.4 um away, beyond the 20 um of the x2
       gates. The plan's "holds with that offset" mixed the old grid's
       17.4 um with the reach.
     - major
     - The plan gives the worst case and keeps the 3.0 rules, under which
       3.0 itself had 20.6 um at most. The spare report gives the largest
       distance of each function, and the run record holds it against the
       reach. Trial 1's placement had 19.5 um at most (the buffer).
     - ``make reports`` (``spares.rpt``), run 014
   * - 55
     - The outline figures disagree: a core of 159.084 x 112.320 um with the
       2.16 um margin is a die of 163.404 x 116.640 um (19,059.4 um2), not
       163.244 x 116.480 um, which moves the east pin pitch and the feed
       distance to the east edge. The band falls from 34.3 um, not 38.3,
       when both are taken without keep-outs, and fill pins at 0.148 um are
       not three M5 tracks.
     - minor
     - The plan gives the die of the floorplan stage (163.404 x 116.640 um,
       84.9% of 2.0), a pin pitch of 0.412 um, 23.3 um to the east edge,
       the band from 34.3 um, and about three tracks for the fill pitch.
     - ``make check-floorplan`` for the compact part, run 014
   * - 56
     - Channel mouths have fewer tracks than stated: three M7 straps and the
       M5 straps in a 12 um mouth leave about 713 vertical tracks, not 770,
       and each north mouth also carries the 81 fill nets, 263 nets or 37%.
     - minor
     - The plan restates the tracks and loads, 37% in the 2.0 arrangement
       against 51% for stacked rows, which keeps the decision.
     - run 014, trial 1 (global route)
   * - 57
     - About 820 nets start or end in the band, against the band's own 834
       M4 and M6 tracks, so the 52% of the crossing at the end of the rows
       holds only if many of them climb to M6 over the bank rows.
     - minor
     - The plan states that the crossing relies on M6 over the rows and
       that the first global route must show it without overflow. Trial 1
       routed with no overflow, its tightest area at 115% over the north
       end of above bank 3.
     - run 014, trial 1 (congestion report)
   * - 58
     - The compact part's limits bind no port to a clock. The 750 ps of the
       mode stream fit only on ``ed_clk`` (1,667 - 50 - 750 = 867 ps); on
       ``clk`` they would leave 131.7 ps.
     - minor
     - No change. The functional constraints time ``mode_*`` against
       ``ed_clk``, as in every earlier release, and sign-off holds the
       constraints to the limits' figures. The limits are locked.
     - sign-off ``sdc`` check, run 014
   * - 59
     - The plan says 3.0's 1,212 SLVT cells were mostly in the tree, whose
       buffers are about 330.
     - minor
     - The plan says that the rest are synthesis's SLVT cells that sizing
       kept.
     - run 014 (SLVT count)
   * - 60
     - Threshold recovery is priced at 14% of 2.8 mW, which counts the
       registers, whose power the section itself calls independent of the
       threshold. On the logic alone the ceiling is 14% of 1.608 mW, 0.225 mW,
       and the own-netlist lever claims some of the same LVT cells.
     - major
     - The lever is priced by a what-if of sign-off's power on the 4.0
       layout with the 9,687 cells that the stage swapped there at their
       slower twins, same wires and activities: 0.096 mW. Registers are
       priced by the same what-if (LVT to RVT 0.044 mW, SLVT 0.041 mW).
     - run 015, what-if on the 4.0 layout; sign-off power of each trial
   * - 61
     - The own netlist's 0.15 mW equals the whole power of the 1,429 LVT
       cells that the 909 ps synthesis drops, which holds only if they
       vanish, and the 1,353 fewer SLVT cells do not show in the 4.0
       layout's thresholds.
     - major
     - The plan gives both netlists by threshold and says that the layout
       sizes synthesis's SLVT cells back (4.0 kept 301 in the logic, which
       the threshold paragraph now gives). The lever is priced at 0 to
       0.05 mW, in the repair buffers only.
     - synthesis summary of each part; run 015, trial 1
   * - 62
     - With the corrections the levers sum to 0.74 to 0.91 mW against the
       1.212 mW needed, and the reserve has no figure.
     - major
     - The plan states the sum from the what-ifs and the tree stage's
       estimates, and that the layout levers are expected to leave the part
       near 11.5 mW. The reserve, placement priced by the registers'
       clocks, is priced at the tree stage (0.14 mW less in the tree and the
       register outputs). The rest is the registers' clocking, which only the
       RTL changes, with its items listed.
     - run 015, trials 1 to 3
   * - 63
     - The coefficient broadcast is dismissed with the coefficient unit's
       0.140 mW, while the unit table counts its buffers with the lanes; up
       to 112 x 0.005 mW could hide there.
     - minor
     - Measured on the 4.0 layout: the 63 row registers and the 58 buffers
       and inverters behind them draw 0.065 mW in all, so the broadcast is
       no lever.
     - run 015, breakdown
   * - 64
     - The SRAM's hold at FF needs 86.35 ps after the bank clock, and a lead
       of about 67 ps at FF after OCV leaves 19 ps for the register's clock
       to output and wire, so not every buffer in front of the banks goes.
     - major
     - The plan counts the buffers that stay from the first tree: the lead
       at FF is 45 to 54 ps at the registers' mean, and 146 to 296 buffers
       remain in front of the banks against 1,204.
     - clock report of the tree stage; hold buffers by class, run 015
   * - 65
     - The bank to register paths lose the lead on hold.
     - major
     - No fix needed. The macro's clock to output (about 170 ps at FF)
       covers it: the class's hold at FF is +160 ps in 4.0 and stays above
       +100 ps.
     - ``make reports`` class table, run 015
   * - 66
     - The bank gates' enables are timed at a clock about 120 ps earlier,
       and the section gives no slack for them.
     - major
     - The tree stage times them with the rest: every enable of a bank gate
       meets setup after repair, and the classes' table of the routed
       layout gives the worst.
     - repair log of the tree stage; run 015 class table
   * - 67
     - The branch adds two buffers and their wires on the clock port's net,
       which a parent sees as a different clock pin load, and the lever is
       priced gross.
     - minor
     - The integration notes give the clock pin's load and latency change
       from 4.0. The branch's buffers are in the tree's power by level.
     - hand-off views, parent check; power report, run 015
   * - 68
     - The LVT tree lengthens the insertion by 50 to 75 ps at SS. The port
       delays follow the mean arrival, so the flow does not see it, but a
       parent's timing of the pins moves by that much.
     - major
     - The change is a parent's to see in the timing views, which give the
       new latency; the integration notes state it against 4.0 (SS mean
       200 ps in 4.0) and the parent check reads the views at SS, TT and FF.
     - ``make handoff parent-check``; integration notes
   * - 69
     - OCV on the longer insertion costs 3 ps, not 1.5 ps, and hold at FF
       is not shown.
     - minor
     - The plan takes the cost from the tree stage's timing with the
       derates, which repair meets, and sign-off's hold at FF.
     - run 015, sign-off slack of each trial
   * - 70
     - The leaf-driver lever is underived and overlaps the LVT lever, the
       level table's cell mix does not add up, and the large gates' clock
       pins are not priced.
     - minor
     - The level table names the four commonest cells of a level. The gate
       sizes are a lever of their own, priced at the tree stage with
       sign-off's activities: small gates with buffers behind them draw
       0.24 mW less than the tree's ICGx8DC gates.
     - tree-stage estimates, run 015
   * - 71
     - The hold lever assumes half the skew, and no skew limit is set.
     - minor
     - The limit is set in the part's settings and the trials read the skew
       reached. A limit of 25 ps took the tree to 348 buffers, 189 of them
       ahead of any gate against 114 in 4.0, so
       the part keeps 4.0's 40 ps and its hold buffers are counted by class.
     - clock report; hold buffers by class, run 015
   * - 72
     - The 20 ps margin rests on one path read 11 ps better by sign-off,
       and after recovery many paths sit at 20 ps.
     - major
     - Sign-off's timing of the recovered layouts reads +25.0 to +26.2 ps
       at SS where the flow reads +17.3 to +20.0 ps, and nearly every class
       sits within 1 ps of 20 ps in the flow. The margin of 20 ps therefore
       leaves about 7 ps over the 18 ps by which a slack may move between
       runs.
     - sign-off slack of trials 1 to 3, run 015
   * - 73
     - Recovery checks hold only at FF in the functional mode.
     - minor
     - The stage checks each swapped cell's hold slack over every mode and
       corner, and the whole design's hold at FF and SS in both modes at the
       end; the plan says so.
     - ``flow/recover.tcl`` log
   * - 74
     - The equivalence proof of a netlist synthesized differently is not
       stated.
     - major
     - CI proves the compact part's own placed netlist, without its scan
       output, equal to the RTL, as it does the 1200 MHz part's; sign-off's
       equivalence check proves its synthesized netlist.
     - ``make compact-equiv`` in CI; sign-off ``equiv``
   * - 75
     - The scan chains and spare groups of the new netlist are not checked.
     - minor
     - The part's 16 chains are stitched by location as before and the
       spare groups placed by the same rules; the spare report and sign-off
       check them, and the swaps keep the scan flops' pins.
     - spare report; scan chain report, run 015
   * - 76
     - The implant lines that may differ from 4.0's abstract are not named.
     - minor
     - The abstract check holds the part's abstract to 4.0's with the six
       implant obstructions left out and names them, and fails on a copy
       with a pin edge moved.
     - ``make compact-abstract-check``
   * - 77
     - The first trial combines levers that act on the same cells, so the
       power cannot be attributed to each.
     - minor
     - Each lever is priced apart by a what-if or a tree-stage estimate,
       and the trials add levers one group at a time.
     - run 015
   * - 78
     - The open items give whole register power, not what an RTL change
       recovers, and their energies contradict the 0.75 fJ a cycle.
     - minor
     - The 0.75 fJ figure is dropped. The items give the clock pins' share
       that gating the registers by their data would save.
     - plan, open items
   * - 79
     - At 833 ps the recon buffer's and bank data's enables end near 12 ps at
       a gate lead of 91 ps, under the 17 ps margin, and the estimate left
       out the gate's set-up.
     - major
     - The section gives the lead as 61 to 91 ps with the set-up on top, and
       says that the flow times every enable with the built tree from the
       tree stage on, so repair sizes and places the gates with the real
       lead. The class report lists the enables.
     - class report (``enables``) at the tree stage and routed, sign-off
       ``slack``, run 016
   * - 80
     - The 909 ps column does not describe the compact part, whose own
       netlist and tree differ from 3.0's, and 909 ps adds 73.7 ps, not 76
       ps.
     - major
     - The column adds 73.7 ps to 3.0's paths and is marked a guide. The
       compact part's enables are judged on its own layout.
     - class report of the compact part, run 016
   * - 81
     - The corner samples' saving (0.100 mW) exceeds the group's whole power
       (0.099 mW).
     - minor
     - Where the fit exceeds a group's power, the whole is taken: 0.097 mW
       saved on the compact part, 0.106 mW on the 1200 MHz part.
     - plan, Savings
   * - 82
     - The free tree is said to draw 1.461 mW in 114 buffers, while the 4.0
       breakdown gives 1.712 mW for 114 cells.
     - minor
     - The figure is 4.1's, for the 114 cells ahead of any gate
       (``power.rpt``), and says so.
     - ``make reports``
   * - 83
     - The recovery stage's 0.096 mW was priced on 4.0's 9,687 swaps, not
       4.1's 11,788, and the 18 ps is called sign-off's rule.
     - minor
     - The section gives about 0.1 mW, and the 18 ps as the 2% margin that
       the release requires in sign-off's figures.
     - plan, Threshold recovery
   * - 84
     - The gate table lists 48 gates while the text counts 40 new ones.
     - minor
     - The lanes' eight gates give way to 24, so the 48 are 40 more than
       4.1's 91, 131 in all.
     - synthesis gate count, run 016
   * - 85
     - The bank data change in 8.9% of cycles here against 4.5% in the 4.1
       list.
     - minor
     - The section defines the change share as the mean of output changes a
       cycle over the group's registers, by which the bank data change in
       8.9% of cycles.
     - ``make reports``
   * - 86
     - Read as a beat arriving from the datapath, the output skid's enable
       misses the move from the second entry: with ``pred_ready`` low for one
       cycle the next beat goes to the second entry, and when the first
       leaves during a stall the first entry must load it.
     - minor
     - Each entry's enable is 4.1's load select of that entry (the move from
       the second entry included), or reset.
     - ``make lockstep`` (``stalls`` runs), ``make unit-proof``
   * - 87
     - The command queue's enable has no term for a pop that empties the head
       entry, which would issue a lone record twice if the valid flags were
       gated.
     - minor
     - The valid flags stay on the free clock, and each entry's enable is
       4.1's load select of the entry, or reset.
     - ``make lockstep``, ``make unit-proof``
   * - 88
     - A unit check compared in every cycle from reset fails falsely on
       registers without reset (233 block registers, 80 corner samples).
     - minor
     - The set-up is proved with its registers free (``make unit-proof``),
       and the bounded checks of the arbiter and the lanes compare only the
       outputs that are defined, as the section lists.
     - ``make unit-proof``, ``make unit-equiv``
   * - 89
     - The chains do not shift through the new gates unchanged: gates of 8 to
       10 flops add about 40 crossings between gated branches, each needing
       hold buffers in shift.
     - minor
     - The section says that the chains cross more gated branches and that
       hold repair in ``shift`` covers their skew.
     - scan shift simulation, sign-off ``slack`` in ``shift``, run 016
   * - 90
     - Release 3.0.1, whose targets stand, is not defined in the
       specification.
     - minor
     - The section defines it as the 3.0 layout with the SLVT implant
       obstructions in its abstract.
     - plan
   * - 91
     - The list of clock gates under Clocks, resets and modes misses the new
       groups.
     - minor
     - The list names the new groups.
     - plan
   * - 92
     - The interface says both that at most one beat waits and that at most
       two beats wait in the recon input buffer.
     - minor
     - One beat waits for a block that does not take beats yet, and the
       buffer holds at most two beats in all, as the interface now says.
     - interface
   * - 93
     - An entropy-decoder reset drops the store-only block that was writing
       when a start was taken past two others, after the fill has taken its
       corner beats. If only blocks passed are no longer waited for, the
       extension gate waits for the dropped block's last write forever and the
       restart start never opens.
     - critical
     - Every block that the reset drops is no longer waited for, as the plan
       now says. The dropped store-only block ends its writing at once and
       each passed block clears its own mark.
     - bench ``directed`` (reset cases of release 5.1)
   * - 94
     - After an entropy-decoder reset, a restart start could be read as free
       to open while the previous fill still drains, and would take that
       fill's beats as its own.
     - critical if built so
     - A fill that has taken a beat is always completed before the next start
       is taken, after a restart too, as the plan now says.
     - bench ``directed`` (reset cases of release 5.1)
   * - 95
     - "The corner beats are taken once the previous block has made its saves"
       reads two ways once a start can pass blocks. Read as the last block
       before the start, a row start waits as it did in 5.0 and misses the
       loop.
     - major
     - The corner beats wait for the saves of the block that last began its
       gather. Blocks passed have no saves into the fill's corner entries.
     - bench ``directed`` (row starts after store-only blocks, 13 edges)
   * - 96
     - "The one writing when the start is taken" can be read as a block that
       has begun its recon writes, which leaves out a block that has gathered
       and not yet written, whose bottom rows would then overwrite the
       extension.
     - major if built so
     - The gate holds every block that has begun its gather and not made its
       last recon write.
     - bench ``directed`` (extension reads after a store-only superblock)
   * - 97
     - A mid-row superblock of store-only blocks four rows high, whose beats
       come at one a cycle, holds its own fill back, because fill writes yield
       to recon writes and need all four above banks. The next start cannot be
       taken and the first block after it misses the loop by tens of cycles
       with a prompt fill source. The cause is older than 5.1.
     - major
     - From release 5.2 fill beats are written bank by bank, so a
       row beat of a store-only block, which takes at most two above banks,
       no longer holds the fill back. The interface drops the condition.
     - bench ``directed`` (superblock after four-row store-only blocks, 13
       edges), which does not hold a fill back at the judged block, so the
       row is not shown closed by a test
   * - 98
     - "The first block at (0, 0) waits for its component's corner beat" could
       make a store-only block at (0, 0) that a start passed wait for the new
       fill's corner beat, while that fill waits for its saves.
     - major if built so
     - The wait is for the corner beat of the block's own superblock, and a
       passed block's own fill is complete.
     - bench ``directed`` (reset and narrow-superblock cases of release 5.1)
   * - 99
     - In a picture one superblock wide a row start's own groups are the
       bottom rows of the superblock before it, whose last blocks may still be
       unreconstructed when its fill opens early. Nothing said the source
       waits for them.
     - minor
     - The interface says that the source offers a beat only once its samples
       are reconstructed.
     - interface
   * - 100
     - The interface's row on late fill beats named only top-row blocks, while
       the plan also holds a row start's blocks for their own groups and the
       block at (0, 0) for its corner beat.
     - minor
     - The row names all three waits.
     - interface
   * - 101
     - "Complete" kept its old meaning (last beat taken), so a fill's last
       word could still be unwritten when the next start is taken.
     - minor
     - A beat counts as written, and the fill as complete, once its last word
       is written.
     - plan
   * - 102
     - Two held beats could finish out of order if the second were written
       into banks that the first still waits for, and a count of finished
       beats would then claim the first.
     - minor if built so
     - The next beat begins only after the last word of the one before.
     - plan
   * - 103
     - The interface said ``fill_ready`` stays low until the unit can write
       the next beat, and its table named the held-beat limit only for recon
       writes.
     - minor
     - ``fill_ready`` is low while two beats wait to be written.
     - interface
