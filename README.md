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

The routed block gives `SIGNOFF PASS` (run 005, commit fa5ca4a), and the
project's own checks pass. The outline has been fixed since the RTL freeze,
and the store-only record was added after it for a review finding (see
`doc/plan.rst`, Floorplan, and `doc/design_review.rst`).
SRAM timing, power and drop rest on the SRAM's typical-only model and are
estimates.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +29.6 ps slack | run 005, fa5ca4a |
| Hold at SS and FF | no violation | +40.8 ps (SS), +13.3 ps (FF) | run 005, fa5ca4a |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`, workload); 13 after a store-only block (`store_only` run) | run 005, fa5ca4a |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 005, fa5ca4a |
| Size | about 50,000 instances | 42,264 standard cells + 8 SRAMs synthesized, 48,436 placed | run 005, fa5ca4a |
| Utilization at the floorplan | 56% | 56.0% at the RTL freeze; 55.8% with the outline held since (61.2% routed) | run 005, fa5ca4a |
| Die aspect | 1.4:1 | 177.28 x 126.63 um, 1.400 | run 005, fa5ca4a |
| M6 / M7 strap track share | at most 20% / 30% | 11.5% / 15.5% | run 005, fa5ca4a |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 005, fa5ca4a |
| Static IR drop | 3% per rail | 2.05% (estimate) | run 005, fa5ca4a |
| SLVT share | at most 25% of cells | 0% | run 005, fa5ca4a |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 005, fa5ca4a |
| Scan | 16 chains, full scan | 16 chains of 387 to 481 flops, shift simulated | run 005, fa5ca4a |
| Coverage | 90% of lines and branches | 99.7% / 99.6% | run 005, fa5ca4a |

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

## Status

Closed: specification and review, reference model, RTL, bench, coverage and
mutants, derived seven-layer kit, constraints for both modes, synthesis,
floorplan, power grid, scan, placement, clock trees, repair at both corners,
routing, the GDS, the equivalence proof of the placed netlist and sign-off.

Open: hold at FF has 13.3 ps of margin; two control mutants survive (see
`doc/verification.rst`); the loop after a 4 x 4 store-only block whose beats
were waiting reaches the 13-cycle bound with no cycle spare; the hand-off
views (`make handoff`) have not been read by a parent level yet.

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
make gds final  # clock trees, repair, routing, GDS and reports
make signoff    # the project's own checks, then the sign-off command
make handoff    # GDS, LEF, Liberty per corner, netlist, SPEF and SDC
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```
