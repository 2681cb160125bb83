Run 012: release 2.1, chroma's threshold in metal
=================================================

Release 2.1 gives chroma blocks the smoothing set below ``20 << (bd - 8)``,
half the luma threshold (``doc/plan.rst``, Classifier). It is the first use
of the spares of release 2.0: the change was wired into 13 spares of groups
16 and 47 on the routed 2.0 database, with no cell added, removed, resized
or moved and only metal and via layers changed (``doc/plan.rst``, Release
2.1 in metal). The release is commit df47d78. It was built from a clean
clone of that commit with an empty build folder by ``make signoff
SIGNOFF_ARGS="--record -j 8" PNR_THREADS=8 SYN_THREADS=8``, which rebuilt
2.0, signed it off, made the ECO on it and signed that off, in 73
minutes on 8 threads, with a CI run on the same machine for 11 of them::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS ipred_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The 2.0 part gave the figures of run 011 (``setup_slack_ns=0.041138
hold_slack_ns=0.011666 power_mw=32.304``), and its netlist and DEF are
byte for byte those of run 011, so the wiring list found every cell and net
by name. ``runs/signoff.csv`` holds the figures of both configurations.
``make handoff parent-check`` then wrote the 2.1 views and read them in a
parent. The only later commit adds these records.

The ECO
-------

The plan (c912889 and 1ecd4ca) was committed before the run, after a trial
of the wiring on the 2.0 database of run 011, and was reviewed against the
specification and the spare plan (``doc/design_review.rst``, rows 34 to
40). Two trials went before the wiring of the plan, both with the router's
check clean:

* The full adder that rebuilds sum bit 2 took ``_45375_``, a full adder's
  sum output, on its own input (1.78 fF). That net's path to ``total[9]``
  went from +77.5 to -6.4 ps at SS in the flow's report. The tap became an
  AND5 input (0.50 fF), with its other inputs held high, and the inversion
  moved to ``_45383_``, whose driver is a MAJ: +42.9 ps.
* The half-threshold chain took ``!ten_bit`` from ``net625``, an INVx1
  that the 2.0 decision uses, and the decision path fell from +83.9 to
  +34.0 ps. The AND3 of the chain then took ``!total[6]`` instead, which is
  1 at 8 bits wherever the luma compare passes and zeroes the low term at
  10 bits where it must: +67.1 ps.

The stage (``flow/metal_eco.tcl``) read the 2.0 DEF, moved 49 pins, and
routed the 30 changed nets, with every other net held as fixed special
wiring (``scripts/hold_wires.py``); global routing took 1 s and detailed
routing 9 s with 0 markers. The wiring of those 30 nets went back into the
2.0 DEF, and the router's rule check over the whole die found 0 markers::

    metal eco connect: 49 pins moved, 30 nets to route
    hold wires: 52723 nets held as fixed shapes, 275 left to route, of which 30 changed
    metal eco route: 0 markers
    drc markers 0, see build/eco/pnr/reports/6_final_drc.rpt

Sign-off's ``frozen`` check against the 2.0 DEF asked for one exception,
the spare flop whose clock pin moved to the front clock gate's leaf, which
the configuration lists with its reason. Its goals::

    PASS  frozen       8 of 8 items passed
    PASS  goals        8 of 8 items passed
    cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=30

The masks (``make mask-report``): every placed cell is the same master in
the same place, and no layer below M1 changed. Area of the XOR of each
changed layer, in um2:

=====  ======  =====  ======  =====  ======  =====  ======
Layer  XOR     Layer  XOR     Layer  XOR     Layer  XOR
=====  ======  =====  ======  =====  ======  =====  ======
M2     0.833   V1     0.043   M3     2.324   V2     0.078
M4     2.758   V3     0.047   M5     3.043   V4     0.041
M6     8.978   V5     0.020   M7     2.465   V6     0.023
=====  ======  =====  ======  =====  ======  =====  ======

The spare report on the 2.1 layout lists the 13 spares used, by group and
function, and passes with every other spare tied::

    spares used g16 flop spare_g16_flop_0 SDFHx1_ASAP7_75t_R CLK=clknet_leaf_3__08131_ D=classifier_sum_2 QN=classifier_total_2_n SE=net114 SI=_07360_
    spares function flop count 76 used 1 left 75 area 27.7 um2 left-max 20.0 um left-p95 13.7 um
    spares total count 1824 used 13 left 1811 area 236.0 um2 share 3.23 % of 7308.9 um2 in 48741 standard cells
    spares PASS 76 groups, 13 spares wired as eco/classifier_chroma_spares.txt gives, every other spare input on its own group's tie net

Over the whole die every cell still has a spare of each function within
20.4 um. At the classifier's 156 registers the worst distance to a spare
left grew from 12.4 to 15.1 um for a flop, from 12.0 to 16.5 um for a full
adder and from 11.6 to 15.4 um for an AOI21, past their reach, as the plan
says (read from the routed DEF by a short script outside make).

Proofs and checks
-----------------

``make eco-equiv`` proved the bridge, the 2.0 synthesized netlist with the
changed cones of the patched synthesis, equal to the patched RTL (25 s),
and the wired netlist equal to the bridge (17 s). The wired netlist is
sign-off's ``files.synth``, and sign-off's ``equiv`` proved the layout's
netlist equal to it, ``rtl`` matched it to the patched RTL, and
``gatesim`` ran the bench on it. Against the patched RTL directly, the
equivalence checker ended without an answer in every setting tried
(``tools/README.rst``), while a netlist with only the new register, and
the unwired 2.0 netlist against the 2.0 RTL, passed in under three
minutes.

The project's checks passed on 2.1: targets (``7 passed``), the floorplan
check (``8 passed``), the GDS layers, the scan shift through the 16 chains
(chain 2 now 482 flops), the four-state reset simulation (``5 passed``),
the tie check, the spare report and the mask report, whose test passed the
base against itself and a metal edit and failed on a moved cell and a text
file.

Against release 2.0
-------------------

==========================================  =================  =================
Figure                                      2.0 (run 012)      2.1 (run 012)
==========================================  =================  =================
setup, func, SS / TT / FF                   +41.1 / +194.7 /   +41.1 / +194.7 /
                                            +264.7 ps          +264.7 ps
hold, func, SS / TT / FF                    +38.3 / +22.0 /    +40.3 / +22.4 /
                                            +11.7 ps           +11.7 ps
setup, shift, SS / TT / FF                  +583.5 / +693.8 /  +583.5 / +693.8 /
                                            +755.7 ps          +755.7 ps
hold, shift, SS / TT / FF                   +38.3 / +22.0 /    +40.3 / +22.4 /
                                            +11.7 ps           +11.7 ps
decision path, setup SS (flow)              +83.9 ps           +67.1 ps
cells, placed / changed                     50,565             50,565 / 0
spares used / left                          0 / 1,824          13 / 1,811
nets routed again                           none               30, 13 of them new
signal wire (sign-off)                      378,743 um         378,977 um (+234)
masks changed                               none               M2 to M7, V1 to V6
power, workload at TT                       32.304 mW          32.305 mW
clock tree power                            2.804 mW           2.805 mW
static IR drop, VSS / VDD                   2.04% / 1.68%      2.04% / 1.68%
clock skew / port skew                      21.1 / 8.0 ps      21.1 / 8.0 ps
scan chains                                 16, 387 to 482     16, chain 2 481 to
                                            flops              482 flops
==========================================  =================  =================

The 2.0 column is release 2.0 as this run rebuilt it, with the figures of
run 011. The worst hold path at SS, from ``fill_data[156]`` into the fill
buffer, is not touched by the change. Its input delay counts from the
clock's arrival at a port register (``constraints/ipred_func.sdc``), which
moved by 2.2 ps with the two clock leaves routed again, so its slack rose
by 2.0 ps.

Power, drop and the SRAM timing rest on the SRAM's typical-only model and
are estimates. The worst path through the change, from the flow's report,
is the decision into the coefficient row register, from ``ten_bit``
through ``net624``: +67.1 ps at SS against +83.9 ps in 2.0.

Views
-----

``make handoff`` wrote the 2.1 views, each Liberty corner in a session of
its own. The abstract ``ipred.lef`` is byte for byte the LEF of release 2.0
(and 1.0). The Liberty views have the same 1,612 arcs as 2.0's, and no value
moves by more than 1.8 ps (the hold arc of ``fill_data[80]`` at SS); the
worst clock-to-output arc at SS stays at 452.1 ps and the worst setup arc at
261.9 ps. ``make parent-check`` read them in the parent at SS, TT and FF
with positive slack everywhere, within 0.1 ps of 2.0's read-back:

=======================  ==========  ==========  ==========
Slack (ps)               SS          TT          FF
=======================  ==========  ==========  ==========
setup in recon_data[0]   +591.7      +693.8      +747.6
setup in recon_valid     +366.5      +525.9      +609.7
setup out pred_data[0]   +692.9      +755.7      +792.4
setup out pred_valid     +581.2      +674.8      +730.1
hold in recon_data[0]    +209.2      +131.6      +88.7
hold in recon_valid      +185.8      +122.0      +84.4
hold out pred_data[0]    +133.8      +86.4       +58.4
hold out pred_valid      +163.9      +106.1      +72.1
=======================  ==========  ==========  ==========

A first build of this release at 901a5f8 gave the same sign-off results,
but its database was read from the DEF, whose supply pins come first, so
its abstract listed VDD and VSS before the signal pins. The stage now reads
a copy of the DEF with the supply pins last (df47d78), which leaves the
DEF, netlist and GDS as they were and makes the abstract the 2.0 file.

Not run or not checked
----------------------

* Hold at FF keeps 11.7 ps, as in 2.0, and the SRAM figures rest on its
  typical-only model and are estimates.
* Sign-off's DRC deck judged 47 of the die's 234 windows in this run; the
  windows over the SRAMs were judged only by the router's rule check.
* The loop after a 4 x 4 store-only block whose beats were waiting still
  reaches the 13-cycle bound with no cycle spare.
* The wire that carries the luma flag is 118.9 um, four times the BUFx6f's
  reach, and ``_45375_``'s path lost 34.6 ps, more than the 20 ps that the
  spare plan allows; both keep more slack than the block's worst path.
* The equivalence of the wired netlist with the patched RTL rests on two
  proofs through the bridge; a direct proof ended without an answer.
* No parent has routed to the pins or connected the supplies.
* One control mutant survives, and one sequencer branch is not reached by
  any legal input (``doc/verification.rst``).
