Run 013: release 3.0, the 1200 MHz grade
=========================================

Release 3.0 is a new layout of the 2.1 function with the core clock at
833 ps, in the outline and pins of 2.0 (``doc/plan.rst``, 1200 MHz grade).
The same layout is signed off at 833 ps by ``signoff/ipred_1200mhz.toml``
and at 909 ps by ``signoff/ipred.toml``. The release is commit 559afac.
It was built from a clean clone of that commit with an empty build folder by
``make signoff SIGNOFF_ARGS="--record -j 8" PNR_THREADS=8 SYN_THREADS=8``,
which synthesized and laid out the block once and signed it off at both
clocks, in 76 minutes on 8 threads, with a CI run beside it for 13 of
them::

    SIGNOFF PASS ipred_1200mhz: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt,
    levels, faults, record

``make handoff parent-check`` then wrote the views and read them in a
parent. The plan (8eddd56) was committed before the first layout run. Its
review (``doc/design_review.rst``, rows 41 to 52) and the plan's fixes
(23fe223) came while trials 1 and 2 ran, and before the release build. Three builds before this one failed and have their own
records: two in the clock tree stage (``013-trial-1-gate-pattern.rst``,
``013-trial-2-root-net.rst``), and a clean build of ed21fcc whose 909 ps
sign-off was held to the 833 ps target (``013-trial-3-grade-design.rst``).
That build and a run in the working folder gave the layout and 833 ps
figures of this run.

Budget and result
-----------------

Worst slack of each class at SS with 5% OCV and the flow's extraction, at
833 ps: the plan's budget from the 2.1 layout, and the routed 3.0 layout
(``6_final.odb`` with its SPEF, read by a short script outside make that
takes the worst path into or out of each unit).

================================  ============  ============  ===========================
Class                             2.1 layout    3.0           What closed it
================================  ============  ============  ===========================
lane register to register         -45.8         +17.4         synthesis at 833 ps, repair
bank to register (gather)         -30.4         +34.7         bank lead of 44 ps, repair
register to bank                  +279.9        +244.1        gives the lead
coefficient broadcast             +313.9        +272.0
fill input to register            +38.1         +52.7
recon input to register           +15.4         +72.6         repair
pred output                       +168.0        +163.1
fill_ready output                 +68.6         +138.5
decision (classifier total)       -31.0         +39.4         synthesis at 833 ps, repair
shifter window                    -25.3         +58.0         synthesis at 833 ps, repair
set-up unit (inverse sum)         -30.4         +40.6         synthesis at 833 ps, repair
DC sum                            not read      +32.3
FIFO words into the front end     +534.0        +568.8
reset into ``ed_clk`` (bound)     +557.6        +573.1
scan shift at 100 MHz             +576.1        +644.8
================================  ============  ============  ===========================

Sign-off reads the block's worst setup slack at SS as +23.7 ps, on the
lane path, where the flow reads +17.4 ps.

The plan expected three steps to share the work, and one of them did none
of it:

* Synthesis at 833 ps with SLVT gave 42,582 cells, 5,164 of them SLVT.
  Outside the named steps SLVT is not used, so timing-driven placement and
  repair sized most of those into RVT and LVT twins: the legal placement
  held 1,257 SLVT cells. Setup repair after the tree then met every path
  with RVT and LVT cells alone, from -59.8 ps at the tree to +12.7 ps.
* The bank clock gates moved up one level of their branches. The banks
  lead the registers' mean by 43.6 ps at SS and 21.1 ps at FF, not the
  90 ps asked for, because the next level up is the root net. That is
  30.8 ps more than the 12.8 ps lead of 2.1, which the read path gains,
  and 932 hold buffers sit in front of the banks against 1,253 in 2.1.
* SLVT by slack found no path under its target after setup repair at the
  tree, at global route or at the ECO stage, and swapped no cell::

      slvt repair: 0 swapped, 1212 of 50270 standard cells (2.4 %), stage limit 20.0 %, cap 25 %
      slvt route_global: 0 swapped, 1212 of 51365 standard cells (2.4 %), stage limit 22.0 %, cap 25 %

  In trial 1, whose tree was broken, the same step swapped 6,378 cells in
  its four rounds and stopped at 14.4%, so it works on a failing layout.

The block ends with 1,212 SLVT cells of 52,144 (2.3%): 764 logic cells and
154 flops from synthesis, and 294 buffers of the clock tree. The ECO stage
found nothing to repair.

Against release 2.1
-------------------

The 2.1 column is run 012's sign-off of the 2.1 layout, at 909 ps. The 3.0
columns are this run's sign-off of one layout at each clock.

==========================================  =================  =================  =================
Figure                                      2.1 at 909 ps      3.0 at 833 ps      3.0 at 909 ps
==========================================  =================  =================  =================
setup, func, SS / TT / FF (ps)              +41.1 / +194.7 /   +23.7 / +148.4 /   +97.4 / +222.1 /
                                            +264.7             +193.0             +266.7
hold, func, SS / TT / FF (ps)               +40.3 / +22.4 /    +33.1 / +22.4 /    +33.1 / +22.4 /
                                            +11.7              +10.9              +10.9
setup, shift, SS / TT / FF (ps)             +583.5 / +693.8 /  +656.8 / +743.2 /  +656.8 / +743.2 /
                                            +755.7             +787.7             +787.7
hold, shift, SS / TT / FF (ps)              +40.3 / +22.4 /    +33.1 / +22.4 /    +33.1 / +22.4 /
                                            +11.7              +10.9              +10.9
SLVT cells, share                           0, 0%              1,212, 2.3%        the same layout
hold buffers: in2reg / reg2reg / reg2bank   560 / 524 / 1,253  648 / 346 / 932
cells synthesized / placed                  42,661 / 50,565    42,582 / 52,144
cell area, routed                           7,544.9 um2        7,688.5 um2
utilization, floorplan / routed             55.68% / 62.6%     55.47% / 63.3%
power, workload at TT                       32.305 mW          35.717 mW          32.698 mW
clock tree power                            2.805 mW           3.209 mW           2.944 mW
leakage at TT, with the SRAMs               1.054 mW           1.085 mW
static IR drop, VSS / VDD                   2.04% / 1.68%      2.24% / 1.92%      2.05% / 1.76%
clock latency / skew / port skew            201.6 / 21.1 /     183.4 / 23.5 /
                                            8.0 ps             9.6 ps
banks against the registers' mean, SS / FF  -12.8 / -6.3 ps    -43.6 / -21.1 ps
longest coefficient broadcast wire          97.9 um            95.0 um
signal wire                                 379.0 mm           387.0 mm
spare groups, cells                         76, 1,824          78, 1,872
==========================================  =================  =================  =================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. The 833 ps sign-off takes each SRAM at its Liberty power plus
2.2 mW and the 909 ps one at plus 2 mW. The plan estimated 35.4 mW and
drops of about 2.2% and 1.8%. The leakage of the standard cells alone,
from ``report_power`` at TT outside make, grew from 21.6 to 51.4 uW with the
SLVT cells and the larger share of LVT (23,875 LVT cells against 27,057
RVT). The flow's clock report gives the registers' insertion at SS as
185.2 to 211.5 ps (mean 196.9 ps, 26.3 ps of skew) and at FF as 96.6 to
111.1 ps, against a mean of 217.4 ps at SS in 2.1. The spare rules of the
plan placed 78 groups on this placement, 58 on the first grid and 20 on the
second.

Views
-----

``make handoff parent-check`` wrote the views and read them back in 1.7
minutes. The abstract is the 2.0 LEF byte for byte, which
``make abstract-check`` found by checksum after leaving out the four lines
of SLVT implant obstruction that the layout adds::

    abstract: 4 lines of SLVT implant obstruction left out
    abstract: PASS, equal to the 2.0 abstract, and a copy with one pin edge changed fails

The SS Liberty view has the same 1,612 arcs as that of 2.1. Its worst
clock-to-output arc, at the lowest slew and load, is 444.1 ps against
452.1 ps, its worst setup arc 223.9 ps against 261.9 ps and its worst hold
arc 79.8 ps against 122.7 ps, each from the clock pin. The parent check
read the views at 833 ps, one corner a session, with positive slack on the
recon and pred ports at every corner::

    parent ss setup in recon_valid +381.7 ps
    parent ss hold out pred_data[0] +163.1 ps
    parent ff hold out pred_data[0] +79.0 ps
    parent ff pass

``runs/layout.png`` is the routed block of this run and ``runs/spares.png``
its spare groups.

What failed or went unchecked
-----------------------------

* Trials 1 and 2 failed in the clock tree stage (their own records).
* The bank lead is 44 ps at SS, half the plan's 90 ps, because a gate
  stops below the root net. The read path meets timing with it.
* SLVT by slack did no work in the release; its limits were not reached.
* Hold at FF keeps +10.9 ps, against +11.7 ps in 2.1, and the SRAM pins'
  hold checks rest on the SRAM's typical-only model.
* The abstract leaves out the SLVT implant obstructions that the layout
  would add (``doc/integration.rst``, Views), so that it stays the 2.0 LEF.
* Sign-off's DRC deck judged its own draw of windows; the router's rule
  check covered the whole die with 0 markers.
* The loop after a 4 x 4 store-only block reaches its 13-cycle bound with
  no cycle spare, as before.
