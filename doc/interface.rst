Llandovery-TSC interface
========================

This document specifies what is seen at the ports and registers of ``tsc``. The processing between them is given in the
specification (doc/specification.rst).

Ports
-----

Every input is timed as driven by BUFx4_ASAP7_75t_R and every output drives 5 fF.

=================  =====  ======  ========  ============================================================
Port               Width  Dir     Clock     Function and timing
=================  =====  ======  ========  ============================================================
rx_clk0..3         1      in                lane N's recovered clock, 281.25 MHz
rx_rst_n0..3       1      in      rx_clkN   lane N's reset, active low
rx_data0..3        64     in      rx_clkN   lane N's word; changes 0.20 to 1.42 ns after rx_clkN at the pin
rx_valid0..3       1      in      rx_clkN   rx_dataN holds a word
core_clk           1      in                core clock, 1,125 MHz
core_rst_n         1      in      core_clk  core reset, active low; input delay 0.40 ns
eq_data            64     out     core_clk  corrected word; output delay 0.40 ns
eq_valid           1      out     core_clk  eq_data holds a word
eq_ready           1      in      core_clk  the equalizer takes the word; input delay 0.40 ns
hclk               1      in                AHB-Lite clock, 250 MHz
hresetn            1      in      hclk      AHB reset, active low; input delay 2.0 ns
hsel               1      in      hclk      AHB-Lite address phase; input delay 2.0 ns
haddr              12     in      hclk      address; input delay 2.0 ns
htrans             2      in      hclk      transfer type; input delay 2.0 ns
hwrite             1      in      hclk      write; input delay 2.0 ns
hsize              3      in      hclk      transfer size; input delay 2.0 ns
hready             1      in      hclk      the bus is ready; input delay 2.0 ns
hwdata             32     in      hclk      write data; input delay 2.0 ns
hrdata             32     out     hclk      read data; output delay 2.0 ns
hreadyout, hresp   1      out     hclk      transfer done, ERROR response; output delay 2.0 ns
scan_en            1      in      test_clk  scan shift enable, 0 in functional mode
scan_in            24     in      test_clk  scan chain inputs
scan_out           24     out     test_clk  scan chain outputs, low until the chains are stitched
=================  =====  ======  ========  ============================================================

Lanes
-----

A word is taken at every rising edge of rx_clkN at which rx_validN is high and the lane is out of reset. The lane protocol
and the marker format are given in the specification. There is no flow control on the lanes. Words that arrive while the
lane is in reset, including the forwarded core reset, are ignored. A lane whose FIFO would overflow reports a lane error,
ignores the rest of that payload and searches for the next marker.

East port
---------

A word is transferred at each rising edge of core_clk at which eq_valid and eq_ready are both high. While eq_valid is high
and eq_ready is low, eq_data and eq_valid are held. eq_valid is low from the core_clk edge after the one that samples
core_rst_n low until the core has left reset and a symbol is output. Words leave in symbol order, subcarriers 0 and 1 first.
No marker or framing word is sent: a symbol is 2,048 consecutive transfers, and symbols that were dropped or aborted are
missing whole.

Register port
-------------

The port is an AHB-Lite slave for 32-bit transfers. Every register is in the core domain, so each NONSEQ or SEQ transfer
to the port is carried into the core domain by a request toggle with held address, data and direction, and answered by an
acknowledge toggle with held read data and response. hreadyout is held low during that time, 7 hclk cycles when the port is otherwise quiet.
IDLE and BUSY transfers complete with zero wait states and OKAY.

A transfer ends with an ERROR response (hreadyout low with hresp high for one cycle, then both high) when

* hsize is not 2 (word) or haddr[1:0] is not 0,
* haddr is not a register address in the table below,
* it writes a kernel-table register (KERNEL_INDEX or KERNEL_DATA0 to 3) while STATUS.IDLE is 0,
* the forwarded core reset is asserted in the hclk domain when the transfer starts, or asserts before it has been
  acknowledged. A write that ends with ERROR this way may or may not have taken effect before the reset; the reset then
  returns the register to its reset value.

A transfer that ends with ERROR changes no register. hrdata is zero except in the last cycle of a read that ends OKAY.

After hresetn rises, a NONSEQ or SEQ transfer waits in its data phase until the core side of the handshake has left the
forwarded hresetn, and then completes normally. This needs core_clk to run. With core_clk at 1,125 MHz, a transfer whose
address phase is sampled by the first hclk edge that samples hresetn high has 2 more wait states than on a quiet port.
IDLE and BUSY data phases never wait, and no data phase waits on a core reset.

Registers
---------

Bits outside the listed fields read as 0, and writes to them are ignored.

==========  ================  ======  =============  ==========================================================
Address     Name              Access  Reset          Fields
==========  ================  ======  =============  ==========================================================
0x000       CTRL              RW      0              bit 0 ENABLE
0x004       STATUS            RO      1              bit 0 IDLE
0x008       PILOT_THRESHOLD   RW      16             bits 17:0, the pilot magnitude threshold
0x00C       RATE              RO      0              bits 31:0, the last good rate E_last (2^-28), 17 bits sign-extended
0x010       DROP_COUNT        RW1C    0              bits 15:0, symbols dropped because their bank was busy
0x014       ABORT_COUNT       RW1C    0              bits 15:0, accepted symbols that deskew aborted
0x018       SKIP_COUNT        RW1C    0              bits 15:0, complete symbols whose fit was skipped
0x01C       LANE_ERROR_COUNT  RW1C    0              bits 15:0, lane FIFO overflows, all lanes
0x020       KERNEL_INDEX      RW      0              bits 7:0, the kernel table entry written next
0x024       KERNEL_DATA0      RW      0              bits 31:0 of the entry: tap 0 (I in 15:0, Q in 31:16)
0x028       KERNEL_DATA1      RW      0              bits 63:32: tap 1
0x02C       KERNEL_DATA2      RW      0              bits 95:64: tap 2
0x030       KERNEL_DATA3      RW      0              bits 127:96: tap 3; a write also stores the entry
==========  ================  ======  =============  ==========================================================

Counters wrap at 65,536. A write of any value to a counter clears it (RW1C is used here for "written to clear", whatever
the data). A counter event in the same core cycle as the clearing write is lost, and the counter reads 0.

Writing KERNEL_DATA3 stores the 128-bit entry {written value, KERNEL_DATA2, KERNEL_DATA1, KERNEL_DATA0}, with the written value as bits
127:96, into both kernel tables at KERNEL_INDEX, and then increments KERNEL_INDEX (modulo 256). The staging registers keep
their values, so a table can be filled by writing KERNEL_INDEX once and then four data words per entry. The kernel tables
cannot be read back. Their contents are undefined after power-up and kept through every reset; firmware loads all entries
in use, entry 0 with the identity kernel (tap 0 = 0x0000_4000 with two taps), before setting ENABLE.

STATUS.IDLE reads 1 when ENABLE is 0 and no accepted symbol remains anywhere in the block (specification, Enable and first
symbol).

Requests that meet
------------------

========================================================  =============================================================
Case                                                      Outcome
========================================================  =============================================================
ENABLE written while a set of markers aligns              the value in the core register at the alignment cycle counts
Kernel write and a symbol accepted in the same cycle      cannot happen: a symbol is accepted only while ENABLE is 1,
                                                          and a kernel write is accepted only while IDLE is 1
Counter cleared in the cycle of a counter event           the event is lost, the counter reads 0
Core reset while an access is in flight                   the access ends with ERROR
hresetn while an access is in flight                      the access is abandoned; the core side may still complete a
                                                          write that it had already taken; its response is discarded
Lane reset or error during a symbol                       the symbol is aborted and counted, the next set of markers
                                                          is awaited
A symbol arrives while its bank is still being read       the symbol is dropped and counted; its pilots are tracked
========================================================  =============================================================
