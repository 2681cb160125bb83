Run 015, trial 1: own netlist, LVT tree, bank branches and recovery
===================================================================

The first trial of the compact part's power recovery, from the plan's
commit 77f925b with the trial's flow changes in the working folder (committed
with trial 2's in 1f88692), took
four levers together: the part's own netlist synthesized at 909 ps, a clock
tree of LVT buffers with a skew limit of 25 ps, the bank gates fed from a
buffer of each bank row on the clock port's net, and the threshold recovery
stage after the ECO stage. It was judged at the tree stage and then routed,
and sign-off's power and timing checks were run on the routed layout, each
with its own output folder.

Tree stage
----------

The first build of the bank branches took the bank gates off the clock
before the tree was built, so the tree left them at ICGx1 behind a long
wire, and the banks arrived 65 ps after the registers' mean at SS::

    clock clk ss: banks 317.9 to 342.4 ps, +65.4 ps from the mean of the registers

The tree is now built with the bank gates, which it sizes for their banks,
and the gates are moved to the branches afterwards, with the buffers that
fed only them removed. The second build gave::

    clock clk ss: 7298 registers, insertion 267.9 to 294.4 ps, mean 285.3 ps, skew 26.6 ps
    clock clk ss: banks 173.1 to 190.9 ps, -101.3 ps from the mean of the registers
    clock clk ff: 7298 registers, insertion 128.1 to 144.6 ps, mean 137.0 ps, skew 16.4 ps
    clock clk ff: banks 74.2 to 88.3 ps, -54.3 ps from the mean of the registers

Repair after the tree ended at +22.5 ps of setup at SS and +14.6 ps of hold
at FF with 815 hold buffers, against 1,608 at the same stage of 4.0.

Routed layout
-------------

Global route had no overflow, detailed routing no marker, and the ECO stage
changed nothing (+24.3 ps at SS). The recovery stage swapped 10,662 LVT
cells to RVT and 71 SLVT cells, took 13 back, and ended at +20.0 ps at SS
and +13.5 ps of hold at FF. Sign-off's timing read +26.2 ps of setup at SS
and +13.5 ps of hold.

================  ===========  ===========
Group (mW)        4.0          Trial 1
================  ===========  ===========
registers         5.793        5.732
clock buffers     2.727        2.688
logic             2.674        2.673
repair buffers    0.487        0.499
clock gates       0.188        0.243
hold buffers      0.176        0.074
spare cells       0.105        0.105
port buffers      0.063        0.067
cells             12.212       12.081
================  ===========  ===========

Diagnosis
---------

The standard cells draw 12.081 mW, 0.131 mW less than 4.0. At the tighter
skew limit the LVT tree grew to 348 buffers, 189 of them ahead of any gate
(114 in 4.0), and sized 53 gates up to ICGx8DC in SLVT, which gave back
most of the 0.273 mW that LVT cells save at the same loads. The threshold
swaps draw little at TT: the logic's LVT cells fell from 13,570 to 5,168
with the logic's power unchanged, and the same stage's swaps on the 4.0
layout save 0.096 mW in a what-if of sign-off's power. The bank branches
cut the hold buffers in front of the banks from 1,204 to 146.

The next trial builds the tree for power: small gates with buffers behind
them, the 4.0 skew limit, and twice the spacing on clock nets.
