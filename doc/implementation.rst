Llandovery-TSC implementation
=============================

The block is implemented flat with Yosys and OpenROAD on the ASAP7 platform. The flow is a small Tcl library in
flow/scripts driven by flow/flow.mk, one script for each stage, each saving a database in build/flow. A stage reruns when
the hash of its inputs changes. This document derives the floorplan, power grid and clocking and gives the settings that
are not the tools' defaults.

Synthesis
---------

The RTL is read by Yosys's slang front end and flattened. Adders are mapped to Kogge-Stone carry trees before ABC, because
ABC left them as ripple chains of 20 to 28 majority gates (about 650 ps for 28 bits at SS). ABC maps for delay with the
SS libraries of all three threshold flavours; LVT comes first, so flops and ties are LVT. DFFHQx4 is not used, because it
has no scan twin. The SLVT share is reported at synthesis and checked against the specification's 35%.

At the first synthesis, with three kernel taps, the design had 118,667 cells and 14,700 um2 of standard cells, more than
twice the planned 50,000 cells. KERNEL_TAPS was set to 2, the value nearest the plan (run r02: 96,284 cells). The size
comes mainly from the leakage corrector's and rotator's multipliers and from the pilot tracker, each of which is well above
its planning estimate; the cells are pipeline registers and carry-save rows that the 1,125 MHz clock needs.

Floorplan
---------

The outline was fixed at RTL freeze from the frozen netlist: standard cells plus macros over 53% utilization, at an
aspect ratio of 1.6 with the long edges north and south, which gives a core of 284.04 x 177.66 um. The floorplan takes
these figures as numbers, so that a later RTL change moves the utilization and not the outline. A margin of 2.16 um
surrounds the core, which makes the die 288.36 x 181.98 um (52,476 um2). Utilization is counted as the sign-off tools count it, cells and macros over the core area.

The macros are placed by query, by master and instance name, in the plan's arrangement:

* Bank 0 (the symbol buffer's first eight SRAMs) along the south edge and bank 1 along the north edge, from x = 38 um, as
  four facing pairs each: the left SRAM mirrored (MY) so that its pins face east, a 12 um channel, the right SRAM in R0
  with its pins facing west, and 2 um between pairs. SRAM index 0 to 7 runs west to east.
* The two kernel tables as a facing pair in the north-east corner.
* The pilot reference SRAM at the west end of the centre band, mirrored so that its pins face the pilot tracker.

Each channel holds a soft placement blockage 2 um in from each macro, so that only pin wiring, hold buffers and repair
buffers sit there. Macros keep a 2 um halo, lie on the placement sites and the manufacturing grid, and are fixed.

Pins follow the data flow. Each lane's clock, reset, valid and data sit on its own quarter of the west edge, lane 0 at
the north. The equalizer port sits on the east edge below the kernel tables, the AHB port and hclk on the north edge
around its middle, and core_clk, core_rst_n and the scan ports on the south edge around its middle. Pins are on M4 (east
and west) and M5 (north and south).

Power grid
----------

VDD and VSS run on M1 rails, with M2 straps on the rails, M5 straps at 5.4 um pitch, M6 straps under M8 straps of the same
net at 7.2 um pitch joined by stacked vias, and M9 straps at 10.8 um pitch. M8 and M9 carry power only and continue the
chip's grid. The SRAMs' supply pins on M4 are reached by the M5 straps through a macro grid. The via arrays between M8
and M9 use a cut pitch that keeps the via spacing rule.

Every third M7 track across the block is reserved for chip nets that pass over it. A routing obstruction of one wire width
sits on each of those tracks. No shape of the block may lie on a reserved track or within its spacing. pdngen lands an
M6 to M8 connection as one M7 bar along the whole overlap of the two straps, 284 um long, across every M7 track (run r09:
all 100 supply shapes on M7 crossed the reserved tracks, and one column of them broke M7's 640 nm width rule), so the
stacks are drawn by the pdn stage itself. Each stack is a track-wide M7 landing as tall as the M6 strap, on the first
unreserved track of every fifth group of three (one stack each 0.96 um along a strap), with three VIA67 and three VIA78
cuts. The grid has 14,325 stacks. With them in place of pdngen's arrays on the r09 layout, the drop read 1.45% on VDD
and 2.38% on VSS. The floorplan check holds every M7 shape, supply and signal, off the reserved tracks.

For drop analysis the block is fed at the chip's bumps, VDD and VSS each at 50 um pitch with VSS offset by half a pitch,
each bump modelled as points on its net's M9 straps under a 16 um pad. The pdn stage writes these points for the current
outline, keeping only points that lie on a strap, and signoff/tsc.toml names them. The drop at typical is 2.26% in
run r09, against the specification's 3%.

Scan
----

Every flop becomes a scan flop (SDFH of the same drive) at the floorplan, with its scan enable on scan_en. After global
placement the flops are stitched by location into 24 chains, each within one clock domain and at most 640 flops long:
15 in core_clk, one in hclk and two in each lane clock. No chain ends on a synchronizer's first stage. The
clock gates' test enables are on scan_en in the RTL.

Placement and timing
--------------------

Timing is taken at SS (0.63 V, 100 C) with 5% derate early and late on cells and nets, 10% on the SRAMs (typical view
only), and the specification's uncertainties. Synthesis leaves one tie cell for all constant inputs, and in run r09 its
low output reached 36 register inputs across the corrector and rotator and broke the slew limit at every one, so the
placement stage first gives each load a tie cell of its own beside it. Electrical repair and setup repair follow. The setup
repair works on the worst path for at most 20 passes, because a repair of every failing endpoint did not finish one pass
in 15 minutes at the first placement's slack. The constraints are in constraints/tsc_func.sdc and constraints/tsc_shift.sdc,
arranged by clock and interface, with the reason for each exception beside it.

Clock trees
-----------

Each functional clock gets its own tree from its port, built by OpenROAD's tree builder with sink clustering from SLVT
buffers (BUFx4, BUFx8 and BUFx12, with a BUFx16f root). LVT buffers gave 317 to 373 ps at the core_clk flops in r06,
above the specification's 350 ps insertion limit. The builder's own non-default rule doubles the spacing on the root
nets. Clock wires are estimated on M5 and M6, whose resistance is well below the platform's average.

The builder would put the SRAMs on a macro tree of their own, clocked well ahead of the flops. Their clock pins are
therefore taken off the clock net before the tree is built. Afterwards each SRAM gets a BUFx12 of its own beside its
clock pin, whose load is 25 fF, fed from the input net of the nearest leaf buffer of its own domain's register tree, so that the SRAM is clocked as
a sibling of that leaf. The north row's clock pins lie 46 to 48 um from the nearest leaf buffer, and joined to a leaf
net directly they were clocked up to 45 ps after the latest flop (run r08). Only leaf buffers named after the domain's
register tree qualify, because leaf nets of other domains and of gated branches lie close by, and the stage stops if
none is found. With a BUFx4 there, every SRAM of run r14's first tree came after the latest flop, and core_clk's skew
read 87.6 ps at SS after the tree stage; with the BUFx12 it read 71.9 ps. The clock gates are balanced by the builder as sinks of their own.

The tree builder drives hclk's 88 flops from its third level, on nets of up to 80 x 60 um whose far pins saw 98 ps of
clock slew at typical in run r09, against 60 ps. Every hclk sink is therefore moved under a BUFx4 of its own 20 um bin
(cts_hclk.tcl), which gives every hclk sink one level more. Under the single test clock of scan, paths between hclk and
core_clk registers met trees whose insertion differed by 183 ps and missed hold by up to 108 ps. The register port's
budgets count from hclk's mean arrival, so hclk's root then takes BUFx4 buffers until its mean arrival at SS is within
10 ps of core_clk's.

Under the same test clock the lanes' FIFO entries (rx trees, about 95 ps at FF before this stage) feed the core-domain
head registers (core_clk, about 190 ps at FF) through a three-gate read mux and missed hold by up to 35 ps at FF (run
r10). Hold buffers at the head registers' inputs also lie on the core-domain pop path into them, and took 36 ps of
functional setup from 71 of them at global routing (first attempt of run r11, 2,439 buffers). Run r11 then delayed only
the 64 entry clock gates by two BUFx2 stages; that closed shift hold but raised the lanes' skew at SS from 24 ps to 70.9
to 102.8 ps once routed, over the 80 ps limit on three lanes. From run r12 the lanes follow hclk instead: each lane's
root takes BUFx4 buffers until its mean arrival at SS is within 10 ps of core_clk's (cts_lane.tcl), so the whole lane
tree comes later and its skew stays as the builder made it. The lanes' inputs are timed against the pin (0.20 ns min,
1.42 ns max after rx_clk in a 3.56 ns period): a later tree takes from their hold what it gives their setup, and the
repair after the tree buffers the inputs that need it. Core-to-lane paths in shift mode (the read pointer into the
lane's synchronizer, the core reset into the lane) then meet trees of about equal insertion, as inside one domain.

After the tree the constraints are read again with the tree marked as built, so that the port budgets count from the
mean clock arrival at the registers, and setup and hold are repaired at SS and FF together with 13 ps of hold margin.
Sign-off read hold at FF 7.3 ps below the flow's figure at global routing in run r09, which sets that margin.

Routing
-------

Signals and clocks route on M2 to M7, with M1 used for pin access only. Global routing derates M2 by 50%, M3 by 30% and
M4 to M7 by 20%; the reserved M7 tracks are obstructions. Slew, capacitance and timing are repaired with global-route
parasitics before the database is saved, with 20% slew margin and 13 ps hold margin. The electrical repair also buffers
every net with more than 100 um of wire from driver to load, because a long net reads much slower routed than in the
global route's estimate (a 136 um net from a BUFx2 read 213 ps there and 364 ps routed). A stage of its own
(shift_hold.tcl) then loads both modes at once on the global route's parasitics (merged_modes.tcl: the functional
constraints, and the shift mode's test clock added on the same ports, physically exclusive with the functional clocks),
repairs setup and then hold with 13 ps of hold margin and no setup margin, repairs the electrical limits again in the
same way, and reroutes what moved. With both modes loaded a hold buffer for a shift path is
weighed against the functional setup slack of every path that it also lies on. Detailed routing starts from that
database after timing the functional mode again. Decap and filler cells go in before detailed routing,
so that the router sees them. The database is written before extraction, because extraction drops the router's patches.

ECO rounds
----------

The routed database is extracted in a session of its own (the kit has one rule set, used at both corners), because
extraction drops the router's patches. The ECO round (eco.tcl) reads that SPEF for both corners with both modes
loaded as above. A route with nothing to repair (setup and hold met in both modes, no slew or capacitance violation) is
handed on unchanged. Otherwise the round repairs by threshold flavour only (eco_vt.tcl): the L, R and SL flavours of a
cell share footprint and pin shapes, so a swap needs no placement and no new wiring. Each hold miss takes the slowest
flavour (R) on the first cell of its data path, from the endpoint back, that is neither a register nor on a clock net;
each slew miss takes the fastest (SL) at its driver. A swap that would take setup below zero, or worsen hold, is undone.

Three earlier forms placed new and resized cells and rerouted their nets. The first removed and placed all filler
again, which put decap shapes under existing wires across the block, and its reroute ran as long as a full detailed
route. The second cleared filler only within 3 um of each new cell's first position; a repair buffer whose first
position lay over an SRAM then had no free site near it and legalization stopped (DPL-0036, run r10). The third took
the filler out for legalization and put it back wherever no new or moved cell stood, which placed cleanly (runs r11 and
r12), but its incremental detailed route visited every tile of the die: stopped after 18 minutes at 40 GB in r11, and
in r12 stopped by the router itself after 55 minutes with DRT-1231 on a scan enable pin whose net the round had not
touched, with about 1,000 violations from its reading of the saved route. The flavour round covers what r12 needed (three
hold misses and one slew driver); a miss that no flavour swap can close would need the placement form back, with the
router's failure solved first.

A late change is made as an ECO on the final database of the release it changes, by the scripts in eco/ and
``make eco-gds``, which write build/eco (release 1.1: a BUFx4f at each hrdata pin). pin_buffers.tcl adds the cells,
connects them, places each at the point of the top rows nearest its pin, and legalizes them with every other cell
locked after removing filler in a window round the pins; plain filler then fills the window. The nets of the new cells,
and those whose M2 runs over a new cell, lose their wiring. route_scratch.tcl routes those nets alone in a scratch copy
of the database, in which every other net's segments, vias and patches near them are obstructions and the nets
themselves are removed, so that the router neither checks nor rips up wiring it did not lay (read back from the saved
database, release 1.0's wiring shows 1,170 faults between shapes of single nets to the router's own check, although its
route ended with none). splice.tcl copies the new wires op by op into the placed database, which becomes the ECO's
final database. ``make eco-views`` and ``make eco-signoff`` build its views and sign it off with signoff/tsc_eco.toml.

final.tcl writes the hand-off database, DEF and netlist from the round named by FINAL_STAGE (eco by default), and
gds.py streams the GDS with the cells' layouts in place of their abstracts. The SRAM cells stay empty in the GDS, as the
platform's own flow leaves them: drawn from their LEF abstracts, every fourth signal pin lies 24 nm from a supply
rectangle, which the deck reads as M4 spacing and width errors inside the macro (run r09).

Flow constraints
----------------

The flow reads the functional constraints with two changes, both in setup.tcl, and after the tree it also loads both
modes merged (merged_modes.tcl, above). In both, scan_en is left free: held at 1, as the shift mode holds it, OpenSTA
passes no clock edge through a clock gate whose SE pin is 1, so every register behind the lanes' entry gates went
untimed in the flow's shift timing while sign-off times them (run r10: 55 shift hold misses in the flow, 244 at
sign-off's FF). scan_en is left free rather than held
at 0, so that the scan inputs get hold repair and the enable's 13,900 loads are buffered. The enable is held to 6 ns from
core_clk's edge, its budget in shift mode at 100 MHz after the tester's 3 ns, and the chain outputs are timed for setup
against core_clk. In the merged view that limit would also count the shift mode's 3 ns input and output delays on the
paths from scan_en through the chain outputs' gates (-518 ps at all 24 in run r11), which exist in neither mode, since
sign-off holds scan_en at 0 or 1; merged_modes.tcl sets them false. Sign-off reads the committed constraints of each
mode unchanged.

Checks of the project's own
---------------------------

The sign-off command judges timing, layout, power and function. The scripts below measure what it does not. Each has a
fault target that builds a bad copy and passes only if the check fails on it.

.. list-table::
   :header-rows: 1

   * - Target
     - Measures
     - Bad copy
   * - ``clock-report``
     - skew and insertion of every functional domain at SS and FF (80 ps, 350 ps), counted from the clock edge at the
       port's stand-in driver over every flop and SRAM clock pin, and each SRAM on its own ungated register tree
     - the rx_clk0 leaf buffer with the most sinks swapped for a delay cell
   * - ``gray-report``
     - the eight pointer buses at SS: clock pin of the launching register to the first synchronizer stage's D pin for
       every bit (600 ps), and the spread over each bus's bits (100 ps)
     - four delay cells ahead of one bit of lane 0's write pointer
   * - ``cell-report``
     - the SLVT share of standard cells (35%) and utilization
     - cells swapped to SLVT until 40% are
   * - ``check-floorplan``
     - utilization at the floorplan, macro orientation, grid, halo and place, pin edges and layers, routing layers,
       the reserved M7 tracks (every third one obstructed, no supply or signal shape on one or within its spacing,
       supply shapes on unreserved tracks and at most 640 nm across), and the scan chains (domain, length, last stage)
     - one macro flipped (``check-floorplan-broken``); one supply shape on a reserved track
       (``check-floorplan-reserved``)
   * - ``views-check``
     - the hand-off views read back: the abstract's pins, straps and M7 obstructions against the layout, and each
       timing model's port arcs against flat timing at its corner (5 ps or 4%)
     - a timing model with one arc 50 ps late; an abstract with one pin moved
   * - ``scan-flush``
     - a pseudo-random stream through all 24 chains of a netlist from the database, in Icarus with the kit's cell
       models, each chain's length and inversion traced from the database
     - two chains exchange one scan input
   * - ``reset-x``
     - a four-state simulation in Icarus from X with every reset at its minimum length, then no X or Z on eq_valid,
       hreadyout or hresp, and a defined read of every register; also on a netlist (``reset-x-netlist``)
     - eq_valid without its reset
   * - ``bench-x``
     - the testbench's runs in a four-state simulation in Icarus, each to BENCH PASS, so that a bit that nothing drives,
       which Verilator's two-state runs read as 0, fails the bench at the ports; CI runs the registers case alone
     - deskew with the diagonal of older_than (a lane compared with itself) left undriven

Icarus cannot elaborate assignments of whole unpacked arrays (in the pilot product, rotator and corrector), so the reset
bench and the four-state testbench simulate the RTL after elaboration by Yosys, whose multiplexers pass X on as the
conditional operator does. The kit's cell models cover RVT only, so LVT and SLVT cells are simulated with the RVT model
of the same function. Every one of these simulations has zero delay.
