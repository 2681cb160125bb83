Integration notes
=================

These notes are for the team that places ``ipred`` in the decode pipe. The
port behaviour is in ``interface.rst`` and the timing views come from the
hand-off targets of the Makefile.

Views
-----

``make handoff`` writes the views of the routed block under
``build/handoff/``: GDS on the seven-layer stack, an abstract LEF, Liberty
at the SS, TT and FF corners, the final netlist, SPEF and the SDC of each
mode (``ipred_func.sdc``, ``ipred_shift.sdc``). The LEF and GDS use only M1 to M7, V1 to V6 and the cell layers. Each
Liberty view is written in a session of its own corner. The views leave out
the bounds between ``clk`` and ``ed_clk``, which the block times itself, and
give ``scan_out`` no arc, because functional mode holds it at 0. All corners
share one extraction, since the kit has one set of RC rules. The Liberty arcs
carry no on-chip variation, so the parent must apply its own 5% derates on
cell and net delay to them, as the block's constraints do.

Clocks
------

``clk`` (909 ps) and ``ed_clk`` (1667 ps) are asynchronous. ``ed_clk`` is
the entropy decoder's own clock and reaches only the write side of the mode
FIFO. Port budgets count from the mean arrival of each clock at the block's
registers, so the parent's clock tree should deliver both clocks to the pins
without a skew budget of its own. In scan shift both clocks run at 100 MHz.

Resets
------

``rst_n`` resets the core and is shared with the line-buffer fill source and
the reconstruction adder. A fill in progress is lost with it, and the fill
source must restart at the next superblock start that the stream carries
after the restart point. ``ed_rst_n`` belongs to the entropy decoder. Both
are asynchronous and may be asserted in any order. After either reset the
entropy decoder must send a configuration packet and then a superblock start
whose left edge is unavailable, and ``mode_ready`` stays low until both
sides of the FIFO are out of reset. After ``ed_rst_n`` it also stays low until
every block that the unit kept through the reset has taken its last recon
beat.

The fill source and the adder must also follow ``ed_rst_n`` alone. From the
first ``clk`` edge at which they see it low, the fill source offers no first
beat of a fill and drops every fill not begun, and the adder sends no further
beat of a store-only block. Both withdraw a beat that they offer at that edge.
The adder keeps answering pred beats.

Line-buffer fill
----------------

After each superblock start the fill source sends the four rows above the
superblock in the order of ``plan.rst`` (Fill): three corner beats, then the
luma, Cb and Cr column groups. It may stall at any point. The unit lowers
``fill_ready`` while it cannot write the next beat. Columns past the picture's
right edge and the rows above the picture's top may carry any value, because
the block records mark them unavailable.

Reconstruction adder
--------------------

The adder returns every predicted beat with the residual added, in order and
with its tag. The loop of 13 cycles holds when the adder returns a beat one
cycle after it takes it. Each extra cycle in the adder adds one cycle to each
block.

Blocks that the unit does not predict, such as inter blocks, must still reach
it. The entropy decoder sends a store-only block record for each of them in
decoding order, and the adder sends their reconstructed rows on the same port,
in record order with the other blocks' beats, and never before the block's
record has transferred on the mode stream. The unit takes one such beat ahead
of the block's turn and holds ``recon_ready`` low until the block takes it.
A store-only record of legal size keeps its beats even when the unit discards
it (before a restart point, or with an illegal position), so the adder sends
them as for any store-only block. The entropy decoder must never send a
store-only record of an illegal size, because only a core reset brings the
recon stream back in step after it.

Pins
----

=========  ======  ====================================================
Edge       Layer   Ports
=========  ======  ====================================================
north      M5      clocks, resets, ``mode_*``, ``fill_*``
east       M4      ``recon_*``, ``pred_*``
south      M5      ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=========  ======  ====================================================

The reconstruction adder abuts the east edge. The mode pins lie in the
north-east and the fill pins above the two north-south macro channels.

Power
-----

VDD and VSS enter on the M7 straps. The parent's grid should land on them at
points no more than 40 um apart, which is how the block's static drop was
judged: 2.03% on the worse rail from those points (an estimate, with the
SRAMs at their typical Liberty power plus 2 mW). The parent's own drop up to
the feed points adds to it, so the two levels must share the 3% between
them. The block's own signals use M7 as well, and the abstract blocks M1 to
M7 over the whole outline, so the parent routes over the block on no layer.

Scan
----

There are 16 chains. Chains 0 to 14 shift on ``clk`` and chain 15 on
``ed_clk``. ``scan_en`` and ``test_mode`` are static in each mode, and
``scan_out`` is 0 while ``test_mode`` is 0. The reset synchronizer flops are
not scanned.
