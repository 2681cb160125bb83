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

Release 2.0 (commit 90b8c11) gives `SIGNOFF PASS` from a clean checkout
(run 011), and the project's own checks pass. It is a new layout on all
layers with the function of release 1.1 in its sources and 76 groups of
spare cells, so that a later fix can be made in the metal layers alone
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

## Targets and results of release 2.0

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +41.1 ps slack (1.0: +32.3 ps) | run 011, 90b8c11 |
| Hold at SS and FF | no violation | +38.3 ps (SS), +11.7 ps (FF) | run 011, 90b8c11 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | run 011, 90b8c11 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 011, 90b8c11 |
| Size | about 50,000 instances | 42,661 standard cells + 8 SRAMs synthesized, 50,565 placed, 1,824 of them spares | run 011, 90b8c11 |
| Utilization at the floorplan | 56% | 55.68% with the outline held since the freeze, 56.80% with the spares (62.6% routed) | run 011, 90b8c11 |
| Die, 1.4:1, fixed at the freeze | at most 22,450 um2 | 177.28 x 126.63 um, 22,449.2 um2, 1.400; the LEF is the same file as 1.0's | run 011, 90b8c11 |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | run 011, 90b8c11 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 011, 90b8c11 |
| Static IR drop | 3% per rail | 2.04% on VSS, 1.68% on VDD (estimates) | run 011, 90b8c11 |
| SLVT share | at most 25% of cells | 0% | run 011, 90b8c11 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 011, 90b8c11 |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows, and over 136 of them with five review draws | run 011, 90b8c11 |
| Scan | 16 chains, full scan | 16 chains of 387 to 482 flops, shift simulated; spare flops outside the chains | run 011, 90b8c11 |
| Coverage | 90% of lines and branches | 99.7% / 99.8% | run 011, 90b8c11 |
| Spare cells (`doc/plan.rst`) | a spare of each function within its reach of every cell (20 um for the x2 gates) | 76 groups of 24 cells, 236.0 um2 (3.8% of the synthesized cells); every cell within 20.4 um of each function, 95% within 13.8 um | run 011, 90b8c11 |

The router's full rule check (`flow/drc.tcl`, a stage of every routed build
that fails on any marker) reads the whole die of 22,449 um2 against the
router's rules. Sign-off's DRC deck runs on 47 of the die's 234 windows a
draw and does not judge 12 or 13 rules that stock blocks break too.

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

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
`flow/functional_eco.tcl`) stay for the next change: make applies a single
patch in `eco/` to a copy of the sources and lays the changed cones into
the routed 2.0 database. Main holds no patch, and the ECO targets fail
without one.

Open:
- Hold at FF has 11.7 ps of margin (1.0: 12.0 ps), and the SRAM pins' hold
  checks rest on the SRAM's typical-only model.
- No metal-only ECO has been made on 2.0 yet. The functional ECO stage
  still places new cells, as for 1.1, and does not map a change onto the
  spares. By count, a change of the size of 1.1's fits in two neighbouring
  groups.
- The worst cells lie up to 20.4 um from an XOR2 or XNOR2, 0.3 um past the
  x2 gates' reach of 20.1 um. In the front end's registers, 90% lie within
  12.6 um of an AOI22 and the worst 18.5 um from one, past the x1 gates'
  reach of 14 um, so such a fix drives its return wire with the group's
  INVx4 or BUFx6f (`runs/011-release-2.0.rst`).
- One control mutant survives and cannot be seen at the ports, and one
  sequencer branch is unreachable by a legal input (`doc/verification.rst`).
- Sign-off's DRC deck draws 47 of the die's 234 windows. With five review
  draws it judged 136; 69 of the 98 others lie over or across the SRAM
  banks, which have no layout in the kit, and all 98 were judged only by
  the router's rule check.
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
| `scripts/` | kit derivation, table generator, layout, target and spare checks, GDS merge, ECO cone comparison |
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
make signoff    # the routed block with the project's checks and the sign-off command
make reports    # IR-drop, strap track-share and spare reports, and the spare picture
make handoff    # views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
make parent-check  # the views read in a parent at SS, TT and FF
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the flow through placement with its checks, the spare report on
the placed block and on a broken copy (`make spare-report-test`), the
equivalence proof of the placed netlist, sign-off's early check, the bench
with coverage and mutants, the scan shift and reset simulations and the
SRAM bank clock-gating test (`make bank-clock`). It took 13.4 minutes (`ci: 10
passed, 0 failed`) on a clean clone of 90b8c11 with an empty HOME, beside
the release build on the same machine, and 10.6 minutes on a clean clone of
4114a2c with the machine to itself.
