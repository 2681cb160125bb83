Run 003: first routed layout and first full sign-off
====================================================

The back end of commit a07a734 before its last change, on the RTL of
2f07da7: clock trees, repair in both modes at SS and FF, routing, fill and
the GDS. The sign-off command ran every check on that layout.

=========================  ===================  ==================
Figure                     Placed (run 002)     Routed (run 003)
=========================  ===================  ==================
setup slack, SS            -26 ps (estimate)    +38.6 ps
hold slack, FF / SS        not timed            +11.9 / +41.2 ps
clk skew, insertion (SS)   ideal                22 ps, 210 ps
cell area                  6,228 um2            7,278 um2
utilization                60%                  61.4%
router violations          not run              0
static drop                not run              2.03% (14.2 mV)
power (workload, TT)       not run              32.5 mW, 20.2 in the SRAMs
=========================  ===================  ==================

The repair added 413 port buffers, because sign-off wants a buffer at every
port, and 1,640 hold buffers over the two repair steps. The first sign-off
of only the timing and layout checks failed ``electrical`` on the
``test_mode`` net, which feeds the 16 ``scan_out`` gates: 17 pins at up to
395 ps against the 320 ps limit. The repair skips nets held by case
analysis, so the repair stages now release ``scan_en`` and ``test_mode``
while they repair and read both SDCs again afterwards.

The full run then passed 26 checks and failed three::

    FAIL  structure    fail unread_input: 34 unread inputs not listed under [[allow]]
                       what = "unread_input": mode_data[0], mode_data[10] ...
    FAIL  crossings    fail unlisted/func: 388 crossings with no [[crossing]] entry
    ERROR record       runs/signoff.csv has no row for ipred

The unread inputs are the 18 reserved record bits and the 16 bits of the
recon tag, which the specification leaves unread; they are now listed with
that reason. The crossings are the FIFO's Gray pointers, the FIFO words read
under the synchronized pointer, the two resets into their synchronizers and
each FIFO side's reset state into the other side; all are now listed with
their schemes. The record needs a run with ``--record``.

The router's own full rule check found 442 markers where banks 1 and 2 of
each row stood 20 nm apart, inside the 0.072 um wide-metal spacing of their
M4 obstructions. Sign-off's deck ran on 47 of the 234 windows and did not
meet them. The pairs now stand 0.072 um apart, which left 0 markers
(run 004). SRAM figures rest on the typical-only model and are estimates.
