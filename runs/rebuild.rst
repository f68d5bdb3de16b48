==========================================
Release 1.0 Rebuilt in One Run
==========================================

1. Run
======

Release 1.0 was put together from the build folders of several commits
(Release 1.0 Pass, section 1). This run rebuilds it from an empty build folder
in a clean clone of the release commit 6e7f839, with ``make signoff
RELEASE=1`` at eight threads: every stage from synthesis to GDS, the views,
``signoff run --release`` against the committed record, and the project's own
checks. It started at 11:55 UTC on 2026-12-26.

The table gives the time of each stage from ``build/logs/times.txt`` and
compares its result with the pass that first made it.

=========================  ==========  ===============================================
Stage                      Time        Result, against the pass that first made it
=========================  ==========  ===============================================
synthesis to placement     268 s       40,853 cells, a netlist byte-identical to the
                                       synthesis of the ECO build folder
scan and clock trees       193 s       setup and hold met in every session
global route and repair    528 s       no overflow
detailed route             2,980 s     0 violations
ECO, first round           1,826 s     52 pins over a limit, 65 cells new or changed,
                                       114 nets routed again, as in the closure pass
ECO, second round          1,645 s     14 clock buffers, 8 gates sized, 44 nets routed
                                       again, as in the closure pass
ECO, third round           2,979 s     16 pins on the heavier wires, 6 clock branches
                                       hoisted, 3 + 10 buffers, 32 nets routed again,
                                       as in the release pass
ECO, fourth round          1,856 s     172 delay buffers, 227 nets routed again, as in
                                       the release pass
final and GDS              182 s       own fill and the kit's TopMetal fill
views                      89 s        GDS, LEF, Liberty, netlists, SPEF, mode SDCs
sign-off, release bars     about 36    ``SIGNOFF PASS``, 30 checks, record 18 of 18
                           minutes
own checks                 372 s       every check passes
=========================  ==========  ===============================================

2. Verdict
==========

The run ended at 16:03 UTC, 4 hours and 8 minutes after it started, with the
lines below.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   figures: bench_sample_cycles=112 bench_link_load_pct=23.3 bench_bist_cycles=2584
   synth_cells=40853 die_area_um2=5.4476e+06 core_area_um2=2.5986e+06
   cell_area_um2=9.1698e+05 wire_length_um=2.542e+06 power_mw=39.158
   period_ns=7.4405 setup_slack_ns=0 hold_slack_ns=0.034346 timed_endpoints=54322
   exceptions=15 excepted_endpoints=160 max_delays_ns=7.4405
   SIGNOFF PASS ocotillo: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS own-checks

Every recorded figure equals the record of the release pass to the digits
that the record keeps, and the scan chains (1,619, 1,619, 1,619 and 1,618
flops), the clock-tree check at both corners, the reset check, the TopMetal2
spacing, utilization (53.51%) and electromigration checks pass as in the
release pass. One run from an empty build folder therefore rebuilds the
released result, and no flow change was needed before the ECO.

3. Notes
========

The release pass's own build folder was not at hand for this run, so the
rebuilt netlist and DEF were compared with the committed record's figures
only, and not with the files of the release pass.
