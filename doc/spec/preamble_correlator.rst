7.6 Preamble correlator
-----------------------

The preamble correlator looks for the G3-PLC preamble of three band plans on
every phase: CENELEC-A (band 0), CENELEC-B (band 1) and FCC (band 2). The
preamble is eight identical SYNCP symbols followed by one and a half SYNCM
symbols, with SYNCM = -SYNCP. Each band correlates its channel group with
itself one symbol earlier. The real part of that correlation rises to the
energy over the SYNCP symbols and falls to minus the energy at the SYNCM. A
detection needs both, so a steady tone, which is periodic at every lag, is
never reported. The nine streams (three phases by three bands) share one 8x8
multiplier and one window and decision path, which they use one at a time, and
each phase has its own 256x48 delay macro (``u_delay_a``, ``u_delay_b``,
``u_delay_c``).

7.6.1 Band plans
~~~~~~~~~~~~~~~~

The figures below follow from the G3-PLC symbol definitions. A symbol of 256
samples is counted at the channel rate of 150 kS/s, one channel sample per
frame.

=========  ========  ==========  ==============================  ========  ============  ========
Band plan  Sampling  Tone step   Tones                           Symbol    Lag (frames)  Channels
=========  ========  ==========  ==============================  ========  ============  ========
CENELEC-A  400 kS/s  1.5625 kHz  23 to 58 (35.9 to 90.6 kHz)     640 us    96            1
CENELEC-B  400 kS/s  1.5625 kHz  63 to 78 (98.4 to 121.9 kHz)    640 us    96            1 and 2
FCC        1.2 MS/s  4.6875 kHz  33 to 104 (154.7 to 487.5 kHz)  213.3 us  32            2 to 6
=========  ========  ==========  ==============================  ========  ============  ========

A symbol holds a whole number of cycles of every channel centre (48 of 75 kHz
in 640 us, 16 in 213.3 us) and both lags are even, so the output of every
channel, after the rotation of section 7.5, repeats with the symbol. The
default groups are channel 1 for CENELEC-A, channel 2 for CENELEC-B and
channels 3 to 6 for FCC, which are disjoint.

7.6.2 Channel group
~~~~~~~~~~~~~~~~~~~

For each phase and band the bins of the group (``CHANNELS`` bit ``i`` set for
bin ``i``) are summed into 19-bit I and Q values as the bins arrive. After bin 7
each sum is shifted right by ``SHIFT`` (arithmetic, rounding toward minus
infinity) and saturated to 8 bits (-128 to 127). These are the current samples
``r = (I, Q)`` of the three bands.

One adder pair serves the three bands. It adds a bin to the sum of band 0 in the
cycle of ``bin_valid`` and to the sums of bands 1 and 2 in the two cycles after
it, so the bin stream must hold each bin for at least three cycles (section
7.5.3). Each final sum is shifted and saturated in the cycle after its bin 7
addition, so the current samples of a phase are complete four cycles after its
bin 7.

7.6.3 Delay line
~~~~~~~~~~~~~~~~

Each delay macro holds one 48-bit word per frame, laid out as below.

=======  ==============  =======  ==============
Bits     Field           Bits     Field
=======  ==============  =======  ==============
7:0      CENELEC-A I     31:24    CENELEC-B Q
15:8     CENELEC-A Q     39:32    FCC I
23:16    CENELEC-B I     47:40    FCC Q
=======  ==============  =======  ==============

A write pointer common to the three macros is cleared by ``dp_clear`` and
during zeroing and advances by one after the phase C word of each frame. The
word of a frame is written at the pointer, and band ``b`` reads its delayed
sample ``d = (Id, Qd)`` at ``pointer - L(b)`` (modulo 256), which is the word
written ``L(b)`` frames earlier. While ``zero_active`` is high every delay
macro is written with 0 at ``zero_address`` and the sequencer is stopped.

7.6.4 Windows
~~~~~~~~~~~~~

Per phase and band two first-order recursive windows are kept, each as 64
times the mean (six fraction bits). With ``w`` = ``WINDOW`` of the band,

.. code-block:: text

   c = I * Id + Q * Qd                       (17 bits, signed)
   e = I * I + Q * Q                         (16 bits, unsigned)
   Pc = Pc + (((c << 6) - Pc) >> w)          (23 bits, signed)
   Pe = Pe + (((e << 6) - Pe) >> w)          (22 bits, unsigned)

with arithmetic shifts. The windows of a phase and band start from 0 after
``rst_n``, ``dp_clear`` or zeroing.

The time constant ``2^w`` is chosen from the SYNCM. At lag L, exactly L frames
of the SYNCM give ``c = -e``, and ``Pc`` must fall below ``-t Pe`` within them.
From the plateau this takes ``2^w ln(2 / (1 - t))`` frames, 1.39 ``2^w`` for
the threshold ``t`` = 0.5. The defaults ``w`` = 5 for CENELEC (44 of 96
frames) and ``w`` = 4 for FCC (22 of 32 frames) leave margin, while a longer
window would not.

7.6.5 Detection
~~~~~~~~~~~~~~~

After the window update of a phase and band, with ``T`` = ``THRESHOLD``
(``t = T / 16``), the conditions below are evaluated.

==============  =============================================================
Condition       Definition
==============  =============================================================
energy          ``Pe >> 6`` at least ``FLOOR``
plateau         energy, and ``16 Pc > T Pe``
reversal        energy, and ``16 Pc < -T Pe``, and for CENELEC-A only the
                guard ``Pe(A) > Pe(B) << MARGIN``, where ``Pe(B)`` is the
                CENELEC-B energy of the same phase from the previous frame
ready           ``L`` not 0, and counted from the last ``rst_n``,
                ``dp_clear``, zeroing or write of the band's ``LAG``
                register, the update of the ``j``-th frame since then,
                counted from 0, is ready when ``j`` is at least
                ``L + 4 * 2^w``
==============  =============================================================

Each phase and band has a state (SEARCH, QUALIFIED, WAIT) and an 8-bit frame
count, both cleared with the windows. The state changes once per frame as
listed below. A band that is not ready is held in SEARCH with count 0 and
reports nothing, so nothing is reported before L frames have filled the delay
line and the window has settled.

==========  ==========================================================================
State       Next state
==========  ==========================================================================
SEARCH      plateau: count + 1, and QUALIFIED with count 0 when count + 1 is at
            least ``QUALIFY``. Otherwise count 0
QUALIFIED   reversal: event, SEARCH. No plateau: WAIT. Count 0 in every case
WAIT        reversal: event, SEARCH with count 0. Plateau: QUALIFIED with count 0.
            Otherwise count + 1, and SEARCH with count 0 when count + 1 is at
            least ``L``
==========  ==========================================================================

A ``QUALIFY`` of 0 therefore acts as 1, and a smaller value written during a
count acts at the next frame.

``QUALIFY`` sets the length of the SYNCP plateau that must be seen. A CENELEC
preamble gives about seven symbols (672 frames) of plateau at lag 96. The FCC
preamble also reaches channel 2 (154.7 to 187.5 kHz) and repeats at 96 frames,
so it gives the CENELEC-B band a plateau of at most 160 frames followed by a
reversal. The default ``QUALIFY`` of 192 for both CENELEC bands rejects it. For
FCC the plateau is about 200 frames and the default is 96.

The CENELEC-B preamble falls mostly into channel 1, so without the guard it
would also be reported as CENELEC-A. In the reference model, with the G3-PLC
CENELEC-B preamble at the reset values, it gives a CENELEC-A energy of 1.58
times the CENELEC-B energy without notches and 2.06 times with four notch
sections (the section at 112.5 kHz takes part of channel 2), while a CENELEC-A
preamble gives a ratio of several hundred. The default ``MARGIN`` of 3 asks for
a ratio above 8, which rejects a CENELEC-B preamble through a channel tilt of
about 5.9 dB, not more. A CENELEC-A preamble is accepted while its channel 1 power is 9
dB or more above the channel 2 noise. With ``MARGIN`` = 0 the reference model
reports a CENELEC-B preamble in both bands.

7.6.5.1 Tilt guard (release 1.1)
''''''''''''''''''''''''''''''''

A line attenuates channel 2 more than channel 1, and a CENELEC-B preamble then
passes the ratio test of the guard. By the time its SYNCM arrives, however,
CENELEC-B has qualified on the same preamble. Release 1.1 therefore refuses the
CENELEC-A reversal of a phase while either condition below holds and ``Pe(A)``
is at most ``Pe(B) << TILT``, with the same ``Pe(A)`` and ``Pe(B)`` as the
``MARGIN`` guard.

==========  ====================================================================
Condition   Definition
==========  ====================================================================
waiting     the CENELEC-B stream of the phase is in WAIT, as the previous frame
            left it
held        the CENELEC-B stream of the phase has reported an event since the
            CENELEC-A stream of the phase was last in SEARCH
==========  ====================================================================

The held flag of a phase is set by a CENELEC-B event and cleared when the
CENELEC-A stream of the phase ends its frame update in SEARCH, whether or not
it is ready, and by ``rst_n``, ``dp_clear`` and zeroing. Band 0 is handled
before band 1 in a frame, so a CENELEC-B event first acts on CENELEC-A in the
next frame. ``TILT`` is bits 6:4 of ``CORR_MARGIN`` with a reset value of 6, a
ratio of 64 (18 dB). With ``TILT`` at most ``MARGIN`` the tilt guard cannot
change a decision, so a host that writes ``CORR_MARGIN`` with bits 6:4 at 0
gets the release 1.0 behaviour.

A CENELEC-B preamble whose tones below the channel 1 and 2 crossover (112.5
kHz) are raised by 0 to 20 dB was run through the reference model at the reset
values with eight seeds a step (``model/tilt_sweep.py``). Release 1.0 reports
it as CENELEC-A at 1 to 3, 7 to 14 and 16 to 20 dB, and release 1.1 at no
step, while CENELEC-B detects it at every step. The tilt reached in the model
is therefore the whole 20 dB of the sweep. The guard stops acting where
CENELEC-B no longer qualifies on the preamble, and where ``Pe(A)`` exceeds 64
times ``Pe(B)`` during the reversal. The highest ratio seen in the sweep at a
reversal was 12.9 dB. At half the reset lags, which the testbench's tilt
cases use, CENELEC-B lost the preamble in 3 of 24 runs at 19 dB, because the
SYNCM transient of the raised channel 1 holds its correlation near zero for
longer than its ``L`` frames of WAIT, and CENELEC-A then reported it. With channel 2
noise from 125 to 175 kHz the CENELEC-A preamble was accepted in exactly the
same runs under both releases, ten seeds at each of ten levels, so the tilt
guard costs no CENELEC-A sensitivity.

Beside a steady tone in channel 2 (the guard case), CENELEC-B stays QUALIFIED
and never waits, so the tilt guard does not act and CENELEC-A is accepted as in
release 1.0 while ``Pe(A)`` exceeds ``Pe(B) << MARGIN``, the tone counting in
``Pe(B)``. When a CENELEC-A and a CENELEC-B preamble arrive together on one
phase and CENELEC-B qualifies first, CENELEC-A is reported only where its
energy exceeds 64 times that of channel 2.

An event sets the detect flag of its phase (``DETECT_FLAGS``, cleared by
writing 1 to its bit). From release 1.2 the detection wins over a write that
clears the flag in the same cycle, so the flag is set and the ``detect`` pin of
the phase goes or stays high. In releases 1.0 and 1.1 the clear won, and the
flag and the pin lost that detection although its event was sent. The event
goes out on ``event_valid`` with ``event_phase``, ``event_band`` and
``event_frame``, which is the frame number of the bins (latched at bin 0 of
phase A, minus one).

7.6.6 Schedule
~~~~~~~~~~~~~~

The bins of a phase arrive spread over 36 cycles, and the run of a phase starts
four cycles after its bin 7. A run handles bands 0, 1 and 2 in turn, 16 cycles
(beats) each, so it takes 48 cycles and ends before the run of the next phase,
which starts 56 cycles later. The beats of one band are listed below.

=========  ========================================================================
Beat       Work
=========  ========================================================================
0          read address ``pointer - L(b)`` registered
1          delay read
3          delayed sample of the band captured, and in band 2 the write of the
           current word registered
4          in band 2 only, delay write (the pointer advances after phase C)
4, 5       correlation products ``I Id`` and ``Q Qd`` summed into ``c``
6          ``Pc`` updated, energy product ``I I``
7          energy product ``Q Q`` summed into ``e``
8          ``Pe`` updated
9          energy floor and guard compared
9 to 12    bound ``T Pe`` formed by shift and add, one bit of ``T`` a beat
13, 14     signs of ``16 Pc - T Pe`` and ``16 Pc + T Pe``
15         state and count updated, event registered
=========  ========================================================================

The windows, states and counts of the nine streams are kept in a ring of nine
entries that moves by one entry at beat 15 of every band, in the order phase A
bands 0 to 2, then B, then C. The stream in work is therefore always at the
head, and the CENELEC-B stream of the same phase, which the CENELEC-A guard
needs, is the next entry. Every run of a phase visits its three entries, so the
ring returns to its position once per frame. A clear or zeroing marks all
entries empty, and an empty entry reads as zero state.

No delay macro is accessed twice in one cycle, and the RTL asserts it. The reads
and the write come from registers, and only the zeroing address and data reach
the macro pins through logic.

7.6.7 Ports
~~~~~~~~~~~

The ports of ``preamble_correlator`` are listed below, besides ``clk``,
``rst_n``, ``scan_en`` and the register bus (``reg_address``, ``reg_wdata``,
``reg_write``, ``reg_read``, ``reg_rdata``).

=========================================  =======  ===  =============================
Port                                       Width    Dir  Meaning
=========================================  =======  ===  =============================
frame_number                               16       in   timebase
dp_clear, zero_active, zero_address        1, 1, 8  in   datapath clear and zeroing
bin_valid, bin_phase, bin_index            1, 2, 3  in   bin stream
bin_re, bin_im                             16, 16   in   bin value
delay_x_write_enable, delay_x_read_enable  1, 1     out  delay macro ``x`` = a, b, c
delay_x_address, delay_x_write_data        8, 48    out  address and write data
delay_x_read_data                          48       in   wrapper read register
event_valid, event_phase, event_band       1, 2, 2  out  detection event
event_frame                                16       out  frame number of the detection
detect_flags                               3        out  detect flag per phase
=========================================  =======  ===  =============================
