Run 014: release 4.0, the compact part, and release 3.0.1
=========================================================

Release 4.0 is the compact part of the 3.0 function for the 1.1 GHz grade:
the core clock at 909 ps in a die of 163.404 x 116.640 um (19,059.4 um2,
85% of the 2.0 outline), laid out from the 3.0 netlist with its own
floorplan, bank placement, grid, pins and abstract (``doc/plan.rst``,
Compact part). Release 3.0.1 is the 3.0 layout with an abstract that
carries its SLVT implant obstructions. Both are commit cbcdbfc. One
``make signoff SIGNOFF_ARGS="--record -j 8" PNR_THREADS=8 SYN_THREADS=8`` on
a clean clone of that commit with an empty build folder synthesized the
netlist once, laid out both parts and signed off all three levels in
96 minutes on 8 threads, with a CI run beside it for 17 of them::

    SIGNOFF PASS ipred_1200mhz: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS ipred_compact: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

``make handoff parent-check`` then wrote the views of both parts and read
them in a parent. The 3.0 layout came out of this build byte for byte as in
run 013 (the same DEF and netlist checksums), so its figures do not move.
The plan (8a40ac7) was committed before the first layout run of the part,
and its review (``doc/design_review.rst``, rows 53 to 59) with the plan's
fixes (4136783) came while trial 1 ran. Trial 1, the 2.0 arrangement in the
new outline, was judged at global placement and global route
(``014-trial-1-rows-shrunk.rst``) and routed with no overflow; it is this
release's layout.

Regions
-------

Cell area of each region, as the plan took it from 3.0's placement into the
new regions, and as the compact layout reached it, at the legal placement
after scan stitching and routed (area of the region with its rows and
keep-outs).

=====================  ==============  =======================  =======================
Region                 Area (um2)      Plan, placed / routed    Reached, placed / routed
=====================  ==============  =======================  =======================
band between the rows  2,261           74.4% / 82.1%            65.1% / 68.9%
east region            6,864           73.4% / 81.1%            79.0% / 82.1%
east edge strip, 5 um  562             23.2% / 26.1%            25.6% / 26.3%
north pin channels     2 x 528         3.6% / 13.7%             6.4% and 7.2% / 11.2% and 15.6%
south pin channels     2 x 528         3.4% / 6.3%              6.0% and 7.0% / 7.0% and 10.3%
=====================  ==============  =======================  =======================

The band and the east region together hold 7,196 um2 routed, 78.9% of
their 9,125 um2, as review row 53 computed (78.8%). Placement kept the band
below the plan and moved its share east. The channels, closed to logic,
went from 6 to 7% placed to 7 to 16% routed with the buffers that repair
added there.

Budget and result
-----------------

Worst slack of each class at SS with 5% OCV and the flow's extraction at
909 ps: the plan's budget from the routed 3.0 layout, and the routed compact
layout, with the worst path's endpoints (read by a short script outside
make that takes the worst path into or out of each unit).

==============================  ========  ========  ======================================================
Class                           3.0       4.0       Worst path of 4.0
==============================  ========  ========  ======================================================
lane register to register       +91.1     +23.6     ``g_lane[2].pair_sum[2]`` to ``g_lane[2].result[7]``
bank to register (gather)       +108.4    +39.9     ``left_bank1`` ``rd_out[39]`` to ``g_main[14].stored[39]``
register to bank                +317.8    +347.7    ``bank_data[307]`` to ``left_bank3`` ``wd_in[27]``
coefficient broadcast           +345.7    +325.6    ``side[7]`` to ``g_lane[1].sample[17]``
fill input to register          +126.4    +118.4    ``fill_valid`` to a fill entry's clock gate
recon input to register         +146.3    +74.8     ``recon_valid`` to ``entries[1][52]``
pred output                     +236.8    +144.2    core reset synchronizer to ``pred_valid``
classifier                      +113.1    +45.7     ``difference[35]`` to ``total[13]``
shifter window                  +131.7    +45.7     ``gather.block[31]`` to ``shifter.words[19]``
set-up unit                     +114.3    +38.5     ``required[0]`` to ``u_inverse.index_next[1]``
DC sum                          +106.0    +50.6     ``chunk_index[0]`` to ``left_sum[10]``
front end                       +146.6    +91.5     ``checked[20]`` to ``command[18]``
crossing into ``clk``           +644.8    +646.3    FIFO word to ``record[47]``
mode stream to register         +585.5    +571.3    ``mode_valid`` to ``mode_ready``
==============================  ========  ========  ======================================================

Every class stayed positive, and sign-off reads +34.6 ps at SS on the lane
path where the flow reads +23.6 ps. The classes lost 40 to 90 ps against
the plan's 10 to 40 ps, and not through the shrink alone: the 3.0 layout was
repaired for 833 ps and the compact part only to its own margins at 909 ps,
so repair sized fewer cells (191 um2 less cell area than 3.0, against the
230 um2 the plan took from 2.1). The shrink's own cost shows in the skew of
the tree, 41.6 ps at SS against 23.5 ps, and the lane path's capture clock
arrives 29 ps before its launch clock. Hold at FF of the register classes
stayed within 7 ps of 3.0's, the smallest 13.8 ps at the gather. SLVT by slack found
no path under its target and swapped no cell; the 845 SLVT cells (1.7%) are
synthesis's cells that sizing kept and the tree's buffers.

Against release 3.0 at 909 ps
-----------------------------

The 3.0 column is run 013's sign-off of the 3.0 layout at 909 ps
(``ipred``), which this build repeated. The 4.0 column is this run's
sign-off of the compact layout (``ipred_compact``), with the flow's reports
where sign-off gives no figure.

==============================================  ======================  ======================
Figure                                          3.0 at 909 ps           4.0 at 909 ps
==============================================  ======================  ======================
setup, func, SS / TT / FF (ps)                  +97.4 / +222.1 /        +34.6 / +199.7 /
                                                +266.7                  +250.2
hold, func, SS / TT / FF (ps)                   +33.1 / +22.4 / +10.9   +34.6 / +22.0 / +12.5
setup, shift, SS / TT / FF (ps)                 +656.8 / +743.2 /       +658.1 / +744.2 /
                                                +787.7                  +788.3
hold, shift, SS / TT / FF (ps)                  +33.1 / +22.4 / +10.9   +34.6 / +22.0 / +12.5
die (um), area (um2)                            177.282 x 126.630,      163.404 x 116.640,
                                                22,449.2                19,059.4
cells synthesized / placed                      42,582 / 52,144         42,582 / 50,649
cell area, routed (um2)                         7,688.5                 7,497.0
utilization, floorplan / routed                 55.47% / 63.3%          65.67% / 73.8%
global route overflow, tightest gcells          0; 115%, 1.7% of the    0; 115%, 2.6% of the
                                                die above 100%          die above 100%
signal wire (mm), vias                          387.0, 549,436          360.3, 548,944
longest coefficient broadcast wire (um)         95.0                    83.8
hold buffers: in2reg / reg2reg / reg2bank       648 / 346 / 932         676 / 415 / 1,204
SLVT cells, share                               1,212, 2.3%             845, 1.7%
power, workload at TT (mW)                      32.698                  32.437
leakage at TT, with the SRAMs (mW)              1.085                   1.076
static IR drop, VSS / VDD                       2.05% / 1.76%           2.00% / 2.19%
feed points per rail                            15                      12, centred
M6 / M7 strap track share                       13.9% / 17.1%           13.9% / 17.2%
clock latency / skew / port skew at SS (ps)     183.4 / 23.5 / 9.6      185.2 / 41.6 / 20.7
banks against the registers' mean, SS / FF      -43.6 / -21.1 ps        -34.3 / -17.5 ps
spare groups, cells                             78, 1,872               77, 1,848
largest distance to a spare of a function       20.6 um                 19.6 um
==============================================  ======================  ======================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. The plan expected a drop near 2.6% and 2.2% with 12 feed
points; centring them kept VSS at 2.00%, and the worst VDD node moved to
left bank 0 (2.19%), whose column is now 14 um away. Power is 0.8% lower,
with less wire. The spare rules gave 77 groups on squares of
15.91 x 16.05 um, and every cell has a spare of each function within
19.6 um on the routed layout, inside the 20 um reach of the x2 gates. Review
row 54's worst case of 21.4 um did not occur.

Views
-----

``make handoff parent-check`` wrote the views of both parts and read them
back in 2.0 minutes. The 3.0.1 views are those of 3.0 but for the abstract:
its GDS, netlist, SPEF and Liberty files equal run 013's. The abstract now
carries the SLVT implant obstructions, and ``make abstract-check`` found it
equal to the 2.0 abstract once those lines are left out::

    abstract obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP; cells of the layout: L R SL
    equal to the reference but for 4 lines of SLVTN SLVTP obstruction
    abstract: PASS, the 2.0 abstract with the SLVT implant obstructions; copies without SLVTN and with a pin edge changed fail

The compact part's abstract obstructs every routing and implant layer over
its outline of 163.404 x 116.640 um, and its SS Liberty view has the same
1,612 arcs as 3.0's, written at 909 ps. At the lowest slew and load its
worst clock-to-output arc is 531.5 ps against 444.1 ps, its worst setup arc
296.4 ps against 223.9 ps and its worst hold arc 89.0 ps against 79.8 ps,
each from the clock pin, because the part was repaired for 909 ps. The
parent check read it at 909 ps, one corner a session, with positive slack
on the recon and pred ports at every corner::

    parent ss setup in recon_valid +359.3 ps
    parent ss setup out pred_valid +483.8 ps
    parent ff hold in recon_data[0] +94.1 ps
    parent ff hold out pred_data[0] +70.5 ps
    parent ff pass

The 1200 MHz part's views read at 833 ps gave the figures of run 013.

What failed or was not checked
------------------------------

* Two builds in the working folder stopped before sign-off on faults of the
  new make rules, not of the layout: a GDS merge run twice at once by two
  makes in one folder, and a prerequisite named by a variable defined later
  in the Makefile. Both were fixed before this build.
* The per-class figures come from a script outside make on the routed
  database; sign-off judges only the block's worst path.
* The compact part was not timed at 833 ps, which is not asked.
* SRAM timing, power and drop rest on the typical-only model.
* Sign-off's DRC deck read 41 of the compact die's 204 windows; the router's
  rule check read the whole die.
* No parent has routed to the compact part's pins.
