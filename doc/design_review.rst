==========================================
Ocotillo-DFE Design Review Record
==========================================

1. Findings
===========

The plan was reviewed before design work by readers who had only the
requirements and the plan. Each finding below gives the failing case that was
shown, its severity, the change made, and the bench run or flow run that covers
it. Bench runs are named by their plusargs (``test=NAME``) as the testbench
prints them.

=====  ==============================================  ========  ==============================================  ==========================================
Row    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================================
R1     After a reset the blanker's running average     high      blank only above the larger of average times    bench ``test=blanker``
       is 0, so the first nonzero sample is blanked,             factor and a floor, no blanking until 2^m
       the average stays frozen and every later                  samples are averaged, and a maximum blank run
       sample is blanked. A factor of 0 or a                     after which the average takes the clipped
       sustained step above the factor does the same             sample
R2     History and delay-line words are undefined      high      when the run bit rises the datapath writes      gate-level bench runs from random and
       until written, so X or garbage reaches detect             zeros to all six history and delay-line         all-ones starts (``signoff`` gatesim), and
       and events                                                macros (256 cycles)                             the X check on every output in each run
R3     A datapath reset or BIST start in mid-packet    high      both wait until the framer is between packets.  bench ``test=reset_datapath``
       cuts the packet or fills it with March data               BIST start clears the run bit and the band
       under a valid CRC, and can hang the arbiter               pointers, and coefficient accesses during BIST
                                                                 are refused and counted
R4     A DC offset drives ``a`` to -2, where Q2.14     medium    ``a`` saturates to -2 + 2^-14 .. 2 - 2^-14,     bench ``test=notch``
       wraps to +2 and the notch jumps to 600 kHz                and section outputs saturate to 16 bits
R5     ``host_rx`` leaves reset in mid-packet and      medium    a packet starts only at an ``hvalid`` rising    bench ``test=reset_host``
       parses the tail as a new packet                           edge after the reset ends
R6     A host coefficient read in a free port cycle    medium    the filter bank holds each coefficient in its   bench ``test=host_traffic``
       reloads the shared read register between the              own register, loaded only by its own reads
       products of A, B and C
R7     Back-to-back host reads (up to 83 a frame)      medium    at most 16 reads outstanding, a 16-entry        bench ``test=host_traffic``
       exceed the 69 responses that the link has                 response queue, overflow dropped and counted
       room for
R8     CENELEC-A and CENELEC-B share the lag 96 and    medium    disjoint default channel groups, and detection  bench ``test=preamble``
       overlapping channels, and a steady tone is                on the SYNCP plateau followed by the SYNCM
       periodic at every lag                                     reversal, with an energy floor
R9     A read register with a functional enable        medium    the wrapper's read register is free-running     bench ``test=bist`` on RTL and on the
       never loads in BIST, so the first r0 compares                                                             netlists (``signoff`` gatesim)
       stale data
R10    With sections eight cycles apart, each          high      sections start four cycles apart, when the      assertion in ``notch_section``, checked in
       section after the first updates 11 to 12                  previous y is registered                        every bench run, and placed timing
       cycles after its input
R11    Utilization over the core less the keep-out     medium    utilization is taken over the whole core,       floorplan check script and the ``signoff``
       differs from ``signoff``'s figure over the                keep-out included                               placement figures
       whole core, outside the one-point band
R12    Ten 80 um link pads need 800 um between the     medium    every east supply pad goes to the ends of the   floorplan check script (pad sides and
       band stack and the keep-out, leaving no room              side                                            order)
       for a supply pair there
R13    The periods 7.4405 and 14.881 ns were rounded   medium    generated clocks follow ``clk``, and the        ``signoff`` sdc check in every mode
       to the slow side                                          exact period is used
R14    The seven flag outputs, on a different pad      medium    keep the 0 ns minimum and repair hold with      ``signoff`` slack at the fast and slow
       from ``adc_sclk``, start about 0.06 ns short              delay cells ahead of those pads                 corners
       of hold against it
=====  ==============================================  ========  ==============================================  ==========================================

2. Second review
================

A second reading of the plan and the requirements found the cases below. Each
was worked through the plan and held.

=====  ==============================================  ========  ==============================================  ==========================================
Row    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================================
S1     History writes at fixed slot cycles 92, 93 and  high      in slots 2 and 5 the writes move to cycles      assertion of one access per macro and
       94 meet a MAC read of the same macro in slots             93, 94 and 95, where each meets a read of       cycle in ``filter_bank``, and bench
       2 and 5, since 112 mod 3 = 1 (frame cycle 316             another phase                                   ``test=workload`` against the model
       reads phase A)
S2     A datapath reset leaves the run bit set, so no  high      zeroing runs whenever the datapath leaves       bench ``test=reset_datapath``
       zeroing follows. The filter bank restarts on              reset with the run bit set, as well as when
       old history, and a reset during the first                 the run bit is set, and processing waits for
       zeroing leaves words undefined                            it
S3     Scan capture is timed in no mode, since         medium    the ``shift`` constraints leave ``scan_en``     ``signoff`` slack in ``shift`` at both
       ``shift`` holds ``scan_en`` at 1 and ``func``             free, so shift and capture paths are both       corners
       times the clocks through their dividers                   timed at 25 MHz, and hold is repaired there
S4     A CENELEC-B preamble also passes the            medium    CENELEC-A is accepted only when channel 1       bench ``test=preamble``: each preamble
       CENELEC-A test, because its band crosses the              energy exceeds channel 2 energy by a margin     alone gives only its own event
       channel 1 and 2 boundary                                  that a CENELEC-B preamble cannot produce
S5     A CENELEC-B preamble gives a CENELEC-A energy   medium    release 1.1 adds the tilt guard of section      patched bench ``test=tilt`` and
       of 1.58 to 2.06 times its CENELEC-B energy, so            7.6.5.1 by a functional ECO: CENELEC-A waits    ``test=tilt_steps`` (0 to 20 dB, edge
       the default guard ratio of 8 holds only                   while CENELEC-B of the phase waits after a      case, figure ``bench_tilt_db``),
       through a channel tilt of about 5.9 dB, not               plateau or has detected, unless Pe(A) exceeds   ``model/tilt_sweep.py``; the same runs
       the 10 dB first stated                                    Pe(B) << TILT. No CENELEC-A event through 20    fail on the 1.0 RTL
                                                                 dB of tilt in the model, with the 1.0
                                                                 sensitivity
=====  ==============================================  ========  ==============================================  ==========================================

3. Review of the release 1.1 ECO
================================

The plan of the functional ECO was read against the released design, looking
for faults between its parts. Each finding below was folded into the plan. In
the release 1.1 run (Release 1.1 ECO) every check in the last column passed
on the ECO database.

=====  ==============================================  ========  ==============================================  ==========================================
Row    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================================
E1     Spare flops with every input tied sit outside   high      spare flops are scan flops on a clk leaf with   scan shift check and clock-tree check on
       the four chains, or carry a clock that does               room, stitched into the shortest chain with     the ECO database
       not come from refclk, so the scan shift check             only D tied, the chains kept within 2%
       fails, and the specification puts every flop
       in a chain
E2     At 53.51% of the 2,598,610 um2 core, about      high      the spares get an area budget of 6,000 um2, or  utilization check on the ECO database
       12,700 um2 are left under 54%. Spares set as              what the ECO leaves under 54%, placed after
       1% of the logic cells (about 408 cells, 10,500            the ECO cells
       um2) leave too little for the new logic and
       its repair
E3     A new flop put on the nearest leaf makes a      high      new flops take the clock net of the nearest     ``signoff`` electrical and equiv, the
       ninth sink against the fanout limit of 8, or              register that shares their clock in the         clock-tree check at slow and fast on the
       loses its clock gate, so electrical or                    patched netlist, on a leaf under 8 sinks or on  ECO database
       equivalence fails, and fast-corner skew has               a new leaf buffer, and the clock-tree check at
       0.03 ns of room                                           both corners is an ECO stage
E4     A fresh flat synthesis of the patched RTL       high      files.synth is the 1.0 netlist with the         ``signoff`` equiv and rtl on the ECO
       remaps gates far from the change, so equiv                changed cones replaced (``eco/splice.py``),     configuration, ``make eco-splice-check``
       against it has to prove restructured logic                the same splice as the database patch, and the
       such as the 98 points left to simulation in               rtl comparison ties the result to the patched
       1.0, and an undecided point fails                         RTL
E5     If the model's guard changes in main, the       high      the model carries both guards behind a          ``make check-cases`` and the 1.0 bench in
       committed guard case regenerates with the new             setting, the existing cases regenerate          CI, the patched bench of release 1.1
       guard, and the 1.0 bench and rebuild fail in              unchanged, and the new cases are folders that
       CI. If it lives only in the patch, committed              only the patched bench lists
       tilt cases fail the case check
=====  ==============================================  ========  ==============================================  ==========================================
