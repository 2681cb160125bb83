Run 016, trial 1: registers gated by their load condition
=========================================================

The first layouts of the 5.0 RTL (52d8b16, flow bf4a859), one of each part,
each in a build folder of its own: the compact part in 4.1's die with its
own netlist at 909 ps and 4.1's tree settings, ending at the ECO stage
without the recovery stage, and the 1200 MHz part in the 2.0 outline at
833 ps with 3.0's settings. Each was judged at the tree stage and routed,
then priced by sign-off's power and slack checks in an output folder of its
own (``--only power,slack``).

Synthesis
---------

==========================  ==============  ==============  ==============  ==============
Figure                      Compact, 4.1    Compact, 5.0    1200 MHz, 3.0   1200 MHz, 5.0
==========================  ==============  ==============  ==============  ==============
standard cells              42,727          40,442          42,582          42,227
cell area (um2)             6,102.3         5,961.5         6,116.3         6,100.7
clock gates                 91              131             91              131
==========================  ==============  ==============  ==============  ==============

The gates replace the hold muxes of 797 registers, and the compact netlist
has 2,285 cells fewer than 4.1's.

Tree stage
----------

==========================  ==============  ==============  ==============  ==============
Figure at SS                Compact, 4.1    Compact, 5.0    1200 MHz, 3.0   1200 MHz, 5.0
==========================  ==============  ==============  ==============  ==============
insertion, mean (ps)        265.4           269.9           209.9           203.6
skew (ps)                   36.6            34.2            25.1            49.6
banks from the mean (ps)    -85.2           -75.2           -44.4           -40.2
setup before repair (ps)    -62.9           -37.7           -59.8           -60.1
setup after repair (ps)     +22.1           +30.5           +12.7           +14.1
hold at FF after repair     +13.6           +12.7           +14.5           +4.9
==========================  ==============  ==============  ==============  ==============

The 1200 MHz part's tree spreads more (49.6 ps of skew against 25.1 ps),
and repair after the tree met it. Both global routes had no overflow (usage 20.3% and
17.7%), and the flow's timing at global route was +17.8 ps and +12.7 ps at
SS, so both went on to detailed routing.

Routed layout
-------------

Both routed with no marker. The register gates' enables, a class of their
own in the class report, end at +203.4 ps at 909 ps in the compact part and
at +126.2 ps at 833 ps in the 1200 MHz part, against about 28 ps that the
plan estimated. The plan priced each enable by the worst path into its
registers' data, whose start lies on the data, not on the select.

===================================  ============  ============
Sign-off (``--only power,slack``)    Compact       1200 MHz
===================================  ============  ============
setup at SS (ps)                     +26.9         +24.0
hold at FF (ps)                      +11.5         +12.7
power (mW)                           30.234        33.791
banks (mW)                           20.233        22.112
standard cells (mW)                  10.000        11.679
last release (mW)                    11.699        13.599
===================================  ============  ============

The compact part's standard cells draw 10.000 mW, 1.699 mW under 4.1 and
1.000 mW under the goal. The plan expected 10.06 to 10.26 mW. The
registers draw 4.312 mW against 5.712 mW and the tree 2.047 mW against
2.401 mW, while the 131 gates take 0.200 mW against 0.123 mW. Hold buffers
rose from 1,239 to 1,401, 438 of them in front of the banks (287), since
the banks lead the registers by 36.1 ps at FF against 44.6 ps.

Diagnosis
---------

The gating reached what the breakdown priced, with the tree's share at
the upper end of the plan's range, and both parts met their margins of 2%
of the period at SS and 10 ps of hold at FF in sign-off's figures. The
release is built from these settings unchanged.
