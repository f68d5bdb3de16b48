==========================================
Ocotillo-DFE Integration Notes
==========================================

1. Device
=========

Ocotillo-DFE is the receive front end of a three-phase power-line-communication
data concentrator, built in IHP SG13G2 with a 64-pad ring. It takes three
serial ADC streams at 1.2 MS/s, sends eight filter-bank channels of each phase
and the preamble detection events to the host SoC on an 8-bit
source-synchronous link, and is configured by the host over a 4-bit inbound
link. One 134.4 MHz reference clock (``refclk``) runs the whole chip. The pins,
packets and registers are given in the interface specification.

The figures below come from the release pass, the build of release 1.0 that
sign-off passed on every check (Release 1.0 Pass, section 4).

==================================  ============================================================
Figure                              Release pass
==================================  ============================================================
clock                               134.4 MHz, setup and hold met in the functional, BIST and
                                    shift modes at every corner
worst setup slack between flops     0.239 ns (slow corner)
worst hold slack                    0.034 ns (fast corner)
power, workload activity            39.2 mW, of which 15.2 mW in the clock network (estimate,
                                    section 8.8)
static IR drop                      0.26% on VDD (3.10 mV)
memory BIST                         2,581 ``refclk`` cycles from the end of the start packet
                                    (section 6.2)
scan                                four chains of 1,619, 1,619, 1,619 and 1,618 flops
die                                 2,334 x 2,334 um
==================================  ============================================================

2. Board
========

2.1 Supplies
------------

The core runs from 1.2 V on eight VDD/VSS pairs, two per side, and the I/O
ring from five IOVDD/IOVSS pairs, two of them on the north side. The supply
pins are listed below, numbered as in the pad table of section 10.7 of the
specification.

=======  ================================  =====
Net      Pins                              Count
=======  ================================  =====
VDD      5, 13, 20, 28, 33, 47, 53, 61     8
VSS      4, 12, 21, 29, 34, 48, 52, 60     8
IOVDD    9, 17, 35, 50, 56                 5
IOVSS    16, 32, 46, 49, 51                5
=======  ================================  =====

Sign-off timed the chip at the three corners of the kit's Liberty views given
below. The I/O voltages are those of the pad cells' views.

=========  ======  =======  ===========
Corner     VDD     IOVDD    Temperature
=========  ======  =======  ===========
slow       1.08 V  3.0 V    125 C
typical    1.20 V  3.3 V    25 C
fast       1.32 V  3.6 V    -40 C
=========  ======  =======  ===========

2.2 Pads and loads
------------------

Every input is an ``sg13g2_IOPadIn`` and every output an
``sg13g2_IOPadOut16mA``. Each output is timed into 10 pF. That load lies above
the 2.1 pF limit of the output pad's Liberty view but within its delay tables,
and sign-off exempts the output pad pins from the limit for that reason.

2.3 Clock inputs
----------------

``refclk`` is 134.4 MHz (7.440476 ns) in operation and 25 MHz (40 ns) in scan
test. ``hclk`` runs at up to 50 MHz (20 ns) and is asynchronous to ``refclk``. The
specification gives no duty cycle or jitter for either clock. The constraints
take a 50% duty cycle and allow 0.22 ns of setup and 0.05 ns of hold
uncertainty on every clock. Note that ``lclk`` is retimed on the falling edge of
``refclk``, so a duty-cycle error of ``refclk`` moves ``lclk`` against
``ldata`` by the same amount.

Both clocks must run when ``rst_n`` rises, because each clock domain leaves
reset only on edges of its own clock (section 3.1).

2.4 Pad order
-------------

The pad order is frozen. The table below is generated from the final
database and is the same as section 10.7 of the specification.

.. include:: spec/pad_table.rst

2.5 Connections
---------------

The ADC connects on the west side. The three converters share ``adc_sclk`` and
``adc_conv``, and each drives one of ``adc_data[2:0]``. The host SoC connects on
the north side (``hclk``, ``hvalid``, ``hdata[3:0]``) for configuration and on
the east side (``lclk``, ``lvalid``, ``ldata[7:0]``) for the channel data. The
south side carries the test pins (``test_mode``, ``scan_en``, ``scan_in[3:0]``),
which are tied low in the application. With ``test_mode`` high, ``hclk`` is
replaced by ``refclk`` and the host link no longer works.

3. Reset and start-up
=====================

3.1 Resets
----------

The chip has one reset pin and two resets started through the control
register. Each is listed below with its minimum length and its end.

====================  ==============================  ==================================  ======================================
Reset                 Asserted by                     Length                              Released
====================  ==============================  ==================================  ======================================
clk domain            ``rst_n`` low                   at least 160 ns (21.5 ``refclk``    on the second rising ``refclk`` edge
                                                      periods, 8 ``hclk`` periods)        after ``rst_n`` rises, or the third
                                                                                          if it rises inside the setup window
                                                                                          of an edge (at most 22.3 ns)
hclk domain           the same ``rst_n`` pulse        as the clk domain                   on the second or third rising ``hclk``
                                                                                          edge after ``rst_n`` rises (at most
                                                                                          60 ns)
datapath reset        write of 1 to                   16 ``refclk`` cycles (119 ns),      once the outbound packet in flight
                      ``CONTROL.DP_RESET``            set by the chip                     (34 bytes at most, about 0.5 us) has
                                                                                          ended and no coefficient access is
                                                                                          under way
BIST start            write of 1 to                   the datapath reset with a start     as the datapath reset. The run ends
                      ``CONTROL.BIST_START``          pulse, then 2,567 ``refclk``        with ``bist_done``
                                                      cycles (19.1 us) to ``bist_done``
====================  ==============================  ==================================  ======================================

``rst_n`` clears the second stage of each domain's reset synchronizer at once,
and with it every register of that domain, so the registers do not wait for a
clock edge to enter reset. The 160 ns minimum is the specification's figure.
The four-state reset simulation used that pulse, and the formal proofs of
section 8.5 hold the reset for 21 clk edges, which it covers. The domain resets
have no pin of their own. If ``hclk`` is stopped when ``rst_n`` rises, the host
link stays in reset until ``hclk`` has given two edges.

The datapath reset clears every datapath unit, the band buffers and the
framer's data path, and leaves the registers, the host link and the outbound
port alone. With ``RUN`` set, the 256-cycle zeroing of the history and
delay-line memories starts two cycles after the clear, and processing resumes
at the next frame cycle 0.

3.2 Pins during reset
---------------------

The outputs hold the levels below while ``rst_n`` is low.

=======================================  ===========
Pins                                     Level
=======================================  ===========
adc_sclk                                 low
adc_conv, detect, bist_done, bist_fail   low
lclk                                     high
lvalid, ldata                            low, 0x00
scan_out                                 low
=======================================  ===========

After the clk domain leaves reset, ``adc_sclk`` rises at the end of the first
``refclk`` cycle, which is edge 0 of conversion 0, and ``lclk`` falls half a
``refclk`` period later. ``FRAME_NUMBER`` reads 0xFFFF for the first 119
cycles and 0 after that.

3.3 Start-up sequence
---------------------

The host brings the chip up in the steps below.

1. Apply the supplies, ``refclk`` (134.4 MHz) and ``hclk`` (50 MHz) with the
   test pins low, and hold ``rst_n`` low for at least 160 ns.
2. Release ``rst_n`` and keep ``hvalid`` low for at least five ``hclk``
   periods (100 ns). A packet whose first nibble comes after that is always
   heard. An earlier one may be ignored, because capture waits for ``hvalid``
   to be sampled low once after the hclk reset ends.
3. Read ``CHIP_ID`` (0x0DFE) to check the host link, and ``REVISION`` and
   ``CORR_MARGIN`` to identify the release (section 8.3).
4. Optionally run the memory BIST of section 6.2 and wait for ``bist_done``.
   The run leaves every SRAM undefined, so it comes before the coefficients.
5. Load the 256 prototype coefficients. Write ``COEF_ADDRESS`` = 0, then write
   ``COEF_DATA`` 256 times (the address increments after each access).
6. Write the configuration registers that differ from their reset values.
7. Write 0x0001 to ``CONTROL`` to set ``RUN``. The chip zeroes its history and
   delay-line memories for 256 cycles and starts processing at the next frame
   cycle 0. ``START_FRAME`` then gives the frame of the first processed sample.

Data packets then arrive for every frame and phase, about a quarter of the
link's capacity, and event packets follow each preamble detection together
with the ``detect`` pin of its phase.

4. Clocks and port timing
=========================

4.1 Generated clocks
--------------------

The chip divides ``refclk`` into the clocks below. Both dividers restart with
the clk reset, so their edges fall on known ``refclk`` edges. ``adc_clk``
leaves the chip unchanged as ``adc_sclk``, and ``lclk`` is made from
``link_clk`` by a retiming flop.

========  ========  ====================  ================================  ====================================
Clock     Pin       Frequency             High, low                         Made by
========  ========  ====================  ================================  ====================================
adc_clk   adc_sclk  19.2 MHz (52.083 ns)  3 and 4 ``refclk`` periods        counter modulo 7 on ``refclk``
                                          (22.32 ns, 29.76 ns)
link_clk  none      67.2 MHz (14.881 ns)  1 and 1 ``refclk`` period         toggle flop on ``refclk``
lclk      lclk      67.2 MHz (14.881 ns)  7.44 ns each, rising and falling  inverse of ``link_clk`` retimed on
                                          on falling ``refclk`` edges       the falling edge of ``refclk``
========  ========  ====================  ================================  ====================================

In test mode ``adc_clk``, ``link_clk`` and the host clock are replaced by
``refclk``. The pins then behave as given in section 7 of the interface
specification.

4.2 Port timing
---------------

Each port is launched and sampled as below. The constraints are those of the
functional mode, and the figures hold at the chip's pins into 10 pF.

======================================  ==============================  ============================  ==========================
Pins                                    Launched                        Sampled                       Constraint (ns)
======================================  ==============================  ============================  ==========================
adc_data[2:0]                           by the ADC after a rising edge  by the chip on the next       input delay against
                                        of ``adc_sclk``, valid 4 to 22  rising edge of ``adc_clk``    ``adc_sclk``, max 22.0,
                                        ns after it                                                   min 4.0
adc_conv, detect, bist_done, bist_fail  on the rising edge of           by the receiver on the next   output delay against
                                        ``adc_clk`` that leaves as      rising edge of ``adc_sclk``   ``adc_sclk``, max 40.09,
                                        ``adc_sclk``, changing 0 to 12                                min 0.0
                                        ns after it
hvalid, hdata                           by the host on ``hclk``         by the chip on the rising     input delay against
                                                                        edge of ``hclk``, with setup  ``hclk``, max 9.0, min 1.0
                                                                        11 ns and hold 1 ns
lvalid, ldata[7:0]                      on the rising edge of           by the host on the next       output delay against
                                        ``link_clk``, half a            rising edge of ``lclk``, 1.5  ``lclk``, max 6.7, min
                                        ``refclk`` period (3.72 ns)     ``refclk`` periods (11.16     -1.0
                                        after a rising edge of          ns) after the launch
                                        ``lclk``
======================================  ==============================  ============================  ==========================

The output delays on ``lvalid`` and ``ldata`` stand for a receiver with 6.7 ns
of setup and 1.0 ns of hold against the rising edge of ``lclk``. ``lclk`` is
defined at its own pin, so its pad delay is part of the check, and trace skew
between ``lclk`` and ``ldata`` on the board comes out of the receiver's margin.
The flag outputs have a minimum output delay of 0 ns, so they never change
ahead of the ``adc_sclk`` edge at the pins. Delay cells ahead of their pads
meet that hold.

5. Host rules
=============

The host must follow the rules below.

===  ============================================  ========================================================
No.  Rule                                          Reason
===  ============================================  ========================================================
1    keep ``hvalid`` low for at least one          a packet starts only at a rising edge of ``hvalid``
     ``hclk`` period between packets
2    send the first nibble after a reset no        the hclk reset ends two or three ``hclk`` edges after
     earlier than five ``hclk`` periods after      ``rst_n`` rises, and ``hvalid`` must then be sampled low
     ``rst_n`` rises                               once
3    keep ``refclk`` running while packets are     the command FIFO holds four packets, and later ones are
     sent                                          lost while ``refclk`` is stopped
4    keep at most 16 reads outstanding             the response queue holds 16 responses. A read beyond
                                                   that is dropped and counted in ``RESPONSE_DROPS``
5    load coefficients while ``RUN`` is clear      a write during processing may take effect in the middle
                                                   of a frame
6    write bit 0 of ``CONTROL`` with the wanted    every ``CONTROL`` write also writes ``RUN``, so 0x0002
     ``RUN`` value, for example 0x0003 for a       leaves the datapath stopped after the clear
     datapath reset while running
7    run BIST before loading coefficients, and     BIST leaves every SRAM undefined. During the run
     make no coefficient access during the run     coefficient accesses are refused and counted in
                                                   ``COEF_REFUSED``, a refused read is answered with
                                                   0x0000, and ``COEF_ADDRESS`` stays unchanged
8    set ``RUN`` only after ``bist_done`` has      writes to ``RUN`` are ignored during BIST
     risen
9    write ``BIST_START`` only while no run is in  ``BIST_START`` is ignored while BIST runs
     progress
10   clear a ``detect`` pin by writing 1 to its    the flags hold until cleared or reset. The datapath
     bit of ``DETECT_FLAGS``                       reset and BIST leave them set
===  ============================================  ========================================================

A datapath reset or a BIST start takes effect only between outbound packets,
so the link never carries a cut packet.

6. Test
=======

6.1 Scan
--------

Scan is full and muxed, in the four chains below, and every flop of the chip
is in one of them. A lockup latch stands where a chain changes clock domain or
clock edge. The flop counts are those of the release pass.

=====  ===================  ====================  =====
Chain  Input (pin)          Output (pin)          Flops
=====  ===================  ====================  =====
0      scan_in[0] (22)      scan_out[0] (26)      1,619
1      scan_in[1] (23)      scan_out[1] (27)      1,619
2      scan_in[2] (24)      scan_out[2] (30)      1,619
3      scan_in[3] (25)      scan_out[3] (31)      1,618
=====  ===================  ====================  =====

``make check-scan-shift`` reports the shift latency of each chain and whether
the chain inverts. The latency can differ from the flop count where a lockup
latch or the falling-edge ``lclk`` flop stands in the chain. The tester runs a
session in the steps below.

1. Reset the chip in functional mode (``test_mode`` low) with ``rst_n`` low for
   at least 160 ns, then hold ``rst_n`` high.
2. Raise ``test_mode``. Every internal clock is then ``refclk``, and the
   asynchronous resets come straight from ``rst_n``.
3. Shift with ``scan_en`` high and capture with ``scan_en`` low, with
   ``refclk`` at 25 MHz. ``rst_n`` stays high through every shift and capture
   cycle.
4. Lower ``test_mode`` before the next reset.

Because ``rst_n`` is held high, scan does not test the reset pins of the flops
or the reset bypass. In this mode ``scan_en``, ``scan_in``, ``adc_data``,
``hvalid`` and ``hdata`` may change 1 to 10 ns after the rising edge of
``refclk`` (input delay 1.0 min, 10.0 max), and every output is valid at most
30 ns after the rising edge (output delay 0.0 min, 10.0 max at 40 ns). The
behaviour of each output pin in shift and capture is given in section 7 of the
interface specification.

6.2 Memory BIST
---------------

One March C- controller tests the ten SRAMs in parallel at the functional
clock. It is started by a host packet, so it can be run in the field as well as
on the tester, in functional mode (``test_mode`` low) with ``hclk`` running.
The start packet writes 0x0004 to ``CONTROL`` and is sent as the seven nibbles
0x1, 0x0, 0x1, 0x0, 0x0, 0x0, 0x4. It clears ``RUN``.

The start waits until the framer is between packets, then applies the
16-cycle datapath reset and starts the controller, which runs 2,560 operations
and raises ``bist_done`` 2,567 ``refclk`` cycles after its start pulse. From the
``refclk`` edge after the last nibble of the start packet to the rise of the
``bist_done`` pin, a run took 2,581 cycles (19.2 us) on the release netlist
and 2,584 cycles on the RTL bench. The count from the packet includes the inbound crossing and the
flag retiming, which vary by a few cycles with the phase of ``hclk`` against
``refclk`` and of the run against ``adc_sclk``.

The result is given four ways. The ``bist_done`` pin rises at the end of the
run, and the ``bist_fail`` pin carries the OR of the fail bits and can rise
during the run, so it is read once ``bist_done`` is high. ``STATUS`` shows
``BIST_BUSY``, ``BIST_DONE`` and ``BIST_FAIL``, and ``BIST_FAIL`` holds the
ten fail bits. One status packet (header 0xC0) follows the run with the same
ten bits, in the format of section 4 of the interface specification. The bits
are assigned to the macros as below.

===  ==========  =======
Bit  Macro       Words
===  ==========  =======
0    u_hist_a    256x16
1    u_hist_b    256x16
2    u_hist_c    256x16
3    u_coef      256x16
4    u_delay_a   256x48
5    u_delay_b   256x48
6    u_delay_c   256x48
7    u_band_a    256x32
8    u_band_b    256x32
9    u_band_c    256x32
===  ==========  =======

``bist_done`` stays high and the fail bits hold until the next start or reset.

7. Hand-off views
=================

``make views`` writes the views below into ``build/views`` from the final
database, each from the source and at the corner given. They are not
committed. ``make views-check`` then reads each view once with the tool that
consumes it and writes ``build/views/readback.txt``.

================================  ==============================================  ============================================
File                              Content and source                              Read back by
================================  ==============================================  ============================================
ocotillo.gds                      layout with seal ring and fill, streamed from   KLayout: one top cell ``ocotillo``, bounding
                                  the final DEF with the kit's cell layouts       box equal to the 2,334 um die
ocotillo.lef                      abstract of the die (``write_abstract_lef``),   OpenROAD ``read_lef`` after the kit's
                                  signal pins on Metal5, supplies on TopMetal2    technology LEF: size and pin count
ocotillo_slow_1p08V_125C.lib      timing model (``write_timing_model``) at the    OpenSTA ``read_liberty``: cell, pins and
ocotillo_typ_1p20V_25C.lib        slow, typical and fast corners, one corner a    arcs, and setup values that shrink from
ocotillo_fast_1p32V_m40C.lib      session, on the nominal SPEF                    slow to fast
ocotillo.v                        final netlist with every physical cell          OpenSTA with the SPEF and each mode's SDC
ocotillo_logic.v                  final netlist without fill, decap, antenna      OpenSTA ``link_design`` at the slow corner
                                  diodes, pad fillers, corners and bond pads
ocotillo.spef                     parasitics from the kit's nominal extraction    OpenSTA ``read_spef`` on ``ocotillo.v``
                                  rules
ocotillo_func.sdc                 constraints of each mode, written back by       OpenSTA in a clean session, timed against
ocotillo_bist.sdc                 OpenSTA, so that each file stands alone         the project's constraints, which must give
ocotillo_shift.sdc                                                                the same clocks, exceptions and slacks
================================  ==============================================  ============================================

The views leave out the following.

- The kit's extraction rules hold one nominal model, so the SPEF is the same at
  every corner. Sign-off extracts its own parasitics for each corner, with 12%
  more wire capacitance at the slow corner and 12% less at the fast one.
- The timing models are those of a whole chip. The outputs are timed against
  the clocks that the chip drives out (``adc_sclk``, ``lclk``), so the models
  hold no clock-to-output arc for them, and most interface pins carry no arc.
  The models serve to check the input budgets at ``hclk`` and ``refclk``. The
  port timing of section 4.2 is the reference for the board.
- The supply pins of the abstract and the timing models are plain pins, not
  power pins.
- The antenna diodes appear in the SPEF, so timing with the SPEF uses
  ``ocotillo.v``.

8. Known limits
===============

8.1 Sign-off status
-------------------

Release 1.0 passed every sign-off check and every check of the project's own
(Release 1.0 Pass, section 4), and a rebuild from an empty build folder in one
run gave the same verdict and figures (Release 1.0 Rebuilt in One Run). The
fast-corner hold margin is 0.034 ns, and the clk register skew is 0.393 ns at
the slow corner against a bound of 0.45 ns and 0.138 ns at the fast corner
against 0.17 ns.

Release 1.1 passed every sign-off check of its own configuration, the frozen
check against the 1.0 database among them, and every check of the project's
own on the ECO database (Release 1.1 ECO, sections 4 and 6), and then the
release bars against its committed record. The
clk register skew is 0.393 ns at the slow corner and 0.166 ns at the fast
corner, against 0.17 ns, and the fast-corner hold margin 0.035 ns. The hand-off
views of section 7 were rebuilt from the ECO database and read back. The 1.1
release was built as the 1.0 rebuild followed by ``make eco-signoff`` on its
database, not as one ``make signoff`` from an empty build folder.

Release 1.3 was built and judged by one ``make signoff`` from a clean
checkout with an empty build folder (Release 1.3 Layout, section 1). It
passed every sign-off check of its own configuration, with a fast-corner hold
margin of 0.052 ns, every check of the project's own, BIST on its netlist and
the views' read-back, and is signed off. Its clk register-tree skew is
0.302 ns at the slow corner against 0.45 ns and 0.133 ns at the fast corner
against 0.17 ns, in the func and bist modes. The 1.0 flow alone leaves
0.572 ns at slow on this layout; three clock-tree rounds of written edits on
the routed database bring it within the bounds (Release 1.3 Layout, section
4).

8.2 CENELEC-A guard
-------------------

A CENELEC-B preamble gives a CENELEC-A energy of 1.58 to 2.06 times its
CENELEC-B energy. In release 1.0 the default guard ratio of 8 (``MARGIN`` = 3)
keeps a CENELEC-B preamble from also raising a CENELEC-A event only through a
channel tilt of about 5.9 dB (Design Review Record, row S5), and the reference
model shows it failing from 1 dB in some runs. Release 1.1 adds the tilt guard
of the specification's section 7.6.5.1, with which the model reports no
CENELEC-A event for a CENELEC-B preamble through 20 dB of tilt while
CENELEC-B detects it, and accepts CENELEC-A in the same runs as release 1.0
near its low-level edge. The guard gives way where CENELEC-B does not detect
the preamble (at half the reset lags, 3 of 24 runs at 19 dB) and where
``Pe(A)`` exceeds 64 times ``Pe(B)``. A CENELEC-A preamble that arrives on the
same phase together with a CENELEC-B preamble is reported only above that
ratio. A host that writes ``CORR_MARGIN`` with bits 6:4 at 0 turns the tilt
guard off.

8.3 Release 1.2
---------------

Release 1.2 is a metal-only change of the release 1.1 layout, built from its
spare cells. Every cell of release 1.1 keeps its place and only metal layers
and vias change, so the base-layer masks of release 1.1 are reused. Pins,
packets and the register map are as in release 1.1, apart from the two changes
below.

In releases 1.0 and 1.1 a host write that cleared ``DETECT_FLAGS``,
``EVENT_DROPS``, ``BLANK_COUNT``, ``BRANCH_SATURATIONS`` or
``BIN_SATURATIONS`` won over an event in the same clk cycle. The event was then
lost without a trace in the registers, and a detection lost in this way still
sent its event packet but left its ``detect`` pin low. Release 1.2 lets the
event win, so the flag and the pin are set and a counter reads 1 after the
clear. The control counters keep their behaviour, because their events never
meet a clearing write. Section 6 of the interface specification gives the
outcomes, and host software needs no change.

Release 1.2 also adds the read-only ``REVISION`` register at control address
0x0B, which is unused in the earlier releases. The releases are told apart by
the two registers below. ``CORR_MARGIN`` must be read after a reset and before
software writes it.

==========  =======================  =======
REVISION    CORR_MARGIN after reset  Release
==========  =======================  =======
0x0013      0x0063 (not needed)      1.3
0x0012      0x0063 (not needed)      1.2
0x0000      0x0063                   1.1
0x0000      0x0003                   1.0
==========  =======================  =======

Release 1.2 is not signed off. Its layout misses setup by 0.535 ns at the
slow corner on 13 endpoints of the register read path from ``reg_address``,
so its register reads are not guaranteed at 134.4 MHz in the slow corner.
The run record "Release 1.2 Metal-Only ECO" gives the cause.

8.4 Release 1.3
---------------

Release 1.3 is a new layout of the release 1.2 logic, in the same die, pad
ring and floorplan, with one correction. In releases 1.0 to 1.2 a ``CONTROL``
write whose ``reg_write`` pulse fell in frame cycle 895, the last cycle of a
frame, acted a frame late. A clear of ``RUN`` let the next frame be processed
and sent, and a set of ``RUN`` that should have cancelled a pending stop let
the stop happen, so the datapath drained, zeroed and started again with a new
``START_FRAME`` and about three frames of packets of every phase missing.
Release 1.3 acts on such a write at the frame cycle 0 that follows. Host
software that writes ``CONTROL`` at any time needs no change, and it reads
0x0013 from ``REVISION``.

8.5 Surviving mutants
---------------------

Two mutants survive sign-off's mutation check. Mutant 6 leaves
``u_mbist.status_valid`` without a reset, and mutant 16 leaves
``u_delay_a_collar.data_q`` without one. Formal proofs (``make
formal-mutants``) show that neither can be seen at the outputs of the units
concerned under the specified reset. SymbiYosys with the smtbmc engine and
Yices proves both by k-induction at depth 4. Each proof drives the original
RTL and the mutated copy from the same inputs, with ``rst_n`` held low for the
first 21 clk edges. The macro itself, test mode with its reset bypass and the
kit clock gate are outside the proofs.

8.6 Equivalence
---------------

In the release pass the equivalence check of the RTL against the routed
netlist passed with ``scan_en`` held at 0, but 98 of 20,948 compare points
rest on 20,000 random cycles and not on a proof (Release 1.0 Pass, section 4),
as they do in the one-run rebuild. They are all product registers of the
radix-4 Booth multipliers: ``u_fft16.partial_high`` (21 bits) and
``partial_low`` (16), ``u_filter_bank.partial_high`` and ``partial_low`` (18
each), ``u_impulse_blanker.scaled_q`` (15) and
``u_preamble_correlator.sample`` (10). Sign-off's RTL comparison cannot prove
a multiplier that synthesis restructured, and a proof by ABC of the whole
netlist against a second synthesis without Booth encoding had not ended after
20 minutes. In release 1.1 the equivalence check proved every compare point
of the routed netlist against the spliced netlist, and the RTL comparison
left 97 of these product bits to random simulation and proved every other
point against the patched RTL, with the
framer's recoded ``packet_type`` register listed so that the comparison pairs
it (Release 1.1 ECO, section 4). The closure pass had proved every
point on its own netlist. The scan paths that ``scan_en`` selects are outside
the check and rest on the shift simulation of every chain.

8.7 BIST on the final netlist
-----------------------------

The memory BIST ran on the release netlist, clean and with a stuck bit in
each macro, and clean with SDF at the slow and fast corners. Every run passed
(Release 1.0 Pass, section 5). The same runs passed on the release 1.1
netlist (Release 1.1 ECO, section 6).

8.8 Figures that rest on SRAM models
------------------------------------

The figures below rest on models of the SRAM macros rather than on
measurement.

- Power (39.2 mW) is an estimate from the workload activity, with the macros
  modelled by the kit's Liberty views.
- The BIST length (2,581 and 2,584 cycles) is an estimate from simulation
  with the project's behavioural SRAM models. The controller alone fixes 2,567
  of the cycles, so the models decide the fail bits but not the length.
- The SRAM read time of 5.0 ns (256x16) to 5.4 ns (256x48) from ``A_CLK`` at
  the slow corner comes from the kit's Liberty views, which cover the slow,
  typical and fast corners. The fast view is characterized at -55 C, against
  -40 C for the standard cells of the same corner.
