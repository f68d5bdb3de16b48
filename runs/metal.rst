==========================================
Release 1.2 Metal-Only ECO
==========================================

1. Run
======

The release 1.2 run is ``make metal-gds`` in a clean clone of commit
0dc20f8 at four routing threads, with the specification's lock beside it and
a build folder that held a copy of the release 1.1 build (the 1.1 release
run's ``build/eco`` with its ``9_final`` database, DEF, netlist and GDS).
``start.ok`` checked that start against ``eco/base_1v1.digest`` first. The
synthesis and mapping had run in the same clone at commit f7b58e7, and commit
0dc20f8 changes only ``eco/metal_route.tcl``, so make kept them. The checks,
``signoff run --record``, BIST and the views' read-back then ran in the same
clone by hand, with the variables that ``make metal-signoff`` gives them,
side by side to save time. The table gives each stage from
``build/logs/times.txt``.

=========================  ==========  ===============================================
Stage                      Time        Result
=========================  ==========  ===============================================
synthesis of both patches  55 s        6,481 flops, as in 1.1
digest check of the start  161 s       165,118 instances and 46 of 46 base layers
                                       match the 1.1 digest
change on spares           423 s       9 changed points, 26 spare gates, every
                                       rewired point proved (section 3)
rewiring                   4 s         26 spares rewired, 9 register pins moved,
                                       65 changed nets
routing and splice         1,605 s     three passes (592, 577 and 405 s), 8 held
                                       nets released, 0 DRC markers, 0 antenna
                                       violations, splice 31 s
final and GDS              248 s       own fill and the kit's TopMetal fill
views                      132 s       GDS, LEF, Liberty, netlists, SPEF, mode SDCs
splice check               72 s        equal at every compare point; fails on the
                                       1.1 netlist, as it must
wiring check               36 s        failed on a released net that kept its
                                       wiring; passes with the rule of section 4
GDS digest check           179 s       46 of 46 base layers of the 1.2 GDS match
digest bad inputs          60 s        fails on a moved cell and on an added Activ
                                       square, as it must
sign-off, ``--record``     over 62     ``slack`` fails (section 6), 23 checks pass,
                           minutes     7 had not ended
=========================  ==========  ===============================================

A first routing attempt of this clone at commit f7b58e7, with two passes, was
stopped after 568 s once the working build had shown that two passes leave
two markers.

2. The bench on the 1.1 RTL
===========================

The release 1.2 bench ends its ``host_traffic`` run with the clear-race
cases: a clearing write lands one clk cycle before, in, and one cycle after
an event of each phase's detect flag and of each of the four datapath
counters, 21 cases in all. The write path's delay is found from pins (a
clearing write of ``DETECT_FLAGS`` makes the detect pin fall), and each event's
cycle from reads placed in later periods of a repeating stimulus. Sign-off
allows twelve bench runs and the 1.1 design file has twelve, so the cases
could not get a run of their own (a thirteenth entry fails the design check
with ``13 runs (at most 12)``). They run at the end of ``host_traffic``, the
run that holds the register walk, and ``+test=clear_races`` runs them alone.

Run on the 1.1 RTL with ``+test=clear_races``, the cases fail in exactly the
seven in-cycle clears, and the bench prints the figure:

.. code-block:: text

   clear race DETECT_FLAGS phase 0, clear in the cycle of the event: flag 0, pin 0, expected 1 (wrong)
   clear race DETECT_FLAGS phase 1, clear in the cycle of the event: flag 0, pin 0, expected 1 (wrong)
   clear race DETECT_FLAGS phase 2, clear in the cycle of the event: flag 0, pin 0, expected 1 (wrong)
   clear race EVENT_DROPS, clear in the cycle of the event: reads 0, expected 1 (wrong)
   clear race BRANCH_SATURATIONS, clear in the cycle of the event: reads 0, expected 1 (wrong)
   clear race BIN_SATURATIONS, clear in the cycle of the event: reads 0, expected 1 (wrong)
   clear race BLANK_COUNT, clear in the cycle of the event: reads 0, expected 1 (wrong)
   clear races: 21 judged, 7 events lost, 540.6 us
   FIGURE lost_events 7

In the plain 1.1 run, ``host_traffic`` stops earlier, at the register walk:
``register 0b reads 0000, expected 0012``. On the 1.2 sources every run
passes with ``bench_lost_events`` = 0 and ``bench_tilt_db`` = 20
(``make metal-bench``: lock, design and bench pass, 16 of 16 bench items,
91 s of simulation). Coverage is 99.01% of lines and 98.79% of branches, and
27 of 30 mutants and 20 of 20 in control logic are caught (1.1: 98.19%,
97.98%, 28 of 30, 20 of 20). The extra survivor is mutant 4
(``control_registers.sv`` line 455, ``clear_last`` stuck at 1), which the
1.1 run proved unobservable and whose proof ran out of its time here.

3. The change on spare cells
============================

``eco/metal_map.py`` compares the synthesis of the patched RTL with the 1.1
final netlist in functional mode: 6,761 state elements pair by name (54 of
them clock-gate copies of the flow), and the 5 lockup latches and 12 spare
flops stay unpaired as scan-only. Of 14,698 compare points (clock, SCD and
SCE pins left out, ``scan_en`` held at 0), 5 differ under random simulation,
ABC refutes 4 more, and proves the other 14,689 equal. Each changed point
is rebuilt as its 1.1 net joined to a product of 1.1 nets. The products come
from vectors around a SAT counterexample, each chosen net is proved, and a
product that a proof refutes is chosen again with the new counterexample
(three rounds here).

=================================  ==========================================
Register (D pin)                   Release 1.2 next state from 1.1 nets
=================================  ==========================================
``detect_flags[0]``                old | !_31201_
``detect_flags[1]``                old | !_30653_
``detect_flags[2]``                old | !_30658_
``own_rdata_q[1]`` (REVISION)      old | (!net14135 & !_13799_ & !net14225)
``own_rdata_q[4]`` (REVISION)      old | (!_09553_ & !_13799_ & !_09538_)
``u_fft16.saturations[0]``         old | (_13391_ & net13023 & total_valid)
``u_filter_bank.saturations[0]``   old | (net13550 & result_valid & !net13103)
``u_framer.event_drops[0]``        old | (!_30850_ & !_10197_)
``blank_count[0]``                 old | (!_22741_ & _22213_ & !_31943_)
=================================  ==========================================

The products are mapped by ABC to the spare gate set without OR and MUX,
and each 1.1 net is joined to its product by an ``or2`` or by a ``mux2`` with
the product on both ``S`` and ``A1``, so the 1.1 path gains one gate. 216 of
the 460 spare gates are left out because another net's Metal2 lies over their
output pin, which was never connected and is held (section 9). The joins are
chosen first, the cheapest spare at a time by twice the distance to the
register plus the tap's length, then the products by three times the
distance to their loads plus each tap's length. A NOR with both inputs on
one net serves as an inverter, and an ``a21oi`` with ``A1`` and ``A2`` on one
net as a NOR, where the fanout budget allows the second load. 26 spares are
used and none of the 12 spare flops. 19 1.1 nets are tapped, none of them
beyond 8 loads. Inputs named ``spare_*`` are other used spares' outputs, on
the nets ``eco12_spare_*``. The list is ``build/metal/synth/change.json``.

====================  ========  ==================  ============================================================  ==============================
Spare                 Cell      Place (um)          Inputs                                                        Drives register
====================  ========  ==================  ============================================================  ==============================
spare_17_inv_2        inv_2     1310.40, 1413.72    A=_31943_                                                     -
spare_34_inv_2        inv_2     1410.24, 1375.92    A=_09553_                                                     -
spare_42_inv_2        inv_2     1765.92, 1341.90    A=net14135                                                    -
spare_40_nor2_1       nor2_1    1332.48, 1035.72    A=_30658_, B=_30658_                                          -
spare_26_nor2_1       nor2_1    1165.92, 1043.28    A=_30653_, B=_30653_                                          -
spare_26_inv_2        inv_2     1174.08, 1035.72    A=_31201_                                                     -
spare_23_a21oi_1      a21oi_1   1114.56, 1213.38    A1=_10197_, A2=_10197_, B1=_30850_                            -
spare_6_nand2_1       nand2_1   1356.96, 1341.90    A=net13550, B=u_filter_bank.result_valid                      -
spare_34_nor2_1       nor2_1    1406.40, 1364.58    A=net13103, B=spare_6_nand2_1                                 -
spare_11_and2_1       and2_1    1024.80, 1277.64    A=u_fft16.total_valid, B=_13391_                              -
spare_23_and2_1       and2_1    1114.56, 1228.50    A=net13023, B=spare_11_and2_1                                 -
spare_6_nor2_1        nor2_1    1372.32, 1330.56    A=_09538_, B=_13799_                                          -
spare_6_and2_1        and2_1    1368.00, 1338.12    A=spare_34_inv_2, B=spare_6_nor2_1                            -
spare_42_a21oi_1      a21oi_1   1754.88, 1353.24    A1=_13799_, A2=_13799_, B1=net14225                           -
spare_42_and2_1       and2_1    1769.76, 1341.90    A=spare_42_inv_2, B=spare_42_a21oi_1                          -
spare_36_o21ai_1      o21ai_1   1395.36, 1519.56    A1=spare_17_inv_2, A2=spare_17_inv_2, B1=_22213_              -
spare_36_nor2_1       nor2_1    1389.60, 1515.78    A=_22741_, B=spare_36_o21ai_1                                 -
spare_26_mux2_1       mux2_1    1174.56, 1047.06    A0=_00956_, A1=spare_26_inv_2, S=spare_26_inv_2               detect_flags[0]/D
spare_26_or2_1        or2_1     1174.56, 1050.84    A=_00910_, B=spare_26_nor2_1                                  detect_flags[1]/D
spare_8_or2_1         or2_1     1236.48, 997.92     A=_00911_, B=spare_40_nor2_1                                  detect_flags[2]/D
spare_19_mux2_1       mux2_1    1527.36, 1338.12    A0=_01096_, A1=spare_42_and2_1, S=spare_42_and2_1             u_control_registers.own_rdata_q[1]/D
spare_34_or2_1        or2_1     1402.56, 1375.92    A=_01099_, B=spare_6_and2_1                                   u_control_registers.own_rdata_q[4]/D
spare_23_or2_1        or2_1     1112.16, 1228.50    A=_01220_, B=spare_23_and2_1                                  u_fft16.saturations[0]/D
spare_17_mux2_1       mux2_1    1316.16, 1417.50    A0=_01240_, A1=spare_34_nor2_1, S=spare_34_nor2_1             u_filter_bank.saturations[0]/D
spare_23_mux2_1       mux2_1    1112.64, 1220.94    A0=_01276_, A1=spare_23_a21oi_1, S=spare_23_a21oi_1           u_framer.event_drops[0]/D
spare_36_mux2_1       mux2_1    1395.36, 1512.00    A0=_00474_, A1=spare_36_nor2_1, S=spare_36_nor2_1             u_impulse_blanker.blank_count[0]/D
====================  ========  ==================  ============================================================  ==============================

4. Routing and the wiring comparison
====================================

The 65 changed nets are the nets whose pins changed: the tie nets of the
used groups, the tapped 1.1 nets, the 1.1 nets that lost a register pin, and
the spares' new output nets. Each pass routes them in a scratch session from
the DEF in which every other net is special wiring with its own shapes, and
names in its remaining markers the held nets that left a pin no legal
access. The first pass (6 iterations) ended with 6 markers and released
``u_filter_bank.branch[678]``, ``u_fft16.total_imaginary``, ``net13163``,
``u_preamble_correlator.qualify[4]``, ``net17454`` and ``_22764_``, the
second (16 iterations) with 2 and released ``net13181`` and
``u_filter_bank.branch[524]``, and the third ended clean. Global routing's
jumper repair ran before each detailed routing, and ``check_antennas`` found
nothing after it. The splice copies the 73 routed nets into the 1.1 database,
whose other wiring it leaves alone.

``eco/wires_compare.py`` compares the 1.1 and 1.2 DEFs (it failed on an
edited segment, a lost net and a lost pin when it was written). On this run
it first failed, because one released net (``_22764_``) came out with its 1.1
wiring, which the check then took as a changed net left unrouted. It now
takes the released nets apart and lets them keep their wiring; run by hand
on this run's DEFs it gives:

.. code-block:: text

   nets_compared 54363
   clock_nets_compared 2524
   differences 0
   nets_rerouted 65 of 65 changed nets
   released nets 8, 7 of them with new wiring
   PASS wires_compare

So ``nets_rerouted`` equals the 65 changed nets, and 7 more nets have new
wiring, which the plan did not foresee. Every clock net keeps its 1.1
wiring.

5. Figures against release 1.1
==============================

The table compares the release run with release 1.1 (Release 1.1 ECO,
section 4). Figures of 1.2 come from this run's sign-off and checks. The
frozen check passed with ports, pins, pin order, outline, placement, base
layers and clock tree kept, and no instance count changed in rewiring, but
its figures (cells_added and the rest) are written to the run's report only
at its end, which this run did not reach, so they were not read.

============================  ==============  ==============
Figure                        Release 1.1     Release 1.2
============================  ==============  ==============
cells added, removed,         -               none, frozen 7 of 7
resized or moved
spare gates in use            0 of 506        26 of 506
changed nets routed           -               65, and 8 released
other nets' wiring            -               identical (54,363 nets)
base layers, 46 layers        -               equal to the 1.1 digest
worst setup, slow             0.000 ns        -0.535 ns
clk skew, slow / fast         0.393 / 0.166   0.393 / 0.165 ns
utilization                   53.93%          53.93%
bench_lost_events             7 (1.2 bench)   0
bench_tilt_db                 20              20
============================  ==============  ==============

6. Sign-off and worst paths
===========================

``signoff run signoff/ocotillo_metal.toml --record`` ran on the release run's
database with the lock beside the clone. The verdict lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  placement    3 of 3 items passed, 86 s
   PASS  equiv        6 of 6 items passed, 124 s
   PASS  antenna      1 of 1 items passed, 126 s
   PASS  crossings    11 of 11 items passed, 172 s
   PASS  frozen       7 of 7 items passed, 227 s
   PASS  parasitics   3 of 3 items passed, 256 s
   PASS  electrical   28 of 28 items passed, 257 s
   FAIL  slack        55 of 57 items passed, 261 s
           fail setup/func/slow_1p08V_125C: -0.53512 ns (at least 0), reg_address[2]$_DFF_PN0_/Q to notch_rdata[5]$_DFF_PN0_/D; 13 of 13238 endpoints miss, by 2.992 ns in all
           fail setup/bist/slow_1p08V_125C: -0.53512 ns (at least 0), reg_address[2]$_DFF_PN0_/Q to notch_rdata[5]$_DFF_PN0_/D; 13 of 14065 endpoints miss, by 2.992 ns in all
   PASS  corners      15 of 15 items passed, 262 s
   PASS  grid         11 of 11 items passed, 277 s
   PASS  bench        16 of 16 items passed, 444 s
   PASS  coverage     3 of 3 items passed, 671 s
   PASS  exceptions   3 of 3 items passed, 693 s
   PASS  clocks       33 of 33 items passed, 694 s
   PASS  sdc          33 of 33 items passed, 694 s
   PASS  constrained  26 of 26 items passed, 694 s
   PASS  routing      6 of 6 items passed, 1334 s
   PASS  power        4 of 4 items passed, 1380 s
   PASS  lvs          26 of 26 items passed, 1815 s
   PASS  ir           2 of 2 items passed, 2105 s
   PASS  macros       15 of 15 items passed, 3611 s

The run had not ended when this record was committed, 62 minutes in: the
``rtl``, ``drc``, ``gatesim``, ``mutants``, ``goals``, ``faults`` and
``record`` checks were still running, and their results are not reported
here.

Setup misses at the slow corner in ``func`` and ``bist`` by 0.535 ns, on 13
endpoints, 2.992 ns in all. The worst path runs from ``reg_address[2]``
through the address decode to ``notch_rdata[5]``:

.. code-block:: text

     5  122.0464  0.3923  0.5076  5.0044 ^ place14226/X (sg13g2_buf_2)
     8   86.0018  0.2806  0.4435  5.4479 ^ place14225/X (sg13g2_buf_2)
     1    3.9616  0.1009  0.1661  5.6140 v _44616_/Y (sg13g2_nand2_1)
     ...
     6  150.1336  1.3900  1.1448  7.1130 v _44621_/Y (sg13g2_nand2_1)
     ...
     1   26.5155  0.3687  0.4142  9.6707 ^ _44886_/Y (sg13g2_nor2_1)
                                 9.6734   data arrival time
                                 9.1383   data required time
                                -0.5351   slack (VIOLATED)

``net14225``, which ``place14225`` drives, is one of the nets that a
REVISION product taps: ``spare_42_a21oi_1`` takes it on ``B1`` 400 um from
its nearest pin, and the net now carries 8 loads and 86 fF. The read path
through it met timing in 1.1 only after setup repair on the heavier wires,
and a metal-only change has no repair. The spare choice weighs a tap's
length but not the slack of the net it taps. The nearer spares of the types
the products need were blocked by held Metal2 over their outputs or taken by
the joins. ``signoff/pending`` lists the miss, and release 1.2 is not signed
off. The release bars (``--release``) were not run, since this run cannot
pass and had not ended.

A further spare choice that weighs taps four times, tried in the working
build after this run, estimated -0.220 ns at placement on
``own_rdata_q[1]``, whose product then drove a long wire, and was not
routed. A choice that keeps taps off nets with little 1.1 slack needs the
1.1 slack of each candidate net in the mapping, which is not written.

The worst paths through the used spares' outputs (``make metal-paths``,
nominal extraction) meet timing. Setup at slow: +0.300 ns into
``detect_flags[2]`` through ``spare_8_or2_1``. Hold at fast: +0.380 ns into
``own_rdata_q[4]`` through ``spare_34_or2_1``. Of all nine registers the
setup slack at slow lies between +0.300 and +2.089 ns and the hold slack at
fast between +0.380 and +0.682 ns.

7. Own checks, BIST and views
=============================

The own checks ran on the release run's database with the variables of
``make metal-signoff``, after sign-off's IR step had written its currents.
All pass:

- reset X on the spliced and the final netlist (0 of 13 control outputs
  unknown after a 160 ns reset);
- TopMetal2 spacing (943 wide pairs, none closer than 5.0 um);
- scan: 6,493 flops in four chains 0.06% apart, each chain shifts a random
  pattern intact;
- clock tree: clk register skew 0.393 ns at slow and 0.165 ns at fast
  (bounds 0.45 and 0.17 ns);
- utilization 53.93%, electromigration within every layer's limit.

BIST on the final netlist passes clean and with one stuck bit in each of the
ten macros, each found in its own bit alone (2,581 cycles). The clean run
with SDF passes at slow (993 s) and at fast (1,081 s). The views were written from the
1.2 database (132 s), and ``make views-check`` read each back.

8. The RTL comparison's ``packet_type`` listing
===============================================

The 1.1 configuration lists ``u_framer.packet_type*`` under ``[[retimed]]``.
The netlists show why the listing is true. Synthesis recodes the framer's
packet-type state machine one-hot (``Recoding FSM`` in the synthesis log) and
keeps only its TYPE_DATA bit, ``u_framer.packet_type[0]$_DFF_PN1_`` with reset
1. The kit has no set flop, so the placed flop stores the inverse, 0 at
reset, on the net ``u_framer.last_position[2]``. The RTL assigns
``last_position`` as ``DATA_LAST`` (33) for TYPE_DATA and ``SHORT_LAST`` (4)
otherwise, so bit 2 is ``packet_type != TYPE_DATA``, the OR of the RTL's two
bits. The flop's name pairs it with the RTL's ``packet_type[0]``, which it
equals except in TYPE_RESPONSE. This flop, its nets, its loads and its
115-cell fan-in cone are the same in the 1.0 and 1.1 final netlists, scan
pins aside.

The listing stays in 1.2 with this reason in ``signoff/ocotillo_metal.toml``.
For 1.1 it means that the listing is true as well and its verdicts stand.
The 1.0 run passed without the listing, and a later ``--only rtl`` run on
the 1.1 netlist without the listing, alone on the machine, passed in 289 s.
The failing 1.1 run (5,214 s for ``rtl`` against 289 s alone) ran while the
ECO flow ran beside it, and the check's result on this recoded register
then depended on how far its own search got. That analysis was made in a
scratch folder with a tracing wrapper around the installed check, which the
project's rules do not allow for its sign-off. Nothing of it is in the
repository, and the listing's reason rests on the netlist facts above alone.

9. Earlier attempts
===================

The mapping and routing were tried in the working build before the release
run, each attempt on the same 1.1 database and the same patched synthesis.
The fixes each attempt led to are in the scripts of this run.

=====================================  ============================================================
Attempt                                Result and fix
=====================================  ============================================================
mapping by the new cones' cells        66 gates for 5 points, 57 leaves, 4 taps over 8 loads: the
                                       patched synthesis restructures the read multiplexer, so no
                                       1.1 net near the points matches. Replaced by the join and
                                       product form of section 3 (24 gates for all 9 points)
random simulation alone                found 5 of the 9 changed points: a write to one address in
                                       the cycle of an event is too rare. ABC proofs of every other
                                       point now add the refuted ones
routing, nearest spare of each type    17 Metal2 shorts and spacing markers that 64 iterations did
                                       not clear, 11 of them at spare outputs under held wires.
                                       Spares whose output pin lies under another net's Metal2 are
                                       now left out
nearest spare per gate, one at a time  setup at slow, placement estimate: -1.069 ns at
                                       ``own_rdata_q[1]`` (its ``or2`` 410 um away). Joins now
                                       take an ``or2`` or a ``mux2``, beside their registers first
product gates by the mean of their     -0.073 ns at ``u_filter_bank.saturations[0]``: a weak spare
pins                                   drove the long wire, and one 1.1 net was tapped 590 um away.
                                       Products now weigh their loads three times, and each tap's
                                       length counts
long taps                              one antenna violation (ratio 275 on Metal3 at a spare's
                                       input, limit 200) that three rounds of jumpers did not
                                       remove. The tap length in the cost removed it
all other nets held in one pass        the rerouted tie nets, tapped nets and one register's D
                                       pin met held neighbours at 6 places that no iteration
                                       could move. The router's markers now name held signal nets
                                       to release for the next pass (8 in two passes here)
=====================================  ============================================================
