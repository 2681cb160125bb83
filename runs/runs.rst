Runs
====

Each run that decided something has a record beside this table. Timing is at
the SS corner with the derates of ``constraints/ipred_func.sdc``. Before the
clock tree, clocks are ideal and parasitics are estimated from placement, so
those figures are estimates. SRAM timing rests on a typical-only model and is
an estimate throughout. Figures marked (flow) are the layout flow's own
extracted timing and area (design area less the SRAMs), where sign-off did
not run; the others are sign-off's.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 001
     - 8a344bb
     - global placement
     - 0
     - 0
     - not timed
     - 1 track (estimate)
     - not run
     - 6,218.5
     - ``001-first-synthesis.rst``
   * - 002
     - 2f07da7
     - scan stitched, legal placement
     - -26
     - -26
     - not timed
     - 3 tracks (estimate)
     - not run
     - 6,227.5
     - ``002-placed-with-scan.rst``
   * - 003
     - a07a734 (before the bank gap)
     - routed, GDS, full sign-off
     - +38.6
     - 0
     - +11.9 (FF)
     - 0
     - 0 (router), 442 (router's full check)
     - 7,278
     - ``003-first-route-signoff.rst``
   * - 004
     - a07a734
     - routed, GDS, SIGNOFF PASS
     - +27.7
     - 0
     - +8.5 (FF)
     - 0
     - 0
     - 7,297
     - ``004-signoff-pass.rst``
   * - 005
     - fa5ca4a
     - routed, GDS, SIGNOFF PASS
     - +29.6
     - 0
     - +13.3 (FF)
     - 0
     - 0
     - 7,242
     - ``005-store-only-blocks.rst``
   * - 006
     - b5fd016, ECO stage at a 15 ps hold margin
     - routed, before the ECO stage
     - +16.8 (flow)
     - 0
     - +0.9 (FF, flow)
     - 0
     - 0 (router)
     - 7,370 (flow)
     - ``006-eco-stage.rst``
   * - 006
     - b5fd016, ECO stage at a 15 ps hold margin
     - after the ECO stage (1,036 added, 160 resized)
     - +16.8 (flow)
     - 0
     - +17.4 (FF, flow)
     - 0
     - 0 (router)
     - 7,450 (flow)
     - ``006-eco-stage.rst``
   * - 007
     - 1ec0ff0
     - routed, before the ECO stage
     - +21.9 (flow)
     - 0
     - +12.6 (FF, flow)
     - 0
     - 0 (router)
     - 7,410 (flow)
     - ``007-closure.rst``
   * - 007
     - 1ec0ff0
     - after the ECO stage (no change), GDS, SIGNOFF PASS
     - +32.2
     - 0
     - +10.1 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,320
     - ``007-closure.rst``
   * - 008
     - 1422d72, clean clone
     - release candidate: routed, GDS, SIGNOFF PASS, views read back
     - +32.2
     - 0
     - +10.1 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,320
     - ``008-release-candidate.rst``
   * - 009
     - 4ae19c0, clean clone
     - release 1.0: routed, ECO stage (no change), GDS, SIGNOFF PASS, views
       read back
     - +32.3
     - 0
     - +12.0 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,295
     - ``009-release-1.0.rst``
   * - 010, first build
     - 0299f6e, clean clone
     - release 1.1: 1.0 rebuilt, SIGNOFF PASS; functional ECO, GDS; the
       ECO's sign-off failed on equiv alone (10 registers undecided against
       the new synthesis)
     - +22.8
     - 0
     - +11.3 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,296
     - ``010-release-1.1-eco.rst``
   * - 010
     - d4a4725, clean clone
     - release 1.1: 1.0 rebuilt, SIGNOFF PASS; functional ECO, GDS, SIGNOFF
       PASS against the 1.0 netlist with the change; views written
     - +22.8
     - 0
     - +11.3 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows, 158 with ten
       review draws)
     - 7,296
     - ``010-release-1.1-eco.rst``
   * - 011, first build
     - fc58d2e, working copy
     - release 2.0 with 76 spare groups: SIGNOFF FAIL on ``record`` alone
       (run without ``--record``); no group in the banks' pin channels
     - +36.7
     - 0
     - +10.8 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,490
     - ``011-release-2.0.rst``
   * - 011, candidate
     - 4c76f37, clean clone
     - release 2.0 candidate with 83 spare groups of 20 cells: SIGNOFF PASS;
       views read in a parent; the spare plan's review then changed the mix
     - +31.5
     - 0
     - +11.6 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,471
     - ``011-release-2.0.rst``
   * - 011
     - 90b8c11, clean clone
     - release 2.0: 76 spare groups of 24 cells, SIGNOFF PASS; views
       written and read in a parent at SS, TT and FF
     - +41.1
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows, 136 with five
       review draws)
     - 7,545
     - ``011-release-2.0.rst``
   * - 012, first build
     - 901a5f8, clean clone
     - release 2.1, metal-only ECO on 13 spares of 2.0: SIGNOFF PASS on 2.0
       and on 2.1 (frozen and goals judged, 30 nets routed again); the
       abstract listed the supply pins first
     - +41.1
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,545
     - ``012-release-2.1.rst``
   * - 012
     - df47d78, clean clone
     - release 2.1: SIGNOFF PASS on 2.0 and on 2.1, 0 cells added, removed,
       resized or moved, 30 nets routed again, masks below M1 unchanged;
       views written, LEF that of 2.0, and read in a parent at SS, TT and FF
     - +41.1
     - 0
     - +11.7 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,545
     - ``012-release-2.1.rst``
   * - 013, trial 1
     - 31e4f0c, working folder
     - clock tree: the gate pattern took 71 clock gates of the edge store
       onto the root net; stopped at global route
     - -819.4 (flow, after the tree)
     - -251,035 (flow)
     - -1,120.2 (SS, flow)
     - not routed
     - not run
     - not reached
     - ``013-trial-1-gate-pattern.rst``
   * - 013, trial 2
     - 31e4f0c, working folder
     - clock tree: the eight bank gates on the root net slowed every
       register by 40 ps; stopped before repair
     - -81.3 (flow, after the tree)
     - -6,040 (flow)
     - -77.3 (SS, flow)
     - not routed
     - not run
     - not reached
     - ``013-trial-2-root-net.rst``
   * - 013, trial 3
     - ed21fcc, clean clone
     - release candidate: SIGNOFF PASS on ``ipred_1200mhz``; ``ipred``
       (909 ps) failed ``sdc`` and ``power``, held to the 833 ps target of
       ``design.json``
     - +23.7
     - 0
     - +10.9 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,689
     - ``013-trial-3-grade-design.rst``
   * - 013
     - 559afac, clean clone
     - release 3.0 at 833 ps: SIGNOFF PASS on ``ipred_1200mhz`` and on
       ``ipred`` (909 ps) for one layout; 2.3% SLVT; views written, LEF that
       of 2.0, and read in a parent at SS, TT and FF
     - +23.7
     - 0
     - +10.9 (FF)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 windows)
     - 7,689
     - ``013-release-3.0.rst``
   * - 014, trial 1
     - 8a40ac7, working folder
     - compact part, 2.0 arrangement in a die of 19,059 um2: judged at
       global placement and global route, then routed (0 markers); the
       release layout
     - +19.6 (flow, global route)
     - 0 (flow)
     - +14.4 (FF, flow)
     - 0
     - 0 (router's check, whole die)
     - 7,577 (flow)
     - ``014-trial-1-rows-shrunk.rst``
   * - 014
     - cbcdbfc, clean clone
     - release 4.0 and 3.0.1: SIGNOFF PASS on ``ipred_compact`` (compact
       part, 909 ps) and on ``ipred_1200mhz`` and ``ipred`` (the 3.0
       layout, byte for byte that of run 013); views of both parts written
       and read in a parent at SS, TT and FF
     - +34.6 (compact part)
     - 0
     - +12.5 (FF, compact part)
     - 0
     - 0 (router's check, whole die; deck, 41 of 204 windows)
     - 7,497 (compact part)
     - ``014-release-4.0.rst``
   * - 015, trial 1
     - 77f925b, working folder
     - compact part, own netlist at 909 ps, LVT tree at a 25 ps skew
       limit, bank branches and threshold recovery: judged at the tree
       stage, routed (0 markers), sign-off power 12.081 mW of standard
       cells against 12.212 mW in 4.0
     - +26.2
     - 0
     - +13.5 (FF)
     - 0
     - 0 (router's check, whole die)
     - 7,530 (flow)
     - ``015-trial-1-lvt-tree.rst``
   * - 015, trial 2
     - 1f88692, working folder
     - compact part, tree built for power (small gates, 40 ps skew limit,
       twice the spacing on clock nets): four trees judged at the tree
       stage, one routed (0 markers), 11.754 mW of standard cells
     - +26.1
     - 0
     - +15.1 (FF)
     - 0
     - 0 (router's check, whole die)
     - 7,520 (flow)
     - ``015-trial-2-tree-for-power.rst``
   * - 015, trial 3
     - f628390, working folder
     - compact part, placement priced by the registers' clocks, with and
       without random inputs' power: both routed (0 markers), 11.699 and
       11.737 mW of standard cells; the first is the release layout
     - +25.0
     - 0
     - +12.5 (FF)
     - 0
     - 0 (router's check, whole die)
     - 7,533 (flow)
     - ``015-trial-3-placement-by-clocks.rst``
   * - 015
     - 5c463a6, clean clone
     - release 4.1 and 3.0.1: SIGNOFF PASS on ``ipred_1200mhz`` and
       ``ipred`` (the 3.0 layout, byte for byte that of runs 013 and 014)
       and SIGNOFF OPEN on ``ipred_compact``, which meets every check but
       the standard-cell power goal (11.699 mW against 11.0 mW, pending);
       views of both parts written and read in a parent at SS, TT and FF
     - +25.0 (compact part)
     - 0
     - +12.5 (FF, compact part)
     - 0
     - 0 (router's check, whole die; deck, 41 of 204 windows)
     - 7,454 (compact part)
     - ``015-release-4.1.rst``
   * - 016, trial 1
     - 52d8b16, working folder and a clone
     - both parts from the 5.0 RTL with the register gates: judged at the
       tree stage, routed (0 markers) and priced by sign-off's power and
       slack; compact part 10.000 mW of standard cells at +26.9 ps, 1200 MHz
       part +24.0 ps at 833 ps
     - +24.0 (1200 MHz part)
     - 0
     - +11.5 (FF, compact part)
     - 0
     - 0 (router's check, whole die)
     - 7,370 (compact part, flow)
     - ``016-trial-1-register-gates.rst``
   * - 016, first run
     - 57609d4, clean clone
     - release 5.0: sign-off's RTL check failed on the 1200 MHz part, which
       read the recon buffer's entries as a memory; the run was stopped
     - +24.0 (1200 MHz part, the trial's layout)
     - 0
     - +12.7 (FF, 1200 MHz part)
     - 0
     - 0 (router's check, whole die)
     - not recorded
     - ``016-release-5.0.rst``
   * - 016
     - 109d1be, clean clone
     - release 5.0: SIGNOFF PASS on ``ipred_1200mhz``, ``ipred`` and
       ``ipred_compact``, whose standard cells draw 9.992 mW against the
       11.0 mW goal; views of both parts written and read in a parent at SS,
       TT and FF
     - +22.9 (1200 MHz part at 833 ps)
     - 0
     - +10.9 (FF, compact part)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 and 41 of 204 windows)
     - 7,244 (compact part)
     - ``016-release-5.0.rst``
   * - 017, trial
     - d6d5a92 to 5845b08, working folder
     - both parts from the 5.1 RTL with the flow's reports timed after the
       parasitics: routed (0 markers) and timed by sign-off's slack check
       only; 1200 MHz part +21.0 ps at 833 ps, compact part +19.9 ps
     - +19.9 (compact part)
     - 0
     - +11.1 (FF, 1200 MHz part)
     - 0
     - 0 (router's check, whole die)
     - 7,523 (compact part)
     - ``017-release-5.1.rst``
   * - 017
     - f261354, clean clone
     - release 5.1: SIGNOFF PASS on ``ipred_1200mhz``, ``ipred`` and
       ``ipred_compact``, whose standard cells draw 10.379 mW against the
       11.0 mW goal; views of both parts written and read in a parent at SS,
       TT and FF
     - +19.9 (compact part at 909 ps)
     - 0
     - +11.1 (FF, 1200 MHz part)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 and 41 of 204 windows)
     - 7,523 (compact part)
     - ``017-release-5.1.rst``
   * - 018, trial
     - c4b2fc5, clean clone
     - the 5.2 RTL with the bench before the row-start cases after short
       last coding blocks: SIGNOFF PASS on ``ipred_1200mhz``, ``ipred`` and
       ``ipred_compact``, with the layout figures of the release
     - +18.8 (1200 MHz part at 833 ps)
     - 0
     - +12.7 (FF, compact part)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 and 41 of 204 windows)
     - 7,467 (compact part)
     - ``018-release-5.2.rst``
   * - 018
     - d2b83c2, clean clone
     - release 5.2: SIGNOFF PASS on ``ipred_1200mhz``, ``ipred`` and
       ``ipred_compact``, whose standard cells draw 10.360 mW against the
       11.0 mW goal; views of both parts written and read in a parent at SS,
       TT and FF
     - +18.8 (1200 MHz part at 833 ps)
     - 0
     - +12.7 (FF, compact part)
     - 0
     - 0 (router's check, whole die; deck, 47 of 234 and 41 of 204 windows)
     - 7,467 (compact part)
     - ``018-release-5.2.rst``
