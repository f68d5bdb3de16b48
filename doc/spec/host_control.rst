7.8 Host link and control
-------------------------

Host packets are captured on ``hclk`` by ``host_rx``, assembled into commands
and passed into the clk domain through a four-entry asynchronous FIFO with Gray
pointers. ``control_registers`` takes one command at a time from the FIFO,
drives the register bus, keeps the control registers of the interface
specification (section 5.1), answers reads through the framer and runs the
datapath start, stop and reset sequences. ``clock_reset`` provides the clocks,
the reset of each domain and the timebase.

7.8.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` is ``refclk`` itself. The two divided clocks are registers on ``clk``,
each followed by a clock buffer (``u_adc_clk_buffer``, ``u_link_clk_buffer``)
whose output is the source of the generated clock, and by a test clock mux.
``hclk`` passes through a test clock mux of its own. The clk-domain phase
signals below let clk logic hand data to the divided clocks without a race.

==============  ===================================================================
Signal          Behaviour
==============  ===================================================================
adc_clk         high for 3 clk cycles and low for 4, rising at the end of every
                cycle whose ``slot_cycle`` is a multiple of 7. Forwarded as
                ``adc_sclk``
adc_phase       high in the clk cycle that ends with an ``adc_clk`` rise
link_clk        high in the clk cycles with an even ``slot_cycle``, rising at the
                end of every cycle with an odd ``slot_cycle``
link_phase      high in the clk cycle that ends with a ``link_clk`` rise
lclk            inverse of ``link_clk``, retimed on the falling edge of ``clk``,
                so it rises at the falling ``clk`` edge in the middle of every
                cycle with an odd ``slot_cycle``, 1.5 clk periods after
                ``link_clk`` rises
==============  ===================================================================

With ``test_mode`` at 1, ``adc_clk``, ``link_clk`` and ``hclk`` are all replaced
by ``refclk``, and both domain resets are taken from ``rst_n`` directly, so scan
shift and capture see every flop on one clock with a reset controlled from the
pin. ``adc_sclk`` then follows ``refclk``.

Each domain leaves reset through its own two-stage synchronizer. The clk reset
ends on the second ``clk`` rising edge after ``rst_n`` rises, or on the third if
``rst_n`` rises within the setup window of an edge, and the hclk reset ends in
the same way on ``hclk``. The domains are listed below.

==================  ===============================================================
Reset               Registers
==================  ===============================================================
clk reset           timebase, dividers, ``lclk``, ``adc_port`` (including its
                    ``adc_clk`` registers), the FIFO read side,
                    ``control_registers``, ``mbist`` and its collars, every
                    datapath unit, the framer and ``link_tx``
hclk reset          ``host_rx`` capture and packet assembly, the FIFO write side
==================  ===============================================================

The reset values that a testbench sees at the clk domain's outputs are:
``adc_sclk`` and ``link_clk`` low, ``lclk`` high, ``slot_cycle`` 105,
``slot_index`` 6, ``frame_number`` ``0xFFFF``, every register of section 5.1 at
its reset value and the FIFO empty. ``FRAME_NUMBER`` therefore reads ``0xFFFF``
for the first 119 clk cycles after the clk reset ends and 0 after that.

The FIFO is reset only by ``rst_n``, the write side with the hclk reset and the
read side with the clk reset, and never by the datapath reset. Because
``rst_n`` asserts both resets together, a domain is in reset alone only while
the two synchronizers release at different times, or while one clock is
stopped. While the hclk domain is in reset, ``hvalid`` is ignored and nothing
is written into the FIFO. While the clk domain is in reset, nothing is read
from the FIFO. If ``hclk`` runs while ``refclk`` is stopped, the first four
complete packets wait in the FIFO and later ones are lost, which the FIFO's
overflow assertion reports. The minimum ``rst_n`` pulse is the 160 ns of
section 6.3.

7.8.2 Inbound packets
~~~~~~~~~~~~~~~~~~~~~

``hvalid`` and ``hdata`` are captured in port registers on every ``hclk``
rising edge. A packet starts when ``hvalid`` is sampled high on an edge after an
edge on which it was sampled low. Both port registers of ``hvalid`` leave reset
as if ``hvalid`` had been high, so a packet already in flight when the hclk
reset ends is ignored until ``hvalid`` has been sampled low once. The first
packet after a reset is taken if its first nibble is sampled on or after the
second ``hclk`` edge that follows the end of the hclk reset. In practice a host
that waits five ``hclk`` periods after ``rst_n`` rises is always heard.

Each packet becomes one FIFO entry ``{kind, address, data}``, written on the
``hclk`` edge after the one that samples the deciding nibble. The entries are
listed below.

========  ========================================================================
Kind      Written when
========  ========================================================================
write     the seventh nibble of a packet with opcode 0x1 is sampled
read      the third nibble of a packet with opcode 0x2 is sampled (data 0)
error     the opcode nibble is neither 0x1 nor 0x2, or ``hvalid`` is sampled low
          before the last nibble (address and data 0)
========  ========================================================================

Nibbles after the last one of a packet are ignored until ``hvalid`` is sampled
low. A packet with an unknown opcode gives one error entry however long it is.

The write pointer is Gray coded and crosses into clk through two-stage
synchronizers, as does the read pointer in the other direction. A new entry is
visible to ``control_registers`` two or three ``clk`` edges after the ``hclk``
edge that writes it. A command occupies ``control_registers`` for two to four
clk cycles, or up to seven for a coefficient access, while the host needs at
least 40 ns for a packet, so the FIFO holds one entry in normal operation and
never overflows while both clocks run.

7.8.3 Command processing
~~~~~~~~~~~~~~~~~~~~~~~~

``control_registers`` pops an entry in a cycle ``t`` in which it is idle and
the FIFO is not empty, and decodes it in cycle ``t + 1``. The register bus is
driven from the popped entry, so ``reg_address`` and ``reg_wdata`` stay valid
until the next pop. The sequences are given below in clk cycles from ``t``.

=====================================  =============================================================
Command                                Sequence
=====================================  =============================================================
write                                  ``reg_write`` high in ``t + 2``. The control registers and
                                       every unit take the write at the end of ``t + 2``. Next pop
                                       in ``t + 3`` at the earliest
read                                   ``reg_read`` high in ``t + 2``, unit read data in ``t + 3``,
                                       ``response_valid`` with the address and the OR of all read
                                       data in ``t + 4``. Next pop in ``t + 4``
error                                  ``PACKET_ERRORS`` counts at the end of ``t + 1``. Next pop in
                                       ``t + 2``
``COEF_DATA`` write or read            ``coef_request`` high from ``t + 2`` until the cycle of
                                       ``coef_ack``, with ``coef_address`` = ``COEF_ADDRESS`` and
                                       ``coef_write`` and ``coef_wdata`` from the command.
                                       ``COEF_ADDRESS`` increments at the end of the ``coef_ack``
                                       cycle, and a read is answered with ``coef_rdata`` in the
                                       cycle after ``coef_ack``. No bus pulse is issued
``COEF_DATA`` during BIST              refused in ``t + 1``: ``COEF_REFUSED`` counts,
                                       ``COEF_ADDRESS`` is unchanged and a read is answered with
                                       0x0000 in ``t + 2``
=====================================  =============================================================

BIST, for the refusal above, lasts from the cycle of the ``bist_start`` pulse
until ``bist_busy`` falls. A coefficient access that is already under way when
a BIST start is pending is finished first, because the start never takes effect
during one.

A response is offered to the framer in exactly one cycle. If ``response_full``
is high in that cycle, ``response_valid`` stays low and the response is counted
in ``RESPONSE_DROPS`` instead.

The counters ``PACKET_ERRORS``, ``RESPONSE_DROPS`` and ``COEF_REFUSED`` are
16 bits wide, saturate at ``0xFFFF`` and are cleared by a write of any value.
Each counts only in a sequencer state that issues no register write (the
decode of an error or a refused access, the response cycle of a read), so an
event never meets a clearing write.

``REVISION`` (0x0B) is a constant of ``control_registers`` that reads 0x0013,
with the major release number 1 in bits 7:4 and the minor number 3 in bits
3:0. Writes leave it unchanged. Release 1.2 reads 0x0012, and in releases 1.0
and 1.1 the address is unused and reads 0.

7.8.4 Datapath start and stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write that sets ``RUN`` while the datapath is stopped and drained starts the
sequence below. Cycle ``w`` is the cycle of the write's ``reg_write`` pulse.

=============================  ================================================================
Step                           Timing
=============================  ================================================================
zeroing                        ``zero_active`` high from ``w + 2`` for 256 cycles, with
                               ``zero_address`` counting 0 to 255
processing                     ``dp_active`` high from the first frame cycle 0 that is at least
                               two cycles after the last zeroing cycle. ``START_FRAME`` holds
                               the number of that frame
=============================  ================================================================

A write that clears ``RUN`` stops the datapath at the next frame cycle 0, where
``dp_active`` is low. That is ``w + 1`` when ``w`` is frame cycle 895. Work
already started finishes. Setting ``RUN`` again before
that frame cycle 0 cancels the stop, and the datapath runs on without a new
start. Once the stop has taken effect, a new start waits until two more frames
have begun, so that the work in flight has drained. If the stop took effect in
frame cycle 0 of frame ``f``, zeroing begins at the later of ``w + 2`` and
frame cycle 1 of frame ``f + 2``. After a reset, a datapath reset or BIST the datapath counts as
drained. Clearing ``RUN``
during zeroing or waiting stops the sequence at once, and setting it again
restarts the zeroing from word 0.

During BIST (from the ``bist_start`` pulse until ``bist_busy`` falls) writes to
``RUN`` are ignored and ``RUN`` reads 0.

7.8.5 Datapath reset and BIST start
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``DP_RESET`` and ``BIST_START`` are W1 bits. A write with either bit set makes
the request pending, shown in ``STATUS.QUIESCE_PENDING`` until it takes effect
in cycle ``a`` (the bit reads 0 during the clear that follows), and raises
``quiesce_request`` from the cycle after the write. The request takes effect in
the first cycle ``a`` in which it has been high for at least one earlier cycle,
``quiesce_grant`` is high and no coefficient access is under way. From ``a + 1``
the sequence below runs.

===============================  ==================================================================
Signal                           Behaviour
===============================  ==================================================================
dp_clear                         high from ``a + 1`` for 16 cycles
dp_active, zero_active           low from ``a + 1``
quiesce_request                  high until the last ``dp_clear`` cycle, then low unless another
                                 request is pending
bist_start (BIST start only)     one-cycle pulse in ``a + 1``, which also clears ``RUN``
restart (``RUN`` set)            ``zero_active`` rises two cycles after the last ``dp_clear``
                                 cycle and the start of section 7.8.4 follows. A write that
                                 sets ``RUN`` while ``dp_clear`` is high starts the zeroing at
                                 the same cycle
===============================  ==================================================================

A request written while ``dp_clear`` is high takes effect after that clear ends.
Both bits in one write give one clear with the BIST start. ``BIST_START`` is
ignored while BIST runs. A ``DP_RESET`` during BIST clears the held datapath
and does not disturb the BIST run.

7.8.6 Testbench checks
~~~~~~~~~~~~~~~~~~~~~~

The RTL asserts the conditions below, and a testbench should report any
assertion failure.

==============================================  ========================
Assertion                                       Module
==============================================  ========================
no write into a full command FIFO               ``async_fifo``
never ``reg_write`` with ``reg_read``           ``control_registers``
never ``zero_active`` with ``dp_active``        ``control_registers``
never ``coef_request`` while ``bist_busy``      ``control_registers``
never a BIST read and write in one cycle        ``mbist_collar``
==============================================  ========================
