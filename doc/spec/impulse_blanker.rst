7.2 Impulse blanker
-------------------

The impulse blanker replaces samples that stand far above the recent signal
level with zero. Each phase keeps a running average of the sample magnitude,
and a sample is blanked when its magnitude exceeds the larger of the average
times a factor and a floor. A hold-off window also blanks the samples that
follow such a sample. While samples are being blanked the average is frozen,
so an impulse does not raise its own threshold. A run of blanked samples is
limited in length, because a lasting rise in level must not be blanked for
good. After the limit, samples above the threshold are clipped to it instead
of zeroed, and the average follows the clipped magnitude until the level is
accepted. No sample is blanked until the average has seen 2^m samples after a
reset.

7.2.1 Arithmetic
~~~~~~~~~~~~~~~~

Every quantity is an integer. Samples ``x`` are 16-bit two's complement. The
per-phase state and the configuration fields (section 5.2 of the interface
specification) are listed below.

==========  =====  ==========================================================
State       Bits   Meaning
==========  =====  ==========================================================
total       22     unsigned running sum, about 2^m times the average
warm        8      samples seen since the last reset, saturating at 128
hold        4      hold-off samples still to be blanked
run         8      length of the current run of blanked samples
==========  =====  ==========================================================

For each sample the blanker computes, with ``>>`` a shift that truncates
toward minus infinity:

.. code-block:: text

   average   = min(total >> m, 32767)
   scaled    = min((average * FACTOR) >> 4, 32767)
   threshold = max(scaled, FLOOR)
   magnitude = min(|x|, 32767)
   armed     = ENABLE and (warm >> m) != 0
   over      = armed and magnitude > threshold
   request   = armed and (over or hold != 0)

The output and the state update then follow from the table below, in which
``used`` is ``threshold`` when ``over`` is true and ``magnitude`` otherwise.

===============================  ======================  ======================  ===========
Case                             Output                  total                   run
===============================  ======================  ======================  ===========
request, run < RUN_LIMIT         0 (blanked)             unchanged               run + 1
request, run at least RUN_LIMIT  x, or the sign of x     total - average + used  unchanged
                                 times threshold when
                                 over (clipped)
no request                       x                       total - average +       0
                                                         magnitude
===============================  ======================  ======================  ===========

In every case ``hold`` becomes ``HOLD`` when ``over`` is true, and otherwise
decreases by one unless it is already 0. ``warm`` increases by one up to 128.
``total`` stays below 2^22 for every m from 0 to 7, and a change of m takes
effect with the next sample. ``BLANK_STATUS`` shows ``armed`` of each phase as
the next sample of that phase will use it, so a write of ``ENABLE`` or
``AVERAGE_SHIFT`` shows at once.

A factor of 0 makes the floor the only threshold. A lasting rise in level by
more than the factor is blanked for ``RUN_LIMIT`` samples, then clipped while
the average rises toward it, and passes unchanged once the threshold lies
above it.

``BLANK_COUNT`` counts the blanked samples of all phases and is cleared by a
write of any value. From release 1.2 a sample blanked in the cycle of the
clearing write is counted, so the count reads 1 afterwards. In releases 1.0
and 1.1 the clear won and that sample was not counted.

7.2.2 Schedule
~~~~~~~~~~~~~~

The three words from ``adc_port`` are taken in slot cycle 0 when
``sample_valid`` and ``dp_active`` are both 1, and the slot is then processed.
Each phase passes three pipeline stages, phase A in slot cycles 1 to 3, B in
2 to 4 and C in 3 to 5. The blanked sample replaces the input word of its
phase in the cycle that ends stage 3.

=====  ===========  =============================================================
Stage  Slot cycle   Work for phase p (p = 0, 1, 2)
=====  ===========  =============================================================
1      1 + p        ``average`` from ``total``
2      2 + p        ``scaled``, ``total - average`` and ``magnitude``
3      3 + p        decision, output word, state update
=====  ===========  =============================================================

The results are offered to notch section 0 on the stream below. Phase p is
offered with a pulse in slot cycle 8 + 8p, and ``blank_data`` holds its value
for the eight cycles that start there. ``blank_phase`` changes one cycle
earlier, in slot cycle 7 + 8p, because the notch section registers its state
select from it.

=============  =====  =======================================================
Signal         Bits   Meaning
=============  =====  =======================================================
blank_valid    1      pulse in slot cycles 8, 16 and 24 of a processed slot
blank_phase    2      0, 1, 2 for A, B, C, valid from slot cycle 7 + 8p
blank_data     16     blanked sample
=============  =====  =======================================================

``dp_clear`` zeroes ``total``, ``warm``, ``hold`` and ``run`` of every phase and
abandons a slot in progress. Pulses not yet sent for that slot are not sent.
The registers, ``BLANK_COUNT`` included, are kept.
