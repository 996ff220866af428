Llandovery-TSC integration notes
================================

``tsc`` is a flat hard block of 288.36 x 181.98 um in ASAP7 with its origin at the lower left corner. Signals route on
M1 to M7, and M8 and M9 carry only VDD and VSS as a continuation of the chip's grid. Release 1.3 is run r15: the whole
flow from synthesis, and then a buffer at each hrdata pin, placed and routed by ECO on that database. Its RTL, pins,
outline, grid and clock tree are those of release 1.2 (run r14), laid out again with long nets buffered. Each figure
below names the run that measured it; the figures of runs r12 to r14 were not measured again on r15 where they are
left, apart from the totals of drop and power, which r15's sign-off gives the same to 0.01 mW and 0.01%. The pin, strap and port-timing
tables are written by ``scripts/pin_table.tcl`` (from the database) and ``scripts/port_timing.tcl`` (from the timing
models).

Pins
----

Signal pins lie on the die edge, on M4 on the west and east edges and on M5 on the north and south edges. Positions are
pin centres along the edge in um (y on the west and east edges, x on the north and south edges), run r12, and the
table reads the same on the databases of runs r13 and r14 (r14: its ECO database).

.. list-table::
   :header-rows: 1

   * - Edge
     - Port
     - Layer
     - Pins
     - From
     - To
     - Pitch
   * - west
     - rx_clk3
     - M4
     - 1
     - 37.116
     - 37.116
     - 
   * - west
     - rx_data3
     - M4
     - 64
     - 37.212
     - 43.452
     - 0.096 to 0.192
   * - west
     - rx_rst_n3
     - M4
     - 1
     - 39.516
     - 39.516
     - 
   * - west
     - rx_valid3
     - M4
     - 1
     - 40.956
     - 40.956
     - 
   * - west
     - rx_clk2
     - M4
     - 1
     - 82.620
     - 82.620
     - 
   * - west
     - rx_data2
     - M4
     - 64
     - 82.716
     - 88.956
     - 0.096 to 0.192
   * - west
     - rx_rst_n2
     - M4
     - 1
     - 85.020
     - 85.020
     - 
   * - west
     - rx_valid2
     - M4
     - 1
     - 86.460
     - 86.460
     - 
   * - west
     - rx_data1
     - M4
     - 64
     - 93.084
     - 99.420
     - 0.096 to 0.288
   * - west
     - rx_clk1
     - M4
     - 1
     - 96.060
     - 96.060
     - 
   * - west
     - rx_rst_n1
     - M4
     - 1
     - 99.228
     - 99.228
     - 
   * - west
     - rx_valid1
     - M4
     - 1
     - 99.324
     - 99.324
     - 
   * - west
     - rx_data0
     - M4
     - 64
     - 138.492
     - 144.828
     - 0.096 to 0.288
   * - west
     - rx_clk0
     - M4
     - 1
     - 141.564
     - 141.564
     - 
   * - west
     - rx_rst_n0
     - M4
     - 1
     - 144.636
     - 144.636
     - 
   * - west
     - rx_valid0
     - M4
     - 1
     - 144.732
     - 144.732
     - 
   * - north
     - hclk
     - M5
     - 1
     - 112.188
     - 112.188
     - 
   * - north
     - hwdata
     - M5
     - 32
     - 140.124
     - 148.188
     - 0.096 to 1.536
   * - north
     - hrdata
     - M5
     - 32
     - 140.220
     - 146.940
     - 0.096 to 1.344
   * - north
     - haddr
     - M5
     - 12
     - 140.508
     - 148.284
     - 0.096 to 3.360
   * - north
     - hwrite
     - M5
     - 1
     - 142.140
     - 142.140
     - 
   * - north
     - hsize
     - M5
     - 3
     - 142.620
     - 147.324
     - 1.824 to 2.880
   * - north
     - hreadyout
     - M5
     - 1
     - 143.004
     - 143.004
     - 
   * - north
     - hready
     - M5
     - 1
     - 143.100
     - 143.100
     - 
   * - north
     - htrans
     - M5
     - 2
     - 145.116
     - 174.108
     - 28.992
   * - north
     - hresp
     - M5
     - 1
     - 145.884
     - 145.884
     - 
   * - north
     - hresetn
     - M5
     - 1
     - 147.132
     - 147.132
     - 
   * - north
     - hsel
     - M5
     - 1
     - 147.228
     - 147.228
     - 
   * - east
     - eq_data
     - M4
     - 64
     - 84.732
     - 90.972
     - 0.096 to 0.288
   * - east
     - eq_valid
     - M4
     - 1
     - 84.828
     - 84.828
     - 
   * - east
     - eq_ready
     - M4
     - 1
     - 84.924
     - 84.924
     - 
   * - south
     - scan_in
     - M5
     - 24
     - 114.204
     - 116.412
     - 0.096
   * - south
     - scan_out
     - M5
     - 24
     - 143.004
     - 145.308
     - 0.096 to 0.192
   * - south
     - scan_en
     - M5
     - 1
     - 144.156
     - 144.156
     - 
   * - south
     - core_clk
     - M5
     - 1
     - 144.204
     - 144.204
     - 
   * - south
     - core_rst_n
     - M5
     - 1
     - 145.404
     - 145.404
     -

Supplies and power grid
-----------------------

VDD is 0.63 V at SS, 0.70 V at TT and 0.77 V at FF, and VSS is ground. Both are pins on the M9 straps below. The M8 straps
run under the chip's own M8, and the block has no supply shape above M9.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Direction
     - Straps
     - Width
     - First centre
     - Last centre
     - Pitch
   * - VDD
     - M8
     - east to west
     - 25
     - 1.600
     - 6.104
     - 178.904
     - 7.2
   * - VDD
     - M9
     - north to south
     - 26
     - 1.600
     - 7.760
     - 277.760
     - 10.8
   * - VSS
     - M8
     - east to west
     - 25
     - 1.600
     - 2.504
     - 175.304
     - 7.2
   * - VSS
     - M9
     - north to south
     - 27
     - 1.600
     - 4.160
     - 284.960
     - 10.8

The drop figure assumes the chip's bumps at 50 um pitch in both directions for each rail: 24 VDD bumps at x and y of
25 + 50k um and 15 VSS bumps offset by half a pitch. Each bump is modelled as source points on the M9 straps under its
16 um pad (88 points for VDD, 54 for VSS). Static drop is 2.35% (16.5 mV) at TT in run r12's sign-off against the
specification's 3% for the block, so the chip's own drop must stay within what is left of its budget. Run r13's
drop is the same, and run r14's sign-off reads 2.36% (16.5 mV) on VSS and 1.46% on VDD. The drop rests on the power figure below, and both are estimates, because the SRAMs' power is.

Power
-----

Sign-off computes power at TT on the workload run of the testbench (25.9 us of traffic), with the routed parasitics,
per instance, and then adds the SRAMs' power.macro_mw of the sign-off limits, 2.5 mW for each SRAM, on top of what the
SRAMs' Liberty gives them. Each SRAM is therefore counted at about 5.66 mW (3.16 mW from Liberty, 3.03 of it internal
power, and 2.5 mW added), both in the power and in the static drop, and not at the specification's 2.5 mW. The figures
below are run r13's sign-off (run r12's differ by under 0.02 mW in every row). Run r14's sign-off gives 145.5 mW on both of its databases in
total; its breakdown by group was not computed.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
   * - SRAMs, from their Liberty
     - 19
     - 57.50
     - 0.05
     - 2.45
     - 60.00
   * - clock tree buffers, inverters and gates
     - 3,476
     - 9.18
     - 4.71
     - 0.12
     - 14.01
   * - flops
     - 13,896
     - 12.20
     - 0.96
     - 0.05
     - 13.20
   * - other logic, taps, filler and decap
     - 254,977
     - 4.52
     - 5.26
     - 0.13
     - 9.91
   * - hold buffers
     - 10,859
     - 0.25
     - 0.26
     - 0.00
     - 0.51
   * - hrdata pin buffers (release 1.1)
     - 32
     - 0.00
     - 0.00
     - 0.00
     - under 0.01
   * - sum of the instances
     - 
     - 83.64
     - 11.24
     - 2.76
     - 97.64
   * - power.macro_mw, 19 x 2.5 mW
     - 
     - 
     - 
     - 
     - 47.50
   * - sign-off's power
     - 
     - 
     - 
     - 
     - 145.14

The standard cells' own power is 37.64 mW. The SRAMs' Liberty is a typical-only abstract, so the SRAM rows and the
totals are estimates.

Reserved M7 tracks
------------------

Every third M7 track of the block is reserved for chip nets: 1,502 of 4,506 tracks, at x = 0.016 + 0.192k um, for wires
of 0.032 um at 0.032 um spacing. The abstract leaves 0.048 um clear on each side of every reserved track and obstructs
the rest of M7 over the whole block.

The layout keeps every shape off the reserved tracks and their keep-outs (floorplan rules check on runs r12, r13 and
r14), and the abstracts written from r12's database by the views of commit 635e72a, from r13's and from both of r14's
leave all 1,502 of them free (read-back table below), so the chip can route over the block on those tracks. In run r09 only 23 were free,
because the grid's M6 to M8 landings crossed them, and r12's first abstract freed only 52, because the LEF writer
merged the landings under each M8 strap into one bar across the block.

Clocks
------

Insertion and skew are measured by the clock report over every flop and SRAM clock pin, from the clock port, with
extracted parasitics and no derates (run r14, its ECO database; the flow database reads the same except hclk, 16.0 ps
and 293.8 ps at SS, a change after the ECO whose cause was not traced). Each lane's root and hclk's root carry a chain of
BUFx4 buffers that brings their mean arrival at SS near core_clk's, so that the test clock meets trees of about equal
insertion in shift mode; a top that balances these clocks against its own should count from these figures.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Skew (ps)
     - Latest (ps)
     - Earliest (ps)
   * - core_clk
     - SS
     - 9270
     - 65.1
     - 323.1
     - 258.1
   * - core_clk
     - FF
     - 9270
     - 55.3
     - 217.4
     - 162.1
   * - rx_clk0
     - SS
     - 1140
     - 21.8
     - 326.7
     - 304.9
   * - rx_clk0
     - FF
     - 1140
     - 10.9
     - 204.3
     - 193.4
   * - rx_clk1
     - SS
     - 1140
     - 15.2
     - 320.6
     - 305.4
   * - rx_clk1
     - FF
     - 1140
     - 7.5
     - 201.7
     - 194.1
   * - rx_clk2
     - SS
     - 1140
     - 17.1
     - 323.4
     - 306.3
   * - rx_clk2
     - FF
     - 1140
     - 10.8
     - 205.0
     - 194.2
   * - rx_clk3
     - SS
     - 1140
     - 22.6
     - 330.2
     - 307.6
   * - rx_clk3
     - FF
     - 1140
     - 9.6
     - 207.2
     - 197.6
   * - hclk
     - SS
     - 87
     - 16.1
     - 297.5
     - 281.4
   * - hclk
     - FF
     - 87
     - 12.0
     - 196.6
     - 184.5

In shift mode the test clock (100 MHz) is driven onto all six clock ports.

Port timing at the pin
----------------------

The figures come from the timing models, with an ideal clock edge at the clock pin and no input slew. A
clock-to-output figure is read at 5 fF outside the block plus the output pin's own capacitance, as a timer adds them
(see Using the timing models). Setup and hold are the times before and after that edge at which a data pin must be stable (a negative setup
means the data may arrive after the edge), and the ranges run over the bits and both data edges (run r14, the views
of release 1.2's database, which has the hrdata pin buffers).

.. list-table::
   :header-rows: 1

   * - Port
     - Figure
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - core_rst_n
     - hold
     - core_clk
     - 128.3 to 153.9
     - 122.5 to 138.4
     - 118.6 to 132.2
   * - core_rst_n
     - setup
     - core_clk
     - -110.5 to -95.3
     - -107.4 to -99.9
     - -107.0 to -102.8
   * - eq_data
     - clock-to-output
     - core_clk
     - 383.7 to 432.0
     - 295.1 to 326.4
     - 245.3 to 269.2
   * - eq_ready
     - hold
     - core_clk
     - 129.7 to 144.7
     - 122.2 to 131.4
     - 118.9 to 127.8
   * - eq_ready
     - setup
     - core_clk
     - 36.1 to 48.8
     - -9.7 to 1.8
     - -35.5 to -25.2
   * - eq_valid
     - clock-to-output
     - core_clk
     - 467.5 to 477.1
     - 349.7 to 355.2
     - 284.2 to 287.7
   * - haddr
     - hold
     - hclk
     - -18.9 to 184.0
     - 17.1 to 150.1
     - 39.8 to 138.2
   * - haddr
     - setup
     - hclk
     - 79.8 to 213.8
     - 22.6 to 113.4
     - -13.2 to 55.0
   * - hrdata
     - clock-to-output
     - hclk
     - 413.2 to 625.1
     - 310.5 to 454.8
     - 253.0 to 358.7
   * - hready
     - hold
     - hclk
     - 81.7 to 123.5
     - 89.1 to 109.2
     - 94.3 to 102.4
   * - hready
     - setup
     - hclk
     - 113.1 to 157.8
     - 51.1 to 80.8
     - 16.0 to 35.8
   * - hreadyout
     - clock-to-output
     - hclk
     - 523.9 to 528.8
     - 388.9 to 392.9
     - 313.1 to 316.5
   * - hresetn
     - hold
     - hclk
     - 170.5 to 177.5
     - 144.3 to 145.4
     - 130.2 to 131.9
   * - hresetn
     - setup
     - hclk
     - 290.3 to 313.4
     - 184.8 to 196.1
     - 124.2 to 128.8
   * - hresp
     - clock-to-output
     - hclk
     - 556.1 to 558.5
     - 403.0 to 404.1
     - 315.5 to 317.2
   * - hsel
     - hold
     - hclk
     - 82.4 to 124.8
     - 89.8 to 110.4
     - 95.1 to 103.6
   * - hsel
     - setup
     - hclk
     - 111.8 to 157.1
     - 49.9 to 80.1
     - 14.8 to 34.9
   * - hsize
     - hold
     - hclk
     - -21.7 to 20.6
     - 15.0 to 47.6
     - 38.2 to 65.5
   * - hsize
     - setup
     - hclk
     - 81.3 to 106.8
     - 23.1 to 43.6
     - -13.2 to 4.9
   * - htrans
     - hold
     - hclk
     - 83.1 to 125.4
     - 90.2 to 110.6
     - 95.4 to 103.8
   * - htrans
     - setup
     - hclk
     - 111.6 to 156.8
     - 50.0 to 80.0
     - 15.0 to 35.0
   * - hwdata
     - hold
     - hclk
     - 124.2 to 219.8
     - 113.0 to 174.6
     - 106.7 to 154.7
   * - hwdata
     - setup
     - hclk
     - -180.4 to -79.4
     - -149.0 to -82.3
     - -131.9 to -81.3
   * - hwrite
     - hold
     - hclk
     - 174.0 to 180.9
     - 146.2 to 153.5
     - 129.6 to 138.6
   * - hwrite
     - setup
     - hclk
     - -146.1 to -142.5
     - -127.4 to -125.6
     - -117.3 to -116.8
   * - rx_data0
     - hold
     - rx_clk0
     - 97.6 to 137.8
     - 97.8 to 123.6
     - 97.8 to 121.4
   * - rx_data0
     - setup
     - rx_clk0
     - -108.2 to -59.9
     - -101.4 to -75.7
     - -99.0 to -81.8
   * - rx_data1
     - hold
     - rx_clk1
     - 30.9 to 154.5
     - 51.8 to 131.8
     - 65.0 to 126.7
   * - rx_data1
     - setup
     - rx_clk1
     - -124.7 to 1.8
     - -111.3 to -31.1
     - -105.2 to -49.2
   * - rx_data2
     - hold
     - rx_clk2
     - 13.5 to 149.7
     - 40.3 to 129.6
     - 56.4 to 123.9
   * - rx_data2
     - setup
     - rx_clk2
     - -120.3 to 17.0
     - -108.1 to -20.7
     - -102.8 to -41.5
   * - rx_data3
     - hold
     - rx_clk3
     - 94.3 to 143.1
     - 94.8 to 126.8
     - 96.1 to 124.8
   * - rx_data3
     - setup
     - rx_clk3
     - -113.4 to -56.8
     - -105.3 to -73.0
     - -102.5 to -80.1
   * - rx_rst_n0
     - hold
     - rx_clk0
     - 100.9 to 131.7
     - 101.2 to 116.8
     - 104.6 to 113.4
   * - rx_rst_n0
     - setup
     - rx_clk0
     - -63.0 to -61.3
     - -76.0 to -70.1
     - -81.7 to -75.4
   * - rx_rst_n1
     - hold
     - rx_clk1
     - 76.7 to 97.9
     - 84.1 to 97.6
     - 89.7 to 101.4
   * - rx_rst_n1
     - setup
     - rx_clk1
     - -16.1 to 0.4
     - -43.8 to -31.3
     - -57.7 to -49.4
   * - rx_rst_n2
     - hold
     - rx_clk2
     - 106.6 to 134.3
     - 105.8 to 120.7
     - 107.1 to 116.1
   * - rx_rst_n2
     - setup
     - rx_clk2
     - -68.2 to -61.5
     - -80.3 to -70.8
     - -84.7 to -77.0
   * - rx_rst_n3
     - hold
     - rx_clk3
     - 101.9 to 131.3
     - 102.6 to 116.9
     - 106.2 to 114.3
   * - rx_rst_n3
     - setup
     - rx_clk3
     - -64.0 to -62.4
     - -77.2 to -71.3
     - -83.1 to -76.8
   * - rx_valid0
     - hold
     - rx_clk0
     - 112.1 to 121.4
     - 103.5 to 114.4
     - 100.5 to 113.5
   * - rx_valid0
     - setup
     - rx_clk0
     - -83.8 to -81.9
     - -90.2 to -83.1
     - -91.2 to -84.6
   * - rx_valid1
     - hold
     - rx_clk1
     - 31.7 to 53.7
     - 51.5 to 66.6
     - 64.2 to 78.7
   * - rx_valid1
     - setup
     - rx_clk1
     - -15.3 to 1.5
     - -42.4 to -30.2
     - -56.1 to -48.1
   * - rx_valid2
     - hold
     - rx_clk2
     - 105.6 to 123.3
     - 99.7 to 115.7
     - 98.4 to 113.1
   * - rx_valid2
     - setup
     - rx_clk2
     - -86.7 to -75.5
     - -91.0 to -80.1
     - -91.4 to -83.2
   * - rx_valid3
     - hold
     - rx_clk3
     - 121.2 to 129.7
     - 109.7 to 120.5
     - 105.6 to 118.8
   * - rx_valid3
     - setup
     - rx_clk3
     - -91.8 to -90.5
     - -96.2 to -89.2
     - -96.4 to -89.7

The models carry no OCV derate, so the chip applies its own to the block's arcs. Each output has one clock-to-output table,
the late one, which is used for hold as well. In run r13 the early figure in the layout lies up to 16.9 ps (SS) and
9.8 ps (FF) below the model at the east port and up to 13.0 ps (SS) below it at hrdata[0], so hold at the outputs must
be checked with that margin or with the block's netlist and SPEF.

Against release 1.0 (run r12), hrdata's clock-to-output at SS moves from 408.3 to 635.7 ps to 463.3 to 654.5 ps in
the models, because each bit now passes its pin buffer, and its edge at the pin falls from up to 208 ps to at most 37 ps
at SS. The registers on one hclk leaf net, rerouted by the ECO, see their clock a few ps later, which moves hreadyout
and hresp by up to 7.6 ps and the setup and hold of the AHB inputs by up to 18 ps.

Resets
------

Every reset is active low, synchronous to its clock at the pin and timed like that clock's other inputs. The resets
may be asserted and released in any order, alone or together.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Effect
   * - core_rst_n
     - core_clk
     - 16 core_clk cycles
     - eq_valid is low after the second edge that samples it low, every other core register one edge later; the lanes
       and the register port see it through synchronizers
   * - rx_rst_n0 to rx_rst_n3
     - rx_clkN
     - 2 rx_clkN cycles
     - clears lane N and its FIFO and aborts a symbol in progress
   * - hresetn
     - hclk
     - 2 hclk cycles
     - resets the AHB-Lite slave; a transfer started before the core side has left the forwarded reset waits in its
       data phase, at most 2 wait states more than on a quiet port with core_clk running at 1,125 MHz; IDLE and BUSY
       data phases never wait

The kernel tables keep their contents through every reset and must be loaded by firmware after power-up.

Scan
----

Shift mode holds scan_en at 1 and times every scan port with 3.0 ns input and output delay against the test clock.
The chains are traced from the database by ``tb/scan_chains.tcl``, and every chain was flushed on run r14's final
netlist (``make scan-flush``). A chain of odd length returns its data inverted, since ASAP7's scan flop has only QN.

.. list-table::
   :header-rows: 1

   * - Chain
     - Ports
     - Domain
     - Flops
     - Data
   * - 0
     - scan_in[0], scan_out[0]
     - core_clk
     - 616
     - not inverted
   * - 1
     - scan_in[1], scan_out[1]
     - core_clk
     - 617
     - inverted
   * - 2
     - scan_in[2], scan_out[2]
     - core_clk
     - 617
     - inverted
   * - 3
     - scan_in[3], scan_out[3]
     - core_clk
     - 616
     - not inverted
   * - 4
     - scan_in[4], scan_out[4]
     - core_clk
     - 617
     - inverted
   * - 5
     - scan_in[5], scan_out[5]
     - core_clk
     - 617
     - inverted
   * - 6
     - scan_in[6], scan_out[6]
     - core_clk
     - 617
     - inverted
   * - 7
     - scan_in[7], scan_out[7]
     - core_clk
     - 616
     - not inverted
   * - 8
     - scan_in[8], scan_out[8]
     - core_clk
     - 617
     - inverted
   * - 9
     - scan_in[9], scan_out[9]
     - core_clk
     - 617
     - inverted
   * - 10
     - scan_in[10], scan_out[10]
     - core_clk
     - 617
     - inverted
   * - 11
     - scan_in[11], scan_out[11]
     - core_clk
     - 616
     - not inverted
   * - 12
     - scan_in[12], scan_out[12]
     - core_clk
     - 617
     - inverted
   * - 13
     - scan_in[13], scan_out[13]
     - core_clk
     - 617
     - inverted
   * - 14
     - scan_in[14], scan_out[14]
     - core_clk
     - 617
     - inverted
   * - 15
     - scan_in[15], scan_out[15]
     - hclk
     - 87
     - inverted
   * - 16
     - scan_in[16], scan_out[16]
     - rx_clk0
     - 570
     - not inverted
   * - 17
     - scan_in[17], scan_out[17]
     - rx_clk0
     - 570
     - not inverted
   * - 18
     - scan_in[18], scan_out[18]
     - rx_clk1
     - 570
     - not inverted
   * - 19
     - scan_in[19], scan_out[19]
     - rx_clk1
     - 570
     - not inverted
   * - 20
     - scan_in[20], scan_out[20]
     - rx_clk2
     - 570
     - not inverted
   * - 21
     - scan_in[21], scan_out[21]
     - rx_clk2
     - 570
     - not inverted
   * - 22
     - scan_in[22], scan_out[22]
     - rx_clk3
     - 570
     - not inverted
   * - 23
     - scan_in[23], scan_out[23]
     - rx_clk3
     - 570
     - not inverted

Hand-off views
--------------

``make views`` writes the views from the final database into the flow's build folder under ``views/``. Each view has its
own target and reruns only when the hash of its inputs changes. ``make eco-views`` writes release 1.1's views from the
ECO database into build/eco/views by the same targets. Run times and peak memory are those of the views of commit
635e72a on run r12's database.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Target
     - Run time, memory
   * - tsc.v
     - netlist without filler, decap and tap cells
     - views-netlist
     - 4 s, 0.4 GB
   * - tsc_physical.v
     - netlist with every cell and the supply pins, for the chip's LVS
     - views-netlist
     - 4 s, 0.4 GB
   * - tsc.lef
     - abstract with pins, supply pins on M9 and obstructions on M1 to M9
     - views-lef
     - 23 s, 0.9 GB
   * - tsc_SS.spef, tsc_TT.spef, tsc_FF.spef
     - parasitics of each corner
     - views-spef
     - 29 s, 0.6 GB each
   * - tsc_func.sdc, tsc_shift.sdc
     - the constraints of each mode as read on the final database, with reference pins chosen at SS
     - views-sdc
     - 35 to 38 s, 1.7 GB each
   * - tsc_SS.lib, tsc_TT.lib, tsc_FF.lib
     - timing models of the functional mode, each written with only its corner's libraries
     - views-lib
     - 43 to 44 s, 1.7 GB each
   * - tsc.gds
     - layout (the flow's gds target)
     - gds
     -

The platform has a single extraction rule set, so the three SPEFs are identical, and in run r12 each equals sign-off's
for its corner. The timing models are written from the functional constraints without set_driving_cell, because the driver
of the clock port would otherwise be counted into every arc, and without set_load, because a load read with the
parasitics stayed in them and the writer then counted it twice (run r12's first models: +14 ps at eq_data[0]). The
written SDC keeps no comments, so the reasons for the exceptions stand in the committed constraints.

Using the timing models
-----------------------

- Time the model with propagated clocks. Its clock-to-output arcs count from the edge at the block's clock pin and
  include the block's own tree; its min and max clock-tree-path arcs give that tree. With ideal clocks, OpenSTA takes
  the tree path out of the clock-to-output arcs (a trial on run r12's SS model gave hrdata[0] 198.5 ps in place of 480).
- Each output pin carries the capacitance of its net inside the block (up to 4.4 fF on hrdata in run r13, against 23.2
  fF in run r12; 0.4 fF on eq_data[0]), and the arcs' load axis is the total load at the block's output driver. A
  timer that adds the pin's capacitance to the net's load, as OpenSTA does, gets the layout's figure; one that reads
  the table at the outside load alone is early by the block's own wire (46.5 ps at hrdata[0] at SS in run r12).
- Each arc has the late figure only, so a hold check at the chip against a clock-to-output uses the late figure: the
  layout's early figure lies 10.1 to 16.9 ps below it at SS and 5.1 to 9.8 ps at FF at the five ports read back below
  (run r13). Leave that margin at the outputs' hold checks, or time them with the netlist and SPEF.

Read-back checks
----------------

``make views-check`` holds the abstract against the layout and the floorplan's rules, and each timing model against sta
on the final database with the same corner's libraries and SPEF, no derates and no driving cell. The model is timed as a
chip reads it: a wrapper with the layout's ports around one instance of the model cell, timed by OpenSTA alone with
propagated clocks and 5 fF at each output (scripts/time_model.tcl). An arc is held to 5 ps or 4% of the figure,
whichever is larger. ``make views-check-fault`` builds a model with the eq_data[0] arc 50 ps late and an abstract with
eq_valid moved by 1 um, and passes only when each check fails on its copy.

.. list-table::
   :header-rows: 1

   * - Compared
     - Run r09
     - Run r12, first views
     - Run r12, views of commit 635e72a
     - Run r13, release 1.1
   * - size, the 473 signal pins (shape, layer, edge), the M9 supply straps, obstructions on M1 to M7
     - pass
     - pass
     - pass
     - pass
   * - reserved M7 tracks free over the block
     - fail, 23 of 1,502
     - fail, 52 of 1,502
     - pass, 1,502 of 1,502
     - pass, 1,502 of 1,502
   * - other M7 tracks obstructed, every M7 supply shape of the layout under an obstruction
     - pass
     - pass
     - pass
     - pass
   * - late clock-to-output at hrdata[0], hreadyout, eq_data[0], eq_data[63], eq_valid (SS, TT, FF)
     - pass, largest difference +13.3 ps at SS (eq_data[0]), table read at 5 fF
     - fail at hrdata[0] (-46.5 ps at SS), table read at 5 fF
     - pass, model in a wrapper, largest difference -2.3 ps (hrdata[0] fall, FF)
     - pass, model in a wrapper, largest difference -1.1 ps (hrdata[0] rise, SS, TT and FF)
   * - setup and hold at rx_data0[0], rx_data0[63], rx_valid3, rx_rst_n2 (SS, TT, FF)
     - pass, within 0.1 ps
     - not read out in the session
     - pass, within 0.1 ps
     - pass, within 0.1 ps

Not compared: inputs whose budget counts from the mean clock arrival (AHB inputs, eq_ready, core_rst_n), the model's
clock-tree figures, the exact M1 to M6 obstruction shapes, the signal wires on M7 (they lie on the block's own tracks,
which the abstract obstructs), the SDC views against the committed constraints, and the netlists against the database.
The early clock-to-output is shown and not judged.

Estimates
---------

The SRAMs have a typical view only. These figures rest on it and are estimates: setup and hold of every path into or out
of the 19 SRAMs at SS and FF (their delays carry a 10% derate in the sign-off constraints, and none in the timing models),
the SRAM clock pins' part of the core_clk insertion and skew, and the static drop and power, which count each SRAM
at about 5.66 mW (see Power). No port arc passes through an SRAM.
