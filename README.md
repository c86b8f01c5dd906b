# Oshogbo-RTM

Release 1.4 is the current release: a new layout from RTL with six repairs
of release 1.3 (*Oshogbo-RTM design review*, findings F9 to F15). Its
release run, one `make signoff` on a clean clone at commit 94ac55f (run
record Release run of release 1.4), gives `SIGNOFF OPEN` with one open
item, a missed target: the longest block takes 204 core cycles against the
bound of 200. Release 1.4 is therefore not signed off. Release 1.2 is the
last signed-off release (run record Release run of release 1.2). Release
1.3 is not signed off.

Oshogbo-RTM is one direction of a 64GFC Fibre Channel retimer lane. It takes
64-bit words from the host-side SerDes, finds the RS(544,514) codeword
boundary, corrects up to 15 symbol errors a codeword, rate-matches the 66b
block stream to the line-side clock by deleting or inserting idle blocks
between frames, and re-encodes the stream for the line-side SerDes. It is
built in ASAP7 as one flat level, `oshogbo_rtm`, at a 1.0625 GHz core clock
with ten register-file macros, in OpenROAD-flow-scripts with the project's
own floorplan, power grid, scan and clock hooks, and delivered as a hard
block with its hand-off views.

![Release 1.4, final block of its release run: cells shaded by unit, register files, keep-out and pin edges](runs/release_1_4.png)

The documents are the [*Oshogbo-RTM design specification*](doc/specification.rst),
[*Oshogbo-RTM interface*](doc/interface.rst) for the ports and registers, the
[*Oshogbo-RTM design review*](doc/design_review.rst), the
[*Oshogbo-RTM integration notes*](doc/integration.rst) and the
[*Oshogbo-RTM skew schedule*](doc/skew_schedule.rst). The run records are
under [*Runs*](runs/runs.rst). The documents and the delivered views in
`views/` describe release 1.4. The views and the figures in
`runs/signoff.csv` come from its release-candidate run, and its release run
built the same views and figures again (rebuilt 6 of 6, record 18 of 18).

## Status

### Release 1.4

`rtl/`, `tb/` and `model/` stay frozen as release 1.2 left them. Release
1.4's sources are a copy of them with `eco/lock_lost.patch` (release 1.3's
`lock_lost` bit) and `eco/repairs.patch` applied, which
`scripts/patched_sources` makes in `build/eco/repairs` and every make target
reads. The repairs, each with a test that fails on release 1.3's RTL and
passes on release 1.4's:

| Finding | Repair | Test that fails before it |
| --- | --- | --- |
| F9, 257b type nibble | the first control block keeps type bits 3:0, and the receiver restores bits 7:4 | every top-level run; 15 known answers in the RX transcoder bench and the model |
| F10, block held after an RX reset | admission ends after 11 cycles with no block | `test=resets`, RX resets at words 8 to 83 of a codeword |
| F11, fill of 8 after a TX restart | admission is primed once the fill is 16 | fill-word unit bench, 8 TX restarts |
| F12, repeated RX resets | verdicts count from the first codeword framed after the latest slip or RX reset | `test=resets`, two RX resets 1 to 16 rx_clk cycles apart |
| F13, no correction at a codeword's first blocks | the boundary cycle acts on the decision that it arms | `test=review`, every gap on blocks 0 and 1 |
| F14, register file check derate | `-cell_check` derates of 10% in `constraints/common.sdc` | `scripts/check_regfile_derate` |
| F15, latency of every block | measured at the nominal fill; RX FIFO output register and early TX fetch removed | `test=workload`, `FIGURE latency_max_cycles` |

The revision register reads 0x200 (base-layer revision 2, metal revision 0).
Release 1.4 is laid out anew rather than as a metal-only change on release
1.2's base layers, because its repairs change registers and logic in five
units across the die (both transcoders, the fill-word unit, the lock unit
and the RX FIFO) and the tag of every unit that carries a codeword's tag.

The source checks of release 1.4, run by `make bench mutants coverage model
unit regfile-derate` on the patched copy at commit 9a6ce71 (run record
Release 1.4 sources and first layout):

| Check | Requirement | Release 1.4 |
| --- | --- | --- |
| Latency, RX port to TX port, mean | at most 200 core cycles | 194 |
| Latency, RX port to TX port, longest block | at most 200 core cycles | 204, missed (`signoff/pending`) |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 |
| Top-level bench | every run passes | 10 of 10 runs (16 of 16 items) |
| Coverage | 90% of lines and branches | 99.5% of lines, 99.3% of branches |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 |
| Unit benches | pass at P = 6, and at 6 to 10 where a unit changed | all 10 at P = 6, and the 7 changed or tag-carrying ones at 8 and 10 by `tb/unit/run.sh` on the same sources |
| Reference model | its tests pass | 81 tests |
| Register file checks derated | 55 ps setup and hold | 55 ps at SS and FF (`scripts/check_regfile_derate`) |

Release 1.4's release-candidate run (run record Release 1.4 candidate) is
`make signoff SIGNOFF_ARGS=--record` on a clean clone at commit 2a1a782, at
eight threads pinned to CPUs 0 to 7; the flow through the swap stage took
2 h 44 min. Its first sign-off failed on three checks, which were mended in
the same clone: the delivered views were still release 1.2's (rebuilt), a
crossing entry named two FIFO pointer bits that release 1.4's netlist keeps
in other flops (commit 998b648), and the routing check found one corner
spacing marker that the router had not reported. The flow now ends with a
repair stage (commit b17e7b6) that routes the marker's two nets again with
every other net held. On the repaired block, with its views delivered, the
sign-off run gives

    SIGNOFF OPEN oshogbo_rtm (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The open item is the latency goal in `signoff/pending`.

Release 1.4's release run (run record Release run of release 1.4) is one
`make signoff` on a clean clone at commit 94ac55f, with an empty `build/`,
at eight threads pinned to CPUs 0 to 7, from a folder whose parent holds the
locked files, with no step by hand. It took 2 h 55 min, the flow through the
repair stage 2 h 19 min, and gives

    SIGNOFF OPEN oshogbo_rtm (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

with the lock (3 of 3), rebuilt (6 of 6) and record (18 of 18) checks
passing; `scripts/check_targets`, `scripts/handoff_check` and
`scripts/check_regfile_derate` pass. Its block, views and figures equal the
candidate's: the same netlist, GDS without its dates and SPEF without its
`*DATE` line, and 110 of the 111 sign-off figures (the other a time). The
one open item is the latency goal in `signoff/pending`.

### Earlier releases

Release 1.3 is release 1.2's base layers with metal revision 1, which adds
the status bit `lock_lost` as a metal-only change. Its release run (run
record Release run of release 1.3, commit 94e7615) gave `SIGNOFF OPEN
oshogbo_rtm_lock_lost: 30 passed; open: equiv`, with 485 registers of the
decoder and encoder undecided against a fresh synthesis of the patched RTL
and `scripts/eco_cone_check` standing in for them. Its metal-only stage,
edits, constraints, configuration and views (`flow/metal_eco*.tcl`,
`eco/lock_lost.tcl`, `eco/lock_lost.json`, `constraints/lock_lost`,
`signoff/oshogbo_rtm_lock_lost.toml`, `views/lock_lost`) stay in the tree
outside the build and CI. They run at commit 91decb2, where `make signoff`
builds release 1.2's block and then release 1.3's change on it.

Release 1.2 is signed off (tag `v1.2`). Its release run (run record Release
run of release 1.2) is one `make signoff` on a clean clone at commit
a263882, with an empty `build/`, at eight threads pinned to CPUs 0 to 7,
from a folder whose parent holds the locked files. That one run gives

    SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock, rebuilt and record checks passing. Release 1.2 adds to
release 1.1 the read-only `revision` register at ring address 0x05, 71
spare-cell clusters placed before global placement (1,322 cells, 1.59% of
the other standard cells, every cell within 14.9 um of one), `pg_pin`
groups in the Liberty abstract, and the delivered views in `views/`
(*Oshogbo-RTM design specification*, section ECO readiness). Release 1.2
was built against the locked limits of its day. The limits now hold a
bound on the longest block's latency as well, which release 1.2's bench
does not print.

Release 1.1 (tag `v1.1`, commit 7c1f2e8, whose figures come from commit
95c4406 and its run record Third release-candidate run) stays buildable:
check out commit 7c1f2e8 in a clean clone and run `make signoff` there with
an empty `build/`. Release 1.0 (commit 2c40278, run record Release-candidate
run) failed its sign-off run on crossings and on eight pins over the 0.32 ns
slew limit; release 1.1 carries the fix of both (run record Second
release-candidate run).

RTL freeze is declared: the RTL in `rtl/` is frozen at six symbols a cycle,
and the outline is fixed from its scan netlist at 244.08 x 122.04 um
(*Oshogbo-RTM specification*, sections Floorplan and RTL freeze). Every
later RTL change is a patch under `eco/` with a reason from a report, a
review or a failing test in its commit message: the revision register
(commit a945c02), `lock_lost` and the release 1.4 repairs.

## Targets and results

The release 1.4 column comes from its release run, one `make signoff` on a clean clone at commit 94ac55f (run record Release run of release 1.4), which is not signed off: its sign-off run is `SIGNOFF OPEN` on the latency goal. Its figures equal those of its release-candidate run. The other columns are the figures of the signed-off releases. The release 1.2 column comes from its release run, one
`make signoff` on a clean clone at commit a263882, and the release 1.1 column from the third
release-candidate run, the same on commit 95c4406: their sign-off runs,
`scripts/check_targets` and `scripts/handoff_check` on their final blocks. The unit bench and `make sizes` rows name their own runs. Slack,
power and IR drop rest on the typical-only register file views, so they are
estimates.

| Target | Requirement | Release 1.1 | Release 1.2 | Release 1.4 | Run |
| --- | --- | --- | --- | --- | --- |
| Latency, RX port to TX port | at most 200 core cycles | 193, the mean of a run below the nominal fill | 193, the mean of a run below the nominal fill | 194 mean; longest block 204, missed | signoff bench, test=workload |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 | 91 at P = 6 | 91 at P = 6 | signoff bench, test=capacity |
| Decoder rate at its input | ceil(544/P) | 91 at P = 6, 68 at P = 8 | as release 1.1 | as release 1.1 | unit bench rtm_decoder |
| SYMBOLS_PER_CYCLE 6 to 10 | builds and passes a short run at each | 20 of 20 runs pass (commit 90ad296) | as release 1.1 | unit benches at P = 6, 8 and 10 (run record Release 1.4 sources) | make sizes |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.3% branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Gate-level simulation | every run, random and all-ones starts | 10 of 10 runs, synthesized and final netlists (20 of 20 items) | 20 of 20 items | 20 of 20 items | signoff gatesim |
| Final netlist matches the RTL | by proof, random cycles where the proof is incomplete | all items pass, 1,017 of 25,947 points on 20,000 random cycles | all items pass, 1,024 of 25,947 points on 20,000 random cycles | all items pass, 238 of 25,758 points on 20,000 random cycles | signoff rtl |
| Cells | about 50,000, ceiling 100,000 | 80,091 after synthesis, 73,806 logic cells, 81,921 placed | 80,769 after synthesis, 74,408 logic cells, 83,406 placed | 80,723 after synthesis, 74,391 logic cells, 85,097 placed | signoff size |
| Utilization | 48% | 48.0% of the core outside the keep-out | 48.7% | 49.0% | sign-off report |
| Die | 2:1 from 48%, at most 29,788 um2 | 244.08 x 122.04 um, 29,787.5 um2 | the same | the same | signoff goals |
| Setup at SS | no negative slack | +13.3 ps func, +581.5 ps shift | +17.9 ps func, +464.6 ps shift | +7.3 ps func, +380.4 ps shift | signoff slack |
| Hold at FF | no negative slack | +6.8 ps func and shift | +8.5 ps func and shift | +7.0 ps func and shift | signoff slack |
| Register file pins, setup at SS and hold at FF, both modes | no negative slack against the derated 55 ps | not reported | not reported | func setup +82.9 ps, hold +9.5 ps; shift setup +4,141.8 ps, hold +9.5 ps (estimate) | scripts/handoff_check |
| Slew | at most 0.32 ns | 0 pins over, worst 0.2864 ns at SS and 0.2984 ns at FF | 0 pins over, worst 0.2736 ns at SS and 0.2631 ns at FF | 0 pins over, worst 0.2692 ns at SS and 0.2726 ns at FF | signoff electrical |
| Insertion delay at SS | at most 350 ps | core 313.7, rx 82.4, tx 84.3 ps | core 291.6, rx 82.4, tx 85.4 ps | core 299.2, rx 84.9, tx 86.1 ps | scripts/clock_report |
| Skew among unscheduled flops | at most 80 ps | core 59.3, rx 9.2, tx 12.2, ring 5.4 ps | core 58.0, rx 10.1, tx 12.8, ring 27.8 ps, spare flops included | core 76.9, rx 11.5, tx 12.5, ring 19.1 ps, spare flops included | scripts/clock_report |
| Scheduled offsets | within 150 ps, 40 ps of plan | -25.0, -34.4, +12.6 ps against -50, -50, 0 | -29.8, -42.9, -8.4 ps against -50, -50, 0 | -35.4, -37.9, +0.3 ps against -50, -50, 0 | scripts/clock_report, *Oshogbo-RTM skew schedule* |
| Hold buffers | under 8% of cell area | 1.40% | 1.17% | 1.48% | scripts/clock_report |
| SLVT share | at most 25% of cells | 2.05% | 1.35% | 1.75% | scripts/clock_report |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts, 0 DRC markers judged, LVS clean | the same | 0 router violations, 0 opens, 0 shorts, 0 DRC markers judged, LVS clean, after the repair stage routes again the two nets of one corner spacing marker that the router left | signoff routing, drc, lvs |
| Scan chains | one clock each, at most 1,000 flops | 16 chains, longest 588 | 16 chains, longest 588, 186 spare flops off the chains | 16 chains, longest 583, 186 spare flops off the chains | scripts/scan_shift |
| Static IR drop | 2% per rail | 1.61% VSS, 1.48% VDD (estimate) | 1.62% VSS, 1.48% VDD (estimate) | 1.62% VSS, 1.48% VDD (estimate) | signoff ir |
| Power, typical corner | reported | 107.0 mW, 71.4 mW of it the register files (estimate) | 107.4 mW, 71.5 mW of it the register files (estimate) | 107.6 mW, 71.5 mW of it the register files (estimate) | signoff power |
| Control outputs known after reset | no unknown | all known on the final netlist | all known on the final netlist | all known on the final netlist | scripts/reset_xcheck |
| Spare cells | about 1.5% of standard-cell area, every cell within about 15 um | none | 71 clusters, 1,322 cells, 1.59%, every cell within 14.9 um | 71 clusters, 1,322 cells, 1.58%, every cell within 14.8 um | scripts/check_floorplan |
| Revision register | 0x00000100, each bit from a tie cell | none | 16 bits traced from their tie cells, partners 0.16 um away | 0x00000200, 16 bits traced from their tie cells | scripts/check_floorplan |
| Hand-off views | timed again in plain STA | 12 figures (2 modes, 3 corners, setup and hold) within 0.01 ps of sign-off | 12 figures within 0.01 ps of sign-off | 12 figures within 0.01 ps of sign-off | scripts/handoff_check |
| Delivered views | equal to the ones that the release run builds | not delivered | LEF, 3 Liberty models and 2 SDC files equal (6 of 6) | 6 of 6 equal | signoff rebuilt |
| Locked limits | compared with the locked copy | not compared in the release run (N/A lock) | 2 of 2 items pass | 3 of 3 items pass | signoff lock |

## Open

- The ECO's split put a weak RVT buffer (`BUFx4f`) on a root-count net, and
  its route cost 79 ps of setup that the swap stage won back with 114 cells
  to SLVT. The split sizes its buffer by the load count, not by the load's
  capacitance or the path's slack; it was not changed in this run.
- The core_clk skew among unscheduled flops is 76.9 ps against the 80 ps
  limit.
- The longest block takes 204 core cycles against 200 at P = 6, and 208 at
  P = 10 (`signoff/pending`). The mean is 194.
- After a TX restart the fill falls to 4 to 6 blocks at every P from 6 to 10
  in the first codewords, below the floor of 8, before the insertions bring
  it back, and at P = 10 a verdict can arrive in the cycle in which its
  codeword's first block is read. No block left before its verdict in any
  run. The fill after a relock was not measured. The TX restart
  repair (F11) fails on release 1.3's RTL only in the fill-word unit bench,
  since no top-level run at P = 6 shows the defect.
- CI takes about 30 minutes (30 min 39 s on the last code commit), against the 20 aimed at: the flow through
  global placement takes most of it, beside the sign-off command's source
  checks.
- The drc check covers 65 of the die's 325 windows, as every run does, and
  the rtl check left 1,024 of 25,947 compare points of release 1.2 and
  238 of 25,758 of release 1.4 to random cycles.
- The test plan's known gaps are listed in the specification, section
  Verification plan. The LEF abstract has no antenna data, because the
  kit's cell and technology LEFs carry none.

## Tools

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, configured in `signoff/oshogbo_rtm.toml`; only its
`SIGNOFF PASS` counts as signed off, and where a `tool:` row stands open the
project's own stand-in check named in it covers the item meanwhile),
OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform,
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs through `.ci/run` |
| `make patched` | the release sources in `build/eco/repairs`: `rtl/`, `tb/`, `model/`, `models/` and `tests/cases` with the patches under `eco/` applied in order, kept while their content is unchanged |
| `make regfile-derate` | `scripts/check_regfile_derate` on the constraints: every register file setup and hold check carries the 10% derate |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make unit` | every unit bench at the project's six symbols a cycle |
| `make sizes` | the decoder, encoder, TX path, gearbox and fill-word benches at 6 to 10 symbols a cycle |
| `make model` | the reference model's tests |
| `make synth`, `make place` | the flow through synthesis, or through detailed placement |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan and scan check on the placed database |
| `make signoff` | release 1.4: the whole flow to GDS with the routed ECO (load split, repair, SLVT swap, new route) and the slew and setup swap, the hand-off views, the whole sign-off run, the project's own scripts, the views timed again and the register file derate of the built SDC views; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `RTM_METAL_ECO_EDITS=FILE RTM_METAL_ECO_VARIANT=NAME flow/orfs.sh metal_eco` | a metal-only change, written as connection edits in FILE, on the final block, routing only the changed nets with every other net held as fixed wiring, in rounds until the rule check around them finds no marker of a routed net |
| `scripts/check_floorplan --edits FILE [--base BASE] DB` | the floorplan and scan check of a changed block, with the cells that the edits connect taken as used; with the base's database, every pin that changed net must be one that the edits name |
| `scripts/eco_timing DB PARASITICS CONSTRAINTS FLOPS PINS` | the worst setup and hold path into and out of each named flop and through each named pin, in both modes at SS and FF |
| `scripts/eco_cone_check DB EDITS POINTS` | fails if an edited cell lies in the input cone of a register that an equiv points list names |
| `scripts/eco_window_picture.py BEFORE.gds AFTER.gds X0 Y0 X1 Y1 OUT.png` | M1 to M4 of one window of two GDS files side by side, with what a change removed and added in black |
| `scripts/deliver_views [BUILT] [VIEWS]` | copies the LEF, Liberty and SDC views from `build/handoff` into `views/`, after a release-candidate run |
| `scripts/spare_table DB` | the spare clusters of a placed database, as a table for the integration notes |
| `make handoff` | the hand-off views of the final block in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `scripts/gds_checksum.py FILE.gds` | the SHA-256 of a GDS with the write dates of its headers zeroed, which repeats from build to build |
| `scripts/handoff_check` | the hand-off views timed in plain OpenSTA against the sign-off report, within 2 ps |
| `scripts/check_targets` | floorplan and scan check, scan shift, four-state reset and clock report on the final database |
| `scripts/layout_picture DB PNG` | the layout picture of a database, cells shaded by unit |
| `scripts/clock_path DB SDC PIN...` | each clock stage from the port to the named sinks, with wire by layer |
| `scripts/clock_picture DB PNG PIN` | the core_clk tree's wires over the straps and register files, one branch marked |

`build/` holds every generated file and is not committed. Each flow stage
keeps its database while the content of its inputs is unchanged.
