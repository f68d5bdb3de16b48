==========================================
Ocotillo-DFE Specification
==========================================

1. Design
=========

Ocotillo-DFE is the receive front end of a three-phase power-line-communication
data concentrator. It deserializes three 16-bit ADC streams at 1.2 MS/s, one per
mains phase, removes impulses and narrowband interferers, splits each phase into
16 channels of 75 kHz with a 2x-oversampled polyphase filter bank, and tests the
G3-PLC CENELEC-A, CENELEC-B and FCC preambles. Eight channels of each phase and
the detection events leave on an 8-bit source-synchronous link to the host SoC,
which configures the chip over a 4-bit inbound link.

The chip is built flat in IHP SG13G2 as one sign-off level, ``ocotillo``, with a
64-pad ring, ten single-port SRAM macros, memory BIST and full scan. One 134.4 MHz
clock (``clk``) runs the datapath, which is shared by the three phases in fixed
time slots: every unit handles phase A, then B, then C with per-phase state and
one set of arithmetic.

The blocks below are placed in data-flow order.

.. code-block:: text

   adc_data[2:0] -> adc_port -> impulse_blanker -> notch cascade -> filter_bank
                                                                        |
   detect[2:0] <- preamble_correlator <------------------------------ fft16
                          |                                             |
                          v                                             v
   ldata[7:0]  <- link_tx <- framer <---------------------------- band_buffer
                               ^
   hdata[3:0]  -> host_rx -> control_registers -> mbist -> ten SRAM collars

The RTL is frozen together with the die outline of section 10.3, a square die
of 2,334 um (5,447,556 um2). A later RTL change needs a reason from a report,
a review finding or a failing test, and its commit names that reason.

2. Clocks and modes
===================

2.1 Clocks
----------

The clocks are fixed by name, as listed in the table below. Every constraint,
limit and report uses these names.

============  ===============================================  ============  ==============================================
Clock         Source                                           Period (ns)   Use
============  ===============================================  ============  ==============================================
clk           port ``refclk``                                  7.440476      all logic and SRAMs (40.0 in ``shift``)
adc_clk       clk divided by 7, 3 high and 4 low               52.083333     ADC port registers, ``adc_conv``, flag outputs
adc_sclk      adc_clk forwarded on port ``adc_sclk``           52.083333     reference for the ADC pins
link_clk      clk divided by 2                                 14.880952     outbound port registers
lclk          link_clk inverted, retimed on the falling clk    14.880952     reference for the outbound pins
hclk          port ``hclk``                                    20.0          inbound capture, inbound FIFO write side
============  ===============================================  ============  ==============================================

``hclk`` is asynchronous to every other clock. ``adc_clk`` and ``link_clk`` are
made by counters in ``clock_reset`` that start from zero when the clk reset ends,
so their edges fall on known clk edges and they are timed synchronously with
``clk``. Each divided clock is taken from a clock buffer after its divider
register, and that buffer output is the source of its generated clock.

2.2 Modes
---------

The chip has three timing modes.

=======  ==========================================================================
Mode     Conditions
=======  ==========================================================================
func     ``test_mode`` = 0, ``scan_en`` = 0, BIST enable register 0
bist     as ``func``, with the BIST enable register 1, so every macro's
         ``A_BIST_EN`` is 1 and the datapath is held
shift    ``test_mode`` = 1, ``scan_en`` = 1, every internal clock replaced by
         ``refclk`` through the test clock muxes, asynchronous resets taken
         from ``rst_n`` directly, ``clk`` at 25 MHz
=======  ==========================================================================

2.3 Timebase
------------

``clock_reset`` holds the timebase that every unit schedules against. It counts
clk cycles within a sample slot and slots within a frame.

=================  =======  ==========================================================
Signal             Width    Meaning
=================  =======  ==========================================================
slot_cycle         7        clk cycle within the slot, 0 to 111
slot_index         3        slot within the frame, 0 to 7
frame_number       16       frames since the clk reset ended, wrapping
=================  =======  ==========================================================

The mod-7 ``adc_clk`` divider is reset with the timebase, and 112 is a multiple of
7, so each ``adc_clk`` rising edge falls on a clk edge where ``slot_cycle`` is a
multiple of 7. One conversion spans 16 ``adc_sclk`` periods, which is exactly one
slot. The ``adc_port`` places the three words of conversion ``n`` (counted from
the first ``adc_conv`` pulse after reset, from 0) on ``sample_a``, ``sample_b``
and ``sample_c`` with ``sample_valid`` high in slot cycle 0 of frame
``n / 8``, slot ``n mod 8``. Slot cycle numbers used below count from that cycle.
The frame cycle is ``112 * slot_index + slot_cycle``.

2.4 Clock trees
---------------

The clk tree drives every register and the ten macros from ``refclk``. Its
register-tree skew is the spread of clock arrival over all registers of one
clock, taken without derates. The bound protects hold on register-to-register
paths with no logic between them, the scan-chain hops from ``Q`` to ``SCD`` in
particular, so that such a path between two adjacent registers meets hold
without a delay cell. It is the scan flop's shortest clock-to-Q less its hold
requirement and the hold uncertainty. The figures are taken from the Liberty
views of ``sg13g2_sdfrbpq_1`` at 0.0966 ns clock slew, 0.0186 ns data slew and
1 fF load, with clock-to-Q derated early by 5%. Setup is not bounded here,
because sign-off times every path with the propagated clocks, and the OCV
derates on the clock paths are likewise charged path by path, where hold
repair covers them.

The trees are built and balanced at the slow corner. Their wires keep their
delay at the fast corner, where the cells speed up by about half, so the
branches with the longest wires, the read registers in the pin channels of the
delay-line stack, arrive last there. Two rounds on the routed layout correct
this. The late gates and repeaters move one or two levels up the tree, and
every branch that arrives early at the fast corner then gets a small buffer
(``sg13g2_buf_1``) ahead of it, as long as the slow corner stays within
0.40 ns. Macros keep their clock, so a leaf that clocks a macro delays only its
registers. That round judges the slow corner from the fast one, so release 1.3
follows it with written rounds on its routed database, judged on extracted
arrivals at both corners in the func and bist modes: delay buffers leave the
branches that their routed wires made late at both corners, the driver of the
delay-line channels moves into the channel it serves, and the branches that
then come early take delay buffers again.

The clock-tree check reads the bounds from the table below.

=======  ==============  ===========  ===========  ============
Corner   Clock-to-Q      Hold         Hold         Skew bound
         (ns)            (ns)         uncertainty  (ns)
=======  ==============  ===========  ===========  ============
fast     0.139           -0.082       0.050        0.17
slow     0.299           -0.209       0.050        0.45
=======  ==============  ===========  ===========  ============

3. Schedule
===========

One sample per phase arrives every 112 cycles. Eight slots form a frame of 896
cycles, after which the filter bank has 16 new branch outputs per phase. The
table below gives the fixed windows of each unit. The detailed cycle plans are
in the unit sections.

========================  ===================================================
Unit                      Window
========================  ===================================================
adc_port                  words presented in slot cycle 0
impulse_blanker           slot cycles 1 to 7, phases A, B, C
notch section k           phase A in slot cycles 8 + 4k to 15 + 4k, B and C
                          in the two windows of eight cycles after it
filter_bank history       one write per phase per slot, see section 6.4
filter_bank MAC           frame cycles 64 to 831, phases interleaved
fft16                     from about frame cycle 840 to frame cycle 111 of
                          the next frame
preamble_correlator       once per frame and phase, after the bins arrive
band_buffer, framer       continuous
========================  ===================================================

4. Unit interfaces
==================

The units exchange the signals below inside the clk domain. A pulse is high for
one clk cycle. Every unit also receives ``clk`` and the clk-domain reset
``rst_n``.

4.1 Control of the datapath
---------------------------

``control_registers`` drives these signals to every datapath unit.

=============  =====  =======================================================
Signal         Width  Meaning
=============  =====  =======================================================
dp_active      1      processing enabled. Rises only in frame cycle 0, and
                      falls in frame cycle 0 or with ``dp_clear``. A unit
                      starts work on a new input only while it is 1, and
                      work already started is finished.
dp_clear       1      synchronous clear of all datapath state (per-phase
                      state, pointers, pipelines), high for 16 cycles
zero_active    1      the six history and delay-line macros are being
                      zeroed through their functional ports
zero_address   8      word written with zeros in this cycle
=============  =====  =======================================================

4.2 Register bus
----------------

``control_registers`` decodes host packets and drives one register bus. Each unit
keeps its own configuration and status registers in its address range
(section 9) and answers reads with a registered ``reg_rdata`` one cycle after
``reg_read``, which is zero for addresses outside its range. The bus never
stalls.

=============  =====  ======  ================================================
Signal         Width  Dir     Meaning
=============  =====  ======  ================================================
reg_address    8      out     register address
reg_wdata      16     out     write data
reg_write      1      out     write pulse
reg_read       1      out     read pulse
reg_rdata      16     in      read data of each unit, ORed by the control unit
=============  =====  ======  ================================================

4.3 Datapath streams
--------------------

The streams between datapath units are listed below.

======================================  =====================  ==========================================
Signals                                 From, to               Timing
======================================  =====================  ==========================================
sample_valid, sample_a/b/c [15:0]       adc_port to            slot cycle 0 of every slot, whether or
                                        impulse_blanker        not the datapath is active
blank_valid, blank_phase [1:0],         impulse_blanker to     pulses in slot cycles 8, 16 and 24 for
blank_data [15:0]                       notch cascade          A, B and C, data held for 8 cycles
clean_valid, clean_phase [1:0],         notch cascade to       three pulses a slot (A, B, C), all
clean_data [15:0]                       filter_bank            before slot cycle 92
bin_valid, bin_phase [1:0],             fft16 to band_buffer   24 pulses a frame, phase A bins 0 to 7,
bin_index [2:0], bin_re [15:0],         and                    then B, then C
bin_im [15:0]                           preamble_correlator
event_valid, event_phase [1:0],         preamble_correlator    one pulse per detection
event_band [1:0], event_frame [15:0]    to framer
detect_flags [2:0]                      preamble_correlator    one level per phase, retimed to adc_clk
                                        to top                 at the pads
======================================  =====================  ==========================================

Sample words are two's complement. ``clean_phase`` and ``bin_phase`` use 0, 1
and 2 for phases A, B and C, and ``event_band`` uses 0, 1 and 2 for CENELEC-A,
CENELEC-B and FCC.

4.4 Control handshakes
----------------------

The remaining unit signals are listed below.

=========================================  ==========================  ============================================
Signals                                    From, to                    Meaning
=========================================  ==========================  ============================================
quiesce_request, quiesce_grant             control_registers, framer   the framer raises the grant while it is
                                                                       between packets and starts no data packet
                                                                       while the request stays high
coef_request, coef_write,                  control_registers to        host access to the coefficient store,
coef_address [7:0], coef_wdata [15:0]      filter_bank                 held until ``coef_ack``
coef_ack, coef_rdata [15:0]                filter_bank to control      pulse when served, read data with it
response_valid, response_address [7:0],    control_registers to        one read response
response_data [15:0], response_full        framer                      queue full, the response is dropped
bist_start, bist_busy, bist_done,          control_registers, mbist,   BIST run, see section 8.2
bist_fail [9:0], status_valid              framer
=========================================  ==========================  ============================================

5. Memories
===========

Every SRAM is a kit macro behind a wrapper (``sram_256x16``, ``sram_256x32``,
``sram_256x48``) that registers ``A_DOUT`` in the cycle after the read, ties
``A_DLY`` to 1 and the bit masks to all ones. The read register has no enable
and no clock gate, so it loads after functional and BIST reads alike. When the
read enable and address are driven in cycle ``t``, the macro reads on the clock
edge that ends cycle ``t``, its output settles during cycle ``t + 1`` and the
wrapper's ``read_data`` register holds the word in cycle ``t + 2``.
Functional pins connect to the functional logic with no BIST multiplexer, and the
BIST pins connect only to that macro's collar. ``A_CLK`` and ``A_BIST_CLK`` are one
net.

==========================  =========================  ===================================
Instances                   Macro                      Use
==========================  =========================  ===================================
u_hist_a, u_hist_b,         RM_IHPSG13_1P_256x16_c2    filter-bank sample history per phase
u_hist_c                    _bm_bist
u_coef                      RM_IHPSG13_1P_256x16_c2    prototype coefficients, shared
                            _bm_bist
u_delay_a, u_delay_b,       RM_IHPSG13_1P_256x48_c2    correlator delay line per phase
u_delay_c                   _bm_bist
u_band_a, u_band_b,         RM_IHPSG13_1P_256x32_c2    band buffer per phase
u_band_c                    _bm_bist
==========================  =========================  ===================================

The ten wrappers and their collars are instantiated in the top module, so each
macro's functional port is wired to the unit that uses it.

6. Operation
============

6.1 Start
---------

SRAM contents are undefined after power-up and after BIST. The datapath is
therefore held (``dp_active`` = 0) until the host has loaded the coefficients and
set the run bit. When the run bit is set, or when a datapath reset ends with the
run bit set, ``zero_active`` is high for 256 cycles while every word of the
three history and three delay-line macros is written with zeros. Processing then
begins in the next frame cycle 0, and the frame number of that frame is kept in
the ``START_FRAME`` register. The first sample processed is therefore sample
``8 * START_FRAME`` in the numbering of section 2.3. After ``rst_n`` or a
datapath reset the reference model starts from zero state at that sample. A
start after a stop keeps the state of the blanker (total, warm, hold, run) and
of the notch sections (a, x1, x2, y1, y2) from the last processed sample,
because only ``rst_n`` and ``dp_clear`` clear it, while the history, the delay
line, the FFT parity and the correlator still start from zero. Clearing the run
bit stops processing at the next frame cycle 0.

6.2 Datapath reset
------------------

The datapath reset is a self-clearing bit of the control register. It takes effect
only when the framer is between packets (``quiesce_grant``), so a packet in flight
is finished. ``dp_clear`` is then high for 16 cycles. It clears every datapath
unit, the band buffers and the framer's data path, and leaves the registers,
``host_rx``, the inbound FIFO, the framer's arbiter and ``link_tx`` alone. With the
run bit set, zeroing and a new start follow as in section 6.1.

6.3 Resets
----------

``rst_n`` asserts every reset at once. Each clock domain leaves reset through its
own two-stage synchronizer, and the reset of each domain is described below.

==============  ===================================================================
Reset           Effect
==============  ===================================================================
rst_n (clk)     all clk, adc_clk and link_clk registers, the timebase and the
                dividers, which restart from zero
rst_n (hclk)    ``host_rx``. A packet already in flight when it ends is ignored,
                and capture waits for the next rising edge of ``hvalid``
inbound FIFO    reset only by ``rst_n``, on both sides, asynchronously
datapath reset  section 6.2
==============  ===================================================================

The minimum ``rst_n`` pulse is 160 ns. Both synchronizers clear asynchronously,
so the reset itself needs no clock edge, and the pulse is set by the reset
checks. It spans eight ``hclk`` periods (20 ns) and more than 21 ``clk``
cycles, the reset length that the mutant proofs assume. No port accepts a
transfer while the logic behind it is in reset.

6.4 Filter-bank history writes
------------------------------

The history of each phase is written once per slot, in a fixed cycle that never
meets a MAC read of the same macro. Details are in the filter-bank section.

7. Units
========

.. include:: spec/adc_port.rst
.. include:: spec/impulse_blanker.rst
.. include:: spec/notch.rst
.. include:: spec/filter_bank.rst
.. include:: spec/fft16.rst
.. include:: spec/preamble_correlator.rst
.. include:: spec/band_buffer_framer.rst
.. include:: spec/host_control.rst
.. include:: spec/mbist.rst

8. Test
=======

8.1 Scan
--------

Scan is full and muxed, in four chains from ``scan_in[i]`` to ``scan_out[i]``,
balanced within 2% and stitched in placement order. Every flop is in a chain,
the ``lclk`` retiming flop included, and no chain ends on the first stage of a
synchronizer. The small domains (``hclk``, ``adc_clk``, ``link_clk``) lead the
chains. A lockup latch (``sg13g2_dllrq_1``) stands where a chain changes clock
domain, open while the launching clock is low, and where it changes clock edge,
open in the half period before capture. The routed layout has chains of
1,619, 1,619, 1,619 and 1,618 flops with five lockup latches. Clock gates are
``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper with the test enable on
``scan_en``, at every register bank with a load enable of eight bits or more.

The test protocol holds ``rst_n`` static. The chip is reset in functional
mode with a pulse of at least 160 ns, ``rst_n`` is then held high, and
``test_mode`` rises. ``rst_n`` stays high for the whole test session, through
every shift and capture cycle, and ``test_mode`` falls before the next reset.
The asynchronous resets that the bypass takes from ``rst_n`` are therefore
constant in test, the ``shift`` constraints hold ``rst_n`` at 1, and scan does
not test the reset pins of the flops or the reset bypass.

8.2 Memory BIST
---------------

One March C- controller runs {up or down (w0); up (r0, w1); up (r1, w0); down
(r0, w1); down (r1, w0); up or down (r0)} on all ten macros in parallel, one
operation a cycle, 2,560 operations in all. Details are in the BIST section.

9. Register map
===============

The register map and packet formats are in the interface specification. The
address ranges are given to the units as follows.

===========  ======================
Range        Unit
===========  ======================
0x00-0x0F    control_registers
0x10-0x1F    impulse_blanker
0x20-0x4F    notch cascade
0x50-0x5F    filter_bank, fft16
0x60-0x7F    preamble_correlator
0x80-0x8F    framer, band_buffer
===========  ======================

10. Floorplan and budgets
=========================

.. include:: spec/floorplan.rst
