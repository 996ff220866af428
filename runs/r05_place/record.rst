r05: placement within the setup target
======================================

Run r05 took the RTL of commit 7c204ad through the flow of commit 3ee7eda (`make place`, 6 threads, 18 min 38 s from
synthesis to the placed database). It is the first run after the second timing round of the RTL (run r04's record) and
the Kogge-Stone carry mapping in synthesis.

.. list-table::
   :header-rows: 1

   * - Point
     - Cells
     - Cell area (um2)
     - core_clk WNS (ps)
     - core_clk TNS (ps)
     - Failing
   * - synthesis
     - 76,745
     - 11,247
     - not timed
     - not timed
     -
   * - global placement
     - 77,209
     - 12,291
     - -663.3
     - -88,328
     - 744
   * - electrical repair, legal placement
     - 78,330
     - 12,564
     - -275.5
     - -38,248
     - 504
   * - setup repair (20 passes on the worst path)
     - 78,330
     - 12,568
     - -19.5
     - -80.6
     - 11

Utilization is 53.6% of a 283.7 x 177.4 um core (cells and macros over the core), SLVT 14.0% of cells. hclk and the four
lane clocks are met. Flops: 9,198 in core_clk, 88 in hclk and 1,140 in each lane clock, all scan flops, stitched into 15
core_clk chains of at most 612, one hclk chain and two chains of 570 in each lane clock.

The worst path runs from the eq_ready pin, whose budget leaves 462 ps, through the output queue's count update, with four
wire buffers across the east side of the block::

   400.0  400.0 ^ input external delay
    18.6  422.8 ^ input2/Y (BUFx6f_ASAP7_75t_SL)
   ...
    61.1  743.6 v wire448/Y (BUFx16f_ASAP7_75t_SL)
    18.3  853.3 ^ _132798_/Y (AND2x2_ASAP7_75t_SL)
   -19.5   slack (VIOLATED)

The next is a carry-save row of the pilot tracker's intercept accumulator (-14.8 ps). Hold is not repaired before the
clock tree stage: the SRAM data inputs miss hold by up to 8.7 ps at FF with ideal clocks, as the plan expects (each
fakeram input needs about 50 ps). The timing is with ideal clocks and placement parasitics; the clock tree, routing and
extraction have not been run.

.. image:: placed.png
