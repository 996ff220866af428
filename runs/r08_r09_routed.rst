r08 and r09: frozen RTL through the clock tree and routing
=========================================================

r08 took the frozen RTL (commit 131fbe7) through the flow with the fixes of r06's record: SRAM clock pins only on leaf
nets of their own register tree, SLVT clock buffers, scan_en free in the flow, clock pins inside the die. r08 ran from
synthesis to global routing (8 and 12 threads) and was stopped before detailed routing, because its clock tree failed the
specification's skew and insertion limits. r09 is r08's placed database with the clock tree stage of commit 5742009 (routed with the flow of commit 23771be),
in which each SRAM gets a clock buffer of its own, carried on to routing, ECO, GDS and sign-off.

Clock trees
-----------

The clock report (``make clock-report``) on the two trees, placement parasitics, no derates:

.. list-table::
   :header-rows: 1

   * - Domain, corner
     - r08 skew / insertion (ps)
     - r09 skew / insertion (ps)
     - Limit
   * - core_clk, SS
     - 114.3 / 384.3 (FAIL)
     - 78.4 / 348.3
     - 80 / 350
   * - core_clk, FF
     - 95.6 / 261.0 (FAIL)
     - 57.9 / 223.3
     - 80 / 350
   * - rx_clk0 to rx_clk3, SS
     - 8.7 to 17.6 / 186.7 to 196.4
     - the same
     - 80 / 350
   * - hclk, SS
     - 39.5 / 166.9
     - the same
     - 80 / 350

In r08 the latest core_clk sinks were SRAMs: the kernel tables at 376 and 384 ps and the north row at 342 to 347 ps,
against 270 to 340 ps at the flops. The north row's clock pins lie 46 to 48 um from the nearest core_clk leaf buffer,
and both kernel tables and one north SRAM shared one leaf net 40 to 52 um away. In r09 a BUFx4 beside each SRAM clock pin is
fed from the input net of the nearest leaf buffer, so the SRAM is clocked as a sibling of that leaf. The tree's hold
repair also fell from 8,152 to 7,467 buffers.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - core_clk WNS / TNS (ps)
     - Failing
     - Other clocks
   * - placement (r08, shared by r09)
     - 79,241
     - -26.4 / -26.4
     - 1
     - met
   * - clock tree, r08
     - 90,737
     - -24.1 / -35.2
     - 2
     - met
   * - clock tree, r09
     - 90,071
     - -24.1 / -30.2
     - 2
     - met
   * - global route before repair, r09
     - 90,071
     - -43.4 / -3,520
     - 272
     - met
   * - global route after repair, r09
     - 90,161
     - -54.1 / -137.3
     - 7
     - met

Global routing had no overflow, with 48.3% of M2, 32.0% of M3, 36.9% of M4, 4.3% of M5, 13.1% of M6 and none of M7 in use.
The failing paths at global route are the leakage corrector's final carry resolve (pair_carry to total[71], 23 levels,
all SLVT) and the register port's response error into hrdata. The first has 38 ps of clock skew against it (launch at
346 ps, capture at 308 ps).

Detailed routing
----------------

Detailed routing of r09 (12 threads) took 1 h 23 min and at most 41.5 GB, and ended with no violation after 25,170 in
the first pass and 3,378, 2,164 and 51 in the next three. It used 726,266 um of wire in the first pass (M2 171,461, M3
233,206, M4 221,231, M5 25,785, M6 74,567, M7 13) and no M1, M8 or M9 for signals. Decap and filler went in before
routing. The stage's own timing report after routing is not usable: it extracted in the same session, which also
counts the filler as cells, so the sign-off figures below stand for the routed design.

ECO rounds
----------

The first ECO round was started twice on r09's routed database and stopped both times. Each was killed by the kernel
for memory while another job ran beside it, and the third attempt, alone, was stopped after 47 minutes. Its repair had
fixed the 7 setup and 17 hold misses with 4 resized cells and 17 hold buffers (48 nets to reroute), but the detailed route
that followed ran over the whole block: 956 violations after its first pass, because the filler is removed and placed
again around the new cells. The ECO rounds are therefore not in r09, and the sign-off run below is on the routed
database as it came from detailed routing (final.tcl on route.odb, then gds.py). The next ECO round should keep the
filler in place and remove it only where new or resized cells go.

Sign-off
--------

``signoff run signoff/tsc.toml --record`` on r09's routed database and GDS (both modes, SS, TT and FF, 16 minutes) ends
``SIGNOFF FAIL``: 24 checks pass, five are not applicable, and drc, slack, clocks and electrical fail. Every miss stands
in signoff/pending; a later run of those four checks with the list in place reads each as OPEN. Lines from the run:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 30 pins over; worst u_leakage_corrector...u_save.a[5]$_DFF_P_/D 0.5148 ns (at most 0.32)
   FAIL  slack        30 of 36 items passed
         fail setup/func/SS: -0.028045 ns, u_leakage_corrector.pair_sum[45]$_DFF_P_/QN to
              u_leakage_corrector.total[71]$_DFF_P_/D; 7 of 29319 endpoints miss, by 0.05868 ns in all
         fail hold/func/FF: -0.002323 ns, u_deskew.word_data[12]$_DFF_P_/QN to
              u_symbol_buffer.g_bank[1].g_sram[0].u_sram.wdata[12]$_DFF_P_/SI; 5 of 29309 endpoints miss
         fail hold/shift/SS: -0.10763 ns, u_ahb_regs.request_data[19]$_DFFE_PP_/QN to
              u_ahb_regs.access_data[19]$_DFFE_PP_/D; 165 of 29343 endpoints miss
         fail output_hold/shift/FF: -0.003801 ns, hresp$_SDFFE_PN0P_/QN to hresp; 3 of 123 endpoints miss
   PASS  ir           2 of 2 items passed
   FAIL  drc          3 of 6 items passed
         fail rule/M4.S.2: 68 of 'Min. horizontal spacing between M4 : 40nm'; stock blocks have none
         fail rule/M4.W.5: 10 of 'Min. horizontal width of M4 : 44nm'; stock blocks have none
         fail rule/M7.W.2: 43 of 'Max. horizontal width of M7 : 640nm'; stock blocks have none
         note: the deck ran on 111 of the die's 551 windows; --seed draws others
   PASS  routing      6 of 6 items passed
   FAIL  clocks       23 of 25 items passed
         fail slew/func/TT: 98.3 ps (at most 60), u_ahb_regs.u_sync_ack.stage[3]$_SDFF_PP0_/CLK; 16 of 13892 pins over

Figures: IR drop 2.26% (15.8 mV), power 145.3 mW (107.5 mW of it in the macros), 90,161 placed cells, 13,933 um2 of cell
area, 56.6% utilization, 724,033 um of signal wire.

A first run of the logic checks on the same database failed crossings and structure on the configuration: the reset
crossing's pattern core_rst* took the synchronous core_rst_n port for a crossing, the request synchronizer's clear by the
handshake wait was not listed, and htrans[0] is unread. With those entries fixed both pass. The first IR run stopped on
bump points beyond the M9 straps' ends at the north edge; the pdn stage now keeps only points on a strap.

The project's own checks on r09 pass: clock report (core_clk skew 73.3 ps and insertion 332.2 ps at SS, extracted),
Gray bus report (largest bit 142.2 ps, largest spread 25.2 ps), cell report (SLVT 15.5%), floorplan and scan rules, scan
flush through all 24 chains of the routed netlist, and the four-state reset bench on the routed netlist. The floorplan
check's chain walk did not pass hold buffers on chain links, which the clock tree stage adds, and now does. Their tables
are in r09_route/.

Not run on r09: the DRC deck on the other 440 of the die's 551 windows, both ECO rounds, and a gate-level simulation with
delays.
