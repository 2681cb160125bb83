Run 016: release 5.0
====================

Release 5.0 is a new revision of the RTL in which the register groups that
4.1's power breakdown found clocked without need are clocked through gates
opened by their load condition (``doc/plan.rst``, Register clock gating),
with both parts laid out anew from it. One ``make signoff`` on a clean
clone of 109d1be, with an empty build folder and eight threads, took
74 minutes and ended::

    SIGNOFF PASS ipred_1200mhz: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ipred_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The project's checks passed on both parts in the same run: targets, floorplan
and layer checks, the scan shift simulation through all 16 chains, the
four-state reset simulation of each netlist, the SRAM bank clock test and the
region, spare and power reports with their failing copies. The compact
part's standard cells draw 9.992 mW against the goal of 11.0 mW, so its row
has left the pending list, and ``runs/signoff.csv`` was renewed with
``--record``. The first run of the release, on 57609d4, failed sign-off's
RTL check on the 1200 MHz part::

    ERROR rtl          0 of 1 items passed, 168 s
            error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The recon buffer's two entries were an unpacked array written in two
generate blocks on two gated clocks, which the check's reader took for a
memory with incompatible write clocks and left unmapped. Each entry now keeps
its register inside its own block and drives the array by an assignment, as
the mode FIFO's entries do (109d1be), and the run was started again from a
new clone. The trial layouts (``016-trial-1-register-gates.rst``) came
from the RTL before that change, and their sign-off figures differ from
the release's by up to 2 ps and 0.16 mW.

Breakdown before and after
--------------------------

Standard-cell power of the workload at TT, by group, from ``make reports``
(``power.rpt``) on 4.1 (run 015) and on this run. The 1200 MHz part is
priced at 833 ps.

=================  ===============  ===============  ================  ===============
Group (mW)         Compact, 4.1     Compact, 5.0     1200 MHz, 3.0.1   1200 MHz, 5.0
=================  ===============  ===============  ================  ===============
registers          5.712            4.312            6.270             4.702
logic              2.607            2.601            3.083             3.095
clock buffers      2.401            2.045            3.021             2.652
repair buffers     0.616            0.594            0.707             0.804
clock gates        0.123            0.191            0.188             0.322
hold buffers       0.077            0.095            0.143             0.100
spare cells        0.104            0.094            0.116             0.096
port buffers       0.060            0.060            0.072             0.066
standard cells     11.699           9.992            13.599            11.837
=================  ===============  ===============  ================  ===============

The tree ahead of any gate fell from 1.461 to 1.131 mW in the compact part
and from 1.888 to 1.501 mW in the 1200 MHz part. By unit, the compact part's
arbiter fell from 0.891 to 0.407 mW, the set-up from 0.736 to 0.336 mW, the
recon buffer from 0.361 to 0.243 mW, the output skid from 0.307 to
0.154 mW, the command queue from 0.178 to 0.013 mW and the lanes from 3.668
to 3.572 mW. The recon writer rose from 0.219 to 0.308 mW and the banks'
input cells fell from 0.144 to 0.065 mW: the report counts a cell with the
register or bank that it feeds, and the request logic that fed the bank
data registers now feeds gates, so it is counted with the recon writer that
drives it. Every other unit moved by less than 0.015 mW.

Planned against reached, as the registers' own power in sign-off's
instance figures, for the compact part:

=========================  ============  ============  ============  ============
Group                      Registers     Planned       Reached       1200 MHz,
                                         (mW)          (mW)          reached
=========================  ============  ============  ============  ============
arbiter, bank data         320           0.367         0.396         0.441
arbiter, bank addresses    64            0.070         0.079         0.084
set-up, block registers    233           0.289         0.289         0.315
set-up, corner samples     80            0.097         0.093         0.101
recon buffer               160           0.137         0.122         0.137
command queue              132           0.164         0.163         0.178
output skid                192           0.164         0.162         0.178
lanes                      1,528         0.103         0.094         0.137
registers, sum             2,709         1.391         1.397         1.571
new gates                  40            -0.054        -0.068        -0.134
free tree                  --            0.2 to 0.4    0.330         0.387
=========================  ============  ============  ============  ============

The register lines of ``power.rpt`` give the clocked shares that the gates
reached in the compact part: the bank data are clocked in 9.1% of cycles,
the bank addresses in 13.1%, the recon buffer's entries in 32.9% on average,
the output skid's first entry in 65.7% and its second in 0.1%, and each lane
stage in 65.6%. The 1200 MHz part's tree sized its gates up (ICGx8DC and
ICGx6p67DC in SLVT), and its 131 gates draw 0.322 mW against the compact
part's 0.191 mW.

Worst path of each class
------------------------

Setup at SS and hold at FF in the flow's timing of the routed layouts
(``6_final_classes.rpt``), in ps.

==============================  ==============  ==============
Class                           1200 MHz,       Compact,
                                833 ps          909 ps
==============================  ==============  ==============
lane register to register       +16.7 / +15.3   +19.4 / +14.9
bank to register (gather)       +39.3 / +125.9  +67.0 / +120.9
register to bank                +337.6 / +17.3  +383.2 / +19.1
coefficient broadcast           +396.8 / +17.1  +417.6 / +16.6
fill input to register          +38.7 / +12.6   +139.3 / +5.3
recon input to register         +155.0 / +21.3  +220.3 / +15.0
pred output                     +137.5 / +44.1  +209.5 / +45.3
classifier                      +27.0 / +17.0   +43.1 / +18.7
shifter window                  +60.6 / +16.4   +53.3 / +16.0
set-up unit                     +31.3 / +15.3   +40.0 / +15.4
DC sum                          +32.1 / +16.2   +32.7 / +18.1
front end                       +88.9 / +17.2   +82.5 / +16.2
crossing into ``clk``           +541.0 / none   +625.9 / none
mode stream to register         +574.2 / +15.1  +576.4 / +14.4
register gate enables           +134.4 / +64.5  +135.8 / +58.5
==============================  ==============  ==============

The worst enable path in both parts runs from the recon writer's segment
register to a bank's address or data gate, at +134.4 ps at 833 ps, where the
plan estimated about 34 ps from the register paths of 3.0. Its worst hold
path comes from ``recon_valid`` to a recon buffer gate. The compact part's
fill input class reads +5.3 ps of hold at FF in the flow's class report,
while sign-off's hold at FF in the func mode is +12.3 ps over every
endpoint; the class report's view of the input delays was not traced.

Against the last releases
-------------------------

Sign-off's figures, with the flow's reports where sign-off gives none. The
1200 MHz part is compared with 3.0.1 (run 015's build of the 3.0 layout),
the compact part with 4.1.

================================================  ======================  ======================  ======================  ======================
Figure                                            1200 MHz, 3.0.1         1200 MHz, 5.0           Compact, 4.1            Compact, 5.0
================================================  ======================  ======================  ======================  ======================
setup, func, SS / TT / FF at 833 or 909 ps (ps)   +23.7 / +148.4 /        +22.9 / +134.4 /        +25.0 / +183.6 /        +28.8 / +215.2 /
                                                  +193.0                  +185.8                  +245.8                  +267.0
setup, func, SS at 909 ps (ps)                    +97.4                   +96.6                   --                      --
hold, func, SS / TT / FF (ps)                     +33.1 / +22.4 / +10.9   +35.5 / +22.8 / +13.1   +37.0 / +24.1 / +12.5   +29.9 / +19.6 / +12.3
setup, shift, SS / TT / FF (ps)                   +656.8 / +743.2 /       +629.1 / +725.0 /       +610.1 / +710.4 /       +639.6 / +733.6 /
                                                  +787.7                  +775.4                  +766.4                  +782.2
hold, shift, SS / TT / FF (ps)                    +33.1 / +22.4 / +10.9   +35.5 / +22.8 / +13.1   +37.0 / +24.1 / +12.5   +29.9 / +19.6 / +10.9
cells synthesized / placed                        42,582 / 52,144         42,227 / 51,156         42,727 / 50,457         40,442 / 47,634
clock gates                                       91                      131                     91                      131
cell area, routed (um2)                           7,688.5                 7,624.7                 7,453.6                 7,244.0
SLVT cells, share / LVT cells                     1,212, 2.3% / 23,875    1,323, 2.6% / 24,322    152, 0.3% / 8,761       784, 1.6% / 19,234
hold buffers: in2reg / reg2reg / reg2bank         648 / 346 / 932         638 / 414 / 604         570 / 382 / 287         544 / 461 / 448
clock tree buffers                                294 SLVT                377 SLVT                308 LVT                 351 LVT
clock insertion, mean / skew at SS (ps, flow)     196.9 / 26.3            195.6 / 35.3            251.9 / 33.9            266.0 / 30.7
port registers' clock, mean / skew at SS (ps)     183.4 / 8.8             181.4 / 15.0            235.3 / 11.5            249.7 / 10.0
banks against the registers' mean, SS / FF (ps)   -43.6 / -21.1           -46.7 / -23.4           -84.2 / -44.8           -81.7 / -44.8
standard cells, workload at TT (mW)               13.599 (833 ps),        11.837 (833 ps),        11.699                  9.992
                                                  12.471 (909 ps)         10.859 (909 ps)
clock / sequential / combinational (mW)           3.209 / 6.383 / 4.007   2.974 / 4.796 / 4.067   2.524 / 5.813 / 3.362   2.236 / 4.404 / 3.352
leakage at TT, with the SRAMs (mW)                1.085                   1.089                   1.052                   1.065
static IR drop, VSS / VDD (833 ps part at 833)    2.24% / 1.92%           2.15% / 1.81%           1.98% / 2.18%           1.95% / 2.18%
signal wire (mm)                                  387.0                   373.0                   365.9                   336.6
spare groups, cells                               78, 1,872               64, 1,536               76, 1,824               69, 1,656
================================================  ======================  ======================  ======================  ======================

Power, drop and every SRAM figure rest on the SRAM's typical-only model and
are estimates. The compact part's LVT count doubled because 5.0 drops the
recovery stage that gave 4.1's cells with slack their RVT twins; its SLVT
share stays far under the 25% cap. Both parts keep the margins that the
release asks for in sign-off's figures: setup at SS of +22.9 ps at 833 ps
(17 ps required) and +28.8 ps at 909 ps (18 ps), and hold at FF of +13.1
and +10.9 ps (10 ps). The compact part's hold at FF has 0.9 ps over the
margin, in the shift mode. Fewer spare groups were placed than in 4.1 and
3.0.1 because the dense boxes of the second grid follow each placement; the
spare report passes on both parts.

Views
-----

``make handoff parent-check`` wrote both parts' views from the release's
build, one corner a session, and read them in a parent at SS, TT and FF,
where every port path had positive setup and hold slack (at FF the compact
part's least hold is +84.1 ps on ``recon_data``). The abstract checks passed::

    abstract: PASS, the 2.0 abstract with the SLVT implant obstructions; copies without SLVTN and with a pin edge changed fail
    equal to the reference but for 12 lines of RVTN RVTP LVTN LVTP SLVTN SLVTP obstruction
    abstract: PASS, the 4.0 abstract but for the implant obstructions of the thresholds used; copies without SLVTN and with a pin edge changed fail

At the lowest slew and load, reading the first entry of each table, the
compact part's worst clock-to-output arc at SS is 525.8 ps against 542.0 ps
in 4.1, its worst setup arc 193.7 ps against 324.2 ps and its worst hold arc
112.8 ps against 105.7 ps. The 1200 MHz part's are 451.1, 190.9 and 74.0 ps
against 441.3, 217.9 and 75.9 ps in 3.0.1. The views carry no power groups.

What failed or was not checked
------------------------------

* The first release run failed sign-off's RTL check on the recon buffer's
  array (above), fixed in 109d1be.
* The trial layouts were built from 52d8b16, before that fix. The release's
  layouts are new and were judged only by this run.
* The flow's class report and sign-off disagree on the compact part's fill
  input hold at FF (+5.3 ps against sign-off's +12.3 ps over all func
  endpoints); the cause was not traced.
* Sign-off's DRC deck ran on 47 of the 1200 MHz part's 234 windows and 41 of
  the compact part's 204. The router's rule check over the whole die found
  no marker in either.
* The mutant survivors and the checks beyond the bench are in
  ``doc/verification.rst`` (Register clock gating).
