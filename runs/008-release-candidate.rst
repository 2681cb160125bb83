Run 008: release candidate at 1422d72
=====================================

This was the release build of commit 1422d72. Runs of the bench with seeds
outside the design's list then found the loop at 14 and 15 edges at a
superblock boundary (``verification.rst``), so the RTL was fixed and the
release was built again (run 009). The figures below are those of 1422d72.

It was built from a clean clone of that commit with an empty build folder, by
``make signoff SIGNOFF_ARGS="--record -j 8" PNR_THREADS=8`` and then
``make handoff PNR_THREADS=8``. ``make signoff`` took 28 minutes (1,678 s) on
8 threads, from the synthesis to the sign-off verdict::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

The layout is the one of run 007: the flow gave the same extracted timing
summary in both builds, and ``runs/signoff.csv`` was written again with the
same figures. The project's checks in the same call passed: the derived kit
(``6 passed``), the targets (``7 passed``), the floorplan check on the routed
DEF (``8 passed``), the GDS layers, the scan shift simulation of the routed
netlist (``16 passed``) and its four-state reset simulation (``5 passed``).

Targets
-------

=================================  ======================  ==========================================
Target                             Required                1422d72 (run 008)
=================================  ======================  ==========================================
setup at SS with OCV, 909 ps       no violation            +32.2 ps (func), +581.1 ps (shift)
hold at SS and FF                  no violation            +40.1 ps (SS), +10.1 ps (FF), both modes
loop latency, up to 8 x 8          at most 13 cycles       12; 13 after a store-only block
back-to-back 8 x 8 luma            at most 21 cycles       20
size                               about 50,000 instances  43,483 cells synthesized, 48,895 placed
utilization at the floorplan       56%                     55.97% (61.6% routed)
die, 1.4:1, fixed at the freeze    at most 22,450 um2      177.28 x 126.63 um, 22,449.2 um2
M6 / M7 strap track share          20% / 30%               13.9% / 17.1%
feed points                        40 um on M7             15 per rail, 40 um
static IR drop                     3% per rail             2.03% VSS, 1.68% VDD (estimates)
SLVT share                         at most 25%             0%
layers                             M1 to M7                no shape on M8, M9, V7, V8
DRC                                clean                   0 (router, whole die); 0 (deck, 47 of 234
                                                           windows)
clock skew / port skew             sign-off's limits       21.8 ps / 7.1 ps
power, workload at TT              plan: about 35 mW       32.2 mW (estimate)
coverage, lines / branches         90%                     99.7% / 99.8%
mutants, all / control             85% / 70%               30 of 30 / 19 of 20
=================================  ======================  ==========================================

Reports
-------

``make reports`` (a prerequisite of ``make handoff``) wrote
``build/reports/ir_drop.rpt`` from sign-off's power-grid results::

    Supply                 0.700 V, limit 3 % of it on each rail
    Workload power at TT   32.20 mW, estimate
    SRAM power             20.22 mW in 8 banks, estimate
    Total current          46.0 mA, estimate (the solver's total power over the supply)

    rail  drop mV  drop %  x um    y um     layer  node                              sign-off item
    VDD   11.7     1.68    39.248  103.632  M1     u_edge_store.u_above_bank1.u_ram  pass
    VSS   14.2     2.03    56.042  103.248  M1     u_edge_store.u_above_bank2.u_ram  pass

and ``build/reports/track_share.rpt`` from the routed DEF::

    layer  width um  pitch um  spacing um  tracks per pair  tracks blocked  share %  cap
    M5     0.120     5.40      0.072       9 or 10          393 of 3693     10.6     none
    M6     0.288     6.48      0.072       14 or 15         275 of 1979     13.9     20 %
    M7     0.544     8.00      0.072       22               473 of 2770     17.1     30 %

(columns shortened). The drop at the eight banks' supply nodes lies between
7.2 and 14.2 mV. Every power, current and drop figure rests on the SRAM's
typical-only model and is an estimate.

Views read back
---------------

``make handoff`` wrote the GDS, the abstract LEF, Liberty at SS, TT and FF
(each in a session of its own corner), the netlist, the SPEF and
``ipred_func.sdc`` and ``ipred_shift.sdc``. One session of the layout tool,
started as ``pnr_stage`` in ``tools/tools.mk`` starts a stage but with 4
threads, read them back as a parent would, from the release build folder.
Its script, kept in the build folder and not committed, ran these commands
(loops and the printing of the abstract's pins and obstructions left out)::

    read_lef build/kit/asap7_tech_7m.lef
    read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef build/handoff/ipred.lef
    read_liberty $platform/lib/NLDM/asap7sc7p5t_<group>_<vt>_SS_nldm_*.lib
    read_liberty build/handoff/ipred_ss.lib
    read_verilog build/parent/parent.v
    link_design parent
    initialize_floorplan -die_area {0 0 400 300} -core_area {10 10 390 290} -site asap7sc7p5t
    source build/kit/make_tracks.tcl
    place_macro -macro_name u_ipred -location {40 40} -orientation R0 -exact
    detailed_placement
    place_pins -hor_layers M4 -ver_layers M5
    source build/kit/setRC.tcl
    estimate_parasitics -placement
    create_clock -name clk -period 909 [get_ports clk]
    set_clock_uncertainty -setup 27.3 [get_clocks clk]
    set_clock_uncertainty -hold 8 [get_clocks clk]
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -net_delay
    report_checks -path_delay max -to [get_pins {u_ipred/recon_data[0] u_ipred/recon_valid}] -group_path_count 2
    report_checks -path_delay max -through [get_pins {u_ipred/pred_data[0] u_ipred/pred_valid}] -group_path_count 2
    report_checks -path_delay min -to [get_pins {u_ipred/recon_data[0] u_ipred/recon_valid}] -group_path_count 2
    report_checks -path_delay min -through [get_pins {u_ipred/pred_data[0] u_ipred/pred_valid}] -group_path_count 2

The parent netlist holds ``ipred`` and four parent registers
(``DFFHQNx1_ASAP7_75t_R``) on ``recon_data[0]``, ``recon_valid``,
``pred_data[0]`` and ``pred_valid``, placed 5 um east of the block. It found:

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
setup slack into the block     +591.6 ps (``recon_data[0]``), +362.6 ps (``recon_valid``)
hold slack into the block      +204.0 ps, +192.7 ps
setup slack out of the block   +691.3 ps (``pred_data[0]``), +515.2 ps (``pred_valid``)
hold slack out of the block    +122.6 ps, +153.7 ps
=============================  ============================================================

The budgets count from the mean clock arrival at the block's registers,
182.0 ps at SS in the model, and leave 909 - 320 - 27.3 = 561.7 ps. The setup
arc of ``recon_valid`` (269.0 ps) and the mean together take 451.0 ps of it,
and the clock to output of ``pred_valid`` (536.2 ps with the parent's
derates) less the mean is 354.2 ps. The other ports of the two interfaces
have more margin, and every hold arc leaves more than the 8 ps of
uncertainty. These arc values were compared in a
read of the same views before the release build; the release's ``ipred.lef``
and ``ipred_ss.lib`` are byte for byte the same files.

The Liberty arcs carry no on-chip variation, and the abstract blocks M7 over
the whole block, which ``doc/integration.rst`` states.

Not run or not checked
----------------------

* The TT and FF views were not read in a parent, and no parent routed to the
  pins or connected the supplies.
* Antennas (the kit has no rules) and a frozen start (no ECO of a frozen
  design) were not judged.
* Sign-off's DRC deck ran on 47 of the die's 234 windows. The router's rule
  check covered the whole die.
* One control mutant survives, and one sequencer branch is not reached by
  any legal input (``doc/verification.rst``).
* The SRAM figures rest on its typical-only model and are estimates.
