Run 010: release 1.1, the classifier threshold as a functional ECO
==================================================================

Release 1.1 lowers the classifier's smoothing threshold from ``48 << (bd -
8)`` to ``40 << (bd - 8)`` (``doc/plan.rst``, Classifier). It was made as an
ECO on the routed 1.0 database, with the 1.0 sources and scripts unchanged.
The release is commit d4a4725. It was built from a clean clone of that commit
with an empty build folder by ``make signoff SIGNOFF_ARGS="--record -j 8"
PNR_THREADS=8 SYN_THREADS=8``, which rebuilt 1.0, signed it off, applied the
ECO and signed the result off. It took 76 minutes on 8 threads, with two CI
runs on the same machine for 42 of them::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record
    SIGNOFF PASS ipred_eco: 29 passed; not applicable: antenna, rebuilt,
    levels, faults, record

The 1.0 figures equal those of run 009 (setup +32.3 ps, hold +27.9 ps at SS
and +12.0 ps at FF, drop 2.04%). ``runs/signoff.csv`` holds the rows that
this run wrote for both configurations. The project's checks passed on both
layouts: targets (``7 passed`` each), the floorplan check on the routed DEF
(``8 passed``), the GDS layers, the scan shift simulation of the routed
netlist (``16 passed``, chain 2 now 482 flops long) and the four-state reset
simulation (``5 passed``).

The patch
---------

``scripts/eco_cones.py`` compared the routed 1.0 netlist with the patched
RTL's netlist (``doc/verification.rst``, Release 1.1). 27 endpoints differ:
the D and clock pins of ``u_datapath.u_classifier.total[3]``, which 1.0 did
not need because no compare read bit 3 of the sum, and 25 bits of the
coefficient row register. One 1.0 net, the output of ``_61151_``, carries the
old smoothing decision. Driven by the new decision, it gives all 25 row bits
their new function and leaves every other endpoint alone. The patch is the
new decision's cone down to nets that 1.0 already carries, and bit 3 of the
sum::

    release pin:_61151_/Y
    add u_datapath.u_classifier.total[3]$_DFF_P_ DFFHQNx1_ASAP7_75t_R CLK=like:u_datapath.u_classifier.total[9]$_DFF_P_/CLK D=new:eco_80490_SN ...
    add eco_80490 FAx1_ASAP7_75t_R A=pin:_46777_/Y B=pin:_46771_/SN CI=new:eco_inverter_0_Y ...
    add eco_60958 AND5x1_ASAP7_75t_L A=new:eco_60956_Y ... Y=pin:_61151_/Y
    summary endpoints 27 cells 10 registers 1 inverters 3

``flow/functional_eco.tcl`` then took the change into the 1.0 database. The
flop became a scan flop on ``total[9]``'s clock leaf and joined chain 2
right after it. The new cells were placed at the middle of what they connect
to, with every other cell locked, and the four cells of the old decision,
which then drove nothing, were removed. The 44 nets whose pins changed were
routed again, with 0 markers. From ``reports/5_route_changes.rpt``::

    added eco_60952 AND3x4_ASAP7_75t_R
    added eco_60958 AND5x2_ASAP7_75t_L
    added eco_80490 FAx1_ASAP7_75t_R
    added u_datapath.u_classifier.total\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R
    removed _61146_ OA211x2_ASAP7_75t_R
    removed _61151_ OA331x2_ASAP7_75t_L
    resized and moved _61177_ AND2x2_ASAP7_75t_R AND2x4_ASAP7_75t_R
    resized and moved rebuffer2268 BUFx3_ASAP7_75t_L BUFx12f_ASAP7_75t_L
    functional eco: 10 added, 4 removed, 7 resized, 0 moved, 44 nets routed again

The new decision is two gates deeper than the old one and starts at
``u_edge_store.u_gather.block[2]``, whose output is slow (162.5 ps), so the
patch as placed missed setup at SS by 116.2 ps on the flow's extraction. The
repair in the same script, with the release's rules (setup margin 5 ps, hold
margin 10 ps, sizing and buffers), upsized four of the patch's cells and
seven loads of the decision net. None of the seven fit in its old place, so
each moved to the nearest room. The 1.0 repair stage that runs after it then
found nothing to change.

==============  ==============================  ============  ===================
Scene           Patch placed, before repair     After repair  Sign-off, 1.0 / 1.1
==============  ==============================  ============  ===================
func SS setup   -116.2 ps (total -1,088.1 ps)   +16.3 ps      +32.3 / +22.8 ps
func SS hold    +28.8 ps                        +28.8 ps      +27.9 / +27.9 ps
func TT setup   not timed in the flow           not timed     +195.6 / +195.7 ps
func TT hold    not timed in the flow           not timed     +19.8 / +19.8 ps
func FF setup   +250.9 ps                       +250.9 ps     +252.2 / +251.4 ps
func FF hold    +11.2 ps                        +11.2 ps      +12.0 / +11.3 ps
shift SS setup  +583.7 ps                       +583.7 ps     +591.3 / +591.3 ps
shift SS hold   +28.8 ps                        +28.8 ps      +27.9 / +27.9 ps
shift FF setup  +756.2 ps                       +756.2 ps     +758.9 / +758.9 ps
shift FF hold   +11.2 ps                        +11.2 ps      +12.0 / +11.3 ps
==============  ==============================  ============  ===================

The first two columns are the flow's own extraction; the last is sign-off's,
from this run's reports of both configurations. The 1.1 worst setup path at
SS runs from ``block[2]`` through the new decision to
``u_datapath.u_coefficients.row[18]``, depth 14; 1.0's ran in lane 7. The
worst FF hold path is the same in both, from ``fill_data[38]`` into the fill
buffer, with 0.8 ps less in 1.1, and the worst FF setup path, also an input
into the fill buffer, lost 0.8 ps as well. The change has no cell on either
path; the cause was not traced, and a shift of the fill buffer's capture
clock would explain both. Every other scene's worst path is the same path
with the same slack within 0.2 ps.

Targets of release 1.1
----------------------

=================================  ======================  ==========================================
Target                             Required                Release 1.1 (run 010)
=================================  ======================  ==========================================
setup at SS with OCV, 909 ps       no violation            +22.8 ps (func), +591.3 ps (shift)
hold at SS and FF                  no violation            +27.9 ps (SS), +11.3 ps (FF), both modes
loop latency, up to 8 x 8          at most 13 cycles       12; 13 after a store-only block
back-to-back 8 x 8 luma            at most 21 cycles       20
size                               about 50,000 instances  42,508 cells in the 1.0 netlist with the
                                                           change, 48,152 placed
utilization at the floorplan       56%                     55.75% (61.5% routed)
die, 1.4:1, fixed at the freeze    at most 22,450 um2      177.28 x 126.63 um, 22,449.2 um2
M6 / M7 strap track share          20% / 30%               13.9% / 17.1%
feed points                        40 um on M7             15 per rail, 40 um
static IR drop                     3% per rail             2.04% VSS, 1.79% VDD (estimates)
SLVT share                         at most 25%             0% (0 of 48,152 cells)
layers                             M1 to M7                no shape on M8, M9, V7, V8
DRC                                clean                   0 (router, whole die); 0 (deck, 47 of 234
                                                           windows; 158 with the review draws)
clock skew / port skew             sign-off's limits       19.0 ps / 9.3 ps
power, workload at TT              plan: about 35 mW       32.1 mW (estimate)
coverage, lines / branches         90%                     99.7% / 99.8%
mutants, all / control             85% / 70%               30 of 30 / 19 of 20
=================================  ======================  ==========================================

The fresh synthesis of the patched RTL has 42,661 cells; the ECO keeps the
1.0 netlist and changes ten of its cells, which is the 42,508 that sign-off
counts. The drop, power and skew equal 1.0's to the figures shown.

Frozen layout and goals
-----------------------

The ``[frozen]`` table of ``signoff/ipred_eco.toml`` starts from the routed
1.0 DEF and keeps pins, pin order, outline, clock tree and placement. Its
``except`` names the added flop (clock tree), the four replaced cells and the
seven resized loads (placement), each with its reason. The goals were
written before the run from the change list: 10 cells added, 4 removed, at
most 10 resized and 10 moved, and at most 176 nets rerouted (four for each of
the 44 nets whose pins change)::

    PASS  frozen       6 of 6 items passed
            note: clock_tree: frozen.except allows 1 changes
            note: placement: frozen.except allows 11 changes
    PASS  goals        8 of 8 items passed
    figures: cells_added=10 cells_removed=4 cells_resized=7 cells_moved=7 nets_rerouted=136

The first build and its fix
---------------------------

The first release build, of 0299f6e, signed off 1.0 but failed 1.1 on one
item, with the fresh synthesis of the patched RTL as ``files.synth``::

    ERROR equiv        5 of 6 items passed, 1596 s
            error registers: 10 of 7617 registers' next states are undecided:
            u_datapath.u_classifier.total[10], ... and 5 more

All other 28 checks passed, with setup +22.8 ps and hold +11.3 ps. The ten
registers are ``total[5]`` to ``total[14]``, the sum of twelve second-difference
magnitudes. The new synthesis builds this adder in another form, because it
now needs bit 3, while the ECO keeps the 1.0 adder and adds bit 3 with one
full adder. The project's equivalence proof showed the ECO layout's netlist
equal to the patched RTL in 4 minutes 47 seconds, so the layout was right,
and the check could not decide the two adder forms. Three attempts followed:

* Six times the patience: the same ten registers undecided after 907 s.
* The adder taken in the new synthesis's form (``--rebuild`` of
  ``scripts/eco_cones.py``): 317 cells added and 314 removed, and setup at
  -127.0 ps after repair. Not taken.
* The same change list applied to the 1.0 synthesized netlist
  (``build/eco/patched/ipred.v``, written by ``scripts/eco_cones.py
  --patched``) as ``files.synth``: ``PASS equiv 6 of 6 items passed, 47 s``.
  ``make eco-equiv`` proves that netlist equal to the patched RTL, as it does
  the fresh synthesis, in 5 minutes.

The third was taken. The proof of the 1.1 layout now runs in two steps, the
layout against the 1.0 netlist with the change (sign-off) and that netlist
against the patched RTL (the project's proof, in CI and in ``make
eco-equiv``), and sign-off's ``rtl`` check compares the layout with the
patched RTL directly. That fix is commit 6696044; this run's commit,
d4a4725, adds the bank clock test below and nothing that the layout reads.

Other draws
-----------

Sign-off's DRC deck draws 47 of the die's 234 windows, and ``--seed`` draws
others. On the 1.1 layout (a DEF byte for byte the same as this run's) the deck ran with
seeds 2 to 11, each with its own ``--out``, and every draw passed with 0
violations; each left 23,174 to 25,390 markers in 12 to 14 rules that stock
blocks break too, unjudged. The report does not name the windows. Read from
the extents of the windows' input files, the ten seeds and this run's own
draw together covered 158 of the 234 windows. Of the 76 never drawn, 64 lie
over or across the SRAM banks, which have no layout in the kit. The router's
rule check covered the whole die, with 0 markers.

The bench check ran with seeds 2 and 3 on the 1.1 configuration, with
coverage and mutants (``--only lock,design,bench,coverage,mutants --seed N
-j 6``), and passed, once on the development build and again on c31f0bc
with the same survivors: seed 2 caught 29 of 30 mutants and 20 of 20 in
control logic, seed 3 caught 28 of 30 and 19 of 20. It left four mutants
alive, all in logic that 1.1 does not change. One, an SRAM bank's clock gate held open, changes
only the clock pin's energy and no port, and sign-off's bench may not reach
inside; it now has a test at the unit's pins, ``make bank-clock``, which CI
runs and which fails on a copy with the gate held open. The other three do
not change the outputs of their own module, so no test can tell them from
the design (``doc/verification.rst``, Release 1.1). Sign-off's mutant check
counts all four as survivors.

Views
-----

``make handoff PNR_THREADS=8`` then wrote the 1.1 views from the ECO layout
in one minute, each Liberty view in a session of its own corner and from the
SDC without ``set_driving_cell``, with the IR-drop and track-share reports of
this run's 1.1 sign-off (``build/eco/reports``: VSS 14.3 mV, 2.04%, at
``u_above_bank2``; VDD 12.5 mV, 1.79%; M6 13.9% and M7 17.1% of tracks). The
1.0 views of the same build, written by ``make views
HANDOFF_DIR=build/handoff10 REPORTS_DIR=build/reports10`` for comparison,
were compared with them by a short script that reads every table value of
the two Liberty files pin by pin:

==================  ==================================================
View                1.1 against 1.0
==================  ==================================================
``ipred.lef``       byte for byte the same
Liberty, SS         360 pins' tables differ, by at most 0.02 ps on the
                    ports; the clock's minimum period 892.7 ps against
                    884.6 ps; area 12,800.0 against 12,798.3 um2
Liberty, FF         by at most 0.01 ps on the ports, 0.4 ps on the
                    clock's minimum period
==================  ==================================================

The port arcs that the 1.0 views gave a parent in run 009 therefore hold
for 1.1. The minimum period follows the worst internal path, which lost
8.1 ps to the new decision and still fits in 909 ps. The layout picture,
``runs/layout.png``, is now the 1.1 layout of this run.

Not run or not checked
----------------------

* 1.1 is an all-layer ECO. The 1.0 layout holds no spare cells, so neither
  release can be fixed in metal alone after masks.
* The views of 1.1 were written by ``make handoff`` and compared with 1.0's,
  but not read back in a parent; no parent has routed to the block.
* Sign-off's DRC deck, with the ten review draws, reached 158 of the die's
  234 windows. The router's rule check covered the whole die.
* Antennas (the kit has no rules) were not judged.
* The SRAM figures rest on its typical-only model and are estimates.
