r06 and r07: first clock tree and first global route
====================================================

r06 is the clock tree stage on r05's placed database (flow commit 3ee7eda, ``make cts``, 6 threads, 21 minutes). r07 is
the global route of r06's database (8 threads), stopped during its timing repair once the faults below were found. Both
used the constraints of r05.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - r05 (placed)
     - r06 (clock tree)
     - r07 (global route, before repair)
   * - Cells
     - 78,330
     - 89,291
     - 89,291
   * - core_clk WNS / TNS (ps)
     - -19.5 / -80.6
     - -47.4 / -1,425
     - -42.3 / -4,742
   * - Failing endpoints
     - 11
     - 57
     - 346
   * - Hold buffers
     - none
     - 7,523
     - 7,523
   * - Overflow
     - not run
     - not run
     - 0

Global routing usage in r07 was 46.9% on M2, 32.5% on M3, 35.1% on M4, 4.8% on M5, 13.5% on M6 and 0.0% on M7, so the
block is not limited by routing.

Clock arrival at SS in r06, placement parasitics, read by a query of every register clock pin:

.. list-table::
   :header-rows: 1

   * - Domain
     - Sinks
     - Arrival (ps)
   * - core_clk, free-running flops
     - 7,257
     - 317 to 373
   * - core_clk, gated flops
     - 1,922
     - 317 to 367
   * - core_clk, SRAMs
     - 13
     - 320 to 398
   * - rx_clk0 to rx_clk3
     - 1,140 each
     - 207 to 226
   * - hclk
     - 88 flops and 6 SRAMs
     - 186 to 286

Faults found
------------

The SRAM clock pins are taken off the clock net before the tree is built and joined to the nearest leaf net after it.
The search for the nearest leaf took any clock net, so six SRAMs (both kernel tables and four of bank 1) were joined to
hclk leaf nets and one to bank 0's gated write-data clock. That netlist is functionally wrong, and the timer treated
the paths of those SRAMs as clock crossings. The search now takes only leaf nets of the SRAM's own register tree and stops
the stage when it finds none.

scan_en had 13,945 unbuffered loads (GRT-0281), because the flow read the functional constraints, which hold scan_en at
0, so repair saw a constant. For the same reason the scan inputs had no hold repair. The flow now leaves scan_en free.

The pins of core_clk and hclk stood 0.25 um outside the die (GRT-0036); they are now forced inside.

The worst setup path ran from eq_ready through the output queue's pop logic to its fill count (-47.4 ps), with 180 ps
of repeaters across the queue. A skid register behind the east register now takes eq_ready's load, so eq_ready drives only
the east and skid registers at the pins.

The register tree reached 373 ps at the flops, above the specification's 350 ps insertion limit, so the tree is now built
from SLVT buffers.

Not run
-------

Detailed routing, skew and insertion on routed parasitics, hold after routing, and sign-off.
