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

The picture shows the final layout of run `full-2`. Each SRAM is outlined
and named by its role, the standard-cell area is shaded by unit (lane 0
dark, lane 1 light), and the pin groups are marked on the south and west
edges. The macros follow the specification's rows: each lane's
distribution table lies on its side with its other memories in the row
below, and the input buffer stands in the south row. Lane 0's loop lies
between its two rows. The placer put much of lane 1's rANS and context
logic at the east end, north of its own distribution table, and lane 0's
coefficient unit along the west edge down to its port.

## Status

The block is **not signed off**. The whole run `full-2` rebuilt the
block from a clean build folder, through the ECO stage and the GDS, and
ran the sign-off command on every check with `--record`. It gave
`SIGNOFF FAIL nosean_ctd (not signed off): 25 passed; failed: crossings,
clocks, record; open: rtl`. The record failure only asked for its
pending row to go, which is done. Three items stay open in
`signoff/pending`:

- `crossings`: three scan chains ended on APB registers and one on a
  synchroniser source, so their `scan_out` ports became crossings. The
  stitcher has since been changed to end every chain on a core flop that
  no other domain reads (commit `4b643f6`), which is not yet run through
  the whole flow.
- `clocks`: one register clock pin has 105.3 ps of slew at TT against
  60 ps, where the tree builder hung the register on a branch net.
- `rtl`: the register-by-register match of the final netlist with the RTL
  still differs in 1,286 of 12,943 next states after three attempts
  (`runs/rtl-1.rst`). `equiv` and the gate simulations of both netlists
  pass.

Slack, slew, IR, DRC, LVS, routing and every function check pass in both
modes. The RTL is frozen at `GROUPS` = 4, and the outline is fixed at
52% utilization (specification, Section 8.1). Two RTL changes followed
the freeze, each removing a register bit that holds no information, for
the register match (`runs/rtl-1.rst`).

The following table gives the targets against the measured results.
Figures of `full-2` come from the flow of commit `a3d705a` with the
sign-off configuration of commit `978e8e1`, and the own scripts ran on
that build. The hand-off views of that build were written and read back
in the same run, and agreed with the sign-off slack within 0.5 ps.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 800 MHz, WNS >= 0 | +12.0 ps | full-2 |
| Hold, func, at SS and FF | >= 0 | +28.3 ps SS, +5.1 ps FF | full-2 |
| Hold, shift, at SS and FF | >= 0 | +5.6 ps SS, +6.3 ps FF | full-2 |
| Data slew and capacitance | Liberty limits | worst 296.0 ps SS, 302.2 ps FF against 320 ps | full-2 |
| Clock pin slew at TT | <= 60 ps | 105.3 ps on one of 12,836 pins | full-2 |
| Port register skew | 5% of the period | 44.0 ps on core_clk at SS (limit 62.5) | full-2 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 | full-2 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists from 4 starts | full-2 |
| Line and branch coverage | >= 90% | 99.8%, 99.7% | full-2 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | full-2 |
| Cells | about 47,000 planned | 60,397 synthesized at GROUPS = 4 | full-2 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 52.11% placed | full-2 |
| SLVT share | <= 35% of cells | 0.2% of 72,244 cells | own scripts, full-2 |
| Hold buffers | < 10% of cell area | 4.26% (6,209 cells, 452.6 um2) | own scripts, full-2 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, 12,825 flops | own scripts, full-2 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | own scripts, full-2 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.82% VDD, 1.64% VSS at 16.8 mW | own scripts, full-2 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 1.39% VDD, 1.43% VSS at 90.8 mW | full-2 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | full-2 |
| Register match with the RTL | proved | 1,286 of 12,943 next states differ | full-2, rtl-1 |
| Clock-domain crossings | every crossing listed | 3 unlisted, 1 synchroniser source at a port | full-2 |
| Sign-off | SIGNOFF PASS | 25 checks pass; crossings, clocks, rtl open | full-2 |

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
