# Nosean-CTD

Nosean-CTD is the JPEG XL AC coefficient-token decoder of a 4K60 image
decoder chip. An input unit takes the 128-bit section stream, loads the
entropy tables and hands AC group sections to two decode lanes. Each lane
interleaves the rANS streams of four groups through a four-cycle token
loop and issues up to one token per cycle, and drains decoded varblocks on
its own 64-bit coefficient port. An APB slave on its own clock holds
configuration and status. The block is implemented flat in ASAP7, with
13 SRAMs and full scan in four staggered shift groups. It is signed off at
900 MHz and at 800 MHz on one layout, with its core clock gated (release
1.4).

![Final layout](runs/layout.png)

The picture shows the final layout of run `full-17`, the build of
release 1.4. Each SRAM is outlined and named by its role, the
standard-cell area is coloured by unit (lane 0 dark, lane 1 light), and
the pin groups are marked on the south and west edges. The macros follow
the specification's rows. Lane 0's bit reader, rANS and context logic
lie between its distribution table and its memory row; lane 1's lie
east of them, in the band between lane 0's context map and lane 1's
distribution table, and its rANS logic in the north-east corner, so
lane 1's loop reaches across the die to its context map in the south
row. Lane 0's coefficient unit runs along the west edge down to its
port, lane 1's fills the east end, and the input unit lies around lane
1's context map.

## Status

Release 1.4 (tag `v1.4`) is **signed off at 900 MHz and at 800 MHz on
one layout**. The whole run `full-17` built it with `make signoff` from
an empty build folder in a fresh clone of commit `fc2dbe5` (exit status
0), and the sign-off command gave

    SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nosean_ctd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With `--release` on that build it gave

    SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own script passed in the same run, and the views of both grades
were written and read back (`runs/full-17.rst`). `signoff/pending` is
absent. Release 1.4 differs from 1.3 in the status snapshot crossing: a
core reset no longer changes the held words while a capture can take
them (specification, Section 10.3), and the four-state check of a
netlist sets a flop left unknown by gate-level X-pessimism only where an
exact evaluation of its next state proves the value (`runs/rtl-5.rst`).
Earlier releases are listed in the integration notes, Section 10, with
their run records. Since the release, the interface specification,
Section 5, and the integration notes, Section 3, give the edge by which
the first APB access is taken after the two resets for every order of
their releases, derived from the crossing of release 1.4 and checked in
a directed simulation (`runs/rtl-6.rst`), and the bench's `sparse` run
has a second phase, the `counts` case, whose context map gives each pair
of count contexts its own cluster, so that a count context formed from a
wrong neighbour count changes the decoded output (`runs/bench-3.rst`).
The design and the locked cases are unchanged. The whole run `full-18`,
with `make signoff` from an empty build folder in a fresh clone of
`938f6d5`, repeated the layout of `full-17` byte for byte and gave
SIGNOFF PASS in both grades with the same figures, the `counts` phase
included in the bench and in the gate simulation of both netlists; its
lock check ran on the same clone afterwards and passed
(`runs/full-18.rst`).

The following table gives the targets against `full-17`, for both
grades on the one layout. The own scripts ran on that build in the same
run.

| Target | Limit | 900 MHz (`nosean_ctd-g900`) | 800 MHz (`nosean_ctd`) | Run |
|---|---|---|---|---|
| Power, sustained workload | at most 80.0 mW / 73.0 mW | 61.06 mW | 56.43 mW | full-17 |
| Clock + sequential power | at most 20.0 mW at 900 MHz | 14.44 mW | 12.86 mW | full-17 |
| Macro power (estimate) | -- | 39.22 mW | 36.96 mW | full-17 |
| Core clock, setup at SS with OCV | WNS >= 0 at 1,111 ps / 1,250 ps | +16.7 ps | +155.7 ps | full-17 |
| Hold, func, at SS and FF | >= 0 | +14.7 ps SS, +4.3 ps FF | same | full-17 |
| Hold, shift, at SS and FF | >= 0 | +9.5 ps SS, +5.7 ps FF | same | full-17 |
| Data slew and capacitance | Liberty limits | 300 ps at SS (limit 320); 15.1 fF at FF (limit 23.04) | same | full-17 |
| Clock pin slew at TT | <= 60 ps | 54.3 ps | same | full-17 |
| Port register skew | 5% of the period | 45.2 ps on core_clk at SS (limit 55.6) | 45.2 ps (limit 62.5) | full-17 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 (1.78 Gtokens/s) | 1,980 (1.58 Gtokens/s) | full-17 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists | same | full-17; with the `counts` phase, full-18 |
| Line and branch coverage | >= 90% | 99.8%, 99.7% | same | full-17 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | full-17 |
| Clock gates | -- | 89 gates (528 cells) on 6,962 of 13,010 flops, 53.5%; 14 register-file clock gates | same layout | full-17 |
| Cells | about 47,000 planned | 55,548 synthesized at GROUPS = 4 | same | full-17 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 51.34% placed | same | full-17 |
| SLVT share | <= 35% of cells | 0.8% of 71,473 cells | same layout | own scripts, full-17 |
| Hold buffers | < 10% of cell area | 6.90% (9,930 cells, 723.9 um2) | same layout | own scripts, full-17 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 180 to 181, 13,010 flops | same layout | own scripts, full-17 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | same layout | own scripts, full-17 |
| Four-state check after reset | no unknown control output | passes on RTL, synthesized and final netlist | same layout | own scripts, full-17 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 2.06% VDD, 1.91% VSS at 17.5 mW | same layout | own scripts, full-17 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 0.75% VDD, 1.33% VSS at 61.1 mW | 0.68% VDD, 1.19% VSS at 56.4 mW | full-17 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | same | full-17 |
| Register match with the RTL | proved | passes; 54 next states rest on random runs | same | full-17 |
| Clock-domain crossings | every crossing listed | passes, 129 crossings | same | full-17 |

The macro figures rest on typical-only fakeram views that charge every
clock edge, and are estimates. The block's worst func setup path at SS
at 900 MHz runs from the input unit's word slot register to an arrival
count of lane 0's bit reader.

Open items:

- Against release 1.3, the new layout has more margin in setup at
  900 MHz (+16.7 ps against +5.2), in func hold at FF (+4.3 against
  +2.8) and in shift hold at SS (+9.5 against +4.3), and less in static
  IR in shift (2.06% against 1.49% of VDD), in func IR (1.33% against
  0.78% of VSS at 900 MHz), in clock pin slew (54.3 ps against 49.0) and
  in shift hold at FF (+5.7 ps against +6.5), all within the limits.
  Hold margins of 4 to 6 ps leave little for a difference between the
  block's timing alone and the chip's.
- The workload gives 1,980 tokens per 1,000 cycles at the 800 MHz
  configuration and 1,981 at 900 MHz (goal at least 1,900): a pass or
  table header waits a cycle for `sec_valid` when the producer had none
  presented.
- The bench check of the snapshot crossing uses the ports only, since
  the sign-off bench rejects references into the design. Two-state
  simulation shows a reload under a capture as a zero copy, not as a torn
  word, and on release 1.3 a fall 2 ns ahead of the capture edge does not
  show it. A monitor inside the design, tried outside the bench, also
  failed release 1.3 in the `starved` run, where an abort's core reset
  meets a capture by chance; the port check does not see that case. The
  check finds the capture edge from the copies loading every third APB
  edge, a property of the design rather than of the specification, and
  fails with a message of its own if that changes (`runs/rtl-5.rst`).
- The checks for the hang and the late request after an invalid header
  meet their window at about one abort point in five and one in fourteen
  on release 1.2, so their phase tries four points; a later RTL with
  other timing could pass all four with the fault present.
- The four-state check covers control outputs only: a copy of a netlist
  with the reset of `drain_header_pending` cut passes, since that flop
  reaches no control output in the case.
- With Verilator's random start of registers (`+verilator+rand+reset+2`),
  the bench stops at the first `clk` edge on a lane assertion in about
  half of the seeds. The bench holds `rst_n` low from time 0 without a
  falling edge, so the simulated reset synchronizer keeps its random
  start until that edge. A copy of the bench in which `rst_n` falls at
  1 ps passes every run; the committed bench is unchanged, and the
  sign-off bench starts every register at zero (`runs/bench-2.rst`).
- Outside the sign-off command's checks, Section 9 of the integration
  notes lists: the SRAM views are typical-only models, the distribution
  precision is 9 bits, `GROUPS` is at most 5, and the block has 55,548
  cells against the planned 47,000.
- The tree holds no ECO script or patch outside the flow; the flow's own
  ECO stage is part of every build.

CI: `.ci/run` was run by hand with an empty HOME in a fresh clone of
`938f6d5` (the build's design with the `counts` phase): 7 passed,
0 failed (14 min).

## Repeatability

A stage is rebuilt only when the content of its inputs changes, and its
result depends on the tool versions and the thread count, which is pinned
at 8. The floorplan and the clock step take the SRAMs in the order of
their names, so that no object handle orders the layout. Two fresh
checkouts built side by side at eight threads gave identical
fingerprints at every stage (`runs/repeat-1.rst`), a second machine of
the same kind repeated a whole run byte for byte (`runs/full-8.rst`,
`runs/full-12.rst`), and builds at four and eight threads gave
byte-identical databases (`runs/full-9.rst`, `runs/full-17.rst`), so a
four-thread build gives no second layout. `make fingerprints`, which
`make signoff` runs also when the layout stops short, writes
`build/nosean_ctd-g900/fingerprints.txt`, and each whole run's record
gives it.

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
mutants), the model self-test and the case check, the early sign-off runs of
both grades on the placed database, and the floorplan check.

The flow runs stage by stage: `make synth`, `floorplan`, `global`, `scan`,
`place`, `cts`, `grt`, `route`, `eco`, `final` and `gds`. Each stage saves
a database under `build/nosean_ctd-g900/` and is rebuilt only when the content
of its inputs changes. `make views` writes the hand-off views (GDS, LEF, Liberty
of each mode at SS, TT and FF, netlist, SPEF, the SDC of each mode and the
timing and IR reports) into `build/nosean_ctd-g900/handoff` and reads each
back once, after `make signoff` or the sign-off runs of both grades and
the own checks. The func SDC, Liberty, timing and IR reports depend on the
core clock and lie in a folder per grade (`handoff/nosean_ctd-g900/` and
`handoff/nosean_ctd/` there). `make scan-chains` writes the chain
description in `handoff/`, `make bumps` the feed points in
`signoff/nosean_ctd.bumps.toml`, and `make picture` the layout picture.
`make signoff` rebuilds everything from a clean build folder, writes the
stage fingerprints, runs `signoff run --record` with
`signoff/nosean_ctd-g900.toml` and then `signoff/nosean_ctd.toml` on the
one layout, the own checks, the views and the picture. `make fingerprints`
writes the fingerprints of the stages built so far. The own checks alone
are `make own-checks`, and `make own-checks-negative` shows each failing
on a bad input. The test
cases are regenerated with `python3 tests/gen_cases.py`.
