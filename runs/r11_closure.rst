r11: shift-mode hold at its cause, both modes in one repair, and the ECO round
==========================================================================

r11 starts from r10's placed database (same netlist, floorplan, grid and placement; build/flow4 up to place.odb) and
reruns the clock tree, global routing, the shift hold stage, detailed routing and one ECO round with the fixes below.
r10's three open classes were shift-mode hold (-34.8 ps at FF, 244 endpoints), setup (-8.0 ps, 2 endpoints) and one data
slew pin, and its ECO round had stopped in legalization.

Why the flow did not see the shift hold misses
----------------------------------------------

r10's shift hold stage repaired 55 endpoints from -84.2 ps and ended at -10.6 ps, yet sign-off found 244 endpoints at FF
down to -34.8 ps. A session with the kit's FF views alone, r10's route and sign-off's FF SPEF, and the shift constraints
as committed, timed the worst of them at +41.3 ps through a different start point: the path from
g_lane[0].u_lane.g_entry[3].word_q[42] was not there at all. Every FIFO entry is clocked through its own clock gate
(ICGx1), and the shift mode holds scan_en at 1, which is the gates' SE input. OpenSTA then passes no clock edge through
the gate, so the flow left every register behind the entry gates untimed, while sign-off times them. With scan_en left
free in the same session the path read -34.85 ps, sign-off's -34.8 ps, with 235 endpoints failing at FF. The flow's shift
timing (shift_hold.tcl and the ECO round) now leaves scan_en free; both inputs of a scan flop are timed either way.

First attempt: hold buffers at the head registers
-------------------------------------------------

With the entries visible, the shift hold stage found 315 endpoints from -84.2 ps and inserted 2,439 hold buffers, mostly
at the D pins of the lanes' head registers. Timing the functional mode before detailed routing then read::

  timing before_route: core_clk WNS    -36.0 ps TNS    -1405.2 ps failing 78

71 of the 78 were head registers. The worst (g_lane[3].u_lane.head_data[15]) runs from u_deskew.present[1] through the
pop logic and the read mux, and two hold buffers on it (hold12987, hold12988) added 85 ps at SS; without them it had
+49 ps. The read mux joins each entry's word with a core-domain select in its first gate (OA22), so there is no point on
the path that carries only the rx-domain data, and a hold buffer for the shift path lies on the functional pop path
too. Detailed routing was stopped five minutes in.

The shift path needs about 35 ps at FF plus margin; a buffer chain gives at FF about half of its delay at SS, so the
whole fix at the D pins would take about 80 ps of setup at SS where 49 were free.

Second attempt: the entries' clock later, and both modes in one repair
----------------------------------------------------------------------

The entries are written only from their own lane's domain and read only across the crossing, timed by a 889 ps
datapath-only limit with over 450 ps to spare, so their clock can come later without touching any core-domain path.
cts_lane.tcl puts a chain of BUFx2 cells ahead of each of the 64 entry clock gates, a stage at a time, while the worst
lane skew at SS stays within 68 ps of the 80 ps limit::

  lane storage clock: skew at SS before 16.2 ps
  lane storage clock: 1 stages of BUFx2_ASAP7_75t_R, skew at SS 43.2 ps
  lane storage clock: 2 stages of BUFx2_ASAP7_75t_R, skew at SS 67.5 ps
  lane storage clock: 3 stages of BUFx2_ASAP7_75t_R, skew at SS 91.9 ps
  lane storage clock: last stage as BUFx4_ASAP7_75t_SL, skew at SS 83.3 ps
  lane storage clock: last stage taken out, 2 stages, skew at SS 67.5 ps

On r10's tree, two stages moved the entries' clock at FF from about 95 to 117 ps and the worst entry-to-head hold path
from about -45 to -23.6 ps (placement parasitics). The rest is left to hold buffers, now weighed against functional
setup: the shift hold stage and the ECO round load both modes at once (merged_modes.tcl: the functional constraints,
and the test clock added on the same ports, physically exclusive with the functional clocks), repair setup first and
then hold with no setup margin. The shift hold stage then read::

  flow shift_hold: 94867 cells, 14266 um2 cells, 14396 um2 macros, utilization 56.8%, SLVT 15.0%
  timing shift_hold: core_clk WNS    -11.4 ps TNS      -12.2 ps failing 2
  worst slack min 7.6

1,369 hold buffers (the first attempt: 2,439); functional setup at global routing -11.4 ps at 2 endpoints (r10: -21.0 at
7), worst hold +7.6 ps in either mode after a 13 ps margin. The merged view also reports the 24 scan_out ports at
-518 ps: the flow's own 6 ns limit on scan_en, written for the functional view, then also counts the shift mode's 3 ns
input and output delays. Sign-off's shift mode has no such limit, and these paths passed there in r10; the limit is the
flow's, not a constraint of either mode.

ECO legalization
----------------

r10's round cleared filler only within 3 um of each new cell's first position, and a repair buffer whose first
position lay over an SRAM found no free site (DPL-0036). The round now records the filler and takes it all out for
legalization, places the new and resized cells with every other cell locked, puts each filler cell back under its own
name and place wherever no new or moved cell stands, and fills the rest. A placement-only trial of the round on r10's
route gave::

  eco: 8 new or resized cells, 8 cells placed anew, 7 filler cells cleared under them, 181568 kept
  eco: 24 nets rerouted

with 22 new filler cells and a clean check_placement, in about a minute. The first trial put the filler back before the
placer had read the rows again, and the new filler then overlapped all of it; the placer now reads the rows once more
before filling.

Detailed routing
----------------

Detailed routing ran alone at 12 threads from the shift hold stage's database: 29,236 violations after the first pass
(r10: 26,362), 4,604 after the first optimization iteration, 133 after the third, and then ten in a few stubborn tiles
that took the router to its 53rd iteration before they cleared. 0 violations, 2 hours 25 minutes (r10: 86 minutes),
peak 42.9 GB. The first optimization iteration alone took 50 minutes (r10: 27), at about 42 GB of the machine's 47.

On the extracted route (eco_before, both modes loaded): core_clk setup -6.9 ps at 1 endpoint, every other functional
clock met; worst hold +1.3 ps (an SRAM's ce_in) in both modes, so no shift hold miss is left in the flow's view.

The ECO round
-------------

The one round (eco.tcl) on the extracted route::

  [INFO RSZ-0034] Found 2 slew violations.
  [INFO RSZ-0038] Inserted 2 buffers in 2 nets.
  [INFO RSZ-0094] Found 25 endpoints with setup violations.
  [INFO RSZ-0051] Resized 55 instances: 53 up, 0 up match, 0 down, 2 VT
  [INFO RSZ-0046] Found 1 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 1 hold buffers.
  eco: 41 new or resized cells, 41 cells placed anew, 45 filler cells cleared under them, 182809 kept
  eco: 70 nets rerouted

24 of the 25 setup endpoints are the scan_out ports of the merged view, which cannot be met and are no constraint of
either mode (above); the resizing on their paths is harmless but wasted.

Its incremental detailed route did not stay local: after global_route -end_incremental the router's first pass worked
through every tile of the die (40% after 12 minutes at 40 GB, as in a full route), and had found 458 violations by then.
With the session's time, the round was stopped there, 18 minutes in, and not repeated; sign-off ran on the routed
database instead (FINAL_STAGE=route). The placement part of the round (41 cells, 45 filler cells cleared, 70 nets) is
local; what makes the router revisit the whole die was not found in the session. The next step is to give
detailed_route the touched nets' region only, or to route the 70 nets by their own guides with the rest held fixed.

Sign-off on r11's route
-----------------------

``signoff run signoff/tsc.toml`` on the routed database (FINAL_STAGE=route, 17 minutes; summary in
r11_route/signoff_summary.txt, worst paths in r11_route/worst_paths.txt): 26 checks pass, among them drc (0 markers
beyond the stock classes on the default 111 windows), lvs, routing (0 violations, 0 opens, 0 shorts), clocks (clock slew
33.5 ps at TT), ir (1.46% VDD, 2.35% VSS), crossings, equiv and power (145.1 mW). Hold passes in both modes at every
corner::

  hold_slack_func_FF_ns 0.001316   hold_slack_shift_FF_ns 0.001316
  hold_slack_func_SS_ns 0.008838   hold_slack_shift_SS_ns 0.008838

and the shift hold row of signoff/pending is gone. Still open: setup -6.9 ps at 1 endpoint (the corrector's first
compression stage, as in r10) and one data pin just over 0.32 ns at SS. The run's verdict was FAIL only because the
pending row for shift hold had nothing left to fail and because its figures (cell area 14,266 um2, hold) differ from
r10's record; the row was removed and the record renewed with ``--only bench,slack --record``.

The project's own checks on the final database: the clock report **fails** on lane skew at SS (rx_clk0 87.9 ps, rx_clk2
102.8, rx_clk3 88.7 against 80; rx_clk1 70.9): the two delay stages ahead of the FIFO entries read 67.5 ps of skew on
placement parasitics in the clock tree stage and up to 35 ps more once routed (rx insertion at SS 252.5 to 271.7 ps, from
about 192). core_clk 71.9 ps and 319.5 ps, hclk 20.6 and 284.4 at SS. The Gray bus report passes (at most 366.2 ps,
spread at most 30.2 ps), the cell report passes (SLVT 15.0%), the floorplan and scan rules pass (and the reserved-track
rule fails on its bad copy), the scan flush passes through all 24 chains (13,896 flops, 681 shift cycles) and the
four-state reset bench passes on the routed netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r11
   * - setup at SS, core_clk
     - -8.0 ps, 2 endpoints
     - -6.9 ps, 1 endpoint
   * - hold at FF, functional / shift
     - +5.2 / -34.8 ps (244 endpoints)
     - +1.3 / +1.3 ps
   * - shift hold at SS / TT
     - -11.1 / -22.3 ps
     - +8.8 / +11.9 ps
   * - data slew at SS
     - 1 pin, 0.328 ns
     - 1 pin, just over 0.32 ns
   * - lane skew at SS (worst)
     - 24.0 ps
     - 102.8 ps, over the 80 ps limit
   * - cells before filler, cell area
     - 92,316, 14,077 um2
     - 94,867, 14,266 um2
   * - wire, of it on M7
     - 728,108 um, 222 um
     - 736,520 um, 277 um
   * - detailed route
     - 86 minutes, 39 GB
     - 145 minutes, 42.9 GB

Next
----

Lane skew: measure the storage delay after global routing on the clock nets' routed layers, or hold the goal to about
45 ps at placement, then rerun from the clock tree. Setup and slew: the ECO round, once its detailed route stays local.
Not run in the session: the ECO round to completion, other DRC draws on r11, the views on r11, the release run.
