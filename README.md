# Llandovery-TSC

Llandovery-TSC is the wideband OFDM time-scale compensator of a low-orbit satellite user terminal's baseband SoC. It takes
the front end's 4,096 FFT subcarriers over four 64-bit SerDes lanes, deskews them into the 1,125 MHz core clock, stores
each symbol in one of two banks of eight 256 x 64 SRAMs, fits the pilots' phase drift against the previous symbol by least
squares, and reads the symbol back through a leakage corrector and a phase-ramp rotator to a 64-bit valid/ready stream for
the equalizer. Firmware reaches it over a 32-bit AHB-Lite port. It is one flat block, `tsc`, in ASAP7 with 19 SRAM macros.

![routed layout, run r15 with the hrdata pin buffers](runs/r15/routed_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the implementation in [doc/implementation.rst](doc/implementation.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs in [runs/runs.rst](runs/runs.rst).

**Status: release 1.3, the design, scripts and sign-off configuration of commit 20f0240 (later commits change documents,
records and tests only; the four-state testbench, `make bench-x`, came after run r15 and was not part of its sign-off).
Not signed off: SIGNOFF OPEN, with the pilot latency as the one item listed in signoff/pending.**
Release 1.3 is release 1.2's RTL laid out again from synthesis in run r15 ([runs/r15_release.rst](runs/r15_release.rst)),
in a clean clone with an empty build folder, with a flow that buffers every net carrying over 100 um of wire before
detailed routing: release 1.2's layout had one such net, a BUFx2 driving 10 loads up to 125 um away, over the data
slew limit at every corner. Release 1.1's ECO (eco/, a BUFx4f at each hrdata pin) was applied to r15's database. In
that clone, `signoff run signoff/tsc.toml --record` on the flow database and `make eco-signoff SIGNOFF_ARGS=--record`
on the ECO database, which is the release, each gave SIGNOFF OPEN in both modes at SS, TT and FF, with every check
passed but the pilot latency (27 and 28 checks passed, [frozen] included on the ECO database: 32 cells added,
none moved, 84 nets rerouted), and every own check passed on both databases and failed on its bad copy. The two runs
and the own checks were started by hand side by side, as the steps of `make signoff`, rather than by that target, which
runs them one after the other.

The open item: counted from the last pilot's entry into the core domain, as the requirement counts, the bench reads 73 to
96 core cycles against 64, 96 on a symbol that follows the previous payload without idle cycles with lane 0's marker
3.96 words ahead of the latest lane's in it and in the symbol before. No RTL change was made for it.

Release 1.2 is commit 2bc6df8 (its records at 7e8b589), run r14 ([runs/r14_release.rst](runs/r14_release.rst)), SIGNOFF
OPEN with the data slew miss and the pilot latency. Release 1.1 is commit ffe388a, run r13 ([runs/r13_eco.rst](runs/r13_eco.rst)), and release
1.0 is commit f542432, run r12 ([runs/r12_closure.rst](runs/r12_closure.rst)); both gave SIGNOFF PASS and `--release`
PASS on their RTL, which had two defects that release 1.2 mended and measured pilot latency from word 2,044 leaving
deskew (58 cycles).

## Targets and results

Figures are from run r15's ECO database, which is the release, and its sign-off (`make eco-signoff
SIGNOFF_ARGS=--record`: `signoff run signoff/tsc_eco.toml` and the own checks), unless a row says otherwise; the bench
figures are sign-off's bench runs on the RTL. Timing through an SRAM rests on the SRAMs' typical-only Liberty with a 10%
derate, and power and IR drop on the SRAMs' Liberty plus the 2.5 mW that sign-off adds for each, so those figures are
estimates.

| Target | Requirement | Result |
|---|---|---|
| Throughput | 2,048 cycles per symbol | symbol_output_cycles 2,048 (bench workload) |
| Pilot latency | at most 64 core cycles, from the last pilot entering the core domain | **missed**: pilot_latency_cycles 73 to 96 over the seven runs that print it, 96 on test=resets_ahb (a symbol that follows the previous payload without idle cycles, lane 0's marker 3.96 words ahead of the latest in it and the symbol before), 86 on the workload; 58 of them from deskew's output (signoff/pending) |
| Deskew | 3 words of skew plus 1 of wander, no loss | bench workload: deskew_skew_words 3.000, deskew_wander_words 1.000, lost_words 0; symbols whose markers follow the previous payload after 0, 2, 3, 5 or 11 idle cycles are taken (window, pilots, phase, resets_ahb) |
| Setup at SS, 5% OCV | no violation | core_clk +12.9 ps at SS (func); TT +209.0, FF +272.2; shift +6.24 ns |
| Hold at SS and FF | no violation | func +20.6 ps at SS, +12.2 at TT, +4.5 at FF; shift +16.4, +11.7 and +4.5 |
| Skew per domain | at most 80 ps | core_clk 63.2 ps at SS, 54.1 at FF; rx_clk0 to rx_clk3 15.9 to 23.0 at SS; hclk 16.1 (`make clock-report`, [table](runs/r15/own_checks_eco.txt)) |
| Insertion per domain | at most 350 ps | core_clk 323.3 ps at SS; rx_clk0 to rx_clk3 321.3 to 330.4; hclk 297.3 |
| Clock slew | 60 ps at TT | 46.8 ps |
| Data slew | 0.32 ns | met: no pin over 0.32 ns in either mode at SS, TT or FF, on either database |
| Gray pointer buses | 600 ps launch to first stage, 100 ps spread, at SS | at most 197.6 ps, spread at most 47.4 ps, all eight buses (`make gray-report`) |
| SLVT share | at most 35% of cells | 15.3% of standard cells (`make cell-report`) |
| Outline | die at most 52,500 um2 | 288.36 x 181.98 um, 52,476 um2, fixed at freeze |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.1% routed (sign-off's count) |
| Routing | M1 to M7 signals, every third M7 track reserved, M8 and M9 power only | 738,075 um of wire, 172 um on M7, none on M8 and M9; no shape on or beside a reserved track (`make check-floorplan`); no overflow; the flow's router ended with no marker, and sign-off's router check reads 0 |
| Static IR drop | 3% per rail | at most 2.36% (16.5 mV, VSS; VDD 1.46%) at typical, bump model of the plan |
| Power | estimate | 145.5 mW at TT on the workload run, each SRAM counted at about 5.66 mW as in [Power](doc/integration.rst) (the breakdown there is run r13's) |
| Scan | 24 chains, one domain each, at most 640 flops, flushed | 24 chains of 87 to 617 flops (15 in core_clk, one in hclk, two in each lane clock), all 13,898 flops; flush passes on the final netlist of both databases (`make scan-flush`) |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the final netlist of both databases (`make reset-x reset-x-netlist`) |
| DRC | no class of error beyond a stock block's | 0 markers beyond the stock classes on sign-off's default draw (111 of the die's 551 windows) of both r15 GDS files, and on eight more draws of the ECO database's GDS (seeds 667, 623, 530, 420, 415, 340, 338 and 325), which together checked 339 of the 551 windows ([map](runs/r15/drc_windows.txt)); the other 212 were not checked on r15 |
| LVS, equivalence, RTL match, gate-level bench | pass | pass (LVS traces the GDS's metal to the cells' pins, since the kit has no LVS deck; the SRAMs are black boxes by their LEF pins) |
| Crossings | every crossing by a listed scheme | pass, the register handshake's toggles held to four stages |
| Coverage and mutants | 90% lines and branches; 85% and 70% mutants | 99.8% (1,457 of 1,460) and 99.9% (724 of 725); 96.7% (29 of 30) and 100% (20 of 20) |
| Hand-off views | read back against the layout | pass on both r15 databases: 1,502 of 1,502 reserved M7 tracks free in the abstract, pins and straps as placed; every clock-to-output, setup and hold figure compared lies within 1.4 ps (flow database) and 1.0 ps (ECO database) of the layout at SS, TT and FF (`make views-check`) |
| Sign-off | SIGNOFF PASS | **not met**: SIGNOFF OPEN on both r15 databases, goals (pilot latency) open, every other check passed; no `--release` run, since nothing may be open there ([flow database](runs/r15/signoff_summary_flow.txt), [ECO database](runs/r15/signoff_summary_eco.txt)) |

## The pin-buffer ECO on r15

Edges and clock-to-output are from `make port-edges` (scripts/port_edges.tcl, 5 fF outside load, sign-off constraints)
on each of r15's databases with its views' SPEF at SS, over the bits and both edges (on the flow database by
`port-edges-fault`, which must fail there); the other rows from sign-off.

| Figure | r15 flow database | r15 ECO database (release 1.3) |
|---|---|---|
| hrdata edge at the pin, SS | 38.0 to 155.0 ps (15 bits over 80 ps) | 24.2 to 37.9 ps |
| hrdata clock-to-output and spread, SS | 417.6 to 624.7 ps, 207.1 ps | 438.7 to 649.2 ps, 210.5 ps |
| hreadyout, hresp clock-to-output, SS | 547.6 to 552.5, 582.5 to 585.7 ps | 555.5 to 560.6, 612.4 to 619.1 ps |
| eq_data, eq_valid edges, SS | at most 47.6 ps | unchanged |
| setup, func SS / TT / FF | +12.9 / +209.0 / +272.2 ps | +12.9 / +209.0 / +272.2 ps |
| hold, func SS / TT / FF | +20.6 / +12.2 / +4.5 ps | +20.6 / +12.2 / +4.5 ps |
| hold, shift SS / TT / FF | +16.8 / +11.4 / +4.5 ps | +16.4 / +11.7 / +4.5 ps |
| cells added, moved; nets rerouted (sign-off [frozen]) | | 32, 0; 84 (110 filler cells replaced) |

## RTL freeze

The RTL is frozen at commit 131fbe7, whose last change (a skid register behind the output queue's east register) came
from the eq_ready path of run r06. At freeze, synthesis gives 77,333 cells, 11,309 um2 of standard cells and 14,396 um2 of
macros, so the core at 53% utilization is 284.04 x 177.66 um in a die of 288.36 x 181.98 um. From here an RTL change
needs a reason from a report, a review finding or a failing test. Two changes since: commit 5881b24 and the next split
the leakage corrector's final add in two halves after r09's setup misses, and commits e21b765 and 8219d5d mend the two
defects of release 1.2 after failing bench cases (3 flops more in core_clk, 1 fewer in hclk). The outline stays.

## Building and testing

The project needs these tools on the path: `signoff` (the installed sign-off command, which judges every check), Yosys with
its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy (only to regenerate test cases) and
the klayout module (for the GDS), OpenSTA's own `sta` (installed with OpenROAD; the views' read-back times the timing
models with it), and GNU make. The ASAP7 platform is read where it is installed
($FLOW_HOME/platforms/asap7).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints one line 'ci: N passed, N failed' |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`; the flow through global placement with `signoff run --early` and the floorplan and scan rules (also on a copy with one macro flipped, where they must fail); the four-state reset bench, the testbench's registers run in four-state simulation, the scan flush on the placed netlist and the cell report, each also on a bad copy |
| `make sim` | the twelve bench runs in Verilator, outside sign-off |
| `make bench-x` | the twelve bench runs in four-state simulation in Icarus, on the RTL as Yosys elaborates it (`BENCH_X_TESTS` names a subset), where a bit that nothing drives is X; `bench-x-fault` must fail on a copy of deskew with four such bits |
| `make cases` | regenerates tests/cases from the reference model (model/gen_cases.py) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the flow to each stage, in build/flow (the flow database) |
| `make eco-gds`, `make eco-views` | the pin-buffer ECO on the flow's final database, and its views, in build/eco (the release database) |
| `make signoff` | the flow to GDS, `signoff run signoff/tsc.toml` in both modes, every own check below on the final database and the four-state testbench on the RTL; then the ECO, `signoff run signoff/tsc_eco.toml` and every own check on the ECO database (`make eco-signoff`) |
| `make port-edges` | each functional output's edge and clock-to-output at its pin at SS (`-fault`: must fail on the flow's database) |
| `make clock-report gray-report cell-report` | skew and insertion per domain, the Gray bus report, SLVT share and utilization |
| `make scan-flush reset-x check-floorplan` | scan flush through all 24 chains, four-state reset simulation, floorplan and scan rules |
| `make bench` | `signoff run --only lock,design,bench` |

Each own check has a target with `-fault` appended (`check-floorplan-broken` for the floorplan) that builds a bad copy
and passes only if the check fails on it. build/ is a work folder; each stage saves its database there and reruns only
when the content of its inputs changes.

Sign-off's bench runs in Verilator, which has two states and reads a bit that nothing drives as 0, so such a fault
changes none of its outputs. `make bench-x` runs the same bench and cases in Icarus, where that bit is X and reaches the
ports. With the four diagonal bits of deskew's older_than undriven, the registers run reads ABORT_COUNT as 0000xxxx
and receives none of its 4 symbols. All twelve runs passed on the RTL of commit 611b5c6, in 262 to 949 s each with
the twelve side by side (`make bench-x BENCH_X_JOBS=12`). CI runs the registers case alone and the fault copy, about
3 minutes.

## Open items

- Pilot latency misses its 64 cycles by up to 32 (signoff/pending). Deskew holds the last pilot for 12 to 38 cycles
  and the fit, corrector and rotator take 58 more; meeting it needs a shorter fit pipeline or pilots taken ahead of
  deskew's order.
- Margins are thin: setup +12.9 ps at SS, hold +4.5 ps at FF.
- The 100 um wire limit rests on one net's gap between the global route's estimate and the routed slew (213 against
  364 ps); the gap was not measured over the whole design, and one short net, a flop's output, still left routing over
  the limit in r15 and was mended by the ECO round's threshold swap.
- An undriven or unknown bit is found only where it reaches a port in a four-state run, and CI runs one of the twelve
  (registers). Lint does not stand in: `verilator --lint-only -Wall` and Yosys's `check` report nothing on the copy of
  deskew whose four older_than bits are undriven.
- No test has a core reset arrive while a transfer waits in the register port's BUS_SEND state (rtl/tsc_ahb_regs.sv,
  lines 134 to 136, the only uncovered lines).
- The deskew mend is covered by close-symbol cases at g = 0, 2, 3, 5 and 11 idle cycles, with lane 0 up to 3.96 words ahead;
  an abort of such a symbol during the previous fit is tested only for an empty FIFO in Read, not for a lane reset or
  lane error.
- The fit-overlap timing rests on deskew's minimum of 15 cycles from one symbol's word 2,047 to the next start; the
  tests hit that minimum, but no assertion or proof holds it.
- DRC covers 339 of the 551 windows of the release's GDS (sign-off's default draw and eight seeded draws, all with 0
  markers beyond the stock classes); release 1.0's GDS had every window, over 116 draws, which did not fit this run.
- The case generator's random lane settings give the earliest lane up to 0.3 word of negative wander, so at the wander's
  peak the markers of the window and resets_lane cases spread by about 4.08 and 4.29 words, beyond the lane protocol's 4
  (computed from the generator's settings, not measured by the bench). The bench prints the deskew figures for the workload run only, so no run reports
  it; it was not changed.
- hrdata's spread at the pins is still 210.5 ps at SS on the release (read multiplexer depth), and hreadyout and hresp
  leave 556 to 619 ps after hclk at SS on r15 against 429 to 485 ps on r12, inside the 2 ns budget; the cause was not
  traced.
- The flow's saved wiring still reads with faults in the router's own whole-die check (traced on r12 only), which is
  why eco/ routes in a scratch copy; the cause was not traced.
- One mutant survives (bit 25 of the slope quotient), which can change no output; the specification gives the bound.
- The cell count is 93,987 before filler in r15 (77,118 after synthesis) against a plan of about 50,000. The leakage
  corrector, rotator and pilot tracker are each well above their estimates, and the clock tree and hold repair add about
  15,000 cells.
- The fakeram cells are empty in the GDS, as the platform's flow leaves them: their LEF abstracts put a signal pin 24 nm
  from a supply rectangle, which the deck reads as errors inside the macro. Spacing from the block's wires to the SRAMs'
  real layout is therefore not checked.
- M8 and M9 are not widened over the SRAM rows; IR drop is within the limit without it.
- The trunk carries the tree builder's own rule (double spacing), not the double width and spacing of the plan.
- The flow's stage report after detailed routing counts the filler as cells and reads timing from an extraction in the
  same session; the sign-off figures stand instead.
- The register handshake's race between a cleared toggle and its forwarded reset rests on synchronizer depth (four
  stages against two, held by the crossings check); zero-delay simulation cannot exercise the race itself.
- The scan flush and the reset simulation have zero delay and use the kit's RVT models for all three flavours.
- The corrector and rotator share a 77-line compression tail that could be one module; it was not folded.
- scripts/port_edges.tcl writes its report file and its line and fail procedures again, as three other check scripts
  do; they were not folded into one file.
- The integration notes' power breakdown, early clock-to-output margins and read-back table are run r13's, and their
  port-timing, clock and scan tables run r14's; r15 gave only the totals and the views-check verdicts.
