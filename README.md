# Nosean-CTD

Nosean-CTD is the JPEG XL AC coefficient-token decoder of a 4K60 image
decoder chip. An input unit takes the 128-bit section stream, loads the
entropy tables and hands AC group sections to two decode lanes. Each lane
interleaves the rANS streams of four groups through a four-cycle token
loop and issues up to one token per cycle, and drains decoded varblocks on
its own 64-bit coefficient port. An APB slave on its own clock holds
configuration and status. The block is implemented flat in ASAP7 at
800 MHz, with 13 SRAMs and full scan in four staggered shift groups.

![Final layout](runs/layout.png)

The picture shows the final layout of run `full-4`. Each SRAM is outlined
and named by its role, the standard-cell area is shaded by unit (lane 0
dark, lane 1 light), and the pin groups are marked on the south and west
edges. The macros follow the specification's rows: each lane's
distribution table lies on its side with its other memories in the row
below, and the input buffer stands in the south row. Lane 0's loop lies
between its two rows. The placer put much of lane 1's rANS and context
logic at the east end, north of its own distribution table, and lane 0's
coefficient unit along the west edge down to its port.

## Status

The block is **not signed off**. The whole run `full-4` rebuilt the
block from a clean build folder at commit `51a7f43`, through the ECO
stage and the GDS, and ran the sign-off command on every check with
`--record`. It gave `SIGNOFF FAIL nosean_ctd (not signed off): 27 passed;
failed: electrical`. One item stays open in `signoff/pending`:

- `electrical`: seven pins of one net, the `test_mode` select of the clock
  multiplexers, reach 321.7 ps of slew at SS against 320 ps. The tree
  step moves the multiplexers after the only repair that sees the net,
  since later repairs take it as constant under case analysis. The ECO
  stage now repairs it as placement does (commit `d25c2e9`). On the ECO
  stage run again with that change, OpenSTA gives 259.1 ps at the worst
  pin, but the sign-off command has not yet judged it (`runs/full-4.rst`).

The register match with the RTL (`rtl`), the clock-domain crossings and
the clock pin slew, open after `full-2`, pass in `full-4`. Slack, IR, DRC,
LVS, routing and every function check pass in both modes. The RTL is
frozen at `GROUPS` = 4, and the outline is fixed at 52% utilization
(specification, Section 8.1). Two RTL changes followed the freeze, each
removing a register bit that holds no information, for the register
match (`runs/rtl-1.rst`). Release 1.0 is not tagged, because the
electrical item is open.

The following table gives the targets against the measured results.
Figures of `full-4` come from commit `51a7f43`, and the own scripts ran
on that build. The hand-off views of that build were written and read
back in the same run, and agreed with the sign-off slack within 0.1 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 800 MHz, WNS >= 0 | +40.2 ps | full-4 |
| Hold, func, at SS and FF | >= 0 | +29.4 ps SS, +5.5 ps FF | full-4 |
| Hold, shift, at SS and FF | >= 0 | +5.3 ps SS, +5.8 ps FF | full-4 |
| Data slew and capacitance | Liberty limits | 321.7 ps SS on 7 pins of one net against 320 ps; 315.5 ps FF | full-4 |
| Clock pin slew at TT | <= 60 ps | 35.0 ps | full-4 |
| Port register skew | 5% of the period | 37.1 ps on core_clk at SS (limit 62.5) | full-4 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 | full-4 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists from 4 starts | full-4 |
| Line and branch coverage | >= 90% | 99.8%, 99.7% | full-4 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | full-4 |
| Cells | about 47,000 planned | 60,570 synthesized at GROUPS = 4 | full-4 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 52.16% placed | full-4 |
| SLVT share | <= 35% of cells | 0.2% of 72,163 cells | own scripts, full-4 |
| Hold buffers | < 10% of cell area | 4.08% (5,950 cells, 433.8 um2) | own scripts, full-4 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, 12,868 flops | own scripts, full-4 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | own scripts, full-4 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.55% VDD, 1.60% VSS at 16.9 mW | own scripts, full-4 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 1.39% VDD, 1.44% VSS at 91.1 mW | full-4 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | full-4 |
| Register match with the RTL | proved | passes; 54 multiplier bits rest on random runs | full-4 |
| Clock-domain crossings | every crossing listed | passes, 129 crossings | full-4 |
| Sign-off | SIGNOFF PASS | 27 checks pass; electrical fails | full-4 |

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
of its inputs changes. `make views` writes the hand-off views (GDS, LEF, Liberty
of each mode at SS, TT and FF, netlist, SPEF, the SDC of each mode and the
timing and IR reports) into `build/nosean_ctd/handoff` and reads each
back once, after `make signoff` or a sign-off run and the own checks,
`make scan-chains` the chain description in `handoff/`, `make bumps` the
feed points in `signoff/nosean_ctd.bumps.toml`, and `make picture` the
layout picture. `make signoff` rebuilds everything from a clean build
folder, runs `signoff run signoff/nosean_ctd.toml --record`, the own
checks, the views and the picture. The own checks alone are `make own-checks`, and
`make own-checks-negative` shows each failing on a bad input. The test
cases are regenerated with `python3 tests/gen_cases.py`.
