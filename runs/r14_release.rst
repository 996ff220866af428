r14: release 1.2, the mended RTL through the whole flow and the pin-buffer ECO
==============================================================================

r14 is the whole flow from synthesis, run by make in a clean clone of the repository with an empty build folder at 12
threads, followed in the same make by release 1.1's ECO (eco/), which puts a BUFx4f at each hrdata pin of the new
database. It follows two RTL repairs, each caught by new testbench cases that fail on release 1.1's RTL:

- Deskew discarded a symbol whose markers came within about 12 lane cycles of the previous payload, because it accepted
  an aligned set only while the pilot tracker was ready and popped the set either way. The tracker now takes a new
  symbol while the previous fit runs (design review, V1 to V4).
- The register port's hold after hresetn was cleared only when the core side was ready, so every data phase, IDLE ones
  included, waited through a core reset. The hold register is gone (V5).

The bench's pilot-latency figure now counts from the last pilot's entry into the core domain, as the requirement does,
and reads 73 to 92 core cycles against 64. No RTL change was made for it, and it is listed in signoff/pending.

The RTL adds three flops to core_clk and removes one from hclk: synthesis gives 77,118 cells and 11,290 um2 of standard
cells (r12: 76,926 cells), with 9,270 core_clk flops and 87 hclk flops.

The first tree
--------------

The first clock tree stage of r14 (commit 8219d5d) put every SRAM after the latest flop. The clock report on the tree
stage's database (placement parasitics, no derates)::

  core_clk  slow    9270     0.0   272.0   359.7   87.6     359.7  FAIL
      333.4 u_symbol_buffer.g_bank[0].g_sram[6].u_sram.u_macro/clk
      359.7 u_leakage_corrector.u_kernel_even.u_macro/clk

The latest flop was at 330.6 ps, the SRAMs at 333.4 to 359.7 ps, and r12's tree had read 74.0 ps and 337.4 ps at the
same stage. Each SRAM's own clock buffer was a BUFx4, and an SRAM's clock pin is 25 fF. With a BUFx12 there (commit
82a1108) the stage read::

  core_clk  slow    9270     0.0   272.0   343.9   71.9     343.9  PASS
  core_clk  fast    9270     0.0   168.2   225.8   57.5     225.8  PASS

The run was stopped in global routing and restarted from the tree stage; synthesis, floorplan and placement were not
run again.

Before detailed routing
-----------------------

Placement (79,003 cells, 53.7% utilization)::

  timing place: core_clk WNS     -8.6 ps TNS      -44.1 ps failing 9

The tree stage (92,975 cells, 14,105 um2, 56.5%, SLVT 15.3%) met every clock. Global routing had no overflow on any
layer (22.5% of the resources, 904,585 um)::

  timing global_route_before_repair: core_clk WNS    -29.8 ps TNS    -1678.6 ps failing 157
  timing global_route: core_clk WNS     -0.3 ps TNS       -0.3 ps failing 2

The shift hold stage found 76 endpoints below its margin (worst -38.8 ps) and inserted 129 hold buffers (r12: 86),
ending with 93,843 cells, functional setup met in the flow's view and every hold path at least 11.1 ps clear.

Detailed routing
----------------

28,151 violations after the first pass (r12: 26,634), 4,101, 2,486, 103, 34 and 3 after the next five, then one or two
until the router stopped after 51 passes with one: a Metal Spacing marker on M5 between core_clk and scan_en at
x 144.168 to 144.192 um, y 0 to 0.131 um. The two pins lie on neighbouring M5 tracks at the south edge (24 nm apart,
scan_en's pin at x 144.144 to 144.168 um), core_clk's net carries the tree builder's double-spacing rule, and scan_en's
own M5 stub reaches 47 nm above its pin. The router's own check (``drt::check_drc``) on the saved database over the box
x 140 to 148 um, y 0 to 4 um reads no marker. 2 hours 3 minutes of routing, peak 41.9 GB; 737,345 um of wire, 184 um of
it on M7.

The ECO round
-------------

On the extracted route, with both modes loaded::

  eco: before the round setup 6.3 ps, hold -8.6 ps, 7 slew and 0 capacitance violations
  eco: 7 flavour swaps, 0 undone
  eco: after the round setup 6.3 ps, hold 2.1 ps, 7 slew and 0 capacitance violations

Its first attempt stopped with a TypeError after six swaps: two hold endpoints were SRAM write-data pins
(u_leakage_corrector.u_kernel_odd.u_macro/wd_in[111] and its even twin), whose cell lookup by name came back empty.
Such an endpoint is now passed over with a line in the log (commit b39a667), and the round ran again from the routed
database. The seven slew misses are the inputs of one net: _104564_, a BUFx2_ASAP7_75t_SL at x 110.7, y 129.3 um,
drives _045881_ to 10 BUFx2 inputs up to 125 um away, at up to 0.364 ns against 0.32 ns at SS. The round changes
threshold flavour only, and the driver is already SLVT, so they stay (signoff/pending).

The pin-buffer ECO
------------------

The scripts of eco/ ran unchanged on r14's database::

  eco: 32 buffers placed, at most 22.09 um from their pins
  eco: 110 filler cells cleared in the window, 178 cells added, 110 removed, 0 other cells moved
  eco: 20 nets with M2 over the new buffers
  eco: 84 nets to route
  eco: routing region 96.69 115.58 to 269.94 181.98 um
  eco: 94017 other nets held as 469147 obstructions in the region, 161762 patches read
  eco: detailed route of 84 nets, 0 violations
  eco: 84 nets spliced, 5628 wire ops

The scratch route took 154 s. From the restart at the tree stage to the stop in the ECO round took 2 hours 39 minutes
(peak 42.9 GB, in detailed routing); from the ECO round to the ECO database's views, 33 minutes.

Sign-off
--------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` in the same clone, at commit e77763d (the code of the run, with the
pending rows for the two misses):

- ``signoff run signoff/tsc.toml --record`` on the flow database: SIGNOFF OPEN, 26 checks passed, electrical (slew)
  and goals (pilot latency) open (r14/signoff_summary_flow.txt). Setup +6.3 ps at SS, hold +20.0 / +11.9 / +3.8 ps
  at SS / TT / FF (the last into the odd kernel SRAM's write data, in both modes). The router's check on the whole
  die found no marker ("nets with a non-default rule were held to the LEF's spacing").
- The own checks on the flow database all passed, and every bad copy failed, except the Gray report's: on r14's
  routed database the inserted delay cells left the old wire on the moved pin, and extraction stopped with ODB-0390,
  so the check crashed rather than failing. The bad copy now has the wires of those nets removed (commit 0db770f),
  and ``make gray-report-fault`` then failed it as it must (spread 320.5 ps).
- ``signoff run signoff/tsc_eco.toml`` on the ECO database stopped the first time with electrical FAIL, since the
  pending rows named only the configuration tsc; rows for tsc-eco were added (commit 2bc6df8), and that make was
  stopped. ``make eco-signoff THREADS=12 SIGNOFF_ARGS=--record`` at commit 2bc6df8 then ran the ECO configuration
  and its own checks: SIGNOFF OPEN, 27 checks passed, the same two items open
  (r14/signoff_summary_eco.txt), [frozen] 32 cells added, none moved, 83 nets rerouted (the ECO routed 84 nets; sign-off counts 83 as rerouted). Every own check passed on the
  ECO database and failed on its bad copy, the Gray report's included (r14/own_checks_eco.txt).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r14 flow database
     - r14 ECO database (release 1.2)
   * - setup slack, func SS / TT / FF (ps)
     - +7.0 / +214.9 / +276.0
     - +6.3 / +210.7 / +273.8
     - +6.3 / +210.6 / +273.7
   * - hold slack, func SS / TT / FF (ps)
     - +19.8 / +12.6 / +5.2
     - +20.0 / +11.9 / +3.8
     - +20.0 / +11.9 / +3.8
   * - core_clk skew and insertion at SS (ps)
     - 68.3, 316.4
     - 65.1, 323.1
     - 65.1, 323.1
   * - hclk skew and insertion at SS (ps)
     - 22.6, 285.8
     - 16.0, 293.8
     - 16.1, 297.5
   * - data slew over 0.32 ns at SS
     - none
     - 7 pins of one net, up to 0.3637 ns
     - 7 pins of one net, up to 0.3634 ns
   * - static drop, power at TT
     - 2.35%, 145.1 mW
     - 2.36%, 145.5 mW
     - 2.36%, 145.5 mW
   * - wire, of it on M7 (um)
     - 738,054, 311
     - 737,345, 184
     - 737,540, 184
   * - cells before filler, cell area
     - 93,495, 14,167 um2
     - 93,843, 14,183 um2
     - 93,875, 14,187 um2

What was not run: sign-off's DRC on windows other than its default draw (111 of 551), ``--release`` (which allows
nothing open), and the power breakdown by group that the integration notes give for r13.
