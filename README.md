# Llandovery-TSC

Llandovery-TSC is the wideband OFDM time-scale compensator of a low-orbit satellite user terminal's baseband SoC. It takes
the front end's 4,096 FFT subcarriers over four 64-bit SerDes lanes, deskews them into the 1,125 MHz core clock, stores
each symbol in one of two banks of eight 256 x 64 SRAMs, fits the pilots' phase drift against the previous symbol by least
squares, and reads the symbol back through a leakage corrector and a phase-ramp rotator to a 64-bit valid/ready stream for
the equalizer. Firmware reaches it over a 32-bit AHB-Lite port. It is one flat block, `tsc`, in ASAP7 with 19 SRAM macros.

![routed layout](runs/r12_route/routed_small.png)

The specification is in [doc/specification.rst](doc/specification.rst), the ports and registers in
[doc/interface.rst](doc/interface.rst), the review findings and their tests in
[doc/design_review.rst](doc/design_review.rst), the implementation in [doc/implementation.rst](doc/implementation.rst),
the notes for chip integration in [doc/integration.rst](doc/integration.rst), and the runs in [runs/runs.rst](runs/runs.rst).

**Status: release 1.1, the design, scripts and sign-off configuration of commit ffe388a (later commits change documents
and records only).** Release 1.1 is release 1.0's database (run r12) with a BUFx4f at each of the 32 hrdata pins, added
by an ECO (run r13, [runs/r13_eco.rst](runs/r13_eco.rst)): the scripts in eco/ place the buffers in the channel beside
the SRAM under the pins, legalize them with every other cell locked, replace filler only there, and route only the 83
nets they touch. hrdata's edge at its pins falls from up to 208 ps to at most 37 ps at SS. `signoff run
signoff/tsc_eco.toml --record` on the ECO database gave SIGNOFF PASS in both modes at SS, TT and FF with 29 checks,
[frozen] included (ports, pins, pin order, outline, clock tree, logic and placement unchanged; 32 cells added, none
moved, 82 nets rerouted), and every own check passed on the ECO database and failed on its bad copy, the views rebuilt
from it included. `signoff run signoff/tsc_eco.toml --release` at commit ffe388a on that database gave SIGNOFF PASS with 30 checks,
record included ([summary](runs/r13_eco/release_summary_ffe388a.txt)).
`make signoff THREADS=12` in a clean clone of commit ffe388a with an empty build folder, on 15 cores and 47 GB, ended
with exit 0 after 3 hours 59 minutes (peak 43.0 GB, in detailed routing): it rebuilt release 1.0's database, gave
SIGNOFF PASS for it with 29 checks and for the ECO database with 30, the record check included in both, and every own
check passed on both databases and failed on its bad copies; its ECO wrote the same wires and DEF as the run above
([excerpt](runs/r13_eco/clean_make_signoff_ffe388a.txt)).

Release 1.0 is commit f542432, run r12: the whole flow from synthesis in a clean clone, SIGNOFF PASS in both modes at
every corner ([summary](runs/r12_route/signoff_summary_87e582c.txt)), `signoff run signoff/tsc.toml --release` PASS
with 29 checks ([summary](runs/r12_route/release_summary_f542432.txt)), and its record in
[runs/r12_closure.rst](runs/r12_closure.rst). Release 1.1's RTL and flow scripts are release 1.0's, so `make signoff`
in a clean checkout of either commit rebuilds release 1.0's database and signs it off; at release 1.1 it then applies
the ECO and signs the ECO database off. DRC has been run on every one of the die's 551 windows of release 1.0's GDS at
least once (the default draw and 115 seeds, all PASS; runs/r12_closure.rst, DRC draws); release 1.1's GDS has had the
default draw.

## Targets and results

Figures are from run r12 (RTL at commit 3edbb00, flow at commit 14ec42d, the whole flow from synthesis in a clean
clone, ECO round by threshold flavour) and its sign-off runs (`make signoff SIGNOFF_ARGS=--record` at commits 14ec42d and
87e582c, which wrote the same figures) unless a row says otherwise; the bench figures are sign-off's bench runs on the RTL. Release 1.1's
figures follow the table. Timing through an SRAM rests on the SRAMs' typical-only Liberty with a 10% derate, and power
and IR drop on the SRAMs' Liberty plus the 2.5 mW that sign-off adds for each, so those figures are estimates.

| Target | Requirement | Result |
|---|---|---|
| Throughput | 2,048 cycles per symbol | symbol_output_cycles 2,048 (bench workload) |
| Pilot latency | at most 64 core cycles | pilot_latency_cycles 58 in every run |
| Deskew | 3 words of skew plus 1 of wander, no loss | bench workload: deskew_skew_words 3.000, deskew_wander_words 1.000, lost_words 0 |
| Setup at SS, 5% OCV | no violation | core_clk +7.0 ps at SS (func); TT +214.9, FF +276.0; shift +6.24 ns |
| Hold at SS and FF | no violation | func +19.8 ps at SS, +12.6 at TT, +5.2 at FF; shift +5.5 at SS, +5.6 at TT, +2.0 at FF |
| Skew per domain | at most 80 ps | core_clk 68.3 ps at SS, 51.3 at FF; rx_clk0 to rx_clk3 10.2 to 27.5 at SS; hclk 22.6 (`make clock-report`, [table](runs/r12_route/clock_report.txt)) |
| Insertion per domain | at most 350 ps | core_clk 316.4 ps at SS; rx_clk0 to rx_clk3 305.6 to 313.4; hclk 285.8 |
| Clock slew | 60 ps at TT | 33.4 ps |
| Data slew | 0.32 ns | no pin over its limit (electrical passes) |
| Gray pointer buses | 600 ps launch to first stage, 100 ps spread, at SS | at most 195.1 ps, spread at most 42.9 ps, all eight buses (`make gray-report`, [table](runs/r12_route/gray_report.txt)) |
| SLVT share | at most 35% of cells | 15.2% of standard cells (`make cell-report`) |
| Outline | die at most 52,500 um2 | 288.36 x 181.98 um, 52,476 um2, fixed at freeze |
| Utilization | 53% at the floorplan | 52.9% at the floorplan, 57.0% routed (sign-off's count) |
| Routing | M1 to M7 signals, every third M7 track reserved, M8 and M9 power only | 738,054 um of wire, 311 um on M7, none on M8 and M9; no shape on or beside a reserved track (`make check-floorplan`); no overflow; router violations 0 |
| Static IR drop | 3% per rail | at most 2.35% (16.5 mV) at typical, bump model of the plan |
| Power | estimate | 145.1 mW at TT on the workload run: 37.6 mW of standard cells, 60.0 mW of the 19 SRAMs from their Liberty, and 47.5 mW that sign-off adds as power.macro_mw (2.5 mW for each SRAM), so each SRAM counts at about 5.66 mW ([Power](doc/integration.rst)) |
| Scan | 24 chains, one domain each, at most 640 flops, flushed | 24 chains of 88 to 617 flops, all 13,896 flops; flush passes on the final netlist (`make scan-flush`, [log](runs/r12_route/scan_flush.txt)) |
| Four-state reset | no control output unknown after reset | passes on the RTL and on the final netlist (`make reset-x reset-x-netlist`) |
| DRC | no class of error beyond a stock block's | 0 markers beyond the stock classes on every draw run on r12's GDS (the default and 115 seeds, 111 windows each, all SIGNOFF drc PASS); every one of the die's 551 windows checked at least once ([map](runs/r12_route/drc_windows.txt)) |
| LVS, equivalence, RTL match, gate-level bench | pass | pass (LVS traces the GDS's metal to the cells' pins, since the kit has no LVS deck; the SRAMs are black boxes by their LEF pins) |
| Crossings | every crossing by a listed scheme | pass, the register handshake's toggles held to four stages |
| Coverage and mutants | 90% lines and branches; 85% and 70% mutants | 99.8% and 99.9%; 96.7% (29 of 30) and 100% (20 of 20) |
| Hand-off views | read back against the layout | pass on r12 with the views of commit 635e72a: 1,502 of 1,502 reserved M7 tracks free in the abstract, pins and straps as placed; the models' clock-to-output within 2.3 ps of the layout at SS, TT and FF, lane setup and hold within 0.1 ps (`make views-check`, [excerpt](runs/r12_route/views_check.txt)) |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS on r12 (`make signoff SIGNOFF_ARGS=--record` at commit 87e582c); `signoff run signoff/tsc.toml --release` at commit f542432: SIGNOFF PASS, 29 checks ([summary](runs/r12_route/release_summary_f542432.txt)); at 1c1a5cf, with the first views, it passed too; release 1.1 (r13): `signoff run signoff/tsc_eco.toml` SIGNOFF PASS with 29 checks, [frozen] included, and `--release` at ffe388a with 30 ([summary](runs/r13_eco/release_summary_ffe388a.txt)) |

## Release 1.1 against release 1.0

Sign-off figures from `signoff run signoff/tsc.toml` on r12 and `signoff run signoff/tsc_eco.toml --record` on r13;
edges and clock-to-output from `make port-edges` (scripts/port_edges.tcl, 5 fF outside load, sign-off constraints) on
each database with its views' SPEF, over the bits and both edges. The ECO's own targets are an edge of at most 80 ps at
every functional output's pin at SS and no standard cell other than filler moved.

| Figure | Release 1.0 (r12) | Release 1.1 (r13) |
|---|---|---|
| hrdata edge at the pin, SS / TT / FF | 40.3-207.8 / 29.4-152.4 / 23.4-124.5 ps | 25.8-36.8 / 19.0-25.8 / 15.4-21.1 ps |
| worst edge of any functional output at SS (target 80 ps) | 207.8 ps (hrdata[0]), 21 bits over | 56.0 ps (hreadyout, not changed by the ECO) |
| hrdata clock-to-output, SS / TT / FF | 437.5-673.3 / 331.2-484.5 / 271.8-376.1 ps | 492.1-693.4 / 368.5-498.6 / 296.9-387.2 ps |
| hrdata spread, SS / TT / FF | 235.9 / 153.2 / 104.3 ps | 201.3 / 130.1 / 90.3 ps |
| hreadyout, hresp clock-to-output at SS | 428.9-432.5, 482.1-485.0 ps | 437.0-440.1, 487.3-490.2 ps |
| eq_data, eq_valid | edges at most 42.5 ps at SS | unchanged |
| setup, func SS / TT / FF | +6.97 / +214.87 / +275.95 ps | +6.97 / +214.36 / +275.74 ps |
| hold, func SS / TT / FF | +19.85 / +12.61 / +5.21 ps | unchanged |
| hold, shift SS / TT / FF | +5.55 / +5.58 / +2.03 ps | +5.31 / +5.73 / +2.26 ps |
| cells added, moved, resized, removed (sign-off [frozen]) | | 32, 0, 0, 0; 121 filler cells replaced in the window |
| nets rerouted (sign-off) | | 82 |
| core_clk skew and insertion at SS | 68.3, 316.4 ps | 71.8, 319.8 ps |
| power, static drop | 145.13 mW, 2.35% | 145.14 mW, 2.35% |
| ECO run time | | 3.7 minutes (placement 112 s, scratch route 85 s, splice 24 s), peak 5.8 GB |

## RTL freeze

The RTL is frozen at commit 131fbe7, whose last change (a skid register behind the output queue's east register) came
from the eq_ready path of run r06. At freeze, synthesis gives 77,333 cells, 11,309 um2 of standard cells and 14,396 um2 of
macros, so the core at 53% utilization is 284.04 x 177.66 um in a die of 288.36 x 181.98 um. From here an RTL change
needs a reason from a report, a review finding or a failing test. The one change since (commit 5881b24 and the next) splits
the leakage corrector's final add in two halves after r09's setup misses; latency is unchanged and the outline stays.

## Building and testing

The project needs these tools on the path: `signoff` (the installed sign-off command, which judges every check), Yosys with
its built-in slang front end, OpenROAD, Verilator, Icarus Verilog, Python 3 with numpy (only to regenerate test cases) and
the klayout module (for the GDS), OpenSTA's own `sta` (installed with OpenROAD; the views' read-back times the timing
models with it), and GNU make. The ASAP7 platform is read where it is installed
($FLOW_HOME/platforms/asap7).

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints one line 'ci: N passed, N failed' |
| `make ci` | `signoff run --only lock,design,bench,coverage,mutants`; the flow through global placement with `signoff run --early` and the floorplan and scan rules (also on a copy with one macro flipped, where they must fail); the four-state reset bench, the scan flush on the placed netlist and the cell report, each also on a bad copy |
| `make sim` | the twelve bench runs in Verilator, outside sign-off |
| `make cases` | regenerates tests/cases from the reference model (model/gen_cases.py) |
| `make place`, `make cts`, `make route`, `make eco`, `make gds` | the flow to each stage, in build/flow (release 1.0's database) |
| `make eco-gds`, `make eco-views` | release 1.1's ECO on release 1.0's final database, and its views, in build/eco |
| `make signoff` | the flow to GDS, `signoff run signoff/tsc.toml` in both modes, and every own check below on the final database; then the ECO, `signoff run signoff/tsc_eco.toml` and every own check on the ECO database (`make eco-signoff`) |
| `make port-edges` | each functional output's edge and clock-to-output at its pin at SS (`-fault`: must fail on release 1.0's database) |
| `make clock-report gray-report cell-report` | skew and insertion per domain, the Gray bus report, SLVT share and utilization |
| `make scan-flush reset-x check-floorplan` | scan flush through all 24 chains, four-state reset simulation, floorplan and scan rules |
| `make bench` | `signoff run --only lock,design,bench` |

Each own check has a target with `-fault` appended (`check-floorplan-broken` for the floorplan) that builds a bad copy
and passes only if the check fails on it. build/ is a work folder; each stage saves its database there and reruns only
when the content of its inputs changes.

## Open items

- The flow's own ECO round (release 1.0) still swaps threshold flavours only. The placement form that works is release
  1.1's (eco/): its router reads r12's saved wiring with 1,170 faults between shapes of single nets, so it routes the
  touched nets in a scratch copy with all other wiring held fixed. Why the saved wiring reads so, and why r12's
  incremental route found a pin without an access point, were not traced.
- hrdata's clock-to-output grew by 11 to 64 ps at SS with the pin buffers (2 ns budget), and its spread, which comes
  from the read multiplexer, is still 201 ps at SS.
- The ECO rerouted one hclk leaf net, whose M2 crossed a new buffer: hreadyout and hresp moved by up to 7.6 ps and the
  AHB inputs' setup and hold by up to 18 ps in the models. core_clk's latest sink moved by 3.4 ps; its cause was not
  traced.
- Release 1.1's GDS has had sign-off's default DRC draw only (111 of 551 windows, 5 of them reaching the region that the ECO
  routed, x 97 to 273 um and y 150 to 182 um). The router's own check on that region of the ECO database finds no
  violation, as on release 1.0's (runs/r13_eco.rst).
- Margins are thin: setup +7.0 ps at SS, shift hold +2.0 ps at FF (sign-off, r12).
- One mutant survives (bit 25 of the slope quotient), which can change no output; the specification gives the bound.
- The cell count is 93,495 before filler in r12 (76,926 after synthesis) against a plan of about 50,000. The leakage corrector, rotator
  and pilot tracker are each well above their estimates, and the clock tree and hold repair add about 15,000 cells.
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
