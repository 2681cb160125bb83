Run 005: store-only blocks, outline held at the freeze
======================================================

The RTL gained the store-only block record (``design_review.rst``, item 20)
and the changes that keep the reconstruction loop after such a block. The
sign-off run at commit fa5ca4a, ``make signoff SIGNOFF_ARGS="--record -j 8"``
from the synthesis on, gave::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

Loop after a store-only block
-----------------------------

The first bench with store-only blocks measured 14 to 26 edges from the last
recon beat of a store-only block to the next block's first pred beat, in
every case where the block's beats were sent early. Two causes were found in
turn:

* the four-entry recon input buffer took early beats, so the block's last
  beat transferred up to four edges before its write. ``recon_ready`` now
  stays low while a beat waits for a block that takes none yet, and the
  buffer has the two entries that the registered ready needs (14 to 18
  edges left);
* a 4 x 4 store-only block with waiting beats finishes about seven cycles
  after it starts, while the next block's set-up (slot load, the
  inverse-angle sources at one a cycle, the corner read) took up to 14. A
  store-only block now frees the slot as it starts and needs no gather, and
  the sources are made two a cycle from the edge that loads the slot.

The ``store_only`` run now checks the bound after 1,858 store-only blocks
(1,404 with early beats): the longest loop is 13 edges, at the bound. After
predicted blocks it stays at 12.

Outline
-------

The first routed sign-off of the changed RTL also passed, but on a die of
176.96 x 126.36 um, because the floorplan script derived the outline from the
current netlist. It now derives it from the area frozen at 2f07da7, and the
floorplan check fails when the die differs from 177.28 x 126.63 um (seen on
that layout). The utilization at the floorplan is 55.8% instead of 56.0%.

=================================  ============  ==============
Figure                             Run 004       Run 005
=================================  ============  ==============
standard cells after synthesis     42,792        42,264
setup slack, SS                    +27.7 ps      +29.6 ps
hold slack, FF / SS                +8.5 / +25.2  +13.3 / +40.8
clk skew                           20.5 ps       14.6 ps
port skew                          9.9 ps        5.4 ps
cell area                          7,297 um2     7,242 um2
utilization at the floorplan       56.0%         55.8%
router violations / DRC            0 / 0         0 / 0
static drop, worse rail            2.05%         2.05% (14.3 mV)
power, workload at TT              32.5 mW       32.2 mW
lines / branches covered           99.5 / 99.4%  99.7 / 99.6%
mutants caught (all / control)     30/30, 17/20  30/30, 18/20
=================================  ============  ==============

The project's checks in the same make call passed: strap track share M6
11.5% and M7 15.5%, 15 feed points per rail at 40 um, SLVT 0%, the floorplan
check on the routed DEF, no shape on M8, M9, V7 or V8, the scan shift
simulation (``16 passed, 0 failed``, chains of 387 to 481 flops), the
four-state reset simulation (``5 passed, 0 failed``) and the equivalence
proof of the placed netlist.

The two control mutants that survive are explained in
``doc/verification.rst``. Antennas and a frozen start were not judged, and
the SRAM figures are estimates.

``make signoff`` was repeated in a fresh clone of commit 4568b59 with an
empty build folder. It rebuilt every stage, and its figures lay within the
record of this run::

    SIGNOFF PASS ipred: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
