Llandovery-TSC specification
============================

Llandovery-TSC corrects the Doppler time-scale of a 4,096-subcarrier OFDM stream. It sits between the four SerDes lanes of
the RF front-end and the equalizer of a satellite user terminal's baseband SoC. Each symbol is received over the four lanes,
deskewed into the core clock and stored in one of two banks. The pilots of the symbol are compared with those of the
previous symbol, and a least-squares fit gives the timing slope and common phase change. The stored symbol is then read
back through a leakage corrector, which undoes the inter-carrier leakage of the fractional frequency shift, and a phase-ramp
rotator, which removes the accumulated timing and phase drift. The result leaves as a 64-bit valid/ready stream.

The block is one flat design, ``tsc``, in ASAP7 with 19 SRAM macros. The core clock runs at 1,125 MHz and moves one 64-bit
word, two subcarriers, per cycle. Ports and registers are specified in the interface specification (doc/interface.rst).
The reference model (model/tsc_model.py) implements the arithmetic of this document bit for bit.

Data format
-----------

A word carries subcarriers 2w (bits 31:0) and 2w+1 (bits 63:32) of a symbol. Each subcarrier is a complex sample with I in
its low half and Q in its high half, 16-bit two's complement. Subcarriers are in frequency order, so subcarrier n
(0 to 4,095) has frequency index m = n - 2048. The same format is used on the lanes and on the east port.

Pilots sit at n = 16i + 8 for i = 0 to 255, that is in bits 31:0 of word w = 8i + 4. The last pilot is in word 2044.

Lane protocol
-------------

Word w of a symbol travels on lane w mod 4 as that lane's payload word w div 4. Per symbol each lane sends one marker word
and then its 512 payload words, all with rx_valid high. A symbol period is 544 cycles of the 281.25 MHz lane clock, so a lane
is idle (rx_valid low) for 31 cycles of each period. Payload words may also be separated by idle cycles. A symbol is
taken without loss when its markers arrive at most 4 lane words apart (3 of skew and 1 of wander) and each lane's payload
holds at most one idle cycle. With more, deskew may abort it.

The marker word is identical on the four lanes.

========  ======================================================================
Bits      Field
========  ======================================================================
63:28     Pattern, 36'h9E3779B97
27:16     Window position: the front end's FFT window position in samples, modulo 4,096
15:0      Symbol count, incremented by one per symbol, modulo 65,536
========  ======================================================================

The front end keeps the absolute position of its FFT window. The difference between two markers' positions is the total
window step between those symbols, so a step is never lost with a lost symbol. The window step d of a symbol is the
difference to the last symbol that the pilot tracker used (see Pilot tracker), taken modulo 4,096 as a signed 12-bit value.

Lane receive
------------

Each lane has an input register and a marker detector in its own clock domain, and a 16-entry FIFO of 65-bit entries (the
word and a marker flag) whose write side is in the lane domain and whose read side is in the core domain. The FIFO pointers
are 5-bit Gray codes, each synchronized by two flip-flop stages.

The input register samples rx_data and rx_valid at every rx_clk edge. The detector then handles each valid word in one of
three states.

* Search: a word whose bits 63:28 equal the pattern is written to the FIFO as a marker, and the lane moves to Payload.
  Any other word moves the lane to Skip.
* Payload: each valid word is written to the FIFO as payload. After the 512th the lane returns to Search.
* Skip: valid words are ignored until a cycle with rx_valid low, which returns the lane to Search.

A marker is therefore recognised only as the first valid word after an idle cycle or after a complete payload, and payload
data can never be taken for one. A lane enters Search after reset. It enters Skip, and reports a lane error to the core
domain, when a word must be written while the FIFO is full. That word and the rest of its payload are not written.

A word captured by the input register at rx_clk edge E is written into the FIFO at the next rx_clk edge, E+1, where the
Gray write pointer moves past it at the same edge. The first synchronizer stage takes that pointer at the first core_clk
edge at or after E+1, and the entry is in the core domain from the second stage's edge, one core cycle later. The FIFO
head register adds one more cycle before deskew can pop it.

Deskew
------

Deskew runs in the core domain and has three states.

* Align. In each cycle, every lane whose FIFO head is a payload word pops it. A lane whose head is a marker keeps it unless
  its count is older than the newest count among the markers at the heads, in which case it pops it. A count c is older than
  c' when (c' - c) mod 65,536 lies in 1 to 32,767. The set is aligned when all four heads are markers with equal counts.
  The comparisons are registered, so a marker takes part from its second cycle at the head. If the set is not aligned
  within 24 cycles of the first cycle in which any head marker took part, every head marker is popped in the 24th cycle,
  and the count restarts with the next marker. This lets deskew recover when one lane has missed a
  marker, because the remaining markers are not kept waiting for a partner that never comes.
* Delay. An aligned set is accepted when CTRL.ENABLE is 1. Its four markers are popped in the cycle of alignment, their count and window position (lane 0's) are kept, and deskew waits 12 cycles (3 lane words). An
  aligned set that is not accepted is popped and discarded, and its payload is then discarded as in Align.
* Read. In cycle j = 0 to 2,047 of this state, word j is popped from lane j mod 4 and passed on with its index j. The
  symbol is complete after word 2,047, and deskew returns to Align.

A symbol is aborted, and deskew returns to Align, when in Delay or Read any lane's read side is in reset or reports a
lane error, or when in Read the lane to be read has an empty FIFO or a marker at its head. An aborted symbol is counted in
ABORT_COUNT and never reaches the read side of the symbol buffer.

The first payload word leaves deskew at least 21 core cycles after the first core_clk edge at or after the rx_clk edge that
captures the last of the four markers.

Sizing. The markers of different lanes arrive up to 3 lane words apart, plus 1 word of wander. The earliest lane then holds
its marker for up to 4 words before the set aligns, plus 3 words of start delay and up to 3 words of pointer lag, 10 of its
16 entries. The 24-cycle alignment limit exceeds the largest specified skew (16 core cycles) with margin.

Enable and first symbol
-----------------------

CTRL.ENABLE is sampled only at alignment, so enable and disable take effect at symbol boundaries, and a symbol that has
been accepted is always completed at the east port unless it is aborted or dropped. Deskew keeps a restart flag, set by
reset and in every cycle in which CTRL.ENABLE is 0. The first symbol accepted while the flag is set is marked as the first
symbol, and clears the flag.

The first symbol has no previous pilots. The pilot tracker restarts its state and corrects it with zero rate and phase, so
that it uses kernel table entry 0, which firmware loads as the identity kernel.

STATUS.IDLE is 1 when CTRL.ENABLE is 0 and no symbol is in deskew's Delay or Read state, in the pilot tracker's fit, in
either bank, in the read pipeline or in the output queue. Kernel-table registers can be written only while STATUS.IDLE is 1;
writes at other times end with an ERROR response and change nothing. This keeps the tables stable for every symbol that has
been accepted, including one that waits in a bank for its correction.

Symbol buffer
-------------

The buffer has two banks of eight 256 x 64 SRAMs, one symbol each. Word w of a symbol is written to SRAM w[10:8], row
w[7:0], of the bank that receives it. Each bank is Free, Writing, Full (data complete and start values stored) or Reading.

An accepted symbol is written to the bank named by the write pointer if that bank is Free. The write pointer changes bank
when a stored symbol is complete; a dropped or aborted symbol leaves it as it was. If that bank is not Free, the symbol is
dropped whole: it is not stored, DROP_COUNT is incremented when the dropped symbol is complete, so a dropped symbol that
deskew aborts counts in ABORT_COUNT only, and its pilots are still tracked. An aborted symbol returns its bank to Free.

When the pilot tracker finishes the fit of a complete stored symbol, its start values are stored with that symbol's bank,
which then becomes Full. The read side reads the bank named by the read pointer once it is Full. It loads that bank's start
values when it starts the bank, so a symbol is always corrected with its own values however long the output is stalled.
The read pointer changes bank when the last word has been issued, and the bank then becomes Free.

The read pipeline issues one word per cycle and issues a word only when an output queue entry is free and not reserved,
so no stall reaches inside the pipeline.

Pilot tracker
-------------

The tracker takes the pilots of every accepted symbol as they leave deskew, one every 8 cycles. The pilot reference SRAM
(256 x 32) holds the pilots of the last symbol that passed through; the reference of pilot i is read before pilot i arrives,
and pilot i then replaces it. The tracker's state is kept in registers.

===================  =======  =====================================================================
State                Bits     Meaning
===================  =======  =====================================================================
ramp B               28       accumulated slope, 2^-28 turn per subcarrier, modulo 2^28
phase A              28       accumulated common phase, 2^-28 turn, modulo 2^28
slope b_last         28       last good slope, signed, 2^-28 turn per subcarrier
intercept a_last     28       last good intercept, signed, 2^-24 turn
rate E_last          17       last good rate, signed, 2^-28 bin per subcarrier
last count, window   16, 12   count and window position of the last complete symbol
reference valid      1        the reference SRAM holds the complete symbol with the last count
started              1        a complete symbol has been processed since the last restart
===================  =======  =====================================================================

Per pilot. For pilot i of the symbol, with value P = (pI, pQ) and reference R = (rI, rQ), all 16-bit signed:

.. code-block:: text

   m   = 16 i - 2040
   cI  = pI rI + pQ rQ                      exact, 33-bit signed
   cQ  = pQ rI - pI rQ
   ok  = ((|cI| + |cQ|) >> 16) >= PILOT_THRESHOLD
   z   = vector_angle(cI >>> 9, cQ >>> 9)   16-bit, 2^-16 turn
   y   = (z - 16 d m) mod 2^16, as a signed 16-bit value

Each pilot is compared with the value of PILOT_THRESHOLD when it is processed, so a write during a symbol applies to the
pilots after it.

The phase extraction vector_angle is a 16-iteration CORDIC in vectoring mode on 25-bit signed x and y and a 16-bit angle z,
all arithmetic shifts, all sums exact in their widths (no overflow can occur).

.. code-block:: text

   if x < 0: x, y, z = -x, -y, 32768 else: z = 0
   for i in 0 .. 15:
       if y >= 0: x, y, z = x + (y >>> i), y - (x >>> i), z + T[i]
       else:      x, y, z = x - (y >>> i), y + (x >>> i), z - T[i]
   return z mod 2^16

   T = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0

T[i] is atan(2^-i) in units of 2^-16 turn, rounded to nearest.

Unwrapping. The differences of valid pilots are unwrapped in order of i: the first valid pilot gives u = y, and each later
one u = u_prev + ((y - u_prev) mod 2^16, as a signed 16-bit value). u is 24-bit signed. Whole turns are thus added to each
difference until it lies within half a turn of the previous valid pilot's. Without this, a common phase change of more
than about a quarter turn per symbol wraps the outer pilots and reverses the fitted slope.

Sums over the valid pilots (ok = 1):

.. code-block:: text

   S0 = count       S1 = sum m       S2 = sum m^2       Sy = sum u       Smy = sum m u
   9 bits           21-bit signed    32 bits            32-bit signed    44-bit signed

Fit. The fit is allowed when the symbol is not the first, its count is exactly one after the last count, and the reference
is valid. It is made when it is allowed and S0 >= 2; otherwise the symbol's fit is skipped and SKIP_COUNT is incremented.

.. code-block:: text

   D  = S0 S2 - S1^2                         > 0, below 2^40
   Nb = S0 Smy - S1 Sy
   Na = S2 Sy - S1 Smy
   b  = sat27(trunc(Nb 2^12 / D))            slope, 2^-28 turn per subcarrier
   a  = sat27(trunc(Na 2^8 / D))             intercept, 2^-24 turn
   E  = clamp(floor(b 15420 / 2^14), -32768, 32768)

trunc rounds toward zero and sat27 limits to +/-(2^27 - 1). 15420 / 2^14 is 16/17, the ratio of the FFT length to the
symbol length in samples (4,096 to 4,352), so E is the time-scale rate epsilon in units of 2^-28. The clamp holds
the magnitude of epsilon to 2^-13, the supported range, in which every shift is within a quarter bin.

Update. For each complete symbol with count c, window position p and the first-symbol mark f:

.. code-block:: text

   g = (c - last count) mod 2^16
   if f or not started or g = 0 or g > 1024:
       B = A = b_last = a_last = E_last = 0                 restart, fit skipped
   else:
       B = B + (g - 1) b_last ;  A = A + (g - 1) a_last 2^4  missing symbols
       d = (p - last window) mod 4096, as a signed 12-bit value
       if the fit is made: b_last, a_last, E_last = b, a, E
       B = B + b_last + d 2^16 ;  A = A + a_last 2^4
   last count, last window = c, p ;  started = 1 ;  reference valid = 1

For the restart case d is 0 in the per-pilot step. A symbol that is aborted clears reference valid and changes nothing
else, so the next symbol advances the ramp over the gap by the last good slope and intercept, and adds the whole window
step since the last complete symbol. The phase therefore stays continuous across lost symbols and across window steps.

The next symbol can leave deskew while the fit of the previous one still runs, at the earliest 15 cycles after word 2,047.
The tracker takes it at once. Last count, last window, started and reference valid are recorded when word 2,047 is taken,
the sums are cleared 5 cycles after the new symbol's first word, after the running fit has read them, and the additions
for missing symbols wait until that fit has written b_last and a_last.

Start values. The symbol is corrected with

.. code-block:: text

   phase_start = (-A + B 2^11) mod 2^28          phase_step = -B mod 2^28
   shift_start = (2^19 - E_last 2^11) mod 2^28    shift_step = E_last mod 2^28

Dividers. Both quotients are formed at once by two radix-4 dividers on the magnitudes, 28 quotient bits in 14 steps, after
a test for overflow that selects the saturated value. The sums are kept in an equivalent form that lets most of the
products be formed while the last pilot's phase is extracted, in carry-save accumulators of radix-4 digits.

Slope bound. Valid pilots are at least 16 subcarriers apart, and unwrapping keeps the difference of u between neighbouring
valid pilots within 2^15, so each slope between neighbours is at most 2^11 in units of 2^-16 turn per subcarrier. The
least-squares slope is a mean of these neighbouring slopes with positive weights, so |b| is at most 2^23 for any input,
a sixteenth of the sat27 limit. The slope therefore never saturates, and neither the slope divider's overflow test nor
quotient bit 27, which the saturation tests, is ever set. A fault on that bit changes no output. The intercept has no
such bound and does saturate.

Leakage corrector
-----------------

For output subcarrier n the shift accumulator gives sh(n) = shift_start + n shift_step (mod 2^28). Kernel address
sh(n)[27:20] is the fraction of the shift epsilon m in 1/256 bin, rounded to nearest. Even subcarriers use kernel table 0 and
odd ones table 1; firmware loads both with the same contents.

A table entry holds up to four complex taps, tap k in bits 32k+31:32k with I in the low half and Q in the high half,
16-bit signed with 14 fractional bits. With KERNEL_TAPS = T and centre c = (T - 1) div 2, tap k multiplies subcarrier
n + k - c. Subcarriers outside 0 to 4,095 read as zero. With x_k = X(n + k - c) and h_k from entry sh(n)[27:20]:

.. code-block:: text

   sI = sum over k of (hI_k xI_k - hQ_k xQ_k)
   sQ = sum over k of (hI_k xQ_k + hQ_k xI_k)
   out = (sat16((sI + 2^13) >>> 14), sat16((sQ + 2^13) >>> 14))

sat16 limits to -32,768 to 32,767. The identity kernel (tap c = 16,384 + 0j, the others zero) passes every sample
unchanged. KERNEL_TAPS is 2, chosen at the first synthesis to bring the cell count nearest the plan. The window for a word is taken from three consecutive buffer words, so throughput does not
depend on the number of taps.

Rotator
-------

For output subcarrier n the phase accumulator gives ph(n) = phase_start + n phase_step (mod 2^28), which is
-(A + B m) turns in units of 2^-28. Its index is k = ((ph(n) + 2^17) >> 18) mod 1024, the phase rounded to 2^-10 turn.
The quarter k >> 8 and the remainder r = k mod 256 select the coefficient from two 256-entry tables:

.. code-block:: text

   Ct[r] = floor(32767 cos(2 pi r / 1024) + 0.5)      St[r] = floor(32767 sin(2 pi r / 1024) + 0.5)
   quarter 0: (co, si) = ( Ct[r],  St[r])             quarter 1: (-St[r],  Ct[r])
   quarter 2:            (-Ct[r], -St[r])             quarter 3: ( St[r], -Ct[r])
   rotated = (sat16((xI co - xQ si + 2^14) >>> 15), sat16((xI si + xQ co + 2^14) >>> 15))

where x is the leakage corrector's output. The shift and phase accumulators are 28 bits wide and advance by twice their
step every cycle; the odd subcarrier adds one step to the even one.

Output queue
------------

The output queue holds 24 words, followed by a prefetch register and the east port register, so that eq_ready only
enables those two registers and never selects among the entries. The read pipeline's credit loop is about 20 cycles,
so 24 entries keep a symbol at one word per cycle; the plan's 32 would put the core domain over the 15 scan chains of
640 flops that it can have. A word moves on the east port in each cycle in which
eq_valid and eq_ready are both high. eq_data and eq_valid are held while eq_valid is high and eq_ready low. With eq_ready
held high a symbol leaves in 2,048 consecutive cycles.

Latency
-------

The latency requirement runs from the last pilot, word 2,044, entering the core domain to the symbol's first corrected
word at the east pins with eq_ready high, at most 64 core cycles. Word 2,044 is lane 0's last payload word, and it enters
the core domain at the second synchronizer stage's edge given in Lane receive. The testbench computes that edge from the
rx_clk0 edge at which it drives the word and counts to the core_clk edge that transfers the first corrected word.

The design misses the requirement. Word 2,044 waits in lane 0's FIFO until deskew reads it in its turn, 12 cycles when
lane 0's marker is the latest of the four, 28 when lane 0 leads by 3 words of skew and 1 of wander, and up to 38 when the
symbol follows the previous payload without idle cycles, since deskew's Read state then starts 15 cycles after the
previous word 2,047. With the 58 cycles from deskew's output below, the latency is therefore at most 96 cycles. From deskew's output the fit, corrector and rotator take the cycles in the table below; the data
window is fetched during the fit.

==========================================================  ======
Step                                                        Cycles
==========================================================  ======
Ingest register                                             1
Conjugate product (reference multiples formed in advance)   4
Phase extraction, one CORDIC iteration a cycle              14
Last pilot's terms into the numerators                      2
Numerator magnitudes                                        2
Both divides in parallel (overflow test and 14 steps)       14
Ramp, phase, rate and start values                          3
Read start, SRAM read, pair, row and bank registers         5
Kernel table read, corrector products, sum in two halves    5
Rotator multiply                                            4
Output queue, prefetch and east register                    3
Total                                                       57
==========================================================  ======

The phase extractor has two CORDIC units that take alternate pilots, each one iteration a cycle, so together they accept one pilot every 8 cycles and only the divides run once per symbol. The first words of a Full bank are read ahead of the fit, so the read start costs no SRAM cycle after it. The testbench counts the core_clk edge that transfers the word, one more than the table, so 58 cycles from deskew's
output. The measured figure from the last pilot's entry is in the README's table of results.

Clocks and resets
-----------------

===========  =========  ==========  =============================================================
Clock        Frequency  Period      Domain
===========  =========  ==========  =============================================================
core_clk     1,125 MHz  0.8889 ns   datapath, FIFO read sides, core side of the register port
rx_clk0..3   281.25     3.5556 ns   each lane's input register, detector and FIFO write side
hclk         250 MHz    4.0 ns      AHB-Lite slave
test_clk     100 MHz    10 ns       every register, in scan shift, on all six clock ports
===========  =========  ==========  =============================================================

Every register has a synchronous reset or none; none has an asynchronous set or reset. Each reset port is synchronous to
its own clock at the pin.

core_rst_n enters the core over a two-stage register tree. When core_rst_n is sampled low at core_clk edge k, eq_valid is
low after edge k+1 and every other core register holds its reset value after edge k+2, and so on until two edges after
core_rst_n is sampled high. The
core reset empties deskew, the pilot tracker (which restarts), both banks, the read pipeline and the output queue, and
returns every register of the register port to its reset value. The kernel tables keep their contents. The core reset is
forwarded through two-stage synchronizers into each lane domain, where it holds the lane's write side in reset, and into
the hclk domain, where a core-register access during the forwarded reset, or in flight when it asserts, ends with ERROR.
Minimum length: 16 core cycles, so that each lane and the register port see it for at least one of their cycles.

rx_rst_nN resets lane N's input register, detector and FIFO write side. It is forwarded into the core domain, where it
holds the lane's FIFO read side in reset, clearing the FIFO, and aborts a symbol in Delay or Read. The lane searches for a
marker again, and deskew waits for a fresh set of four markers. Minimum length: 2 rx_clk cycles.

hresetn resets the AHB-Lite slave and, forwarded into the core domain, the core side of the register handshake. Register
values are kept. Until the core side has left the forwarded reset, a transfer waits in its data phase, so an access in the
first cycle after hresetn rises waits rather than being lost. IDLE and BUSY data phases do not wait. Minimum length: 2 hclk cycles.

Each FIFO side leaves reset only after the other side has cleared, because each reset is long enough to reach the other side
through its synchronizer before it ends. Every handshake toggle of the register port is cleared at both ends by either
reset, and its synchronizer is two stages longer than that of the forwarded reset, which also blocks its edge detector. The
forwarded reset therefore always arrives before a cleared toggle could look like a completed access or a new request.

The race itself needs unequal delays on the two paths, which the zero-delay testbench cannot produce, so it is covered by
the stage counts in the RTL (four in u_sync_req and u_sync_ack, two in u_sync_hresetn and u_sync_core_rst) and by two
sign-off checks. The timing check holds every path between hclk and core_clk to 0.889 ns, and the crossings check finds
each toggle and each forwarded reset as a synchronizer chain in the netlist that only the listed resets may gate. Neither
check judges which of the two arrives first, the crossings check is not told the depth of the toggle chains, and no check
covers metastability.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Crossing
     - Scheme
     - Bound
   * - FIFO write pointer (rx to core) and read pointer (core to rx), 8 buses
     - 5-bit Gray, two-stage synchronizer
     - 0.6 ns, with 0.1 ns spread between bits
   * - FIFO words (lane storage to the core read side)
     - qualified by the synchronized write pointer
     - 0.889 ns
   * - Register request and response (hclk and core)
     - toggle handshake with held data, four-stage synchronizers
     - 0.889 ns
   * - Lane error (rx to core)
     - toggle through a two-stage synchronizer
     - 0.889 ns
   * - Forwarded resets
     - two-stage synchronizer
     - 0.889 ns

Floorplan and clocking
----------------------

The floorplan follows the data flow: data enters from the lanes on the west edge, is written into one row of symbol-buffer
SRAMs, read from the other, corrected in the centre band and leaves on the east edge below the kernel tables. The outline
and the macro places are given in the layout flow (flow/scripts/floorplan.tcl) and derived in the implementation notes
(doc/implementation.rst).

core_clk is the only large clock tree. Each lane's tree stays within its section of the west strip, and the hclk tree
within the register port. The SRAM clock pins are joined to the register tree after clock tree synthesis. The requirement
for every domain is a skew of at most 80 ps and an insertion delay of at most 350 ps.
