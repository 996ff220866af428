# Llandovery-TSC

Llandovery-TSC is the wideband OFDM time-scale compensator of a low-orbit satellite user terminal's baseband SoC. It takes
the front end's 4,096 FFT subcarriers over four 64-bit SerDes lanes, deskews them into the 1,125 MHz core clock, stores
each symbol in one of two banks of eight 256 x 64 SRAMs, fits the pilots' phase drift against the previous symbol by least
squares, and reads the symbol back through a leakage corrector and a phase-ramp rotator to a 64-bit valid/ready stream for
the equalizer. Firmware reaches it over a 32-bit AHB-Lite port. It is one flat block, `tsc`, in ASAP7 with 19 SRAM macros.

![routed layout](runs/r09_route/routed_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the implementation in [doc/implementation.rst](doc/implementation.rst),
and the runs in [runs/runs.rst](runs/runs.rst).

**Status: not signed off.** The frozen RTL has been taken to a routed, DRC-checked GDS (run r09), and the full
`signoff run signoff/tsc.toml` has been run on it in both modes at every corner: 24 checks pass, and slack, clocks,
electrical and drc fail. Each miss stands in signoff/pending with its figure and cause. The ECO rounds that repair the
setup, hold and slew misses are written but were not completed on r09.

## Targets and results

Figures are from run r09 (RTL 131fbe7, flow 23771be, routed database without ECO) and its sign-off run unless a row
says otherwise. Timing through an SRAM rests on the SRAMs' typical-only Liberty with a 10% derate, and power and IR drop
on the specification's 2.5 mW for each SRAM, so those figures are estimates.

| Target | Requirement | Result |
|---|---|---|
| Throughput | 2,048 cycles per symbol | symbol_output_cycles 2,048 (bench workload) |
| Pilot latency | at most 64 core cycles | pilot_latency_cycles 58, largest over all runs |
| Deskew | 3 words of skew plus 1 of wander, no loss | lost_words 0 |
| Setup at SS, 5% OCV | no violation | core_clk -28.0 ps at 7 endpoints (leakage corrector carry resolve); other clocks met; shift met |
| Hold at SS and FF | no violation | functional: -2.3 ps at 5 endpoints at FF; shift: -107.6 ps at 165 to 325 endpoints (paths between domains under one test clock) |
| Skew per domain | at most 80 ps | core_clk 73.3 ps at SS and 55.3 at FF; rx_clk0 to rx_clk3 10.2 to 18.2; hclk 41.6 (`make clock-report`) |
| Insertion per domain | at most 350 ps | core_clk 332.2 ps at SS; rx_clk0 to rx_clk3 184.7 to 188.2; hclk 149.1 |
| Gray pointer buses | 600 ps launch to first stage, 100 ps spread, at SS | at most 142.2 ps, spread at most 25.2 ps, all eight buses (`make gray-report`) |
| SLVT share | at most 35% of cells | 15.5% of 90,161 cells |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 56.6% routed (sign-off's count, taps included) |
| Routing | M1 to M7 signals, every third M7 track reserved, M8 and M9 power only | 724,033 um of wire, 17 um on M7, none on M8 and M9; no overflow; router violations 0 |
| Static IR drop | 3% per rail | 2.26% (15.8 mV) at typical, bump model of the plan |
| Scan | 24 chains, one domain each, at most 640 flops, flushed | 24 chains of 88 to 617 flops, all 13,892 flops, flush passes on the routed netlist |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the routed netlist |
| DRC | no class of error beyond a stock block's | 121 markers in three classes (M4.S.2, M4.W.5, M7.W.2), on 111 of the die's 551 windows |
| LVS, equivalence, RTL match, gate-level bench | pass | pass (LVS traces the GDS's metal to the cells' pins, since the kit has no LVS deck; equivalence with scan_en at 0) |
| Crossings | every crossing by a listed scheme | pass |
| Coverage and mutants | 90% lines and branches; 85% and 70% mutants | 99.8% and 99.9%; 90% and 95% |
| Sign-off | SIGNOFF PASS | not signed off: drc, slack, clocks and electrical fail, listed in signoff/pending |

## RTL freeze

The RTL is frozen at commit 131fbe7, whose last change (a skid register behind the output queue's east register) came
from the eq_ready path of run r06. At freeze, synthesis gives 77,333 cells, 11,309 um2 of standard cells and 14,396 um2 of
macros, so the core at 53% utilization is 284.04 x 177.66 um in a die of 288.36 x 181.98 um. From here an RTL change
needs a reason from a report, a review finding or a failing test.

## Building and testing

The project needs these tools on the path: `signoff` (the installed sign-off command, which judges every check), Yosys with
its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy (only to regenerate test cases) and
the klayout module (for the GDS), and GNU make. The ASAP7 platform is read where it is installed
($FLOW_HOME/platforms/asap7).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints one line 'ci: N passed, N failed' |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`; the flow through global placement with `signoff run --early` and the floorplan and scan rules (also on a copy with one macro flipped, where they must fail); the four-state reset bench, the scan flush on the placed netlist and the cell report, each also on a bad copy |
| `make sim` | the twelve bench runs in Verilator, outside sign-off |
| `make cases` | regenerates tests/cases from the reference model (model/gen_cases.py) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the flow to each stage, in build/flow |
| `make signoff` | the flow to GDS, `signoff run signoff/tsc.toml` in both modes, and every own check below on the final database |
| `make clock-report gray-report cell-report` | skew and insertion per domain, the Gray bus report, SLVT share and utilization |
| `make scan-flush reset-x check-floorplan` | scan flush through all 24 chains, four-state reset simulation, floorplan and scan rules |
| `make bench` | `signoff run --only lock,design,bench` |

Each own check has a target with `-fault` appended (`check-floorplan-broken` for the floorplan) that builds a bad copy
and passes only if the check fails on it. build/ is a work folder; each stage saves its database there and reruns only
when the content of its inputs changes.

## Open items

- The misses of the sign-off run on r09, in signoff/pending: the corrector's carry resolve in setup (-28.0 ps), five
  scan-input hold misses at FF, the hold misses between domains in shift mode, 30 data pins over the slew limit, 16
  clock pins of the register port over the 60 ps clock slew limit at typical, and 121 DRC markers. The first ECO round
  (eco.tcl) repaired the setup and functional hold misses, but its reroute ran as long as a full detailed route, because
  the filler is removed and placed again, and it was stopped; the second round (eco_shift.tcl) has not been run. The
  clock slew and DRC misses are not yet diagnosed.
- Three mutants survive within the bars (27 of 30 caught, 19 of 20 in control logic). Two sit in deskew's byte-wise count
  compare, whose effect the 24-cycle alignment timeout hides in every case found so far. The third, bit 25 of the slope
  quotient in the pilot tracker's saturation, can never be set: the fitted slope stays below 2^23 for any input, so that
  mutant changes no output. In the control set, bit 14 of the 16-bit abort counter needs 16,384 aborts.
- The cell count is 90,161 routed (77,333 after synthesis) against a plan of about 50,000. The leakage corrector, rotator
  and pilot tracker are each well above their estimates, and the clock tree and hold repair added about 11,000 cells.
- The power grid's M6 to M8 via stacks land on the reserved M7 tracks (all 100 supply landings on M7 touch one), because
  pdngen drops them when the obstructions exist first. M8 and M9 are not widened over the SRAM rows; IR drop is within
  the limit without it.
- The trunk carries the tree builder's own rule (double spacing), not the double width and spacing of the plan.
- The flow's stage report after detailed routing counts the filler as cells and reads timing from an extraction in the
  same session; the sign-off figures stand instead.
- The second review's case on the register handshake (a cleared toggle seen before the forwarded reset) is covered by
  synchronizer depth, which the crossings check passes; zero-delay simulation cannot exercise the race itself.
- The scan flush and the reset simulation have zero delay and use the kit's RVT models for all three flavours.
- The corrector and rotator share a 77-line compression tail that could be one module.
