# ipred: directional intra prediction unit

`ipred` predicts intra samples for an AV2-class video decoder. It takes block
mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns a row or column
of eight predicted samples per cycle to the reconstruction adder. Blocks
that it does not predict, such as inter blocks, come as store-only records
whose reconstructed edges it stores as well. It covers 129
directional angles with wide-angle remapping, four reference lines, DC and
smooth, 4:2:0 at 8 or 10 bits. It is one hardened block on ASAP7 with the
metal stack cut to M1 to M7, for two speed grades, with the core clock at
833 ps (1.2 GHz) and at 909 ps (1.1 GHz).

![routed compact part](runs/layout_compact.png)

The block comes as two parts of one netlist. The 1200 MHz part (releases
3.0 and 3.0.1) is laid out in the outline and pins of release 2.0 and
signed off at 833 ps (`ipred_1200mhz`) and at 909 ps (`ipred`). The compact
part (release 4.0, pictured) serves the 1.1 GHz grade at 909 ps in a die of
163.40 x 116.64 um, 85% of the 2.0 outline (`ipred_compact`), with its own
floorplan, grid, pins and abstract (`doc/plan.rst`, Compact part). Release
4.0 (commit cbcdbfc) gives `SIGNOFF PASS` at all three levels from one
`make signoff` on a clean checkout (run 014), which lays out both parts, and
the project's own checks pass on both. The 3.0 layout comes out of that
build byte for byte as in run 013. SLVT cells make up 2.3% and 1.7% of the
standard cells, against a cap of 25%. The SRAMs have a typical-only Liberty
and are derated by the kit's own SS and FF scaling with the on-chip
variation stacked on it (`doc/plan.rst`, Edge store), so SRAM timing, power
and drop are estimates. The repository holds no tags, so each release is
named by its commit.

## Releases

Each release is rebuilt from a clone of its commit, with an empty build
folder, by the commands given.

| Release | Commit | Run | Change | Rebuild |
|---|---|---|---|---|
| 1.0 | 4ae19c0 | 009 (`runs/009-release-1.0.rst`) | first release | `make signoff`, then `make handoff` for its views |
| 1.1 | d4a4725 | 010 (`runs/010-release-1.1-eco.rst`) | classifier smoothing threshold 40 (160 at 10 bits), made as an all-layer functional ECO on the routed 1.0 layout | `make signoff` (1.0, then the ECO on it), then `make handoff` for the 1.1 views |
| 2.0 | 90b8c11 | 011 (`runs/011-release-2.0.rst`) | new base on all layers: the 1.1 function in the sources, 76 spare-cell groups | `make signoff`, then `make handoff parent-check` |
| 2.1 | df47d78 | 012 (`runs/012-release-2.1.rst`) | chroma blocks take the smoothing set below 20 (80 at 10 bits), made as a metal-only ECO on 13 spares of the routed 2.0 layout | `make signoff` (2.0, then the ECO on it, each signed off), then `make handoff parent-check` for the 2.1 views |
| 3.0 | 559afac | 013 (`runs/013-release-3.0.rst`) | the 2.1 function laid out anew at 833 ps (1.2 GHz), signed off at 833 and 909 ps, in the 2.0 outline and pins | `make signoff` (one layout, both grades), then `make handoff parent-check` |
| 3.0.1 | cbcdbfc | 014 (`runs/014-release-4.0.rst`) | the 3.0 layout unchanged, with the SLVT implant obstructions in its abstract; views only | `make signoff`, then `make handoff parent-check` (views in `build/handoff/`) |
| 4.0 | cbcdbfc | 014 (`runs/014-release-4.0.rst`) | compact part: the 3.0 function at 909 ps (1.1 GHz) in a die of 19,059 um2, with its own floorplan, grid, pins and abstract | `make signoff` (both parts), then `make handoff parent-check` (views in `build/compact/handoff/`) |

## Targets and results of releases 3.0.1 and 4.0

The figures are those of run 014 (commit cbcdbfc), from sign-off of each
layout at each clock where sign-off measures them, and from the project's
checks otherwise. The 1200 MHz part's layout is that of run 013 byte for
byte.

| Target | Required | 1200 MHz part at 833 ps | 1200 MHz part at 909 ps | Compact part at 909 ps | Run, commit |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps / 909 ps | +23.7 ps slack | +97.4 ps slack | +34.6 ps slack | run 014, cbcdbfc |
| Hold at SS and FF | no violation | +33.1 ps (SS), +10.9 ps (FF) | the same | +34.6 ps (SS), +12.5 ps (FF) | run 014, cbcdbfc |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | the same | the same RTL and bench | run 014, cbcdbfc |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | the same | the same | run 014, cbcdbfc |
| SLVT share | at most 25% of the standard cells | 2.3% (1,212 of 52,144) | the same layout | 1.7% (845 of 50,649) | run 014, cbcdbfc |
| Size | about 50,000 instances | 42,582 standard cells + 8 SRAMs synthesized, 52,144 placed, 1,872 of them spares | the same layout | the same netlist, 50,649 placed, 1,848 of them spares | run 014, cbcdbfc |
| Utilization at the floorplan | 56% (1200 MHz part) | 55.47% with the outline held since the freeze (63.3% routed) | the same layout | 65.67% in the smaller die (73.8% routed) | run 014, cbcdbfc |
| Die, 1.4:1 | at most 22,450 um2 (frozen) / at most 19,080 um2 (compact) | 177.28 x 126.63 um, 22,449.2 um2, 1.400; pins, outline and routing obstructions of the LEF are the 2.0 file's, checked by checksum | the same layout | 163.40 x 116.64 um, 19,059.4 um2, 1.401 | run 014, cbcdbfc |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | the same layout | 13.9% / 17.2% | run 014, cbcdbfc |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | the same layout | 40 um, 12 per rail, centred | run 014, cbcdbfc |
| Static IR drop, each SRAM at its Liberty power plus 2.2 mW / 2 mW | 3% per rail | 2.24% on VSS, 1.92% on VDD (estimates) | 2.05% on VSS, 1.76% on VDD (estimates) | 2.00% on VSS, 2.19% on VDD (estimates) | run 014, cbcdbfc |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | the same layout | the same | run 014, cbcdbfc |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows | the same layout | 0 markers over the whole die; 0 violations over 41 of 204 windows | run 014, cbcdbfc |
| Scan | 16 chains, full scan | 16 chains of 387 to 482 flops, shift simulated | the same layout | 16 chains of 387 to 482 flops, shift simulated | run 014, cbcdbfc |
| Coverage | 90% of lines and branches | 99.7% / 99.8% | the same | the same | run 014, cbcdbfc |
| Spare cells (`doc/plan.rst`) | the plan's grids and dense boxes | 78 groups, 1,872 cells, all unused | the same layout | 77 groups, 1,848 cells, all unused, every cell within 19.6 um of each function | run 014, cbcdbfc |

The router's full rule check (`flow/drc.tcl`, a stage of every routed build
that fails on any marker) reads the whole die against the router's rules.
Sign-off's DRC deck runs on a draw of the die's windows and does not judge
12 or 13 rules that stock blocks break too.

## Release 4.0

The compact part is laid out from the same netlist as the 1200 MHz part,
with the functional constraints at `CORE_PERIOD` 909. Each part's settings
stand in `flow/settings/` by stage (outline rule, channel blockages, feed
point origin, placement density), and every stage script is shared. The
floorplan script reads the die area limit from
`signoff/ipred_compact.limits.toml` and takes the largest 1.4:1 die in whole
rows and sites within it. The bank rows, pin channels, pin order and strap
pitches are those of 2.0, so the band between the rows falls from 34 to
24 um. The feed points are centred on the core, 12 a rail. The part builds
in `build/compact/`, so both parts can run side by side; make targets of
the compact part carry the prefix `compact-` (`make compact-place`), and
`make signoff`, `make handoff` and `make parent-check` cover both parts.
The plan's budget, the trial judged at global route and the comparison with
3.0 at 909 ps are in `runs/014-release-4.0.rst`.

## Release 3.0.1

Release 3.0.1 is the 3.0 layout with an abstract that blocks the SLVT
implant layers as well, because its layout holds SLVT cells.
`make abstract-check` holds the file to the 2.0 abstract by checksum with
those four lines left out, so pins, outline and routing obstructions are
those of 2.0, and fails on copies without the SLVTN obstruction and with a
pin edge moved.

## Release 3.0

The sources carry the 2.1 function, and `constraints/ipred_func.sdc` takes
the core period from `CORE_PERIOD` (833 ps when unset), with the 3%
uncertainty, scan output budget and crossing bounds derived from it. The two
sign-off configurations share the block's settings in
`signoff/ipred_block.toml` and differ in their locked limits and period.
Synthesis reads RVT, LVT and SLVT. In the layout, SLVT cells come only from
synthesis, the clock tree's buffers and the SLVT-by-slack step of the repair
stages (`flow/slvt.tcl`), each stage up to its own share limit
(`flow/setup.tcl`); hold repair and all other sizing use RVT and LVT. After
the tree is built, each bank's clock gate moves up its own branch, at most
to the level below the root, so that the banks lead the registers by 44 ps
at SS (`flow/cts.tcl`). `make check-targets` counts the SLVT share on the
routed DEF and `make check-targets-test` sees it fail on a copy at 26%.
`make abstract-check`, part of `make handoff`, held the 3.0 abstract to the
2.0 LEF by checksum (3.0.1 adds the SLVT implant lines). The floorplan, grid, pin and spare scripts are those
of 2.0. `runs/013-release-3.0.rst` gives the budget of each path class
against the result and compares the release with 2.1.

## Release 2.1

A chroma block takes the smoothing set when `D < 20 << (bd - 8)`, and a
luma block when `D < 40 << (bd - 8)` (`doc/plan.rst`, Classifier). Release
2.1 made this change as a metal-only ECO on 13 spares of the routed 2.0
layout, with the patch and wiring list in `eco/` of its commit; the
scripts of that ECO (`scripts/spare_eco.py`, `scripts/hold_wires.py`,
`flow/metal_eco.tcl`, `scripts/mask_report.py`) stay for later ones.

## Release 2.0

The classifier takes the smoothing set when `D < 40 << (bd - 8)`
(`doc/plan.rst`, Classifier) in the RTL, model and bench themselves, with
the classifier steps of the bench's `directed` run. Spare cells are
inserted by a stage of their own after global placement
(`flow/spares.tcl`), in 76 groups of 24 cells on a 17.3 x 17.5 um grid, with
a second grid over the classifier, front end, coefficient broadcast and
lane control. Each group holds inverters, a buffer, NAND2, NOR2, AND3, two
AND5, AOI and OAI gates, OA21, MAJ, XOR2, XNOR2, a full adder and a scan
flop, with every input on the group's own tie cell. `make reports` writes
`spares.rpt`, which fails on a missing or untied spare; on the release
layout every cell has a spare of each function within 20.4 um, and 95% of
cells within 13.8 um. The mix, density and cost are derived in
`doc/plan.rst` (Spare cells), and `runs/011-release-2.0.rst` compares the
release with 1.0 in every scene. A candidate at 4c76f37, with 83 groups of
20 cells, also signed off; the review of the spare plan then changed the mix
and the dense sites (`doc/design_review.rst`, rows 29 to 33).

The functional ECO scripts of release 1.1 (`scripts/eco_cones.py`,
`flow/functional_eco.tcl`) stay beside the metal-only ECO stage: with a
patch in `eco/` and no wiring list, make lays the changed cones of the
patch into the routed database as new cells.

## Open

- Hold at FF of the 1200 MHz part has 10.9 ps of margin (2.1: 11.7 ps), and
  the SRAM pins' hold checks rest on the SRAM's typical-only model.
- The banks lead the registers by 44 ps at SS, not the plan's 90 ps,
  because a bank's clock gate stops below the root net; the read path
  meets timing with it (`runs/013-release-3.0.rst`).
- The compact part's clock tree has 41.6 ps of skew at SS against 23.5 ps
  in 3.0, and its worst lane path starts 29 ps later than it is captured;
  sign-off's clock check passes, and the part meets 909 ps with 34.6 ps.
- The compact part's hold at FF has 12.5 ps of margin, with 2,295 hold
  buffers against 1,926 in 3.0.
- One control mutant survives and cannot be seen at the ports, and one
  sequencer branch is unreachable by a legal input (`doc/verification.rst`).
- Sign-off's DRC deck draws 47 of the 1200 MHz part's 234 windows and 41
  of the compact part's 204. Windows over or
  across the SRAM banks, which have no layout in the kit, are judged only by
  the router's rule check over the whole die.
- The loop after a 4 x 4 store-only block whose beats were waiting reaches
  the 13-cycle bound with no cycle spare.
- The views of both parts were read in a parent at SS, TT and FF
  (`make parent-check`), but no parent has routed to the pins or connected
  the supplies.
- The locked limits give a planned size of 100,000 cells, which sign-off's
  size check uses; the statement of work plans about 50,000 instances,
  which is the figure above.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `tests/` | scan shift and reset simulations of the netlist, SRAM bank clock-gating test, the parent netlist of the view read-back |
| `scripts/` | kit derivation, table generator, layout, target, abstract and spare checks, GDS merge, ECO cone comparison, spare wiring, held-wire routing, mask report, SLVT test copy |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, each part's settings by stage (`flow/settings/`), the spare-cell mix, the view read-back |
| `signoff/` | sign-off configurations of both parts and grades, the block's shared settings, the 1200 MHz part's outline and feed points, and the locked limits |
| `runs/` | run table, run records, sign-off figures, layout and spare pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The build needs the installed ASAP7 platform (`$FLOW_HOME`), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD and KLayout, Verilator, and the `signoff` command, which is the
project's sign-off. Results go to `build/`; each stage is redone only when
the content of its inputs changes.

```
make kit        # seven-layer kit derived from the installed platform
make syn        # synthesis, one netlist for both parts
make place      # floorplan, macros, pins, taps, grid, scan swap, placement, spare cells, scan chains
make checks     # placed-design checks in both modes
make equiv      # placed netlist proved equal to the RTL
make gds final  # clock trees, repair, routing, ECO stage, rule check, GDS and reports
make units-picture  # the placed block with its units in colour
make bank-clock # SRAM bank clock gating at the unit's pins, on the RTL and on a copy with the gate held open
make signoff    # both parts: the project's checks, then sign-off at 833 and 909 ps (ipred_1200mhz, ipred) and of the compact part (ipred_compact)
make reports    # IR-drop, strap track-share and spare reports, and the spare picture
make handoff    # views of both parts: GDS, LEF (checked), Liberty per corner, netlist, SPEF and SDC per mode
make parent-check  # each part's views read in a parent at SS, TT and FF
make compact-place  # any target of the compact part, in build/compact/
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the 1200 MHz part's flow through placement with its checks, the
targets check on the placed block and on a copy over the SLVT cap
(`make check-targets-test`), the spare report on the placed block and on a
broken copy (`make spare-report-test`), the equivalence proof of the placed
netlist, sign-off's early check, the bench with coverage and mutants on the
sources, the scan shift and reset simulations and the SRAM bank clock-gating
test (`make bank-clock`). It then runs the compact part's flow through
placement with its checks, targets test and early check. It took
16.8 minutes (`ci: 16 passed, 0 failed`) on a clean clone of c41d5ef with an
empty HOME, beside the release build's sign-off on the same machine.
