7.7 Band buffer, framer and link
--------------------------------

The channel words of every phase are held in that phase's band macro until the
framer sends them. ``band_buffer`` writes the 24 bins of a frame as they leave
``fft16`` and offers each phase's frame once its eighth bin is written. The
``framer`` builds the packets of the interface specification (section 4) in the
clk domain, one byte every two clk cycles, and ``link_tx`` drives ``lvalid`` and
``ldata`` from registers on ``link_clk``. The framer also holds the detection
events, the BIST status and the read responses until the link takes them.

7.7.1 Band buffer
~~~~~~~~~~~~~~~~~

A word is ``{bin_re, bin_im}``, 32 bits. Each 256-word macro holds 32 frames of
eight words, and word ``k`` of frame slot ``s`` is at address ``8 s + k``. Each
phase has its own write slot, read slot and frame count. The bins are registered
once beside the macros, so a bin is written one cycle after its ``bin_valid``.
The write of bin 7 commits the frame, which advances the write slot and raises
the frame count, so a phase's frame is offered only when all eight words are in
the macro.

The frame number of a committed frame is taken from the timebase. The bins of
frame ``f`` are computed from the history at the end of frame ``f`` during frame
``f + 1``, and leave ``fft16`` between frame cycle 832 of frame ``f + 1`` and
frame cycle 112 of frame ``f + 2``. A frame committed while ``slot_index`` is 4
or more therefore gets ``frame_number - 1``, and one committed while it is below
4 gets ``frame_number - 2``. Only the low four bits are kept, as the sequence of the
oldest frame of each phase (``frame_sequence``). The frames of one phase that
wait together are consecutive, because a frame is committed every 896 cycles
and the buffer never holds a frame across a stop of the datapath (see the
occupancy below).

Reads come from the framer with ``read_request``, ``read_phase`` and
``read_index`` and address word ``read_index`` of that phase's oldest frame.
Each macro takes one access a cycle. A write always goes ahead, and a read that
meets a write to the same macro waits (``read_accept`` low) until the next cycle
without one. The word of an accepted read is on ``read_data`` two cycles after
the accept, in the wrapper's read register. The read of word 7 releases the
frame, which advances the read slot, lowers the frame count and steps the
sequence of the oldest frame.

A phase's frame is sent within about 230 cycles of its last bin (its own packet
and at most the two other phases' packets and one short packet ahead of it),
while its next bins come 896 cycles after its last ones. The buffer therefore
holds at most one frame per phase in operation, far from the 32 that fit. The
assertion ``no_overflow`` checks that a frame is never committed into a full
phase.

``dp_clear`` and ``bist_start`` clear the slots and counts of all three phases.
``frame_ready`` is held low in every cycle of a clear, because ``bist_start``
can follow the end of the quiesce request by one cycle and the framer must not
start a fetch from a frame that is being cleared.

7.7.2 Byte timing
~~~~~~~~~~~~~~~~~

The framer advances its byte stream on ``link_phase``, the clk-domain signal
of ``clock_reset`` that is high in the clk cycle ending with a ``link_clk``
rise. The framer's byte register (``link_byte_valid``, ``link_byte``) loads at
the end of every clk cycle in which ``link_phase`` is low. It is therefore
stable through the following cycle, at whose end ``link_tx`` samples it on the
rising edge of ``link_clk``. The crossing from ``clk`` to ``link_clk`` is
synchronous, and the path from the byte register to the port registers is
timed as one clk period. A byte reaches ``ldata`` one clk cycle after the
framer loads it, and the receiver samples it on the next ``lclk`` rise, 1.5 clk
periods later.

7.7.3 Packets and arbitration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The framer starts a packet only while no packet is in flight and the previous
packet's CRC byte has been followed by one idle byte, so ``lvalid`` is low for
at least one ``lclk`` period between packets. It chooses at the start of a
packet in the order data, events, status, responses, and then sends the packet
in consecutive bytes. A complete frame in the band buffer counts as a waiting
data packet from the cycle in which it is offered, and it holds back the other
types while its first word is fetched. Among phases with a complete frame,
phase A goes first, then B, then C. Each packet's CRC covers the header and
the payload, and the CRC byte follows the last payload byte.

A data packet's words are fetched into a two-word queue while the packet is
sent, so that every read has 16 clk cycles from its request to the byte that
needs it. A read can thus wait out a burst of up to 12 writes to the same macro.
The first word of the next frame is fetched while the framer is idle or
finishing the previous packet. The assertion ``word_in_time`` checks that a word
is never due before it is in the queue.

The queues and their behaviour when full are listed below.

=============  =======  ===================================================  ==============================================
Queue          Entries  Filled by                                            When full
=============  =======  ===================================================  ==============================================
event          8        ``event_valid`` with phase, band and frame           the event is dropped and counted in
                                                                             ``EVENT_DROPS``
response       16       ``response_valid`` with address and data             ``response_full`` is high and
                                                                             ``control_registers`` drops the read
status         1        ``status_valid`` with ``bist_done`` and              a later ``status_valid`` replaces the
                        ``bist_fail``                                        waiting status
=============  =======  ===================================================  ==============================================

Eight entries hold all but one of the nine detections (three band plans on
three phases) that can arrive in one frame. Events leave at one per six link cycles when no data packet
is due, so the queue empties within a frame. An event packet's sequence field
is ``event_frame`` mod 16. The response sequence counts the response packets
sent since the clk reset, mod 16, and the first one carries 0. The status
packet carries the ``bist_done`` and ``bist_fail`` values sampled with
``status_valid``.

``EVENT_DROPS`` is cleared by a write of any value. From release 1.2 an event
dropped in the cycle of the clearing write is counted, so the counter reads 1
afterwards. In releases 1.0 and 1.1 the clear won and that drop was not
counted.

The three data packets of a frame take 3 x 35 = 105 of its 448 link cycles,
with ``lvalid`` high in 102 of them (22.8%). The remaining 343 link cycles take
up to 57 short packets of six link cycles.

7.7.4 Quiesce and clears
~~~~~~~~~~~~~~~~~~~~~~~~

The datapath reset and the BIST start take effect only between packets.
``control_registers`` raises ``quiesce_request`` and keeps it high until its
action has begun. While ``quiesce_request`` or ``dp_clear`` is high the framer
starts no packet of any type and drops a fetch that is not part of a packet in
flight. ``quiesce_grant`` is a register. It is high in cycle ``t + 1`` when
``quiesce_request`` is high in cycle ``t`` and no packet is in flight after
cycle ``t``, and it stays high for as long as the request does. A packet in
flight when the request rises is finished with its CRC.

``dp_clear`` empties the event queue and, through the band buffer, every
waiting frame. It leaves the response queue, the waiting status, the response
sequence and ``EVENT_DROPS`` as they are. ``bist_start`` clears only the band
buffer. The clk reset clears everything, including a packet in flight, whose
remaining bytes are not sent. The assertion ``clear_between`` checks that
``dp_clear`` never meets a packet in flight.

7.7.5 Ports
~~~~~~~~~~~

The ports of the three units are listed below.

``band_buffer``:

============================  =====  ======  =================================================
Port                          Width  Dir     Meaning
============================  =====  ======  =================================================
clk, rst_n, scan_en           1      in      common unit ports
slot_index                    3      in      timebase
frame_number                  4      in      low four bits of the timebase frame number
dp_clear, bist_start          1      in      clear all phases
bin_valid                     1      in      bin from ``fft16``
bin_phase                     2      in      phase of the bin
bin_index                     3      in      channel 0 to 7
bin_re, bin_im                16     in      bin value
frame_ready                   3      out     a whole frame of phase A, B, C is waiting
frame_sequence                3x4    out     frame number mod 16 of each phase's oldest frame
read_request                  1      in      read a word of the oldest frame
read_phase                    2      in      phase to read
read_index                    3      in      word to read
read_accept                   1      out     the read is taken in this cycle
read_data                     32     out     word of the read accepted two cycles earlier
band_X_write_enable           1      out     macro ``u_band_X`` (X = a, b, c)
band_X_read_enable            1      out
band_X_address                8      out
band_X_write_data             32     out
band_X_read_data              32     in      wrapper read register
============================  =====  ======  =================================================

``framer``:

============================  =====  ======  =================================================
Port                          Width  Dir     Meaning
============================  =====  ======  =================================================
clk, rst_n, scan_en           1      in      common unit ports
link_phase                    1      in      high in the cycle ending with a ``link_clk`` rise
dp_clear                      1      in      datapath reset
reg_address                   8      in      register bus
reg_write, reg_read           1      in
reg_rdata                     16     out     registered, 0 outside ``EVENT_DROPS``
frame_ready, frame_sequence   3, 12  in      from ``band_buffer``
read_request                  1      out     to ``band_buffer``
read_phase, read_index        2, 3   out
read_accept                   1      in
read_data                     32     in
event_valid                   1      in      detection from ``preamble_correlator``
event_phase, event_band       2, 2   in
event_frame                   16     in
status_valid                  1      in      send a status packet
bist_done                     1      in
bist_fail                     10     in
response_valid                1      in      read response from ``control_registers``
response_address              8      in
response_data                 16     in
response_full                 1      out     the response queue holds 16 entries
quiesce_request               1      in      handshake of section 7.7.4
quiesce_grant                 1      out
link_byte_valid, link_byte    1, 8   out     byte register, to ``link_tx``
============================  =====  ======  =================================================

``link_tx``:

============================  =====  ======  =================================================
Port                          Width  Dir     Meaning
============================  =====  ======  =================================================
link_clk                      1      in      from ``clock_reset``
rst_n                         1      in      clk-domain reset
link_byte_valid, link_byte    1, 8   in      framer byte register
lvalid, ldata                 1, 8   out     to the pads, reset low
============================  =====  ======  =================================================
