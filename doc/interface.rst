==========================================
Ocotillo-DFE Interface Specification
==========================================

1. Pins
=======

The chip has 64 pads, 16 per side, of which 38 carry signals and 26 supplies.
Inputs use
``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``.

==============  =====  ====  ============  ==================================================
Pin             Side   Dir   Clock         Function
==============  =====  ====  ============  ==================================================
refclk          west   in    (clock)       134.4 MHz reference, 25 MHz in scan shift
rst_n           west   in    async         chip reset, active low, at least 160 ns
adc_sclk        west   out   (clock)       19.2 MHz ADC bit clock
adc_conv        west   out   adc_sclk      conversion start, one period in 16
adc_data[2:0]   west   in    adc_sclk      serial data of phases A, B, C, MSB first
detect[2:0]     west   out   adc_sclk      preamble detected on phase A, B, C
hclk            north  in    (clock)       host inbound clock, at most 50 MHz. It may run
                                           slower and may stop low between packets, with
                                           ``hvalid`` low
hvalid          north  in    hclk          inbound nibble valid
hdata[3:0]      north  in    hclk          inbound nibble
bist_done       north  out   adc_sclk      BIST run finished
bist_fail       north  out   adc_sclk      OR of the ten per-macro fail bits
lclk            east   out   (clock)       67.2 MHz outbound clock
lvalid          east   out   lclk          outbound byte valid
ldata[7:0]      east   out   lclk          outbound byte
test_mode       south  in    static        scan test mode
scan_en         south  in    refclk        scan shift enable
scan_in[3:0]    south  in    refclk        scan chain inputs
scan_out[3:0]   south  out   refclk        scan chain outputs
==============  =====  ====  ============  ==================================================

The pin timing is given below. Every output drives at most 10 pF.

========================================  ============================================================
Pins                                      Timing
========================================  ============================================================
adc_data[2:0]                             valid 4 to 22 ns after the rising edge of ``adc_sclk``,
                                          captured on the next rising edge
adc_conv, detect, bist_done, bist_fail    change at most 12 ns after the rising edge of ``adc_sclk``
hvalid, hdata                             setup 11 ns, hold 1 ns against the rising edge of ``hclk``
lvalid, ldata                             setup 6.7 ns and hold 1 ns at the receiver, against the
                                          rising edge of ``lclk``
========================================  ============================================================

2. ADC port
===========

One conversion takes 16 ``adc_sclk`` periods. Number the rising edges of a
conversion 0 to 15. ``adc_conv`` rises after edge 0 and falls after edge 1, so it
is high for one period. The ADC drives bit ``15 - k`` of its two's-complement
sample after edge ``k`` (the MSB after the rise of ``adc_conv``), and the chip
captures it on edge ``k + 1``. The last bit is therefore captured on edge 0 of
the next conversion. The three data pins carry phases A, B and C of the same
conversion. The conversions are numbered from 0 at the first ``adc_conv`` pulse
after reset, and the sample numbering of the datapath follows it.

3. Host inbound link
====================

The host sends nibbles on ``hdata`` while ``hvalid`` is high, sampled on the
rising edge of ``hclk``. A packet starts at a rising edge of ``hvalid`` (a
cycle with ``hvalid`` high after one with it low) and ``hvalid`` stays low for
at least one ``hclk`` period between packets. The packets are listed below, most
significant nibble first.

=======  ======  =======  ===============================================
Opcode   Name    Nibbles  Fields after the opcode
=======  ======  =======  ===============================================
0x1      write   7        address (2 nibbles), data (4 nibbles)
0x2      read    3        address (2 nibbles)
=======  ======  =======  ===============================================

A packet that loses ``hvalid`` before its last nibble, or whose opcode is not in
the table, is discarded and counted in ``PACKET_ERRORS``. Nibbles after the last
one of a packet, while ``hvalid`` is still high, are ignored. A read is answered
by a response packet on the outbound link. After the hclk reset ends, a packet
already in flight is ignored and capture waits for the next rising edge of
``hvalid``.

The host may keep at most 16 reads outstanding (sent and not yet answered). A
read that arrives while the 16-entry response queue is full is dropped and
counted in ``RESPONSE_DROPS``.

4. Outbound link
================

The chip sends bytes on ``ldata`` while ``lvalid`` is high, one byte a ``lclk``
period, to be sampled on the rising edge of ``lclk``. Each packet is sent in
consecutive periods, and ``lvalid`` is low for at least one period between
packets. Every packet begins with a header byte and ends with a CRC-8 byte
(polynomial 0x07, initial value 0x00, not reflected, over the header and every
payload byte).

The header byte has the fields below.

======  ========  ====================================================================
Bits    Field     Meaning
======  ========  ====================================================================
7:6     type      0 data, 1 event, 2 read response, 3 status
5:4     phase     0, 1, 2 for phases A, B, C (0 in responses and status)
3:0     sequence  data and event: frame number mod 16; response: count of responses
                  sent, mod 16; status: 0
======  ========  ====================================================================

The packets are listed below, multi-byte fields most significant byte first.

========  =====  =================================================================================
Type      Bytes  Payload after the header
========  =====  =================================================================================
data      34     channels 0 to 7 of one frame of one phase, each as I (16 bits) then Q (16 bits)
event     5      band plan (0 CENELEC-A, 1 CENELEC-B, 2 FCC), frame number (16 bits)
response  5      register address, register data (16 bits)
status    5      {done, fail, 0000, fail bits 9:8}, fail bits 7:0, 0x00
========  =====  =================================================================================

When several packets are waiting, the framer sends data first, then events, then
status, then responses, and never interrupts a packet. The fail bits are
numbered in the order ``u_hist_a``, ``u_hist_b``, ``u_hist_c``, ``u_coef``,
``u_delay_a``, ``u_delay_b``, ``u_delay_c``, ``u_band_a``, ``u_band_b``,
``u_band_c`` (bit 0 to bit 9).

The data packet of frame ``f`` and phase ``p`` carries the filter-bank outputs
computed from the history at the end of frame ``f``. Data packets of one phase
leave in frame order, and the framer never drops one while the link runs.

5. Registers
============

Registers are 16 bits wide. Bits not listed read 0 and ignore writes. Access
types are RW (read and write), RO (read only, writes ignored), RC (read only, a
write of any value clears it) and W1 (write 1 to act, reads 0).

5.1 Control and status
----------------------

The control registers are listed below.

=======  ===============  ======  ========  ==================================================
Address  Name             Access  Reset     Fields
=======  ===============  ======  ========  ==================================================
0x00     CHIP_ID          RO      0x0DFE    chip identifier
0x01     CONTROL          RW/W1   0x0000    0 RUN (RW), 1 DP_RESET (W1), 2 BIST_START (W1)
0x02     STATUS           RO      0x0000    0 ACTIVE, 1 ZEROING, 2 BIST_BUSY, 3 BIST_DONE,
                                            4 BIST_FAIL, 5 QUIESCE_PENDING
0x03     BIST_FAIL        RO      0x0000    9:0 per-macro fail bits
0x04     START_FRAME      RO      0x0000    frame number at which processing began
0x05     FRAME_NUMBER     RO      0xFFFF    current frame number. It reads 0xFFFF
                                            until the frame of conversion 0 begins
0x06     COEF_ADDRESS     RW      0x0000    7:0 coefficient word address
0x07     COEF_DATA        RW      -         coefficient store word at COEF_ADDRESS. A read or
                                            write increments COEF_ADDRESS afterwards
0x08     PACKET_ERRORS    RC      0x0000    discarded inbound packets, saturating
0x09     RESPONSE_DROPS   RC      0x0000    reads dropped on a full response queue, saturating
0x0A     COEF_REFUSED     RC      0x0000    coefficient accesses refused during BIST, saturating
0x0B     REVISION         RO      0x0013    7:4 major and 3:0 minor release number.
                                            Release 1.2 reads 0x0012, and releases 1.0 and
                                            1.1 leave the address unused (reads 0)
=======  ===============  ======  ========  ==================================================

.. include:: registers/blanker.rst
.. include:: registers/notch.rst
.. include:: registers/filter_bank.rst
.. include:: registers/correlator.rst
.. include:: registers/framer.rst

6. Requests that meet
=====================

Where two requests can meet on one register, port or resource, the outcome is
given below. From release 1.2 a clearing write no longer wins over an event on
the detect flags and the datapath event counters, because an event lost there
cannot be seen by the host.

===========================================  ===========================================================
Case                                         Outcome
===========================================  ===========================================================
host write and hardware update, same cycle   the host write wins, except in the next two cases
``DETECT_FLAGS`` clear and a detection       the detection wins (release 1.2). The flag is set, and the
                                             ``detect`` pin of the phase goes or stays high. In releases
                                             1.0 and 1.1 the clear won, and the detection was lost from
                                             the flag and the pin while its event packet was still sent
datapath counter clear and an event          on ``EVENT_DROPS``, ``BLANK_COUNT``, ``BRANCH_SATURATIONS``
                                             and ``BIN_SATURATIONS`` the event is counted (release 1.2),
                                             so the counter reads 1 afterwards. In releases 1.0 and 1.1
                                             the counter read 0 and the event was lost
control counter clear and an event           they never meet. ``PACKET_ERRORS``, ``RESPONSE_DROPS`` and
                                             ``COEF_REFUSED`` count only in command-sequencer states
                                             that issue no register write, so they are unchanged in
                                             release 1.2
coefficient access and the filter-bank MAC   the access is served in a port cycle that the MAC leaves
                                             free, within 3 cycles, and never stalls the MAC. The MAC
                                             holds each coefficient in its own register, so the three
                                             phases of one tap always use the same word. A write during
                                             the MAC window is used in that frame only if it lands
                                             before the MAC reads that word, so the order of a write
                                             and the frame in progress is free. Load coefficients
                                             before setting RUN
datapath reset or BIST start in a packet     the reset or start waits until the framer is between
                                             packets, so the packet is finished with its CRC
reads and a full response queue              the read is dropped and counted in ``RESPONSE_DROPS``
BIST and functional accesses                 during BIST the datapath is held and the run bit is clear.
                                             Coefficient reads and writes are refused and counted in
                                             ``COEF_REFUSED``, and a refused read is answered with data
                                             0x0000. All other registers work as usual
BIST start and the run bit                   the start clears RUN and the band-buffer pointers
RUN written while zeroing                    clearing RUN stops the start, and setting it again
                                             restarts the zeroing from word 0
RUN written in frame cycle 895               the write acts at frame cycle 0 of the next frame
                                             (release 1.3): a clear stops processing there, and a
                                             set cancels a pending stop. In releases 1.0 to 1.2 the
                                             write acted one frame late
inbound packet and the hclk reset            a packet in flight when the reset ends is ignored
===========================================  ===========================================================

7. Outputs in test and BIST modes
=================================

In test mode (``test_mode`` = 1) the test clock muxes put ``refclk`` on
``adc_clk``, ``link_clk`` and the host clock, so ``hclk`` is ignored, and both
domain resets follow ``rst_n``, which the tester holds high. A shift cycle has
``scan_en`` = 1. A capture cycle has ``scan_en`` = 0, and every flop then takes
its functional next state on ``refclk``. Every output is timed as data against
the rising edge of ``refclk`` in this mode and is valid at most 30 ns after it
at the 40 ns shift period.

A BIST run is taken in functional mode (``test_mode`` = 0, ``scan_en`` = 0). It
begins with the host's write of ``CONTROL.BIST_START`` and ends with the status
packet. The behaviour of each output is given below.

==================  ================================  ================================  ==========================================
Pin                 Shift (``scan_en`` = 1)           Capture (``scan_en`` = 0)         BIST run
==================  ================================  ================================  ==========================================
lclk                the bit of the ``lclk`` retiming  ``refclk`` divided by 2,          67.2 MHz, as in normal operation
                    flop, which is in a chain. It     changing at every falling edge
                    changes after falling edges of    of ``refclk``. It is not
                    ``refclk`` and is not a clock     replaced by ``refclk``
adc_sclk            ``refclk``                        ``refclk``                        19.2 MHz, as in normal operation
adc_conv            the bit of its port register in   the next state of the conversion  high for one period in 16, as in normal
                    a chain                           counter at each rising edge of    operation. The ADC port runs on through
                                                      ``refclk``                        the datapath reset and the run
ldata[7:0], lvalid  the bits of the outbound port     the framer's byte register,       the packet in flight is finished, and no
                    registers in a chain              taken at each rising edge of      packet starts until the 16-cycle datapath
                                                      ``refclk``                        reset has ended. During the run only read
                                                                                        responses are sent, and one status packet
                                                                                        follows the end of the run. ``lvalid`` is
                                                                                        low and ``ldata`` 0x00 between packets
detect[2:0]         the bits of the flag port         the held flag levels, taken at    held at their level from before the start.
                    registers in a chain              each rising edge of ``refclk``    The datapath is held, so no detection sets
                                                                                        them, and only ``DETECT_FLAGS`` or
                                                                                        ``rst_n`` clears them
bist_done           as ``detect``                     as ``detect``                     falls 2 to 8 ``refclk`` periods after the
                                                                                        start pulse, rises at the end of the run
                                                                                        and stays high until the next start
bist_fail           as ``detect``                     as ``detect``                     low from the start of the run, when the
                                                                                        collars clear their fail bits. It rises at
                                                                                        the first failing compare and stays high,
                                                                                        and is final once ``bist_done`` is high
scan_out[3:0]       the last flop of chains 0 to 3,   the last flop of each chain       low. Each pin is gated with ``test_mode``,
                    read before the next rising edge  after its capture                 so it is low in every functional mode
                    of ``refclk``
==================  ================================  ================================  ==========================================

No test clock mux stands at the ``lclk`` pad. The ``lclk`` retiming flop and
the divider ahead of it run on ``refclk`` in every mode, so ``lclk`` runs at
half the ``refclk`` rate in capture, from a phase that the shifted pattern sets.

8. Changes in release 1.1
=========================

Release 1.1 adds the tilt guard of the preamble correlator (specification,
section 7.6.5.1). Pins, timing and every other register are as in release
1.0. The change to the register map is listed below.

=======  ============  ==================  ==================  ============================================
Address  Name          Release 1.0         Release 1.1         Effect on host software of release 1.0
=======  ============  ==================  ==================  ============================================
0x6C     CORR_MARGIN   reset 0x0003, bits  reset 0x0063, bits  software that never writes the register gets
                       6:4 read 0          6:4 hold ``TILT``   the tilt guard. A write with bits 6:4 at 0
                                                               sets ``TILT`` to 0, which turns the tilt
                                                               guard off and gives the 1.0 behaviour
=======  ============  ==================  ==================  ============================================

Beside the register, the CENELEC-A event of a phase now waits for the
CENELEC-B stream of that phase. A CENELEC-A reversal is refused while
CENELEC-B waits after a plateau, or has reported an event since CENELEC-A was
last in SEARCH, unless ``Pe(A)`` exceeds ``Pe(B) << TILT``. A CENELEC-A
preamble that arrives together with a CENELEC-B preamble on the same phase is
therefore reported only above that ratio.

9. Changes in release 1.2
=========================

Release 1.2 adds the ``REVISION`` register and lets an event win over a
clearing write in the same cycle on the detect flags and the datapath event
counters (section 6). Pins, timing, packets and every other register are as in
release 1.1. The changed registers are listed below.

=======  ==================  ======================  ======================  ======================================
Address  Name                Release 1.1             Release 1.2             Effect on host software of release 1.1
=======  ==================  ======================  ======================  ======================================
0x0B     REVISION            unused, reads 0         reads 0x0012            the release can be read from the chip
0x6D     DETECT_FLAGS        a detection in the      the detection sets the  the flags and ``detect`` pins now
                             cycle of a write that   flag, and the           agree with the event packets. A flag
                             clears its bit is lost  ``detect`` pin goes or  read back after its clear can already
                             from the flag and the   stays high              be set again by a detection of the
                             ``detect`` pin                                  clearing cycle
0x16     BLANK_COUNT         an event in the cycle   the event is counted,   a count read after a clear can be one
                             of the clearing write   and the counter reads   higher than in release 1.1. No change
                             is lost, and the        1                       is needed
                             counter reads 0
0x50     BRANCH_SATURATIONS  as ``BLANK_COUNT``      as ``BLANK_COUNT``      as ``BLANK_COUNT``
0x51     BIN_SATURATIONS     as ``BLANK_COUNT``      as ``BLANK_COUNT``      as ``BLANK_COUNT``
0x80     EVENT_DROPS         as ``BLANK_COUNT``      as ``BLANK_COUNT``      as ``BLANK_COUNT``
=======  ==================  ======================  ======================  ======================================

10. Changes in release 1.3
==========================

Release 1.3 is a new layout of the release 1.2 logic with one correction. A
write to ``CONTROL`` whose ``reg_write`` pulse falls in frame cycle 895 now
acts at the frame cycle 0 that follows, as section 7.8.4 of the specification
requires. Pins, timing, packets and every other register are as in release
1.2. The changed behaviour is listed below, for a write whose ``reg_write``
pulse falls in frame cycle 895 of frame ``g - 1``.

=================================  ==================================  ==================================
Case                               Release 1.2                         Release 1.3
=================================  ==================================  ==================================
``REVISION`` read                  0x0012                              0x0013
``RUN`` cleared                    frame ``g`` is still processed and  processing stops at frame cycle 0
                                   sent, and processing stops at       of frame ``g``
                                   frame cycle 0 of frame ``g + 1``
``RUN`` set with a stop pending    the stop is taken at frame ``g``,   the stop is cancelled, and
                                   and a drain, zeroing and new start  ``START_FRAME`` and the packets
                                   follow                              continue unchanged
=================================  ==================================  ==================================
