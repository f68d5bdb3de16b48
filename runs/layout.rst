==========================================
Release 1.3 Layout
==========================================

1. Run
======

Release 1.3 is the release 1.2 logic with the RUN correction of
``eco/run.patch``, laid out anew by the 1.0 flow in the 1.0 die, pad ring and
floorplan. Its record run is one ``make signoff`` in a clean clone of commit
4c02ad7 with an empty build folder and the lock beside it, started at 00:06
UTC on 2026-12-28, at twelve threads. ``make signoff`` wrote the copy in
``build/layout/src``, which holds the 1.0 sources with ``eco/guard.patch``,
``eco/events.patch`` and ``eco/run.patch`` applied, ran the 1.0 flow in it
unchanged, then the three clock-tree rounds (section 4), the closing ECO
(section 5), the views, ``signoff run --record`` and the project's checks
(sections 6 and 7).

The table gives each stage from the copy's ``build/logs/times.txt`` and from
``build/layout/logs/times.txt``.

=========================  ==========  ===============================================
Stage                      Time        Result
=========================  ==========  ===============================================
synthesis to placement     319 s       41,222 cells, 369 more than release 1.0
scan and clock trees       227 s       setup met, hold met in every session
global route and repair    475 s       no overflow
detailed route             1,881 s     0 violations
flow ECO, first round      2,085 s     setup -0.876 ns after extraction, 0 ns after
                                       repair; 90 pins over a limit, 99 cells new or
                                       changed, 162 nets routed again
flow ECO, second round     1,368 s     10 pins over a limit, 12 clock buffers, 102
                                       nets routed again
flow ECO, third round      1,455 s     10 pins on the heavier wires, 10 clock branches
                                       hoisted, 3 + 6 buffers, 34 nets routed again
flow ECO, fourth round     1,763 s     407 delay buffers on clk branches, 503 nets
                                       routed again
clock-tree rounds 1 to 3   3,235 s     740, 1,654 and 841 s (section 4)
closing ECO, setup         1,658 s     section 5
closing ECO, hold          818 s       section 5
final and GDS              207 s       own fill and the kit's TopMetal fill
views                      96 s        GDS, LEF, Liberty, netlists, SPEF, mode SDCs
sign-off                   4,284 s     section 6; BIST on the netlist and the views'
                                       read-back beside it (section 7)
own checks                 490 s       section 7
=========================  ==========  ===============================================

The layout took 4 hours 20 minutes to its views, and the whole ``make
signoff`` 5 hours 40 minutes (20,389 s). The machine ran slower than in the
earlier 1.3 runs (section 8), where the same stages took 2 hours 21 minutes
to the flow's GDS and 474, 880 and 485 s for the clock-tree rounds, at the
same thread count.

2. The bench on the 1.2 RTL
===========================

The six cases at the end of ``reset_datapath`` place the ``reg_write`` pulse
of a ``CONTROL`` write in frame cycles 894, 895 and 0 by aligned packets,
against the frame boundary that aligned reads of ``FRAME_NUMBER`` find, and
judge the outcome by ``STATUS`` reads, ``START_FRAME`` and the frames that
each phase sends. A check of the alignment before and after the cases fails
the run if the boundary has moved. The same bench on the release 1.2 RTL
misses both frame-cycle-895 cases.

.. code-block:: text

   run_clear_895  stopped one frame late: frames 25 to 27 sent, STATUS ACTIVE 1 in frame 27
   run_set_895    stop taken: frames 53 to 54 sent, START_FRAME 58 after a restart
   FIGURE run_boundary_misses 2

On the 1.3 RTL the run prints ``FIGURE run_boundary_misses 0``, which
sign-off's goal holds at 0. The cases add about 0.5 ms of simulated time and
less than a second of wall time to the run.

3. First sign-off on the flow's database
========================================

``signoff run --only`` on every layout and timing check of the flow's
``9_final`` passed all of them but ``slack``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.021124 ns, u_band_buffer.write_address[0]$_DFF_P_/Q
        to u_band_buffer.frame_count[5]$_DFFE_PN0P_/D; 1 of 13202 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.079603 ns, u_preamble_correlator.sum_ring[43]$_DFF_P_/Q
        to u_preamble_correlator.sum_ring[5]$_DFF_P_/D; 15 of 13188 endpoints miss

The hold misses are Q-to-D paths of the correlator's sum ring between two
copies of its gated clock. The skew round delayed the capturing copy
(``sums_clk_copy_44``) by about 0.34 ns against the launching one to balance
the register skew, and the flow's own hold session after it did not see the
miss, which sign-off reads at every corner (-0.042 ns even at slow). The
setup miss is the band buffer's frame count, the worst endpoint of every
routed stage of this run.

4. Clock-tree rounds
====================

The closing ECO of the first 1.3 layout left every sign-off check passing,
but the project's clock-tree check failed on its database:

.. code-block:: text

   corner mode   clock     sinks      count    min_ns    max_ns  skew_ns  verdict
   slow   func   clk       registers   6086     2.283     2.864    0.581  FAIL
   fast   func   clk       registers   6086     0.996     1.383    0.387  FAIL

The flow's own database already read 0.572 ns at slow, so the ECO did not
cause it. ``eco/clock_arrivals.tcl`` writes each clk register's arrival with
the tree cells above it, one corner a session, and ``eco/skew_report.py``
lists the leaf groups outside a window of the specification's bounds. Read
on the flow's database (``l0_start``), they showed three causes:

- The fourth round had balanced the tree at the fast corner on estimated
  wires and stacked ``sg13g2_buf_1`` delay buffers ahead of gates whose
  routed wires then made them late: six ahead of the FFT bin gate, three plus
  one ahead of a copy of the correlator's sums gate, three ahead of the quad
  gate copies, and one on seven of the eight leaves of that sums gate copy.
  Their delay is 0.04 to 0.07 ns each at fast and 0.10 to 0.16 ns at slow,
  which the fourth round's slow estimate (the fast change times 2.4) did not
  follow.
- The read registers in the channels of the delay-line stack (60 registers,
  and the ``delay_a`` and ``delay_b`` SRAM clocks) arrived last, 1.29 to
  1.38 ns at fast. Their branch climbs from ``clkbuf_2_0_2_clk_regs``, which
  stands in the channel between ``delay_b`` and ``delay_c``, over ``delay_c``
  to two more buffers, and its driver ``clkbuf_4_0_0_clk_regs`` then reaches
  back round the macros to both channels on 0.27 pF of wire, 0.55 ns of slew
  at slow.
- One leaf of the correlator's operand gate reached a register at 0.996 ns,
  the earliest, without the delay buffer that its three sibling leaves carry.

``make layout-eco`` runs three rounds of written edits on the routed database
ahead of the timing repair, each in ``eco/skew.tcl``: it removes, moves,
reparents or inserts tree cells as its list says, legalizes only those,
routes only the nets whose pins changed or whose cells moved, and repairs
antennas. Each list gives the arrivals that it was read from.

==========  ========================================  ==========  ====================================
Round       Edits                                     Time        Registers after (func, then bist)
==========  ========================================  ==========  ====================================
1           channel driver into the channel, fed      740 s       slow 2.006 to 2.678 ns, fast 0.919 to
            from ``clkbuf_2_0_2``; 16 delay buffers               1.192 ns: the channel branch now
            out; one delay buffer ahead of the                    first, by more than its excess
            operand leaf; 12 nets routed
2           four delay buffers on the channel         1,654 s     slow 2.374 to 2.677 ns (0.303), fast
            branch, one on the early FFT quad leaf;               1.054 to 1.187 ns (0.133); in bist
            two more delay buffers out; 10 nets                   mode 2.374 to 2.801 and 1.054 to
                                                                  1.302 ns: the 51 collar registers of
                                                                  the band-buffer SRAMs late
3           seven delay buffers ahead of the three    841 s       bist: slow 2.370 to 2.678 ns (0.308),
            band-buffer collar gates out; 3 nets                  fast 1.054 to 1.186 ns (0.132)
==========  ========================================  ==========  ====================================

The first two lists were read from func-mode tables, which leave the BIST
collars out, so the third round came after the clock-tree check found the
collars over the fast bound in the bist mode. The first round's move
overshot: the channel branch gained 0.36 ns at fast and 0.53 ns at slow
against an excess of about 0.19 ns, since the shorter wire also took away
most of the slew. Every round's detailed route ended with 0 violations and
no antenna left.

5. Closing ECO
==============

The closing ECO then takes the third round's database and runs the release
1.1 ECO repair on it with an empty list of held cells, so that every net is
free: setup and slew at slow on the heavier wires of the flow's third round,
then hold at fast on nominal wires, each routing only the nets that it
changed.

=======================  ==========  =================================================
Stage                    Time        Result
=======================  ==========  =================================================
setup at slow            1,658 s     worst -0.327 ns on the heavier wires, 0 ns after:
                                     27 slew, 17 capacitance and 4 fanout pins, 7
                                     buffers, 15 gates sized, 22 cells new or
                                     changed, 58 nets routed again, 1 antenna diode
hold at fast             818 s       worst +0.018 ns against the flow's 0.05 ns
                                     margin, +0.050 ns after: 26 hold buffers on 26
                                     endpoints, 52 nets routed again
final and GDS            207 s       own fill and the kit's TopMetal fill
=======================  ==========  =================================================

Each detailed route ended with 0 violations and no antenna left. On the first
1.3 layout the same ECO had needed 103 hold buffers, most of them for the
sum-ring paths between gate copies that the fourth round had set 0.34 ns
apart.

6. Sign-off
===========

``signoff run --record`` on the final database ended with the lines below
after 71 minutes.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 294 s
   PASS  drc          3 of 3 items passed, 3871 s
   PASS  rtl          7 of 7 items passed, 4024 s
   PASS  gatesim      24 of 24 items passed, 4231 s
   PASS  mutants      2 of 2 items passed, 4284 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=112 bench_link_load_pct=23.3
   bench_bist_cycles=2584 bench_run_boundary_misses=0 bench_lost_events=0
   bench_tilt_db=20 synth_cells=41186 die_area_um2=5.4476e+06
   core_area_um2=2.5986e+06 cell_area_um2=9.2214e+05 wire_length_um=2.5683e+06
   power_mw=39.557 period_ns=7.4405 setup_slack_ns=0 hold_slack_ns=0.051832
   timed_endpoints=54329 exceptions=15 excepted_endpoints=176
   max_delays_ns=7.4405
   SIGNOFF PASS ocotillo_1v3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The 19 figures that it wrote to ``runs/signoff.csv`` equal the committed
record of the earlier 1.3 run value for value. The bench's twelve runs took
94 s in all, over the 40 s that sign-off advises (62 s in the earlier run).

The table compares the figures with release 1.0 (Release 1.0 Pass) and with
the first 1.3 layout (section 8), which passed sign-off with 29 checks but
failed the clock-tree check (section 4).

=====================  ============  ================  ============
Figure                 Release 1.0   First 1.3 layout  Release 1.3
=====================  ============  ================  ============
synthesized cells      40,853        41,186            41,186
cell area (um2)        916,983       923,582           922,142
wire length (um)       2,542,000     2,570,220         2,568,310
setup slack (ns)       0             0                 0
hold slack (ns)        0.034         0.052             0.052
power (mW, estimate)   39.2          39.6              39.6
IR drop on VDD         0.26%         0.28%             0.28%
utilization            53.51%        53.76%            53.71%
clk skew, slow (ns)    0.393         0.581             0.302
clk skew, fast (ns)    0.138         0.387             0.133
=====================  ============  ================  ============

The RTL comparison left 95 of 20,966 compare points, bits of
``u_fft16.partial_high`` among them, to 20,000 random cycles, with no
register listed as recoded.

The release bars have not run on this run's database. With the record of
the d7a4cd6 run committed (2c80905), ``signoff run --release`` on that run's
database, which this run's equals byte for byte (section 8), ended after 49
minutes with the lines below.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ocotillo_1v3: 30 passed; not applicable: frozen, rebuilt, levels, faults

7. Own checks, BIST and views
=============================

The same ``make signoff`` ran the project's own checks, BIST on the final
netlist and the views' read-back, and ended with "Release 1.3 sign-off: 0
steps failed". The clock-tree check gave:

.. code-block:: text

   corner mode   clock     sinks      count    min_ns    max_ns  skew_ns  verdict
   slow   func   clk       registers   6086     2.376     2.678    0.302  pass
   fast   func   clk       registers   6086     1.054     1.187    0.133  pass
   slow   bist   clk       registers   6268     2.376     2.678    0.302  pass
   fast   bist   clk       registers   6268     1.054     1.187    0.133  pass

The reset check (0 of 13 control outputs unknown on both netlists), the
scan check (6,481 flops in four chains 0.06% apart, each shifting a random
pattern intact), utilization (53.71%), electromigration and TopMetal2
spacing (943 pairs, none under 5.0 um) passed. BIST on the final netlist
passed: the clean run and one run per macro with a stuck bit, each fault in
its own fail bit, and clean runs with SDF at slow and fast. The views were
written from this database and each read back by its consuming tool (GDS,
LEF, Liberty at three corners, both netlists, SPEF and the mode SDCs).
``check-floorplan`` in the copy passed on the first 1.3 layout's placement,
and this run's ``4_place.odb`` is equal to it byte for byte; ``make
signoff`` does not run that check.

8. Earlier runs and notes
=========================

- The first 1.3 layout was ``make layout-views`` in a clean clone of commit
  c56cdec with an empty build folder, at twelve threads. Its closing ECO,
  without the clock-tree rounds, and its record run at c1c4def gave SIGNOFF
  PASS with 29 checks, and the release bars at 9be719e passed, but its clk
  register-tree skew was 0.581 ns at slow and 0.387 ns at fast (section 4).
  The clock-tree rounds were then written from that clone's arrival tables,
  and ``make signoff`` at d7a4cd6 ran them, the closing ECO and sign-off in
  the same clone on the flow's database (SIGNOFF PASS with 29 checks, clk
  skew 0.302 ns at slow and 0.133 ns at fast), with the release bars at
  2c80905 (SIGNOFF PASS with 30 checks, record 21 of 21).
- Every database of the 4c02ad7 run, from the synthesized netlist to the
  final ``9_final.odb``, ``9_final.def`` and ``9_final.v``, is equal byte for
  byte to the one of the same stage in the clone of the runs above (md5 sums
  of the flow's and the ECO's ``.odb`` files). The final GDS differs only in
  its dates and in the order of the 485,772 elements of the fill cell, which
  hold the same shapes; the other 355 cells are equal element for element.
- The flow and the ECO stages run at twelve threads, so their results repeat
  at that count only (``LAYOUT_THREADS``). The rounds' edit lists name cells
  of the tree that the flow builds so, and a flow that built another tree
  would stop at the first name it lacks.
- The edit lists were written from the arrival tables, not searched by a
  program, and the first round's move overshot (section 4).
- The layout has no spare cells.
