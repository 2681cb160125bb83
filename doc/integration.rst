Integration notes
=================

``ipred`` sits in the decode pipe between the entropy decoder, the line
buffer and the reconstruction adder. These notes are for the team that places
it there, and the block's port behaviour is specified in ``interface.rst``.
It comes as two parts of the same function and ports, each delivered as the
views that ``make handoff`` writes. Release 3.0.1 is the 3.0 layout in the
2.0 outline, signed off at two core clocks, 833 ps (1.2 GHz) and 909 ps
(1.1 GHz), with its views under ``build/handoff/``. Release 4.0 is the
compact part for the 1.1 GHz grade at 909 ps, in a die of 19,059 um2 (85% of
the 2.0 outline), with its views under ``build/compact/handoff/`` (see
Releases below). Ports and supply are those of 1.0 in both parts. The
compact part has its own outline, pin positions and feed points.

Clocks
------

``clk`` is the core clock of the decode pipe. It clocks every register of
the block except the write side of the mode FIFO, and the line-buffer fill
source and the reconstruction adder run on it as well. ``ed_clk`` is the
entropy decoder's own clock and reaches only the write side of the mode
FIFO. The two clocks are asynchronous. The FIFO carries the only crossing,
and the block times it itself. ``ed_clk`` may stop outside a reset. The core
side goes on with the records that it holds. In scan shift the tester drives
both clocks at 100 MHz.

=============  ======  ========  ==================  =================
Clock          Mode    Period    Setup uncertainty   Hold uncertainty
=============  ======  ========  ==================  =================
``clk``        func    833 ps    25 ps               8 ps
``clk``        func    909 ps    27.3 ps             8 ps, 1.1 GHz grade
``ed_clk``     func    1667 ps   50 ps               8 ps
both           shift   10 ns     300 ps              8 ps
=============  ======  ========  ==================  =================

``constraints/ipred_func.sdc`` takes the core period from the
environment variable ``CORE_PERIOD`` in ps and is at 833 ps when it is not
set. The uncertainty, the scan output budget and the bounds between the
clocks follow the period.

Port budgets count from the mean arrival of each clock at the block's
registers, not from the clock pin. The Liberty views give the insertion delay
from each clock pin to the registers as clock tree path arcs. The parent's
clock tree must balance the block's registers with its own registers at the
interface, because the budgets leave no room for skew between them.

Resets
------

``rst_n`` and ``ed_rst_n`` are active low and may be asserted and released
in any order. Each is asserted asynchronously and released through a
two-flop synchronizer in its own domain. It is also synchronized into the
other domain, where it holds that side of the mode FIFO in reset, so either
reset empties the FIFO on both sides. Each reset must be held low for at
least four cycles of ``ed_clk``, the slower clock. After ``rst_n`` rises,
``recon_ready`` rises on the third ``clk`` edge.

==============  =======  ===================================================
Reset           Domain   Effect when asserted alone
==============  =======  ===================================================
``rst_n``       clk      Stored edges, configuration and blocks in flight
                         are lost. The fill source and the adder share this
                         reset and restart with the block.
``ed_rst_n``    ed_clk   Records in the FIFO and the command queue are lost.
                         A predicted block whose gather has begun finishes,
                         and every other held block is dropped.
==============  =======  ===================================================

After either reset the entropy decoder must send a configuration packet and
then a superblock start whose left edge is unavailable. Records before that
restart point are discarded. ``mode_ready`` stays low until both sides of the
FIFO are out of reset. After ``ed_rst_n`` it also stays low until every block
that the unit kept through the reset has taken its last recon beat.

The fill source and the adder must also follow ``ed_rst_n`` when ``rst_n``
stays high. From the first ``clk`` edge at which they see it low, the fill
source offers no first beat of a fill, withdraws one that it offers, finishes
the fill in progress and drops every fill not begun. The adder sends no
further beat of a store-only block and withdraws one that it offers, but
keeps answering pred beats. The outcome of each reset at every port is listed
in ``interface.rst`` (Resets).

Port timing
-----------

In the functional mode (``func``) the budgets are the following input and
output delays. They are the parent's share of the period.

================  ====================================  =========  ========  ==========
Interface         Ports                                 Direction  Clock     Max delay
================  ====================================  =========  ========  ==========
adder             ``recon_valid``, ``recon_data``,      in         clk       320 ps
                  ``pred_ready``
adder             ``recon_ready``, ``pred_valid``,      out        clk       320 ps
                  ``pred_data``
fill              ``fill_valid``, ``fill_data``         in         clk       450 ps
fill              ``fill_ready``                        out        clk       450 ps
mode stream       ``mode_valid``, ``mode_data``         in         ed_clk    750 ps
mode stream       ``mode_ready``                        out        ed_clk    750 ps
scan              ``scan_out[14:0]``                    out        clk       30% of the core
                                                                             period (249.9 ps
                                                                             at 833 ps, 272.7 ps
                                                                             at 909 ps)
scan              ``scan_out[15]``                      out        ed_clk    500.1 ps
================  ====================================  =========  ========  ==========

Every minimum delay is 0. Every input is driven by a ``BUFx4_ASAP7_75t_R``
and every output drives 5 fF. ``scan_en`` and ``test_mode`` are held at 0.
The resets and ``scan_in`` have an input delay of 0 on their own clock
(``scan_in[15]`` and ``ed_rst_n`` on ``ed_clk``, the others on ``clk``).
They reach only synchronizers and deselected scan inputs, so they are bounded
by a maximum delay of one core period from the port that ignores clock
latency, and no hold is timed from them.

In the shift mode (``shift``) every port is held to 30% of the 10 ns period,
that is an input or output delay of at most 3000 ps and at least 0, with the
same drive and load. ``mode_valid``, ``mode_data``, ``mode_ready``,
``scan_in[15]`` and ``scan_out[15]`` count from ``ed_clk`` and every other
port from ``clk``. ``scan_en`` and ``test_mode`` are held at 1. Both resets
are held at 1, because the tester keeps them released while shifting.

Pins
----

All 462 signal pins lie on three edges, none on the west edge. Positions are
measured along the edge from the block's lower-left corner. The first table
is the 1200 MHz part's, whose pins are those of 1.0.

===========  ======  ======  =====================================  ==============
Edge         Layer   Pins    Interface                              Position (um)
===========  ======  ======  =====================================  ==============
north        M5      162     ``fill_*``                             19.0 to 76.3
north        M5      4       ``clk``, ``rst_n``, ``ed_clk``,        102.9 to 125.2
                             ``ed_rst_n``
north        M5      66      ``mode_*``                             125.9 to 172.9
east         M4      98      ``pred_*``                             4.3 to 121.1
east         M4      98      ``recon_*``                            14.0 to 122.3
south        M5      34      ``scan_en``, ``test_mode``,            6.5 to 170.8
                             ``scan_in``, ``scan_out``
===========  ======  ======  =====================================  ==============

That is 232 pins on the north edge, 196 on the east edge and 34 on the south
edge. The reconstruction adder abuts the east edge. The fill pins lie above
the two north-south channels of the above banks and the mode pins in the
north-east, above the front end and the FIFO.

The compact part keeps each interface on the same edge and layer and in the
same order. Its pins are placed along its own edges.

===========  ======  ======  =====================================  ==============
Edge         Layer   Pins    Interface (compact part)               Position (um)
===========  ======  ======  =====================================  ==============
north        M5      162     ``fill_*``                             19.0 to 76.3
north        M5      4       ``clk``, ``rst_n``, ``ed_clk``,        100.4 to 115.4
                             ``ed_rst_n``
north        M5      66      ``mode_*``                             116.0 to 159.1
east         M4      98      ``pred_*``                             4.3 to 111.3
east         M4      98      ``recon_*``                            13.2 to 112.4
south        M5      34      ``scan_en``, ``test_mode``,            6.3 to 157.1
                             ``scan_in``, ``scan_out``
===========  ======  ======  =====================================  ==============

Entropy decoder
---------------

The entropy decoder must keep the following rules, which ``interface.rst``
(Records) states exactly.

* Every block of a picture needs a record in decoding order. A block that the
  unit does not predict, such as an inter block, comes as a store-only record.
* After each reset the stream restarts at a configuration packet followed by
  a superblock start whose left edge is unavailable.
* A store-only record of an illegal size must never be sent, because only a
  core reset brings the recon stream back in step after it.
* A superblock start that will be discarded (an illegal one, or one before
  the restart point) must never be sent, because the next superblock would
  take its fill.

Line-buffer fill
----------------

After each superblock start the fill source sends the four rows above the
superblock in the order of ``plan.rst`` (Fill): three corner beats, then the
luma, Cb and Cr column groups. It may stall at any point. The unit lowers
``fill_ready`` while it cannot write the next beat. Columns past the
picture's right edge and rows above the picture's top may carry any value,
because the block records mark them unavailable.

Reconstruction adder
--------------------

The adder returns one recon beat for each pred beat, with the same tag and
only after that pred beat. Recon beats follow the record order across all
blocks. A store-only block owns ``H x max(1, W/8)`` row beats, which the
adder sends in their turn and never before the block's record has transferred
on the mode stream. This holds also for a store-only record of legal size
that the unit discards. The unit takes one beat ahead of its block's turn and
then holds ``recon_ready`` low until the block has taken it. The exact rules
are in ``interface.rst`` (Predicted and reconstructed beats).

The adder may hold ``pred_ready`` low at any time. The beat on ``pred_data``
then holds, the pipeline stops within two beats and nothing is lost or
repeated. The loop bound counts from a block's last recon beat, under the
conditions given in ``interface.rst`` (Throughput and latency), so each cycle
that the adder takes beyond one to return a beat adds one cycle to each
block.

Power
-----

VDD and VSS enter on the M7 straps, which the LEF gives as the supply pins.
The block's static drop is judged with the supply fed at points on those
straps, on a 40 um grid, 15 per rail in the 1200 MHz part and 12 in the
compact part. The parent's grid must reach every one of
these points.

=======  =====  =====  ======  ==========================  ======================
Part     Rail   Layer  Points  x (um)                      y (um)
=======  =====  =====  ======  ==========================  ======================
3.0.1    VDD    M7     15      8.16 to 168.16, every 40    12.16, 52.16, 92.16
3.0.1    VSS    M7     15      4.16 to 164.16, every 40    12.16, 52.16, 92.16
4.0      VDD    M7     12      24.16 to 144.16, every 40   18.32, 58.32, 98.32
4.0      VSS    M7     12      20.16 to 140.16, every 40   18.32, 58.32, 98.32
=======  =====  =====  ======  ==========================  ======================

The compact part's points are centred on its core, so that no edge of the die
is more than 23.3 um from a column of them.

The drop limit is 3% of the supply on each rail, and it covers both levels.
The parent's drop up to the feed points adds to the block's drop from them,
so the two levels must share the 3%. In release 3.0 at 833 ps (run 013)
the block draws 51.0 mA from the 0.70 V supply on the sign-off workload
(35.7 mW at TT), and its static drop from these points is 15.7 mV (2.24%)
on VSS and 13.5 mV (1.92%) on VDD, which leaves the parent 0.76% of the
supply on the worse rail. Release 2.1 at 909 ps gave 2.04% on VSS and
1.68% on VDD. ``make reports`` writes these figures, with the drop at each
bank, to ``build/reports/ir_drop.rpt``. They take each SRAM at its typical
Liberty power plus 2.2 mW at 833 ps (plus 2 mW at 909 ps) and are
estimates.

Scan
----

The block has 16 full-scan chains. ``scan_in[n]`` feeds chain ``n`` and
``scan_out[n]`` returns it.

=====  ========  =====  ===============  ================
Chain  Clock     Flops  Scan in          Scan out
=====  ========  =====  ===============  ================
0      clk       481    ``scan_in[0]``   ``scan_out[0]``
1      clk       481    ``scan_in[1]``   ``scan_out[1]``
2      clk       481    ``scan_in[2]``   ``scan_out[2]``
3      clk       482    ``scan_in[3]``   ``scan_out[3]``
4      clk       481    ``scan_in[4]``   ``scan_out[4]``
5      clk       481    ``scan_in[5]``   ``scan_out[5]``
6      clk       481    ``scan_in[6]``   ``scan_out[6]``
7      clk       481    ``scan_in[7]``   ``scan_out[7]``
8      clk       481    ``scan_in[8]``   ``scan_out[8]``
9      clk       481    ``scan_in[9]``   ``scan_out[9]``
10     clk       481    ``scan_in[10]``  ``scan_out[10]``
11     clk       482    ``scan_in[11]``  ``scan_out[11]``
12     clk       481    ``scan_in[12]``  ``scan_out[12]``
13     clk       481    ``scan_in[13]``  ``scan_out[13]``
14     clk       481    ``scan_in[14]``  ``scan_out[14]``
15     ed_clk    387    ``scan_in[15]``  ``scan_out[15]``
=====  ========  =====  ===============  ================

``scan_en`` selects the scan input of every scan flop and opens every clock
gate. ``test_mode`` enables the scan outputs, and ``scan_out`` is 0 while it
is 0. Both are static within a mode, 0 in ``func`` and 1 in ``shift``, and
the resets stay released while shifting. The reset synchronizer flops and
the spare flops are not scanned. The scan flops have an inverting output
only, so each link inverts the data. A chain of odd length returns its
``scan_in`` data inverted, and chains 3 and 11, with 482 flops, return it
as sent. The chains are stitched by location, so which chains take a
482nd flop changes with each layout: in release 2.0 it was chain 7, and in
2.1 chains 2 and 7.

SRAM
----

The eight banks are ``fakeram_256x64`` macros of the kit, whose Liberty is
typical only. The constraints scale the SRAM arcs by the derates derived in
``plan.rst`` (Edge store), and both SDC files carry them, so a parent that
times the block from its netlist and SPEF must keep them. Every timing, power
and drop figure that rests on the SRAMs is an estimate. Each bank's clock runs
only on that bank's accesses, so the SRAM clock power follows the access
rate.

Views
-----

``make handoff`` writes these views under ``build/handoff/`` for the 1200 MHz
part and under ``build/compact/handoff/`` for the compact part, with the same
file names.

=========================  ==================================================
View                       Content and what it leaves out
=========================  ==================================================
``ipred.gds``              M1 to M7, V1 to V6 and the cell layers, nothing
                           above M7. The SRAMs are as the kit gives them,
                           which is without layout, so the eight
                           ``fakeram_256x64`` instances refer to an empty cell.
``ipred.lef``              Abstract with the signal pins and the M7 supply
                           straps. M1 to M7 are blocked over the whole
                           outline, so the parent routes over the block on no
                           layer. The RVT, LVT and SLVT implant layers are
                           blocked over the whole outline too, since the
                           layout has cells of each. The 1200 MHz part's
                           file is that of 2.0 with the four lines of SLVT
                           implant obstruction added.
``ipred_ss.lib``,          Functional mode, one view per corner. The arcs
``ipred_tt.lib``,          carry no on-chip variation, so the parent applies
``ipred_ff.lib``           its own 5% derates on cell and net delay to them,
                           as the block's constraints do. The one-period bounds
                           between ``clk`` and ``ed_clk`` are left out,
                           because the block meets them itself. ``scan_out``
                           has no arc, because the functional mode holds it
                           at 0. The input drive is left out, so the parent's
                           own drivers apply.
``ipred.v``                Flat netlist with the scan chains stitched and
                           the spare cells, RVT, LVT and SLVT cells.
``ipred.spef``             One set of RC values for all corners, because the
                           kit has one set of RC rules. The Liberty views of
                           every corner come from this extraction.
``ipred_func.sdc``,        Copies of the signed-off constraints of each mode.
``ipred_shift.sdc``        The functional SDC is at 833 ps unless
                           ``CORE_PERIOD`` is set, and the compact part is
                           timed with it set to 909.
=========================  ==================================================

``ipred_func_model.sdc`` in the same folder is the functional SDC without the
input drive, from which the Liberty views are written.

Both SDC files source the sign-off command's SDC procedures,
``/opt/signoff/sdc.tcl``. Its ``at_mean_arrival`` returns a clock together
with the block register whose clock pin lies nearest that clock's mean
arrival, as the reference pin of the port delays. A parent must either
provide that file or replace the two ``at_mean_arrival`` calls in each file
with its own ``-clock`` and ``-reference_pin`` arguments.

Spare cells
-----------

From release 2.0 the block carries spare cells for fixes made in the metal
and via layers alone (``plan.rst``, Spare cells). They change nothing at
the ports, in the abstract or in the timing views: their outputs are open,
their inputs are tied, and the spare flops are clocked by ``clk`` inside the
block. The netlist and the SPEF hold them, so a parent that times the block
flat reads them too.

They are found by name. Every spare is an instance
``spare_gNN_<function>_<k>``, where ``NN`` numbers the group, and each
group's inputs are on the net ``spare_gNN_tie_low``, driven by the group's
``spare_gNN_tie_low_0``. A query of ``spare_*`` in the netlist or the
database lists them, and ``make reports`` writes their count, area and
distances to ``build/reports/spares.rpt``. A metal-only fix of the block
keeps the outline, pins, abstract and base layers, so a parent takes it as a
new GDS, netlist, SPEF and timing views in the same footprint. Release 2.1
wired 13 of them on the 2.0 layout. Releases 3.0 and 4.0 are new layouts with the
2.1 function in their logic, so all their groups (78 and 77) are unused.

Releases
--------

The repository holds no tags, so each release is named by its commit. Each
release is rebuilt from a clone of its commit with an empty build folder, by
the commands in the release table of ``README.md``, and its run record in
``runs/`` gives the sign-off verdicts and figures of that build.

=======  ========  ===  ===========================================================
Release  Commit    Run  Content
=======  ========  ===  ===========================================================
1.0      4ae19c0   009  first release
1.1      d4a4725   010  smoothing threshold 40, made as a functional ECO on the
                        routed 1.0 layout
2.0      90b8c11   011  new layout on all layers with the 1.1 function and 76
                        groups of spare cells
2.1      df47d78   012  chroma blocks take the smoothing set below
                        ``20 << (bd - 8)``, made as a metal-only ECO on the
                        spares of the routed 2.0 layout
3.0      559afac   013  the 2.1 function laid out anew for an 833 ps core clock
                        (1.2 GHz), signed off at 833 and 909 ps, in the 2.0
                        outline and pins
3.0.1    cbcdbfc   014  the 3.0 layout with an abstract that carries the SLVT
                        implant obstructions, views only
4.0      cbcdbfc   014  compact part for the 1.1 GHz grade, the 3.0 function at
                        909 ps in a die of 163.404 x 116.640 um (19,059 um2),
                        with its own floorplan, grid, pins and abstract
4.1      5c463a6   015  compact part laid out anew for power from its own netlist
                        at 909 ps, in 4.0's die, pins and obstructions; not
                        signed off, its standard cells at 11.699 mW against the
                        goal of 11.0 mW
5.0      109d1be   016  new RTL revision with registers gated by their load
                        condition, both parts laid out anew in the outlines,
                        pins and obstructions of 2.0 and 4.0; the compact
                        part's standard cells at 9.992 mW
5.1      f261354   017  RTL mends at superblock boundaries, both parts laid out
                        anew in the same outlines, pins and obstructions; the
                        compact part's standard cells at 10.379 mW
5.2      d2b83c2   018  fill beats written bank by bank, both parts laid out anew
                        in the same outlines, pins and obstructions; the
                        compact part's standard cells at 10.360 mW
=======  ========  ===  ===========================================================

Release 5.2
~~~~~~~~~~~

Release 5.2 is a new revision of the RTL in which the fill writes each beat
bank by bank, in the cycles that recon writes, gather reads and saves leave
each bank free (``plan.rst``, Fill). The first luma, Cb and Cr blocks of a
row start thus meet the 13-cycle loop also after a last coding block of two
8 x 4 or four 4 x 4 store-only luma blocks, where 5.1 took 15 cycles. It is
commit d2b83c2, built in run 018 (``runs/018-release-5.2.rst``), where one
``make signoff`` on a clean clone gives ``SIGNOFF PASS`` at all three levels
and the project's checks pass on both parts. The compact part's standard
cells draw 10.360 mW in the workload at TT, within the goal of 11.0 mW. A
parent that takes 5.2 in place of 5.1 sees these changes:

* The outline, the pins with their layers, positions and order, and the
  routing obstructions are those of 2.0 for the 1200 MHz part and of 4.0 for
  the compact part, held by the same abstract checks.
* The ports, their timing budgets and the protocol are unchanged. The loop
  bound of the interface no longer names a run of store-only blocks four
  rows high as a condition (``interface.rst``, Throughput and latency).
* Sign-off's clock latency at SS is 182.7 ps with 33.0 ps of skew in the
  1200 MHz part and 258.1 ps with 25.2 ps in the compact part, and the port
  registers' skew 19.3 and 9.7 ps. At SS the 1200 MHz view's largest
  clock-to-output, setup and hold values are 426.8 ps (``recon_ready``),
  203.1 ps and 102.5 ps, the compact view's 520.1 ps (``recon_ready``),
  185.9 ps and 129.6 ps, each the largest first entry of its tables. The
  views were read in a parent at SS, TT and FF with positive setup and hold
  on the recon and pred ports, at FF at least +81.7 ps of hold in the
  1200 MHz part and +78.5 ps in the compact part.
* The workload draws 30.6 mW at TT in the compact part (5.1: 30.6 mW) and
  33.9 mW in the 1200 MHz part at 833 ps (34.0 mW). The block's drop is
  2.18% on VDD and 1.95% on VSS in the compact part, and 1.81% and 2.16% in
  the 1200 MHz part, all estimates on the SRAM's typical-only model.
* The scan chains keep their count, lengths and clocks. Both parts have 65
  spare groups of 1,560 cells (5.1: 66 and 67).

Release 5.1
~~~~~~~~~~~

Release 5.1 is a new revision of the RTL that mends two faults of 5.0 at
superblock boundaries (``plan.rst``, Fill). A superblock's extension is no
longer written under the last store-only block of the superblock before it,
which had given wrong samples to a block at the top of the superblock after.
A superblock start is taken past the blocks that wait before it, so the
first blocks of a row start meet the 13-cycle loop after a store-only block.
It is commit f261354, built in run 017 (``runs/017-release-5.1.rst``), where
one ``make signoff`` on a clean clone gives ``SIGNOFF PASS`` at all three
levels and the project's checks pass on both parts. The compact part's
standard cells draw 10.379 mW in the workload at TT, within the goal of
11.0 mW. A parent that takes 5.1 in place of 5.0 sees these changes:

* The outline, the pins with their layers, positions and order, and the
  routing obstructions are those of 2.0 for the 1200 MHz part and of 4.0 for
  the compact part, held by the same abstract checks.
* The ports, their timing budgets and the protocol are unchanged.
  ``fill_ready`` can rise for a superblock start before the blocks ahead of
  its record have begun, and the fill source must offer a beat only once its
  samples are reconstructed (``interface.rst``, Fill beats).
* Sign-off's clock latency at SS is 188.8 ps with 47.6 ps of skew in the
  1200 MHz part and 236.8 ps with 40.9 ps in the compact part, and the port
  registers' skew 29.1 and 22.6 ps. At SS the
  1200 MHz view's largest clock-to-output, setup and hold values are
  407.9, 207.6 and 91.0 ps, the compact view's 425.1, 193.4 and 92.1 ps,
  each the largest first entry of its tables. The views were read in a
  parent at SS, TT and FF with positive setup and hold on the recon and
  pred ports.
* The workload draws 30.6 mW at TT in the compact part (5.0: 30.2 mW) and
  34.0 mW in the 1200 MHz part at 833 ps (33.9 mW). The block's drop is
  2.18% on VDD and 1.95% on VSS in the compact part, and 1.82% and 2.17% in
  the 1200 MHz part, all estimates on the SRAM's typical-only model.
* The scan chains keep their count, lengths and clocks. The 1200 MHz part
  has 66 spare groups (5.0: 64) and the compact part 67 (5.0: 69).

Release 5.0
~~~~~~~~~~~

Release 5.0 is a new revision of the RTL with the same function at the ports,
cycle for cycle, in which the arbiter's bank registers, the set-up's block
and corner registers, the entries of the recon buffer, command queue and
output skid and each lane stage are clocked only when they load
(``plan.rst``, Register clock gating). It is commit 109d1be, built in run
016 (``runs/016-release-5.0.rst``), where one ``make signoff`` on a clean
clone gives ``SIGNOFF PASS`` at all three levels and the project's checks
pass on both parts. Both parts are new layouts. The compact part's standard
cells draw 9.992 mW in the workload at TT, within the goal of 11.0 mW, and
the 1200 MHz part's 11.837 mW at 833 ps (3.0.1: 13.599 mW). A parent that
takes 5.0 in place of 3.0.1 or 4.1 sees these changes:

* The outline, the pins with their layers, positions and order, and the
  routing obstructions are those of 2.0 for the 1200 MHz part and of 4.0 for
  the compact part. The abstract check holds each to that abstract but for
  its implant lines, and both still carry all three thresholds' implant
  obstructions.
* The ports, their timing budgets and the protocol are unchanged. The block
  has 131 clock gates in place of 91, all opened by ``scan_en``, so a parent
  that drives ``scan_en`` sees no change in shift.
* The clock tree of the 1200 MHz part has a mean insertion of 195.6 ps at SS
  in the flow, against 196.9 ps, with 35.3 ps of skew against 26.3 ps. The
  compact part's is 266.0 ps against 251.9 ps, with 30.7 ps of skew against
  33.9 ps. The port registers' clocks at SS have a mean of 181.4 ps (skew
  15.0 ps) and 249.7 ps (skew 10.0 ps) in sign-off.
* At SS, reading the first entry of each table, the compact view's worst
  clock-to-output arc is 525.8 ps (4.1: 542.0 ps), its worst setup arc
  193.7 ps (324.2 ps) and its worst hold arc 112.8 ps (105.7 ps). The
  1200 MHz view's are 451.1 ps (3.0.1: 441.3 ps), 190.9 ps (217.9 ps) and
  74.0 ps (75.9 ps). The views were read in a parent at SS, TT and FF with
  positive setup and hold on the recon and pred ports.
* The Liberty views carry no power groups, as before. The workload draws
  30.2 mW at TT in the compact part (4.1: 31.9 mW) and 33.9 mW in the
  1200 MHz part at 833 ps (3.0.1: 35.7 mW). The block's drop is 2.18% on
  VDD and 1.95% on VSS in the compact part, and 1.81% and 2.15% in the
  1200 MHz part, all estimates on the SRAM's typical-only model.
* The scan chains keep their count and clocks, and the parts have 69 and
  64 spare groups against 76 and 78.

Release 4.1
~~~~~~~~~~~

Release 4.1 is a new layout of the compact part on all layers, with the
function, die, pins, pin order and routing obstructions of 4.0, so that a
parent takes it in 4.0's place. It is commit 5c463a6, built in run 015
(``runs/015-release-4.1.rst``). The part is synthesized at its own period
of 909 ps in ``build/compact/syn``, and its layout has an LVT clock tree
with small clock gates, the bank gates on branches of their own from the
clock port, placement priced by the registers' clocks and a recovery stage
that gives cells with slack their slower threshold twins. Its standard
cells draw 11.699 mW in the workload at TT against 12.212 mW in 4.0, which
misses the goal of 11.0 mW, so the part is listed as open and not signed
off. Every other check of sign-off and of the project passes. The
1200 MHz part (3.0.1) is built unchanged beside it.

A parent that takes 4.1 in place of 4.0 sees these changes:

* The outline, the pins with their layers, positions and order, and the
  routing obstructions are those of 4.0. The abstract equals 4.0's byte for
  byte, since the part still uses all three thresholds and their implant
  obstructions cover the outline. ``make abstract-check`` would name the
  implant lines if they differed.
* The clock tree is longer: the registers' mean insertion is 235 ps at SS
  in sign-off against 185 ps, with less skew (30.5 ps against 41.6 ps) and
  less skew at the ports (11.5 ps against 20.7 ps). The ``clk`` pin now
  also drives the two bank rows' branch buffers beside the root buffer.
* The SS view has 4.0's arcs. At the lowest slew and load its worst
  clock-to-output arc is 542.0 ps against 531.5 ps, its worst setup arc
  324.2 ps against 296.4 ps and its worst hold arc 117.2 ps against
  89.0 ps, each from the clock pin. The views were read in a parent at
  909 ps at SS, TT and FF with positive setup and hold slack on the recon
  and pred ports.
* The workload draws 31.9 mW at TT against 32.4 mW, and the block's drop is
  2.18% on VDD and 1.98% on VSS (4.0: 2.19% and 2.00%), both estimates on
  the SRAM's typical-only model.
* The scan chains keep their lengths, and the part has 76 spare groups
  against 77.

Release 4.0
~~~~~~~~~~~

Release 4.0 is a second part for the 1.1 GHz grade, with the ports, function
and scan chains of 3.0 and the core clock at 909 ps. It is commit cbcdbfc,
built in run 014 (``runs/014-release-4.0.rst``). One ``make signoff`` on a
clean checkout of that commit lays out both parts and gives ``SIGNOFF PASS``
at all three levels (``ipred_1200mhz`` and ``ipred`` for the 1200 MHz part at
833 and 909 ps, ``ipred_compact`` for this part), and the project's own checks
pass on both parts. The 3.0 layout comes out of that build byte for byte as
in run 013. SLVT cells make up 1.7% of the compact part's standard cells
(845 of 50,649) and 2.3% of the 1200 MHz part's (1,212 of 52,144), against
the specification's cap of 25%.

The compact part is laid out from the same netlist as the 1200 MHz part, with
the functional constraints at ``CORE_PERIOD`` 909. Each part's settings are
held by stage in ``flow/settings/`` (outline rule, channel blockages, feed
point origin, placement density), and every stage script is shared. The
floorplan script reads the die area limit from
``signoff/ipred_compact.limits.toml`` and takes the largest 1.4:1 die in
whole rows and sites within it, 163.40 x 116.64 um or 85% of the 2.0
outline. The bank rows, pin channels, pin order and strap pitches are those
of 2.0, so the band between the bank rows narrows from 34 to 24 um. The part
is built in ``build/compact/``, so both parts can run side by side. Make
targets of the compact part carry the prefix ``compact-`` (for example
``make compact-place``), and ``make signoff``, ``make handoff`` and
``make parent-check`` cover both parts. The budget of the plan
(``plan.rst``, Compact part), the trial judged at global route and the
comparison with 3.0 at 909 ps are given in ``runs/014-release-4.0.rst``.

A parent that takes the compact part in place of 3.0 sees these changes:

* The outline is 163.404 x 116.640 um (19,059.4 um2) against
  177.282 x 126.630 um, still 1.40:1, and the block occupies M1 to M7 and
  every implant layer over all of it, as in 3.0.1.
* Every pin keeps its edge, layer and order, but its position is new (Pins).
  The east edge holds the recon and pred pins 0.412 um apart against 0.449.
  The fill pins keep their positions, since the bank rows start at the same
  corner.
* The supply enters at 12 feed points per rail, centred on the core
  (Power). The workload draws 32.4 mW at TT, against 32.7 mW for 3.0 at
  909 ps, and the block's drop is 2.19% on VDD and 2.00% on VSS (3.0 at
  909 ps: 1.76% and 2.05%), which leaves the parent 0.81% of the supply on
  the worse rail. Both are estimates on the SRAM's typical-only model.
* The SS view has the same 1,612 arcs as 3.0's, written at 909 ps. At the
  lowest slew and load its worst clock-to-output arc is 531.5 ps against
  444.1 ps, its worst setup arc 296.4 ps against 223.9 ps and its worst
  hold arc 89.0 ps against 79.8 ps, each from the clock pin, because the
  part is repaired for 909 ps and not for 833 ps. The views were read in a
  parent at 909 ps at SS, TT and FF (``make parent-check``), with positive
  setup and hold slack at every corner on the recon and pred ports.
* The scan chains keep their lengths (481 or 482 flops on ``clk``, 387 on
  ``ed_clk``), and the compact part has 77 spare groups against 78.

Release 3.0.1
~~~~~~~~~~~~~

Release 3.0.1 changes only the abstract of 3.0. It is the same commit and
run as 4.0 (cbcdbfc, run 014), and its views are written to
``build/handoff/``. Its layout, GDS, netlist, SPEF and Liberty views are
those of 3.0 byte for byte. The LEF now blocks the SLVT implant layers
(SLVTN, SLVTP) over the whole outline as well, because the layout holds SLVT
cells, so a parent's implants stay clear of the block on every threshold
voltage. Its pins, outline, layers and routing obstructions are those of
2.0. ``make abstract-check`` holds the file to the 2.0 abstract by checksum
with those four lines left out, and fails on copies without the SLVTN
obstruction and with a pin edge moved.

Release 3.0
~~~~~~~~~~~

Release 3.0 is commit 559afac, built in run 013
(``runs/013-release-3.0.rst``). It changes the core clock and nothing at the
pins. The sources carry the 2.1 function. ``constraints/ipred_func.sdc``
takes the core period from ``CORE_PERIOD`` (833 ps when unset), and the 3%
uncertainty, the scan output budget and the crossing bounds are derived from
it. The two sign-off configurations share the block's settings in
``signoff/ipred_block.toml`` and differ in their locked limits and period.

Synthesis reads RVT, LVT and SLVT cells. In the layout, SLVT cells come only
from synthesis, the clock tree's buffers and the SLVT-by-slack step of the
repair stages (``flow/slvt.tcl``), each stage up to its own share limit
(``flow/setup.tcl``). Hold repair and all other sizing use RVT and LVT. After
the tree is built, each bank's clock gate moves up its own branch, at most to
the level below the root, so that the banks lead the registers by 44 ps at SS
(``flow/cts.tcl``). ``make check-targets`` counts the SLVT share on the
routed DEF, and ``make check-targets-test`` sees it fail on a copy at 26%.
The floorplan, grid, pin and spare scripts are those of 2.0. The run record
gives the budget of each path class against the result and compares the
release with 2.1.

The abstract is byte for byte the LEF of 2.0, with the same outline, pins,
pin order, layers and supply straps. ``make abstract-check``, part of
``make handoff``, compared it with the 2.0 LEF by checksum (3.0.1 adds the
SLVT implant lines). The parent takes new timing views, GDS, netlist and
SPEF, and clocks the block at 833 ps, or at 909 ps for the 1.1 GHz grade,
with the same views. The SS view has the same 1,612 arcs as 2.1's, and at
the lowest slew and load its worst clock-to-output arc is 444.1 ps against
452.1 ps, its worst setup arc 223.9 ps against 261.9 ps and its worst hold
arc 79.8 ps against 122.7 ps, each from the clock pin. The views were read
in a parent at 833 ps at SS, TT and FF (``make parent-check``), with positive
setup and hold slack at every corner on the recon and pred ports. The
workload draws 35.7 mW at TT at 833 ps, against 32.3 mW in 2.1, and the
block's static drop rises to 2.24% on VSS and 1.92% on VDD, which leaves the
parent 0.76% of the supply on the worse rail. Both are estimates on the
SRAM's typical-only model. The leakage of the standard cells at TT grows from
21.6 to 51.4 uW with 1,212 SLVT cells (2.3%) and more LVT cells. The banks
are clocked about 44 ps ahead of the block's registers at SS, which only the
block's own paths see.

Release 2.1
~~~~~~~~~~~

Release 2.1 is commit df47d78, built in run 012
(``runs/012-release-2.1.rst``). It changes the classifier of chroma blocks
and nothing at the ports. A chroma block takes the smoothing set when
``D < 20 << (bd - 8)`` (80 at 10 bits), and a luma block when
``D < 40 << (bd - 8)`` (``plan.rst``, Classifier). The change was made as a
metal-only ECO on 13 spares of the routed 2.0 layout, with the patch and
wiring list in ``eco/`` of its commit. The scripts of that ECO
(``scripts/spare_eco.py``, ``scripts/hold_wires.py``,
``flow/metal_eco.tcl``, ``scripts/mask_report.py``) are kept for later ECOs.

Its cells are those of 2.0, the same masters in the same places, fill
included, and only M2 to M7 and V1 to V6 change. 30 nets are routed again,
13 of them new, with 13 spares of groups 16 and 47 wired in. The masks below
M1 are those of 2.0. The abstract is byte for byte the LEF of 2.0, and the
Liberty views have the same arcs with values that differ by no more than
1.8 ps. Chain 2 takes the spare flop that holds ``total[2]`` and grows
from 481 to 482 flops, so chains 2 and 7 now have 482 flops, chain 15 has
387 and the other 13 have 481. A parent takes 2.1 in the same footprint
with the new GDS, netlist, SPEF and timing views. The views were read in a
parent at SS, TT and FF (``make parent-check``), with positive setup and
hold slack at every corner on the recon and pred ports.

Release 2.0
~~~~~~~~~~~

Release 2.0 is commit 90b8c11, built in run 011
(``runs/011-release-2.0.rst``, which compares it with 1.0 in every scene).
It is a new base on all layers. The classifier takes the smoothing set when
``D < 40 << (bd - 8)`` (``plan.rst``, Classifier) in the RTL, model and
bench themselves, and the bench's ``directed`` run has steps for the
classifier.

Spare cells are inserted by a stage of their own after global placement
(``flow/spares.tcl``), in 76 groups of 24 cells on a 17.3 x 17.5 um grid,
with a second grid over the classifier, front end, coefficient broadcast and
lane control. Each group holds inverters, a buffer, NAND2, NOR2, AND3, two
AND5, AOI and OAI gates, OA21, MAJ, XOR2, XNOR2, a full adder and a scan
flop, with every input on the group's own tie cell. ``make reports`` writes
``spares.rpt``, which fails on a missing or untied spare. On the release
layout every cell has a spare of each function within 20.4 um, and 95% of
cells within 13.8 um. The mix, density and cost are derived in ``plan.rst``
(Spare cells). A candidate at 4c76f37, with 83 groups of 20 cells, also
signed off. The review of the spare plan then changed the mix and the dense
sites (``design_review.rst``, rows 29 to 33).

The functional ECO scripts of release 1.1 (``scripts/eco_cones.py``,
``flow/functional_eco.tcl``) are kept beside the metal-only ECO stage. With a
patch in ``eco/`` and no wiring list, make lays the changed cones of the
patch into the routed database as new cells.

For an integrator, release 2.0 changes nothing at the ports. Its abstract is
byte for byte the LEF of 1.0 and 1.1, with the same outline, pins, pin order,
layers and supply straps, and the Liberty views have the same arcs. Their
values differ, because the layout is new. At SS the worst clock-to-output
arc is 452 ps against 512 ps, the worst setup arc 262 ps against 264 ps and
the worst hold arc 123 ps against 128 ps, each counted from the clock pin,
so a parent times the block again with the 2.0 views. Chain 7 is now the
chain of 482 flops. The views were read in a parent at SS, TT and FF
(``make parent-check``), with positive setup and hold slack at every
corner on the recon and pred ports.

Release 1.1
~~~~~~~~~~~

Release 1.1 is commit d4a4725, built in run 010
(``runs/010-release-1.1-eco.rst``). It lowers the classifier's smoothing
threshold to 40 (160 at 10 bits). The change was made as an all-layer
functional ECO on the routed 1.0 layout, because 1.0 held no spare cells.
From 2.0 on, a fix after masks can be made in the metal layers with the
spares, and a parent takes it in the same footprint with new GDS, netlist,
SPEF and timing views.

Release 1.0
~~~~~~~~~~~

Release 1.0 is commit 4ae19c0, built in run 009
(``runs/009-release-1.0.rst``). It is the first release of the block.
