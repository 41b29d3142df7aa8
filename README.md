# Nosean-CTD

Nosean-CTD is the JPEG XL AC coefficient-token decoder of a 4K60 image
decoder chip. An input unit takes the 128-bit section stream, loads the
entropy tables and hands AC group sections to two decode lanes. Each lane
interleaves the rANS streams of four groups through a four-cycle token
loop and issues up to one token per cycle, and drains decoded varblocks on
its own 64-bit coefficient port. An APB slave on its own clock holds
configuration and status. The block is implemented flat in ASAP7 at
800 MHz, with 13 SRAMs and full scan in four staggered shift groups.

![Placed layout](runs/place.png)

The picture is the placed design of run `place-5`: lane 0 in the north
half and lane 1 in the south half, each distribution table lying on its
side above its loop, the lane's other memories below, and the input
buffer in the south channel.

## Status

The block is **not signed off**. The RTL, the testbench and the flow
through placement are complete at full size and pass CI. Scan stitching
into 72 chains, the clock trees and global routing are scripted; detailed
routing, GDS and the whole sign-off run are the next work.

The following table gives the targets against the measured results, with
the run that made each figure (described in `runs/`). The placement
figures come from commit `6976e86` (run `place-5`). The bench, coverage,
mutant and gate-simulation figures, and those of the own scripts on the
clock-tree database, come from the RTL of commit `3ddcc2f`, which differs
from `6976e86` only in the token counter.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 800 MHz, WNS >= 0 | -0.5 ps placed, ideal clocks | place-5 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 | bench-1 |
| Bench runs | 12 pass | 12 pass | bench-1 |
| Line and branch coverage | >= 90% | 99.5%, 99.3% | mutants-2 |
| Mutants caught | 26 of 30, 14 of 20 | 25 of 30, 19 of 20 (open) | mutants-2 |
| Cells | about 47,000 planned | 60,476 synthesized at GROUPS = 4 | synth-1 |
| Outline | 1.6:1 at 52% utilization | 266.112 x 166.320 um core, 52.1% | place-5 |
| SLVT share | <= 35% of cells | 0.0% placed, 0.2% after the clock tree | place-5 |
| Hold buffers | < 10% of cell area | 3.7% after the clock tree, before routing | own scripts |
| Hold at SS and FF | >= 0 | not yet measured on a routed design | -- |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, groups 3,209/3,209/3,208/3,208, shift simulation passes before routing | own scripts |
| Static IR in shift | <= 3% per rail at 1.25 x power | 3.41% VDD, 3.60% VSS before routing (open) | own_ir_shift |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | not yet measured | -- |
| Sign-off | SIGNOFF PASS | lock, design, bench pass; rest not run | -- |

Open items stand in `signoff/pending`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface specification, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` the SRAM models |
| `model/` | bit-exact reference model and encoder |
| `tests/` | case generator, generated cases, CI script |
| `tb/` | self-checking top-level testbench |
| `constraints/` | `func.sdc`, `shift.sdc` and the pin order |
| `flow/` | Tcl flow library, stage by stage |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `runs/` | run table, run records and the layout picture |

## Tools

The project needs the installed sign-off command `signoff`, which judges
the design (only its SIGNOFF PASS is a sign-off), and Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Python 3 runs the
model and the case generator, with the standard library only.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the sign-off function checks (lock, design, bench, coverage,
mutants), the model self-test and the case check, the flow through global
placement with its constraint and supply checks, the early sign-off run on
the placed database, and the floorplan check.

Other targets: `make synth`, `make floorplan`, `make place`, `make report`,
`make check-floorplan`, and the project's own checks `make own-checks` and
`make own-checks-negative` (scan shift simulation, four-state reset check,
metrics and IR drop in shift). Each stage saves a database under
`build/nosean_ctd/` and is rebuilt only when the content of its inputs
changes. The test cases are regenerated with `python3 tests/gen_cases.py`.
