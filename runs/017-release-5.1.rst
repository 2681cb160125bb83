Run 017: release 5.1
====================

Release 5.1 mends two faults of the 5.0 RTL at superblock boundaries and the
flow's port timing in its own reports, and lays both parts out anew from
the mended RTL in the outlines, pins and obstructions of 2.0 and 4.0. One
``make signoff`` on a clean clone of f261354, with an empty build folder and
eight threads, took 108 minutes and ended::

    SIGNOFF PASS ipred_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Fault 1: extension written under the last store-only block
----------------------------------------------------------

A superblock's extension groups go to the half that the superblock before it
used for its own columns, and must wait for that superblock's last recon
write. The 5.0 set-up takes and opens a superblock start on the edge on which
a store-only block without saves begins its empty gather, and on that edge
the block is not yet counted as writing, because its outstanding flag and
half load on the same edge. The fill therefore recorded no earlier writer
and let the extension groups into the half that the store-only block was
about to write. The bench's case (``doc/verification.rst``, Extension reads)
failed on 5.0 at both periods::

    block 113 (component 2 superblock (2,1) at (96,0) 32x32 mode 0 angle 110 line 0 (r 0, vertical, step 14) ...)
    has 44 of its 128 pred beats wrong: beats 0 to 1, 4 to 5, 8 to 9, ...

and with a luma 64 x 64 last block every one of the 512 beats of the reader
at (192,0) was wrong. The set-up now gives the fill the blocks of the
previous superblock that are still to write, the one that begins its gather
on the opening edge included, and each keeps the fill's extension groups
back until its last recon write. With this change alone the case passed.

Fault 2: loop of a row start after a store-only block
-----------------------------------------------------

The set-up took a superblock start only when its slot was free, so a row
start's fill opened a few cycles before the loop began, and the first luma
block waited for its own and above-right column groups, whose beats also
yield to the store-only block's recon writes. The bench's case (six row
starts in a picture 256 wide, ``doc/verification.rst``, Row starts) failed on
5.0::

    block 434 (component 0 superblock (0,2) at (0,0) 8x8 mode 0 angle 100 ... counts 2/0 saves 1/1 ...)
    took 17 edges from the last recon beat of store-only block 433 (... (124,124) 4x4 mode 3 ...)
    to its first pred beat, with its fill offered from the superblock start
    (fill beats 0 to 7 on edges -3 -2 -1 0 1 3 4 5)

Three changes were tried in simulation, each judged on that case:

==============================================================  ==============
Change                                                          Luma after a
                                                                store-only
                                                                Cr 4 x 4
==============================================================  ==============
5.0                                                             17 edges
fault 1's mend alone                                            17 edges
start taken past the block in the slot, if it has no saves      16 edges
start also taken from the queue's second entry, past its head,  16 edges
if neither block has saves
blocks passed may have saves outside the column-0 entries       13 edges
==============================================================  ==============

Passing the slot's block let the start open once the last block sat in the
slot, about five cycles earlier, but fill beats 6 and 7 still came on edges
3 and 4, behind the last block's writes. The queue's second entry made no
difference while the slot held the block before the last one, which saves
its own corners, so neither path could pass it. Only saves into the
column-0 entries, which the new fill's corner beats write, need to come
first, and with that rule the start opened two blocks early.

The mend takes a superblock start once the previous fill is complete, past the block in the slot and, from the
command queue's second entry, past the block at its head, when neither has
still to read or save a corner entry of column 0 (``doc/plan.rst``, Fill).
The blocks passed keep their own superblock's half, and the fill's extension
groups wait for them. No pipeline stage was added.

The project's checks passed on both parts in the same run: targets,
floorplan and layer checks, the scan shift simulation through all 16
chains, the four-state reset simulation of each netlist, the SRAM bank
clock test, and the region, spare and power reports with their failing
copies. ``runs/signoff.csv`` was renewed with ``--record``. ``make ci`` on
a clean clone of the same commit with an empty HOME passed 19 steps in
19 minutes, beside the release run.

The bench gained the two faults' cases, the reset, narrow-row, tile-start
and late-bottom-row cases of the new take (``doc/verification.rst``,
Superblock starts taken early), and a loop bound that also judges the first
blocks of a row start while their fill is still coming. All run inside the
``directed`` run, since sign-off takes twelve runs at most. An independent
review of the change (``doc/design_review.rst``, rows 93 to 100) found two
reset cases and three readings of the plan that would have built it wrong,
each now stated in the plan, and one older limit (row 97) that stays open.

Fault 3: port timing in the flow's reports
------------------------------------------

Each port budget counts from the register nearest the mean clock arrival,
which the constraints choose when they are read. The flow's report scripts
and its views read them before the parasitics and never again, so their
port paths were timed against a register chosen on unextracted clock wires.
They now read both modes' constraints after ``read_spef`` (``flow/modes.tcl``,
``read_modes``), as the ECO stage did, and the views read the parasitics
first. Hold at FF of the worst port class in the class report, in ps:

==============================  ==============  ==============  ==============
Layout                          Before          After           Sign-off, func
                                                                hold at FF, every
                                                                endpoint
==============================  ==============  ==============  ==============
5.0 compact, fill input         +5.3            +10.6           +12.3 (run 016)
5.0 1200 MHz, fill input        +12.6           +14.5           +13.1 (run 016)
5.1 compact, worst class        --              +15.7           +14.9
5.1 1200 MHz, worst class       --              +14.1           +12.7
==============================  ==============  ==============  ==============

The class report now lies within 1.7 ps of sign-off. The rest comes from
the flow's one extraction for both corners, where sign-off extracts each
corner for itself.

Against 5.0
-----------

Sign-off's figures, with the flow's reports where sign-off gives none.

================================================  ================  ================  ================  ================
Figure                                            1200 MHz, 5.0     1200 MHz, 5.1     Compact, 5.0      Compact, 5.1
================================================  ================  ================  ================  ================
loop, first luma block of a row start after a     17                13                17                13
store-only Cr 4 x 4 (edges)
setup, func, SS at 833 or 909 ps (ps)             +22.9             +21.0             +28.8             +19.9
setup, func, SS at 909 ps (ps)                    +96.6             +94.7             --                --
hold, func, SS / FF (ps)                          +35.5 / +13.1     +32.9 / +12.7     +29.9 / +12.3     +36.5 / +14.9
hold, shift, FF (ps)                              +13.1             +11.1             +10.9             +14.9
cells synthesized / placed                        42,227 / 51,156   42,242 / 51,084   40,442 / 47,634   40,597 / 50,595
cell area, routed (um2)                           7,624.7           7,594.9           7,244.0           7,522.6
SLVT cells, share                                 1,323, 2.6%       1,549, 3.0%       784, 1.6%         317, 0.6%
hold buffers                                      1,656             1,530             1,453             1,905
repair buffers (power report)                     --                4,309             --                4,820
standard cells, workload at TT (mW)               11.837            11.897            9.992             10.379
static IR drop, VSS / VDD                         2.15% / 1.81%     2.17% / 1.82%     1.95% / 2.18%     1.95% / 2.18%
signal wire (mm)                                  373.0             375.0             336.6             344.6
spare groups                                      64                66                69                67
================================================  ================  ================  ================  ================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. Both parts keep the margins that the release asks for, setup
at SS of 2% of the period (16.7 and 18.2 ps) and hold at FF of 10 ps, with
little to spare: 4.3 and 1.7 ps of setup and 1.1 ps of hold in the
1200 MHz part's shift mode. In both parts the worst setup path is a lane's
multiply, from the coefficient register to the pair sum, whose launch clock
arrives 23 to 30 ps after the capture clock, as in 5.0.

The compact part grew by about 3,000 placed cells. Its repair after the
clock tree started at -92.4 ps (5.0: -35.0 ps) at the set-up's inverse-angle
engine (``sum_odd``), whose start signal now also follows the conditions for
taking a superblock start past waiting blocks. The repair removed 2,886
buffers and inserted 4,370 (5.0: 601 and 1,322), and hold repair later added
452 more hold buffers than in 5.0. The standard cells draw 0.387 mW more,
within the goal, and every target is met. The 1200 MHz part's repair started
near 5.0's and its counts changed little.

Views
-----

``make handoff parent-check`` wrote both parts' views from the release's
build, one corner a session, and read them in a parent at SS, TT and FF,
where every port path had positive setup and hold slack (at FF the compact
part's least hold is +85.1 ps on ``pred_data``). The abstract checks passed::

    abstract: PASS, the 2.0 abstract with the SLVT implant obstructions; copies without SLVTN and with a pin edge changed fail
    abstract: PASS, the 4.0 abstract but for the implant obstructions of the thresholds used; copies without SLVTN and with a pin edge changed fail

What failed or was not checked
------------------------------

* The first build of the bench with the reset cases took about 9 minutes in
  sign-off's simulator, which copied every task into each call. The
  stimulus helpers moved into classes, and the build takes 45 s.
* The review's row 97, a fill held back by a long run of store-only blocks
  four rows high, was not run, and a later block of a row start can wait
  for its own columns of the fill. Both are conditions of the bound in the
  interface.
* The bench judges the loop for records that transferred at least 16 edges
  ahead, not from the 10 cycles that the interface gives.
* No ECO was tried on the 5.0 databases: the mend changes the set-up's
  control and the command queue, and a new layout of each part was simpler
  to sign off than copied cones.
* The trial layouts built from the same sources before the release gave
  the same figures, and sign-off ran on them for setup and hold only.
