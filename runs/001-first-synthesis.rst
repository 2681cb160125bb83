Run 001: first synthesis and placement
======================================

The first synthesis of the full RTL (commit 8a344bb) with the flow of commit
cb0fc0c, at 909 ps, placed on the designed floorplan.

===========================  =================  ==================
Figure                       Plan               Run 001
===========================  =================  ==================
standard cells               50,000             42,675
standard-cell area           6,600 um2          6,218.5 um2
registers                    not planned        7,754
Vt mix                       SLVT at most 25%   RVT 76.1%, LVT 23.9%, SLVT 0
core utilization             56%                55.97%
die                          about 175 x 125    177.2 x 126.6 um
===========================  =================  ==================

The count is 15% under the planned 50,000, close enough that the lane count
stays at 8, as the plan requires: the lanes compute one 8-wide row per cycle
to match the 8-sample port. Synthesized unit by unit, the datapath is about 22,000 cells (the eight lanes
14,900) and the edge store about 18,500, against the plan's estimates of
19,500 and 7,000. The store is larger because the reference
buffer of 176 plus 68 samples (2,440 flops) replaced the write-back buffer.

After global placement the synthesis and placement estimates give
``wns max 0.00`` and ``worst slack max 4.05`` ps. The congestion estimate from
a global route that accepts overflow ended with one track short:

::

    [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 1 edges short of tracks.
    [INFO GRT-9011] Tightest area (54.7, 50.2) (57.0, 52.4) um: 116% of what
    detailed routing can fill; 0.3% of the die is above 100%.

The tightest spot lies in the band between the bank rows, where the gather's
read data meet, as the plan expected. Not run: repair, clock tree, routing,
hold.
