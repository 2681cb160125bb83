Run 011: release 2.0, a new base with spare cells
=================================================

Release 2.0 is a new layout on all layers. Its RTL, model and bench carry
the classifier threshold of release 1.1 (``doc/plan.rst``, Classifier), and
the layout carries 76 groups of spare cells, so that the next fix can be
made in the metal layers alone (``doc/plan.rst``, Spare cells). The release
is commit 90b8c11. It was built from a clean clone of that commit with an
empty build folder by ``make signoff SIGNOFF_ARGS="--record -j 8"
PNR_THREADS=8 SYN_THREADS=8``, which took 48 minutes on 8 threads, with
a CI run on the same machine for the first 13 of them::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``runs/signoff.csv`` holds the figures that this run wrote. The project's
checks passed on the routed layout: targets (``7 passed``), the floorplan
check on the routed DEF (``8 passed``), the GDS layers, the scan shift
simulation of the routed netlist (``16 passed``), the four-state reset
simulation (``5 passed``) and the tie check (``ties: the resizer left only
the 76 spare groups' tie cells``). ``make reports handoff parent-check
picture`` then wrote the drop, track-share and spare reports, the pictures,
the views and their read-back. The only later commit adds these records.

Spare cells
-----------

The spare stage (``flow/spares.tcl``, after global placement) placed 76
groups of 24 cells, 58 at the centres of a 10 x 7 grid of 17.30 x 17.47 um
squares and 18 at the corners of those squares or the centres of the
register boxes of the classifier, front end, coefficient broadcast and lane
control::

    spares dense classifier      39.45   46.58   91.77   57.10
    spares dense front_end      123.31  111.92  159.49  122.98
    spares dense coefficients    31.94   46.84  156.30   74.66
    spares dense lane_control   122.28   84.38  161.32  103.00
    spares 76 groups (58 base, 18 dense), 1824 cells, 236.0 um2, grid 10 x 7 at 17.30 x 17.47 um

The timing at the legal placement, with ideal clocks, before the clock tree
and repair, is the same before and after insertion but for the total hold
slack at FF, which the moved neighbours change by about 1 ps:

========  ==============  ==============  =====================  =====================
Scene     Setup before    Setup after     Hold before (total)    Hold after (total)
========  ==============  ==============  =====================  =====================
ss        -4.9 ps         -4.9 ps         +2.0 ps (0)            +2.0 ps (0)
ff        +250.6 ps       +250.6 ps       -37.5 ps (-3,719.8)    -37.5 ps (-3,720.9)
shift_ss  +589.4 ps       +589.4 ps       -1.8 ps (-3.6)         -1.8 ps (-3.6)
shift_ff  +759.4 ps       +759.4 ps       -37.5 ps (-3,750.6)    -37.5 ps (-3,751.8)
========  ==============  ==============  =====================  =====================

``make reports`` wrote ``spares.rpt`` from the routed DEF (lines shortened)::

    spares groups 76 cells 1824 mix 24 cells per group
    spares function inverter count 380 area 26.6 um2 max 19.0 um p95 13.1 um
    spares function buffer count 76 area 11.1 um2 max 19.5 um p95 13.8 um
    spares function nand2 count 152 area 22.2 um2 max 18.3 um p95 12.8 um
    spares function and5 count 152 area 17.7 um2 max 18.0 um p95 12.6 um
    spares function aoi22 count 76 area 11.1 um2 max 19.5 um p95 13.7 um
    spares function maj count 76 area 10.0 um2 max 19.8 um p95 13.8 um
    spares function xor2 count 76 area 12.2 um2 max 20.4 um p95 13.7 um
    spares function full_adder count 76 area 15.5 um2 max 19.8 um p95 13.7 um
    spares function flop count 76 area 27.7 um2 max 20.0 um p95 13.7 um
    spares total count 1824 area 236.0 um2 share 3.23 % of 7308.9 um2 in 48741 standard cells
    spares PASS 76 groups, every spare input on its own group's tie net

The distances are Manhattan, from each standard cell's centre to the
nearest spare of the function. The share is of the routed cells without
spares, fillers and taps; of the synthesized cells it is 3.8%.
``runs/spares.png`` shows the groups over the routed layout. In the four
dense boxes' units the registers lie this far from the nearest spare, read
from the routed DEF by a short script outside make:

============  =========  ================  ================  ================  ================
Unit          Registers  NAND2 (um)        AOI22 (um)        AND5 (um)         Flop (um)
============  =========  ================  ================  ================  ================
classifier    156        8.3, worst 9.9    9.7, worst 11.7   8.4, worst 10.2   10.4, worst 12.4
front end     657        11.7, worst 17.6  12.6, worst 18.5  11.4, worst 17.3  12.0, worst 17.4
coefficients  93         9.6, worst 14.7   10.7, worst 15.2  9.8, worst 13.8   10.7, worst 15.0
lane control  140        10.1, worst 12.4  11.0, worst 13.4  10.0, worst 11.8  10.7, worst 13.1
============  =========  ================  ================  ================  ================

Each entry gives the distance within which 90% of the unit's registers lie,
and the worst register.

The middle 80% of each unit's registers lies in its box, where the grid is
twice as dense; the worst registers are the outer ones. Those beyond the x1
gates' reach of 14 um take the group's INVx4 or BUFx6f on the return wire
(``doc/plan.rst``, Density and placement).

At TT the Liberty leakage of the spares is 2.40 uW, against
21.60 uW of all standard cells (20.13 uW in release 1.0). These come
from ``report_power`` in one session of the layout tool on ``6_final.odb``
with the TT Liberty, outside make.

Against release 1.0
-------------------

Release 1.0 is run 009, rebuilt with the same figures in run 010; its
longest broadcast wire and leakage were read from that rebuild.

==========================================  =================  =================
Figure                                      1.0 (run 009)      2.0 (run 011)
==========================================  =================  =================
setup, func, SS / TT / FF                   +32.3 / +195.5 /   +41.1 / +194.7 /
                                            +252.2 ps          +264.7 ps
hold, func, SS / TT / FF                    +27.9 / +19.8 /    +38.3 / +22.0 /
                                            +12.0 ps           +11.7 ps
setup, shift, SS / TT / FF                  +591.3 / +698.7 /  +583.5 / +693.9 /
                                            +758.9 ps          +755.7 ps
hold, shift, SS / TT / FF                   +27.9 / +19.8 /    +38.3 / +22.0 /
                                            +12.0 ps           +11.7 ps
cells synthesized                           42,502             42,661
cells placed                                48,146             50,565 (1,824
                                                               spares)
hold buffers                                2,283              2,337
utilization at the floorplan                55.74%             55.68%, 56.80%
                                                               with spares
utilization routed                          61.5%              62.6%
cell area, routed                           7,294.5 um2        7,544.9 um2
static IR drop, VSS / VDD                   2.04% / 1.79%      2.04% / 1.68%
power, workload at TT                       32.13 mW           32.30 mW
clock tree power                            2.72 mW            2.80 mW
leakage of the standard cells, TT           20.13 uW           21.60 uW
longest wire of the coefficient broadcast   108.8 um           97.9 um
signal wire                                 380.0 mm           378.7 mm
clock skew / port skew                      19.0 / 9.3 ps      21.1 / 8.0 ps
==========================================  =================  =================

Power, drop and the SRAM timing rest on the SRAM's typical-only model and
are estimates. The 1.1 function adds one flop and a few gates to 1.0's
netlist; the rest of the difference in cells and hold buffers comes from a
new placement and repair. The hold buffer report of 2.0::

    hold buffers 2337 in2reg 560 reg2out 0 reg2reg 524 reg2bank 1253 bank2reg 0 other 0 reg2reg skew +16.3 ps ...

Builds before the release
-------------------------

The first layout with spares, at fc58d2e in the working build folder, had
76 groups of 20 cells with x1 gates. It signed off with 28 checks passed
and only ``record`` failed, since it ran without ``--record`` (setup
+36.7 ps, hold +10.8 ps at FF). Sign-off asked for no entry for the spares:
``structure``, ``equiv``, ``rtl``, ``crossings`` and ``gatesim`` passed on
the netlist with them. The spare report showed 147 cells 52 to 55 um from
the nearest spare of each function. They were the buffers on the banks' pins
in the four pin channels, where the stage had placed no group, because it
took the channels' placement blockages as keep-outs. With the channels
open, 88 groups were placed. Sites of two squares beside a bank then snapped
to the same point of its halo or channel, and groups whose sites lay within
two bins picked the same empty bin, so up to three groups stood on one spot
in the picture. A site within half a square of one taken is now dropped,
and a bin that takes a group counts as full (fb2a1e3).

That gave 83 groups at 4c76f37, which was built from a clean clone as a
release candidate: ``SIGNOFF PASS ipred: 28 passed``, setup +31.5 ps, hold
+22.9 ps at SS and +11.6 ps at FF, drop 2.04%, 32.38 mW, every cell within
20.0 um of a spare of each logic function, and views read in a parent at
SS, TT and FF with positive slack. The review of the spare plan then found
that its mix could not repeat the 1.1 change, that its 20 um reach held
only for an x2 inverter, and that the front end had no dense group
(``doc/design_review.rst``, rows 29 to 33). The mix took x2 drives, OA21,
MAJ and a second AND5, INVx4 and strong buffer, each dense box got a site
at its centre, and the lane control box lost the DC sum and output
registers (f8f3e24); the tie check followed (90b8c11). This run is the
release built again on those.

Views
-----

``make handoff`` wrote the views, each Liberty corner in a session of its
own. The abstract ``ipred.lef`` is byte for byte the file of release 1.0
(run 009), so the outline, the pins and their order and layers are
unchanged. The Liberty views have the same 1,612 arcs as 1.0's, with new
values from the new layout. At SS the worst clock-to-output arc at the
lowest slew and load is 452.1 ps (``pred_valid``) against 511.6 ps, the
worst setup arc 261.9 ps (``recon_valid``) against 264.1 ps
(``pred_ready``), and the worst hold arc 122.7 ps (``fill_data[87]``)
against 128.0 ps (``fill_data[38]``), each counted from the clock pin.

``make parent-check`` read the views in a parent at each corner
(``flow/parent.tcl``, ``tests/cases/parent/ipred_parent.v``): the abstract
(size, 462 pins by edge and layer, the same pins in the Liberty, obstructions
on M1 to M7 over the whole outline, 21 VDD and 22 VSS straps on M7) and four
parent registers 5 um east of the block, with 5% derates:

=======================  ==========  ==========  ==========
Slack (ps)               SS          TT          FF
=======================  ==========  ==========  ==========
setup in recon_data[0]   +591.8      +693.8      +747.6
setup in recon_valid     +366.6      +526.0      +609.7
setup out pred_data[0]   +692.9      +755.7      +792.4
setup out pred_valid     +581.2      +674.8      +730.1
hold in recon_data[0]    +209.2      +131.6      +88.7
hold in recon_valid      +185.8      +122.0      +84.4
hold out pred_data[0]    +133.9      +86.4       +58.4
hold out pred_valid      +164.0      +106.2      +72.1
=======================  ==========  ==========  ==========

The same script on the 1.0 views gave +576.4, +347.6, +678.0 and +514.4 ps of
setup and +205.8, +193.9, +129.5 and +138.8 ps of hold at SS, within 0.7 ps
of the uncommitted read-back of run 009.

Other draws
-----------

Sign-off's DRC deck draws 47 of the die's 234 windows, and ``--seed`` draws
others. On this layout the deck ran again with seeds 2 to 6, each with its
own ``--out`` (``--only drc``), and every draw passed with 0 violations. Each
left 23,803 to 25,079 markers in 12 to 15 rules that stock blocks break too,
unjudged; the release draw left 25,348 in 13. The report does not name the
windows. Read from the shapes of the windows' input files, on the die's grid
of 18 x 13 windows, the five seeds and the release draw together covered 136
of the 234 windows. Of the 98 never drawn, 69 lie over or across the SRAM
banks, which have no layout in the kit. The router's rule check covered the
whole die, with 0 markers.

Not run or not checked
----------------------

* No metal-only ECO was made on this base. The functional ECO scripts were
  not run against it, since main holds no patch, and the functional ECO
  stage places new cells rather than mapping a change onto the spares.
* No parent routed to the pins or connected the supplies.
* Sign-off's DRC deck judged 136 of the 234 windows over six draws; the
  other 98 were judged only by the router's rule check.
* The worst cells lie 20.4 um from an XOR2 or XNOR2, 0.3 um past the x2
  gates' reach, and the front end's outer registers up to 18.5 um from an
  x1 AOI or OAI gate, past their reach of 14 um.
* The leakage, the unit distances, the Liberty arc comparison and the window
  count were read by short scripts and single sessions outside make.
* Antennas (the kit has no rules) and a frozen start were not judged.
* The SRAM figures rest on its typical-only model and are estimates, and
  its pins' hold checks with them.
* One control mutant survives, and one sequencer branch is not reached by
  any legal input (``doc/verification.rst``).
