r13: release 1.1, buffers at the hrdata pins by ECO on r12's database
====================================================================

r13 is the first change after release 1.0. It is an ECO on r12's final database, as the specification asks of a late
change: the RTL and the flow scripts of release 1.0 are unchanged, so make rebuilds r12's database, and the scripts in
eco/ (``make eco-gds``) take that database to a new one in build/eco with 32 new buffers and 83 nets routed again. The
ECO database has its own sign-off configuration, signoff/tsc_eco.toml, with the same locked limits and a [frozen] table
whose start is r12's final database.

What called for it
------------------

``scripts/port_edges.tcl`` times every functional output at its pin with the sign-off constraints (5 fF outside load,
5% OCV) and the views' SPEF of each corner. On r12 at SS::

  hrdata[0]    SS     BUFx2_ASAP7_75t_L                95.3     23.2    207.8    167.1    495.2    477.5
  hrdata[22]   SS     BUFx2_ASAP7_75t_L               122.3     21.3    197.3    159.6    520.5    507.9
  hrdata[21]   SS     BUFx2_ASAP7_75t_L                15.0      2.4     51.2     40.3    532.3    524.8
  eq_valid     SS     BUFx2_ASAP7_75t_L                 4.0      0.6     38.3     30.1    478.7    468.0
  hrdata     edge 40.3 to 207.8 ps, clock-to-output 437.5 to 673.3 ps at SS, spread 235.9 ps
  port-edges: FAIL, 21 failures

(columns: driver, its distance from the pin in um, wire inside the block in fF, rise and fall edge, rise and fall
clock-to-output, in ps). Each hrdata bit is driven by the flow's port buffer, a BUFx2 placed by the placer next to the
register port's read multiplexer, 15 to 122 um from its north pin; 21 of the 32 bits reach the pin with an edge over
80 ps. eq_data and eq_valid are driven from within 5 um of their east pins (at most 42.5 ps), hreadyout and hresp from
13 and 16 um (56 and 53 ps), so they keep their drivers.

The cell and the place
----------------------

Every hrdata bit gets a BUFx4f_ASAP7_75t_L, so that the bus has the same last stage at the pin for every bit. From the
SS Liberty, a BUFx4f drives 5.76 fF with a 23 to 27 ps edge and 11.5 fF with 38 to 42 ps, for input edges of 40 to
160 ps; a BUFx2 gives 38 to 42 ps at 5.76 fF. Its input adds 1.0 fF to the long wire behind it, against 23 fF of wire.
LVT is the flavour of the flow's port buffers.

The SRAM u_symbol_buffer.g_bank[1].g_sram[4] lies under the hrdata pins (x 135.05 to 151.77 um, up to 178.08 um), and
the rows end at the SRAM columns' halos, so no row lies under the pins (140.2 to 146.9 um). The nearest rows are the
top rows of the channel between that SRAM and the next (x 153.79 to 161.73 um). Each buffer starts at the point of
the top rows nearest its pin, the filler in a window of eight rows and 20 um round the pins is removed, every other
cell is locked, and the legalizer places the buffers at most 21.9 um from their pins. Plain filler fills the rest of
the window again.

DRT-1231: the cause and the fix
-------------------------------

In r12, the placement form of the flow's ECO round stopped in its incremental detailed route, 55 minutes in, with
DRT-1231 on the scan enable pin of an untouched flop, after its first pass had reported 1,028 violations over the
whole die. The router's own check, ``drt::check_drc`` on r12's final database (222 s, 38.8 GB), reads 1,170 violations
in the routed design, every one between shapes of a single net::

  783 Lef58EolKeepOut, 186 Metal Spacing, 101 Corner Spacing, 71 Lef58SpacingEndOfLine, 29 Min Width (M2 to M5)

The detailed route had ended with 0 violations and sign-off's deck passes the GDS, so these come from the router's
reading of its own saved wiring. An incremental route therefore rips up and reroutes untouched nets all over the die,
and in doing so reached a pin for which it had no access point. Why that one pin had none was not traced.

The ECO routes only its own nets. In a scratch copy of the placed database (eco/route_scratch.tcl), every other signal
net's segments, vias and patches within 10 um of the touched nets' pins are made obstructions and the nets are
removed, routing outside that region is blocked on M1 to M7, and the touched nets are routed globally and in detail.
Obstructions are fixed shapes that the router never checks against each other, so the saved wiring's faults are out
of its way. The router's wires are then copied op by op into the placed database (eco/splice.tcl). Two attempts
before this form failed or were unsafe:

- The first scratch route ended with one short between hrdata[25]'s buffer pin and an obstruction: another net's M2
  ran over the new cell, where filler had been. The 19 nets with M2 over a new buffer are now routed again with the
  ECO's own nets.
- The router's patches (161,125 rectangles in r12) are not returned by the odb path iterator, which at first gave
  the obstructions without them. They are read from the placed database's DEF, and the touched nets' own patches from
  the scratch DEF, checked point by point against the wire.

The round's lines (make eco-gds, 12 threads)::

  pin_buffers: 111.65 s, 1747196 kB
  eco: 32 buffers placed, at most 21.87 um from their pins
  eco: 121 filler cells cleared in the window, 189 cells added, 121 removed, 0 other cells moved
  eco: 19 nets with M2 over the new buffers
  eco: 83 nets to route
  route_scratch: 84.99 s, 5800600 kB
  eco: routing region 97.69 153.65 to 273.12 181.98 um
  eco: 93687 other nets held as 30185 obstructions in the region, 161125 patches read
  [INFO GRT-0014] Routed nets: 83
  [INFO DRT-0199]   Number of violations = 35.
  [INFO DRT-0199]   Number of violations = 0.
  eco: detailed route of 83 nets, 0 violations
  splice: 23.68 s, 1646504 kB
  eco: 83 nets spliced, 5625 wire ops

The detailed route took 22 s. A second make after the shape iteration moved into eco/wire_boxes.tcl wrote the same
wires (wires.tcl unchanged, so the splice and GDS did not rerun).

Before and after
----------------

Sign-off figures are from ``signoff run signoff/tsc.toml`` (r12, runs/signoff.csv) and ``signoff run
signoff/tsc_eco.toml --record`` on the ECO database. Edges and clock-to-output are from scripts/port_edges.tcl on each
database with its views' SPEF, over the bits and both edges, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (release 1.0)
     - r13 (release 1.1)
   * - hrdata edge at the pin, SS / TT / FF
     - 40.3 to 207.8 / 29.4 to 152.4 / 23.4 to 124.5
     - 25.8 to 36.8 / 19.0 to 25.8 / 15.4 to 21.1
   * - hrdata clock-to-output, SS / TT / FF
     - 437.5 to 673.3 / 331.2 to 484.5 / 271.8 to 376.1
     - 492.1 to 693.4 / 368.5 to 498.6 / 296.9 to 387.2
   * - hrdata spread of clock-to-output, SS / TT / FF
     - 235.9 / 153.2 / 104.3
     - 201.3 / 130.1 / 90.3
   * - hreadyout edge, clock-to-output at SS
     - 43.2 to 55.8, 428.9 to 432.5
     - 43.4 to 56.0, 437.0 to 440.1
   * - hresp edge, clock-to-output at SS
     - 41.7 to 53.4, 482.1 to 485.0
     - 41.7 to 53.4, 487.3 to 490.2
   * - eq_data edge, clock-to-output at SS
     - 28.8 to 42.5, 412.6 to 473.3
     - unchanged
   * - eq_valid edge, clock-to-output at SS
     - 30.1 to 38.3, 468.0 to 478.7
     - unchanged
   * - setup slack, func SS / TT / FF
     - +6.97 / +214.87 / +275.95
     - +6.97 / +214.36 / +275.74
   * - hold slack, func SS / TT / FF
     - +19.85 / +12.61 / +5.21
     - +19.85 / +12.61 / +5.21
   * - setup slack, shift SS
     - +6,235.9
     - +6,250.6
   * - hold slack, shift SS / TT / FF
     - +5.55 / +5.58 / +2.03
     - +5.31 / +5.73 / +2.26
   * - cells added, resized, moved, removed (sign-off's [frozen] figures)
     - 
     - 32, 0, 0, 0 (121 filler cells replaced)
   * - nets rerouted (sign-off)
     - 
     - 82 (83 routed again, one to the same wiring)
   * - wire length
     - 738,054 um
     - 738,177 um
   * - power (sign-off)
     - 145.13 mW
     - 145.14 mW
   * - core_clk skew and insertion at SS (clock report)
     - 68.3, 316.4 ps
     - 71.8, 319.8 ps
   * - run time
     - 
     - 3.7 minutes for the three sessions, peak 5.8 GB

The hrdata edges now lie far under the 80 ps target at every corner. Each bit's clock-to-output at SS rises by 11 to
64 ps (the buffer's delay behind the slow edge of the old wire), and the bus's spread falls by 35 ps; the spread comes
mostly from the read multiplexer's depth, which the ECO does not touch. hreadyout and hresp moved by 7.6 and 5.2 ps
at SS although their cells did not: their registers hang on hclk_leaf_net_111920, one of the 19 nets with M2 over a
new buffer, whose new route is longer. core_clk's latest sink moved by 3.4 ps at SS; its cause was not traced.

``signoff run signoff/tsc_eco.toml --record`` gave SIGNOFF PASS with 29 checks (r13_eco/signoff_summary.txt), and
``signoff run signoff/tsc_eco.toml --release`` at commit ffe388a gave SIGNOFF PASS with 30 checks, record included
(r13_eco/release_summary_ffe388a.txt).
Every own check passed on the ECO database and failed on its bad copy: clock, Gray bus and cell reports, floorplan and
scan rules against release 1.0's floorplan, scan flush and four-state reset on the ECO netlist, the views' read-back
(``make views-check`` on the views rebuilt from the ECO database), and the port edge check, whose bad copy is release
1.0's database (excerpts in r13_eco/own_checks.txt).

From a clean checkout
---------------------

``make signoff THREADS=12`` in a clean clone of commit ffe388a with an empty build folder (15 cores, 47 GB) ended with
exit 0 after 3 hours 59 minutes, peak 43.0 GB in the flow's detailed route (r13_eco/clean_make_signoff_ffe388a.txt).
It rebuilt release 1.0's database with the same ECO round as r12 (seven flavour swaps) and signed it off (SIGNOFF PASS,
29 checks, record included), ran every own check on it, applied the ECO (placement 65 s, scratch route 82 s, splice
17 s) with the same wires and the same DEF as above, and signed the ECO database off (SIGNOFF PASS, 30 checks, record
included) with every own check on it and on its views.

Picture
-------

The north edge after the ECO, x 125 to 175 um and y 150 to 182 um (eco/splice.tcl), with the SRAMs of the second bank
and the channel that holds the new buffers:

.. image:: r13_eco/north_edge.png

What failed or went unchecked
-----------------------------

- The first build of the ECO's views ran its sub-make into a new synthesis, because the ECO's stamps took the flow's
  names; it was stopped, and the stamps now have names of their own.
- The first own-check run failed the floorplan rules, which read the floorplan database from the build folder; the
  ECO's folder now holds a copy of release 1.0's.
- The first [frozen] table listed filler under except; sign-off does not count filler as moved, and failed the unused
  entry, so it was removed.
- Why the saved wiring reads as faulty to the router, and why one pin had no access point in r12, were not traced.
- Sign-off's DRC ran its default draw on the ECO's GDS (111 of 551 windows, 5 of them in the region routed by the
  ECO); no further seeds were run. In its place, ``drt::check_drc -box`` over x 97 to 273 um and y 150 to 182 um found
  no violation on the ECO database (11 s, 4.7 GB), as on r12's; the same command found r12's 13 known markers in a
  box at the west edge, so the box is read as given.
- The scratch route's obstructions stop 10 um outside the touched nets' pins; the block's routing outside that region
  is closed to the router, so nothing there can be touched.
