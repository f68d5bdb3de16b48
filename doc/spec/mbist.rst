7.9 Memory BIST
---------------

One March C- controller (``mbist``) tests the ten macros in parallel through
their BIST ports. Each macro has a collar (``mbist_collar``) placed beside it,
which drives the wrapper's BIST pins from its own registers and compares the
wrapper's read register against the expected value. The controller reaches the
collars through one register stage, so no BIST path crosses the chip in less
than a full clk cycle. The functional pins of the wrappers carry no BIST logic.

7.9.1 Algorithm
~~~~~~~~~~~~~~~

The controller runs the six elements below, one operation per clk cycle, with
solid backgrounds (every bit of a word 0 or 1). A macro narrower than 48 bits
simply sees fewer bits of the same background.

=======  ==========  =============  ==========  ==========
Element  Order       Operations     Addresses   Cycles
=======  ==========  =============  ==========  ==========
0        up          w0             0 to 255    256
1        up          r0, w1         0 to 255    512
2        up          r1, w0         0 to 255    512
3        down        r0, w1         255 to 0    512
4        down        r1, w0         255 to 0    512
5        up          r0             0 to 255    256
total                                           2,560
=======  ==========  =============  ==========  ==========

7.9.2 Run timing
~~~~~~~~~~~~~~~~

A run starts with the ``bist_start`` pulse from ``control_registers`` (section
7.8.5). Cycle ``s`` below is the cycle of that pulse.

=======================================  ======================================================
Event                                    Cycle
=======================================  ======================================================
``bist_enable`` (every ``A_BIST_EN``)    high from ``s + 1`` until ``s + 2566``
and ``bist_busy`` high
collar fail bits cleared                 end of ``s + 3``
first operation (w0, address 0) at the   ``s + 4``
macro pins
last operation (r0, address 255) at      ``s + 2563``
the macro pins
last compare                             end of ``s + 2565``
``bist_done`` high, ``bist_fail`` and    from ``s + 2567``
fail bits final, ``bist_busy`` low
``status_valid`` pulse to the framer     ``s + 2567``
=======================================  ======================================================

A run therefore takes 2,567 cycles from the start pulse to ``bist_done``, or
19.1 us at 134.4 MHz, and the status packet follows on the outbound link.
``bist_done`` stays high until the next run starts. A start while a run is in
progress is ignored.

The register that drives every macro's ``A_BIST_EN`` is ``bist_enable_q`` in
``u_mbist``. It is 0 in the ``func`` mode and 1 in the ``bist`` mode, which is
where the constraints set case analysis.

7.9.3 Collar
~~~~~~~~~~~~

Each collar registers the controller's operation (write, read, address, data
background, clear) and drives the wrapper's ``bist_write_enable``,
``bist_read_enable``, ``bist_address`` and ``bist_write_data`` from those
registers. A read presented to the macro in cycle ``t`` is in the wrapper's
read register in cycle ``t + 2`` and is compared at the end of that cycle,
three clock edges after the collar registered it. A mismatch in any bit sets
the collar's fail bit, which stays set until the next run clears it. The
collar registers are clocked through a clock gate enabled by ``bist_enable``,
so their clock is stopped in the ``func`` mode.

7.9.4 Results
~~~~~~~~~~~~~

The ten fail bits are numbered as in the status packet of the interface
specification, ``u_hist_a`` as bit 0 to ``u_band_c`` as bit 9. They can be read
in ``BIST_FAIL``, and ``STATUS`` shows ``BIST_BUSY``, ``BIST_DONE`` and
``BIST_FAIL``. The ``bist_fail`` pad carries the OR of the ten bits and can rise
during a run, at the first failing compare, so it is read together with
``bist_done``. Both pads reach the pins through the ``adc_clk`` port registers
of section 7.1.3.

The RTL bench runs on the project's behavioural SRAM models, which take a stuck
bit by plusarg, and gives the results below.

=========================================  ===============  ==============
Run                                        Cycles           Fail bits
=========================================  ===============  ==============
ten macros, no fault                       2,567            0x000
``u_delay_b`` output bit 5 stuck at 0      2,567            0x020
=========================================  ===============  ==============

7.9.5 Effect on the datapath
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The start clears ``RUN``, applies the 16-cycle datapath reset and clears the
band buffer pointers, and the datapath stays held through the run. The contents
of all ten macros are undefined after a run, so the host reloads the
coefficients before it sets ``RUN`` again, and the start sequence of section
7.8.4 zeroes the history and delay-line macros. Host register accesses work
during the run, except coefficient accesses, which are refused.
