Run 015, trial 3: placement priced by the registers' clocks
===========================================================

Trial 2 left the part at 11.754 mW, with the registers, the logic and the
repair buffers nearly as in 4.0. The third trial keeps trial 2's netlist,
tree, bank branches and recovery stage and changes the placement: global
placement prices each register's clock pin by its clock, so that registers
line up behind their clock gates and the gated branches and the register
outputs get shorter. This is the router's own setting, which the compact
part's hook sets (``tools/README.rst``). A second build added the router's
pricing of random inputs' power in placement and repair on top. Both were
built from the floorplan in folders of their own, judged at the tree stage
with the estimate of trial 2, and routed.

Tree stage
----------

====================================  =======  ===========  ======  ==============
Build                                 Buffers  Tree and     Skew    Register
                                               gates (mW)   SS      outputs (mW)
====================================  =======  ===========  ======  ==============
trial 2                               355      2.761        24.5    0.444
placement by clocks                   308      2.668        36.6    0.394
====================================  =======  ===========  ======  ==============

The second build's tree reached 31.5 ps of skew at SS and was not
estimated. Placement by the registers' clocks lowered the estimate of the tree and its
gates by 0.093 mW and of the register outputs by 0.050 mW. Repair after
the tree removed 1,566 buffers and added 2,108 (trial 2: 977 and 1,787),
and ended at +22.1 ps at SS with 868 hold buffers.

Routed layout
-------------

Both builds routed with no overflow (usage 22.2%) and no marker. The ECO
stage of the first ended at +17.3 ps at SS, under the recovery margin, so
the recovery stage swapped 11,788 cells on paths with slack and left the
worst path as it was. Sign-off's timing read +25.0 ps at SS and +12.5 ps of
hold at FF. The tree reached 33.9 ps of skew at SS (mean insertion
251.9 ps) and 17.1 ps at FF, with the banks 84.2 and 44.8 ps ahead of the
registers' mean.

================  ===========  ===========  ====================
Group (mW)        Trial 2      Trial 3      Trial 3 with random
                                            power
================  ===========  ===========  ====================
registers         5.733        5.712        5.747
clock buffers     2.485        2.401        2.438
logic             2.660        2.607        2.575
repair buffers    0.487        0.616        0.582
clock gates       0.116        0.123        0.115
hold buffers      0.100        0.077        0.118
spare cells       0.105        0.104        0.103
port buffers      0.066        0.060        0.058
cells             11.754       11.699       11.737
================  ===========  ===========  ====================

Hold buffers by class in trial 3: 570 at the inputs, 382 between registers
and 287 in front of the banks.

Diagnosis
---------

Placement by the registers' clocks saved 0.18 mW in the tree, the registers,
the logic and the hold buffers, and repair spent 0.13 mW of it on 781 more
buffers, because the lined-up registers lengthen some data paths. The
standard cells draw 11.699 mW, the best of the three trials and 0.699 mW
over the goal. Pricing random inputs' power on top gave 11.737 mW and is not
used. The three trials acted on different groups: the netlist and
thresholds, the tree and its gates, and the placement of the registers. Each
saved what the breakdown said it could, and the registers' clocking
(5.7 mW) and the tree that carries it (2.5 mW) stay, since only the RTL
changes how often a register is clocked. The goal stands in the pending
list with 11.699 mW, and the release goes on from this trial's layout.
