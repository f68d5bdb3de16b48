==========================================
Ocotillo-DFE Integration Notes
==========================================

1. Board and package
====================

Ocotillo-DFE comes in a 64-pin QFN with 16 pads a side. The pad order of every
side is given in section 10.7 of the specification and the pin functions and
timing in the interface specification. The core runs from 1.2 V on eight
VDD/VSS pairs, two per side, and the I/O ring from five IOVDD/IOVSS pairs, two
of them on the north side. Every output drives at most 10 pF.

The ADC connects on the west side. The three converters share ``adc_sclk`` and
``adc_conv`` and each drives one of ``adc_data[2:0]``. The host SoC connects on
the north side (``hclk``, ``hvalid``, ``hdata[3:0]``) for configuration and on
the east side (``lclk``, ``lvalid``, ``ldata[7:0]``) for the channel data. The
south side carries the test pins, which are tied low in the application
(``test_mode``, ``scan_en``, ``scan_in[3:0]``).

2. Start-up sequence
====================

The host brings the chip up in the steps below.

1. Apply ``refclk`` (134.4 MHz) and ``hclk`` (50 MHz), then hold ``rst_n``
   low for at least 160 ns.
2. Read ``CHIP_ID`` (0x0DFE) to check the host link.
3. Optionally write ``CONTROL.BIST_START`` and wait for ``bist_done``. The
   status packet and ``BIST_FAIL`` give one fail bit per macro.
4. Load the 256 prototype coefficients: write ``COEF_ADDRESS`` = 0, then write
   ``COEF_DATA`` 256 times (the address increments after each access).
5. Write the configuration registers that differ from their reset values.
6. Set ``CONTROL.RUN``. The chip zeroes its history and delay-line memories for
   256 cycles and starts processing at the next frame. ``START_FRAME`` then
   gives the frame of the first processed sample.

Data packets then arrive for every frame and phase, about a quarter of the
link's capacity, and event packets follow each preamble detection together with
the ``detect`` pin of its phase.

3. Host rules
=============

The host must keep ``hvalid`` low for at least one ``hclk`` period between
packets, and must not keep more than 16 reads outstanding. Coefficients should
be loaded while ``RUN`` is clear, because a write during processing may take
effect in the middle of a frame. A datapath reset or a BIST start takes effect
only between outbound packets, so the link never carries a cut packet.

4. Test
=======

Scan uses four chains from ``scan_in[i]`` to ``scan_out[i]`` with
``test_mode`` and ``scan_en`` high, shifting at 25 MHz on ``refclk``. In test
mode every internal clock is replaced by ``refclk`` and the asynchronous resets
come straight from ``rst_n``, which the tester holds high for the whole test
session, shift and capture alike. Memory BIST runs at the functional clock and is
started by a register write, so it can be run in the field as well as on the
tester.

5. Hand-off views
=================

``make views`` writes the views below into ``build/views`` from the routed
database. They are not committed.

================================  ===========================================================
File                              Content
================================  ===========================================================
ocotillo.gds                      layout with seal ring and fill
ocotillo.lef                      abstract of the die with its pad terminals
ocotillo_slow_1p08V_125C.lib      timing model at the slow corner, and likewise fast and typ
ocotillo.v                        routed netlist
ocotillo.spef                     parasitics from the kit's nominal extraction rules
ocotillo*.sdc                     constraints of the functional, BIST and shift modes
================================  ===========================================================

The kit's extraction rules hold one nominal model, so the SPEF is the same at
every corner. Sign-off extracts its own parasitics with the minimum and maximum
RC of each corner.
