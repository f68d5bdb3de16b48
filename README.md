# Ocotillo-DFE

Ocotillo-DFE is the receive front end of a three-phase power-line-communication
data concentrator, built as a full IHP SG13G2 chip at 134.4 MHz. It takes three
serial 16-bit ADC streams at 1.2 MS/s, blanks impulses, tracks narrowband
interferers with adaptive notch sections, splits each phase into 16 channels of
75 kHz with a 2x-oversampled polyphase filter bank, detects the G3-PLC
CENELEC-A, CENELEC-B and FCC preambles, and sends eight channels per phase and
the detection events to the host on an 8-bit link. The chip has ten SRAM macros
with March C- BIST, full scan in four chains and a 64-pad ring.

<img src="runs/layout.png" width="400" alt="Routed Ocotillo-DFE die, release 1.3">

Release 1.3 is the delivered design. It holds the logic of release 1.2 with
one correction: a `CONTROL` write whose register-bus pulse falls in the last
cycle of a frame now acts at the next frame cycle 0, where releases 1.0 to 1.2
acted a frame late (interface specification, section 10). It is a new layout
of the patched sources by the 1.0 flow in the same die, pad ring and
floorplan, with three clock-tree rounds and a closing ECO on the routed
database. `make signoff` builds it from a clean checkout and signs it off on
`signoff/ocotillo_1v3.toml`. Its record run (`make signoff` in a clean clone
of commit d7a4cd6) gave **SIGNOFF PASS ocotillo_1v3: 29 passed**, and every
check of the project's own, BIST on the final netlist and the views'
read-back passed on the same database (clk register-tree skew 0.302 ns at
slow and 0.133 ns at fast, against 0.45 and 0.17 ns). With that record
committed (2c80905), `signoff run --release` on the same database gave
**SIGNOFF PASS ocotillo_1v3: 30 passed** under the release bars, with the
record check 21 of 21.

Releases 1.0 to 1.2 stay buildable from the same sources, since the 1.0 RTL
and scripts are unchanged and every later change is a patch in `eco/`. Release
1.0 (commit 6e7f839) passed sign-off under the release bars and was rebuilt
from an empty build folder in one run with the same verdict
(`runs/rebuild.rst`). Release 1.1, a functional ECO on the 1.0 database that
adds the CENELEC-A tilt guard, passed sign-off under the release bars
(`runs/eco.rst`). Release 1.2, a metal-only ECO on the 1.1 database that lets
events win over clearing writes and adds `REVISION`, is not signed off: setup
misses by 0.535 ns at slow on the `reg_address` read path (`runs/metal.rst`).

The 1.0 RTL is frozen together with the die outline: a square die of 2,334 um,
5,447,556 um2, with a core of 1,613.76 x 1,610.28 um. A later RTL change needs a
reason from a report, a review finding or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification against release 1.3, whose
figures come from its record run (`runs/layout.rst`): `make signoff` in a
clean clone of commit d7a4cd6, with `signoff run --record`
(`runs/signoff.csv`, level `ocotillo_1v3`), the project's own checks, BIST on
the final netlist and the views' read-back on the same database. The release
1.0 column is its release pass (`runs/release.rst`).

| Target | Specification | Release 1.3 | Release 1.0 |
|---|---|---|---|
| Clock | 134.4 MHz (7.44048 ns), slow corner, 0.22 ns setup uncertainty | met in func, bist and shift at every corner; worst 0 ns at a lockup latch, which borrows by design | met in func, bist and shift; worst 0 ns at a lockup latch, which borrows by design; worst path between two flops 0.239 ns |
| Hold | 0.05 ns uncertainty, every mode and corner | met, worst 0.052 ns | met, worst 0.034 ns (fast) |
| Throughput | at most 112 clk cycles per sample and phase | 112 (bench `test=workload`) | 112 |
| Link load | 20 to 30% | 23.3% (bench `test=workload`) | 23.3% |
| Memory BIST | March C- on all ten macros in under 3,000 cycles | 2,584 cycles on the RTL; on the final netlist 2,581 cycles, each macro's stuck bit in its own fail bit, clean runs with SDF at slow and fast (estimate on the project's SRAM models) | 2,584 cycles on the RTL, 2,581 on the netlist; stuck bits and SDF runs pass |
| Size | 40,809 logic cells at RTL freeze (specification section 10.8) | 41,142 logic cells (41,186 as sign-off counts them), 333 more than 1.0 for the tilt guard, the event changes and the RUN correction | 40,809 logic cells |
| Utilization | 52 to 54% of the whole core | 53.71% on the routed layout | 53.51% |
| Die | 2,334 um square, fixed at RTL freeze | 5,447,556 um2 | 5,447,556 um2 |
| Keep-out | 250 x 250 um northeast, empty | no cell, wire or strap in it at placement (`check-floorplan` in the copy), and the fill leaves it out | empty on every layer |
| Scan | four chains within 2% | 6,481 flops in four chains 0.06% apart, each shifts a random pattern intact | 1,619, 1,619, 1,619 and 1,618 flops, each shifts intact |
| IR drop | 3% per rail | 0.28% on VDD (3.35 mV), 0.18% on VSS | 0.26% on VDD (3.10 mV) |
| Power | estimate from the workload activity | 39.6 mW (estimate, SRAMs from the kit's Liberty) | 39.2 mW (estimate) |
| Electromigration | within the LEF limits | every layer within its DC limit | every layer within its DC limit |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 943 pairs, none closer than 5.0 um | 943 pairs, none closer than 5.0 um |
| Slew, capacitance, fanout | Liberty and SDC limits | none over at any corner | none over at any corner |
| clk register skew | 0.45 ns at slow, 0.17 ns at fast (specification section 2.4) | 0.302 ns at slow, 0.133 ns at fast, in func and bist | 0.393 ns at slow, 0.138 ns at fast |
| Antenna | technology LEF rules | clean | clean |
| DRC | no marker | clean, density included | clean, density included |
| LVS | clean | clean | clean |
| Hand-off views | each read back by its consuming tool | GDS, LEF, Liberty at three corners, both netlists, SPEF and the three mode SDCs read back | GDS, LEF, Liberty at three corners, both netlists, SPEF and the three mode SDCs read back |
| RUN written at the frame boundary | acts at the next frame cycle 0 (specification section 7.8.4) | six bench cases pass, `bench_run_boundary_misses` 0 (goal at most 0) | acts a frame late from frame cycle 895 (2 of the 6 cases miss on the 1.2 RTL) |
| Events at a clearing write | no event lost | `bench_lost_events` 0 (goal at most 0) | 7 lost over 21 cases (1.1 RTL) |
| CENELEC-A event for a tilted CENELEC-B preamble | none | none up to 20 dB (`bench_tilt_db` 20, goal at least 10) | from 1 dB in the model |

Verification on the release 1.3 sources and netlists is summarized below.

| Check | Result |
|---|---|
| bench, twelve runs | all pass, 62 s of simulation in the record run |
| coverage | lines 99.3% and branches 99.1% |
| mutants | 28 of 30 caught over all modules, 20 of 20 in control logic; the two survivors proven unobservable (below) |
| gate-level bench (`signoff` gatesim) | all 12 runs pass on the synthesized and the final netlist, from three random starts and from all ones (24 items) |
| equivalence, RTL against the routed netlist | pass with `scan_en` at 0; 95 of 20,966 compare points (bits of `u_fft16.partial_high` among them) on 20,000 random cycles, no listing needed; final netlist proved equal to the synthesized one |
| four-state reset simulation | no control output unknown after a 160 ns reset (0 of 13), on the synthesized and the final netlist |
| BIST on the routed netlist | clean run and one run per macro with a stuck bit pass, and clean runs with SDF at slow and fast |

Two mutants survive sign-off's mutation check of release 1.0, and formal
proofs in `formal/` (`make formal-mutants`) show that neither can be seen. Each proof drives the
original RTL and a copy with the one lost reset from the same inputs. The copy
is made by `formal/mutate.py`, which ties the flop's reset inactive as the
mutant does. The pin reset is held for the first 21 clk edges and is free
afterwards, and it reaches the units through the clk reset synchronizer of the
func and bist modes. Registers without a reset start alike in both copies, and
the mutated flop starts at any value. For `u_mbist.status_valid` the
controller's own output differs early in the reset, so the proof takes the
controller with the framer and shows that all their outputs stay equal. The
framer's status bits can load during the reset, but they are only sent in a
status packet, and the pulse that starts such a packet reloads them. For
`u_delay_a_collar.data_q` the proof shows that the collar's enables, address
and fail bit stay equal, and that its write data is equal whenever the write
enable is high, which is the only time the macro's model samples
`A_BIST_DIN`. SymbiYosys with the smtbmc engine (Yices) proves both by
k-induction at depth 4, with invariants that equate the two copies' state, in
about 4 s and 1 s. A cover in each proof reaches normal operation after the
reset, and `make formal-mutants-fault` shows that the same flow finds a
counterexample for a status flop held through the reset and for a collar fail
bit without a reset. The macro itself, test mode with its reset bypass, and the
kit clock gate (modelled as a latch and an AND gate) are not proven.

On the release 1.3 sources the survivors are the first of these
(`u_mbist.status_valid`, the same RTL) and a stuck condition in
`control_registers`, which loads `idle_frames` with 2 in every `dp_clear`
cycle instead of only the last. `make layout-formal` proves the second
unobservable in the same way: the original control registers against the
mutated copy (`formal/mutate.py --stuck`), every output equal, by k-induction
at depth 4 with invariants that equate all other state and `idle_frames`
whenever `dp_clear` is low. Its cover reaches a clear that ends and a new
zeroing start, and the bad input, a `dp_clear` that ends after one cycle,
gives a counterexample on the outputs. The cover does not reach a state in
which the two `idle_frames` differ, which needs a full start and stop first.

## Release 1.3

Releases 1.0 to 1.2 decide a datapath stop at frame cycle 895 from the `RUN`
register as it stood before a write taken in that same cycle. A clear of
`RUN` written there let one more frame be processed and sent, and a set
written there after a clear did not cancel the stop, so the datapath drained,
zeroed and started again with a new `START_FRAME`, losing about three frames
of packets of every phase. `eco/run.patch` takes the stop decision from `RUN`
after the write and lets a set while the datapath runs queue no start, and
sets `REVISION` to 0x0013. It applies after `eco/guard.patch` and
`eco/events.patch`, and adds six bench cases (the frame-boundary row of the
table above).

The change is laid out anew rather than as an ECO: the 1.2 metal-only change
had already missed setup for want of repair, and the new layout carries all
three patches with the 1.0 flow's repair and closure rounds. `make
layout-source` writes the patched copy of the project to `build/layout/src`,
where the 1.0 flow runs unchanged at twelve threads. On its routed database
the clk register-tree skew was 0.572 ns at slow, over the specification's
0.45 ns, because the flow's skew round had balanced the fast corner on
estimated wires. `make layout-eco` therefore runs three rounds of written
clock-tree edits there (`eco/skew.tcl` with `eco/skew_1.txt` to
`eco/skew_3.txt`, read from the arrival tables of `eco/clock_arrivals.tcl`
and `make layout-skew-report`): they take out 25 of the round's delay
buffers, move the driver of the delay-line channels into the channel and
feed it two levels higher, and add six delay buffers on branches that came
early. A closing ECO then runs the release 1.1 repair over every net:
setup at slow on heavier wires, then hold at fast. `runs/layout.rst` records
the run.

## Release 1.1

Release 1.0 lets a CENELEC-B preamble also raise a CENELEC-A event once the
line tilts channel 1 over channel 2 by a few dB, so a concentrator would
report a CENELEC-A transmitter that is not there. Release 1.1 refuses a
CENELEC-A reversal while CENELEC-B of the same phase waits after a plateau or
has detected, unless the CENELEC-A energy exceeds the CENELEC-B energy
shifted by the new `TILT` field (bits 6:4 of `CORR_MARGIN`, reset 6). The
specification's section 7.6.5.1 gives the rule and the interface
specification's section 8 the register change.

The change is made as after tape-out. The 1.0 RTL, bench and scripts stay as
they are, so that make still rebuilds the 1.0 database, and the RTL and bench
change is `eco/guard.patch`, which make applies to a copy in
`build/eco/src`. The patched RTL is synthesized with the 1.0 script,
`eco/splice.py` copies the changed registers' cones into the 1.0 netlist and
proves the result equal to the patched synthesis, and the database stages in
`eco/` place the new cells and 518 spare cells (46 groups with 12 scan flops,
5,937 um2) around the locked 1.0 cells, route the changed nets and repair them
(specification, section 10.9). `signoff/ocotillo_eco.toml` signs the result
off with the same locked limits, a `[frozen]` table against the 1.0 database
and the goal `bench_tilt_db` of at least 10.

| Target | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|
| CENELEC-A event for a tilted CENELEC-B preamble | from 1 dB in the model | none through 20 dB in the model, 8 seeds a step; none in the bench's cases up to 20 dB (`bench_tilt_db` 20, goal at least 10) | `model/tilt_sweep.py`; patched bench and gate-level bench, release 1.1 run |
| CENELEC-A at its low-level edge | accepted in 8 of 10 runs at 9 dB | the same runs | `model/tilt_sweep.py` |
| Bench, coverage, mutants | pass | 12 runs pass, lines 98.2%, branches 98.0%, mutants 28 of 30 and 20 of 20 | release 1.1 run |
| Gate-level bench | 20 runs pass | all 12 runs pass on the spliced and on the final netlist (24 items) | release 1.1 run |
| Equivalence | pass, 98 points on random simulation | equiv: every point of the final netlist proved against the spliced netlist; rtl: 6,396 of 6,493 registers proved against the patched RTL, 97 Booth product bits on random simulation, `packet_type` listed as recoded | release 1.1 run |
| Frozen ports, pins, pin order, outline, placement, clock tree | - | pass: 1,113 cells added, 101 removed, 10 1.0 cells resized and 3 of them moved, 1,585 nets routed again, each exception listed | release 1.1 run |
| Setup and hold, every mode and corner | met, hold 0.034 ns | met, worst setup 0 ns at a lockup latch, hold 0.035 ns (fast); worst ECO path +0.608 ns setup at slow on nominal wires | release 1.1 run, `make eco-paths` |
| Slew, capacitance, fanout | none over | none over at any corner | release 1.1 run |
| clk register skew | 0.393 ns slow, 0.138 ns fast | 0.393 ns slow, 0.166 ns fast (bounds 0.45 and 0.17 ns) | release 1.1 run, `make check-clock-tree` |
| Utilization | 53.51% | 53.93% with 518 spare cells (5,937 um2) | release 1.1 run |
| Scan | four chains within 2% | 6,493 flops in four chains 0.06% apart, 12 spare flops among them, each chain shifts intact | release 1.1 run |
| Power | 39.2 mW (estimate) | 39.5 mW (estimate, SRAMs from the kit's Liberty) | release 1.1 run |
| IR drop, EM, TopMetal2, DRC, LVS, antenna | pass | pass (0.26% on VDD) | release 1.1 run |
| Memory BIST on the netlist | pass | clean and one stuck bit per macro pass (2,581 cycles), and clean with SDF at slow and fast | release 1.1 run |
| Hand-off views | read back | rebuilt from the ECO database and read back | release 1.1 run |

## Release 1.2

Release 1.0 and 1.1 lose a host-visible event when it meets a clearing write
in the same clk cycle. The interface specification's "Requests that meet"
lets the host write win, so a detection in the cycle of a `DETECT_FLAGS`
clear was lost from the flag and from its `detect` pin while its packet went
out, and an event of `EVENT_DROPS`, `BLANK_COUNT`, `BRANCH_SATURATIONS` or
`BIN_SATURATIONS` in the cycle of its clear was not counted. Release 1.2 sets
the flag and counts the event (the counter reads 1), and adds `REVISION`,
which reads 0 on 1.0 and 1.1. The control counters count only in sequencer
states that issue no register write and stay as they are. The interface
specification's sections 6 and 9 and the integration notes' section 8.3 give
the behaviour and how to tell the releases apart; the review rows M1 to M5
and C1 to C5 are in `doc/design_review.rst`.

The change is made as after the 1.1 base-layer masks are cut. `eco/events.patch`
applies after `eco/guard.patch` to a copy in `build/metal/src`, and the 1.0 and
1.1 sources, scripts, configurations and records are unchanged.
`eco/metal_map.py` finds the nine changed registers of the patched synthesis
in the 1.1 final netlist, rebuilds each as its 1.1 net joined to a product of
proved 1.1 nets, and maps that onto free spare gates, proving every rewired
point. `eco/metal_rewire.tcl` changes only connections on the 1.1
`9_final.odb`. `eco/metal_route.tcl` routes the changed nets in a scratch
session from the DEF with every other net held as special wiring, and
splices their wiring into the database. `eco/base_1v1.digest`, written from
the 1.1 release build, makes every 1.2 stage refuse a start that differs in
any instance or base-layer shape, and checks the 1.2 GDS. The record of the
run is `runs/metal.rst` with the picture `runs/metal.png`.

| Target | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|
| Events lost at a clear, bench's 21 clear-race cases | 7 (`bench_lost_events`) | 0, goal at most 0 | 1.2 release run; 1.1 RTL with the 1.2 bench |
| CENELEC-A event for a tilted CENELEC-B preamble | none up to 20 dB | none up to 20 dB (`bench_tilt_db` 20, goal at least 10) | 1.2 release run |
| Cells added, removed, resized, moved | - | none: rewiring only changes connections, and sign-off's frozen check passes (7 of 7) with ports, pins, pin order, outline, placement, base layers and clock tree kept; its figures were not read, since the run had not ended | 1.2 release run |
| Changed nets routed, other nets' wiring | - | 65 changed nets routed again, 8 held nets released for pin access (7 rewired); 54,363 other nets, 2,524 of them clock nets, identical to 1.1 | 1.2 release run, `eco/wires_compare.py` |
| Base layers against the 1.1 digest | - | start and 1.2 GDS match, 165,118 instances and 46 of 46 layers | 1.2 release run |
| Spares used | 518 placed | 26 gates, no flop | 1.2 release run |
| Setup, every mode and corner | met | **misses by 0.535 ns** at slow (func and bist), 13 endpoints of the `reg_address` read path | 1.2 release run |
| Equivalence | pass | equiv passes against the spliced netlist; splice check equal at every compare point in functional mode, fails on the 1.1 netlist | 1.2 release run |
| Memory BIST on the netlist | pass | clean and one stuck bit per macro pass (2,581 cycles) | 1.2 release run |

On the release run's database, sign-off's frozen check (7 of 7), equiv,
electrical, antenna, routing, LVS, IR, power, crossings, bench and coverage
pass, as do every own check of the project (clk register skew 0.393 ns at
slow and 0.165 ns at fast), BIST on its netlist with SDF at slow and fast,
and the views' read-back. Sign-off's `rtl`, `drc`, `gatesim` and `mutants` checks had not ended when this was committed. The worst paths through the used
spares meet timing (+0.300 ns setup at slow, +0.380 ns hold at fast, nominal
extraction).

## What is closed and open

Closed: the specification, the reference model, the RTL of every unit (the
1.0 RTL frozen, later changes as patches), the self-checking bench, line and
branch coverage, the surviving mutants, the constraints of the three modes,
and a flow from RTL to GDS with the pad ring, macros and their interface
cells, keep-out, power grid, four scan chains, clock trees, repair in every
mode and corner, routing, four routed-database ECO rounds, seal ring and
fill, and the hand-off views with their read-back. `signoff/pending` holds
two rows, the setup miss and the missing record of release 1.2 (section
"Release 1.2").

Open or left as estimates: equivalence compare points that rest on random
simulation rather than a proof, and the power and BIST figures, which rest on
models of the SRAMs. The integration notes list these limits.

Release 1.3: the patch, its bench cases, coverage, mutants and the proof of
the new survivor, the layout by the 1.0 flow, the three clock-tree rounds,
the closing ECO, sign-off with its record (SIGNOFF PASS, 29 checks) and its
release bars (SIGNOFF PASS, 30 checks), BIST on the final netlist, the views and every
check of the project's own are done. Open or left as noted:

- The clock-tree rounds are written edit lists that name this run's tree
  cells; they were read from the arrival tables, not found by a program, and
  a flow that built another tree would stop at the first name it lacks. The
  first two lists were read in the func mode, which leaves the BIST collars
  out, and the third round was added once the clock-tree check found the
  collars over the fast bound in the bist mode.
- The layout has no spare cells, which release 1.1 placed for later metal-only
  changes; `eco/spares.tcl` has not been run on it.
- The flow ran at twelve threads, and the run's later stages in the same
  clone after it was brought to later commits, which change no input of the
  flow (`runs/layout.rst` section 8). One `make signoff` from an empty build
  folder at the final commit has not been run.
- The bench's twelve runs took 62 s of RTL simulation in the record run, over
  the 40 s that sign-off advises.

Release 1.1: the patch, model, cases, bench, coverage, mutants, the netlist
splice and its check, the ECO stages with spares, the ECO sign-off with its
record and its release bars (SIGNOFF PASS, 30 checks), the own checks, BIST
and the views on the ECO database are done. Open or left as noted:

- `make signoff-base` and then `make eco-signoff` from an empty build folder
  rebuild 1.0 and the ECO in about 7 hours at eight threads. They have run in
  two parts:
  the 1.0 part as the one-run rebuild at 6e7f839 (`runs/rebuild.rst`; the 1.0
  sources are unchanged since), and the ECO part as `make eco-signoff` on that
  run's database (`runs/eco.rst`).
- Sign-off's RTL comparison of the ECO netlist needs the framer's recoded
  `packet_type` bits listed under `[[retimed]]`, which the 1.0 comparison of
  the same gates did not need; the 97 Booth product bits rest on random
  simulation, as 98 did in 1.0.
- The fast-corner clk register skew is 0.166 ns against a bound of 0.17 ns.
- The patched bench's runs take 72 s and 80 s of RTL simulation in all in
  the two sign-off runs of release 1.1, over the 40 s that sign-off advises.

Release 1.2 is open:

- Setup misses by 0.535 ns at slow on the `reg_address` read path
  (`signoff/pending`, row `ocotillo_metal:slack`). Free spare gates are few
  where the read registers lie: 216 of the 460 spare gates have another net's
  Metal2 over their output and are left out, and the joins beside the nine
  registers take the nearest `or2` and `mux2`. The REVISION products then tap
  address-decode nets 300 to 400 um away, and the load slows a path that met
  timing in 1.1 only after setup repair on heavier wires. A metal-only change
  has no repair. The spare choice has been tried four ways (`runs/metal.rst`
  section 9); the last, with taps weighted four times, still estimated
  -0.220 ns at placement and was not routed.
- The release bars (`--release`) have not run on release 1.2, since its
  record run did not pass.
- The routing releases 8 held nets whose wiring left a changed pin no legal
  access, so 73 nets were routed where 65 changed.
- The bench's clear-race cases run at the end of `host_traffic`, because
  sign-off allows twelve bench runs and 1.1 has twelve. The runs take about
  91 s, over the 40 s that sign-off advises.

## Building

The project needs these installed tools: `signoff` (the sign-off command, run
from the project's root), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the checks run on every landing: case files, signoff's lock, design, bench, coverage and mutants on the 1.0 sources and on the delivered 1.3 sources, the flow through placement, the early sign-off, the floorplan, reset and TopMetal2 checks, the 1.1 splice checks, the skew report's bad input, and the mutant proofs of both |
| `make synth` | flat synthesis to `build/synth/ocotillo.v` with the cell count |
| `make place` | floorplan, power grid, scan flops and placement to `build/flow/4_place.odb` |
| `make gds` | scan stitching, clock trees, repair, routing, the four routed-database ECO rounds, final database and GDS with seal ring and fill |
| `make own-checks` | the project's own checks: four-state reset, scan shift, clock tree, utilization, electromigration, TopMetal2 spacing |
| `make formal-mutants` | formal proofs that the two surviving mutants cannot be seen, and `formal-mutants-fault` on bad inputs |
| `make bist-netlist` | memory BIST on the routed netlist, clean and with a stuck bit in each macro; `bist-netlist-sdf` adds SDF runs |
| `make pad-table` | the pad order table from the final database |
| `make corner-reports` | timing reports of the final database, each mode at each corner |
| `make views` | hand-off views in `build/views`: GDS, abstract LEF, Liberty per corner, netlists with and without physical cells, SPEF, stand-alone SDC per mode; `make views-check` reads each back |
| `make signoff-base` | release 1.0: the whole chip from a clean checkout, `signoff run --release` against its committed record and the project's own checks (`BASE_RECORD=1` records it again) |
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the netlist splice and the ECO stages on the 1.0 database, to `build/eco/flow/9_final.gds` |
| `make eco-signoff` | release 1.1 alone on the 1.0 database in `build/flow`: the ECO stages, `signoff run --record` on `signoff/ocotillo_eco.toml`, its own checks, BIST on its netlist and its views read back; `ECO_RELEASE=1` applies the release bars |
| `make metal-gds` | release 1.2: both patches, synthesis, the digest check of the 1.1 start in `build/eco/flow`, the change on spares, rewiring, routing of the changed nets, final database and GDS in `build/metal/flow` |
| `make metal-signoff` | release 1.2 on that start: views, the splice, wiring and GDS-digest checks with their bad-input runs, `signoff run --record` on `signoff/ocotillo_metal.toml`, own checks, BIST on its netlist and its views read back; `METAL_RELEASE=1` applies the release bars |
| `make metal-bench` | signoff's lock, design and bench on the release 1.2 sources |
| `make layout-source` | release 1.3 sources: a copy of the project with `eco/guard.patch`, `eco/events.patch` and `eco/run.patch` applied, in `build/layout/src` |
| `make layout-function` | signoff's lock, design, bench, coverage and mutants on the release 1.3 sources (in `make test`); `make layout-formal` proves its surviving control mutant (in `make test`) |
| `make layout-eco` | release 1.3: the 1.0 flow in the copy at twelve threads to its fourth ECO round, then three clock-tree rounds (`eco/skew_1.txt` to `eco/skew_3.txt`), the closing ECO (setup at slow, hold at fast) and the final database and GDS in `build/layout/eco` |
| `make layout-skew-report` | clk register arrivals of a layout stage (`SKEW_STAGE`, default `s3_skew`) at slow and fast in the bist mode, their spread against the specification's bounds and the leaf groups outside them; `make skew-report-fault` (in `make test`) sees the report fail on a bad table |
| `make layout-signoff` | release 1.3: views, `signoff run --record` on `signoff/ocotillo_1v3.toml`, the project's own checks, BIST on the final netlist and the views read back; `LAYOUT_RELEASE=1` applies the release bars |
| `make signoff` | the delivered release 1.3 from a clean checkout: `layout-signoff`; `RELEASE=1` applies the release bars against its committed record |
| `make cases` | regenerates `tests/cases/` from the reference model |

A dry run (`make -n`) of any target starts no run.

The test command is `make test`. It ends with a line `N passed, N failed`.

## Documents

- `doc/specification.rst`: the design, its clocks, schedule, units, memories,
  test structures, floorplan and budgets.
- `doc/interface.rst`: pins, packets, registers, and the outcome wherever
  requests can meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: board connections, start-up, host rules, test and
  hand-off views.
- `runs/README.rst`: the run table and the run records.
