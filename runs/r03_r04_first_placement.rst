r03 and r04: first placement
============================

The r02 netlist was placed on the planned floorplan: a 289.8 x 181.2 um core at 53.0% utilization, the two SRAM rows
along the north and south edges, the kernel tables in the north-east corner and the pilot SRAM at the west end of the
centre band. Flops were swapped for scan flops (12,272) and stitched into 24 chains after global placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - failing endpoints
     - other clocks
   * - r03
     - global placement
     - -677.6
     - -397,980
     - 1,866
     - hclk -249, rx -171 to -191 (one path each)
   * - r04
     - detailed placement, electrical repair
     - -582.0
     - -283,155
     - 1,577
     - met
   * - r04
     - after setup repair
     - -440.2
     - -217,281
     - 1,490
     - met

The worst path ran from the corrector's data register to its partial products::

   u_leakage_corrector.previous_word[47]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)    97.5
   _116387_/Y (BUFx2_ASAP7_75t_SL) ... _116713_/Y (BUFx2_ASAP7_75t_SL)      716.6   ten buffers, fanout 10 each
   ... 16 gates of partial products and compression                        1408.9
   -582.0   slack (VIOLATED)

Ten of ABC's buffers in a chain took 620 ps. Removing every synthesis buffer at the floorplan made this path worse before
repair (-802.8 ps), so the flow keeps them and leaves the chains to the setup repair. A separate analysis of the r03
database with the chains removed and electrical repair done still found 2,301 endpoints more than 44 ps short: 826 in the pilot
tracker, 390 in the corrector, 193 in the rotator, 268 in the lanes, 105 in the register port and the rest in deskew,
the output queue and the symbol buffer. Beyond unbuffered fanout (a restart flag with fanout 38 and an inverter with
fanout 48 took 670 ps before the pilot tracker's start values), the causes were logic depth: 28-bit adders mapped as ripple
chains, a 16 x 8 multiply in one cycle in the corrector and rotator, a 32:1 read mux after eq_ready (input delay 400 ps),
and the register port's address decode in front of 128-bit load enables.

The fixes went into the RTL and the synthesis script: Booth digits and carry-save rows over two cycles in the corrector
and rotator, a prefetch register in the output queue, a registered address decode in the register port, byte-wise count
compares in deskew, a three-cycle final step in the pilot tracker, and Kogge-Stone carry trees for every adder. The
pilot latency figure rose from 52 to 58 cycles, within the 64 allowed. The next placement is run r05.
