# Oshogbo-RTM

Release 1.3 is the current release: release 1.2's base layers with metal
revision 1, which adds the `lock_lost` status bit as a metal-only change.
Its figures come from its release run, one clean `make signoff` of commit
94e7615 (run record Release run of release 1.3). It is not signed off,
because the sign-off command's equiv check cannot decide part of the
unchanged decoder and encoder against the patched synthesis (a `tool:`
row). Release
1.2 is the last signed-off release (run record Release run of release 1.2).

Oshogbo-RTM is one direction of a 64GFC Fibre Channel retimer lane. It takes
64-bit words from the host-side SerDes, finds the RS(544,514) codeword
boundary, corrects up to 15 symbol errors a codeword, rate-matches the 66b
block stream to the line-side clock by deleting or inserting idle blocks
between frames, and re-encodes the stream for the line-side SerDes. It is
built in ASAP7 as one flat level, `oshogbo_rtm`, at a 1.0625 GHz core clock
with ten register-file macros, in OpenROAD-flow-scripts with the project's
own floorplan, power grid, scan and clock hooks, and delivered as a hard
block with its hand-off views.

![Release 1.2, final block of its release run: cells shaded by unit, register files, keep-out and pin edges](runs/release_1_2.png)

![Release 1.3, the lock_lost change in cluster spare_45 from its release run: release 1.2 on the left, the change on the right, removed and added shapes in black](runs/release_1_3.png)

The documents are the [*Oshogbo-RTM design specification*](doc/specification.rst),
[*Oshogbo-RTM interface*](doc/interface.rst) for the ports and registers, the
[*Oshogbo-RTM design review*](doc/design_review.rst), the
[*Oshogbo-RTM integration notes*](doc/integration.rst) and the
[*Oshogbo-RTM skew schedule*](doc/skew_schedule.rst). The run records are
under [*Runs*](runs/runs.rst); release 1.3's release run is the run record
Release run of release 1.3, its candidate the run record Release 1.3
candidate, release 1.2's release run the run record Release run of release
1.2, and release 1.1's release run the run record Third release-candidate
run.

## Status

Release 1.3 is release 1.2's base layers with metal revision 1, which adds
the sticky status bit `lock_lost` as a metal-only change (*Oshogbo-RTM
design specification*, section Release 1.3: lock_lost). It is not signed
off. Its figures come from its release run (run record Release run of
release 1.3), one `make signoff` on a clean clone of main at commit
94e7615, with an empty `build/`, at eight threads pinned to CPUs 0 to 7,
from a folder whose parent holds the locked files. That run built release
1.2's block again, with a final DEF byte-equal to release 1.2's, and then
the change on it, and gave

    SIGNOFF OPEN oshogbo_rtm_lock_lost (not signed off): 30 passed; open: equiv; not applicable: antenna, levels, faults
    SIGNOFF FAIL oshogbo_rtm (not signed off): 29 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults

The base failed only its rebuilt check. Its two SDC views were built with
the register file derates in another order than the delivered views,
because `write_sdc` lists them in hash order. `scripts/handoff` now writes
them in a fixed order (*Oshogbo-RTM design review*, F8). Run again on the
release run's base block, it built all six views equal to the delivered
ones, and a whole sign-off run of the base with them gave

    SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

The change's one open item is equiv, a `tool:` row in `signoff/pending`:
485 of the decoder's and encoder's registers, whose RTL the change does
not touch, stay undecided against a fresh synthesis of the patched RTL by
the base's own script, while every register that the change touches is
decided equal. `scripts/eco_cone_check` stands in for them and shows that
no edited cell lies in their input cones. Every target below is met on the
changed block, and `scripts/check_targets` and `scripts/handoff_check` pass
on both blocks. Release 1.2 stays the last release with `SIGNOFF PASS`, and
`make signoff` still builds it first.

| Target | Limit | Release 1.3 |
| --- | --- | --- |
| Setup, SS, func and shift | 0 or more | +17.9 ps, +464.6 ps |
| Hold, FF and SS | 0 or more | +8.5 ps, +25.7 ps |
| Insertion, core_clk, rx_clk, tx_clk | 350 ps | 291.7, 82.4, 85.4 ps |
| Skew among unscheduled flops | 80 ps | core 58.1, rx 10.1, tx 12.8, ring 27.8 ps |
| Schedule groups | within 40 ps of plan, offsets within 150 ps | -29.8, -42.9, -8.4 ps against -50, -50, 0 |
| Hold buffers, SLVT | under 8%, at most 25% | 1.17%, 1.35% |
| Routing, DRC, LVS | clean on M1 to M7 | 0 violations, DRC 0 judged, LVS clean |
| Static IR drop | 2% per rail | 1.62% VSS, 1.48% VDD (estimate) |
| Latency, codeword cycles | 200, 91 core cycles | 193, 91 |
| Scan chains | one clock each, at most 1,000 flops | 16 chains, longest 588, 3 spare flops in use off the chains |
| Frozen base layers | ports, base layers, clock tree, pins, pin order, outline | 6 of 6; 0 cells resized or moved, 43 nets routed again |
| Function on the patched copy | bench, mutants, coverage, gate level | 16 of 16, 30 of 30 and 20 of 20, 99.5% lines and 99.2% branches, 20 of 20 |

Slack and IR drop rest on the typical-only register file views, so they are
estimates, as release 1.2's are. The change's views are delivered in
`views/lock_lost` from its candidate run (run record Release 1.3
candidate), and the release run built them again, equal (rebuilt 6 of 6).

Release 1.2 is signed off (tag `v1.2`). Its release run (run record Release
run of release 1.2) is one `make signoff` on a clean clone of main at commit
a263882, with an empty `build/`, at eight threads pinned to CPUs 0 to 7,
from a folder whose parent holds the locked files, run once from synthesis
to the checked views with no step by hand. That one run gives

    SIGNOFF PASS oshogbo_rtm: 30 passed; not applicable: frozen, antenna, levels, faults

with the lock check passing (2 of 2 items), the rebuilt check finding the
views that it built equal to the delivered ones in `views/` (6 of 6 items),
and the record check finding its figures within bounds of `runs/signoff.csv`.
`scripts/check_targets`, `scripts/handoff` and `scripts/handoff_check` pass
on its final block, and every figure equals that of the fourth
release-candidate run (commit f5b8175), from which the views were
delivered.

Release 1.2 adds to release 1.1 the read-only `revision` register at ring
address 0x05 (0x00000100, each bit from a tie cell with a tie cell of the
other polarity fixed beside it), 71 spare-cell clusters placed before global
placement (1,322 cells, 1.59% of the other standard cells, every cell within
14.9 um of one, with flops on every clock's tree and off the scan chains),
`pg_pin` groups and related supply pins in the Liberty abstract, the
delivered views in `views/`, and `make signoff` building the views before
the sign-off command (*Oshogbo-RTM design specification*, section ECO
readiness, and run record Spare cells and revision register).

Release 1.1 (tag `v1.1`, commit 7c1f2e8, whose figures come from commit
95c4406 and its run record Third release-candidate run) stays buildable:
check out commit 7c1f2e8 in a clean clone and run `make signoff` there with
an empty `build/`. Release 1.0 (commit 2c40278, run record Release-candidate run)
failed its sign-off run on crossings and on eight pins over the 0.32 ns
slew limit; release 1.1 carries the fix of both (run record Second
release-candidate run).

RTL freeze is declared: the RTL in `rtl/` is frozen at six symbols a cycle,
and the outline is fixed from its scan netlist at 244.08 x 122.04 um
(*Oshogbo-RTM specification*, sections Floorplan and RTL freeze). Every later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message. The revision register is the one such change so
far (commit a945c02).

## Targets and results

Release 1.3's figures are in the table under Status, from its release run
at commit 94e7615. The release 1.2 column comes from its release run, one
`make signoff` on a clean clone at commit a263882, and the release 1.1 column from the third
release-candidate run, the same on commit 95c4406: their sign-off runs,
`scripts/check_targets` and `scripts/handoff_check` on their final blocks. The unit bench and `make sizes` rows name their own runs. Slack,
power and IR drop rest on the typical-only register file views, so they are
estimates.

| Target | Requirement | Release 1.1 | Release 1.2 | Run |
| --- | --- | --- | --- | --- |
| Latency, RX port to TX port | at most 200 core cycles | 193 | 193 | signoff bench, test=workload |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 | 91 at P = 6 | signoff bench, test=capacity |
| Decoder rate at its input | ceil(544/P) | 91 at P = 6, 68 at P = 8 | as release 1.1 | unit bench rtm_decoder |
| SYMBOLS_PER_CYCLE 6 to 10 | builds and passes a short run at each | 20 of 20 runs pass (commit 90ad296) | as release 1.1 | make sizes |
| Coverage | 90% of lines and branches | 99.5% lines, 99.0% branches | 99.5% lines, 99.0% branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | signoff mutants |
| Gate-level simulation | every run, random and all-ones starts | 10 of 10 runs, synthesized and final netlists (20 of 20 items) | 20 of 20 items | signoff gatesim |
| Final netlist matches the RTL | by proof, random cycles where the proof is incomplete | all items pass, 1,017 of 25,947 points on 20,000 random cycles | all items pass, 1,024 of 25,947 points on 20,000 random cycles | signoff rtl |
| Cells | about 50,000, ceiling 100,000 | 80,091 after synthesis, 73,806 logic cells, 81,921 placed | 80,769 after synthesis, 74,408 logic cells, 83,406 placed | signoff size |
| Utilization | 48% | 48.0% of the core outside the keep-out | 48.7% | sign-off report |
| Die | 2:1 from 48%, at most 29,788 um2 | 244.08 x 122.04 um, 29,787.5 um2 | the same | signoff goals |
| Setup at SS | no negative slack | +13.3 ps func, +581.5 ps shift | +17.9 ps func, +464.6 ps shift | signoff slack |
| Hold at FF | no negative slack | +6.8 ps func and shift | +8.5 ps func and shift | signoff slack |
| Slew | at most 0.32 ns | 0 pins over, worst 0.2864 ns at SS and 0.2984 ns at FF | 0 pins over, worst 0.2736 ns at SS and 0.2631 ns at FF | signoff electrical |
| Insertion delay at SS | at most 350 ps | core 313.7, rx 82.4, tx 84.3 ps | core 291.6, rx 82.4, tx 85.4 ps | scripts/clock_report |
| Skew among unscheduled flops | at most 80 ps | core 59.3, rx 9.2, tx 12.2, ring 5.4 ps | core 58.0, rx 10.1, tx 12.8, ring 27.8 ps, spare flops included | scripts/clock_report |
| Scheduled offsets | within 150 ps, 40 ps of plan | -25.0, -34.4, +12.6 ps against -50, -50, 0 | -29.8, -42.9, -8.4 ps against -50, -50, 0 | scripts/clock_report, *Oshogbo-RTM skew schedule* |
| Hold buffers | under 8% of cell area | 1.40% | 1.17% | scripts/clock_report |
| SLVT share | at most 25% of cells | 2.05% | 1.35% | scripts/clock_report |
| Routing | no violation | 0 router violations, 0 opens, 0 shorts, 0 DRC markers judged, LVS clean | the same | signoff routing, drc, lvs |
| Scan chains | one clock each, at most 1,000 flops | 16 chains, longest 588 | 16 chains, longest 588, 186 spare flops off the chains | scripts/scan_shift |
| Static IR drop | 2% per rail | 1.61% VSS, 1.48% VDD (estimate) | 1.62% VSS, 1.48% VDD (estimate) | signoff ir |
| Power, typical corner | reported | 107.0 mW, 71.4 mW of it the register files (estimate) | 107.4 mW, 71.5 mW of it the register files (estimate) | signoff power |
| Control outputs known after reset | no unknown | all known on the final netlist | all known on the final netlist | scripts/reset_xcheck |
| Spare cells | about 1.5% of standard-cell area, every cell within about 15 um | none | 71 clusters, 1,322 cells, 1.59%, every cell within 14.9 um | scripts/check_floorplan |
| Revision register | 0x00000100, each bit from a tie cell | none | 16 bits traced from their tie cells, partners 0.16 um away | scripts/check_floorplan |
| Hand-off views | timed again in plain STA | 12 figures (2 modes, 3 corners, setup and hold) within 0.01 ps of sign-off | 12 figures within 0.01 ps of sign-off | scripts/handoff_check |
| Delivered views | equal to the ones that the release run builds | not delivered | LEF, 3 Liberty models and 2 SDC files equal (6 of 6) | signoff rebuilt |
| Locked limits | compared with the locked copy | not compared in the release run (N/A lock) | 2 of 2 items pass | signoff lock |

## Open

- Release 1.3 is not signed off: its equiv check leaves 485 registers
  of the decoder and encoder undecided against a fresh synthesis of the
  patched RTL (a `tool:` row in `signoff/pending`), and
  `scripts/eco_cone_check` shows that no edited cell is in their input
  cones. The metal-only stage's rule check runs in windows around the routed
  nets, merged where they overlap; a whole-die check needs about 32 GB.
- CI takes about 35 minutes, against the 20 aimed at: the flow through
  global placement takes most of it, beside the sign-off command's source
  checks of both configurations.
- The drc check covers 65 of the die's 325 windows, as every run does, and
  the rtl check leaves 1,024 of 25,947 compare points of release 1.2 and
  1,025 of 25,956 of release 1.3 to random cycles.
- The test plan's known gaps are listed in the specification, section
  Verification plan. The LEF abstract has no antenna data, because the
  kit's cell and technology LEFs carry none. Release 1.1's Liberty abstract
  has VDD and VSS as plain pins; release 1.2's has `pg_pin` groups.

## Tools

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, configured in `signoff/oshogbo_rtm.toml` and, for
release 1.3's change, `signoff/oshogbo_rtm_lock_lost.toml`; only its
`SIGNOFF PASS` counts as signed off, and where a `tool:` row stands open the
project's own stand-in check named in it covers the item meanwhile), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME` and its ASAP7 platform, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and Python 3.

## Use

| Command | What it does |
| --- | --- |
| `make test` | the landing checks that CI runs through `.ci/run` |
| `make bench` | `signoff run --only lock,design,bench` |
| `make mutants`, `make coverage` | the sign-off command's mutant and coverage checks |
| `make unit` | every unit bench at the project's six symbols a cycle |
| `make sizes` | the decoder, encoder, TX path and gearbox benches at 6 to 10 symbols a cycle |
| `make model` | the reference model's tests |
| `make synth`, `make place` | the flow through synthesis, or through detailed placement |
| `make early`, `make check-floorplan` | `signoff run --early` and the floorplan and scan check on the placed database |
| `make signoff` | the whole flow to GDS with the routed ECO (load split, repair, SLVT swap, new route) and the slew and setup swap, the hand-off views, the whole sign-off run, the project's own scripts and the views timed again; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make signoff-eco` | release 1.3's lock_lost change alone on a built base: the metal-only stage, its hand-off views in `build/handoff/lock_lost`, its sign-off run (`signoff/oshogbo_rtm_lock_lost.toml`), the project's scripts and its views timed again |
| `make eco-sources`, `make eco-bench` | the patched copy of `rtl/`, `tb/` and `model/` in `build/eco/lock_lost` (`eco/lock_lost.patch`), and `signoff run --only lock,design,bench` on it |
| `make eco-synth`, `make eco-mutants`, `make eco-coverage` | the base's synthesis of the patched RTL, and the mutant and coverage checks on the patched copy |
| `make eco-final` | the change's metal-only stage on the base's final block, in flow variant `lock_lost` |
| `RTM_METAL_ECO_EDITS=FILE RTM_METAL_ECO_VARIANT=NAME flow/orfs.sh metal_eco` | a metal-only change, written as connection edits in FILE, on the final block, routing only the changed nets with every other net held as fixed wiring, in rounds until the rule check around them finds no marker of a routed net |
| `scripts/check_floorplan --edits FILE [--base BASE] DB` | the floorplan and scan check of a changed block, with the cells that the edits connect taken as used; with the base's database, every pin that changed net must be one that the edits name |
| `scripts/eco_timing DB PARASITICS CONSTRAINTS FLOPS PINS` | the worst setup and hold path into and out of each named flop and through each named pin, in both modes at SS and FF |
| `scripts/eco_cone_check DB EDITS POINTS` | fails if an edited cell lies in the input cone of a register that an equiv points list names |
| `scripts/eco_window_picture.py BEFORE.gds AFTER.gds X0 Y0 X1 Y1 OUT.png` | M1 to M4 of one window of two GDS files side by side, with what a change removed and added in black |
| `scripts/deliver_views [BUILT] [VIEWS]` | copies the LEF, Liberty and SDC views from `build/handoff` into `views/`, after a release-candidate run (for the change, from `build/handoff/lock_lost` into `views/lock_lost`) |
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
