# Llandovery-TSC

Llandovery-TSC is the wideband OFDM time-scale compensator of a low-orbit satellite user terminal's baseband SoC. It takes
the front end's 4,096 FFT subcarriers over four 64-bit SerDes lanes, deskews them into the 1,125 MHz core clock, stores
each symbol in one of two banks of eight 256 x 64 SRAMs, fits the pilots' phase drift against the previous symbol by least
squares, and reads the symbol back through a leakage corrector and a phase-ramp rotator to a 64-bit valid/ready stream for
the equalizer. Firmware reaches it over a 32-bit AHB-Lite port. It is one flat block, `tsc`, in ASAP7 with 19 SRAM macros.

![placed layout](runs/r05_place/placed_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), and the runs in [runs/runs.rst](runs/runs.rst).

**Status: not signed off.** The RTL and the testbench are complete and pass, and the layout has been placed at the
specification's clock within the setup target. One first clock-tree run has been made (r06); routing, GDS and the
full sign-off have not been run. Open
items are listed below.

## Targets and results

| Target | Requirement | Result | Run, commit |
|---|---|---|---|
| Throughput | 2,048 cycles per symbol | symbol_output_cycles 2,048 | bench workload, 3ee7eda |
| Pilot latency | at most 64 core cycles | pilot_latency_cycles 58 (largest over all runs) | bench, 3ee7eda |
| Deskew | 3 words of skew plus 1 of wander, no loss | lost_words 0 | bench workload, 3ee7eda |
| Setup at SS after placement | WNS no worse than -44 ps on core_clk, other clocks met | core_clk WNS -19.5 ps, TNS -80.6 ps (11 endpoints); others met | r05, 3ee7eda |
| Cells | about 50,000 | 76,745 after synthesis, 78,330 placed (KERNEL_TAPS 2) | r05 |
| SLVT share | at most 35% of cells | 14.0% placed | r05 |
| Utilization | 53% at the floorplan | 53.0% at the floorplan, 53.6% placed | r05 |
| Scan | 24 chains, one domain each, at most 640 flops | 24 chains, longest 612 | r05 |
| Hold at SS and FF | no violation | met after the first clock tree, 7,523 hold buffers; setup then -47.4 ps | r06 |
| Skew and insertion per domain | 80 ps and 350 ps | not measured (no clock tree yet) | |
| Gray pointer buses | 600 ps launch to first stage, 100 ps spread | 600 ps bound in the constraints; not measured after routing | |
| Static IR drop | 3% per rail | not run | |
| Sign-off | SIGNOFF PASS | lock, design, bench, coverage and mutants pass (mutants 27 of 30 and 19 of 20); the rest not run | CI |

The figures rest on the SRAMs' typical-only Liberty views with a 10% derate, so every timing figure through an SRAM is an
estimate.

## Building and testing

The project needs these tools on the path: `signoff` (the installed sign-off command, which judges every check), Yosys with
its built-in slang front end, OpenROAD, Verilator, Python 3 with numpy (only to regenerate test cases), and GNU make. The
ASAP7 platform is read where it is installed ($FLOW_HOME/platforms/asap7).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints one line 'ci: N passed, N failed' |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`, then `make place-check`: the flow through global placement (it stops on an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply), `signoff run --early` on that database, and the floorplan and scan rule check, also on a copy with one macro flipped, where it must fail |
| `make sim` | the twelve bench runs in Verilator, outside sign-off |
| `make cases` | regenerates tests/cases from the reference model (model/gen_cases.py) |
| `make place` | synthesis, floorplan, power grid, global and detailed placement with repair, in build/flow |
| `make cts route gds` | the later stages (written, not yet run on this design) |
| `make bench` | `signoff run --only lock,design,bench` |

build/ is a work folder; each stage saves its database there and reruns only when the content of its inputs changes.

## Open items

- Three mutants survive within the bars (27 of 30 caught, 19 of 20 in control logic). Two sit in deskew's byte-wise count
  compare, whose effect the 24-cycle alignment timeout hides in every case found so far. The third, bit 14 of the
  16-bit abort counter, needs 16,384 aborts. Bit 25 of the slope quotient was a survivor until the pilots run grew, and it
  can never be set: the fitted slope stays below 2^23 for any input, so that mutant changes no output.
- Routing, GDS and the full `signoff run` in both modes have not been run, and the first clock tree (r06) is 47.4 ps
  short on core_clk with propagated clocks, so skew and insertion per domain, the Gray bus report, static IR drop, DRC and LVS
  are not measured.
- The cell count is 78,330 placed against a plan of about 50,000. The leakage corrector, rotator and pilot tracker are each
  well above their estimates; the pipeline registers and carry-save rows that the clock needs account for most of it.
- The power grid's M6 to M8 via stacks land on the reserved M7 tracks (about 100 via arrays touch one), because pdngen
  drops them when the obstructions exist first; the plan wants the landings off those tracks. M8 and M9 are not yet
  widened over the SRAM rows.
- The bump points in signoff/tsc.toml fit the current outline only; the pdn stage writes them anew for each outline to
  build/flow/reports/bump_sources.toml, and they must be copied when the outline changes at RTL freeze.
- The crossing entries of signoff/tsc.toml are judged only by a full sign-off run, which has not been made.
- The second review's case on the register handshake (a cleared toggle seen before the forwarded reset) is covered by
  synchronizer depth (four stages against two), which zero-delay simulation cannot exercise; the bench runs only show
  that accesses around each reset complete correctly.
- The setup repair at placement works on the worst path for 20 passes; a repair of every endpoint is left to the clock
  tree stage.
