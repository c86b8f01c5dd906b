# Oshogbo-RTM

Oshogbo-RTM is one direction of a 64GFC Fibre Channel retimer lane. It takes
64-bit words from the host-side SerDes, finds the RS(544,514) codeword
boundary, corrects up to 15 symbol errors a codeword, rate-matches the 66b
block stream to the line-side clock by deleting or inserting idle blocks
between frames, and re-encodes the stream for the line-side SerDes. It is
built in ASAP7 as one flat level, `oshogbo_rtm`, at a 1.0625 GHz core clock
with ten register-file macros, in OpenROAD-flow-scripts with the project's
own floorplan, power grid, scan and clock hooks.

![Third pass, routed: cells shaded by unit, register files, keep-out and pin edges](runs/third_pass_units.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register rules in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Status

The last block signed off is the final block of the third routed pass,
built by the flow at commit cd55c5e: the sign-off command gives `SIGNOFF
PASS` on it (29 checks, run record Third routed pass). The RTL is complete
at six symbols a cycle and passes the top-level testbench, its coverage and
mutant checks, every unit bench and gate-level simulation of the final
netlist. The flow takes it from synthesis to GDS, repairs the routed block
in an ECO stage and swaps the last slew misses to SLVT on the routed block.
Slack, power and IR drop rest on the typical-only register file views and
are estimates.

The project's own clock report fails four targets on that block, which stand
in `signoff/pending` with their figures: core_clk insertion delay at SS
(370.4 ps against 350), skew among unscheduled core_clk flops (98.5 ps
against 80), and the offsets of two schedule groups (46.2 and 46.7 ps from
plan against 40). The cause is shown in the run record Clock tree detours at
the register file columns: clock nets ran round the ends of the codeword
buffer columns, where M6 was the only horizontal layer left to them. The
flow on main carries the fixes that the record justifies (M6 straps every
5.4 um, clock nets on M4 to M7, a buffer at the core_clk pin, and the skew
schedule corrected at global route). Their first run, a release candidate
from a clean clone, brought every group within 28 ps of plan at global
route but still read 375.3 ps and 88.5 ps there, so it was stopped before
detailed routing (run record Clock attempt 1). Attempt 2 builds the tree
from SLVT buffers and passes every clock item at global route (326.8 ps,
58.1 ps, groups within 28 ps of plan, run record Clock attempt 2); attempt 3
added buffers along the long legs and read worse (341.3 ps, 80.2 ps), so the
flow on main builds attempt 2's tree. No block of the current flow has been
routed or signed off yet: the release-candidate run of it is still to be
made.

RTL freeze is declared: the RTL in `rtl/` is frozen at six symbols a cycle,
and the outline is fixed from its scan netlist at 244.08 x 122.04 um
(*Oshogbo-RTM specification*, sections Floorplan and RTL freeze). Every later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message.

## Targets and results

Every figure below comes from the third routed pass, whose final block
(swap variant) was built by the flow at commit cd55c5e on the frozen RTL
(run record Third routed pass). Source figures come from the whole sign-off
run on that block, and layout and clock figures from the same block through
`scripts/check_targets`. The bench rows predate the three sweep runs, which
pass in RTL (run record Reset sweeps and checks on bad inputs). Slack, power
and IR drop rest on the typical-only register file views, so they are
estimates.

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Latency, RX port to TX port | at most 200 core cycles | 193 | signoff bench, test=workload |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 | signoff bench, test=capacity |
| Decoder rate at its input | ceil(544/P) | 91 at P = 6, 68 at P = 8 | unit bench rtm_decoder |
| SYMBOLS_PER_CYCLE 6 to 10 | builds and passes a short run at each | 20 of 20 runs pass (commit 90ad296) | make sizes |
| Coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants |
| Gate-level simulation | every run, random and all-ones starts | 7 of 7 runs, synthesized and final netlists | signoff gatesim |
| Final netlist matches the RTL | by proof, random cycles where the proof is incomplete | all items pass, 240 of 25,947 points on 20,000 random cycles | signoff rtl |
| Cells | about 50,000, ceiling 100,000 | 80,145 after synthesis, 73,805 logic cells | signoff size |
| Utilization at the floorplan | 48% | 47% (49.4% final) | flow floorplan, scripts/check_floorplan |
| Die | 2:1 from 48% | 244.08 x 122.04 um, 29,787.5 um2 | flow floorplan |
| Setup at SS | no negative slack | +8.3 ps (+1.5 ps before the ECO) | signoff slack |
| Hold at FF | no negative slack | +9.1 ps | signoff slack |
| Loops of the timing plan | one cycle each | 93.8 ps or more to spare (placement) | scripts/loop_report.tcl |
| Insertion delay at SS | at most 350 ps | core 370.4 (open), rx 93.7, tx 95.9 ps | scripts/clock_report |
| Skew among unscheduled flops | at most 80 ps | core 98.5 (open), rx 11.8, tx 14.1, ring 9.3 ps | scripts/clock_report |
| Scheduled offsets | within 150 ps, 40 ps of plan | -54.8, -96.2 (open), -46.7 (open) ps against -50, -50, 0 | doc/skew_schedule.rst |
| Hold buffers | under 8% of cell area | 2.25% | scripts/clock_report |
| SLVT share | at most 25% of cells | 0.82% | scripts/clock_report |
| Routing | no violation | 0 router violations, 0 rule breaks, 0 DRC markers judged, LVS clean | signoff routing, drc, lvs |
| Scan chains | one clock each, at most 1,000 flops | 16 chains, longest 588 | scripts/scan_shift |
| Static IR drop | 2% per rail | 1.08% VSS, 1.03% VDD (estimate) | signoff ir |
| Control outputs known after reset | no unknown | all known on the final netlist | scripts/reset_xcheck |

## Tools

The project needs these tools on the machine: the `signoff` command (the
project's sign-off, configured in `signoff/oshogbo_rtm.toml`; only its
`SIGNOFF PASS` counts as signed off), OpenROAD with OpenROAD-flow-scripts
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
| `make signoff` | the whole flow to GDS with the routed ECO and the slew swap, the whole sign-off run, the project's own scripts and the hand-off views |
| `make handoff` | the hand-off views of the final block in `build/handoff` (GDS, LEF, Liberty, netlist, SPEF, SDC) |
| `scripts/handoff_check` | the hand-off views timed in plain OpenSTA against the sign-off report, within 2 ps |
| `scripts/check_targets` | floorplan and scan check, scan shift, four-state reset and clock report on the final database |
| `scripts/layout_picture DB PNG` | the layout picture of a database, cells shaded by unit |
| `scripts/clock_path DB SDC PIN...` | each clock stage from the port to the named sinks, with wire by layer |
| `scripts/clock_picture DB PNG PIN` | the core_clk tree's wires over the straps and register files, one branch marked |

`build/` holds every generated file and is not committed. Each flow stage
keeps its database while the content of its inputs is unchanged.
