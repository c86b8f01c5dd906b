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

The design is not signed off. The RTL is complete at six symbols a cycle and
passes the top-level testbench, coverage and mutants. The flow runs through
placement. Clock trees, routing, the GDS and the whole sign-off run have not
been made yet, so every layout, timing and power target below is still open.

## Targets and results

| Target | Requirement | Result | Run | Commit |
| --- | --- | --- | --- | --- |
| Latency, RX port to TX port | at most 200 core cycles | 193 (`bench_latency_cycles`) | bench, test=workload | see below |
| Core cycles a codeword carried | at most 91 | 91 at P = 6 (`bench_codeword_cycles`) | bench, test=capacity | see below |
| Decoder rate at its input | ceil(544/P) | 91 at P = 6 (68 at P = 8) | tb/unit rtm_decoder | see below |
| Line and branch coverage | at least 90% | 99.5% lines, 98.6% branches | signoff coverage | see below |
| Mutants caught | 26 of 30, 14 of 20 | passed, one survivor answered by a new lock case | signoff mutants | see below |
| Cells | about 50,000 (ceiling 100,000) | 79,817 after synthesis | runs/symbols_per_cycle.rst | see below |
| Setup at SS, 941 ps on core_clk | no negative slack | open (placement only) | | |
| Insertion delay at SS | at most 350 ps | not built yet | | |
| Skew among unscheduled flops | at most 80 ps | not built yet | | |
| Scheduled offsets | within ±150 ps, 40 ps of plan | not built yet | | |
| Hold buffers | under 8% of cell area | not built yet | | |
| SLVT share | at most 25% of cells | not built yet | | |
| Static IR drop | 2% per rail | not run yet | | |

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
| `make signoff` | the whole flow to GDS and the whole sign-off run |

`build/` holds every generated file and is not committed. Each flow stage
keeps its database while the content of its inputs is unchanged.
