==========================================
Release 1.3 Layout
==========================================

1. Run
======

Release 1.3 is the release 1.2 logic with the RUN correction of
``eco/run.patch``, laid out anew by the 1.0 flow in the 1.0 die, pad ring and
floorplan. The run is ``make layout-views`` in a clean clone of commit c56cdec
with an empty build folder and the lock beside it, started at 13:47 UTC on
2026-12-27, at twelve threads. The copy in ``build/layout/src`` holds the 1.0
sources with ``eco/guard.patch``, ``eco/events.patch`` and ``eco/run.patch``
applied, and the 1.0 flow ran in it unchanged. The closing ECO of section 4
and sign-off ran in the same clone after it was brought to later commits,
which change no input of the flow's stages (section 7).

The table gives each stage from the copy's ``build/logs/times.txt``.

=========================  ==========  ===============================================
Stage                      Time        Result
=========================  ==========  ===============================================
synthesis to placement     340 s       41,222 cells, 369 more than release 1.0
scan and clock trees       265 s       setup met, hold met in every session
global route and repair    642 s       no overflow
detailed route             1,986 s     0 violations
ECO, first round           1,595 s     setup -0.876 ns after extraction, 0 ns after
                                       repair; 90 pins over a limit, 99 cells new or
                                       changed, 162 nets routed again
ECO, second round          1,074 s     10 pins over a limit, 12 clock buffers, 102
                                       nets routed again
ECO, third round           1,070 s     10 pins on the heavier wires, 10 clock branches
                                       hoisted, 3 + 6 buffers, 34 nets routed again
ECO, fourth round          1,340 s     407 delay buffers on clk branches, 503 nets
                                       routed again
final and GDS              170 s       own fill and the kit's TopMetal fill
=========================  ==========  ===============================================

The flow took 2 hours 21 minutes to GDS, against 3 hours 28 minutes for the
1.0 rebuild at eight threads (Release 1.0 Rebuilt in One Run).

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

4. Closing ECO
==============

``make layout-eco`` takes the fourth round's database and runs the release 1.1
ECO repair on it with an empty list of held cells, so that every net is free:
setup and slew at slow on the heavier wires of the third round, then hold at
fast on nominal wires, each routing only the nets that it changed.

=======================  ==========  =================================================
Stage                    Time        Result
=======================  ==========  =================================================
setup at slow            1,153 s     worst -0.540 ns on the heavier wires, 0 ns after:
                                     28 slew, 17 capacitance and 4 fanout pins, 7
                                     buffers, 27 gates sized, 34 cells new or changed,
                                     95 nets routed again, 2 antenna diodes
hold at fast             577 s       worst -0.090 ns, +0.050 ns after: 103 hold
                                     buffers on 105 endpoints, 206 nets routed again
final and GDS            161 s       own fill and the kit's TopMetal fill
=======================  ==========  =================================================

Each detailed route ended with 0 violations and no antenna left.

5. Sign-off
===========

``make signoff`` in the clone at c1c4def found every layout stage current and
ran ``signoff run --record`` on the closing ECO's database. It ended with
the lines below after 49 minutes.

.. code-block:: text

   PASS  slack        57 of 57 items passed, 160 s
   PASS  rtl          7 of 7 items passed, 2635 s
   PASS  drc          3 of 3 items passed, 2824 s
   PASS  mutants      2 of 2 items passed, 2843 s
   PASS  gatesim      24 of 24 items passed, 2958 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   figures: bench_sample_cycles=112 bench_link_load_pct=23.3 bench_bist_cycles=2584
   bench_run_boundary_misses=0 bench_lost_events=0 bench_tilt_db=20 synth_cells=41186
   die_area_um2=5.4476e+06 core_area_um2=2.5986e+06 cell_area_um2=9.2358e+05
   wire_length_um=2.5702e+06 power_mw=39.632 period_ns=7.4405 setup_slack_ns=0
   hold_slack_ns=0.051594 timed_endpoints=54329 exceptions=15 excepted_endpoints=176
   max_delays_ns=7.4405
   SIGNOFF PASS ocotillo_1v3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table compares the figures with release 1.0 (Release 1.0 Pass).

=====================  ============  ============
Figure                 Release 1.0   Release 1.3
=====================  ============  ============
synthesized cells      40,853        41,186
cell area (um2)        916,983       923,582
wire length (um)       2,542,000     2,570,220
setup slack (ns)       0             0
hold slack (ns)        0.034         0.052
power (mW, estimate)   39.2          39.6
IR drop on VDD         0.26%         0.28%
utilization            53.51%        53.76%
=====================  ============  ============

The RTL comparison proved 6,398 of 6,493 registers against the patched RTL
and left 95 compare points of ``u_fft16.partial_high`` to 20,000 random
cycles, with no register listed as recoded.

With the record committed (9be719e), ``signoff run --release`` on the same
database ended after 44 minutes with the lines below.

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS ocotillo_1v3: 30 passed; not applicable: frozen, rebuilt, levels, faults

6. Own checks, BIST and views
=============================

BIST on the final netlist passed: the clean run and one run per macro with a
stuck bit (2,581 cycles, each fault in its own fail bit), and clean runs with
SDF at slow and fast. The reset, scan, utilization (53.76%),
electromigration and TopMetal2 checks passed, and ``check-floorplan`` in the
copy passed on its placement (pads, macros, keep-out, layers, scan flops). The views were written from this database and each read back by its consuming tool (GDS, LEF, Liberty at three corners, both netlists, SPEF and the mode SDCs). ``make signoff`` ended after 64 minutes with one step failed, the own checks, for the reason below.

The clock-tree check first failed in the record run for want of its bounds,
because the copy did not hold the specification. With the copy fixed
(commit ade8812), ``make layout-own-checks`` at 683b8ce read the bounds and
failed on the skew itself:

.. code-block:: text

   corner mode   clock     sinks      count    min_ns    max_ns  skew_ns  verdict
   slow   func   clk       registers   6086     2.283     2.864    0.581  FAIL
   fast   func   clk       registers   6086     0.996     1.383    0.387  FAIL

The flow's own database before the closing ECO reads 0.572 ns at slow, so
the ECO did not cause it. The skew round balanced the tree at the fast corner
with 407 delay buffers and estimated the slow spread at 0.399 ns (2.245 to
2.644 ns), but after routing the latest registers are the correlator's sum
ring behind its gate copies, at 2.86 ns, while the earliest,
``u_preamble_correlator.factor_other`` and ``u_fft16`` terms, lie at 2.28 to
2.37 ns. The capturing sum-ring branch carries four of the round's
``sg13g2_buf_1`` delay buffers, which also made the hold misses of section 3,
and the ``u_fft16`` bin gate six, so the round stacked buffers whose slow
delay it underestimated. The release is
therefore not signed off, and ``signoff/pending`` holds the row
``clock_tree_1v3``. A skew round on the closing ECO's database, with the
slow arrivals taken after its own routing, has not been tried.

7. Notes
========

- The clone was brought from c56cdec to later commits between the flow and
  the closing ECO, and again before sign-off. They add the bench cases, the
  closing ECO, the sign-off configuration and documents, and none changes
  the RTL, the flow scripts, the constraints or the design file. The copy's
  make found its flow current each time, and the copy took only the changed
  bench file.
- The flow ran at twelve threads, so its result is repeatable at that count
  only (``LAYOUT_THREADS``). One ``make signoff`` from an empty build folder
  at the final commit has not been run.
- The layout has no spare cells.
