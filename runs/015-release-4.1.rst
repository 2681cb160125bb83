Run 015: release 4.1, power recovery of the compact part
========================================================

Release 4.1 is a new layout of the compact part with the function, die, pins
and routing obstructions of 4.0, laid out from its own netlist at 909 ps to
lower the power of its standard cells (``plan.rst``, Power recovery of the
compact part). It is commit 5c463a6. One
``make signoff SIGNOFF_ARGS="--record -j 8" PNR_THREADS=8 SYN_THREADS=8`` on
a clean clone of that commit with an empty build folder synthesized each
part at its own period, laid out both parts and ran sign-off on all three
levels in 87 minutes, with a CI run beside it for 13 of them::

    SIGNOFF PASS ipred_1200mhz: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF OPEN ipred_compact (not signed off): 27 passed; open: goals;
    not applicable: frozen, antenna, rebuilt, levels, faults, record
            fail cell_power_mw: 11.699 (at most 11) [open: ...]

The compact part meets every check but the power goal: its standard cells
draw 11.699 mW in the workload at TT against 12.212 mW in 4.0 (4.2% less)
and the goal of 11.0 mW. The goal stands in ``tb/pending`` with that figure
and its cause, so 4.1 is not signed off. The project's checks passed on both
parts. The 1200 MHz part's DEF and netlist came out byte for byte as those
of runs 013 and 014, and its sign-off figures are theirs.

Breakdown before and after
--------------------------

``make reports`` writes the breakdown (``build/compact/reports/power.rpt``)
from sign-off's instance figures and the routed netlist.

================  ======  ==========  ======  ==========
Group             4.0                 4.1
----------------  ------------------  ------------------
\                 Cells   Power (mW)  Cells   Power (mW)
================  ======  ==========  ======  ==========
registers         7,610   5.793       7,610   5.712
clock buffers     331     2.727       308     2.401
logic             35,113  2.674       35,320  2.607
repair buffers    2,935   0.487       3,639   0.616
clock gates       91      0.188       91      0.123
hold buffers      2,295   0.176       1,239   0.077
spare cells       1,848   0.105       1,824   0.104
port buffers      426     0.063       426     0.060
standard cells            12.212              11.699
================  ======  ==========  ======  ==========

==================================  ==========  ==========
Unit (mW, tree and spares apart)    4.0         4.1
==================================  ==========  ==========
lanes (8)                           3.699       3.668
store arbiter                       0.884       0.891
shifter                             0.816       0.817
store set-up                        0.743       0.736
gather                              0.701       0.705
recon buffer                        0.383       0.361
output skid                         0.307       0.307
recon writer                        0.210       0.219
bank inputs and gates               0.229       0.144
others                              1.220       1.223
==================================  ==========  ==========

The tree ahead of any gate drew 1.712 mW in 4.0 and 1.461 mW in 4.1, and
behind the gates 1.203 and 1.063 mW. By level from the port, 4.1's tree
has 4, 26, 58, 155, 146 and 10 cells on levels 0 to 5 (4.0: 2, 14, 49, 82,
227 and 48), and no gate above ICGx5.

Levers, planned and reached
---------------------------

======================  ==============  ===============================================
Lever                   Planned (mW)    Reached
======================  ==============  ===============================================
own netlist             0 to 0.05       none seen apart from repair, which placement
                                        by clocks then raised (below)
LVT tree                0.27            with the small gates and spacing, tree and
small gates, spacing    0.05 to 0.1     gates 0.314 less in trial 2, 0.391 less in 4.1
bank gates              0.1             1,204 to 287 buffers before the banks; hold
                                        buffers 0.099 less in all
threshold recovery      0.1             11,788 cells swapped; 0.096 in the what-if
                                        on 4.0
placement by clocks     0.1 to 0.15     0.18 less in tree, registers, logic and hold,
                                        0.13 more in repair buffers
sum                     0.6 to 0.7      0.513
======================  ==============  ===============================================

The trials are in ``015-trial-1-lvt-tree.rst`` (12.081 mW),
``015-trial-2-tree-for-power.rst`` (11.754 mW) and
``015-trial-3-placement-by-clocks.rst`` (11.699 mW, this layout). The
registers, 5.7 mW, and the tree that clocks them, 2.5 mW, remain, and only
the RTL changes how often a register is clocked (``plan.rst``, Power
recovery of the compact part, for the items).

Worst path of each class
------------------------

Worst setup slack at SS and hold slack at FF of each class, with the flow's
extraction (``build/compact/pnr/reports/6_final_classes.rpt``). Recovery
gives every class's slack above 20 ps to thresholds, so most classes end
near 20 ps. The lane class ends at +17.3 ps, where the ECO stage left it,
below the margin, and recovery did not touch its cells.

==============================  ==============  ==============
Class                           4.0 setup /     4.1 setup /
                                hold (ps)       hold (ps)
==============================  ==============  ==============
lane register to register       +23.6 / +15.0   +17.3 / +15.5
bank to register (gather)       +39.9 / +159.8  +20.5 / +134.7
register to bank                +347.7 / +21.7  +283.4 / +16.4
coefficient broadcast           +325.6 / +27.0  +346.9 / +15.3
fill input to register          +118.4 / +17.5  +57.8 / +16.4
recon input to register         +74.8 / +22.4   +19.8 / +16.9
pred output                     +144.2 / +45.5  +174.1 / +38.8
classifier                      +45.7 / +14.4   +20.2 / +20.9
shifter window                  +45.7 / +15.8   +20.3 / +16.2
set-up unit                     +38.5 / +15.5   +20.1 / +15.7
DC sum                          +50.6 / +15.6   +20.2 / +18.5
front end                       +91.5 / +16.4   +20.6 / +15.5
crossing into ``clk``           +646.3 / none   +633.9 / none
mode stream to register         +571.3 / +16.6  +587.0 / +15.9
==============================  ==============  ==============

Against release 4.0
-------------------

The 4.0 column is run 014's sign-off of the compact layout, the 4.1 column
this run's, with the flow's reports where sign-off gives no figure.

==============================================  ======================  ======================
Figure                                          4.0                     4.1
==============================================  ======================  ======================
setup, func, SS / TT / FF (ps)                  +34.6 / +199.7 /        +25.0 / +183.6 /
                                                +250.2                  +245.8
hold, func, SS / TT / FF (ps)                   +34.6 / +22.0 / +12.5   +37.0 / +24.1 / +12.5
setup, shift, SS / TT / FF (ps)                 +658.1 / +744.2 /       +610.1 / +710.4 /
                                                +788.3                  +766.4
hold, shift, SS / TT / FF (ps)                  +34.6 / +22.0 / +12.5   +37.0 / +24.1 / +12.5
cells synthesized / placed                      42,582 (833 ps) /       42,727 (909 ps) /
                                                50,649                  50,457
cell area, routed (um2)                         7,497.0                 7,453.6
utilization, routed                             73.8%                   73.6%
SLVT cells, share                               845, 1.7%               152, 0.3%
LVT cells                                       17,454                  8,761
hold buffers: in2reg / reg2reg / reg2bank       676 / 415 / 1,204       570 / 382 / 287
clock tree buffers / gates                      331 SLVT / 91           308 LVT / 91
clock latency / skew / port skew at SS (ps)     185.2 / 41.6 / 20.7     235.3 / 30.5 / 11.5
banks against the registers' mean, SS / FF      -34.3 / -17.5 ps        -84.2 / -44.8 ps
power, workload at TT (mW)                      32.437                  31.935
standard cells (mW)                             12.212                  11.699
clock / sequential / combinational (mW)         2.915 / 5.895 / 3.402   2.524 / 5.813 / 3.362
leakage at TT, with the SRAMs (mW)              1.076                   1.052
static IR drop, VSS / VDD                       2.00% / 2.19%           1.98% / 2.18%
signal wire (mm), vias                          360.3, 548,944          365.9, 573,197
global route usage, overflow                    20.7%, 0                22.2%, 0
region density routed, band / east              68.9% / 82.1%           70.7% / 81.4%
DRC: router's check (whole die) / deck          0 / 0 in 41 of 204      0 / 0 in 41 of 204
                                                windows                 windows
spare groups, cells                             77, 1,848               76, 1,824
scan chains                                     16, 387 to 482 flops    16, 387 to 482 flops
==============================================  ======================  ======================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. The LVT tree is 50 ps longer at SS, which the timing views
carry to a parent, with less skew at SS and at the ports. The placement by
clocks gave 76 spare groups by the spare rules, which place one group a
square and add groups where placement is dense.

Views
-----

``make handoff parent-check`` wrote the views of both parts and read them
back in 2.3 minutes. The compact part's abstract equals 4.0's byte for byte,
since 4.1 still uses all three thresholds and the implant obstructions
cover the outline::

    abstract obstructions: LVTN LVTP M1 M2 M3 M4 M5 M6 M7 RVTN RVTP SLVTN SLVTP; cells of the layout: L R SL
    equal to the reference but for 12 lines of RVTN RVTP LVTN LVTP SLVTN SLVTP obstruction
    abstract: PASS, the 4.0 abstract but for the implant obstructions of the thresholds used; copies without SLVTN and with a pin edge changed fail

Its SS view has 4.0's arcs. At the lowest slew and load the worst
clock-to-output arc is 542.0 ps against 531.5 ps, the worst setup arc
324.2 ps against 296.4 ps and the worst hold arc 117.2 ps against 89.0 ps,
each from the clock pin, with the longer tree and the thresholds recovered.
The parent check read the views at 909 ps, one corner a session::

    parent ss setup in recon_valid +363.9 ps
    parent ss setup out pred_valid +500.4 ps
    parent ff hold in recon_data[0] +82.9 ps
    parent ff hold out pred_data[0] +95.2 ps
    parent ff pass

The 1200 MHz part's views come from the layout of runs 013 and 014 and its
abstract passed against the 2.0 abstract as in run 014.

What failed or was not checked
------------------------------

* The standard-cell power goal is missed at 11.699 mW (pending).
* The first build of the bank branches took the gates off the tree and left
  the banks 65 ps late (trial 1); it was rebuilt before any routing.
* The recovery stage's own check failed once on the 4.0 layout, before it
  took back swaps whose neighbours' loads pushed paths under the margin.
* The lane class ends 2.7 ps under the recovery margin in the flow, as the
  ECO stage left it; sign-off reads the part at +25.0 ps.
* The tree-stage power estimate reads about 0.14 mW over sign-off; it ranked
  trees and was not used as a result.
* SRAM timing, power and drop rest on the typical-only model.
* Sign-off's DRC deck reads a share of the die's windows; the router's rule
  check read the whole die.
* No parent has routed to the compact part's pins.
