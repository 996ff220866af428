r01 and r02: first synthesis and the kernel taps
================================================

Run r01 synthesized the complete RTL at KERNEL_TAPS = 3 with the flow's Yosys script (SS libraries, LVT, RVT and SLVT,
ABC mapping for delay). Run r02 repeated it at KERNEL_TAPS = 2 with the first timing changes of the pilot tracker.

.. list-table::
   :header-rows: 1

   * - Run
     - KERNEL_TAPS
     - Cells
     - Cell area (um2)
     - Macro area (um2)
     - Flops
   * - r01
     - 3
     - 118,667
     - about 14,700
     - 14,396
     - 12,455
   * - r02
     - 2
     - 96,284
     - 12,519
     - 14,396
     - 12,272

Lines from the r02 report::

   synth: 96284 cells, 12519 um2 of cells, 14396 um2 of macros
   synth: LVT 16.2%, RVT 58.5%, SLVT 25.4% of cells (limit 35%)
   synth: core_clk   7643 flops
   synth: hclk         88 flops
   synth: rx_clk0    1140 flops

The plan expected about 50,000 cells. The count was more than twice that at three taps, so the kernel was cut to two taps,
the value within the accepted range of 2 to 4 that comes nearest the plan. The remaining excess lies in the leakage
corrector's and rotator's multipliers and in the pilot tracker, each well over its planning estimate. About 10,400 of
r01's cells were BUFx2 chains that ABC inserts on high-fanout nets; the flow removes them before placement.
