Run 014, trial 1: the 2.0 arrangement in the compact outline
============================================================

The first floorplan of the compact part, from 8a40ac7 in the working folder
(the plan committed, no layout of the part before it), keeps the 2.0
arrangement: the above banks in a row along the north edge, the left banks
along the south edge, two pairs a row facing their 12 um pin channels, and
the band between the rows down from 34.3 to 24.3 um. The channels stay
closed to logic. Global placement ran at a target density of 0.80, and the
feed points are centred on the core. It was judged at global placement and
at global route before any detailed routing.

Global placement
----------------

The floorplan stage took the largest 1.4:1 die within the limit::

    area limit 19080.0 um2, 85.0 % of the frozen die of 22449.2 um2
    die 163.404 x 116.640 um, aspect 1.401, area 19059.4 um2
    core 159.084 x 112.320 um, utilization 65.67 %, frozen cells and macros 66.29 %

Global placement ended at an overflow of 0.099. The unit picture
(``placement_units_compact.png``) shows the 2.0 order: the write side and the
west part of the gather in the band, the rest of the gather and the shifter
east of the rows, the lanes stacked north to south beside the east edge
strip, and the front end under the mode pins. The legal placement with scan
and spares against the plan's region densities (3.0's cells taken into the
new regions):

=====================  =======================  ================
Region                 Plan, placed / routed    Trial 1, placed
=====================  =======================  ================
band between the rows  74.4% / 82.1%            65.1%
east region            73.4% / 81.1%            79.0%
east edge strip        23.2% / 26.1%            25.6%
pin channels           3.4% to 3.6% / 6 to 14%  6.0% to 7.2%
=====================  =======================  ================

Placement moved about 210 um2 of the band's share east, where the two
regions meet at the end of the bank rows, as the plan allowed. With ideal
clocks, before the tree, the worst setup slack at SS was -56.5 ps and the
worst hold slack at FF -33.1 ps. The 3.0 placement read -33.2 ps at 833 ps
at the same stage. The compact part's placement is denser and driven by the
longer period, and repair after the tree closes the difference.

Global route
------------

After the tree (46.2 ps of skew at SS) and repair (+27.1 ps at SS,
+14.4 ps hold at FF, no SLVT swapped, 1.8% SLVT), the first global route had
no overflow::

    global route 4_groute_first: usage 20.63%, overflow 0 (0 horizontal, 0 vertical)
    Tightest area (82.1, 110.6) (84.4, 112.9) um: 116% of what detailed routing can fill; 2.1% of the die is above 100%.
    global route 4_groute: usage 20.73%, overflow 0 (0 horizontal, 0 vertical)

The tightest area lies over the north end of above bank 3, where the clock
and reset pins and the east end of the fill meet the row's M5 and M6 traffic
toward the east; 3.0 had its own tightest area at 115% with 1.7% of the die
above 100%. M4 is the busiest layer at 28.4% and M6 at 23.7%, which carries
the crossing over the bank rows as the plan and review row 57 expected. The
worst paths on the first global route were on the bank read path::

    u_edge_store.u_gather.g_main[14].stored[39]/D   +4.2 ps
    u_datapath.u_coefficients.side[9]/D             +12.3 ps
    u_edge_store.u_gather.g_main[14].stored[38]/D   +14.0 ps
    u_datapath.u_classifier.difference[107]/D       +23.8 ps
    u_datapath.g_lane[5].u_lane.pair_sum[61]/D      +26.3 ps

Repair at global route took the block to +19.6 ps at SS and +14.4 ps hold at
FF with no overflow, so detailed routing was started on this floorplan. It
gave 0 markers, and the trial became the release layout of run 014. No
second floorplan was needed, and the channels, which the plan kept as the
reserve, stay closed.
