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

4. Review of the release 1.2 ECO
================================

Release 1.2 is a metal-only ECO on the release 1.1 database. Its plan was read
against the released 1.1 design, and each finding below was folded into the
plan.

=====  ==============================================  ========  ==============================================  ==========================================
Row    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================================
M1     ``BLANK_COUNT``, ``BRANCH_SATURATIONS`` and     high      the counter fix covers ``EVENT_DROPS``,         bench ``test=clear_races`` on the four
       ``BIN_SATURATIONS`` count datapath events with            ``BLANK_COUNT``, ``BRANCH_SATURATIONS`` and     datapath counters
       the same clear-wins code as ``EVENT_DROPS``               ``BIN_SATURATIONS``, and changes only the next
       and lose an event in the same way. The three              state of bit 0 under a clear. The interface
       control counters count only in sequencer                  specification states that the events of the
       states that issue no register write, so their             control counters never meet a host write
       events never meet a clear
M2     Incremental routing on the database also moves  high      the changed nets are routed in a scratch        ``make metal-wires-check`` and the
       neighbouring nets and clock trunks (release               session read from the DEF, with every           ``signoff`` frozen check (clock tree kept)
       1.1 rerouted 1,585 nets for about 1,080                   unchanged net held as special wiring, and       on the 1.2 database
       changed), while the fast-corner clk skew has              their wiring is spliced back. A script
       4 ps and hold 0.035 ns of room and no repair              compares the wiring of every other net with
       is allowed                                                release 1.1, and ``nets_rerouted`` equals the
                                                                 number of changed nets
M3     A 1.2 start rebuilt in the same run and         high      a committed digest of the 1.1 base layers       the digest check of the start and
       compared only with itself can differ from the             (instances, masters, places, orientations and   ``make metal-gds-check``.
       released 1.1 by the place of a cell, and its              the base-layer shapes of the GDS), taken from   ``make metal-digest-fault`` shows both
       metal masks then do not fit the 1.1 base                  the 1.1 release build. Make refuses a 1.2       failing on a moved cell and an added Activ
       layers                                                    stage on a start that differs, and the base     shape
                                                                 layers of the 1.2 GDS are checked against the
                                                                 digest
M4     Every tap adds a load to an existing net. A     medium    fanout is a budget of the spare mapping. A tap  the load count of ``eco/metal_map.py`` and
       tap on a net that already has 8 loads breaks              goes on a proved-equal net with at most 7       ``signoff`` electrical on the 1.2 database
       the fanout limit of 8, and no buffer may be               loads, or a spare ``sg13g2_buf_4`` takes over
       added                                                     existing loads
M5     The 1.1 final netlist holds spare and scan      medium    the splice is compared in functional mode       ``make metal-splice-check`` and
       flops and lockup latches that the patched                 (``scan_en`` at 0) with the scan-only elements  ``make metal-splice-check-fault``,
       synthesis lacks, so "equal at every compare               and pins left unpaired, and the inserted stage  ``signoff`` equiv and rtl on the 1.2
       point" cannot hold as written                             of the sign-off configuration fits a            configuration
                                                                 files.synth that holds the chains
=====  ==============================================  ========  ==============================================  ==========================================

The races that release 1.2 fixes are listed below in the same form. In each a
clearing host write and a hardware event meet in one clk cycle, and the event
is lost where the host cannot see it.

=====  ==============================================  ========  ==============================================  ==========================================
Row    Failing case                                    Severity  Fix                                             Covered by
=====  ==============================================  ========  ==============================================  ==========================================
C1     A detection of phase p in the clk cycle of a    high      fixed in release 1.2: the detection wins, so    bench ``test=clear_races``: a clearing
       host write that clears bit p of                           the flag is set and the pin goes or stays high  write in the clk cycle of the event and
       ``DETECT_FLAGS`` is lost. The clear wins, so                                                              one cycle before and after. The cases fail
       the flag and the ``detect`` pin stay low while                                                            on the 1.1 RTL
       the event packet goes out
C2     An event dropped in the clk cycle of a write    medium    fixed in release 1.2: under a clear, bit 0      as C1
       to ``EVENT_DROPS`` is not counted, because the            takes the event, so the counter reads 1
       clear wins and the counter reads 0
C3     A sample blanked in the clk cycle of a write    medium    fixed in release 1.2, as C2                     as C1
       to ``BLANK_COUNT`` is not counted, in the same
       way
C4     A branch output saturated in the clk cycle of   medium    fixed in release 1.2, as C2                     as C1
       a write to ``BRANCH_SATURATIONS`` is not
       counted, in the same way
C5     A bin part saturated in the clk cycle of a      medium    fixed in release 1.2, as C2                     as C1
       write to ``BIN_SATURATIONS`` is not counted,
       in the same way
=====  ==============================================  ========  ==============================================  ==========================================
