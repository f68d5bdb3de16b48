10.1 Stage budget
-----------------

Each clk stage has the budget below at the slow corner (1.08 V, 125 C).

==============================  ==========
Item                            ns
==============================  ==========
period                          7.440
setup uncertainty               -0.220
derate, 5% of about 6.5 ns      -0.300
flop clock-to-Q and setup       -0.500
scan multiplexer                -0.180
logic                           6.240
==============================  ==========

A 16x16 product takes about 6.8 ns, so every multiplier has two register stages.
An SRAM read takes 5.0 ns (256x16) to 5.4 ns (256x48) from ``A_CLK``, so the
wrapper's read register sits beside the macro pins with no more than 0.6 ns of
wire.

10.2 Macros
-----------

The macro sizes below are taken from the kit's LEF views.

========================  =================  ======  ============
Macro                     Size (um)          Count   Area (um2)
========================  =================  ======  ============
256x16 (history, coef)    236.80 x 118.78    4       112,508
256x32 (band buffer)      416.64 x 118.78    3       148,465
256x48 (delay line)       596.48 x 118.78    3       212,550
total                                        10      473,523
========================  =================  ======  ============

10.3 Die and core
-----------------

The core is sized so that standard cells (fill and decap excluded) plus macros
fill 53% of the whole core area, the northeast keep-out included. With the
planning figure of about 800,000 um2 of standard cells (5,300 scan flops at
69 um2, 27,000 other cells at about 12 um2, and 15% for the clock tree and
repair), the core is (800,000 + 473,523) / 0.53 = 2.40 mm2, or about 1,550 um
square. The die edge holds the seal ring (70 um), the bond pads (70 um), the
180 um I/O cells and a 40 um gap for the core power ring, so the core edge lies
360 um inside the die edge and the die is about 2,270 um square.

The flow sizes the core from the measured area. The synthesis of the frozen
RTL gives 624,310 um2 of standard cells with 6,475 flops. With every flop taken
at the area of its scan version (68.95 um2), that area grows by 4.1% up to
placement and by another 15.6% through scan stitching, the clock trees, repair
and routing. Both shares were measured on the first full pass, whose routed
database held 897,177 um2 of cells against the 815,084 um2 planned, at 56.6%
utilization. The outline below is frozen with the RTL.

=============================  ======================
Figure                         Value
=============================  ======================
core                           1,613.76 x 1,610.28 um
core area                      2.5986 mm2
die                            2,334 x 2,334 um
die area                       5,447,556 um2
planned cells                  906,807 um2
planned utilization            53.1%
=============================  ======================

10.4 Macro placement
--------------------

The macros stand along the core edges, never rotated (R0 or MX), with their pins
facing the logic that uses them. The data flow runs from the ADC pads on the
west through the notch region, north to the filter bank, south through the FFT
to the correlators, and east through the band buffers to the link pads.

===========================  =========================================  =============  =====================================
Place                        Macros                                     Orientation    Logic beside them
===========================  =========================================  =============  =====================================
north edge, west of the      u_hist_a, u_hist_b, u_hist_c, u_coef,      R0, pins       filter_bank, then fft16 below it
keep-out with a 40 um gap    40 um apart                                south
southwest stack, flush with  u_delay_a (bottom), u_delay_b, u_delay_c,  MX, pins       preamble_correlator
the west and south edges     80 um pin channels                         north
southeast stack, flush with  u_band_a (bottom), u_band_b, u_band_c,     MX, pins       band_buffer, framer, link_tx
the east and south edges     80 um pin channels                         north
===========================  =========================================  =============  =====================================

The north row needs 4 x 236.8 + 3 x 40 = 1,067 um, and with the 40 um gap and
the 250 um keep-out 1,357 um of the 1,614 um edge. Each stack is 3 x 118.78 +
2 x 80 = 516 um tall, so the east side keeps 1,610 - 516 - 250 = 844 um between
the band stack and the keep-out for the ten link pads' logic.

Each macro's interface cells are placed in rows along its pin edge, outside the
4 um halo, before global placement, and are held there while the placer pulls
the rest of their logic towards them. They are the read registers on
``A_DOUT``, the registers and gates that drive ``A_ADDR``, ``A_DIN``, the
enables and the BIST port, and one buffer for each input net that several
macros share (the band write data, for example), so that every macro pin is
driven from within a few micrometres. Each cell stands as near as the row
allows to the pins it serves, with as many rows as keep them 60% full. A
read of 5.4 ns leaves the read register about 0.6 ns of wire at the slow
corner, and ``A_DOUT`` is limited to 64 fF and its inputs to 0.595 ns of slew,
which a register some hundred micrometres away misses.

10.5 Keep-out
-------------

The northeast corner of the core, 250 um by 250 um, holds no cell, macro, fill,
wire or via on any layer, and the power straps stop at its edge. The process
monitor that every die of the product line carries is placed there later and
takes its supply from the core ring beside it.

10.6 Power
----------

The core ring and straps are on TopMetal1 (vertical) and TopMetal2 (horizontal),
with Metal1 followpins and Metal5 straps over the macros crossing their Metal4
``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins. Signals use Metal1 to Metal5 only.
A TopMetal2 line wider than 5 um keeps 5 um from a parallel neighbour that runs
beside it for over 50 um. The static IR drop must stay within 3% of the supply on
each rail, fed only at the eight core supply pad pairs.

10.7 Pad order
--------------

Each side holds 16 pads, listed below from left to right on the north and south
sides and from bottom to top on the west and east sides. An I/O filler stands
between each supply pad and its neighbours.

=====  =========================================================================
Side   Pads
=====  =========================================================================
west   IOVSS, detect[2], detect[1], VDD, VSS, detect[0], rst_n, IOVDD, refclk,
       adc_sclk, adc_conv, VDD, VSS, adc_data[0], adc_data[1], adc_data[2]
north  hclk, hvalid, hdata[0], VDD, VSS, hdata[1], hdata[2], hdata[3], IOVDD,
       bist_done, bist_fail, VDD, VSS, IOVSS, IOVDD, IOVSS
east   VDD, VSS, IOVDD, ldata[0], ldata[1], ldata[2], ldata[3], lvalid, lclk,
       ldata[4], ldata[5], ldata[6], ldata[7], IOVSS, VDD, VSS
south  IOVDD, test_mode, scan_en, VDD, VSS, scan_in[0], scan_in[1], scan_in[2],
       scan_in[3], scan_out[0], scan_out[1], VDD, VSS, scan_out[2],
       scan_out[3], IOVSS
=====  =========================================================================

The ten link pads sit between the three east supply pads beside the band stack
and the three beside the keep-out. ``refclk`` is the ninth pad of the west side,
at its middle, and the clk tree starts there.

.. include:: pad_table.rst

10.8 Size
---------

The planned size is the count of the frozen RTL, 40,809 logic cells with 6,475
flops in the flat synthesis of ``make synth`` at ``NOTCH_SECTIONS`` = 4, the
accepted setting nearest the 32,000 cells first estimated. Logic cells exclude
buffers, tie cells, pads and macros. The table below compares the first plan
with the hierarchical synthesis of the same RTL (``make synth-modules``), whose
units are optimized apart and so total 43,841 cells.

=====================================  ==========  ==========
Unit                                   Plan        Frozen RTL
=====================================  ==========  ==========
``clock_reset``, ``adc_port``          500         313
``impulse_blanker``                    900         3,319
notch cascade, 4 sections              7,600       16,717
``filter_bank``                        4,000       6,280
``fft16``                              2,300       5,431
``preamble_correlator``                3,000       5,511
``band_buffer``, ``framer``,           1,800       3,260
``link_tx``
``host_rx`` with its FIFO,             3,000       1,354
``control_registers``
``mbist`` with ten collars             1,800       1,024
clock gates and muxes, synchronizers,  0           632
SRAM wrappers, top level
total                                  24,900      43,841
=====================================  ==========  ==========

The plan column is the first plan's unit budget with the notch cascade taken
at four sections. The arithmetic units make up most of the difference. The
7.44 ns stage at the slow corner needs Kogge-Stone adders and radix-4 Booth
multipliers in two register stages, and each unit keeps per-phase state for
three phases. A notch section takes about 3,970 cells against the 1,900 of the
plan. The core and die of section 10.3 are sized from the area of this
netlist, so the larger count is already in the outline.

10.9 Release 1.1 ECO and spare cells
------------------------------------

Release 1.1 is a functional ECO on the routed release 1.0 database, with the
outline, pads, pad order and every 1.0 cell in place. The patched RTL is
synthesized with the 1.0 script, and ``eco/splice.py`` finds the registers
whose next state changed (the guard register and bits 4 to 6 of the
correlator's read data) and the six added registers (``tilt`` and ``held``).
Their fan-in cones are copied from the patched netlist into the 1.0 netlist
and the database, reusing a 1.0 net wherever a proof shows it equal, and the
1.0 gates left without loads are removed. Each new cell starts at the mean of
the cells it connects to and is legalized into the nearest free sites with
every 1.0 cell locked. An added register takes the clock and reset nets of the
nearest register that shares them in the patched netlist, on a clock leaf
with fewer than 8 sinks or on a new leaf buffer beside it, and goes into the
shortest scan chain ahead of the nearest flop of the same clock tree.
Repair then sizes and buffers only along nets that meet an ECO cell. Setup
is repaired at the slow corner on wires 25% heavier in capacitance and 10% in
resistance than the nominal rules, where a 1.0 cell on a path through the
ECO logic may be resized and is then listed for the frozen check, and hold at
the fast corner, where every 1.0 cell keeps its size.

Spare cells for later metal-only changes go in after the ECO cells. Their
budget is 6,000 um2, or what the ECO leaves under 54% of the core if that is
less. A group holds one each of ``inv_2``, ``buf_4``, ``nand2_1``,
``nor2_1``, ``and2_1``, ``or2_1``, ``a21oi_1``, ``o21ai_1``, ``xor2_1`` and
``mux2_1`` with a tie-low cell on every input, and every fourth group a scan
flop. The groups follow the logic density, since every n-th logic cell of the
1.0 design in name order anchors one, and none lies within 40 um of a macro,
which keeps them out of the macro interface rows. The keep-out has no rows.
Gates and ties are marked do not touch. A spare flop has only D tied. Its
clock, reset and scan connections are made as for an added register, so that
every flop stays in a chain on ``refclk`` and the clock-tree check keeps
every register. The release 1.1 run (Release 1.1 ECO, section 1) placed the
spares as below, and ``build/eco/flow/spares.txt`` lists every cell with its
place.

===========================  ==========================================
Item                         Release 1.1 run
===========================  ==========================================
groups                       46, 12 of them with a flop
cells                        518, 5,937 um2
utilization before spares    53.66% (after the ECO cells)
utilization with spares      53.89%, before repair of the ECO nets
utilization after repair     53.93%
scan chains                  1,624, 1,623, 1,623 and 1,623 flops (1,624,
                             1,623, 1,623 and 1,622 shift cycles)
===========================  ==========================================
