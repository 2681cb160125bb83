Run 002: placement with scan chains
===================================

Commit 2f07da7: the edge store with the interleaved fill order and the
entropy-reset handling, and the flow with the scan stitching stage, repair
of slew and capacitance, legalization and the placed-design checks.

===========================  ============  ============
Figure                       Run 001       Run 002
===========================  ============  ============
standard cells               42,675        42,792
scan flops                   none          7,740 in 16 chains
placed utilization           60%           60%
WNS / TNS                    0 / 0 ps      -26 / -26 ps
overflow (estimate)          1 track       3 tracks
===========================  ============  ============

Chains 0 to 14 hold 490 or 491 flops each on ``clk`` and chain 15 holds 387
on ``ed_clk``. Ordered by location, the chains take 13,112 um of wire before
legalization. ``scan_en`` is buffered by 352 buffers, 12 deep, with a largest
fanout of 47.

The worst path runs from a side-buffer flop of the gather into the DC sum:

::

    u_edge_store.u_gather.g_side[8].stored[8]$_DFF_P_/QN (SDFHx1)  fanout 5, 14.6 fF, 171 ps
    ... nine full-adder and gate levels ...
    u_datapath.u_dc_sum.left_sum[39]$_DFF_P_/D                       865.5 ps
    library setup 42.3 ps, uncertainty 27.3 ps                      slack -26.08 ps

The scan flop of drive 1 drives 14.6 fF with a 234 ps slew, so the path is
lost in its first stage, not in the adder. Timing repair after the clock tree
resizes such drivers; the RTL is left as it is. The miss is 2.9% of the
period, inside the 5% allowed at this stage.

All checks passed: no constraint that matches nothing in either mode, no
unconstrained endpoint, eight macros legal, no unconnected supply pin, the
grid connected, legal rows, and the floorplan check (``7 passed, 0 failed``).
Not run: clock tree, hold, routing.
