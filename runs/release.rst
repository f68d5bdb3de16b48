==========================================
Release 1.0 Pass
==========================================

1. Run
======

The release pass starts from the routed database of the closure pass (commit
25e129d, after its second ECO round) and adds two rounds on the routed
layout. The third round (``flow/eco_margin.tcl``, ``8_margin``) ran in a
clone that held the scripts of commit 1a28271, and a full ``make signoff`` at
1a28271 on its database gave ``SIGNOFF PASS`` with the project's clock-tree
check still failing at the fast corner. The fourth round
(``flow/eco_skew.tcl``, ``8_skew``) then ran on that database with the
scripts of commit ad86f36.

The record run is a clean clone of commit 3989775 whose build folder took the
closure pass's stages and the two new rounds, dated in stage order, so that
make ran only the final database, GDS, views, ``signoff run --record`` at
eight threads and the project's checks. ``runs/signoff.csv`` comes from that
run. The release run is ``make signoff RELEASE=1`` in a clean clone of the
release commit on the same build folder, which applies the release bars and
compares the figures with the committed record (section 6).

=========================  ==========  ===========================================
Stage                      Time        Result
=========================  ==========  ===========================================
ECO, third round           about 44    16 pins over a limit on the heavier wires,
                           minutes     3 buffers beside macro pins, 10 at net
                                       drivers, 6 clock branches moved up, 32
                                       nets routed again, 0 violations
ECO, fourth round          about 29    172 delay buffers, 227 nets routed again,
                           minutes     0 violations, no antenna left
final and GDS              150 s       own fill and the kit's TopMetal fill
sign-off, record run       2,264 s     ``SIGNOFF PASS``, 29 checks
=========================  ==========  ===========================================

2. Slew and capacitance
=======================

The closure pass left 9 slew pins and 1 capacitance pin at the slow corner,
on long nets that the flow's nominal extraction read just under the limits.
Sign-off extracts with the same rules and takes the slow corner's wire
capacitance 12% higher. With that factor applied to the flow's own SPEF,
OpenSTA gave exactly sign-off's list, so the cause is the corner factor and
not the extraction.

The third round therefore finds its violators on the flow's extraction with
25% more capacitance and 10% more resistance (``adjust_rc``), which keeps
about 12% of margin over sign-off's slow corner. Each macro input over a limit
gets a buffer beside it and any other net a strong buffer at its driver, as
in the first round. One of the 16 pins was a fanout reading of 12 that
counts antenna diodes, which sign-off does not count, and got a buffer that
was not needed.

=============================  ==========  ==========
Slow corner, sign-off          Slew pins   Cap. pins
=============================  ==========  ==========
closure pass                   9           1
after the third round          0           0
release pass                   0           0
=============================  ==========  ==========

3. Clock skew
=============

The clk trees are built and balanced at the slow corner. The read registers
in the pin channels of the delay-line stack hang at the end of long clock
wires, about 0.075 ns a hop at the fast corner, while the cells of every other
branch speed up by about half at the fast corner, so these registers arrive
last there. The closure pass measured 0.239 ns of register-tree skew at the
fast corner against the 0.17 ns bound of the specification's clocking
section.

The third round moved the gates and repeaters above every register later
than the earliest by more than 0.22 ns at the slow corner one or two tree
levels up. That took 0.12 ns off those branches at the slow corner but only
0.02 ns at the fast one, because the wire moved with them, and one correlator
gate came out 0.03 ns early.

The fourth round balances at the fast corner. From the top of the tree down,
every branch whose earliest register is more than 0.13 ns ahead of the latest
gets an ``sg13g2_buf_1`` ahead of it, when its latest register stays clear of
the latest at the fast corner and within 0.40 ns of the earliest at the slow
corner. The slow arrivals come from a session of their own and follow the
change at the fast corner scaled by 2.4. A buffer that overshoots is put back
and its sub-branches are tried instead, and a leaf that clocks a macro
delays only its registers. Five passes placed 172 buffers (6 were put back).
The clock-tree check (``make check-clock-tree``, extracted parasitics, no
derates) gives the figures below.

=============================  ============  ============
clk register-tree skew         slow (ns)     fast (ns)
=============================  ============  ============
bound                          0.45          0.17
closure pass                   0.377         0.239
after the third round          0.328         0.240
release pass                   0.393         0.138
=============================  ============  ============

The fourth round's estimate before routing was 0.122 ns at the fast corner
and 0.232 ns at the slow one. The slow corner came out later than estimated,
because the 2.4 ratio understates the step on gates with heavy loads. The
release pass's clock figures per clock are below.

=======  ======  =========  ==========  =====  ==========  ==========  =========
Corner   Mode    Clock      Sinks       Count  First (ns)  Last (ns)   Skew (ns)
=======  ======  =========  ==========  =====  ==========  ==========  =========
slow     func    clk        registers   6,080  2.231       2.625       0.393
slow     func    clk        macros      10     1.723       2.381       0.658
slow     func    adc_clk    registers   59     4.563       4.606       0.043
slow     func    link_clk   registers   10     3.543       3.547       0.004
slow     func    hclk       registers   149    1.428       1.791       0.363
fast     func    clk        registers   6,080  1.028       1.165       0.138
fast     func    clk        macros      10     0.795       1.166       0.370
fast     func    adc_clk    registers   59     2.028       2.051       0.022
fast     func    link_clk   registers   10     1.562       1.565       0.004
fast     func    hclk       registers   149    0.619       0.779       0.160
=======  ======  =========  ==========  =====  ==========  ==========  =========

The ``bist`` mode adds the 182 collar registers and gives the same figures.
The worst hold slack fell from 0.063 ns to 0.034 ns at the fast corner, on
the path from ``u_notch_cascade.g_init[0].init_q[10]`` to
``u_notch_cascade.g_init[3].init_q[7]``.

4. Sign-off
===========

The record run ended with ``SIGNOFF PASS ocotillo: 29 passed; not
applicable: frozen, rebuilt, levels, faults, record``. The project's checks
(``make own-checks``) all pass. The main figures are below, against the
closure pass.

=========================  ==============================  ==============================
Figure                     Closure pass                    Release pass
=========================  ==============================  ==============================
sign-off verdict           OPEN (electrical)               PASS, 29 checks
setup, worst               0 ns at a lockup latch          0 ns at a lockup latch
setup, flop to flop, slow  0.272 ns                        0.239 ns
hold, worst                0.063 ns (fast)                 0.034 ns (fast)
slew, capacitance          9 and 1 pins over at slow       none over
cell area                  915,468 um2                     916,983 um2
utilization (own)          53.45%                          53.51%
IR drop                    0.26% (3.08 mV)                 0.26% (3.10 mV)
power, workload            38.8 mW                         39.2 mW, 15.2 mW of it clock
clk skew, slow (own)       0.377 ns                        0.393 ns against 0.45
clk skew, fast (own)       0.239 ns                        0.138 ns against 0.17
reset X, scan shift,       pass                            pass
TopMetal2, EM (own)
=========================  ==============================  ==============================

The worst flop-to-flop setup path at the slow corner, from sign-off's report,
is ``bin_index[1]`` to ``u_preamble_correlator.sum_ring[94]`` in ``func``. In
the ``shift`` mode the flow's own report (``make corner-reports``) gives
19.5 ns at the 40 ns shift period. DRC counts no marker, LVS is clean and
every antenna rule is met.

Equivalence passes, but 98 of 20,948 compare points (bits of
``u_fft16.partial_high`` among them) rest on 20,000 random cycles rather than
a proof. The closure pass had proved every point, so the engine's result
depends on the netlist's structure. The check compares with ``scan_en`` at 0
and leaves ``scan_out`` out, which the scan shift simulation covers.

5. BIST and views
=================

The memory BIST ran on the release netlist, ``9_final.v`` of the record run
at commit 3989775 (``make bist-netlist``, ``bist-netlist-fault`` and
``bist-netlist-sdf``)::

    clean         fail bits 000  (expected 000)  bist_fail 0  bist_done 1  cycles 2581  PASS
    u_hist_a:0    fail bits 001  (expected 001)  bist_fail 1  bist_done 1  cycles 2581  PASS
    u_delay_b:5   fail bits 020  (expected 020)  bist_fail 1  bist_done 1  cycles 2581  PASS
    u_band_c:3    fail bits 200  (expected 200)  bist_fail 1  bist_done 1  cycles 2581  PASS
    PASS bist_netlist  11 runs, each macro's fault found in its own bit alone
    PASS bist_netlist_fault  the check failed on a wrong expectation
    clean-slow    fail bits 000  (expected 000)  bist_fail 0  bist_done 1  cycles 2581  PASS
    clean-fast    fail bits 000  (expected 000)  bist_fail 0  bist_done 1  cycles 2581  PASS

The lines above are shortened. Every one of the ten faulted runs set its own
fail bit alone, and each run took 2,581 ``refclk`` cycles from the end of the
start packet. The SDF runs take the cells' delays from the final database's
extraction at the slow and fast corners. The SRAM models are the project's
behavioural ones with a zero-delay read, so the cycle count is an estimate
that rests on them.

``make views`` wrote the hand-off views from the final database and ``make
views-check`` read each one back (``build/views/readback.txt``)::

    PASS gds  one top cell ocotillo, bounding box (0, 0) to (2334, 2334) um, equal to the die
    PASS lef  macro ocotillo of class BLOCK, 2334 x 2334 um, 38 signal pins and 4 supply pins
    PASS liberty_corners  16 setup values shrink from slow to typ to fast
    PASS netlist  ocotillo_logic.v links at the slow corner
    PASS spef  every name found
    PASS sdc_func  same constraints and timing as the project's ocotillo_func.sdc
    PASS views_check  every view read back

``make pad-table`` on the release database wrote a table identical to the
committed one in the specification's floorplan section, which the
integration notes now include as well.

The timing models hold no clock-to-output arc for the outputs, which are timed
against the clocks that the chip drives out, so they serve only for the input
budgets. The integration notes list this with the other limits of the views.

6. Release run
==============

The release run is ``make signoff RELEASE=1`` in a clean clone of the release
commit 6e7f839, which carries the record run's ``runs/signoff.csv``, on the
same build folder with its results dated in stage order. Make ran only the
views, ``signoff run signoff/ocotillo.toml -j 8 --release`` and the project's
checks. Sign-off judged the release bars and compared each of the 18 recorded
figures with the record::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ocotillo: 30 passed; not applicable: frozen, rebuilt, levels, faults

The report gives ``release: true``, with no check left out. Its figures are
those of the record run: setup 0 ns at the lockup latch, hold 0.034 ns, cell
area 916,983 um2, power 39.2 mW and IR drop 0.26%.

7. Not done or not checked
==========================

- The fourth round balances on the flow's nominal extraction without derates,
  as the clock-tree check measures. Sign-off's ``clock_skew_ns`` figure
  (1.77 ns) spans every clock and carries no bound.
- The third round's fanout reading counts antenna diodes, so it can add a
  buffer that sign-off does not ask for. One was added.
- The fast-corner hold margin is 0.034 ns after the fourth round.
