==========================================
Release 1.1 ECO, First Run
==========================================

1. Run
======

The ECO ran on the release 1.0 database of the one-run rebuild (Release 1.0
Rebuilt in One Run), copied to ``build/flow/9_final.odb``, with the scripts of
commit 43c3e15 at eight threads. The table gives each stage from
``build/logs/times.txt``.

=========================  ==========  ===============================================
Stage                      Time        Result
=========================  ==========  ===============================================
synthesis of the patched   37 s        6,481 flops, 6 more than 1.0
RTL
netlist splice             47 s        21,587 compare points, 3,549 of them
                                       structurally different, 4 different under
                                       random simulation, the other 3,545 proved
                                       equal by ABC
patch, spares, routing     1,947 s     6 registers and 506 gates added, 101 dead 1.0
                                       cells removed, 518 spare cells, 902 nets
                                       routed, 0 violations, no antenna left
repair, both corners in    1,659 s     77 buffers on 50 nets over the fanout limit,
one session                            9 gates sized, 15 hold buffers, 4 1.0 cells
                                       given their 1.0 size back, 152 nets routed
final and GDS              196 s       own fill and the kit's TopMetal fill
=========================  ==========  ===============================================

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

3. Figures against release 1.0
==============================

The frozen check's dumps of the start and final databases give the changes
below, fill and decap cells aside.

============================  ==========  ==========
Figure                        Release     ECO run
                              1.0
============================  ==========  ==========
cells, fill aside             54,375      55,406
cells added                   -           1,132
cells removed                 -           101
1.0 cells resized or moved    -           0
utilization                   53.51%      53.89% after the spares
scan flops                    6,475       6,493
============================  ==========  ==========

The added cells are the 506 gates and 6 registers of the patch, 518 spare
cells, and the repair's buffers and antenna diodes. The removed cells are the
dead gates of the old cones with their antenna diodes.

4. Sign-off
===========

``signoff run signoff/ocotillo_eco.toml --record`` ran on this database and was
stopped after the slack check, once the miss below was known. Every check it
reached passed but slack.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 44 s
   PASS  placement    3 of 3 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 111 s
   PASS  antenna      1 of 1 items passed, 112 s
   PASS  crossings    11 of 11 items passed, 132 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  grid         11 of 11 items passed, 180 s
   PASS  frozen       7 of 7 items passed, 194 s
   PASS  electrical   28 of 28 items passed, 220 s
   FAIL  slack        55 of 57 items passed, 224 s
         fail setup/func/slow_1p08V_125C: -0.4351 ns (at least 0),
         reg_address[2]$_DFF_PN0_/Q to correlator_rdata[4]$_DFF_PN0_/D;
         5 of 13238 endpoints miss, by 1.337 ns in all

The flow's own timing of the same database, with the nominal extraction rules
(``make eco-paths``), gave these worst paths through the ECO logic.

=======  ==========================================================  ========
Corner   Worst path through the ECO logic                            Slack
=======  ==========================================================  ========
slow     ``correlator_rdata[6]`` D, setup                            0.117 ns
fast     ``u_framer.response_count[2]`` SCD, from ``tilt[1]``, hold  0.048 ns
=======  ==========================================================  ========

Sign-off reads the read-data path 0.55 ns slower than the nominal wires do.
The path runs from the register-address flops through 1.0 decode gates, which
the cone reuses, to ECO gates placed at the mean of their connections, so its
wires are long. The repair timed setup on the nominal wires, with both
corners in one session. There a generated clock's latency mixes the corners,
and repair spent its passes on misses that sign-off does not see (``lvalid``
at -0.9 ns) while the 1.0 cells of the read-data path were held at their
size.

The project's clock-tree check on this database failed at the slow corner:
register-tree skew 0.766 ns against 0.45 ns, with the earliest register at
1.862 ns against 2.231 ns in 1.0. ``tilt[1]``, ``tilt[2]`` and three spare
flops took their clock from registers of the macro tree of ``clk``, which
arrives about 0.55 ns before the register tree. The reset check, the
TopMetal2 spacing check and the scan shift check passed (four chains of
1,624, 1,623, 1,623 and 1,622 shift cycles, every bit intact).

5. Fixes
========

- A second repair round that timed setup on the heavier wires, still with
  both corners in one session (``e4_timing``, commit bc81906), was stopped
  during its routing in favour of the fixes below, and gave no result.
- For the next run (commit a13741f) an added or spare register takes its
  clock only from a register of the tree that clocks most of them, setup is
  repaired in a slow-only session on the heavier wires, with 1.0 cells on
  paths through the ECO logic free to be resized and listed for the frozen
  check, and hold in a fast-only session.
- A second run with these scripts started at 16:33 UTC. Its patch stage put
  every added register on a leaf of the register tree (one through a new leaf
  buffer). Its setup repair, with the heavier wires at the slow corner alone,
  took 1,695 s with routing (77 buffers on 50 nets over the fanout limit, 17
  gates sized, 10 of them 1.0 cells), and its hold repair at the fast corner
  found nothing to change. Sign-off on a copy of its repaired database
  (``--only slack,electrical,frozen``) and the clock-tree check gave the lines
  below. The frozen check failed only because the generated exceptions list
  all ten resized 1.0 cells and seven of them did not move.

.. code-block:: text

   FAIL  frozen       6 of 7 items passed, 78 s
         fail listed: 7 frozen.except names that match no change: _39710_, _39805_,
         _39823_, _41372_, _58730_ and 2 more
   PASS  electrical   28 of 28 items passed, 99 s
   PASS  slack        57 of 57 items passed, 99 s
   slow   func   clk       registers   6098     2.233     2.626    0.393  pass
   fast   func   clk       registers   6098     1.028     1.194    0.166  pass

The full sign-off of the second run, its own checks beside the clock tree,
BIST on its netlist and its views were not run.
