Design review
=============

The plan was reviewed before design work by working concrete cases through it, and reviewed a second time by reading it
against the requirements. Each finding is listed with the case that fails, its severity, the fix now in the specification
and the testbench run or layout run that covers it. Runs of the testbench are named by their plusargs (``+test=NAME``).
A run marked "not yet run" is planned and has not been made.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - An iterative phase extractor of 16 cycles per pilot falls 2,048 cycles behind by the last pilot.
     - serious
     - The CORDIC does two iterations a cycle and accepts a pilot every 8 cycles.
     - workload (pilot_latency_cycles, all 256 pilots valid)
   * - O2
     - The intercept needs a second quotient; one shared divider takes 61 to 63 of the 64 cycles.
     - serious
     - Two dividers in parallel; the reference pilot is read before the pilot arrives.
     - pilot_latency_cycles in every run that prints it
   * - O3
     - A whole-sample FFT window step is read as drift, and the rate leaves the kernel table's range.
     - serious
     - The marker carries the window position; the step's ramp is removed from each difference and added to the ramp;
       the rate is clamped to 2^-13.
     - window
   * - O4
     - Counting lane words counts four markers per symbol as lost.
     - minor
     - lost_words counts payload words of complete symbols.
     - workload
   * - O5
     - The kit's SRAM models OR a write into the old word.
     - minor
     - The project's simulations use their own models in which a write replaces the word.
     - every run (tb/models)
   * - E1
     - One-sided resets of the register handshake repeat a stale request or complete a lost access as OKAY.
     - serious
     - Each reset is forwarded and clears both ends of every toggle; accesses across a core reset end with ERROR.
     - resets_core, resets_ahb
   * - E2
     - After one lane's reset the other lanes keep payload at their heads and deskew waits for ever.
     - serious
     - Deskew discards payload and older markers while aligning; overflow sends a lane to marker search with an error;
       aborted symbols never reach the read side; the fit needs the complete previous symbol.
     - lane_faults
   * - E3
     - A stall lets a symbol's tail use the next symbol's values, or lets a bank be overwritten while read.
     - serious
     - Start values are kept per bank; a symbol that finds its bank busy is dropped whole and counted.
     - stalls
   * - E4
     - A skipped fit that freezes every estimate loses that symbol's ramp step for good.
     - serious
     - A skipped or missing symbol advances ramp and phase by the last good slope and intercept.
     - pilots
   * - E5
     - Disabling or loading the kernel table in mid-symbol steals table reads or changes entries in use.
     - serious
     - Enable and disable act at alignment; table writes end with ERROR unless the block is idle.
     - enable
   * - E6
     - With an internal reset synchronizer the first access after hresetn is lost.
     - minor
     - Reset ports are synchronous at the pin; after hresetn hreadyout stays low until the core side is ready.
     - resets_ahb
   * - B1
     - An 8 um channel cannot hold a pair's registers and the SRAM hold buffers.
     - serious
     - 12 um channels with a partial placement blockage; the pair registers sit at the channel mouth.
     - runs r08 and r09: the channels held the SRAM inputs' hold buffers, 7,467 hold buffers in all at the clock tree, and
       routing had no overflow
   * - B2
     - IR drop over the SRAM rows reaches about 4.7% with one source point per bump.
     - serious
     - Bumps modelled as points under a 16 um pad; M6 under M8 with stacked vias. M8 and M9 are not widened over the
       rows, because the drop stays within the limit without it.
     - sign-off's ir check with the bump sources: 2.26% in run r09, without widening M8 and M9 over the rows
   * - B3
     - In the north-west corner the pilot SRAM's pins face a lane or a bank macro.
     - minor
     - The pilot SRAM sits at the west end of the centre band, mirrored, pins east.
     - floorplan check
   * - B4
     - The pattern h* matched hclk and hresetn in the port limits.
     - minor
     - The limits name each AHB signal.
     - signoff lock
   * - B5
     - The plan undercounted flops, so cell area and core were too small.
     - minor
     - First core about 274 x 171 um; the outline is fixed at RTL freeze.
     - synthesis record in runs/
   * - B6
     - The cell limit of 100,000 reads as twice the design.
     - none
     - A ceiling against runaway synthesis; the size is held by the first count and KERNEL_TAPS.
     - synthesis record in runs/
   * - B7
     - The sign-off command's skew and latency figures do not measure each domain.
     - none
     - The project's own script measures skew and insertion per domain.
     - clock report (``make clock-report``) on runs r08 and r09

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane that misses the marker of one symbol (reset or bit error) leaves the other three lanes holding theirs with
       full FIFOs; the next set then loses markers on alternate lanes for ever.
     - serious
     - Deskew pops every waiting marker when the set has not aligned within 24 cycles of the first.
     - lane_faults (lane reset across one lane's marker)
   * - R2
     - A common phase change of 0.3 turn per symbol wraps the outer pilots' differences and reverses the fitted slope.
     - serious
     - Differences are unwrapped against the previous valid pilot before the sums; the sums are widened.
     - phase
   * - R3
     - A symbol lost in a symbol whose marker carries a window step loses that step, leaving a permanent ramp error.
     - serious
     - The marker carries the absolute window position modulo 4,096; the step is the difference to the last symbol used.
     - phase
   * - R4
     - Clearing the handshake toggles in a reset can look like a completed access if the toggle is synchronized before
       the forwarded reset.
     - serious
     - Toggle synchronizers are two stages longer than the forwarded reset's, which is launched no later and blocks the
       edge detector.
     - resets_core, resets_ahb show that accesses around each reset end correctly; the race itself needs unequal
       synchronizer delays, which zero-delay simulation cannot produce, so the fix rests on the stage counts. The
       crossings check of sign-off holds the toggles to four stages (stages = 4 in its configuration) and passed on the
       routed database of run r09; it does not judge which of the two arrives first
   * - R5
     - Idle shows while a symbol waits in a bank for correction, so a kernel write is accepted under it.
     - serious
     - Idle requires no symbol in deskew, the fit, either bank, the read pipeline or the output queue.
     - enable

Review of the corrector's final add
-----------------------------------

After RTL freeze, the leakage corrector's final add (a 36-bit sum of the carry-save pair in one cycle, 23 logic levels)
missed setup at SS by 28.0 ps in run r09, and was split into two halves with the low half's carry registered. The change
was read once against the specification alone, with exhaustive and random comparisons, a formal proof of the split
arithmetic and a stand-alone synthesis of the old and new module with ideal wires.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - C1
     - The first form added the high 16 bits together with the low half's carry in the saturate stage, which left that
       stage at 463 ps against 470 ps for the old add (stand-alone synthesis, ideal wires), so it gained 7 ps on a 28 ps
       miss.
     - serious
     - Both halves are added in the first stage (419 and 435 ps); the saturate stage adds only the carry (393 ps).
     - the slack check of sign-off on the next routed run
   * - C2
     - The first form copied the high halves into 64 flops with no logic between them, which would need hold buffers at
       FF and adds to the core domain's scan chains.
     - minor
     - The adopted form adds 4 flops to the module.
     - synthesis report and scan flush of the next run
   * - C3
     - The split arithmetic must equal the 36-bit sum for every input, and the outputs and their alignment to
       corr_valid and corr_first must not change.
     - none
     - A formal proof over all inputs of both the total and the saturated output; a comparison of old and new modules
       over 180,000 cycles of random traffic; 8,192 words against the specification's formula, 9,479 of them saturated.
     - every bench run (58 cycles from deskew's output to the east pins, unchanged)
   * - C4
     - Icarus cannot elaborate the corrector (an array-slice port connection that predates the change), so the
       four-state reset bench cannot run on this module's RTL in Icarus.
     - none
     - Already handled: the four-state bench elaborates the RTL with Yosys first and simulates that in Icarus, and runs
       on the routed netlist as well.
     - reset-x, reset-x-netlist
   * - C5
     - Comment wording, two long lines and a literal width in the first form.
     - style
     - Shortened comment, widths from WIDTH.
     - not checked in CI

Overlapping symbols and the register port after a reset
-------------------------------------------------------

Deskew discarded a symbol whose markers came within about 12 lane cycles of the previous payload, and the register port
stalled every data phase through a core reset. The mend lets the pilot tracker take a symbol while the previous fit runs
and lets no IDLE or BUSY data phase wait. The hazards below were found by working the new overlap through the tracker's
timing; each has a test that was checked to fail when that part of the mend is undone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 9 30 17

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - V1
     - The next symbol starts at fit step 17 at the earliest, and clearing the sums at its start wipes distance_sum,
       which the fit reads up to step 19.
     - serious
     - The sums are cleared 5 cycles after the start, 6 cycles before the first pilot's count.
     - resets_ahb (close symbol with no idle cycle)
   * - V2
     - The catch-up over missing symbols adds b_last before the running fit has written it.
     - serious
     - The catch-up waits until no fit is pending.
     - pilots, resets_ahb (close symbols one count late)
   * - V3
     - The next symbol's setup reads last count, last window and reference valid before the running fit wrote them.
     - serious
     - They are recorded at word 2,047.
     - pilots, phase, resets_ahb
   * - V4
     - An abort of the next symbol cleared the running fit of a complete symbol.
     - serious
     - A fit whose symbol is complete is not cleared by an abort.
     - phase (symbol aborted at its word 6 while the fit of the symbol before it runs)
   * - V5
     - hreadyout followed the hresetn hold one cycle late, so an IDLE data phase waited once even inside a core reset,
       and the hold stalled IDLE and BUSY data phases.
     - serious
     - The hold is gone. A transfer waits in its own data phase until the core side has left the forwarded reset.
     - resets_core (both orders of hresetn and a long core reset); every run checks that no IDLE or BUSY data phase
       waits
