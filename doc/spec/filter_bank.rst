7.4 Filter bank
---------------

The filter bank splits each phase into 16 channels of 75 kHz with a 256-tap
prototype low-pass filter in polyphase form. The decimation is 8, half the
channel count, so the channels are 2x oversampled and each phase gives 16
branch outputs per frame of eight samples. The three phases share one 16x16
multiplier, the three history macros ``u_hist_a``, ``u_hist_b``, ``u_hist_c``
and the coefficient macro ``u_coef``.

7.4.1 Prototype filter
~~~~~~~~~~~~~~~~~~~~~~

The prototype is a Kaiser-windowed sinc of 256 taps, symmetric about tap
127.5, with its cutoff at 37.5 kHz (half the channel spacing) at 1.2 MS/s and a
Kaiser window with beta = 7.0. It is scaled to a DC gain of 8 and each tap is
rounded to a 16-bit two's-complement word in Q1.15 (``model/prototype.py``
writes the 256 words, word 0 first). The largest word is 16,358. The response
of the quantized filter is given below.

====================  ==================
Offset from centre    Response (dB)
====================  ==================
0 to 27.5 kHz         0.00 +/- 0.01
30 kHz                -0.2
37.5 kHz              -6.0
45 kHz                -33
47.5 kHz and beyond   below -58
50 kHz and beyond     below -75
====================  ==================

Adjacent channels cross at -6 dB, so a tone between two channel centres is
seen in both with half amplitude each. The sum of the absolute tap values of
any one branch is at most 0.992, so a full-scale input can never saturate a
branch output with this prototype. The saturation below protects coefficient
sets that the host loads instead.

7.4.2 Arithmetic
~~~~~~~~~~~~~~~~

Let ``x(a)`` be the sample of age ``a`` of a phase at the end of a frame (age 0
is the newest) and ``h(n)`` the coefficient word ``n``. The branch output ``k``
(0 to 15) of that frame is

.. code-block:: text

   acc(k) = sum over m = 0..15 of h(k + 16 m) * x(k + 16 m)
   v(k)   = saturate16((acc(k) + 2^14) >> 15)

where ``>>`` is an arithmetic shift (rounding half up) and ``saturate16``
limits to -32,768 and 32,767. Products are exact 32-bit values and the
accumulator is 36 bits wide, which holds the sum of 16 full-scale products
exactly, so it never wraps. Every saturated branch output increments
``BRANCH_SATURATIONS``.

7.4.3 History
~~~~~~~~~~~~~

Each history macro holds the last 256 samples of its phase. One write pointer
serves all three macros. It is cleared by ``dp_clear`` and during zeroing and
advances by one after the phase C write of every slot. A sample is written at
the pointer, so at the end of a frame the sample of age ``a`` is at address
``pointer - 1 - a`` (modulo 256). While ``zero_active`` is high every history
macro is written with 0 at ``zero_address``, clean samples are dropped and the
MAC is stopped. ``u_coef`` is not zeroed.

The clean samples arrive on ``clean_valid``, ``clean_phase`` and
``clean_data`` before slot cycle 92 and are held in one register per phase
until the write cycle of that phase, which is given below.

==================  =========  =========  =========
Slot                Phase A    Phase B    Phase C
==================  =========  =========  =========
0, 1, 3, 4, 6, 7    92         93         94
2, 5                93         94         95
==================  =========  =========  =========

The MAC reads phase ``p`` in the frame cycles where (frame cycle - 64) mod 3 is
``p``. Since 112 mod 3 is 1, a write of phase ``p`` at slot cycle ``92 + p + d``
of slot ``j`` meets a read of the same macro exactly when ``(j + 1 + d)`` mod 3
is 0. With ``d`` = 0 this happens in slots 2 and 5, and there ``d`` = 1 avoids
it. The writes of slot 7 fall after the MAC window. No macro therefore sees two
accesses in one cycle, and the RTL asserts this for every history macro and for
``u_coef``.

The history holds exactly 256 samples, so each new sample overwrites the oldest
one while the previous frame is still being computed. The sample of slot ``j``
overwrites age ``255 - j`` (counted at the end of the previous frame), which is
the oldest tap of branch ``15 - j``. That tap is read in frame cycle
``64 + 48 j + p``, before the write at ``112 j + 92`` or later.

7.4.4 MAC schedule
~~~~~~~~~~~~~~~~~~

The outputs of frame ``f`` are computed in frame ``f + 1`` from the history at
the end of frame ``f``. The MAC runs in a frame only when the slot 7 samples of
the previous frame have been written, so the first processed frame gives no
output in its own frame. It makes 768 reads in frame cycles 64 to 831, one per
cycle, phases A, B, C in turn. Read ``3 t + p`` (``t`` = 0 to 255) takes tap
``t`` of phase ``p``. The taps run through branches 15 down to 0 and, within a
branch, from the oldest tap to the newest, as listed below.

=====================  ==========================================================
Quantity               Value for tap count ``t``
=====================  ==========================================================
branch ``k``           ``15 - t[7:4]``
tap ``m``              ``15 - t[3:0]``
age, coefficient addr  ``16 m + k``
history address        ``base - (16 m + k)``, base = write pointer - 1 in frame
                       cycle 63
=====================  ==========================================================

``u_coef`` is read only in the phase A cycles. Its word is loaded into the
filter bank's coefficient register and used for the products of A, B and C, so
the host port never changes a product. Read data reach the wrapper's read
register two cycles after the access. The pipeline of a read issued in cycle
``c`` is given below.

==========  ==============================================================
Cycle       Step
==========  ==============================================================
c           address and read enable to the macro
c + 2       read data registered into the sample and coefficient operands
c + 3       first multiplier stage, two 16x8 partial products registered
c + 4       second stage, partial products added into the phase accumulator
            (loaded instead of added for the first tap of a branch)
c + 5       last tap only: rounding and saturation, branch register written
==========  ==============================================================

Branch ``k`` of phase ``p`` is therefore written at the end of frame cycle
``114 + 48 (15 - k) + p``. The last one (phase C, branch 0) is written at the
end of cycle 836, and ``branch_ready`` is high for one cycle in frame cycle
837. The next frame writes branch 15 of phase ``p`` at the end of its cycle
``114 + p``, so ``fft16`` must read it by then.

The branch registers (16 of 16 bits per phase) are read by ``fft16`` through
``branch_read_enable``, ``branch_read_phase`` and ``branch_read_index``, with
the data in ``branch_read_data`` in the next cycle.

7.4.5 Host coefficient access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host access (``coef_request`` with ``coef_write``, ``coef_address`` and
``coef_wdata``) takes the ``u_coef`` port in the first cycle of the request in
which the MAC does not read it, that is in the cycle of the request or the next
one. ``coef_ack`` is high two cycles after the access, with the read data on
``coef_rdata`` in the same cycle, so every access is acknowledged within three
cycles of its request and the MAC is never stalled. The request must stay high
until ``coef_ack``, and a new request may start in the cycle after it. A write
served before frame cycle 64 is used by the MAC of that frame.

The MAC reads word ``n`` once per frame, in frame cycle ``64 + 3 t`` for the tap
count ``t`` of that word (section 7.4.4). A write served during the MAC window
is therefore used by the current frame only when it comes before that read, and
otherwise from the next frame on. The coefficient register keeps the three
products of one tap equal, but a frame in progress can mix old and new words,
because the single coefficient macro holds no second copy.

7.4.6 Reset and clear
~~~~~~~~~~~~~~~~~~~~~

``rst_n`` and ``dp_clear`` clear the write pointer, the sample holds, the MAC
sequencer and its pipeline. The branch registers and the accumulators keep
their contents, which are not used before they are written again.
``BRANCH_SATURATIONS`` is cleared only by ``rst_n`` and by a register write.
From release 1.2 a saturation in the cycle of the clearing write is counted,
so the counter reads 1 afterwards. In releases 1.0 and 1.1 the clear won and
that saturation was not counted.

7.4.7 Ports
~~~~~~~~~~~

The ports of ``filter_bank`` are listed below, besides ``clk``, ``rst_n``,
``scan_en`` and the register bus (``reg_address``, ``reg_write``,
``reg_read``, ``reg_rdata``).

===============================================  ========  ===  ======================================
Port                                             Width     Dir  Meaning
===============================================  ========  ===  ======================================
slot_cycle, slot_index                           7, 3      in   timebase
dp_clear, zero_active, zero_address              1, 1, 8   in   datapath clear and zeroing
clean_valid, clean_phase, clean_data             1, 2, 16  in   clean samples
coef_request, coef_write                         1, 1      in   host coefficient access
coef_address, coef_wdata                         8, 16     in   host coefficient address and data
coef_ack, coef_rdata                             1, 16     out  access served, read data
branch_ready                                     1         out  last branch of a frame written
branch_read_enable, branch_read_phase            1, 2      in   branch register read by ``fft16``
branch_read_index                                4         in   branch of the read
branch_read_data                                 16        out  branch value, one cycle after the read
hist_x_write_enable, hist_x_read_enable          1, 1      out  history macro ``x`` = a, b, c
hist_x_address, hist_x_write_data                8, 16     out  address and write data
hist_x_read_data                                 16        in   wrapper read register
coef_store_write_enable, coef_store_read_enable  1, 1      out  ``u_coef`` port
coef_store_address, coef_store_write_data        8, 16     out  address and write data
coef_store_read_data                             16        in   wrapper read register
===============================================  ========  ===  ======================================
