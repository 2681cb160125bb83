# ipred: directional intra prediction unit

`ipred` predicts intra samples for an AV2-class video decoder. It takes block
mode records from the entropy decoder, keeps four reference lines of
reconstructed edge samples in eight SRAM banks, and returns a row or column
of eight predicted samples per cycle to the reconstruction adder: 129
directional angles with wide-angle remapping, four reference lines, DC and
smooth, 4:2:0 at 8 or 10 bits. It is one hardened block on ASAP7 with the
metal stack cut to M1 to M7, clocked at 909 ps (1.1 GHz).

![placed block](runs/layout.png)

The block is **not signed off**. It is placed on its floorplan; clock tree,
routing and the sign-off run are the next work (see Status).

## Targets and results

| Target | Required | Measured | Run, commit |
|---|---|---|---|
| Core clock | 909 ps at SS with OCV | WNS -26 ps after placement, ideal clocks (estimate) | run 002, 2f07da7 |
| Loop latency, blocks up to 8 x 8 | at most 13 cycles | 12 cycles (`bench_loop_cycles`) | bench `workload`, 17edd3d |
| Back-to-back 8 x 8 luma | at most 21 cycles | 20 cycles (`bench_cycles_8x8`) | bench `workload`, 17edd3d |
| Size | about 50,000 instances | 42,792 standard cells + 8 SRAMs (first synthesis 42,675) | run 002, 2f07da7 |
| Utilization at the floorplan | 56% | 56.0% | run 002, 2f07da7 |
| Die aspect | 1.4:1 | 1.400 | run 002, 2f07da7 |
| M6 / M7 strap track share | at most 20% / 30% | 15.8% / 19.2% | run 002, 2f07da7 |
| Feed points on M7 | 40 um pitch | 40 um, 15 per rail | run 002, 2f07da7 |
| SLVT share | at most 25% of cells | 0% | run 002, 2f07da7 |
| Layers | M1 to M7 only | derived kit, routing limited to M2 to M7 | run 002, 2f07da7 |
| Static IR drop | 3% per rail | not yet measured | |
| Hold at SS and FF | no violation | not yet measured (no clock tree) | |

## Status

Closed: specification and review, reference model, full RTL, self-checking
bench, derived seven-layer kit, constraints for both modes, synthesis, the
designed floorplan, power grid, scan swap and stitching, global placement,
placed-design checks and the equivalence proof of the placed netlist.

Open: clock trees, timing repair at both corners, routing, the GDS, the
sign-off run and the scripts that judge what it does not. Items that fail
stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `model/`, `tb/` | reference model and top-level testbench |
| `scripts/` | kit derivation, table generator, floorplan check |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | layout scripts, one per stage |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | run table, run records, layout picture |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The build needs the installed ASAP7 platform (`$FLOW_HOME`), the synthesis,
layout, simulation and equivalence tools listed in `tools/README.rst`,
OpenROAD for pictures, Verilator, and the `signoff` command, which is the
project's sign-off. Results go to `build/`.

```
make kit        # seven-layer kit derived from the installed platform
make syn        # synthesis
make place      # floorplan, macros, pins, taps, grid, scan, placement
make checks     # placed-design checks in both modes
make equiv      # placed netlist proved equal to the RTL
make bench      # sign-off's lock, design, bench and mutants checks
```

The test command, which CI runs through `.ci/run`, is:

```
make ci
```
