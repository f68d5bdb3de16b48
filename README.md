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
cycle of a frame acts at the next frame cycle 0, where releases 1.0 to 1.2
act a frame late (interface specification, section 10). It is a new layout of
the patched sources by the 1.0 flow in the same die, pad ring and floorplan,
with three clock-tree rounds and a closing ECO on the routed database.

`make signoff` builds release 1.3 from a clean checkout to GDS, ECOs
included, and judges it with `signoff run --record` on
`signoff/ocotillo_1v3.toml`, the project's own checks, BIST on the final
netlist and the views' read-back. One `make signoff` in a clean clone of
commit 4c02ad7 with an empty build folder, at twelve threads, gave
**SIGNOFF PASS ocotillo_1v3: 29 passed**, and every check of the project's
own, BIST on the final netlist and the views' read-back passed on the same
database ("Release 1.3 sign-off: 0 steps failed"; `runs/layout.rst`).
**Release 1.3 is signed off.** The commits after 4c02ad7 change only
documents and the `release_1v3` row of `signoff/pending`, which no stage
reads.

The 1.0 RTL is frozen together with the die outline: a square die of 2,334 um,
5,447,556 um2, with a core of 1,613.76 x 1,610.28 um. A later RTL change is a
patch in `eco/` with a reason from a report, a review finding or a failing
test, named in its commit.

## Targets and results

The table gives each target of the specification against release 1.3, from
one `make signoff` in a clean clone of commit 4c02ad7 with an empty build
folder (`runs/layout.rst`; `signoff run --record` figures in
`runs/signoff.csv`, level `ocotillo_1v3`).

| Target | Specification | Release 1.3 |
|---|---|---|
| Clock | 134.4 MHz (7.44048 ns), slow corner, 0.22 ns setup uncertainty | met in func, bist and shift at every corner; worst 0 ns at a lockup latch, which borrows by design |
| Hold | 0.05 ns uncertainty, every mode and corner | met, worst 0.052 ns |
| Throughput | at most 112 clk cycles per sample and phase | 112 (bench `test=workload`) |
| Link load | 20 to 30% | 23.3% (bench `test=workload`) |
| Memory BIST | March C- on all ten macros in under 3,000 cycles | 2,584 cycles on the RTL; on the final netlist 2,581 cycles, each macro's stuck bit in its own fail bit, clean runs with SDF at slow and fast (estimate on the project's SRAM models) |
| Size | 40,809 logic cells at RTL freeze (specification section 10.8) | 41,142 logic cells (41,186 as sign-off counts them), 333 more than 1.0 for the tilt guard, the event changes and the RUN correction |
| Utilization | 52 to 54% of the whole core | 53.71% on the routed layout |
| Die | 2,334 um square, fixed at RTL freeze | 5,447,556 um2 |
| Keep-out | 250 x 250 um northeast, empty | no cell, wire or strap in it at placement (`check-floorplan` in the copy), and the fill leaves it out |
| Scan | four chains within 2% | 6,481 flops in four chains 0.06% apart, each shifts a random pattern intact |
| IR drop | 3% per rail | 0.28% on VDD (3.35 mV), 0.18% on VSS |
| Power | estimate from the workload activity | 39.6 mW (estimate, SRAMs from the kit's Liberty) |
| Electromigration | within the LEF limits | every layer within its DC limit |
| TopMetal2 spacing | 5 um beside lines over 5 um wide for over 50 um | 943 pairs, none closer than 5.0 um |
| Slew, capacitance, fanout | Liberty and SDC limits | none over at any corner |
| clk register skew | 0.45 ns at slow, 0.17 ns at fast (specification section 2.4) | 0.302 ns at slow, 0.133 ns at fast, in func and bist |
| Antenna | technology LEF rules | clean |
| DRC | no marker | clean, density included |
| LVS | clean | clean |
| Hand-off views | each read back by its consuming tool | GDS, LEF, Liberty at three corners, both netlists, SPEF and the three mode SDCs read back |
| RUN written at the frame boundary | acts at the next frame cycle 0 (specification section 7.8.4) | six bench cases pass, `bench_run_boundary_misses` 0 (goal at most 0) |
| Events at a clearing write | no event lost | `bench_lost_events` 0 (goal at most 0) |
| CENELEC-A event for a tilted CENELEC-B preamble | none | none up to 20 dB (`bench_tilt_db` 20, goal at least 10) |

Verification on the release 1.3 sources and netlists is summarized below.

| Check | Result |
|---|---|
| bench, twelve runs | all pass, 94 s of simulation in the 4c02ad7 run |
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

## Releases

Releases 1.0 to 1.2 stay buildable from the same sources, since the 1.0 RTL
and scripts are unchanged and every later change is a patch in `eco/` that
make applies to a copy of the project. Their make targets are kept, but
neither `make signoff` nor `make test` runs them.

| Release | Change | Built by | Status | Its stages last ran |
|---|---|---|---|---|
| 1.0 | first release | `make signoff-base` | signed off under the release bars | at 6e7f839, rebuilt from an empty build folder in one run (`runs/rebuild.rst`) |
| 1.1 | CENELEC-A tilt guard (`eco/guard.patch`): a functional ECO on the 1.0 database, with a netlist splice and 518 spare cells | `make eco-gds`, `make eco-signoff` on the 1.0 build | signed off under the release bars | at 5b3a649 on the 1.0 rebuild's database, sign-off at 18ea200, release bars at 9e09ee6 (`runs/eco.rst`); the splice checks `eco-splice-check` and `eco-splice-check-fault` last ran in `make test` at 3748996 |
| 1.2 | an event wins over a clearing write, and `REVISION` (`eco/events.patch`): a metal-only ECO on the 1.1 database | `make metal-gds`, `make metal-signoff` on the 1.1 build | not signed off: setup misses by 0.535 ns at slow on the `reg_address` read path (`signoff/pending`) | at 0dc20f8 (`runs/metal.rst`) |
| 1.3 | the RUN correction (`eco/run.patch`): a new layout of all three patches | `make signoff` | signed off: `make signoff` from an empty build folder gave SIGNOFF PASS (29 checks) and every own check passed | at 4c02ad7 (`runs/layout.rst`) |

### Release 1.3

Releases 1.0 to 1.2 decide a datapath stop at frame cycle 895 from the `RUN`
register as it stood before a write taken in that same cycle. A clear of
`RUN` written there let one more frame be processed and sent, and a set
written there after a clear did not cancel the stop, so the datapath drained,
zeroed and started again with a new `START_FRAME`, losing about three frames
of packets of every phase. `eco/run.patch` takes the stop decision from `RUN`
after the write and lets a set while the datapath runs queue no start, and
sets `REVISION` to 0x0013. It applies after `eco/guard.patch` and
`eco/events.patch`, and adds six bench cases (the frame-boundary row of the
targets).

The change is laid out anew rather than as a metal-only ECO, which has no
timing repair, so the layout carries all three patches with the 1.0 flow's
repair and closure rounds. `make layout-source` writes the patched copy of
the project to `build/layout/src`, where the 1.0 flow runs unchanged at
twelve threads; its results repeat at that thread count only
(`LAYOUT_THREADS`). `make layout-eco` then runs three rounds of written
clock-tree edits on the routed database (`eco/skew.tcl` with
`eco/skew_1.txt` to `eco/skew_3.txt`), which take 25 of the flow's delay
buffers out, move the driver of the delay-line channels into the channel and
feed it two levels higher, and add six delay buffers on branches that come
early, so that the clk register arrivals meet the skew bounds at both
corners. A closing ECO then runs the release 1.1 repair over every net:
setup at slow on heavier wires, then hold at fast. The edit lists name cells
of the tree that the flow builds at twelve threads, and a flow that built
another tree would stop at the first name it lacks.

### Release 1.1

Release 1.0 lets a CENELEC-B preamble also raise a CENELEC-A event once the
line tilts channel 1 over channel 2 by a few dB. Release 1.1 refuses a
CENELEC-A reversal while CENELEC-B of the same phase waits after a plateau or
has detected, unless the CENELEC-A energy exceeds the CENELEC-B energy
shifted by the new `TILT` field (bits 6:4 of `CORR_MARGIN`, reset 6); the
specification's section 7.6.5.1 and the interface specification's section 8
give the rule. `make eco-gds` synthesizes the patched RTL with the 1.0
script, `eco/splice.py` copies the changed registers' cones into the 1.0
netlist and proves the result equal to the patched synthesis, and the ECO
stages place the new cells and 518 spare cells around the locked 1.0 cells,
route the changed nets and repair them. `signoff/ocotillo_eco.toml` signs it
off with a `[frozen]` table against the 1.0 database.

### Release 1.2

Releases 1.0 and 1.1 lose a host-visible event when it meets a clearing write
in the same clk cycle. Release 1.2 sets the flag and counts the event, and
adds `REVISION`, which reads 0 on 1.0 and 1.1 (interface specification,
sections 6 and 9; integration notes, section 8.3). `make metal-gds` maps the
nine changed registers onto the 1.1 spare gates, changes only connections on
the 1.1 database, routes the changed nets with every other net held, and
checks the start and the GDS against the 1.1 base-layer digest
(`eco/base_1v1.digest`). Its setup miss comes from the spare taps' load on
the `reg_address` read path, which a metal-only change cannot repair
(`runs/metal.rst` section 9).

## What is closed and open

Closed: the specification, the reference model, the RTL of every unit (the
1.0 RTL frozen, later changes as patches), the self-checking bench, line and
branch coverage, the surviving mutants, the constraints of the three modes,
and a flow from RTL to GDS with the pad ring, macros and their interface
cells, keep-out, power grid, four scan chains, clock trees, repair in every
mode and corner, routing, routed-database ECO rounds, seal ring and fill, and
the hand-off views with their read-back. Release 1.3: the patch, its bench cases, coverage,
mutants and the proof of the new survivor, the layout by the 1.0 flow, the
three clock-tree rounds, the closing ECO, and one `make signoff` from an
empty build folder with SIGNOFF PASS and every check of the project's own.

Open or left as noted:

- The release bars (`make signoff RELEASE=1`) have not run on the database
  of the 4c02ad7 run. They passed (SIGNOFF PASS, 30 checks, record 21 of 21)
  at 2c80905 on the database of an earlier 1.3 run, which the 4c02ad7 run's
  databases equal byte for byte, and its GDS up to dates and the order of
  the fill shapes (`runs/layout.rst` section 8).
- Equivalence compare points that rest on random simulation rather than a
  proof (95 of 20,966 on release 1.3, bits of `u_fft16.partial_high` among
  them), and the power and BIST figures, which rest on models of the SRAMs.
  The integration notes list these limits.
- The release 1.3 layout has no spare cells, which release 1.1 placed for
  later metal-only changes; `eco/spares.tcl` has not been run on it.
- The clock-tree edit lists were written from the arrival tables of
  `make layout-skew-report`, not found by a program.
- The bench's twelve runs took 94 s of RTL simulation in the 4c02ad7 run
  (62 s in the earlier 1.3 record run), over the 40 s that sign-off advises.
- Release 1.2 is not signed off, and its release bars have not run
  (`signoff/pending`, rows `ocotillo_metal:slack` and `ocotillo_metal:record`).
- For release 1.1, sign-off's RTL comparison needs the framer's recoded
  `packet_type` bits listed under `[[retimed]]`, and 97 Booth product bits
  rest on random simulation.

## Building

The project needs these installed tools: `signoff` (the sign-off command, run
from the project's root), Yosys with `read_slang`, OpenROAD, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`
with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make test` | the checks run on every landing: case files, signoff's lock, design, bench, coverage and mutants on the 1.0 sources and on the delivered 1.3 sources, the flow through placement, the early sign-off, the floorplan, reset and TopMetal2 checks, the skew report's bad input, and the mutant proofs of both |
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
| `make eco-gds` | release 1.1: the patched copy, its synthesis, the netlist splice and the ECO stages on the 1.0 database, to `build/eco/flow/9_final.gds`; `make eco-splice-check` and `eco-splice-check-fault` check the splice and see the check fail on a bad input |
| `make eco-signoff` | release 1.1 alone on the 1.0 database in `build/flow`: the ECO stages, `signoff run --record` on `signoff/ocotillo_eco.toml`, its own checks, BIST on its netlist and its views read back; `ECO_RELEASE=1` applies the release bars |
| `make metal-gds` | release 1.2: both patches, synthesis, the digest check of the 1.1 start in `build/eco/flow`, the change on spares, rewiring, routing of the changed nets, final database and GDS in `build/metal/flow` |
| `make metal-signoff` | release 1.2 on that start: views, the splice, wiring and GDS-digest checks with their bad-input runs, `signoff run --record` on `signoff/ocotillo_metal.toml`, own checks, BIST on its netlist and its views read back; `METAL_RELEASE=1` applies the release bars |
| `make metal-bench` | signoff's lock, design and bench on the release 1.2 sources |
| `make layout-source` | release 1.3 sources: a copy of the project with `eco/guard.patch`, `eco/events.patch` and `eco/run.patch` applied, in `build/layout/src` |
| `make layout-function` | signoff's lock, design, bench, coverage and mutants on the release 1.3 sources (in `make test`); `make layout-formal` proves its surviving control mutant (in `make test`) |
| `make layout-eco` | release 1.3: the 1.0 flow in the copy at twelve threads to its fourth ECO round, then three clock-tree rounds (`eco/skew_1.txt` to `eco/skew_3.txt`), the closing ECO (setup at slow, hold at fast) and the final database and GDS in `build/layout/eco` |
| `make layout-skew-report` | clk register arrivals of a layout stage (`SKEW_STAGE`, default `s3_skew`) at slow and fast in the bist mode, their spread against the specification's bounds and the leaf groups outside them; `make skew-report-fault` (in `make test`) sees the report fail on a bad table |
| `make layout-signoff` | release 1.3: views, `signoff run --record` on `signoff/ocotillo_1v3.toml` with BIST on the final netlist and the views' read-back beside it, then the project's own checks; `LAYOUT_RELEASE=1` applies the release bars |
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
