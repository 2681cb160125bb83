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

Release 1.0 (commit 4ae19c0, tag `v1.0`) gives `SIGNOFF PASS` from a clean
checkout (run 009), and the project's own checks pass. The outline has been
fixed since the RTL freeze. The SRAMs have a typical-only Liberty and are
derated by the kit's own SS and FF scaling with the on-chip variation stacked
on it (`doc/plan.rst`, Edge store), so SRAM timing, power and drop are
estimates.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +32.3 ps slack | run 009, 4ae19c0 |
| Hold at SS and FF | no violation | +27.9 ps (SS), +12.0 ps (FF) | run 009, 4ae19c0 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | run 009, 4ae19c0 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 009, 4ae19c0 |
| Size | about 50,000 instances | 42,502 standard cells + 8 SRAMs synthesized, 48,146 placed | run 009, 4ae19c0 |
| Utilization at the floorplan | 56% | 55.74% with the outline held since the freeze (61.5% routed) | run 009, 4ae19c0 |
| Die, 1.4:1, fixed at the freeze | at most 22,450 um2 | 177.28 x 126.63 um, 22,449.2 um2, 1.400 | run 009, 4ae19c0 |
| M6 / M7 strap track share | at most 20% / 30% | 13.9% / 17.1% | run 009, 4ae19c0 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 009, 4ae19c0 |
| Static IR drop | 3% per rail | 2.04% on VSS, 1.79% on VDD (estimates) | run 009, 4ae19c0 |
| SLVT share | at most 25% of cells | 0% | run 009, 4ae19c0 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 009, 4ae19c0 |
| DRC | clean | 0 markers in the router's rule check over the whole die; 0 violations in sign-off's deck over 47 of the die's 234 windows | run 009, 4ae19c0 |
| Scan | 16 chains, full scan | 16 chains of 387 to 481 flops, shift simulated | run 009, 4ae19c0 |
| Coverage | 90% of lines and branches | 99.7% / 99.8% | run 009, 4ae19c0 |

The two DRC checks cover different parts of the die. The router's full rule
check (`flow/drc.tcl`, a stage of every routed build that fails on any
marker) reads the whole die of 22,449 um2 against the router's rules.
Sign-off's DRC deck ran on 47 of the die's 234 windows, about a fifth of the
die, and it does not judge 12 rules that stock blocks break too (run 009).

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

## Release 1.0

Release 1.0 is commit 4ae19c0, tagged `v1.0`. From a clean clone with an
empty build folder, `make signoff SIGNOFF_ARGS="--record -j 8"` took 28
minutes on 8 threads, from the synthesis to `SIGNOFF PASS ipred: 28 passed`,
and `make handoff` then wrote the views and the IR-drop and track-share
reports (run 009, `runs/009-release-1.0.rst`). The views were read back in a
parent die, and `doc/integration.rst` is the integrator's manual. A first
release build of 1422d72 also passed (run 008), but bench runs with other
seeds then found the loop at 14 and 15 edges at a superblock boundary, which
4ae19c0 fixes.

Closed: specification and two reviews, reference model, RTL, bench,
coverage and mutants, derived seven-layer kit, constraints for both modes
with the SRAM derates derived from the kit, synthesis, floorplan, power
grid, scan, placement with the units as `runs/007-closure.rst` shows, clock
trees, repair at both corners, routing, the ECO stage, the router's rule
check, the GDS, the equivalence proof of the placed netlist, sign-off, the
reports and the hand-off views.

Open: hold at FF has 12.0 ps of margin, and the SRAM pins' hold checks rest
on the SRAM's typical-only model; one control mutant survives
and cannot be seen at the ports, and one sequencer branch is unreachable by
a legal input (see `doc/verification.rst`); the loop after a 4 x 4
store-only block whose beats were waiting reaches the 13-cycle bound with no
cycle spare; sign-off's DRC deck covers about a fifth of the die; the TT and
FF views have not been read in a parent, and no parent has routed to the
block.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review, verification |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level bench |
| `tests/` | scan shift and reset simulations of the netlist |
| `scripts/` | kit derivation, table generator, layout and target checks, GDS merge |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `signoff/` | sign-off configuration and the locked limits |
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
make signoff    # the project's own checks, then the sign-off command
make reports    # IR-drop and strap track-share reports from the last sign-off run
make handoff    # GDS, LEF, Liberty per corner, netlist, SPEF and SDC per mode
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```
