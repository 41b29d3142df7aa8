# Nosean-CTD

Nosean-CTD is the JPEG XL AC coefficient-token decoder of a 4K60 image
decoder chip. An input unit takes the 128-bit section stream, loads the
entropy tables and hands AC group sections to two decode lanes. Each lane
interleaves the rANS streams of four groups through a four-cycle token
loop and issues up to one token per cycle, and drains decoded varblocks on
its own 64-bit coefficient port. An APB slave on its own clock holds
configuration and status. The block is implemented flat in ASAP7 at
800 MHz, with 13 SRAMs and full scan in four staggered shift groups.

![Routed layout](runs/layout.png)

The picture shows M3 to M6 of the routed GDS of run `eco-1`: lane 0 in
the north half and lane 1 in the south half, each distribution table lying
on its side above its loop, the lane's other memories below it, and the
input buffer in the south channel. The SRAMs are the open rectangles.

## Status

The block is **not signed off**. The RTL is frozen at `GROUPS` = 4 (RTL of
commit `3ddcc2f`). The outline is fixed from the placement of the frozen
RTL: 10,093 um2 of standard cells with taps and 12,954 um2 of macros give
52.1% utilization in a 266.112 x 166.320 um core, inside a 269.568 x
168.480 um die, both 1.6:1 (specification, Section 8.1). The full-size
design is routed, streamed and judged by a whole sign-off run (`full-1`).
It passed 23 checks once the structure and crossing lists were written,
and failed four: hold on scan links (by up to 28 ps in shift), the slew of
one shift phase gate, the register-by-register match of the final netlist
with the RTL (`rtl`), and the record of figures, which needs a recorded
run. The scripted ECO stage (`eco-1`) then cleared the first two: slack
and slew pass in both modes at every corner on the ECO layout. The `rtl`
and `record` items stand in `signoff/pending`, and no whole run has yet
been made on the ECO layout.

The following table gives the targets against the measured results, with
the run that made each figure (described in `runs/`). Figures of `full-1`
come from the `route-2` database of commit `b17fba5`, finished by the
final step of commit `d50c204` without the ECO stage. Figures of `eco-1`
come from the ECO stage of commit `2d7e700` on that database. The bench
and mutant figures come from the RTL of commit `3ddcc2f` with the bench of
commit `9e75980`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 800 MHz, WNS >= 0 | +31.0 ps routed, extracted | eco-1 |
| Hold, func, at SS and FF | >= 0 | +27.2 ps SS, +5.5 ps FF (-5.1 ps before the ECO) | eco-1 |
| Hold, shift, at SS, TT and FF | >= 0 | +6.5 ps SS, +9.1 ps TT, +6.1 ps FF (-27.9 ps SS before the ECO) | eco-1 |
| Clock and data slew | Liberty and SDC limits | worst 318.5 ps against 320 ps (377 ps on a phase gate before the ECO) | eco-1 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 | bench-1 |
| Bench runs | 12 pass | 12 pass on RTL, synthesized and final netlists | full-1 |
| Line and branch coverage | >= 90% | 99.5%, 99.3% | full-1 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | mutants-3 |
| Cells | about 47,000 planned | 60,476 synthesized at GROUPS = 4 | synth-1 |
| Outline | 1.6:1 at 52% utilization | 266.112 x 166.320 um core, 52.1% placed | place-6 |
| SLVT share | <= 35% of cells | 0.1% | own scripts, full-1 |
| Hold buffers | < 10% of cell area | 3.9% (5,671 cells, 413.4 um2) | own scripts, eco-1 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, groups of 3,209/3,209/3,208/3,208 | own scripts, full-1 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, 362 shifts a group | own scripts, eco-1 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.51% VDD, 1.72% VSS at 16.9 mW | own scripts, full-1 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 1.40% VDD, 1.50% VSS at 90.7 mW | full-1 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | full-1 |
| Sign-off | SIGNOFF PASS | 23 checks pass in full-1; slack and electrical then pass on the ECO layout; rtl and record open | full-1, eco-1 |

Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the SRAM models |
| `model/` | bit-exact reference model and encoder |
| `tests/` | case generator, generated cases, own check scripts, CI script |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` and the pin order |
| `flow/` | Tcl flow library, stage by stage |
| `signoff/` | sign-off configuration, locked limits, bump feed points, pending list |
| `handoff/` | scan chain description of the final layout |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed sign-off command `signoff`, which judges
the design (only its SIGNOFF PASS is a sign-off), and Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 runs the
model, the case generator and the own check scripts, with the standard
library only.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the flow through global placement with its constraint and supply
checks, the sign-off function checks (lock, design, bench, coverage,
mutants), the model self-test and the case check, the early sign-off run on
the placed database, and the floorplan check.

The flow runs stage by stage: `make synth`, `floorplan`, `global`, `scan`,
`place`, `cts`, `grt`, `route`, `eco`, `final` and `gds`. Each stage saves
a database under `build/nosean_ctd/` and is rebuilt only when the content
of its inputs changes. `make views` writes the hand-off views (LEF,
Liberty at SS and FF, netlist, SPEF and the SDC of each mode),
`make scan-chains` the chain description in `handoff/`, `make bumps` the
feed points in `signoff/nosean_ctd.bumps.toml`, and `make picture` the
layout picture. `make signoff` rebuilds everything from a clean build
folder, runs `signoff run signoff/nosean_ctd.toml` and then the own
checks. The own checks alone are `make own-checks`, and
`make own-checks-negative` shows each failing on a bad input. The test
cases are regenerated with `python3 tests/gen_cases.py`.
