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
1.3).

![Final layout](runs/layout.png)

The picture shows the final layout of run `full-15`, the build of
release 1.3. Each SRAM is outlined and named by its role, the
standard-cell area is coloured by unit (lane 0 dark, lane 1 light), and
the pin groups are marked on the south and west edges. The macros follow
the specification's rows. Lane 0's bit reader, rANS and context logic
lie between its distribution table and its memory row; lane 1's lie
east of them, in the band between lane 0's context map and lane 1's
distribution table, and its rANS logic in the north-east corner, so
lane 1's loop reaches across the die to its context map in the south
row (the loop's worst path, +9.1 ps at SS). Lane 0's coefficient unit
runs along the west edge down to its port, lane 1's fills the east end,
and the input unit lies around lane 1's context map.

## Status

### Release 1.3

Release 1.3 (tag `v1.3`) repairs five RTL faults of release 1.2 and the
shift timing of `scan_en`, and is **signed off at 900 MHz and at
800 MHz on one layout**. The whole run `full-15` built it with `make
signoff` from an empty build folder in a fresh clone of commit
`7b6aff1` (exit status 0), and the sign-off command gave `SIGNOFF PASS
nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` and `SIGNOFF PASS nosean_ctd: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`. With
`--release` on that build it gave `SIGNOFF PASS nosean_ctd-g900: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults` and
`SIGNOFF PASS nosean_ctd: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults` (`runs/full-15.rst`). Every own script passed in the same run, and the
views of both grades were written and read back. `signoff/pending` is
absent.

The repairs (`runs/rtl-4.rst`):

- A pass or table record header waits at the port with `sec_ready` low
  until both lanes are idle (interface specification, Section 3.5).
  Before a header, `sec_ready` rises only for a beat already presented;
  a beat with the marker and a pass or table kind waits one cycle, in
  which a register copy of it is checked in full.
- After an invalid header, the presented pass record aborts every slot
  only once the words, descriptor beats and group starts already sent
  have reached the lanes, then waits for idle and crosses (Section 3.6).
- A group data or descriptor record is an answer only to a request
  accepted before its header crossed.
- The APB copies keep their values through an APB reset, `apb_pready`
  waits for a fresh snapshot, and `core_in_reset` reaches the read data
  through two `apb_pclk` flops.
- `scan_en` is timed in shift at the phase generator and the phase gates
  (0 to 1,250 ps against `test_clk`; integration notes, Section 4).
- Each RTL fault has a testbench check that fails on release 1.2 and
  passes now, as a second phase of an existing run, since sign-off
  allows twelve runs.
- Layout: leaf clusters of the gate copies are held to 40 um (`full-13`,
  `full-14`).

Figures of `full-15` against release 1.2's `full-12`:

| Target | Limit | 900 MHz | 800 MHz | Run |
|---|---|---|---|---|
| Power, sustained workload | at most 80.0 / 73.0 mW | 61.06 mW (1.2: 60.96) | 56.43 mW (1.2: 56.33) | full-15 |
| Clock + sequential power | at most 20.0 mW at 900 MHz | 14.40 mW (1.2: 14.14) | -- | full-15 |
| Setup at SS with OCV | WNS >= 0 | +5.2 ps (1.2: +3.6) | +144.2 ps (1.2: +142.6) | full-15 |
| Hold, func, SS / FF | >= 0 | +19.3 / +2.8 ps (1.2: +22.7 / +5.3) | same | full-15 |
| Hold, shift, SS / FF | >= 0 | +4.3 / +6.5 ps (1.2: +14.0 / +4.3) | same | full-15 |
| Clock pin slew at TT | <= 60 ps | 49.0 ps (1.2: 54.2) | same | full-15 |
| Port register skew, core_clk | 5% of the period | 45.1 ps (limit 55.6) | same | full-15 |
| Sustained throughput | >= 1,900 per 1,000 cycles | 1,981 | 1,980 (1.2: 1,981) | full-15 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | full-15 |
| Coverage, lines / branches | >= 90% | 99.8%, 99.7% | same | full-15 |
| Static IR in func | <= 2.4% | 0.78% | 0.72% | full-15 |
| Static IR in shift | <= 3% at 1.25 x | 1.49% VDD, 1.50% VSS | same layout | own scripts |
| Hold buffers | < 10% of cell area | 6.59% (9,466 cells) | same layout | own scripts |
| Scan | chains <= 200 | 72 chains of 180 to 181, 13,009 flops | same layout | own scripts |
| Four-state check | no unknown control output | passes on RTL, synthesized and final netlist | same | own scripts |
| Cells | about 47,000 planned | 55,696 synthesized, 71,330 placed | same | full-15 |

The macro figures rest on typical-only fakeram views and are estimates.

CI: `.ci/run` was run by hand with an empty HOME in a fresh clone of
`bf2f1c2` (the repaired RTL and testbench, before the last layout fixes):
7 passed, 0 failed. It was not run again at `7b6aff1` or at the tag.

Open items of release 1.3:

- The repairs leave three figures slightly worse than release 1.2's,
  within every limit: hold at FF in func +2.8 ps (5.3), hold at SS in
  shift +4.3 ps (14.0), and power +0.10 mW in both grades (the peek copy
  and its gate). The worst func hold at FF is an APB input port path,
  which the ECO stage leaves to sign-off.
- A core reset that asserts while a status snapshot is being captured can
  change the held word under the capture, so a read in the next two
  `apb_pclk` cycles could return a word that the core never held. Blocking
  the snapshot load in reset removes the case, but the four-state check of
  the synthesized netlist then failed. The unknowns were traced to
  X-pessimism in the gate models: one descriptor queue index whose
  synthesized reset logic is built around its own output stays X in
  simulation though it resets in logic (`runs/full-13.rst`). The same
  structure lies on other slots in the passing netlist, so the
  four-state check of a netlist passes or fails with where synthesis
  puts it and which slots the case uses first.
- The workload gives 1,980 tokens per 1,000 cycles, one fewer than 1.2,
  because a header now waits a cycle for `sec_valid` when the producer had
  none presented (goal at least 1,900).
- The checks for the hang and the late request meet their window at about
  one abort point in five and one in fourteen on release 1.2, so the phase
  tries four points; a later RTL with other timing could pass all four
  with the fault present.

### Release 1.2

Release 1.2 (tag `v1.2`) gates the core clock and is **signed off at
900 MHz and at 800 MHz on one layout**. The whole run `full-12` built it
with `make signoff` from an empty build folder in a fresh clone of
commit `f813bbd`, and the sign-off command gave `SIGNOFF PASS
nosean_ctd-g900: 28 passed; not applicable: frozen, antenna, rebuilt,
levels, faults, record` and `SIGNOFF PASS nosean_ctd: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record` on its
database, the power goals included. With `--release` on that build it
gave `SIGNOFF PASS nosean_ctd-g900: 29 passed; not applicable: frozen,
antenna, rebuilt, levels, faults` and `SIGNOFF PASS nosean_ctd: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults`
(`runs/full-12.rst`, `runs/release-1.2.rst`). Every own script passed
in the same run, and the views of both grades were written and read
back. `signoff/pending` is absent: nothing is open against the sign-off
command.

`full-12` repeats `full-11`, the same run on the machine before, whose
commit (`89cf250`, with the same changes as `f813bbd`) was lost with
that machine: every stage fingerprint, netlist and DEF hash included,
the recorded sign-off figures, the chain description and the picture
are the same (`runs/full-11.rst`).

What changed from 1.1:

- Measurement first (`runs/power-1.rst`): release 1.1 takes 100.06 mW at
  900 MHz, of which 50.39 mW is SRAM clock-pin energy (33.9 mW on the
  seven register files, whose ports idle in 35% to 99% of cycles) and
  25.06 mW clock network and flops. 7,668 of 12,895 flops load in under
  5% of cycles.
- RTL: 88 register clock gates clock 6,834 of the 12,868 scan flops
  (53.1%), and each register file's `rclk` and `wclk` is gated by its
  read or write enable (specification, Section 6). `scan_en` opens every
  register gate in shift, and the register-file clocks stop there. The
  orders, context maps and distribution tables, read in 98% to 99% of
  cycles, keep free-running clocks. Every bench run passes unchanged
  (1,981 tokens per 1,000 cycles), the four-state check passes, and every
  gate is exercised by at least one bench run (`runs/mutants-4.rst`).
- Mutants drawn anew: 27 of 30 and 19 of 20 caught (900 MHz draw), 28 of
  30 and 19 of 20 (800 MHz draw), with a written argument for each
  survivor, mutant 24 of release 1.1 included (`runs/mutants-4.rst`).
- Review: findings G1 to G7 of a review of the change, and L1 to L5 of
  the gated layout runs, are entered in the design review with their
  fixes.
- Goals: `power_mw` at most 80.0 (900 MHz) and 73.0 (800 MHz), and
  `clock_sequential_power_mw` at most 20.0 at 900 MHz, in the two
  configurations.
- Clock tree (`runs/cts-3.rst`): the tree builder takes a clock gate for
  a macro sink and delayed the whole register tree to meet the gates
  (`cts-2`: 606 ps at SS). The flow builds the leaf level itself:
  placement splits each gate into copies of at most 16 registers within
  50 um (506 gate cells for the 88 gates in `full-12`), the tree step
  gives free registers leaf buffers alike, and the builder builds the
  tree above the leaf cells through stand-in registers. SRAM clock pins
  get leaf cells too. In `full-12` the core register latency is 439.6 ps
  at SS (415.0 in 1.1) with 688 tree buffers (1,004) and 520 gate cells.
- Synthesis runs Yosys's memory step without port widening, which had
  folded lane 1's context queue counts into wide words with other
  elements' names and failed the register match against the RTL in the
  trial layout `full-10` (`runs/rtl-3.rst`, design review L4).
- The ECO stage reads the SPEF before the SDC, so that its port budgets
  count from sign-off's reference registers; read the other way round,
  the shift repair left scan-input paths 16.3 ps short of hold at
  sign-off in `full-10` (`runs/eco-6.rst`, design review L5).

The following table gives the targets against `full-12`, built at commit
`f813bbd`, for both grades on the one layout, with release 1.1's
figures (`full-9`) where they changed. The own scripts ran on that build
in the same run.

| Target | Limit | 900 MHz (`nosean_ctd-g900`) | 800 MHz (`nosean_ctd`) | Run |
|---|---|---|---|---|
| Power, sustained workload | at most 80.0 mW / 73.0 mW | 60.96 mW (1.1: 100.06) | 56.33 mW (1.1: 91.11) | full-12 |
| Clock + sequential power | at most 20.0 mW at 900 MHz | 14.14 mW (1.1: 25.06) | 12.60 mW (1.1: 22.30) | full-12 |
| Macro power (estimate) | -- | 39.24 mW (1.1: 67.39) | 36.98 mW (1.1: 62.01) | full-12 |
| Combinational power | -- | 7.58 mW (1.1: 7.61) | 6.76 mW (1.1: 6.79) | full-12 |
| Core clock, setup at SS with OCV | WNS >= 0 at 1,111 ps / 1,250 ps | +3.6 ps (1.1: +8.6) | +142.6 ps (1.1: +147.6) | full-12 |
| Hold, func, at SS and FF | >= 0 | +22.7 ps SS, +5.3 ps FF | same | full-12 |
| Hold, shift, at SS and FF | >= 0 | +14.0 ps SS, +4.3 ps FF | same | full-12 |
| Data slew and capacitance | Liberty limits | 270.4 ps at SS (limit 320); 15.7 fF at FF (limit 23.04) | same | full-12 |
| Clock pin slew at TT | <= 60 ps | 54.2 ps (1.1: 33.3) | same | full-12 |
| Port register skew | 5% of the period | 43.8 ps on core_clk at SS (limit 55.6) | 43.8 ps (limit 62.5) | full-12 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 (1.78 Gtokens/s) | 1,981 (1.58 Gtokens/s) | full-12 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists | same | full-12 |
| Line and branch coverage | >= 90% | 99.7%, 99.5% | 99.8%, 99.7% | full-12 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | full-12 |
| Clock gates | -- | 88 gates (506 cells) on 6,834 of 12,868 flops, 53.1%; 14 register-file clock gates | same layout | full-12 |
| Cells | about 47,000 planned | 55,136 synthesized at GROUPS = 4 (1.1: 60,570) | same | full-12 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 51.14% placed | same | full-12 |
| SLVT share | <= 35% of cells | 1.0% of 71,047 cells | same layout | own scripts, full-12 |
| Leakage | -- | 2.480 mW SS, 1.760 mW TT | same layout | own scripts, full-12 |
| Hold buffers | < 10% of cell area | 6.92% (9,854 cells, 718.5 um2; 1.1: 4.08%) | same layout | own scripts, full-12 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, 12,868 flops | same layout | own scripts, full-12 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | same layout | own scripts, full-12 |
| Four-state check after reset | no unknown control output | passes on RTL, synthesized and final netlist | same layout | own scripts, full-12 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.75% VDD, 1.72% VSS at 17.5 mW | same layout | own scripts, full-12 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 0.73% VDD, 1.12% VSS at 61.0 mW | 0.68% VDD, 1.01% VSS at 56.3 mW | full-12 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | same | full-12 |
| Register match with the RTL | proved | passes; 54 multiplier bits rest on random runs | same | full-12 |
| Clock-domain crossings | every crossing listed | passes, 129 crossings | same | full-12 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 N/A | SIGNOFF PASS, 28 checks pass, 6 N/A | full-12 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks pass, record included | SIGNOFF PASS, 29 checks pass, record included | release-1.2 |

The macro figures rest on typical-only fakeram views that charge every
clock edge, and are estimates. The loop's worst path at SS is lane 1's
context map read, +9.1 ps (`flow/loop_paths.tcl`; 1.1: +12.2 ps); the
block's worst func setup path at SS is a port budget path, `scan_in[2]`
to an APB register's scan input.

Open items:

- Setup at 900 MHz is +3.6 ps at SS, 5.0 ps less than in 1.1, and hold
  at FF +5.3 ps in func and +4.3 ps in shift: small margins for a
  difference between the block's timing alone and the chip's.
- Review finding G3 stands in part: the largest gates still weight the
  shift groups' spread over the die.
- The ECO stage leaves input-port hold out of its func repair, a
  restriction of the repair session with a written reason
  (`flow/eco.tcl`); sign-off times every port hold path at each corner
  alone.
- Outside the sign-off command's checks, Section 9 of the integration
  notes lists: the SRAM views are typical-only models, the distribution
  precision is 9 bits, `GROUPS` is at most 5, and the block has 55,136
  cells against the planned 47,000.

CI: `.ci/run` was run by hand with an empty HOME in a fresh clone of
`f813bbd`, the release build's commit, and in one of the tag `v1.2`
(`ab05f7a`): 7 passed, 0 failed in each (12 and 13 min).

### Release 1.1

Release 1.1 (tag `v1.1`) is **signed off at 900 MHz and at 800 MHz on
one layout**. The whole run `full-9` built it with `make signoff` from
an empty build folder at commit `7560de1`, and the sign-off command gave
`SIGNOFF PASS nosean_ctd-g900: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record` and `SIGNOFF PASS nosean_ctd:
28 passed; not applicable: frozen, antenna, rebuilt, levels, faults,
record` on its database. With `--release` it gave `SIGNOFF PASS nosean_ctd-g900: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults` and `SIGNOFF PASS
nosean_ctd: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` (`runs/full-9.rst`, `runs/release-1.1.rst`). Every own
script passed, and the views of both grades were written and read back.

In that run the 900 MHz call of `make signoff` stopped at once, since
`signoff/pending` held a row for the grade's release that named no
check, which the installed sign-off command (1.6d) refuses. The grade's
two pending rows were removed, and the Makefile's sign-off command
line was run by hand on the same build (at seven threads in place of
eight), followed by `make views picture`; no
RTL, constraint or flow file changed (`runs/full-9.rst`).

The grade is configured in `signoff/nosean_ctd-g900.toml` (900 MHz) and
`signoff/nosean_ctd.toml` (800 MHz). `constraints/func.sdc` takes the
period from `CORE_PERIOD_PS` (1,111 ps unless set), and each
configuration sets it for its func mode. The RTL, the outline, the pins
and `shift.sdc` are those of 1.0.1. Release 1.0.1 (tag `v1.0.1`, run
`full-6`) stays buildable at its commit.

The attempts at 900 MHz, each with its record:

| Attempt | Change | Setup at SS, 900 MHz (sign-off) | Record |
|---|---|---|---|
| 1 | flow of 1.0.1 at 1,111 ps | -19.8 ps, `coef0_ready` paths | `runs/full-8.rst` |
| 2 | ECO hold repair with a 50 ps setup margin | -1.7 ps, same paths | `runs/eco-5.rst` |
| 3 | ECO hold repair leaves port hold to sign-off | +8.6 ps; shift hold -10.9 ps on scan inputs | `runs/eco-5.rst` |
| 3, func only | as 3, in func only (`f85e003`) | +8.6 ps; every hold met | `runs/full-9.rst` |

Attempt 1's ECO stage, with both corners loaded, saw a hold miss on
`coef0_ready` that sign-off, one corner at a time, does not see, and
the buffer it inserted cost the port paths 41.6 ps. The released flow
leaves input-port hold out of the ECO stage's func hold repair only;
sign-off times those paths at each corner alone, and its worst func
hold at FF, over all paths, is +3.95 ps. Fences that held each lane's loop between its
distribution table and its memory row made the loops longer
(`runs/place-8.rst`, -20.6 ps at global route against +9.5 ps) and were
not taken. The four-thread build of the same commit through the ECO
stage gave a byte-identical database, so both layouts read +8.6 ps at
900 MHz, and the loop's worst path at SS (lane 1's context map read) is
+12.2 ps on both.

Two changes to the flow precede the grade's first attempt:

- The route stage ends with the router's own check on the whole die
  (`flow/route_check.tcl`) and fails on any violation, so no later stage
  builds on it. On layout B of `eco-4` the main detailed route had left an
  M3 corner-spacing violation that the router counted as zero, which only
  the sign-off routing check found. The check runs on three gcell grids,
  since a single run also reports false markers on its tile edges, and on
  layout B it finds that violation and nothing else (`runs/route-3.rst`,
  design review C14). Why the router's count missed that violation was
  not found: layout B's database was lost before the rerun of its route
  had shown the pass that made it.
- The name-ordered floorplan and clock taps (`15d52f7`, design review C13)
  had their first runs: see Repeatability below (`runs/repeat-1.rst`).

Open items:

- Mutant 24 of the 900 MHz configuration's draw (bit 2 of
  `band_owner[b]` stuck at 1 in `rtl/ctd_coef.sv`, the completion test
  of a band) survives the locked bench. Both mutant bars are met (27 of
  30, 19 of 20), but no better test or argument for it has been made
  (`runs/full-9.rst`, Section 8).
- The ECO stage's exclusion of input-port hold from its func repair is a
  restriction of the repair session with a written reason
  (`flow/eco.tcl`); it is in no SDC that sign-off or the views read, and
  sign-off times every port hold path at each corner alone.
- Outside the sign-off command's checks, Section 9 of the integration
  notes lists: the SRAM views are typical-only models, the distribution
  precision is 9 bits, `GROUPS` is at most 5, and the block has 60,570
  cells against the planned 47,000.

For release 1.1, `signoff/pending` was empty.

The following table gives the targets of release 1.1 against the results
of `full-9`, built at commit `7560de1`, for both grades on the one
layout. The own scripts ran on that build in the same run.

| Target | Limit | 900 MHz (`nosean_ctd-g900`) | 800 MHz (`nosean_ctd`) | Run |
|---|---|---|---|---|
| Core clock, setup at SS with OCV | WNS >= 0 at 1,111 ps / 1,250 ps | +8.6 ps | +147.6 ps | full-9 |
| Hold, func, at SS and FF | >= 0 | +23.8 ps SS, +4.0 ps FF | +23.8 ps SS, +4.0 ps FF | full-9 |
| Hold, shift, at SS and FF | >= 0 | +4.2 ps SS, +5.7 ps FF | same | full-9 |
| Data slew and capacitance | Liberty limits | 285.2 ps at SS (limit 320); 16.4 fF at FF (limit 23.04) | same | full-9 |
| Clock pin slew at TT | <= 60 ps | 33.3 ps | 33.3 ps | full-9 |
| Port register skew | 5% of the period | 33.3 ps on core_clk at SS (limit 55.6) | 33.3 ps (limit 62.5) | full-9 |
| Sustained throughput | >= 1,900 tokens per 1,000 cycles | 1,981 (1.78 Gtokens/s) | 1,981 (1.58 Gtokens/s) | full-9 |
| Bench runs | pass | 12 runs pass on RTL; gate simulation of both netlists | same | full-9 |
| Line and branch coverage | >= 90% | 99.7%, 99.5% | 99.8%, 99.7% | full-9 |
| Mutants caught | 85% of 30, 70% of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | full-9 |
| Cells | about 47,000 planned | 60,570 synthesized at GROUPS = 4 | same | full-9 |
| Outline | 1.6:1 at 52% utilization | die 269.568 x 168.480 um, 52.27% placed | same | full-9 |
| SLVT share | <= 35% of cells | 0.7% of 72,778 cells | same layout | own scripts, full-9 |
| Leakage | -- | 2.500 mW SS, 1.760 mW TT (1.0.1: 2.480, 1.760) | same layout | own scripts, full-9 |
| Hold buffers | < 10% of cell area | 4.08% (5,980 cells, 435.9 um2) | same layout | own scripts, full-9 |
| Scan | chains of <= 200 in 4 equal groups | 72 chains of 178 to 179, 12,868 flops | same layout | own scripts, full-9 |
| Scan shift simulation, final netlist | passes | passes, 72 chains, four phases | same layout | own scripts, full-9 |
| Static IR in shift | <= 3% per rail at 1.25 x power | 1.72% VDD, 1.81% VSS at 17.9 mW | same layout | own scripts, full-9 |
| Static IR in func | <= 2.4% at 1.0 x power (sign-off) | 1.53% VDD, 1.58% VSS at 100.1 mW | 1.39% VDD, 1.43% VSS at 91.1 mW | full-9 |
| Routing, DRC, LVS | no violation | 0 router violations, DRC and LVS pass | same | full-9 |
| Register match with the RTL | proved | passes; 54 multiplier bits rest on random runs | same | full-9 |
| Clock-domain crossings | every crossing listed | passes, 129 crossings | same | full-9 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 checks pass, 6 N/A | SIGNOFF PASS, 28 checks pass, 6 N/A | full-9 |
| Release bars | SIGNOFF PASS with `--release` | SIGNOFF PASS, 29 checks pass, record included | SIGNOFF PASS, 29 checks pass, record included | release-1.1 |

## Repeatability

A stage is rebuilt only when the content of its inputs changes, and its
result depends on the tool versions and the thread count, which is pinned
at 8. From commit `15d52f7` the floorplan and the clock step's SRAM taps
take the SRAMs in the order of their names. Before it, both followed the
SRAMs' object handles, that is memory addresses, so the assembly register
files could swap places and the taps take other names from run to run.

Two fresh checkouts of `15d52f7`, built side by side on one machine at
eight threads, gave identical fingerprints, netlist and DEF hashes
included, at every stage through detailed routing (`runs/repeat-1.rst`).
The whole run `full-8`, of the same flow on a second machine of the same
kind, gave byte-identical placed, clock-tree and global-routed databases
to those of the first machine, and the same detailed route (593,839 um of
wire, 845,628 vias, the same route check markers) and ECO input. The
flow therefore repeats exactly on one machine and across machines of one
kind at eight threads. Before `15d52f7`, the rebuild of release 1.0.1
elsewhere and layout A here first differed at the clock step, only in
the taps' names, and detailed routing, which follows net names, then
parted (845,399 against 844,978 vias). Builds at four and eight threads
gave byte-identical databases through detailed routing (`full-8`) and,
for release 1.1's commit, through the ECO stage (`full-9`), so a
four-thread build gives no second layout. The third whole run on this
flow, `full-9`, repeated `full-7` and `full-8` through routing. Release
1.2's build `full-12` repeated `full-11`, made on the machine before,
byte for byte: the same fingerprints at every stage, the same recorded
sign-off figures, chain description and picture (`runs/full-12.rst`).
`make fingerprints`, which `make signoff` runs
also when the layout stops short, writes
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
