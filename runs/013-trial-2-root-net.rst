Run 013, trial 2: bank clock gates on the root net
==================================================

The second layout, from 31e4f0c with the pattern of trial 1 fixed, moved
only the eight bank gates. Each walked up its own branch to the first net
that arrived early enough for a 90 ps lead at SS. No net below the root was
early enough, so all eight ended on the root net, 72 to 133 um from the
root buffer::

    bank clock u_edge_store.u_left_bank0.u_ram: 220.9 ps at ss, +14.9 ps from the registers' mean, gate moved to clknet_0_clk (59.5 ps, wanted 84.7 ps)
    clock clk ss: 7307 sinks, insertion 133.1 to 266.7 ps, mean 245.8 ps, skew 133.6 ps
    clock clk ss: banks 133.1 to 157.6 ps, -98.7 ps from the mean of the registers
    ss       setup worst    -81.3 total   -6039.5   hold worst    -77.3 total  -17682.8

The banks led by 99 ps, but the wire to the eight gates loaded the root net
and delayed every register by about 40 ps, from a mean of 206 to 246 ps.
Setup at SS fell to -81 ps and hold to -77 ps after the tree. The run was
stopped before repair.

A gate now stops one level below the root (ed21fcc). The lead is then what
the branch gives, 44 ps at SS and 21 ps at FF in run 013, and the
registers' insertion stays that of the tree.
