Run 004: sign-off of the routed block
=====================================

``make signoff SIGNOFF_ARGS="--record -j 8"`` at commit a07a734: the whole
flow with the bank pairs 0.072 um apart, the project's own checks, then the
sign-off command on every check. The verdict line::

    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

===============================  ============  ============
Figure                           Run 003       Run 004
===============================  ============  ============
setup slack, SS                  +38.6 ps      +27.7 ps
hold slack, FF                   +11.9 ps      +8.5 ps
hold slack, SS                   +41.2 ps      +25.2 ps
clk skew                         22.4 ps       20.5 ps
port skew                        14.9 ps       9.9 ps
clock slew at typical            32.5 ps       32.4 ps
cell area                        7,278 um2     7,297 um2
utilization                      61.4%         61.5%
router violations / DRC          0 / 0         0 / 0
static drop, worse rail          2.03%         2.05% (14.3 mV)
power, workload at TT            32.5 mW       32.5 mW
lines / branches covered         99.5 / 99.4%  99.5 / 99.4%
mutants caught (all / control)   30/30, 17/20  30/30, 17/20
===============================  ============  ============

The project's own checks, in the same make call, all passed: strap track
share M6 11.5% and M7 15.5%, 15 feed points per rail on their M7 straps at
40 um, SLVT 0%, the floorplan check on the routed DEF (``7 passed, 0
failed``), no shape on M8, M9, V7 or V8 in the GDS, the scan shift
simulation of the routed netlist (``16 passed, 0 failed``) and its
four-state reset simulation (``5 passed, 0 failed``).

Hold at FF is the thinnest margin, 8.5 ps, on input-port paths whose
minimum input delay is 0. The bank gap cost about 3 ps of it against run
003. Three control mutants survive in the edge store's set-up logic; each
changes a value that is recomputed before it is read, so no test at the
ports can see it (see ``doc/verification.rst``).

Not judged by sign-off here: antennas (the kit has none), a frozen start
(there is no ECO yet), and the DRC deck ran on 47 of the die's 234 windows.
The SRAM figures (timing, power and drop) rest on its typical-only model and
are estimates.

``make signoff`` was repeated in a fresh clone of commit 4b36b34 with an
empty build folder. It rebuilt every stage and gave the same figures, so the
record check passed as well::

    SIGNOFF PASS ipred: 29 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults
