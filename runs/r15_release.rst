r15: release 1.3, long nets buffered before detailed routing
============================================================

r15 is the whole flow from synthesis, run by make in a clean clone of the repository with an empty build folder at 12
threads, followed by release 1.1's ECO (eco/, a BUFx4f at each hrdata pin) on the new database. The RTL is that of
release 1.2. It follows r14, whose routed database had one net over the data slew limit at every corner in both
modes: _104564_, a BUFx2 SLVT at x 110.7 um, drove net _045881_ to 10 BUFx2 loads at x 154 to 233 um, and its far
input read 0.364 ns at SS against 0.32 ns.

The slow net
------------

Synthesis, placement and the tree gave r14's cells again (77,118 after synthesis, 79,003 placed, 92,975 after the
tree), so the net could be followed through the stages of r15 before anything changed. Its far input
(_105704_/A) read at SS::

  placement estimate (average signal RC)            261.4 ps
  global route estimate, after the stage's repair    212.6 ps
  routed and extracted (r14)                         363.4 ps

The global-route stage's repair_design acts above 256 ps (a 20% slew margin), so it never saw the net. Timing repair did
not touch it either: it sized no cell down and removed 2 buffers elsewhere, and a repair_design placed after it in a
first version of the change found no net to repair. The estimate is far more optimistic for this net than for the
design at large: on the same database 1,187 pins read over 224 ps and 3,046 over 192 ps, yet only this net went over
the limit once routed. A wider slew margin alone was therefore tried on the global-route database and rejected:

.. list-table::
   :header-rows: 1

   * - repair_design on r15's global-route database
     - cells inserted
     - setup after (ps)
     - hold after (ps)
     - _105704_/A (ps)
   * - as the flow had it (20% slew margin)
     - none
     - -0.3
     - +12.4
     - 212.6
   * - 40% slew margin
     - 301 in 153 nets, 276 resized
     - -18.0
     - -3.5
     - 65.0
   * - 20% margin, -max_wire_length 80
     - 435 in 346 nets
     - -105.3
     - -0.5
     - 97.3
   * - 20% margin, -max_wire_length 100
     - 120 in 113 nets
     - -0.3
     - +10.1
     - 97.4

The global-route stage's repair_design now takes -max_wire_length 100, and the shift hold stage, which repairs timing
after it, ends with the same electrical repair (commit b3b3f28). No driver is then left with more than 100 um of wire,
whichever layer the router gives the net.

Before detailed routing
-----------------------

The global-route stage buffered 228 nets with 362 cells (241 cells in 115 nets without the wire limit) and ended with 93,838 cells and
setup 0.3 ps short on two endpoints, as in r14. Global routing had no overflow. The shift hold stage found 75 hold
endpoints below its margin and inserted 128 hold buffers; its closing electrical repair found 4 slew misses and buffered
19 nets with 23 cells. It ended with 93,987 cells, functional setup met in the flow's view and every hold path at least
11.1 ps clear.

Detailed routing
----------------

27,577 violations after the first pass (r14: 28,151), then 3,797, 2,640, 112 and 2, then one or two until the last of 26
passes, which left none. 1 hour 20 minutes of routing, peak 42.7 GB; 737,857 um of wire, 171 um of it on M7.

The ECO round
-------------

On the extracted route, with both modes loaded::

  eco: before the round setup 12.9 ps, hold -1.2 ps, 1 slew and 0 capacitance violations
  eco: 3 flavour swaps, 0 undone
  eco: after the round setup 12.9 ps, hold 3.3 ps, 0 slew and 0 capacitance violations

The slew miss was the output of a flop (u_symbol_buffer.pair_data[322], an SDFHx1 LVT) at _130497_/C, a short net,
and took the SLVT flavour. The two hold swaps were on a scan input of lane 3. From synthesis to the GDS took 2 hours 52
minutes, with the run restarted once at the global-route stage when the margin trials above changed it.

The pin-buffer ECO
------------------

The scripts of eco/ ran unchanged on r15's database::

  eco: 32 buffers placed, at most 21.72 um from their pins
  eco: 110 filler cells cleared in the window, 180 cells added, 110 removed, 0 other cells moved
  eco: 84 nets to route
  eco: detailed route of 84 nets, 0 violations
  eco: 84 nets spliced, 5076 wire ops

The scratch route took 114 s.

Sign-off
--------

In the same clone at commit 20f0240 (the flow of b3b3f28, the bench case of b0182f1, and signoff/pending with the
pilot-latency rows at 96 cycles and no slew rows), the steps of ``make signoff`` were started by hand, two at a time,
rather than by that target, which runs them in turn:

- ``make views THREADS=6``, then ``signoff run signoff/tsc.toml --out build/signoff --record -j 6`` on the flow
  database: SIGNOFF OPEN, 27 checks passed, goals (pilot latency, 96 cycles) open
  (r15/signoff_summary_flow.txt). Then the own checks of ``make signoff`` on the flow database.
- ``make eco-gds eco-views THREADS=6``, then ``make eco-signoff THREADS=6 SIGNOFF_ARGS=--record``: SIGNOFF OPEN, 28
  checks passed, [frozen] included (32 cells added, none moved, 84 nets rerouted), goals open
  (r15/signoff_summary_eco.txt), and every own check with its bad copy on the ECO database.

The electrical check passed in both modes at SS, TT and FF on both databases (13 of 13 items), where r14 failed six.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 ECO database (release 1.2)
     - r15 flow database
     - r15 ECO database (release 1.3)
   * - data slew over 0.32 ns, SS / TT / FF
     - 7 / 6 / 2 pins of one net, up to 0.3634 ns
     - none
     - none
   * - setup slack, func SS / TT / FF (ps)
     - +6.3 / +210.6 / +273.7
     - +12.9 / +209.0 / +272.2
     - +12.9 / +209.0 / +272.2
   * - hold slack, func SS / TT / FF (ps)
     - +20.0 / +11.9 / +3.8
     - +20.6 / +12.2 / +4.5
     - +20.6 / +12.2 / +4.5
   * - hold slack, shift SS / TT / FF (ps)
     - +20.0 / +11.9 / +3.8
     - +16.8 / +11.4 / +4.5
     - +16.4 / +11.7 / +4.5
   * - static drop, power at TT
     - 2.36%, 145.5 mW
     - 2.36%, 145.5 mW
     - 2.36%, 145.5 mW
   * - wire, of it on M7 (um)
     - 737,540, 184
     - 737,858, 172
     - 738,075, 172
   * - cells before filler, cell area
     - 93,875, 14,187 um2
     - 93,987, 14,213 um2
     - 94,019, 14,217 um2
   * - DRC, default draw
     - 0 beyond the stock classes
     - 0 beyond the stock classes (49,332 stock markers)
     - 0 beyond the stock classes (48,831 stock markers)

The own checks passed on both databases, and each failed on its bad copy (r15/own_checks_flow.txt,
r15/own_checks_eco.txt): core_clk skew 63.2 ps and insertion 323.3 ps at SS, the Gray buses at most 197.6 ps with a
spread of at most 47.4 ps, SLVT 15.3%, 24 scan chains of 87 to 617 flops flushed, the reset bench on the RTL and on both
final netlists, and the views read back within 1.4 ps (flow database) and 1.0 ps (ECO database) of the layout at SS,
TT and FF. On the ECO database the hrdata edges at the pins read 24.2 to 37.9 ps at SS, against up to 155.0 ps on the
flow database, which the port-edge check fails as it must.

DRC draws
---------

Beyond the default draw of each sign-off run, ``signoff run signoff/tsc_eco.toml --only drc --seed N -j 3 --out
build/signoff-drc-sN`` was run on the ECO database's GDS for seeds 667, 623, 530, 420, 415, 340, 338 and 325 (seeds that
had drawn rare windows on r12's GDS), up to four at a time, 24 to 27 minutes each. Every draw passed, with 0 markers
beyond the stock classes (45,987 to 48,691 stock markers, not judged). With the default draw, the nine draws checked
339 of the 551 windows at least once (map in r15/drc_windows.txt, written by scripts/drc_windows.py); the other 212,
among them the SRAM rows' edges and the die's north and south edges, were not checked on r15.

What was not run
----------------

``make signoff`` as one target (its steps were run by hand, as above), ``--release`` (which allows nothing open), the DRC
deck on every window of the GDS (release 1.0's GDS took 116 draws), and the power breakdown by group that the
integration notes give for r13. The gap between the global route's estimate and the routed slew was measured on one
net, not over the design.
