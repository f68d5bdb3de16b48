==========================================
Release 1.1 ECO
==========================================

1. Run
======

The release 1.1 run is ``make eco-signoff`` in a clean clone of commit
5b3a649 at eight threads, started at 18:06 UTC on 2026-12-26. Its build
folder held only the release 1.0 database of the one-run rebuild (Release 1.0
Rebuilt in One Run): ``build/flow`` and ``build/synth`` of that run, whose RTL,
bench, constraints, flow scripts and design file are unchanged since. Every
``build/eco`` result was made by this run. Its sign-off step was stopped once the
RTL comparison was known to need the listing of section 4, and started again
at commit 18ea200; commits 50ae507 and 18ea200 change only
``signoff/pending`` and ``signoff/ocotillo_eco.toml``, which no stage reads.
The own checks, BIST and the views' read-back then ran by hand in the same
clone with the variables that ``make eco-signoff`` gives them (section 6). The table gives each stage
from ``build/logs/times.txt``.

=========================  ==========  ===============================================
Stage                      Time        Result
=========================  ==========  ===============================================
synthesis of the patched   49 s        6,481 flops, 6 more than 1.0
RTL
netlist splice             62 s        21,587 compare points, 3,549 of them
                                       structurally different, 4 different under
                                       random simulation, the other 3,545 proved
                                       equal by ABC
patch, spares, routing     2,306 s     6 registers and 506 gates added, 100 dead 1.0
                                       gates removed (101 cells with their antenna
                                       diodes), 518 spare cells, 905 nets routed, 0
                                       violations, no antenna left
setup repair at slow on    2,108 s     77 buffers on 50 nets over the fanout limit,
the heavier wires                      17 gates sized, 10 of them 1.0 cells, 94 cells
                                       new, moved or resized, 174 nets routed
hold repair at fast        64 s        nothing to change
final and GDS              262 s       own fill and the kit's TopMetal fill
views                      125 s       GDS, LEF, Liberty, netlists, SPEF, mode SDCs
splice check               62 s        the spliced netlist equals the patched
                                       synthesis at every compare point
sign-off, ``--record``     about 62    ``SIGNOFF PASS``, 29 checks
                           minutes
=========================  ==========  ===============================================

Each database of this run (``e2_spares``, ``e3_repair``, ``e4_hold`` and
``9_final``, its DEF and netlist) is byte-identical to that of the second ECO
run, which the same scripts made from the same 1.0 database the day before in
the working build folder (section 7).

The splice changes the next state of four registers (``guard`` and bits 4 to
6 of ``correlator_rdata``) and adds six (``tilt`` and ``held``). Its cones
take 142 nets from the 1.0 netlist, each proved equal to the patched net it
stands for, and 4 further matches that simulation suggested failed the proof
and were not used. ``make eco-splice-check`` compares the spliced netlist with
the patched synthesis and finds no difference at any compare point, and
fails, as it must, on the 1.0 netlist.

2. The patched bench on the 1.0 RTL
===================================

The patched bench ran once on the 1.0 RTL, with the eleven runs it had then
and a twelfth, ``+test=release_all +keep_going``, that runs every new case to
its end. The tilt cases show the failure of design review row S5: each
tilted CENELEC-B preamble that CENELEC-B detects also gives a CENELEC-A event,
from 5 dB on. The lines below are the bench's own (frames count from the
start of the run).

.. code-block:: text

   FAIL  bench        13 of 16 items passed, 93 s
   case tilt_00db: 4240 conversions, 530 frames, 1 events, 6 register writes
   event phase 1 band 1 frame 414
   case tilt_05db: 4168 conversions, 521 frames, 1 events, 6 register writes
   event phase 1 band 1 frame 414
   event phase 1 band 0 frame 449 (not in the model)
   case tilt_10db: 4328 conversions, 541 frames, 1 events, 6 register writes
   event phase 1 band 1 frame 416
   event phase 1 band 0 frame 450 (not in the model)
   case tilt_15db: 3696 conversions, 462 frames, 1 events, 6 register writes
   event phase 1 band 1 frame 420
   event phase 1 band 0 frame 438 (not in the model)
   case tilt_20db: 3624 conversions, 453 frames, 1 events, 6 register writes
   event phase 1 band 1 frame 445
   event phase 1 band 0 frame 449 (not in the model)

The other failures on the 1.0 RTL are the reset of ``CORR_MARGIN`` (0x0003
against 0x0063) and the directed cases ``tilt_short`` and
``tilt_short_tilt4``, whose refused reversals 1.0 reports. The same bench
passes all twelve runs on the patched RTL, with ``bench_tilt_db`` = 20.

3. Changed cells and nets, and figures against release 1.0
==========================================================

Sign-off's frozen check compares the ECO database with the 1.0 database and
gives the change figures below. The 1.0 column is the record of the release
pass, the 1.1 column the record of this run (``runs/signoff.csv``) and the
project's own checks on the two databases.

============================  ==============  ==============
Figure                        Release 1.0     Release 1.1
============================  ==============  ==============
cells added                   -               1,113
cells removed                 -               101
1.0 cells resized             -               10
1.0 cells moved               -               3
nets routed again             -               1,585
synthesized cells             40,853          41,265
placed cells                  54,061          55,084
cell area                     916,983 um2     927,850 um2
utilization                   53.51%          53.93%
wire length                   2,541,991 um    2,604,979 um
timed endpoints               54,322          54,448
scan flops                    6,475           6,493 (12 of them spares)
power (estimate)              39.158 mW       39.489 mW
============================  ==============  ==============

The added cells are the 506 gates and 6 registers of the patch, the 518
spare cells, the repair's 77 buffers and the antenna diodes of the rerouted
nets. The removed cells are the dead gates of the old cones with their
antenna diodes. Setup repair resized ten 1.0 cells on paths through the ECO
logic (``_39703_``, ``_39710_``, ``_39745_``, ``_39805_``, ``_39823_``,
``_41372_``, ``_58730_``, ``_59739_``, ``reg_address[0]`` and
``reg_address[1]``), and three of them (``_39703_``, ``_39745_`` and
``reg_address[0]``) moved by up to 3.8 um where the wider size did not fit.
``eco/frozen_except.py`` writes the exceptions of the frozen check from the
run's lists: the removed cells, the resized cells that moved, the added and
spare registers as new sinks of the clk tree, and the leaf buffer that the
patch added for one of them. The nets routed again are those of the ECO
cells and spares, the nets whose pins moved, and the nets that the detailed
router moved when it cleared them.

4. Sign-off
===========

``signoff run signoff/ocotillo_eco.toml --record`` ran on this database. Its
printed lines were not kept, so the lines below are written from its
``report.json`` in the same form (times in seconds from its start, with the
project's BIST and views runs beside it).

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 10 s
   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 118 s
   PASS  crossings    11 of 11 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 141 s
   PASS  bench        16 of 16 items passed, 176 s
   PASS  grid         11 of 11 items passed, 183 s
   PASS  frozen       7 of 7 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 330 s
   PASS  parasitics   3 of 3 items passed, 454 s
   PASS  electrical   28 of 28 items passed, 464 s
   PASS  slack        57 of 57 items passed, 475 s
   PASS  corners      15 of 15 items passed, 477 s
   PASS  power        4 of 4 items passed, 549 s
   PASS  routing      6 of 6 items passed, 990 s
   PASS  sdc          33 of 33 items passed, 1051 s
   PASS  clocks       33 of 33 items passed, 1051 s
   PASS  exceptions   3 of 3 items passed, 1051 s
   PASS  constrained  26 of 26 items passed, 1052 s
   PASS  ir           2 of 2 items passed, 1169 s
   PASS  lvs          26 of 26 items passed, 1494 s
   PASS  macros       15 of 15 items passed, 2443 s
   PASS  rtl          7 of 7 items passed, 3668 s
   PASS  gatesim      24 of 24 items passed, 3721 s
   PASS  drc          3 of 3 items passed, 3726 s
   PASS  mutants      2 of 2 items passed, 3740 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS ocotillo_eco: 29 passed; not applicable: lock, rebuilt, levels,
   faults, record

``lock`` had nothing to compare in the clone, which has no copy of the
specification's lock beside it; in the working checkout the lock check of
the same configuration passed (1 of 1). ``record`` wrote the run's figures
instead of comparing them.

- ``frozen``: ports, pins, pin order, outline, placement and clock tree show
  no change beyond the 104 placement and 24 clock-tree exceptions listed,
  and every listed name matches a change.
- ``equiv``: every register, output, clock, reset and macro input of the
  final netlist is proved equal to the spliced netlist (6,481 registers).
- ``rtl``: the final netlist against the patched RTL, with 6,396 of 6,493
  registers' next states proved and the 97 product bits of the Booth
  multipliers on 64 random runs of 20,000 cycles with no difference. The
  framer's ``packet_type`` bits are listed under ``[[retimed]]``: synthesis
  recodes that state machine one-hot and keeps only its ``TYPE_DATA`` bit, and
  without the listing a plain run on the same database (the second ECO run)
  failed the comparison on ``packet_type[0]`` and 58 registers behind it,
  where the 1.0 comparison had paired the same gates unaided. With the
  listing no other point changed its state and the check took 296 s alone.
- ``slack``: setup and hold met in func, bist and shift at the slow, typical
  and fast corners; worst setup 0 ns at a lockup latch, which borrows by
  design, and worst hold 0.035 ns at fast.
- ``gatesim``: every bench run, the tilt cases among them, passes on the
  spliced and the final netlist from three random starts and from all ones.

The release bars (``signoff run signoff/ocotillo_eco.toml --release``) then
ran on the same database against the committed record; section 6 gives the
result.

5. Worst paths through the ECO logic
====================================

``make eco-paths`` times the final database with the flow's nominal
extraction and reports the worst paths through an output of an ECO cell or
register. Sign-off's own slack check, on its corner extraction, passed every
mode and corner (section 4).

=======  =================================================================  ========
Corner   Worst path through the ECO logic                                   Slack
=======  =================================================================  ========
slow     ``u_preamble_correlator.tilt[0]`` to ``guard``, setup              0.608 ns
slow     ``window[3]`` to ``held[1]``, setup                                0.871 ns
slow     ``reg_address[0]`` to ``correlator_rdata[5]``, setup               0.957 ns
fast     ``tilt[0]`` to ``u_preamble_correlator.warm[8]`` SCD, hold (scan)  0.152 ns
fast     ``tilt[1]`` to ``spare_40_flop`` SCD, hold (scan)                  0.182 ns
=======  =================================================================  ========

The read-data path that missed by 0.435 ns in the first run
(``reg_address[2]`` to ``correlator_rdata[4]``) now has 0.957 ns or more at
the slow corner on nominal wires, after setup repair on the heavier wires.

6. Own checks, BIST and views
=============================

The project's checks ran on the ECO database and netlist in the same clone,
with the ECO's variables as ``make eco-signoff`` gives them.

- Reset: 0 of 13 control outputs unknown after a 160 ns reset, on the spliced
  and the final netlist.
- TopMetal2 spacing: 943 pairs, none closer than 5.0 um.
- Scan: 6,493 scan flops in four chains of 1,624, 1,623, 1,623 and 1,623
  flops, 0.06% apart; each chain (1,624, 1,623, 1,623 and 1,622 shift
  cycles) shifts a random pattern intact, the 12 spare flops included.
- Clock tree: clk register skew 0.393 ns at slow against 0.45 ns and 0.166 ns
  at fast against 0.17 ns, in func and bist; at slow adc_clk 0.043 ns,
  link_clk 0.004 ns and hclk 0.363 ns.
- Utilization: 53.93% of the core, within 52 to 54%.
- Electromigration: every layer within its DC current limit.
- BIST on the final netlist: the clean run and one run per macro with a stuck
  bit pass (2,581 cycles, each fault in its own fail bit). With SDF, the slow
  corner passed (895 s); the fast corner's first run was stopped by the
  900 s time-out while sign-off ran beside it, and again in a second run
  beside the release bars. With the limit raised to 2,700 s (commit
  9e09ee6) the fast corner passed in 968 s. Each SDF run saw ``adc_sclk``
  lag ``refclk``, so the delays were applied.
- Views: GDS, LEF, the three Liberty models, both netlists, SPEF and the three
  mode SDCs were rebuilt from the ECO database and read back; each mode SDC
  gives the project's clocks, exceptions and slacks.

Release bars: with the record committed (commit 6231e85), ``signoff run
signoff/ocotillo_eco.toml --release`` ran on the same database at commit
9e09ee6 and ended with the lines below.

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 2622 s
   PASS  mutants      2 of 2 items passed, 2851 s
   PASS  record       19 of 19 items passed, 0 s
   figures: bench_sample_cycles=112 bench_link_load_pct=23.3 bench_bist_cycles=2584
   bench_tilt_db=20 synth_cells=41265 die_area_um2=5.4476e+06 core_area_um2=2.5986e+06
   cell_area_um2=9.2785e+05 wire_length_um=2.605e+06 power_mw=39.489 period_ns=7.4405
   setup_slack_ns=0 hold_slack_ns=0.034818 timed_endpoints=54448 exceptions=15
   excepted_endpoints=160 max_delays_ns=7.4405
   SIGNOFF PASS ocotillo_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

7. Earlier runs and their fixes
===============================

First run (scripts of commit 43c3e15). Sign-off was stopped after the slack
check: setup missed by 0.435 ns at the slow corner from ``reg_address[2]`` to
``correlator_rdata[4..6]`` (5 endpoints), where the flow's nominal wires had
read +0.117 ns, and the project's clock-tree check failed at 0.766 ns of clk
register skew at slow, since ``tilt[1]``, ``tilt[2]`` and three spare flops
took their clock from leaves of the macro tree, about 0.55 ns early. The
repair had timed setup on the nominal wires with both corners in one
session, where a generated clock's latency mixes the corners and repair
spent its passes on misses that sign-off does not see.

Fixes (commit a13741f): an added or spare register takes its clock only from
a register of the tree that clocks most of them; setup is repaired in a
slow-only session on the heavier wires, with the 1.0 cells on paths through
the ECO logic free to be resized and listed; hold is repaired in a fast-only
session.

Second run (the same scripts as the release 1.1 run, in the working build
folder). Sign-off on it failed only in ``frozen``, whose exceptions listed all
ten resized 1.0 cells where seven had not moved (commit 5b3a649 lists only the
moved ones), and in ``rtl``, which section 4 describes.
