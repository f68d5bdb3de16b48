7.5 FFT
-------

``fft16`` turns the 16 branch outputs of each phase into channel samples. The
branch outputs are real, so only bins 0 to 7 are computed, and they leave as
16-bit I and Q words on the bin stream. One 18x17 multiplier, built from two
18x9 partial products in two register stages, and five constants serve the
three phases in turn.

7.5.1 Function
~~~~~~~~~~~~~~

For the branch outputs ``v(0)`` to ``v(15)`` of frame ``f``, bin ``i`` is

.. code-block:: text

   X(i) = (-1)^(i f) * sum over k = 0..15 of v(k) * exp(+j 2 pi i k / 16)
   bin_re, bin_im = saturate16(round(X(i) / 8))

Channel ``i`` is centred on ``+75 i`` kHz. The sign of the exponent makes a
tone ``d`` Hz above the centre turn by ``+2 pi d / 150 kHz`` per frame. The
factor ``(-1)^(i f)`` is the rotation that decimation by 8 (half the channel
count) needs to bring every channel to 0 Hz. It negates the odd bins in odd
frames. The frame parity ``f`` counts transforms since the last zeroing or
``dp_clear``, so the first processed frame is even. The scale of 1/8 gives a
full-scale sine at a channel centre an output amplitude of half full scale,
and saturation is reached only by inputs near full scale at 0 Hz.

7.5.2 Arithmetic
~~~~~~~~~~~~~~~~

The branches are read in the order 15, 1, 9, 7, 14, 2, 10, 6, 13, 3, 11, 5,
12, 4, 8, 0. Each pair gives a sum and a difference, and the pairs are combined
into the terms below as they arrive. All of them are exact.

===============================================  ======  ====================================
Term                                             Bits    Definition
===============================================  ======  ====================================
s(k), d(k), k = 1..7                             17      v(k) + v(16 - k), v(k) - v(16 - k)
W, U                                             17      v(0) + v(8), v(0) - v(8)
S4, D4                                           17      v(4) + v(12), v(4) - v(12)
P(k), Q(k), k = 1..3                             18      s(k) + s(8 - k), s(k) - s(8 - k)
E(k), F(k), k = 1..3                             18      d(k) - d(8 - k), d(k) + d(8 - k)
===============================================  ======  ====================================

Each output part is then a sum of products with the unsigned constants
ONE = 32,768, C1 = 30,274 (cos pi/8), C2 = 23,170 (cos pi/4) and
C3 = 12,540 (cos 3 pi/8), all scaled by 2^15, and of plain terms scaled by
2^15. One step adds one product and one plain term to a 36-bit accumulator,
which is loaded instead of added at the first step of a part. The 39 steps are
listed below in order, product first and plain term second.

======  =========================================  =========================================
Bin     Real part                                  Imaginary part
======  =========================================  =========================================
0       ONE P1 + W, ONE P2 + S4, ONE P3            0 P1
1       C1 Q1 + U, C2 Q2, C3 Q3                    C3 F1 + D4, C2 F2, C1 F3
2       C2 P1 + W, -C2 P3 - S4                     C2 E1 + E2, C2 E3
3       C3 Q1 + U, -C2 Q2, -C1 Q3                  C1 F1 - D4, C2 F2, -C3 F3
4       -ONE P2 + W, 0 P1 + S4                     ONE E1 - E3
5       -C3 Q1 + U, -C2 Q2, C1 Q3                  C1 F1 + D4, -C2 F2, -C3 F3
6       -C2 P1 + W, C2 P3 - S4                     C2 E1 - E2, C2 E3
7       -C1 Q1 + U, C2 Q2, -C3 Q3                  C3 F1 - D4, -C2 F2, C1 F3
======  =========================================  =========================================

In odd frames every sign of bins 1, 3, 5 and 7 is inverted. A negated product
takes the negated constant as a 17-bit signed word, so the accumulated value is
exact and the term itself is never negated.
The output of each part is ``saturate16((acc + 2^17) >> 18)`` with an
arithmetic shift, which is the division by 8 with rounding half up. Every
saturated part increments ``BIN_SATURATIONS``.

7.5.3 Schedule
~~~~~~~~~~~~~~

``fft16`` starts in the cycle after ``branch_ready``, frame cycle 838, and
gives each phase 56 cycles, A, B, then C. Within the 56 cycles of a phase the
steps below run, numbered from 0.

==========  ==================================================================
Step        Work
==========  ==================================================================
0 to 15     branch reads in the order above, data one cycle later
2 to 16     pair sums and differences, terms written
16 to 54    step word of the next cycle looked up and registered
17 to 55    the 39 program steps, first multiplier stage
18 to 56    second stage and accumulation
19 to 57    rounding; the imaginary part of bin ``i`` goes out with the
            held real part one cycle later
==========  ==================================================================

Phase C reads its branches in frame cycles 950 to 965, well before the next
frame writes branch 15 at frame cycle 1,010 (cycle 114 of that frame), so the
branch registers need no second copy. Bin ``i`` of phase ``p`` is on the bin
stream in frame cycle ``858 + 56 p + n(i)``, with ``n`` = 3, 9, 13, 19, 22,
28, 32, 38 for bins 0 to 7. The first bin leaves in frame cycle 861 and the last
in cycle 1,008, which is cycle 112 of the next frame. ``bin_valid`` is high for
one cycle per bin, 24 times a frame. ``bin_phase``, ``bin_index``, ``bin_re``
and ``bin_im`` hold their values until the next bin, at least three cycles
later, and ``preamble_correlator`` relies on that hold.

``rst_n``, ``dp_clear`` and ``zero_active`` stop a transform in progress and
clear the frame parity. ``BIN_SATURATIONS`` is cleared only by ``rst_n`` and a
register write. From release 1.2 a saturated part in the cycle of the clearing
write is counted, so the counter reads 1 afterwards. In releases 1.0 and 1.1
the clear won and that part was not counted.

7.5.4 Ports
~~~~~~~~~~~

The ports of ``fft16`` are listed below, besides ``clk``, ``rst_n``,
``scan_en`` and the register bus (``reg_address``, ``reg_write``,
``reg_read``, ``reg_rdata``).

=====================================  =======  ===  ==================================
Port                                   Width    Dir  Meaning
=====================================  =======  ===  ==================================
dp_clear, zero_active                  1, 1     in   datapath clear, zeroing
branch_ready                           1        in   branch outputs of a frame complete
branch_read_enable, branch_read_phase  1, 2     out  branch register read
branch_read_index                      4        out  branch of the read
branch_read_data                       16       in   branch value
bin_valid, bin_phase, bin_index        1, 2, 3  out  bin stream
bin_re, bin_im                         16, 16   out  bin value
=====================================  =======  ===  ==================================
