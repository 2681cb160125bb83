# ipred: directional intra prediction unit

`ipred` predicts intra samples for an AV2-class video decoder. It takes block
mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns a row or column
of eight predicted samples per cycle to the reconstruction adder: 129
directional angles with wide-angle remapping, four reference lines, DC and
smooth, 4:2:0 at 8 or 10 bits. It is one hardened block on ASAP7 with the
metal stack cut to M1 to M7, clocked at 909 ps (1.1 GHz).

![routed block](runs/layout.png)

The routed block gives `SIGNOFF PASS` (run 004, commit a07a734), and the
project's own checks pass. The RTL is frozen (see `doc/plan.rst`, Floorplan).
SRAM timing, power and drop rest on the SRAM's typical-only model and are
estimates.

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock, setup at SS with OCV | 909 ps | +27.7 ps slack | run 004, a07a734 |
| Hold at SS and FF | no violation | +25.2 ps (SS), +8.5 ps (FF) | run 004, a07a734 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`) | run 004, a07a734 |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | run 004, a07a734 |
| Size | about 50,000 instances | 42,792 cells + 8 SRAMs synthesized, 47,864 placed | run 004, a07a734 |
| Utilization at the floorplan | 56% | 56.0% (61.5% routed) | run 004, a07a734 |
| Die aspect | 1.4:1 | 177.28 x 126.63 um, 1.400 | run 004, a07a734 |
| M6 / M7 strap track share | at most 20% / 30% | 11.5% / 15.5% | run 004, a07a734 |
| Feed points on the M7 straps | 40 um pitch | 40 um, 15 per rail | run 004, a07a734 |
| Static IR drop | 3% per rail | 2.05% (estimate) | run 004, a07a734 |
| SLVT share | at most 25% of cells | 0% | run 004, a07a734 |
| Layers | M1 to M7 only | no shape on M8, M9, V7, V8 in the GDS | run 004, a07a734 |
| Scan | 16 chains, full scan | 16 chains of 387 to 491 flops, shift simulated | run 004, a07a734 |
| Coverage | 90% of lines and branches | 99.5% / 99.4% | run 004, a07a734 |

The locked limits give a planned size of 100,000 cells, which sign-off's
size check uses; the statement of work plans about 50,000 instances, which
is the figure above.

## Status

Closed: specification and review, reference model, RTL, bench, coverage and
mutants, derived seven-layer kit, constraints for both modes, synthesis,
floorplan, power grid, scan, placement, clock trees, repair at both corners,
routing, the GDS, the equivalence proof of the placed netlist and sign-off.

Open: hold at FF has only 8.5 ps of margin; three control mutants survive
(see `doc/verification.rst`); the hand-off views (`make handoff`) have not
been read by a parent level yet.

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
