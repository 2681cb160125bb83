Run 007: closure on the derived SRAM derates, with the ECO stage
================================================================

The block was closed again on the SRAM derates derived from the kit (run
006), with the recon stream rules of review items 27 and 28 in the RTL, the
recon input and output registers held at the east edge, scan steps kept
within one clock gate, the ECO stage and the router's rule check in the
flow. ``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit 1ec0ff0, from
the synthesis on, gave::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

It took 22 minutes on 8 threads, the layout stages being up to date. The
coverage of 99.7% of lines and 99.8% of branches leaves one sequencer branch
that no legal input reaches, and the one control mutant that survives cannot
be seen at the ports (``doc/verification.rst``).

=================================  ==============  ==============
Figure                             Run 005         Run 007
=================================  ==============  ==============
SRAM derates (delay, late/early)   1.45 / 0.72     1.572 / 0.680
SRAM setup / hold check factors    1.45 / 1.0      1.827 / 1.567
standard cells after synthesis     42,264          43,483
setup slack, SS                    +29.6 ps        +32.2 ps
hold slack, FF / SS                +13.3 / +40.8   +10.1 / +40.1
clk skew                           14.6 ps         21.8 ps
port skew                          5.4 ps          7.1 ps
cell area                          7,242 um2       7,320 um2
utilization at the floorplan       55.8%           55.97%
router violations / DRC            0 / 0           0 / 0
static drop, worse rail            2.05%           2.03% (14.2 mV)
power, workload at TT              32.2 mW         32.2 mW
lines / branches covered           99.7 / 99.6%    99.7 / 99.8%
mutants caught (all / control)     30/30, 18/20    30/30, 19/20
=================================  ==============  ==============

The project's checks in the same make call passed: strap track shares of
13.9% (M6) and 17.1% (M7), 15 feed points per rail at 40 um, SLVT 0%, the
floorplan check on the routed DEF, no shape on M8, M9, V7 or V8, the scan
shift simulation of the routed netlist and its four-state reset simulation.
The track shares read 11.5% and 15.5% before, because the target check took
the minimum spacing for the wide straps; it now reads the LEF's spacing table
and uses 0.072 um.

ECO stage
---------

The stage ran on the routed database and found every scene inside its
margins (5 ps of setup, 10 ps of hold), so it changed no cell and wrote the
routed database through unchanged::

    eco before
    ss       setup worst     21.9 total       0.0   hold worst     41.6 total       0.0
    ff       setup worst    241.5 total       0.0   hold worst     12.6 total       0.0
    eco changes 0: 0 added, 0 resized, 0 removed, 0 moved
    eco unchanged: nothing to repair, 5_route.odb copied to 5_eco.odb

These are the flow's own figures on its extraction. Sign-off reads the setup
of the same layout 10 ps better and the FF hold 2.5 ps worse.

Worst paths
-----------

``flow/paths.tcl`` gives the worst path of each group on the finished
database, at SS in the functional mode, with the flow's extraction:

==================  =======  =====  ==========================================
Group               Slack    Depth  Largest stage
==================  =======  =====  ==========================================
register to         +21.9    15     the launching lane sample register
register                            (SDFHx1), 131.5 ps clock to QN
bank to register    +28.9    7      the SRAM's clock to output, 342.7 ps
register to bank    +368.3   1      the arbiter's address register, 97.5 ps
input to register   +95.8    6      a repair buffer after ``recon_valid``,
                                    64.1 ps
register to output  +184.6   3      the core reset synchronizer, 78.2 ps,
                                    into ``fill_ready``
FIFO crossing       +573.1   3      an OA332 of the record mux, 92.6 ps
(max delay)
==================  =======  =====  ==========================================

The worst register-to-register path runs in lane 7 from ``sample[23]`` to
``pair_sum[35]``. Its launch clock arrives at 226.3 ps and its capture clock
at 193.4 ps, 25.7 ps of which is common path. Next would be a lane sample
register of double drive (or one copy for each pair of multipliers), which
takes most of the 131.5 ps, and then the lane's gated branch brought to the
tree level of its capture registers, which costs the path about 7 ps. The
bank-to-register path is set by the SRAM's derated clock to output (218 ps
typical) and is an estimate.

The worst hold path at FF runs from the arbiter's address register to
``u_left_bank0``'s ``addr_in[1]``: +12.6 ps against the 78.3 ps that the
derated SRAM hold check requires. It is set by the SRAM's hold check, not by
the clock tree (capture minus launch is +4.3 ps).

Hold buffers
------------

``flow/hold_buffers.tcl`` classes each hold buffer by the worst hold path
through it:

==========================  =====================  ===============
Path                        Before (b5fd016)       Run 007
==========================  =====================  ===============
input port to register      273                    592
register to register        694                    415
register to bank            1,162                  1,083
register to output port     0                      0
bank to register, other     0                      0
all                         2,129                  2,090
==========================  =====================  ===============

The input-port buffers follow from the minimum input delay of 0: the data
reach the pin at the mean clock arrival, so a register next to its pin needs
the whole hold time and uncertainty from buffers. There are more of them now
because the recon input registers sit under their pins (below). The
register-to-bank buffers pad the SRAM's derated hold check of 78 ps.

Of the register-to-register buffers before, 686 sat on scan inputs, and they
clustered on the fill entries: 173 on the two entries' registers, 2.1% of the
registers each. The tree was not the cause. The hold checks saw the capture
clock 13.9 ps after the launch on average, but the tree's own skew was 0.9 ps,
and the rest was the derate on the clock paths that two gated branches do not
share. The snake of the scan stitching stepped from one entry's bit to the
other's and back. Taking the flops of one clock gate together within each
stretch of 16 flops cut these buffers to 415, the fill entries' to 34, for
22% more scan wire (16,253 um). The largest remaining group is the ungated
registers (111), then the datapath's front and back stage gates (51 and 29)
and lane 5 (21), whose branch the tree clocks 8 ps after the mean.

Units in placement
------------------

``make units-picture`` colours the placed block by instance name. The
picture in ``runs/placement_units.png`` is of the release layout (run 009),
where every unit's centre lies within 3 um of the centre given here. Only registers and clock gates keep their
hierarchy's names, so the centres below are those of the registers:

==========================  ==================  ==================
Unit (registers)            Centre before (um)  Centre run 007 (um)
==========================  ==================  ==================
front end and FIFO (657)    126.9, 118.9        140.8, 117.9
recon input (163)           28.1, 71.7          170.8, 77.9
write side (965)            27.8, 68.2          81.4, 79.5
gather (2,685)              110.9, 48.2         108.5, 54.7
shifter (422)               137.2, 43.6         130.9, 43.9
classifier (155)            115.2, 81.4         44.1, 47.7
lanes (1,536)               155.9, 66.8         150.1, 52.5
output skid (194)           173.9, 58.7         170.8, 72.5
==========================  ==================  ==================

The bank rows stand at x 2.2 to 93.1 um, the left banks at y 2.2 to 44.2 and
the above banks at y 82.5 to 124.5. Before, the recon input registers sat in
the west band, 150 um from their pins, because their only load is the recon
writer beside the banks and the port paths had 179 ps to spare, so recon data
crossed the datapath before it was registered. A 5 um region at the east
edge now holds them and the output registers. At global route this took FF
hold from +3.5 to +14.4 ps and SS setup from +15.7 to +16.5 ps, with no
overflow. The gather, shifter and classifier were meant for the band between
the bank rows, which holds about 3,100 um2 at 56% and already carries the
write side. They need about 2,400 um2, so the plan now places the gather's
east part and the shifter east of the rows. With the recon input gone from
the band, the classifier moved into it. The flow runs west to east: gather,
shifter, lanes, output.

DRC coverage
------------

The router's full rule check ran on the whole die, 22,449.2 um2, and found 0
markers; it fails the build on any. Sign-off's deck ran on 47 of the die's
234 windows and found no violation there; it leaves 24,667 markers in 13
rules that stock blocks break too unjudged.

Not judged
----------

Antennas (the kit has none) and a frozen start (there is no ECO of a frozen
design). The SRAM figures (timing, power and drop) rest on its typical-only
model and are estimates.
