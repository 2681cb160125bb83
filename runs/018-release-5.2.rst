Run 018: release 5.2
====================

Release 5.2 mends the loop at a row start after a last coding block of short
store-only luma blocks, and lays both parts out anew from the mended RTL in
the outlines, pins and obstructions of 2.0 and 4.0. One ``make signoff`` on
a clean clone of d2b83c2, with an empty build folder and eight threads, took
47 minutes and ended::

    SIGNOFF PASS ipred_1200mhz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The clone's folder has no locked limits beside it, so sign-off's lock check
had nothing to compare there. It ran in a checkout with the same sign-off
files and passed at all three levels (3 of 3 items each).

Fault: row start after short store-only luma blocks
---------------------------------------------------

Release 5.1 takes a superblock start past the block in the set-up's slot and
the block at the head of the command queue. When the superblock before a row
start ends in a coding block whose luma is two 8 x 4 or four 4 x 4
store-only blocks, the start is still taken only about 12 edges before the
loop begins. The fill's column beats needed all four above banks in one
cycle and yielded to every recon write, and a row beat of those blocks
writes one or two above banks a cycle, so only 7 of the 9 beats that the
first luma block waits for (the corner beats and luma groups 0 to 3) were
written when the loop began. The bench's new cases (``doc/verification.rst``,
Row starts after short last coding blocks) failed on 5.1 at 833 and 909 ps::

    loop bound missed on 2 watched blocks:
      block 1627 (component 0 superblock (0,2) at (0,0) 8x8 mode 0 angle 100 ... counts 4/0 saves 1/1 ...)
      took 15 edges from the last recon beat of store-only block 1626 (component 2 superblock (0,1) at
      (124,124) 4x4 mode 3 ... saves 0/0 ...) to its first pred beat, with its fill offered from the
      superblock start (fill beats 0 to 7 on edges -12 -11 -9 -8 -7 -3 -2 3)
    ...
    BENCH FAIL

The mend writes each fill beat bank by bank. The arbiter grants the fill
every above or corner bank that no recon write, gather read, save or corner
access takes in that cycle, and the fill keeps a register of the banks
already written for its current beat. The beat counts as written once its
last word is in, and the next beat begins only after it (``doc/plan.rst``,
Fill). The fill thus goes on while the short store-only blocks write their
row beats, and the first luma block finds its beats written. No pipeline
stage was added, 8 x 8 luma blocks still follow each other every 20 cycles,
and the extension fill still waits for every block of the superblock before
it. The bench's earlier runs and cases printed the same loop figures on
5.1 and 5.2.

Edges from the last recon beat of the block before to the first pred beat
of the row start's luma, Cb and Cr blocks at (0,0), the same at 833 and
909 ps, in the ``directed`` and ``row_start`` runs:

==========================================  ==============  ==============
Last coding block (248,248) before the      5.1             5.2
row start
==========================================  ==============  ==============
luma two 8 x 4, store-only                  15, 12, 12      13, 12, 12
luma four 4 x 4, store-only                 15, 12, 12      13, 12, 12
luma one 8 x 8, store-only                  13, 12, 12      13, 12, 12
luma two 4 x 8, store-only                  13, 12, 12      13, 12, 12
luma 8 x 8, Cb and Cr 4 x 4, predicted      12, 12, 12      12, 12, 12
store-only Cr 4 x 4 (run 017's cases)       13, 12, 12      13, 12, 12
==========================================  ==============  ==============

The loop bound no longer names a long run of store-only blocks four
rows high as a condition. A superblock inside a row covered by 8 x 8 coding
blocks of four store-only luma 4 x 4 blocks gives 13, 12 and 12 edges at
the first blocks of the next superblock on both revisions, but its fill is
complete about 53,000 cycles before them, so that case does not show a fill
held back (``doc/design_review.rst``, row 97).

An independent review of the change against the plan and the interface
(``doc/design_review.rst``, rows 101 to 103) found three readings that
would have built it wrong: a fill complete before its last word is
written, two held beats finishing out of order, and ``fill_ready`` held
low only for recon writes. Each is now stated in the plan or the interface.

Against 5.1
-----------

Sign-off's figures, with the flow's and the project's reports where
sign-off gives none.

================================================  ================  ================  ================  ================
Figure                                            1200 MHz, 5.1     1200 MHz, 5.2     Compact, 5.1      Compact, 5.2
================================================  ================  ================  ================  ================
loop, first luma block of a row start after two   15                13                15                13
8 x 4 or four 4 x 4 store-only luma blocks
(edges)
setup, func, SS at 833 or 909 ps (ps)             +21.0             +18.8             +19.9             +24.6
setup, func, SS at 909 ps (ps)                    +94.7             +92.5             --                --
hold, func, SS / FF (ps)                          +32.9 / +12.7     +36.4 / +13.5     +36.5 / +14.9     +36.7 / +12.7
hold, shift, FF (ps)                              +11.1             +13.5             +14.9             +12.7
cells synthesized / placed                        42,242 / 51,084   42,272 / 50,968   40,597 / 50,595   40,834 / 50,223
cell area, routed (um2)                           7,594.9           7,565.9           7,522.6           7,467.3
SLVT cells, share                                 1,549, 3.0%       1,574, 3.1%       317, 0.6%         209, 0.4%
hold buffers                                      1,530             1,537             1,905             1,263
repair buffers (power report)                     4,309             4,124             4,820             4,539
standard cells, workload at TT (mW)               11.897            11.750            10.379            10.360
static IR drop, VSS / VDD                         2.17% / 1.82%     2.16% / 1.81%     1.95% / 2.18%     1.95% / 2.18%
signal wire (mm)                                  375.0             369.5             344.6             346.7
spare groups (cells)                              66 (1,584)        65 (1,560)        67 (1,608)        65 (1,560)
================================================  ================  ================  ================  ================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. Both parts keep the margins that the release asks for, setup
at SS of 2% of the period (16.7 and 18.2 ps) and hold at FF of 10 ps. The
1200 MHz part has 2.1 ps of setup to spare at 833 ps, the compact part
6.4 ps, and hold at FF 3.5 and 2.7 ps. The synthesized netlists hold 30
(1200 MHz part) and 237 (compact part) cells more than 5.1's. The compact
part's standard cells draw 0.019 mW less than in 5.1, within the goal of
11.0 mW.

The project's checks passed on both parts in the same run: targets,
floorplan and layer checks, the strap shares and feed points, the scan shift
simulation through all 16 chains, the four-state reset simulation of each
netlist, the SRAM bank clock test, and the region, spare and power reports
with their failing copies. ``runs/signoff.csv`` was renewed with
``--record``. ``make handoff parent-check`` then wrote both parts' views and
read them in a parent at SS, TT and FF with positive setup and hold on the
recon and pred ports, and both abstract checks passed. ``make ci`` on a
clean clone of the same commit with an empty HOME passed 19 steps in
10 minutes, beside the release run.

What failed or was not checked
------------------------------

* The four store-only variants take 13 edges with no cycle spare.
* No ECO was tried on the 5.1 databases: the change adds a register and
  changes the arbiter's fill grants, and a new layout of each part was
  simpler to sign off than copied cones.
* A row start whose fill also carries an extension (a picture wider than
  one superblock) was not run with these last coding blocks, and the bench
  judges the bound for records sent at least 16 edges ahead, not 10.
* The bench budget of the design description, 38 s for the 12 runs, was
  set from two of sign-off's bench checks beside other runs, 17.0 s before
  the new cases and 18.8 s after. The release run measured 16.3 s.
* The same change serves a tile start, whose fill opens the same way, but
  no bench case runs a tile start after these last coding blocks.
* A trial of the same RTL with the bench before these cases (c4b2fc5, a
  clean clone with its own build folder) gave SIGNOFF PASS on all three
  levels with the same layout figures.
