Run 013, trial 1: clock gates of the whole edge store hung on the root
======================================================================

The first layout of the 1200 MHz grade, from 31e4f0c in the working folder,
stopped at global route. The clock tree stage took the bank clock gates off
the clock net by the pattern ``u_edge_store.*.u_clock_gate.u_icg``, which
also matches the gates of the gather and fill registers, 71 in all. After
the tree was built, every one of them was hung on the root net, the only
net that the arrival window found::

    bank clock gates off the tree: 71
    bank clock gate u_edge_store.u_gather.g_side[9].u_clock_gate.u_icg on clknet_0_clk, 136.5 um away
    clock clk ss: 7307 sinks, insertion 237.1 to 1087.5 ps, mean 366.8 ps, skew 850.4 ps
    ss       setup worst   -819.4 total -251035.3   hold worst  -1120.2 total -475948.1

The gather's 63 gates, each with up to 40 registers, lost their place in the
tree, and the root net grew by about 5 mm of wire. The run was stopped.

The pattern now names the banks (``u_edge_store.u_*_bank*``), and the stage
fails unless it finds exactly eight gates.
