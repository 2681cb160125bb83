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

Release 1.1 (commit d4a4725) gives `SIGNOFF PASS` from a clean checkout
(run 010), for release 1.0 rebuilt exactly and for the 1.1 layout made from
it by a functional ECO, and the project's own checks pass on both layouts.
The outline has been fixed since the RTL freeze. The SRAMs have a
typical-only Liberty and are derated by the kit's own SS and FF scaling with
the on-chip variation stacked on it (`doc/plan.rst`, Edge store), so SRAM
timing, power and drop are estimates. The repository holds no tags, so each
release is named by its commit.

## Releases

| Release | Commit | Run | Change |
|---|---|---|---|
| 1.0 | 4ae19c0 | 009 (`runs/009-release-1.0.rst`), rebuilt in run 010 | first release |
| 1.1 | d4a4725 | 010 (`runs/010-release-1.1-eco.rst`) | classifier smoothing threshold 40 (160 at 10 bits), made as an all-layer functional ECO on the routed 1.0 layout |

## Targets and results of release 1.1

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +22.8 ps slack (1.0: +32.3 ps) | run 010, d4a4725 |
| Hold at SS and FF | no violation | +27.9 ps (SS), +11.3 ps (FF) | run 010, d4a4725 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | run 010, d4a4725 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 010, d4a4725 |
| Size | about 50,000 instances | 42,508 standard cells + 8 SRAMs in the 1.0 netlist with the change, 48,152 placed | run 010, d4a4725 |
| Utilization at the floorplan | 56% | 55.75% with the outline held since the freeze (61.5% routed) | run 010, d4a4725 |
| Die, 1.4:1, fixed at the freeze | at most 22,450 um2 | 177.28 x 126.63 um, 22,449.2 um2, 1.400 | run 010, d4a4725 |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | run 010, d4a4725 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 010, d4a4725 |
| Static IR drop | 3% per rail | 2.04% on VSS, 1.79% on VDD (estimates) | run 010, d4a4725 |
| SLVT share | at most 25% of cells | 0% | run 010, d4a4725 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 010, d4a4725 |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows, and over 158 of them with ten review draws | run 010 and its review draws, d4a4725 |
| Scan | 16 chains, full scan | 16 chains of 387 to 482 flops, shift simulated | run 010, d4a4725 |
| Coverage | 90% of lines and branches | 99.7% / 99.8% | run 010, d4a4725 |
| ECO size | only what the change needs | 10 cells added, 4 removed, 7 resized and moved, 136 nets rerouted; every other cell in place (goals: 10, 4, 10, 10, 176) | run 010, d4a4725 |

The router's full rule check (`flow/drc.tcl`, a stage of every routed build
that fails on any marker) reads the whole die of 22,449 um2 against the
router's rules. Sign-off's DRC deck runs on 47 of the die's 234 windows a
draw and does not judge 12 or 13 rules that stock blocks break too; other
draws with `--seed` were run on the 1.1 layout for review
(`runs/010-release-1.1-eco.rst`).

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

## Release 1.1

The classifier now takes the smoothing set when `D < 40 << (bd - 8)`
(`doc/plan.rst`, Classifier). The 1.0 RTL, model, bench and scripts are
unchanged, so `make` still rebuilds release 1.0 exactly. The RTL, model and
bench change is one patch, `eco/classifier_threshold.patch`, which make
applies to a copy under `build/eco/src`. The ECO runs on the routed 1.0
database: `scripts/eco_cones.py` compares the routed 1.0 netlist with the
patched RTL's netlist and writes the cells that differ, and
`flow/functional_eco.tcl` places them beside their loads with every other
cell held, routes only the changed nets and repairs setup by the release's
rules. The 1.0 stages from the repair stage on (fill, GDS, the router's rule
check, reports) then run on it. `signoff/ipred_eco.toml` signs the result off
with the same limits, a `[frozen]` table against the 1.0 layout and goals
taken from the patch's size.

`make signoff SIGNOFF_ARGS="--record -j 8"` builds and signs off 1.0, then
builds and signs off 1.1, with the project's own checks on both layouts
(run 010). `make handoff` writes the 1.1 views with the IR-drop and
track-share reports of the 1.1 sign-off run, and `doc/integration.rst` is the
integrator's manual.

Open:
- 1.1 is an all-layer ECO. The 1.0 layout holds no spare cells, so the
  change adds and removes cells on the base layers, and a later fix of 1.0
  or 1.1 after masks could not be made in metal alone.
- Seven cells that load the replaced decision net were resized by setup
  repair and did not fit in place, so they moved; they are listed in the
  frozen table with the four replaced cells and the added flop.
- Hold at FF has 11.3 ps of margin, and the SRAM pins' hold checks rest on
  the SRAM's typical-only model.
- One control mutant survives and cannot be seen at the ports, and one
  sequencer branch is unreachable by a legal input (`doc/verification.rst`).
  Mutant draws with seeds 2 and 3 left four survivors: an SRAM bank's clock
  gate held open, which no port shows and which `make bank-clock` now
  catches at the unit's pins, and three that change no output of their own
  module (`doc/verification.rst`, Release 1.1).
- The review draws of the DRC deck reached 158 of the die's 234 windows;
  the other 76, 64 of them over or across the SRAM banks, were judged only by
  the router's rule check.
- The loop after a 4 x 4 store-only block whose beats were waiting reaches
  the 13-cycle bound with no cycle spare.
- The 1.0 bench can print its pass line after a failure in its final
  checks; the 1.1 bench records the failure and does not.
- The 1.1 views have not been read in a parent. Their LEF is the same file
  as 1.0's and their port arcs lie within 0.02 ps of 1.0's, whose SS views
  were read in a parent in run 009; the TT and FF views of neither release
  have been, and no parent has routed to the block.

## Release 1.0

Release 1.0 is commit 4ae19c0. From a clean clone with an empty build
folder, `make signoff SIGNOFF_ARGS="--record -j 8"` took 28 minutes on 8
threads, from the synthesis to `SIGNOFF PASS ipred: 28 passed` (run 009,
`runs/009-release-1.0.rst`), and run 010 rebuilt it with the same figures:
setup +32.3 ps, hold +27.9 ps at SS and +12.0 ps at FF, drop 2.04%.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `tests/` | scan shift and reset simulations of the netlist, SRAM bank clock-gating test |
| `scripts/` | kit derivation, table generator, layout and target checks, GDS merge |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `signoff/` | sign-off configurations of 1.0 and 1.1, and the locked limits |
| `eco/` | the release 1.1 patch of the RTL, model and bench |
| `runs/` | run table, run records, sign-off figures, layout picture |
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
make place      # floorplan, macros, pins, taps, grid, scan, placement
make checks     # placed-design checks in both modes
make equiv      # placed netlist proved equal to the RTL
make gds final  # clock trees, repair, routing, ECO stage, rule check, GDS and reports
make units-picture  # the placed block with its units in colour
make bank-clock # SRAM bank clock gating at the unit's pins, on the RTL and on a copy with the gate held open
make eco-layout # release 1.1: the patch applied, synthesized and laid into the 1.0 layout
make eco-check  # floorplan, GDS layer, scan shift and reset checks of the 1.1 layout
make signoff    # release 1.0 and then 1.1, each with the project's checks and the sign-off command
make reports    # IR-drop and strap track-share reports from the last 1.0 sign-off run
make handoff    # 1.1 views: GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```

It runs the 1.0 flow through placement with its checks, the equivalence
proof of the placed netlist, sign-off's early check, the 1.0 bench with
coverage, the scan shift and reset simulations, the SRAM bank
clock-gating test (`make bank-clock`), and for 1.1 the patched bench with
coverage and mutants (`make eco-bench`) and the equivalence proofs of the
patched RTL's netlist and of the 1.0 netlist with the change (`make
eco-equiv`). With the 1.0 mutants as well it took 22.7 minutes on a clean
clone of d4a4725 with an empty HOME, beside a release build on the same
machine, so the mutants in CI are those of the design that would ship,
release 1.1; the 1.0 mutants run in `make signoff`. It then took 19.1
minutes on a clean clone of fa27d1a, again beside the release build, and
18.4 minutes on a clean clone of 3ab213c with the machine to itself.
