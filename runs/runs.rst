Runs
====

One row per run that decided something. Stage is the last stage the run reached. Timing is setup at SS (0.63 V,
100 C) with 5% OCV and the specification's uncertainties, ideal clocks before clock tree synthesis. Area is standard-cell
area without the 14,396 um2 of macros.

.. list-table::
   :header-rows: 1
   :widths: 8 14 12 12 12 10 10 10 12

   * - Run
     - Stage
     - WNS core_clk (ps)
     - TNS core_clk (ps)
     - Other clocks
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - synthesis, KERNEL_TAPS 3
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 14,700
   * - r02
     - synthesis, KERNEL_TAPS 2
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 12,519
   * - r03
     - global placement
     - -677.6
     - -397,980
     - -249 hclk, -191 rx
     - not run
     - not run
     - not run
     - 13,448
   * - r04
     - detailed placement with repair
     - -440.2
     - -217,281
     - met
     - not run
     - not run
     - not run
     - 13,751
   * - r05
     - detailed placement with repair
     - -19.5
     - -80.6
     - met
     - SRAM inputs -8.7 at FF (ideal clocks)
     - not run
     - not run
     - 12,568

   * - r06
     - clock tree with setup and hold repair (first pass)
     - -47.4
     - -1,425
     - met
     - met at SS and FF (7,523 hold buffers)
     - not run
     - not run
     - 13,695
   * - r07
     - global route of r06, stopped during repair
     - -42.3
     - -4,742
     - met
     - not measured
     - 0
     - not run
     - 13,695

   * - r08
     - global route (frozen RTL), stopped: SRAM clock skew 114 ps
     - -51.8
     - -139.3
     - met
     - not measured
     - 0
     - not run
     - 13,989
   * - r09
     - detailed route, GDS, full sign-off (no ECO)
     - -28.0
     - -58.7
     - met
     - -2.3 at FF; shift -107.6
     - 0
     - 121 (3 classes), router 0
     - 13,933
   * - r10
     - detailed route, GDS, full sign-off (no ECO)
     - -8.0
     - -12.2
     - met
     - +5.2 at FF; shift -11.1 at SS, -34.8 at FF
     - 0
     - 0 beyond stock classes, router 0
     - 14,077
   * - r11
     - clock tree to detailed route from r10's placement, GDS, full sign-off (ECO round stopped)
     - -6.9
     - -6.9
     - met
     - met in both modes at SS, TT and FF
     - 0
     - see r11_closure.rst
     - 14,266 (before filler)
   * - r12
     - whole flow from synthesis in a clean clone, lane root delay, ECO by threshold flavour, GDS, full sign-off
     - +7.0
     - 0
     - met
     - met in both modes at SS, TT and FF (worst +2.0 at FF, shift)
     - 0
     - 0 beyond stock classes, router 0
     - 14,167 (before filler)
   * - r13
     - release 1.1: ECO on r12's database, 32 buffers at the hrdata pins, 83 nets routed in a scratch copy, GDS, full
       sign-off of the ECO configuration
     - +7.0
     - 0
     - met
     - met in both modes at SS, TT and FF (worst +2.3 at FF, shift)
     - 0
     - 0 beyond stock classes (default draw), router 0 on the 83 nets
     - 14,171 (before filler)
   * - r14
     - release 1.2: mended RTL, the whole flow from synthesis in a clean clone (tree stage run twice, ECO round
       twice), then the pin-buffer ECO; sign-off of both databases
     - +6.3
     - 0
     - met
     - met in both modes at SS, TT and FF (worst +3.8 at FF)
     - 0
     - 0 beyond stock classes (default draw); router 1 marker left on an NDR net's pin, 0 in sign-off's check
     - 14,183 (before filler)
   * - r15
     - release 1.3: release 1.2's RTL, the whole flow from synthesis in a clean clone with long nets buffered before
       detailed routing (global-route stage run twice), then the pin-buffer ECO; sign-off of both databases
     - +12.9
     - 0
     - met
     - met in both modes at SS, TT and FF (worst +4.5 at FF)
     - 0
     - 0 beyond stock classes (default draw); router 0 markers, 0 in sign-off's check
     - 14,213 (before filler)

Records: r01 and r02 in r01_r02_synthesis.rst, r03 and r04 in r03_r04_first_placement.rst, r05 in r05_place/record.rst,
r06 and r07 in r06_r07_clock_tree.rst, r08 and r09 in r08_r09_routed.rst with r09's picture and report excerpts in
r09_route/, r10 in r10_closure.rst with its picture and report excerpts in r10_route/, r11 in r11_closure.rst and r11_route/, r12 in r12_closure.rst and r12_route/, r13 in r13_eco.rst and r13_eco/, r14 in r14_release.rst and r14/, r15 in r15_release.rst and r15/. From r09 on, timing is sign-off's,
with extracted parasitics. runs/signoff.csv holds the figures of the last recorded sign-off run, written by
`signoff run signoff/tsc.toml --record` (rows tsc) and `signoff run signoff/tsc_eco.toml --record` (rows tsc-eco), both of run r15, against which the sign-off's record check compares later runs.
