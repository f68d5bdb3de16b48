==========================================
Second Full Pass
==========================================

1. Run
======

The frozen RTL was taken from synthesis to the filled GDS with the flow of
commit 5fdacd3 at eight threads (the fill's corner-cell rule and the removed
scan_out false path followed in the next commit). The die was sized from the
cell growth that the first pass measured (15.6% after placement) and came out
at 2,334 um square. ``signoff`` ran its timing, layout and electrical checks
on the routed database before the ECO, and the full run with ``--record`` on
the final database and GDS. The project's own checks ran on the same
database.

=========================  ==========  ===========================================
Stage                      Time        Result
=========================  ==========  ===========================================
placement                  215 s       setup -0.727 ns on ``ldata`` with ideal clocks
clock trees and repair     157 s       165, then 36 clock gates delayed by a buffer;
                                       setup and hold met in every session
global route               26 s        no overflow
repair on global routes    1,422 s     setup -0.873 to -0.285 ns at slow, 58 hold
                                       buffers in shift at fast (892 s of it),
                                       147 antenna diodes
detailed route             2,087 s     12,866 violations at the first pass, 0 at
                                       the end; one antenna round (5 nets, 5
                                       diodes) and a second routing
ECO on extracted RC        811 s       82 slew and 22 capacitance misses on the
                                       kit's extraction rules, 16 buffers, 35
                                       nets routed again with 0 violations
GDS, seal ring, fill       285 s       own Activ, GatPoly and Metal2-5 fill, then
                                       the kit's metal fill
=========================  ==========  ===========================================

2. Causes and fixes
===================

The first pass left each class of violation below. The second pass changed
the flow as follows.

- Setup. The correlator multiplier operands were registered in the RTL. The
  gated clock branches reached their flops about 0.6 ns before the free ones,
  and a buffer ahead of each early gate now closes the gap (clk register skew
  0.517 ns to 0.350 ns at slow). Repair runs again on the global routes.
- Hold in shift. The flow SDC gave ``scan_en`` a 2 ns budget at the 7.44 ns
  period, so the 2.8 ns of hold delay that shift needs at the slow corner cost
  clock-gate setup (-1.85 ns after the first tree). The budget is now the
  shift mode's, moved onto the shorter period, and hold repair runs in shift
  at both corners, before and after global routing.
- Output hold. A delay cell stands ahead of each flag pad.
- Antennas. Diodes are added on the global routes and again after detailed
  routing until the check is clean.
- Top layer. The signal ports take the Metal5 shape of their bond pad stack
  as terminal. A trial on the first-pass database cleared the item before the
  flow was changed.
- Density. An own tiled fill adds Activ, GatPoly and Metal2 to Metal5 ahead of
  the kit's metal fill. Decap cells fill every gap of four sites or more
  before detailed routing.
- Global routing. Metal4 and Metal5 adjustments of 0.15 left 7 to 9 gcells
  over in the pin channels of the delay-line stack, and the antenna reroutes
  then took many minutes. At 0.05 there is no overflow and the route takes
  28 s.
- ``scan_out`` X after reset. Each chain end reaches its pad through an AND
  with ``test_mode``.

3. Sign-off
===========

The full ``signoff run`` passed 27 checks. ``exceptions`` failed on the
``scan_out`` false path, which matched no path once the chain ends were gated
by ``test_mode``. It was removed, and ``exceptions``, ``sdc``,
``constrained``, ``clocks`` and ``slack`` passed on the next run. The table
compares the two passes.

=========================  ==============================  ==============================
Class                      First pass                      Second pass
=========================  ==============================  ==============================
setup, slow                -0.947 ns, 39 endpoints         met in every mode and corner
hold                       -0.883 ns (shift, slow)         met, worst 0.054 ns (fast)
output hold, flags         -0.069 ns (fast)                met, 1.03 ns at slow
slew, slow                 205 pins                        58 pins
capacitance, slow          37 pins                         8 pins, worst 124.2 fF
antenna                    8 nets                          clean
top layer                  38 pad nets on TopMetal2        clean
DRC                        density rules                   clean
LVS                        clean                           clean
IR drop                    0.196%                          0.30% (3.61 mV)
power, workload            37.4 mW                         38.5 mW
utilization (own)          56.6%                           53.42%
clk skew, slow (own)       0.517 ns                        0.350 ns
reset X (own)              scan_out unknown                clean
=========================  ==============================  ==============================

The gate-level bench passed its 20 runs on both netlists, and equivalence
passed with 98 of 20,948 compare points resting on random simulation. The
scan shift, TopMetal2 spacing and electromigration checks passed.

4. Open
=======

The slew misses sit on SRAM data and address inputs (up to 0.88 ns against
0.595 ns), the ``test_mode`` pad's core pin (1.84 ns against 1.2 ns, with the
four scan_out gates added to its net) and one logic pin. The capacitance
misses are SRAM outputs whose read registers stand far from the pins. The ECO
found them on its own extraction but repaired them on wire-load estimates,
because the incremental global route drops the read parasitics (EST-0027), so
its buffers left the long wires behind them. A buffer placed at each pin over
its limit, taken from the extracted report, is the next step for this stage.
A trial of that step on a copy of the routed database, with a script that is
not part of the flow yet and four threads, put 60 buffers beside 63 pins. On
its result sign-off counted 15 slew pins (worst 2.59 ns against 2.507 ns on
one logic net) and 2 capacitance pins (71.1 fF) at slow, none at typical or
fast, with setup and hold still met.

The clk register skew stays above the project's 0.30 ns bound, because the free
branches alone spread by 0.30 ns at the slow corner. These clock-tree figures
were read without wire parasitics, since ``extract_parasitics`` leaves the
timer unannotated until its SPEF is read back. Read again with them, the skew
is 0.483 ns at slow and 0.314 ns at fast (closure record).

The fill follows the kit's deck values for metal fill width and spacing (1.0 um
and 0.42 um). The kit's rule table gives 2.0 um and 0.6 um for the same rules,
which no kit deck checks. That difference was not settled.
