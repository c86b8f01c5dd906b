# Oshogbo-RTM

Oshogbo-RTM is one direction of a 64GFC Fibre Channel retimer lane. It takes
64-bit words from the host-side SerDes, finds the RS(544,514) codeword
boundary, corrects up to 15 symbol errors a codeword, rate-matches the 66b
block stream to the line-side clock by deleting or inserting idle blocks
between frames, and re-encodes the stream for the line-side SerDes. It is
built in ASAP7 as one flat level, `oshogbo_rtm`, at a 1.0625 GHz core clock
with ten register-file macros, in OpenROAD-flow-scripts with the project's
own floorplan, power grid, scan and clock hooks.

![Placed layout](runs/placement_p6.png)

The specification is in [doc/specification.rst](doc/specification.rst), the
port and register rules in [doc/interface.rst](doc/interface.rst), the
review table in [doc/design_review.rst](doc/design_review.rst) and the
integration notes in [doc/integration.rst](doc/integration.rst). Run records
are in [runs/](runs/runs.rst).

## Status

The design is not signed off. The RTL is complete at six symbols a cycle
and passes the top-level testbench, its coverage and mutant checks, and
every unit bench. The flow has built the clock trees and routed the design
globally without overflow; detailed routing, the GDS and the whole sign-off
run have not been made, so the layout, power and final timing targets below
are open, and `signoff/pending` lists each open check.

RTL freeze is declared: the RTL in `rtl/` is frozen at six symbols a cycle,
and the outline is fixed from its scan netlist at 244.08 x 122.04 um
(*Oshogbo-RTM specification*, sections Floorplan and RTL freeze). Every later
RTL change needs a reason from a report, a review or a failing test, written
in its commit message.

## Targets and results

Source figures come from the landing checks (`make test`) on commit
b0678c7. Placement figures come from `runs/gearbox_timing.rst` (RTL of commit
90ad296), and the clock tree and global route figures from
`runs/first_clock_trees.rst` and `runs/first_global_route.rst` (the same RTL
before the gearbox change). No figure comes from a routed database yet, and
slack rests on the typical-only register file views, so it is an estimate.

| Target | Requirement | Result | Run |
| --- | --- | --- | --- |
| Latency, RX port to TX port | at most 200 core cycles | 193 | bench, test=workload |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 | bench, test=capacity |
| Decoder rate at its input | ceil(544/P) | 91 at P = 6, 68 at P = 8 | unit bench rtm_decoder |
| SYMBOLS_PER_CYCLE 6 to 10 | builds and passes a short run at each | 20 of 20 runs pass (commit 90ad296) | make sizes |
| Coverage | 90% of lines and branches | 99.5% lines, 98.6% branches | signoff coverage |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | signoff mutants |
| Cells | about 50,000, ceiling 100,000 | 80,111 after synthesis | runs/gearbox_timing.rst |
| Utilization at placement | 48% | 47.7% | runs/gearbox_timing.rst |
| Setup at SS after placement | within 5% of 941 ps | -1.0 ps | runs/gearbox_timing.rst |
| Loops of the timing plan | one cycle each | 93.8 ps or more to spare | scripts/loop_report.tcl |
| Setup at SS after the clock tree | no negative slack | +2.3 ps (+0.1 ps at global route) | runs/first_clock_trees.rst |
| Hold at SS and FF after the clock tree | no negative slack | +7.8 ps at FF | runs/first_clock_trees.rst |
| Insertion delay at SS | at most 350 ps | core 311, rx 86, tx 91 ps (placement parasitics) | runs/first_clock_trees.rst |
| Skew among unscheduled flops | at most 80 ps | core 52 ps (placement parasitics) | runs/first_clock_trees.rst |
| Scheduled offsets | within 150 ps, 40 ps of plan | -30, -13, +30 ps against -50, -50, 0 (not routed) | doc/skew_schedule.rst |
| Hold buffers | under 8% of cell area | 1.6% | runs/first_global_route.rst |
| SLVT share | at most 25% of cells | 0.4% | runs/first_global_route.rst |
| Routing overflow | none | 0 at global route | runs/first_global_route.rst |
| Scan chains | one clock each, at most 1,000 flops | 16 chains, longest 588, all shift | scripts/check_floorplan, scripts/scan_shift |
| Static IR drop | 2% per rail | not run | |
| Control outputs known after reset | no unknown | all known on the synthesized netlist | scripts/reset_xcheck |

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
| `make signoff` | the whole flow to GDS, the whole sign-off run and the project's own scripts |
| `scripts/check_targets` | floorplan and scan check, scan shift, four-state reset and clock report on the final database |
| `scripts/layout_picture DB PNG` | the layout picture of a database |

`build/` holds every generated file and is not committed. Each flow stage
keeps its database while the content of its inputs is unchanged.
