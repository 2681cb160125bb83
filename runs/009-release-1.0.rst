Run 009: release 1.0
====================

Release 1.0 is commit 4ae19c0. It holds the fix of the
set-up that kept the loop within 13 edges at a superblock boundary after a
small store-only block (``verification.rst``), with seed 18 of ``store_only``
among the design's runs. It was built from a clean clone of that commit with
an empty build folder, by ``make signoff SIGNOFF_ARGS="--record -j 8"
PNR_THREADS=8`` and then ``make handoff PNR_THREADS=8``. ``make signoff``
took 28 minutes (1,677 s) on 8 threads, from the synthesis to the sign-off
verdict::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``runs/signoff.csv`` is the one this run wrote. The project's checks in the
same call passed: the derived kit (``6 passed``), the targets (``7
passed``), the floorplan check on the routed DEF (``8 passed``), the GDS
layers, the scan shift simulation of the routed netlist (``16 passed``) and
its four-state reset simulation (``5 passed``). The ECO stage found nothing
under its margins and changed no cell.

Targets
-------

=================================  ======================  ==========================================
Target                             Required                Release 1.0 (run 009)
=================================  ======================  ==========================================
setup at SS with OCV, 909 ps       no violation            +32.3 ps (func), +591.3 ps (shift)
hold at SS and FF                  no violation            +27.9 ps (SS), +12.0 ps (FF), both modes
loop latency, up to 8 x 8          at most 13 cycles       12; 13 after a store-only block
back-to-back 8 x 8 luma            at most 21 cycles       20
size                               about 50,000 instances  42,502 cells synthesized, 48,146 placed
utilization at the floorplan       56%                     55.74% (61.5% routed)
die, 1.4:1, fixed at the freeze    at most 22,450 um2      177.28 x 126.63 um, 22,449.2 um2
M6 / M7 strap track share          20% / 30%               13.9% / 17.1%
feed points                        40 um on M7             15 per rail, 40 um
static IR drop                     3% per rail             2.04% VSS, 1.79% VDD (estimates)
SLVT share                         at most 25%             0%
layers                             M1 to M7                no shape on M8, M9, V7, V8
DRC                                clean                   0 (router, whole die); 0 (deck, 47 of 234
                                                           windows)
clock skew / port skew             sign-off's limits       19.0 ps / 9.3 ps
power, workload at TT              plan: about 35 mW       32.1 mW (estimate)
coverage, lines / branches         90%                     99.7% / 99.8%
mutants, all / control             85% / 70%               30 of 30 / 19 of 20
=================================  ======================  ==========================================

Worst paths and hold buffers
----------------------------

``flow/paths.tcl`` on the release layout, at SS with the flow's extraction:
register to register +24.4 ps (lane 2, depth 19), bank to register +40.2 ps,
register to bank +322.7 ps, input to register +74.7 ps, register to output
+80.9 ps, FIFO crossing +583.7 ps. The worst FF hold path, +11.2 ps in the
flow, is a scan step between two gather registers. Hold repair added 2,283
buffers: 716 on input-port paths, 364 between registers and 1,203 before the
SRAM pins.

Reports
-------

``make reports`` (a prerequisite of ``make handoff``) wrote
``build/reports/ir_drop.rpt`` from sign-off's power-grid results::

    Supply                 0.700 V, limit 3 % of it on each rail
    Workload power at TT   32.13 mW, estimate
    SRAM power             20.23 mW in 8 banks, estimate
    Total current          45.9 mA, estimate (the solver's total power over the supply)

    rail  drop mV  drop %  x um    y um     layer  node                              sign-off item
    VDD   12.5     1.79    67.608  120.150  M1     clkbuf_leaf_2_clk                 pass
    VSS   14.3     2.04    56.042  103.248  M1     u_edge_store.u_above_bank2.u_ram  pass

and ``build/reports/track_share.rpt`` from the routed DEF::

    layer  width um  pitch um  spacing um  tracks per pair  tracks blocked  share %  cap
    M5     0.120     5.40      0.072       9 or 10          393 of 3693     10.6     none
    M6     0.288     6.48      0.072       14 or 15         275 of 1979     13.9     20 %
    M7     0.544     8.00      0.072       22               473 of 2770     17.1     30 %

(columns shortened). The drop at the eight banks' supply nodes lies between
7.7 and 14.3 mV. Every power, current and drop figure rests on the SRAM's
typical-only model and is an estimate.

Views read back
---------------

``make handoff`` wrote the GDS, the abstract LEF, Liberty at SS, TT and FF
(each in a session of its own corner), the netlist, the SPEF and
``ipred_func.sdc`` and ``ipred_shift.sdc``. The read-back of run 008 was run
again on these views, with the same script and commands
(``008-release-candidate.rst``), in the release build folder. It found:

=============================  ============================================================
Item                           Read back
=============================  ============================================================
size                           177.282 x 126.630 um, class BLOCK, equal to the die
signal pins                    462: 232 on the north edge and 34 on the south edge on M5,
                               196 on the east edge on M4, none on the west
pins against the Liberty       462 in both, none in one only
obstructions                   M1 to M7 over the whole outline, and the threshold layers;
                               nothing above M7
supply pins                    VDD (21 M7 straps) and VSS (22 M7 straps)
setup slack into the block     +577.0 ps (``recon_data[0]``), +348.3 ps (``recon_valid``)
hold slack into the block      +205.2 ps, +193.3 ps
setup slack out of the block   +678.2 ps (``pred_data[0]``), +514.6 ps (``pred_valid``)
hold slack out of the block    +129.3 ps, +138.6 ps
=============================  ============================================================

Not run or not checked
----------------------

* The port arcs were compared with the 320 ps budgets arc by arc on the views
  of run 008 only. Here the parent's slacks were read, which hold the same
  budgets.
* The TT and FF views were not read in a parent, and no parent routed to the
  pins or connected the supplies.
* Antennas (the kit has no rules) and a frozen start (no ECO of a frozen
  design) were not judged.
* Sign-off's DRC deck ran on 47 of the die's 234 windows. The router's rule
  check covered the whole die.
* One control mutant survives, and one sequencer branch is not reached by
  any legal input (``doc/verification.rst``).
* The SRAM figures rest on its typical-only model and are estimates.
