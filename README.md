# ipred: directional intra prediction unit

`ipred` predicts intra samples for an AV2-class video decoder. It takes block
mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns a row or column
of eight predicted samples per cycle to the reconstruction adder. Blocks
that it does not predict, such as inter blocks, come as store-only records
whose reconstructed edges it stores as well. It covers 129 directional
angles with wide-angle remapping, four reference lines, DC and smooth,
4:2:0 at 8 or 10 bits. It is one hardened block on ASAP7 with the metal
stack cut to M1 to M7, delivered as two parts of one RTL. The 1200 MHz
part keeps the outline and pins of release 2.0 and is signed off at 833 ps
(`ipred_1200mhz`) and 909 ps (`ipred`). The compact part (`ipred_compact`,
`doc/plan.rst`, Compact part) serves the 1.1 GHz grade at 909 ps in a die
of 163.40 x 116.64 um. Release 5.2, pictured, writes fill beats bank by
bank, so the first blocks of a row start meet the 13-cycle loop also after
a last coding block of short store-only luma blocks (`doc/plan.rst`, Fill).
Both parts are laid out anew in the outlines, pins and obstructions of 2.0
and 4.0, and the registers stay clocked only when they load, as since 5.0.
One `make signoff` gives SIGNOFF PASS at all three levels, and the compact
part's standard cells draw 10.360 mW in the workload against the goal of
11.0 mW, so 5.2 is signed off. The SRAMs have a typical-only Liberty (`doc/plan.rst`,
Edge store), so every SRAM timing, power and drop figure is an estimate.

![routed compact part](runs/layout_compact.png)

## Targets and results of release 5.2

Figures of run 018 (commit d2b83c2), from sign-off of each layout at each
clock where sign-off measures them, and from the project's checks otherwise.

| Target | Required | 1200 MHz part at 833 ps | 1200 MHz part at 909 ps | Compact part at 909 ps | Run, commit |
|---|---|---|---|---|---|
| Core clock, setup at SS with OCV | 833 ps / 909 ps, 2% of the period to spare | +18.8 ps slack | +92.5 ps slack | +24.6 ps slack | run 018, d2b83c2 |
| Hold at SS and FF | no violation, 10 ps to spare at FF | +36.4 ps (SS), +13.5 ps (FF, func and shift) | the same | +36.7 ps (SS), +12.7 ps (FF) | run 018, d2b83c2 |
| Standard-cell power of the workload at TT | at most 11.0 mW (compact part) | 11.750 mW, not required (5.1: 11.897 mW) | 10.779 mW, not required | 10.360 mW (5.1: 10.379 mW) | run 018, d2b83c2 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) and at the first luma block of a row start after a last coding block of store-only luma blocks of any size (`directed` run; 5.1: 15 after two 8 x 4 or four 4 x 4) | the same | the same RTL and bench | run 018, d2b83c2 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | the same | the same | run 018, d2b83c2 |
| SLVT share | at most 25% of the standard cells | 3.1% (1,574 of 50,968) | the same layout | 0.4% (209 of 50,223) | run 018, d2b83c2 |
| Size | about 50,000 instances (`doc/plan.rst`, Floorplan) | 42,272 standard cells + 8 SRAMs synthesized at 833 ps, 50,968 placed, 1,560 of them spares | the same layout | 40,834 synthesized at 909 ps, 50,223 placed, 1,560 of them spares | run 018, d2b83c2 |
| Utilization at the floorplan | 56% (1200 MHz part) | 55.40% with the outline held since the freeze (63% routed) | the same layout | 64.95% in the smaller die (74% routed) | run 018, d2b83c2 |
| Die, 1.4:1 | at most 22,450 um2 (frozen) / at most 19,080 um2 (compact) | 177.28 x 126.63 um, 22,449.2 um2, 1.400; pins, outline and routing obstructions of the LEF are the 2.0 file's, checked by checksum | the same layout | 163.40 x 116.64 um, 19,059.4 um2, 1.401; the abstract is 4.0's but for implant lines, checked by checksum | run 018, d2b83c2 |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | the same layout | 13.9% / 17.2% | run 018, d2b83c2 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | the same layout | 40 um, 12 per rail, centred | run 018, d2b83c2 |
| Static IR drop, each SRAM at its Liberty power plus 2.2 mW / 2 mW | 3% per rail | 2.16% on VSS, 1.81% on VDD (estimates) | at most 1.97% (estimate) | 1.95% on VSS, 2.18% on VDD (estimates) | run 018, d2b83c2 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | the same layout | the same | run 018, d2b83c2 |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows | the same layout | 0 markers over the whole die; 0 violations over 41 of 204 windows | run 018, d2b83c2 |
| Scan | 16 chains, full scan | 16 chains of 387 to 482 flops, shift simulated | the same layout | 16 chains of 387 to 482 flops, shift simulated | run 018, d2b83c2 |
| Coverage | 90% of lines and branches | 99.7% / 99.8% | the same | the same | run 018, d2b83c2 |
| Spare cells (`doc/plan.rst`) | the plan's grids and dense boxes | 65 groups, 1,560 cells, all unused | the same layout | 65 groups, 1,560 cells, all unused | run 018, d2b83c2 |

## Releases

Each release is rebuilt from a clone of its commit, with an empty build
folder, by the commands given. What each release changes, and what a parent
sees of it, is described in
[`doc/integration.rst`, Releases](doc/integration.rst#releases).

| Release | Commit | Run | Change | Rebuild |
|---|---|---|---|---|
| 1.0 | 4ae19c0 | 009 (`runs/009-release-1.0.rst`) | first release | `make signoff`, then `make handoff` for its views |
| 1.1 | d4a4725 | 010 (`runs/010-release-1.1-eco.rst`) | classifier smoothing threshold 40 (160 at 10 bits), made as an all-layer functional ECO on the routed 1.0 layout | `make signoff` (1.0, then the ECO on it), then `make handoff` for the 1.1 views |
| 2.0 | 90b8c11 | 011 (`runs/011-release-2.0.rst`) | new base on all layers: the 1.1 function in the sources, 76 spare-cell groups | `make signoff`, then `make handoff parent-check` |
| 2.1 | df47d78 | 012 (`runs/012-release-2.1.rst`) | chroma blocks take the smoothing set below 20 (80 at 10 bits), made as a metal-only ECO on 13 spares of the routed 2.0 layout | `make signoff` (2.0, then the ECO on it, each signed off), then `make handoff parent-check` for the 2.1 views |
| 3.0 | 559afac | 013 (`runs/013-release-3.0.rst`) | the 2.1 function laid out anew at 833 ps (1.2 GHz), signed off at 833 and 909 ps, in the 2.0 outline and pins | `make signoff` (one layout, both grades), then `make handoff parent-check` |
| 3.0.1 | cbcdbfc | 014 (`runs/014-release-4.0.rst`) | the 3.0 layout unchanged, with the SLVT implant obstructions in its abstract; views only | `make signoff`, then `make handoff parent-check` (views in `build/handoff/`) |
| 4.0 | cbcdbfc | 014 (`runs/014-release-4.0.rst`) | compact part: the 3.0 function at 909 ps (1.1 GHz) in a die of 19,059 um2, with its own floorplan, grid, pins and abstract | `make signoff` (both parts), then `make handoff parent-check` (views in `build/compact/handoff/`) |
| 4.1 | 5c463a6 | 015 (`runs/015-release-4.1.rst`) | compact part laid out anew for power from its own 909 ps netlist, in 4.0's die, pins and obstructions; standard cells at 11.699 mW against 12.212 mW, the goal of 11.0 mW not met, so not signed off | `make signoff` (both parts), then `make handoff parent-check` (views in `build/compact/handoff/`) |
| 5.0 | 109d1be | 016 (`runs/016-release-5.0.rst`) | new RTL revision with the registers clocked only when they load, both parts laid out anew in the outlines, pins and obstructions of 2.0 and 4.0; the compact part's standard cells at 9.992 mW, signed off | `make signoff` (both parts), then `make handoff parent-check` |
| 5.1 | f261354 | 017 (`runs/017-release-5.1.rst`) | RTL mends at superblock boundaries (extension written under a last store-only block; loop of a row start's first blocks), flow reports timed after the parasitics, both parts laid out anew in the same outlines, pins and obstructions; the compact part's standard cells at 10.379 mW, signed off | `make signoff` (both parts), then `make handoff parent-check` |
| 5.2 | d2b83c2 | 018 (`runs/018-release-5.2.rst`) | fill beats written bank by bank, so a row start meets the loop after short store-only luma blocks; both parts laid out anew in the same outlines, pins and obstructions; the compact part's standard cells at 10.360 mW, signed off | `make signoff` (both parts), then `make handoff parent-check` |

## Open

- The margins over the release's own are thin: setup at SS has 18.8 ps at
  833 ps in the 1200 MHz part (16.7 ps asked) and 24.6 ps at 909 ps in the
  compact part (18.2 ps asked), and hold at FF has 13.5 and 12.7 ps (10 ps
  asked). The SRAM pins' hold checks rest on the SRAM's typical-only model.
- The loop bound with a prompt fill source holds for the first luma, Cb and
  Cr blocks of a row start. A later block of a row start can wait for its
  own columns of the fill (on 5.0 the bench saw 20 edges at (96,16) of a
  row start just after a restart; 5.2 was not measured there), as
  `doc/interface.rst` (Throughput and latency) states. The bench judges the
  bound for records that transferred at least 16 edges ahead, not from the
  10 cycles that the interface gives. The row-start cases after short last
  coding blocks run in a picture one superblock wide, so a row start whose
  fill also carries an extension, and a tile start, are not run after them.
- The bench's superblock after one covered by four-row store-only blocks
  meets the loop, but its fill is complete long before the judged blocks, so
  no case shows such blocks holding a fill back (`doc/design_review.rst`,
  row 97).
- The banks lead the registers by 47 ps at SS in the 1200 MHz part, not the
  specification's 90 ps, because a bank's clock gate stops below the root
  net. The read path meets timing with this lead (`runs/013-release-3.0.rst`).
- Sign-off's draw of mutants for 5.2 is caught in full (30 of 30, 20 of 20
  in control logic), with two set aside by rule and two found equivalent;
  one sequencer branch is unreachable by a legal input
  (`doc/verification.rst`).
- Sign-off's DRC deck draws 47 of the 1200 MHz part's 234 windows and 41 of
  the compact part's 204, and does not judge 12 or 13 rules that stock
  blocks break too. Windows over or across the SRAM banks, which have no
  layout in the kit, are judged only by the router's rule check over the
  whole die (`flow/drc.tcl`, a stage of every routed build that fails on any
  marker).
- The loop after a 4 x 4 store-only block whose beats were waiting, and at
  the first luma block of a row start after a last coding block of
  store-only luma blocks, reaches the 13-cycle bound with no cycle spare.
- The views of both parts were read in a parent at SS, TT and FF
  (`make parent-check`), but no parent has routed to the pins or connected
  the supplies.
- The register groups left on the free clock (the gather's write selects
  and block registers, the front end's record and check, the command slot
  and the extension selects, about 0.4 mW in the compact part) are listed
  in `doc/plan.rst` (Register clock gating).
- The locked limits give a planned size of 100,000 cells, which sign-off's
  size check uses. The specification plans about 50,000 instances
  (`doc/plan.rst`, Floorplan), the figure in the targets table.

## Building

The build needs the installed ASAP7 platform (`$FLOW_HOME`), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD and KLayout, Verilator, and the `signoff` command, which is the
project's sign-off. Results go to `build/`; each stage is redone only when
the content of its inputs changes.

```
make kit        # seven-layer kit derived from the installed platform
make syn        # synthesis of the 1200 MHz part at 833 ps (make compact-syn: the compact part at 909 ps)
make place      # floorplan, macros, pins, taps, grid, scan swap, placement, spare cells, scan chains
make checks     # placed-design checks in both modes
make equiv      # placed netlist proved equal to the RTL
make gds final  # clock trees, repair, routing, ECO stage, rule check, GDS and reports
make units-picture  # the placed block with its units in colour
make bank-clock # SRAM bank clock gating at the unit's pins, on the RTL and on a copy with the gate held open
make release-5.0-checks  # release 5.0 against 4.1 in a clone at 7cad4f7: lockstep bench, unit proofs, bounded unit checks
make signoff    # both parts: the project's checks, then sign-off at 833 and 909 ps (ipred_1200mhz, ipred) and of the compact part (ipred_compact)
make reports    # IR-drop, strap track-share, spare, class path, region density, hold buffer and power reports, and the spare picture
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
(`make check-targets-test`), the spare report and the region report on the
placed block and on broken copies (`make spare-report-test`,
`make region-density-test`), the equivalence proof of the placed netlist,
sign-off's early check, the bench with coverage and mutants on the
sources, the scan shift and reset simulations and the SRAM bank clock-gating
test (`make bank-clock`). It then runs the compact part's synthesis at
909 ps and its flow through placement with its checks, targets and region
tests, the equivalence proof of its own placed netlist and its early check.
It took 10 minutes (`ci: 19 passed, 0 failed`) on a clean clone of d2b83c2
with an empty HOME, beside the release run of the same commit. `make release-5.0-checks` runs outside CI
(`doc/verification.rst`, Register clock gating).

## Tools

[`tools/README.rst`](tools/README.rst) names the synthesis, layout,
simulation and equivalence tools, gives their versions and says which tool
runs each step.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `tests/` | scan shift and reset simulations of the netlist, SRAM bank clock-gating test, the parent netlist of the view read-back, the lockstep comparison with release 4.1 and the bounded unit checks |
| `scripts/` | kit derivation, table generator, layout, target, abstract and spare checks, GDS merge, ECO cone comparison, spare wiring, held-wire routing, mask report, SLVT test copy |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage, each part's settings by stage (`flow/settings/`), the spare-cell mix, the view read-back |
| `signoff/` | sign-off configurations of both parts and grades, the block's shared settings, the 1200 MHz part's outline and feed points, and the locked limits |
| `runs/` | run table, run records, sign-off figures, layout and spare pictures |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

The scripts of the earlier ECOs (`flow/functional_eco.tcl`,
`flow/metal_eco.tcl`, `scripts/eco_cones.py`, `scripts/eco_design.py`,
`scripts/spare_eco.py`, `scripts/hold_wires.py`, `tools/eco.mk`) stay in the
tree, outside the build and CI, which the present layout does not need.
They run at the commits of the releases they made, with the patch in `eco/`
that each commit holds: d4a4725 (1.1, functional) and df47d78 (2.1, metal
only). The checks of release 5.0 against 4.1 run at 7cad4f7
(`make release-5.0-checks`).
