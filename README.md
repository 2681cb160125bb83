# ipred: directional intra prediction unit

`ipred` predicts intra samples for an AV2-class video decoder. It takes block
mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns a row or column
of eight predicted samples per cycle to the reconstruction adder. Blocks
that it does not predict, such as inter blocks, come as store-only records
whose reconstructed edges it stores as well. It covers 129
directional angles with wide-angle remapping, four reference lines, DC and
smooth, 4:2:0 at 8 or 10 bits. It is one hardened block on ASAP7 with the
metal stack cut to M1 to M7, clocked at 909 ps (1.1 GHz).

![routed block](runs/layout.png)

Release 2.1 (commit df47d78) gives `SIGNOFF PASS` on its own configuration
and on release 2.0 beneath it, from one `make signoff` on a clean checkout
(run 012), and the project's own checks pass. It changes the classifier for
chroma blocks in the metal and via layers alone, by wiring 13 spare cells of
release 2.0's layout: every cell of 2.0 stays, the same master in the same
place, and no mask below M1 changes (`doc/plan.rst`, Release 2.1 in metal).
Release 2.0 is a new layout on all layers with 76 groups of spare cells
(`runs/spares.png`, `doc/plan.rst`, Spare cells). The outline and pins are
those of release 1.0. The SRAMs have a typical-only Liberty and are derated
by the kit's own SS and FF scaling with the on-chip variation stacked on it
(`doc/plan.rst`, Edge store), so SRAM timing, power and drop are estimates.
The repository holds no tags, so each release is named by its commit.

## Releases

Each release is rebuilt from a clone of its commit, with an empty build
folder, by the commands given.

| Release | Commit | Run | Change | Rebuild |
|---|---|---|---|---|
| 1.0 | 4ae19c0 | 009 (`runs/009-release-1.0.rst`) | first release | `make signoff`, then `make handoff` for its views |
| 1.1 | d4a4725 | 010 (`runs/010-release-1.1-eco.rst`) | classifier smoothing threshold 40 (160 at 10 bits), made as an all-layer functional ECO on the routed 1.0 layout | `make signoff` (1.0, then the ECO on it), then `make handoff` for the 1.1 views |
| 2.0 | 90b8c11 | 011 (`runs/011-release-2.0.rst`) | new base on all layers: the 1.1 function in the sources, 76 spare-cell groups | `make signoff`, then `make handoff parent-check` |
| 2.1 | df47d78 | 012 (`runs/012-release-2.1.rst`) | chroma blocks take the smoothing set below 20 (80 at 10 bits), made as a metal-only ECO on 13 spares of the routed 2.0 layout | `make signoff` (2.0, then the ECO on it, each signed off), then `make handoff parent-check` for the 2.1 views |

## Targets and results of release 2.1

The figures of release 2.1 are those of its layout in run 012. Those that a
metal-only change cannot move (size, outline, utilization, straps, feed
points, SLVT share, coverage) are release 2.0's layout, rebuilt in the same
run with the figures of run 011.

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Metal-only change (`[frozen]` and goals of `signoff/ipred_eco.toml`) | no cell added, removed, resized or moved; masks below M1 unchanged; at most 30 nets routed again | 0 cells added, removed, resized or moved; 30 nets routed again; M2 to M7 and V1 to V6 changed, no layer below M1 | run 012, df47d78 |
| Core clock, setup at SS with OCV | 909 ps | +41.1 ps slack, as 2.0 (1.0: +32.3 ps); +67.1 ps on the decision path through the change (flow timing; 2.0: +83.9 ps) | run 012, df47d78 |
| Hold at SS and FF | no violation | +40.3 ps (SS), +11.7 ps (FF) (2.0: +38.3 ps, +11.7 ps) | run 012, df47d78 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | run 012, df47d78 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 012, df47d78 |
| Size | about 50,000 instances | 42,661 standard cells + 8 SRAMs synthesized, 50,565 placed, 1,824 of them spares | run 011, 90b8c11 |
| Utilization at the floorplan | 56% | 55.68% with the outline held since the freeze, 56.80% with the spares (62.6% routed) | run 011, 90b8c11 |
| Die, 1.4:1, fixed at the freeze | at most 22,450 um2 | 177.28 x 126.63 um, 22,449.2 um2, 1.400; the LEF is the same file as 1.0's | run 011, 90b8c11 |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | run 011, 90b8c11 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 011, 90b8c11 |
| Static IR drop | 3% per rail | 2.04% on VSS, 1.68% on VDD (estimates), as 2.0 | run 012, df47d78 |
| SLVT share | at most 25% of cells | 0% | run 011, 90b8c11 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 012, df47d78 |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows (2.0: 136 with five review draws) | run 012, df47d78 |
| Scan | 16 chains, full scan | 16 chains of 387 to 482 flops, shift simulated; the wired spare flop in chain 2, the other spare flops outside the chains | run 012, df47d78 |
| Coverage | 90% of lines and branches | 99.7% / 99.8% on the 2.1 function | run 012, df47d78 |
| Spare cells (`doc/plan.rst`) | a spare of each function within its reach of every cell (20 um for the x2 gates) | 13 of 1,824 used; every cell within 20.4 um of a spare left of each function, 95% within 14.1 um | run 012, df47d78 |

The router's full rule check (`flow/drc.tcl`, a stage of every routed build
that fails on any marker) reads the whole die of 22,449 um2 against the
router's rules. Sign-off's DRC deck runs on 47 of the die's 234 windows a
draw and does not judge 12 or 13 rules that stock blocks break too.

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

## Release 2.1

A chroma block takes the smoothing set when `D < 20 << (bd - 8)`, and a
luma block when `D < 40 << (bd - 8)` (`doc/plan.rst`, Classifier). The
sources on main stay those of 2.0, so that make rebuilds the 2.0 base. The
change to the RTL, model, bench and Classifier section is
`eco/classifier_chroma.patch`, which make applies to a copy, and the wiring
of the spares is `eco/classifier_chroma_spares.txt`. From the list,
`scripts/spare_eco.py` writes the routed 2.0 netlist with the spares wired,
which is sign-off's synthesized netlist for 2.1, and `flow/metal_eco.tcl`
wires the spares on the routed 2.0 DEF and routes the 30 changed nets with
every other wire held (`scripts/hold_wires.py`); no repair, resizing,
buffering, placement or fill step runs. `make eco-equiv` proves the wired
netlist equal to the patched RTL through a bridge netlist
(`tools/README.rst`), `make reports` checks the wired spares
(`spares.rpt`), and `make mask-report` compares the 2.0 and 2.1 GDS layer
by layer. `signoff/ipred_eco.toml` holds the same locked limits, a
`[frozen]` table against the routed 2.0 DEF and the change's goals. CI runs
the bench, coverage and mutants on the 2.1 function.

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
`flow/functional_eco.tcl`) stay beside the metal-only ECO stage: without a
wiring list in `eco/`, make lays the changed cones of the patch into the
routed database as new cells.

## Open

- Hold at FF has 11.7 ps of margin (1.0: 12.0 ps), and the SRAM pins' hold
  checks rest on the SRAM's typical-only model.
- The 2.1 change used group 16's only flop, full adder, AND3, OA21, MAJ and
  AOI21. A later fix at the classifier's registers finds those functions
  15.1 to 16.5 um away, past the reach of the flop, adder and x1 gates, and
  drives its return wire with group 16's INVx4 or BUFx6f. The luma flag of
  2.1 runs 118.9 um from group 47, four times the BUFx6f's reach, and
  `_45375_`'s path lost 34.6 ps, more than the plan's 20 ps; both keep more
  slack than the block's worst path (`runs/012-release-2.1.rst`).
- The worst cells lie up to 20.4 um from an XOR2 or XNOR2, 0.3 um past the
  x2 gates' reach of 20.1 um. In the front end's registers, 90% lie within
  12.6 um of an AOI22 and the worst 18.5 um from one, past the x1 gates'
  reach of 14 um, so such a fix drives its return wire with the group's
  INVx4 or BUFx6f (`runs/011-release-2.0.rst`).
- The wired netlist of 2.1 is proved equal to the patched RTL through a
  bridge netlist, in two proofs; the equivalence checker's direct proof
  ended without an answer.
- One control mutant survives and cannot be seen at the ports, and one
  sequencer branch is unreachable by a legal input (`doc/verification.rst`).
- Sign-off's DRC deck draws 47 of the die's 234 windows. On 2.0, with five
  review draws, it judged 136; 69 of the 98 others lie over or across the
  SRAM banks, which have no layout in the kit, and all 98 were judged only
  by the router's rule check. The 2.1 layout was judged on the release draw
  alone.
- The loop after a 4 x 4 store-only block whose beats were waiting reaches
  the 13-cycle bound with no cycle spare.
- The views were read in a parent at SS, TT and FF (`make parent-check`),
  but no parent has routed to the pins or connected the supplies.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `tests/` | scan shift and reset simulations of the netlist, SRAM bank clock-gating test, the parent netlist of the view read-back |
| `eco/` | the 2.1 patch of the RTL, model, bench and plan, and the wiring list of its spares |
| `scripts/` | kit derivation, table generator, layout, target and spare checks, GDS merge, ECO cone comparison, spare wiring, held-wire routing, mask report |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, the spare-cell mix, the view read-back |
| `signoff/` | sign-off configuration and the locked limits |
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
make syn        # synthesis
make place      # floorplan, macros, pins, taps, grid, scan swap, placement, spare cells, scan chains
make checks     # placed-design checks in both modes
make equiv      # placed netlist proved equal to the RTL
make gds final  # clock trees, repair, routing, ECO stage, rule check, GDS and reports
make units-picture  # the placed block with its units in colour
make bank-clock # SRAM bank clock gating at the unit's pins, on the RTL and on a copy with the gate held open
make signoff    # 2.0 and then the 2.1 ECO on it, each with the project's checks and the sign-off command
make eco-equiv  # the 2.1 wired netlist proved equal to the patched RTL
make mask-report  # the 2.1 masks against 2.0's, layer by layer
make reports    # IR-drop, strap track-share and spare reports, and the spare picture
make handoff    # views of 2.1: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
make parent-check  # the views read in a parent at SS, TT and FF
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the flow through placement with its checks, the spare report on
the placed block and on a broken copy (`make spare-report-test`), the
equivalence proof of the placed netlist, sign-off's early check, the bench
with coverage and mutants on the 2.1 function (the patched copy), the scan
shift and reset simulations and the SRAM bank clock-gating test
(`make bank-clock`). It took 11.0 minutes (`ci: 10 passed, 0 failed`) on a
clean clone of df47d78 with an empty HOME, beside the release build on the
same machine.
