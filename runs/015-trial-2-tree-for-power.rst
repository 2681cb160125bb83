Run 015, trial 2: a clock tree built for power
==============================================

Trial 1 left the part at 12.081 mW because its LVT tree, at a skew limit
of 25 ps, added buffers on the ungated levels and sized many gates up. The
second trial keeps trial 1's netlist, bank branches and recovery stage and
changes only the tree. Four trees were built from trial 1's placement and
judged at the tree stage by an estimate of their power: the placed tree
with its estimated wires, timed at TT with sign-off's activities of the
workload on trial 1's layout. The same estimate of the 4.0 tree and of
trial 1's reads about 0.14 mW over sign-off's figure for each, so it ranks
trees but does not replace the routed check.

====================================  =======  =========  ==========  ==============
Tree (all LVT buffers)                Buffers  Skew SS    Estimate    Change from
                                               (ps)       (mW)        4.0 (mW)
====================================  =======  =========  ==========  ==============
4.0 (SLVT, skew limit 40 ps)          331      47.1       3.050       0
trial 1 (skew limit 25 ps)            348      26.6       3.076       +0.026
skew limit 40 ps                      497      41.7       3.001       -0.049
skew limit 40 ps, small gates         355      24.5       2.761       -0.289
the same, clusters of 40 over 60 um   316      30.5       2.755       -0.295
the same, clusters of 16 over 30 um   605      48.1       2.830       -0.220
====================================  =======  =========  ==========  ==============

Barring the ICGx2p67DC to ICGx8DC gates keeps the gates' clock pins on the
ungated nets at 2.2 fF and puts buffers behind them, at the gates' own
activity, which saves 0.24 mW at the tree stage. Larger leaf clusters gain
too little to set against the default, and smaller ones cost buffers. The
trial takes the small gates at the 40 ps limit with the tree builder's own
clusters, and gives every clock net twice the layer's spacing, which the
placed estimate does not model.

Routed layout
-------------

The tree reached 23.3 ps of skew at SS (mean insertion 275.4 ps) and
14.1 ps at FF, with the banks 78.9 ps ahead of the registers' mean at SS
and 44.9 ps at FF. Global route had no overflow and detailed routing no
marker. The ECO stage added 302 buffers, and the recovery stage swapped
10,668 LVT cells and 74 SLVT cells and ended at +20.0 ps at SS and
+15.4 ps of hold at FF. Sign-off's timing read +26.1 ps at SS and +15.1 ps
of hold.

================  ===========  ===========  ===========
Group (mW)        4.0          Trial 1      Trial 2
================  ===========  ===========  ===========
registers         5.793        5.732        5.733
clock buffers     2.727        2.688        2.485
logic             2.674        2.673        2.660
repair buffers    0.487        0.499        0.487
clock gates       0.188        0.243        0.116
hold buffers      0.176        0.074        0.100
spare cells       0.105        0.105        0.105
port buffers      0.063        0.067        0.066
cells             12.212       12.081       11.754
================  ===========  ===========  ===========

Hold buffers by class: 763 at the inputs, 497 between registers and 296 in
front of the banks (4.0: 676, 415 and 1,204).

Diagnosis
---------

The tree and its gates draw 2.601 mW against 2.915 mW in 4.0, and the
standard cells 11.754 mW, 0.458 mW less than 4.0 and 0.754 mW over the
goal. The registers, logic and repair buffers, 8.9 mW together, hardly
moved. The next trial places the registers by their clocks, which shortens
the gated branches and the register outputs.
