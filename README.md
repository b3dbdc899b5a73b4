# rseq: egress cell resequencer

`rseq` is the egress cell resequencer of a line-card fabric interface chip,
one copy per 400GbE egress port. It takes 128-byte cells out of order from four
fabric planes, drops duplicates, restores sequence within each of 512 source
contexts and sends whole cells to the packet editor on a 512-bit stream. It is
built in ASAP7 at 1.125 GHz (889 ps), about 60,000 cells and 21 SRAM macros,
hardened flat as the level `rseq`.

![Routed layout of rseq](doc/layout.png)

The picture shows the routed block (193 x 251 um core, drawn from the final DEF of commit 2a44c2a): the twelve context and
slot banks in two columns at the west, the descriptor RAM in the middle, the
eight payload banks in two rows at the east, and the clock nets. It is written
by `make picture` (flow/picture.tcl) from the final DEF.

## Status

The block is **not signed off**. The last whole sign-off run, S4, on layout run 12
built from the RTL freeze, passed 26 checks (function, logic, layout, decks,
timing slack, clocks, power and IR drop) and failed two: electrical (four
pins over the slew limit on one repair buffer chain) and mutants (25 of 30
caught, where the set-aside analysis of one clock-gate mutant ran past its
time-out; the same check in the CI form caught 26 of 30 and passed). Each open item stands in `signoff/pending` with its
figure; a whole run that ends in SIGNOFF PASS is still to come.

The table gives each target of the specification against the measured result,
with the run that measured it. S runs are runs of the `signoff` command; the
own checks are `make -k checks` on the same final layout (run C4, layout run
12). Layout runs
are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +16.1 / +138.3 / +191.3 ps | S4 |
| Hold slack, func, SS / TT / FF | >= 0 | +34.8 / +23.7 / +8.8 ps | S4 |
| Setup and hold slack, shift | >= 0 | +5,959 ps setup, +8.8 ps hold | S4 |
| Slew, capacitance, fanout | within limits | 4 pins over slew at SS (worst 0.486 ns for 0.32 ns) | S4, open |
| Throughput (`bench_cycles_per_cell`) | <= 2.0 | 2.00 | S4 bench |
| Header to keep-or-drop decision | <= 6 cycles | 3 uncontended, 8 worst (RTL assertions in every run) | S4 bench |
| Same-context bypass into the next compare | 1 cycle | 1 (RTL assertion) | S4 bench |
| Insertion delay at SS | <= 350 ps | 312.2 ps | C4 check_clock_tree.py |
| Skew among unscheduled flops | <= 80 ps | 45.4 ps | C4 check_clock_tree.py |
| Port registers from the mean arrival | <= 44.45 ps | 12.6 ps | C4 check_clock_tree.py |
| Scheduled offset, context and slot banks | -50 ps +/- 20 ps | -45.6 ps | C4 check_offsets.py |
| Hold-buffer area of cell area | <= 10% | 1.36% | C4 check_hold_buffers.py |
| SLVT share of cells | <= 35% | 1.8% | C4 check_vt_share.py |
| Synchronizer flops adjacent | one row | 7 of 8 pairs; the APB reset pair is two rows apart | C4 check_sync_adjacent.py, open |
| No unknown control output after reset | 0 | 0 (RTL and final netlist) | C4 fourstate |
| Scan shift through all 16 chains | 0 mismatches | 0 | C4 scan_shift_sim.py |
| Utilization, aspect | 56%, 1.3 | 55.9% placed (57% routed), 1.301 | make check, layout run 12 |
| Static IR drop per rail | <= 2% | 1.55% VDD, 1.62% VSS (106 mW, typical corner) | S4 ir |
| DRC, LVS, routing | clean | pass (ASAP7 has no antenna rules) | S4 |
| Equivalence, crossings, structure, gate-level simulation | pass | pass | S4 |
| Coverage of lines and branches | >= 90% | pass | S4 coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 17 of 20 (CI form); 25 of 30 in S4 | CI-form run at commit 2a44c2a; S4, open |
| Cells (synthesized, at most 1.5 x 100,000) | 150,000 | 63,776 | synthesis, runs/size_window.rst |

The planned size is about 64,000 synthesized cells. The first estimate of
50,000 left out storage that the window does not size, and WINDOW stays 16,
because the 16-slot bitmap and the eight 128 x 64 pointer banks of the core list
are sized for it and a window of 8 would leave half of those banks empty for a
4.5% saving (runs/size_window.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat, so
its own timing is the flat timing.

### RTL freeze

The RTL is frozen at commit 2a44c2a. A later RTL change needs a reason from a
sign-off report, the review table or a failing test. One such reason is open:
review item M1 (doc/design_review.rst), in which sustained traffic of three
planes into one lane can hold the timeout sweep off indefinitely.

## Building

The flow is driven by make, one script per stage, with a database after each
stage under `build/flow/<stage>/`. A stage is redone when the content of its
inputs changes.

| Target | Result |
|---|---|
| `make synth` ... `make place` | synthesized netlist, floorplan, grid, scan, placement |
| `make cts`, `make route`, `make eco`, `make final` | clock tree and skew schedule, routing, ECO, final DEF, netlist and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make handoff` | the hand-off set from a final layout folder, with its manifest (`flow/handoff.mk`); `make handoff-publish` copies its text views to `handoff/` |
| `make view-checks` | the hand-off set against the final layout: abstract, models, GDS, netlists, outline |
| `make signoff` | every level from a clean checkout to GDS, the `signoff` command and the own checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the test command of continuous integration |

The test command is `make ci`. It runs the reference-model and check-script
tests, `signoff run --only lock,design,bench,mutants`, the flow through
placement with its checks, `signoff run --early` on the placed DEF and the
equivalence proof of the placed netlist.

## Tools

The `signoff` command installed on the machine is a required tool: it is the
project's sign-off, configured in `signoff/rseq.toml` with the specification's
limits in `signoff/rseq.limits.toml`. Only SIGNOFF PASS counts as signed off.
The tools that run each flow step, with their versions, are listed in
`tools/README.rst`.

## Documents

| File | Content |
|---|---|
| doc/plan.rst | the specification, with floorplan, clocking and derived sizes |
| doc/interface.rst | ports, protocols and registers, with the outcome of colliding requests |
| doc/integration.rst | integration notes: hand-off set, pins, clocks, resets, power, scan, timing model, exceptions |
| doc/design_review.rst | review findings and the tests that cover them |
| doc/model_checking.rst | the Murphi models, their sizes and results |
| runs/README.rst | the table of runs and a record of each run that decided something |
