==========================================
Closure Pass
==========================================

1. Run
======

The closure pass built the chip with ``make signoff`` in a clean clone of
commit 74ffa6d, with an empty build folder and eight threads. The same clone
took commits 0b83387 (metal fill), 0abfb9a (the SPEF read-back of the
reports and views) and e4542d9 (the second ECO round) before the stages that
they change were reached. That first attempt ended with two failed checks,
given in section 3 (``SIGNOFF FAIL``). A second clone at commit 25e129d then took over its
build folder and ran the second ECO round again with gate sizing, the final
database, GDS, views, ``signoff run --record`` and the project's checks. The
first ECO round (``8_eco``) ran once, under 74ffa6d, whose ``eco.tcl`` runs
that round exactly as the later one does, and make was told to keep it
(``make signoff -o build/flow/8_eco.odb``, with the clone's sources dated
before the copied results). Every other stage ran once from synthesis.
``runs/signoff.csv`` comes from the second clone's run.

The stages took the times below at eight threads.

=========================  ==========  ===========================================
Stage                      Time        Result
=========================  ==========  ===========================================
synthesis to placement     339 s       40,809 logic cells, 274 macro input
                                       buffers, setup -0.727 ns on ``ldata``
                                       with ideal clocks
scan and clock trees       208 s       37 gates copied, 3 late-leaf repeaters,
                                       132 branch buffers, setup and hold met
global route and repair    466 s       no overflow
detailed route             2,745 s     0 violations
ECO, first round           1,432 s     52 pins over a limit, 65 cells new or
                                       changed, 114 nets routed again
ECO, second round          1,400 s     14 clock buffers on 7 nets, 8 gates
                                       sized, 44 nets routed again
final, GDS and views       241 s       own fill and the kit's TopMetal fill
=========================  ==========  ===========================================

2. Causes and fixes
===================

Slew and capacitance. The second pass left 58 slew and 8 capacitance pins at
the slow corner. The SRAM read registers stood up to several hundred um from
``A_DOUT``, the shared write data and address nets of the band and delay-line
macros ran from one driver to three macros, and the ``test_mode`` net, held
constant by case analysis, was never seen by design repair. The flow now
places every macro's interface cells in rows along its pin edge before global
placement, with a buffer beside each macro on every input net that several
macros share (274 buffers), builds a buffer tree on ``test_mode`` and lifts
its case value around each ``repair_design``. The routed-database ECO puts a
buffer beside each macro input over its limit and a strong buffer at the
driver of any other net over a limit, taken from the kit's extraction, and a
second round on its own extraction splits clock nets over the fanout limit.

The table below counts the pins over a limit at the slow corner on the kit's
extraction rules in the ``func`` constraints, bond-pad pins aside, in the
flow's own reports (``8_eco_before.rpt`` and ``8_clock_before.rpt``) and at
sign-off.

================================  ==============  ===========  ===========  ============
Pins over a limit, slow corner    Second pass     Before the   Before the   Closure pass
                                  (sign-off)      first ECO    second ECO   (sign-off)
================================  ==============  ===========  ===========  ============
slew                              58              39           0            9
capacitance                       8               0            0            1
fanout, antenna diodes aside      0               13           7            0
================================  ==============  ===========  ===========  ============

The flow's counts are on the kit's nominal extraction rules, and sign-off
reads long nets slower. The 9 slew pins are D pins of framer registers on nets
that the flow read under the 2.507 ns limit.

Clock skew. The register-tree bound is now derived in the specification's
clocking section from the scan flop's Liberty views: 0.17 ns at the fast
corner and 0.45 ns at the slow corner. The check reads it from there. The
routed checks of the earlier passes had read no wire parasitics, because
``extract_parasitics`` leaves the timer unannotated until the SPEF is read
back, so the second pass's 0.350 ns was really 0.483 ns at slow and 0.314 ns
at fast. Three changes to the tree were made. The correlator ring's gate with
495 registers arrived last, one buffer level deeper than the free branches,
and every gate with over 64 registers or spread over more than 400 um is now
copied by location. Each group of registers on one gate or one leaf that
arrives 0.04 ns or more ahead of the median register gets a buffer, and
leaves 0.1 ns or more behind the median get a repeater from their parent,
because the level of the tree that reaches into the pin channels of the
delay-line stack came out 0.3 ns late at its far leaves. Estimated at the
tree stage, the spread fell as below.

======================================  ===========  ===========
Tree, ``func``, estimated parasitics    slow (ns)    fast (ns)
======================================  ===========  ===========
as in the second pass's flow            0.637        0.348
gates copied by count                   0.485        0.372
and branches balanced to the median     0.397        0.348
and late leaves repeated                0.395        0.226
and gates copied by span, 0.04 ns step  0.338        0.253
======================================  ===========  ===========

On the routed closure database, with extracted parasitics, the clock-tree
check gives the figures below. The shift mode has one clock on ``refclk`` at
40 ns, and the check measures only its clock-path slew there.

=======  ======  =========  ==========  =====  ==========  ==========  =========
Corner   Mode    Clock      Sinks       Count  First (ns)  Last (ns)   Skew (ns)
=======  ======  =========  ==========  =====  ==========  ==========  =========
slow     func    clk        registers   6,080  2.105       2.482       0.377
slow     func    clk        macros      10     1.759       2.483       0.723
slow     func    adc_clk    registers   59     4.361       4.404       0.043
slow     func    link_clk   registers   10     3.351       3.355       0.005
slow     func    hclk       registers   149    1.428       1.791       0.363
slow     bist    clk        registers   6,262  2.105       2.482       0.377
fast     func    clk        registers   6,080  0.936       1.175       0.239
fast     func    clk        macros      10     0.802       1.175       0.373
fast     func    adc_clk    registers   59     1.942       1.964       0.022
fast     func    link_clk   registers   10     1.482       1.486       0.004
fast     func    hclk       registers   149    0.619       0.779       0.160
fast     bist    clk        registers   6,262  0.936       1.175       0.239
=======  ======  =========  ==========  =====  ==========  ==========  =========

The slow corner meets its bound, and the fast corner misses 0.17 ns by 0.07 ns.
The free branches alone spread from 0.962 to 1.175 ns at fast. The latest
registers are the read registers in the pin channels of the delay-line stack,
whose leaves hang from a tree level placed above the stack, and the earliest
are behind gates that the slow-corner balance left early at fast, because a
gate's delay scales less than a buffer's between the corners.

Size. The specification's planned size is the count of the frozen RTL,
40,809 logic cells, with the per-unit table and its cause (section 10.8). The
die is a fixed setting of 2,334 um, and the floorplan stops when the planned
utilization at that die leaves 52 to 54% (53.1% planned).

Constraints. The test protocol holds ``rst_n`` high for the whole test
session, so the ``shift`` constraints hold it at 1 by case analysis, and the
7.44 ns bound without a removal check is gone.

Fill. The metal fill is drawn at 2.0 um minimum width and 0.6 um spacing, the
MFil_a1 and MFil_b values of the kit's rule values, on Metal1 to Metal5. The
SG13G2 Layout Rules (section 5.18) and the kit's extra deck allow 1.0 um and
0.42 um, so the fill meets both. Spacing to signal metal stays at 0.42 um
(MFil.c). The kit's metal filler draws 1.0 um squares at 0.42 um from other
fill and takes no size settings, so only its TopMetal step runs. On the
second pass's database every density rule passed with it (Metal2 36.9%, the
lowest, against 35%), and the kit deck's Metal1, Metaln and metal-fill
tables found nothing.

Mutants. Both survivors are proven unobservable at their units' outputs under
the specified reset, by SymbiYosys k-induction (``make formal-mutants``).

3. Sign-off
===========

The full run ended ``SIGNOFF OPEN ocotillo (not signed off): 28 passed;
open: electrical``. The first attempt of the same clone, before the second
ECO round sized gates and before the shift crossing entry for ``rst_n`` was
removed, had failed ``slack`` (-0.418 ns in func and bist at slow, from
``u_band_buffer.write_valid`` to ``frame_sequence[6]``, where the flow's own
extraction gave +0.058 ns) and ``crossings`` (the entry matched nothing once
``rst_n`` was held at 1). Its DRC, LVS, gate-level bench and IR checks passed
as well. The table below gives the closure pass against the second pass.

=========================  ==============================  ==============================
Class                      Second pass                     Closure pass
=========================  ==============================  ==============================
setup, slow                met, 0 at a lockup latch        met, 0 at a lockup latch;
                                                           0.272 ns between flops
hold                       0.054 ns (fast)                 0.063 ns (fast)
slew, slow                 58 pins                         9 pins
capacitance, slow          8 pins, worst 124.2 fF          1 pin, 327.7 fF against 300
equivalence                98 of 20,948 points by random   every point proved
                           simulation
antenna, DRC, LVS          clean                           clean
IR drop                    0.30%                           0.26% (3.08 mV)
power, workload            38.5 mW                         38.8 mW
utilization (own)          53.42%                          53.45%
clk skew, slow (own)       0.483 ns, read as 0.350         0.377 ns against 0.45
clk skew, fast (own)       0.314 ns, read as 0.153         0.239 ns against 0.17
reset X, scan shift,       pass                            pass
TopMetal2, EM (own)
=========================  ==============================  ==============================

DRC counts no marker, and leaves out 900 inside the kit's black boxes where a
bond pad meets its I/O cell, as it did before. The memory BIST ran on the
routed netlist of the first attempt (``make bist-netlist``): the clean run and
one run with a stuck bit in each macro passed, each fault in its own fail bit,
2,581 cycles from the end of the start packet, and the clean runs with SDF at
slow and fast passed. It was not run again on the closure netlist, whose
second ECO round changed 8 gate sizes and 14 clock buffers.

The global route of the closure pass, as the flow logged it::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          282176         89993           31.89%             0 /  0 /  0
    Metal3          506528        135111           26.67%             0 /  0 /  0
    Metal4          803165         76773            9.56%             0 /  0 /  0
    Metal5          989849         50331            5.08%             0 /  0 /  0

4. Worst paths
==============

The worst path of each mode and corner in sign-off's reports is listed below.
Every worst setup path ends at the lockup latch ``scan_lockup_3_991``, which
borrows by design, so the worst path between two flops is given as well. Its
figure for ``shift`` comes from the flow's own report (``make
corner-reports``), because sign-off's report of that mode lists only five
paths, none between two flops.

=======  ======  ==========  ===================================================
Mode     Corner  Slack (ns)  Path
=======  ======  ==========  ===================================================
func     slow    0.000       setup, ``lclk_core`` to ``scan_lockup_3_991``
func     slow    0.272       setup between flops,
                             ``g_section[2].select[2]`` to ``sum_q[7]``
func     slow    0.229       hold, ``read_request`` to ``stream_ring[192]``
func     fast    0.063       hold, ``branch[116]`` to ``branch[84]``
bist     slow    0.272       setup between flops, as in func
bist     fast    0.063       hold, as in func
shift    slow    19.548      setup between flops at 40 ns (flow report),
                             ``link_divider_q`` to ``lclk_core``
shift    slow    0.132       hold, ``scan_in[0]`` to a command FIFO entry
shift    fast    0.063       hold, ``branch[116]`` to ``branch[84]``
=======  ======  ==========  ===================================================

The congestion map of the global route (``make congestion-image``) is
``runs/congestion.png``, and the layout picture is ``runs/routed.png``. The
global route had no overflow.

5. Open
=======

Two items stay open in ``signoff/pending``, and the chip is not signed off.

- Slew and capacitance at slow: 9 slew pins (worst 2.738 ns against 2.507 on
  framer register inputs) and 1 capacitance pin (a hold delay cell at 327.7 fF
  against 300). The flow reads these nets under their limits on the kit's
  nominal extraction rules, so neither ECO round saw them. The attempts were
  the interface cells at the macro pins with the ``test_mode`` tree, the first
  ECO round on extracted parasitics and the second round on its own
  extraction. A per-pin step that keeps a margin under each limit is the next
  one.
- clk register skew at fast: 0.239 ns against 0.17 ns. The attempts were the
  gate copies, the balance to the median with repeaters for late leaves, and
  the copies by span with a finer balance step. The channel leaves of the
  delay-line stack need a tree level of their own below the stack, and the
  balance would have to weigh both corners.

The first attempt's ``slack`` and ``crossings`` failures were fixed and pass
in the closure pass. The integration notes and the release of the hand-off
views are not part of this run.
