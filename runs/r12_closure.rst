r12: the lane trees' insertion at the root, from a clean checkout
================================================================

r12 is the whole flow from synthesis, run by make in a clean clone of the repository with an empty build folder (the
build folder of the earlier runs was gone), at 12 threads throughout. The RTL, floorplan, grid and placement scripts
are those of r10 and r11; the changes are in the clock tree, the merged-mode constraints and the ECO round (commit
e1f5dd3).

r11's skew miss
---------------

r11 closed shift-mode hold by delaying the clocks of the lanes' 64 FIFO entry gates by two BUFx2 stages, sized in the
clock tree stage against a 68 ps lane skew goal on placement parasitics::

  lane storage clock: 2 stages of BUFx2_ASAP7_75t_R, skew at SS 67.5 ps

On r11's final database the clock report read 87.9, 70.9, 102.8 and 88.7 ps of skew at SS on rx_clk0 to rx_clk3, the
latest sinks all in single entries (g_lane[2].u_lane.g_entry[5] at 271.7 ps against the lane's earliest flop at 168.9
ps). The delay is useful skew inside a domain whose skew is limited, and its routed value varies by entry, so it cannot
be sized closely on placement parasitics.

The fix: the lanes follow hclk
------------------------------

The shift-mode misses come from the insertion gap between the lane trees (about 95 ps at FF) and core_clk's (about
190 ps at FF), not from the entries alone. hclk had the same gap to core_clk in r09 and took buffers at its root until its
mean arrival at SS was within 10 ps of core_clk's. cts_lane.tcl now does the same for each lane, so the whole lane tree
comes later and its skew stays as built::

  clock means at SS before the root delay: core_clk 310.4 ps, hclk 191.3 ps
  clock means at SS after 6 root buffers: core_clk 310.4 ps, hclk 306.0 ps
  lane root delay: rx_clk0 mean at SS 189.3 ps before, core_clk 310.4 ps
  lane root delay: rx_clk0 mean at SS 311.0 ps after 6 root buffers
  lane root delay: rx_clk1 mean at SS 315.1 ps after 6 root buffers
  lane root delay: rx_clk2 mean at SS 317.5 ps after 6 root buffers
  lane root delay: rx_clk3 mean at SS 314.5 ps after 6 root buffers

The clock report on the clock tree stage's database (placement parasitics, no derates) read lane skew of 8.7 to 20.5 ps
and lane insertion of 308.9 to 313.5 ps at SS, against core_clk's 74.0 ps and 337.4 ps there.

The lanes' inputs are timed against the pin, 0.20 ns min and 1.42 ns max after rx_clk in a 3.56 ns period. A later lane
tree takes from their hold what it gives their setup, and setup has over 2 ns to spare; the repair after the tree
buffers the inputs that need it. Core-to-lane paths in shift mode (the read pointer into the lane's synchronizer, the
core reset into the lane) now meet trees of about equal insertion, as inside one domain.

Two smaller changes ride along. The merged view of the flow no longer times scan_en through the chain outputs' gates,
a path in neither mode that read -518 ps at all 24 scan_out ports in r11 and drew resizing in its ECO round. The ECO
round hands on a route with nothing to repair unchanged, and fills with plain filler only.

Before detailed routing
-----------------------

Synthesis to placement, as r10's scripts (77,391 cells after global placement)::

  timing place: core_clk WNS    -34.5 ps TNS     -145.2 ps failing 20

The clock tree stage (its repair after the tree inserted 10,207 hold buffers at 7,380 endpoints, as in earlier runs)::

  flow cts: 92556 cells, 14077 um2 cells, 14396 um2 macros, utilization 56.4%, SLVT 14.8%
  timing cts: core_clk WNS      0.0 ps TNS        0.0 ps failing 0

Global routing, no overflow on any layer (22.5% of the resources used, 904,384 um)::

  timing global_route_before_repair: core_clk WNS    -33.7 ps TNS    -2542.2 ps failing 248
  timing global_route: core_clk WNS    -20.4 ps TNS      -32.0 ps failing 8

The shift hold stage, both modes loaded::

  worst slack min -33.8
  [INFO RSZ-0046] Found 64 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 86 hold buffers.
  flow shift_hold: 93495 cells, 14167 um2 cells, 14396 um2 macros, utilization 56.6%, SLVT 15.2%
  timing shift_hold: core_clk WNS    -12.0 ps TNS      -12.9 ps failing 2
  worst slack min 12.2

86 hold buffers, against r11's 1,369 for the same class; functional setup as in r11 at this stage (-11.4 ps at 2
endpoints there), and every hold path at least 12.2 ps clear in either mode after the 13 ps margin.

Detailed routing
----------------

Detailed routing ran alone at 12 threads from the shift hold stage's database: 26,634 violations after the first pass
(r11: 29,236), 3,781 after the first optimization iteration, 111 after the third, 21 after the fourth, and then one or
two in a single place until the 43rd pass cleared them. 0 violations, 1 hour 30 minutes of routing (r11: 2 hours 25
minutes), peak 42.6 GB.

On the extracted route, in the ECO round's session with both modes loaded::

  eco: before the round setup 7.0 ps, hold -9.8 ps, 3 slew and 0 capacitance violations

Functional setup is met in the flow's view once routed (+7.0 ps; -12.0 ps at global routing, as r11 gained 4.5 ps there).
Five shift-mode hold endpoints miss, all scan links into lane flops (worst g_lane[3].u_lane.g_entry[15].word_q[52]/SI,
-9.8 ps), and two data pins exceed their slew limit.

The ECO round
-------------

The placement round of eco.tcl (as in r11, with plain filler) placed its 7 cells cleanly::

  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0032] Inserted 5 hold buffers.
  eco: 7 new or resized cells, 7 cells placed anew, 11 filler cells cleared under them, 182125 kept
  eco: 14 nets rerouted

Its incremental detailed route again worked through the whole die: 1,028 violations after the first pass (23 minutes),
992 after the first optimization iteration, in which the router leaves routed nets alone, and then, 55 minutes in and
at 46 GB::

  [ERROR DRT-1231] Pin u_symbol_buffer.bank_values\[173\]$_DFF_P_/SE does not have access point

on a scan enable pin whose net the round had not touched. The violations come from the router's reading of the saved
route, not from the 14 nets: plain filler in place of decap did not change them (r11: 458 at 40% of the first pass). Each
retry of that form costs about an hour, so the round now repairs by threshold flavour only (eco_vt.tcl): the L, R and SL
flavours of a cell share footprint and pin shapes, so a swap needs no placement and no new wiring. Hold misses take the
slowest flavour on their data path, endpoint first, and slew misses the fastest at their driver; a swap that would
break setup, or worsen hold, is undone. Where no data cell is left to slow, the capturing register takes whichever
flavour gives its endpoint the best hold. On r12's route (the round's final form, commit 14ec42d)::

  eco: before the round setup 7.0 ps, hold -9.8 ps, 3 slew and 0 capacitance violations
  eco: u_output_queue.g_entry\[9\].word\[30\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at u_output_queue.g_entry[9].word[30]$_DFF_P_/SI
  eco: scan_in_23_buffer BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R for hold at g_lane[3].u_lane.g_entry[15].word_q[52]$_DFF_P_/SI
  eco: scan_in_22_buffer BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R for hold at g_lane[3].u_lane.payload_count[4]$_SDFFE_PP0P_/SI
  eco: scan_in_19_buffer BUFx4_ASAP7_75t_L to BUFx4_ASAP7_75t_R for hold at g_lane[1].u_lane.g_entry[11].word_q[55]$_DFF_P_/SI
  eco: g_lane\[1\].u_lane.u_sync_rptr.stage\[8\]$_SDFF_PP0_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at g_lane[1].u_lane.u_sync_rptr.stage[8]$_SDFF_PP0_/D
  eco: g_lane\[3\].u_lane.payload_count\[4\]$_SDFFE_PP0P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_R for hold at g_lane[3].u_lane.payload_count[4]$_SDFFE_PP0P_/SI
  eco: u_symbol_buffer.pair_data\[281\]$_DFF_P_ SDFHx1_ASAP7_75t_L to SDFHx1_ASAP7_75t_SL for slew at _129751_/D
  eco: 7 flavour swaps, 0 undone
  eco: after the round setup 7.0 ps, hold 3.8 ps, 0 slew and 0 capacitance violations

The shift-mode hold misses were chain heads in the lanes: the scan inputs are timed from the test clock's mean arrival
(hrdata[12]'s clock pin, 257 ps at SS), and the lanes' chain heads, behind their entry gates, are clocked about 60 ps
after it. The round takes about four minutes. Its first form slowed only data cells and left the flow's hold at +0.5 ps
after one swap on each path (the scan input buffer is the only data cell there); sign-off then read -1.3 ps at FF on
scan_in[22] to g_lane[3].u_lane.payload_count[4]/SI, with every other check passing (27 of 28). The capturing register's
flavour closed that path in the flow with 3.8 ps to spare.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the clean clone at commit 14ec42d (the ECO round's final form; the
GDS, the hand-off views, then ``signoff run signoff/tsc.toml --record`` and the project's own checks), summary in
r12_route/signoff_summary.txt, worst paths in r12_route/worst_paths.txt::

  SIGNOFF PASS tsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup at SS +7.0 ps (func, u_leakage_corrector.taps[82] to a merge register of the corrector's first compression
stage), hold +2.0 ps at FF in shift mode (scan_in[22] to g_lane[3].u_lane.payload_count[4]/SI) and +5.2 ps at FF in the
functional mode; every electrical limit met; drc with 0 markers beyond the stock classes on the default 111 of the die's
551 windows; lvs, routing (0 violations), ir (at most 2.35%), clocks (clock slew 33.4 ps at TT), crossings, equiv and
power (145.1 mW) pass. runs/signoff.csv was written by this run. The run before it, on the first form of the flavour
round, failed only on shift hold at FF (-1.3 ps, 1 endpoint) and is described above.

The project's own clock report on the final database (r12_route/clock_report.txt): lane skew 10.2 to 27.5 ps and lane
insertion 305.6 to 313.4 ps at SS, core_clk 68.3 and 316.4 ps, hclk 22.6 and 285.8 ps, all within 80 and 350 ps. The Gray
bus report passes (at most 195.1 ps, spread at most 42.9 ps), and the cell report passes (SLVT 15.2% of 93,495 cells).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - setup at SS, core_clk
     - -6.9 ps, 1 endpoint
     - +7.0 ps
   * - hold at FF, functional / shift
     - +1.3 / +1.3 ps
     - +5.2 / +2.0 ps
   * - data slew at SS
     - 1 pin just over 0.32 ns
     - none over its limit
   * - lane skew at SS (worst)
     - 102.8 ps, over the 80 ps limit
     - 27.5 ps
   * - lane insertion at SS (latest)
     - 271.7 ps
     - 313.4 ps
   * - shift hold buffers before routing
     - 1,369
     - 86
   * - cells before filler, cell area
     - 94,867, 14,266 um2
     - 93,495, 14,167 um2
   * - wire, of it on M7
     - 736,520 um, 277 um
     - 738,054 um, 311 um
   * - detailed route
     - 145 minutes, 42.9 GB
     - 90 minutes, 42.6 GB

Release run and hand-off views
------------------------------

``signoff run signoff/tsc.toml --release --out build/signoff-release`` at commit 1c1a5cf (the record written above,
nothing else changed), on the same build: SIGNOFF PASS, 29 checks, record included (r12_route/release_summary.txt).

The project's own checks in the same make signoff: clock report, Gray bus report, cell report, floorplan and scan rules
(and the reserved-track rule on its bad copy), scan flush (24 chains, 13,896 flops, 681 shift cycles), four-state
reset on the RTL and on the final netlist pass, and each fails on its bad copy. views-check fails:

- the abstract leaves 52 of the 1,502 reserved M7 tracks free. The LEF writer merges the grid's M7 landings under each
  M8 strap into one bar across the block (3.904 to 282.336 um at y = 3.016 + 7.2k um, for example), although the
  landings keep off the reserved tracks. A cut of those bars at each track's keep-out (111 bars, 73,260 rectangles
  after it) was written, but its check had not finished when the work had to land, and the change was reverted unverified.
- the timing models give hrdata[0] a clock-to-output of 420.7 ps at SS (rise) against 467.2 ps in the layout, -46.5 ps
  against 18.7 allowed, and fail there at TT and FF too; hreadyout, eq_data[0], eq_data[63] and eq_valid pass. The
  cause was not found; the root delay that hclk takes to reach core_clk's insertion is the first thing to look at.

views-check-fault was stopped unfinished so that the work could land. make signoff therefore ended with a failing status, and
release 1.0 is not declared.

Hand-off views, second form
---------------------------

The causes of both views-check failures were found on r12's final database in trial sessions, and each fix changes the
views scripts only (flow/scripts/views_common.tcl, views_lib.tcl, views_lef.tcl) and the read-back
(scripts/check_timing_model.tcl, scripts/time_model.tcl); no stage of the flow reran.

- **Timing models, load counted twice.** write_timing_model builds each clock-to-output table from the arrival at the
  output with the port loads set aside, plus the output driver's own delay across its load axis, less that delay at the
  net's load. The model session read the constraints, set_load 5 included, and the parasitics; the reduced parasitics
  kept the 5 fF after the writer set the loads aside, so the load was counted twice. Timed in a wrapper (below), r12's
  first SS model gave eq_data[0] 417.5 ps against the layout's 403.2 (+14.3) and hrdata[0] 480.0 against 467.2
  (+12.8). In another trial on the same database, a set_load after read_spef left eq_data[0]'s arrival at 442.3 ps for
  both 0 and 5 fF and moved it only at 40 fF (490.8 ps): a load changed after the parasitics is not reliably taken into
  the delays. The models are now written from the functional constraints without set_load (and without
  set_driving_cell, as before).
- **Read-back, output pin capacitance left out.** check_timing_model read each model table at 5 fF. The table's axis is
  the total capacitance at the block's output driver, and the model gives each output pin the capacitance of its own
  net inside the block (hrdata[0]: 23.16 fF; its output buffer drives a long wire to the north edge, 208 ps of slew at
  the pin at SS), which a chip's timer adds to the net's load: OpenSTA counts 28.16 fF at hrdata[0] with 5 fF outside.
  Read at 5 fF, the table left that wire out (-46.5 ps). The check now times each model as a chip reads it: a wrapper
  with the layout's ports around one instance of the model cell, timed by OpenSTA alone (sta) with propagated clocks and
  5 fF at each output. With ideal clocks, OpenSTA takes the block's clock-tree path out of the clock-to-output arcs
  (hrdata[0] 198.5 ps for 480.0 in the first trial), so a chip times the model with propagated clocks.
- **Abstract, reserved M7 tracks.** The writer's M7 obstructions include one bar across the block under each M8 strap,
  merged from the grid's landings (111 bars). Every M7 shape of the layout lies off the reserved tracks (floorplan rules
  check) and so under the strips that views_lef.tcl adds between the tracks, so a writer's M7 rectangle that reaches
  into a reserved track's keep-out is now dropped (111 dropped, 1,640 M7 rectangles left). The abstract took 23 s.

``make views views-check views-check-fault THREADS=12`` in the clean clone at commit 635e72a, on r12's build
(log excerpt in r12_route/views_check.txt): views-check PASS.

.. list-table::
   :header-rows: 1

   * - Compared
     - First form
     - Second form
   * - reserved M7 tracks free over the block
     - 52 of 1,502
     - 1,502 of 1,502
   * - every M7 supply shape of the layout under an obstruction; other M7 tracks obstructed
     - pass
     - pass (100,275 shapes, 0 uncovered, 0 on a reserved track)
   * - late clock-to-output, model less layout, largest difference (SS, TT, FF)
     - -46.5 ps (hrdata[0], SS)
     - -2.3 ps (hrdata[0] fall, FF); at SS -1.8
   * - setup and hold at four lane inputs (SS, TT, FF)
     - within 0.1 ps (SS only read out)
     - within 0.1 ps
   * - early clock-to-output: the model's single late table less the layout's early figure (not judged)
     - +27.0 to +29.5 ps at eq_data and eq_valid, -22.7 to -33.3 at hrdata[0] (SS)
     - +10.5 to +16.9 ps at SS, +4.2 to +9.8 at FF

views-check-fault: the check fails on the model with eq_data[0] 50 ps late (+49.7 against 16.1 allowed) and on the
abstract with eq_valid moved by 1 um.

Sign-off with the second views
------------------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the clean clone at commit 87e582c, on r12's build with the second
views (no flow stage reran, the stage hashes being unchanged): SIGNOFF PASS, 28 checks, the same figures as the first
run (runs/signoff.csv unchanged by the record it wrote), and every own check passed and failed on its bad copy, views-check
and views-check-fault included; make ended with status 0. Summary and own checks' output in
r12_route/signoff_summary_87e582c.txt.

``signoff run signoff/tsc.toml --release --out build/signoff-release`` in the clean clone at commit f542432 (the record
above and the documents; nothing on the build's path changed): SIGNOFF PASS, 29 checks, record included
(r12_route/release_summary_f542432.txt). Release 1.0 is declared at commit f542432.

DRC draws
---------

``signoff run signoff/tsc.toml --only drc --seed N --out build/signoff-drc-sN`` on r12's GDS for N = 2 to 38, one at a
time, 5 to 9 minutes each: every draw PASS, 0 markers beyond the stock classes (seed 35 was run again, since its window
files had been deleted). The draws favour windows with many standard cells: after these 38 draws the windows left
unchecked lay at the SRAM rows' edges, inside SRAM outlines and over the kernel tables, and at the rate at which such
windows had been drawn, a few hundred draws more would be needed. The following seeds were therefore chosen: each of
seeds 39 to 200 was started as the same command, its 111 window copies read by scripts/drc_windows.py once the deck had
written them, and the run stopped before the deck; the seed adding the most unchecked windows was then run in full. 45
seeds were run so (39, 40, 41, 43, 44, 49, 52, 59, 61, 62, 70, 73, 75, 79, 80, 81, 82, 84, 86, 87, 89, 90, 92, 94, 96,
99, 100, 101, 103, 107, 109, 113, 114, 123, 125, 129, 130, 131, 134, 140, 148, 157, 176, 177 and 196), two at a time, 5
to 25 minutes each: every one PASS, 0 markers beyond the stock classes, each drawing the same windows as its screening.
Each run's windows were kept as a list (``drc_windows.py --list``) and its 0.8 GB of copies deleted. With the default
draw, 83 draws covered 507 of the 551 windows; 44 were never checked, of which 11 lie wholly inside an SRAM's outline
and 33 lie at the SRAM rows' edges, along the die's north and south edges and beside the kernel tables (map in
r12_route/drc_windows.txt). DRC was therefore not yet clean on every window at that point.

The same screening was then carried on over seeds 201 to 722 (with seeds 39 to 200 screened before, 685 screening
runs in all; a few seeds near 237 were stopped before their draw was read and are not counted), up to eight screening
runs and two full runs at a time. The screening runs' own window processes, which the deck starts in sessions of their
own, were first found still running after their screening run had been stopped; they were then ended with it. 33 more
seeds were run in full (118, 120, 127, 128, 137, 154, 162, 165, 166, 171, 175, 194, 204, 228, 229, 236, 242, 243, 245,
253, 254, 262, 271, 293, 314, 325, 338, 340, 415, 420, 530, 623 and 667), 5 to 17 minutes each: every one PASS, 0
markers beyond the stock classes (45,358 to 50,039 stock markers, not judged), each drawing the same windows as its
screening, and every report naming the same GDS (sha256 9df53278...). With the default draw, the 116 draws (default and
seeds 2 to 38, 39 to 667 as listed in r12_route/drc_windows.txt) cover all 551 windows at least once, the last two
(columns 9 and 14 of rows 2 and 1, wholly inside SRAM outlines) drawn by seeds 667 and 623. Each window is so checked by
sign-off's deck on r12's GDS; no single run checks them all, and ``make signoff`` still draws its own 111.
