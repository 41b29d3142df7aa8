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

The picture shows the final layout of run `full-6`. Each SRAM is outlined
and named by its role, the standard-cell area is shaded by unit (lane 0
dark, lane 1 light), and the pin groups are marked on the south and west
edges. The macros follow the specification's rows: each lane's
distribution table lies on its side with its other memories in the row
below, and the input buffer stands in the south row. Lane 0's loop lies
between its two rows. The placer put much of lane 1's rANS and context
logic at the east end, north of its own distribution table, and lane 0's
coefficient unit along the west edge down to its port.

## Status

The block is **signed off**, and release 1.0.1 is the tag `v1.0.1`. The
whole run `full-6` rebuilt the block with `make signoff` from an empty
build folder in a fresh checkout of commit `07f61f9`, at eight threads:
every stage, both ECO steps routed at the first attempt, the sign-off
command with `--record`, the own scripts, the views and the picture. It
gave `SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record` (`runs/full-6.rst`), and every
own script passed. The sign-off command with `--release` on that build
gave `SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` (`runs/release-1.0.1.rst`).
`signoff/pending` is empty.

Release 1.0 (tag `v1.0`, run `full-5`) could not be rebuilt on another
machine: the ECO stage's incremental routing stopped on a scan enable
pin (DRT-1231) in each of its three retries. The cause is in
`runs/eco-4.rst`. The router joins many scan-flop pins by an M2 wire over
the pin's M2 strap, away from its access point, and the incremental
router stops where one of its windows holds such a joint but no access
point of the pin. From commit `07f61f9` the ECO stage routes again only
the nets on changed cells and every net with such a joint near them, and
has no retry. The changed stage routed without a retry and with no
router violation on three layouts built here (`eco-4` A and B, and
`full-6`). On layout B the sign-off command's slack and electrical checks
passed, and its routing check found one corner-spacing violation that
the main detailed route had left, which the router's own count missed
and the ECO stage does not touch. That violation is open for layout B.

The one miss of `full-4`, the slew of the `test_mode` select net of the
clock multiplexers (321.7 ps against 320 ps), closed when the ECO
stage's func repair lifted the case analysis of `scan_en` and
`test_mode` as placement does (commit `d25c2e9`, run `eco-3`): the
worst data slew at SS is now 301.1 ps. The RTL is frozen at `GROUPS` =
4, and the outline is fixed at 52% utilization (specification, Section
8.1). Two RTL changes followed the freeze, each removing a register bit
that holds no information, for the register match (`runs/rtl-1.rst`).

What stays open is outside the sign-off command's checks and is listed
under Section 9 of the integration notes: the SRAM views are
typical-only models, the distribution precision is 9 bits, `GROUPS` is
at most 5, and the block has 60,570 cells against the planned 47,000.

The following table gives the targets against the measured results.
Figures of `full-6` come from commit `07f61f9`, and the own scripts ran
on that build in the same run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with OCV | 800 MHz, WNS >= 0 | +27.4 ps | full-6 |
| Hold, func, at SS and FF | >= 0 | +21.3 ps SS, +5.0 ps FF | full-6 |
| Hold, shift, at SS and FF | >= 0 | +5.4 ps SS, +6.8 ps FF | full-6 |
| Data slew and capacitance | Liberty limits | 297.2 ps at SS (limit 320); 19.26 fF at FF (limit 23.04) | full-6 |
| Clock pin slew at TT | <= 60 ps | 33.8 ps | full-6 |
| Port register skew | 5% of the period | 38.4 ps on core_clk at SS (limit 62.5) | full-6 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 | full-6 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists from 4 starts | full-6 |
| Line and branch coverage | >= 90% | 99.8%, 99.7% | full-6 |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | full-6 |
| Cells | about 47,000 planned | 60,570 synthesized at GROUPS = 4 | full-6 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 52.15% placed | full-6 |
| SLVT share | <= 35% of cells | 0.2% of 72,652 cells | own scripts, full-6 |
| Hold buffers | < 10% of cell area | 4.41% (6,461 cells, 471.0 um2) | own scripts, full-6 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, 12,868 flops | own scripts, full-6 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | own scripts, full-6 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.55% VDD, 1.51% VSS at 16.9 mW | own scripts, full-6 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 1.40% VDD, 1.64% VSS at 91.0 mW | full-6 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | full-6 |
| Register match with the RTL | proved | passes; 54 multiplier bits rest on random runs | full-6 |
| Clock-domain crossings | every crossing listed | passes, 129 crossings | full-6 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 N/A | full-6 |

## Repeatability

A stage is rebuilt only when the content of its inputs changes, and its
result depends on the tool versions, the thread count (pinned at 8) and,
in releases 1.0 and 1.0.1, on memory addresses. Synthesis gives the same
netlist on every machine and thread count tried. The floorplan of `v1.0`
and `v1.0.1` takes each lane's two assembly register files in the order
of their object handles, so the two swap places from run to run, even on
one machine at eight threads. Later commits order them, and the clock
step's SRAM taps, by name; no whole run has been made of that change
yet. Placement also depends on the thread count.
Layouts therefore differ between rebuilds, and the sign-off result must
not rest on an exact repeat. `make fingerprints`, which `make signoff`
runs also when the layout stops short, writes
`build/nosean_ctd/fingerprints.txt`: cells, area, HPWL, wire length,
vias, worst func setup and hold, and hashes of the netlist and of the
DEF without its date, for every stage. Each whole run's record gives it,
so that a rebuild elsewhere shows the first stage that differs.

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
folder, writes the stage fingerprints, runs `signoff run
signoff/nosean_ctd.toml --record`, the own checks, the views and the
picture. `make fingerprints` writes the fingerprints of the stages built
so far. The own checks alone are `make own-checks`, and
`make own-checks-negative` shows each failing on a bad input. The test
cases are regenerated with `python3 tests/gen_cases.py`.
