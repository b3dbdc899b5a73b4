# rseq: egress cell resequencer

`rseq` is the egress cell resequencer of a line-card fabric interface chip,
one copy per 400GbE egress port. It takes 128-byte cells out of order from four
fabric planes, drops duplicates, restores sequence within each of 512 source
contexts and sends whole cells to the packet editor on a 512-bit stream. It is
built in ASAP7 at 1.125 GHz (889 ps), about 64,600 synthesized cells and 21 SRAM macros,
hardened flat as the level `rseq`.

![Routed layout of rseq](doc/layout.png)

The picture shows the final layout of run 25 (193.5 x 251.6 um core, drawn
from its final DEF by `make final`, flow/picture.tcl and flow/picture_marks.py)
as the density of standard cells in 3 um squares: the twelve context and slot
banks in two columns at the west, the descriptor RAM in the middle, the eight
payload banks in two rows at the east with the routing channel above the
north row, and the plane receivers thinly spread along the west edge. The
cyan rings mark the 102 spare cell groups.

## Status

The block is **signed off** as release 1.0.1 at commit 3853b70. From a clean
checkout of that commit with an empty build folder, `make signoff` as
committed (run S7: every stage to GDS, the views, the sign-off command on 8
jobs, the own checks and the view checks) ended in **SIGNOFF PASS** with 31
checks passed, the record among them (frozen, antenna and levels not
applicable). The release run R2 (`signoff run signoff/rseq.toml --release
-j 8`) on the same build also ended in SIGNOFF PASS with 31 checks. The figures
below were recorded by the whole sign-off run S6 (`make signoff
SIGNOFF_FLAGS=--record`) on layout run 25 in the working folder, whose final
DEF and GDS S7 rebuilt with equal checksums, and by the project's checks in
the same run. Layout runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +30.9 / +151.9 / +206.6 ps | S6 |
| Hold slack, func, SS / TT / FF | >= 0 | +19.5 / +17.8 / +10.7 ps | S6 |
| Setup and hold slack, shift, SS / TT / FF | >= 0 | setup +6,029 / +6,314 / +6,465 ps, hold +19.5 / +17.8 / +10.7 ps | S6 |
| Setup and hold slack, capture, SS / TT / FF | >= 0 | setup +6,029 / +6,314 / +6,465 ps, hold +19.5 / +17.8 / +10.7 ps | S6 |
| Hold on the payload write pins at FF | >= +5 ps | +10.7 ps | S6 |
| Slew, capacitance, fanout, port buffers | within limits | 0 violations in all three modes at SS, TT, FF (worst slew 256 ps for 320 ps) | S6 |
| Throughput (`bench_cycles_per_cell`) | <= 2.0 | 2.00 | S6 bench |
| Header to keep-or-drop decision | <= 6 cycles uncontended | held by the RTL assertions in every run | S6 bench |
| Same-context bypass into the next compare | 1 cycle | 1 (RTL assertion) | S6 bench |
| Timeout release under lane traffic (`test=sweep_starve`) | 3,357 + 42 per other timeout cycles | pass, sixteen last-visit timeouts released after 1,055 to 1,298 cycles | S6 bench |
| Insertion delay at SS | <= 350 ps | 313.1 ps | S6 check_clock_tree.py |
| Skew among unscheduled flops | <= 80 ps | 29.7 ps | S6 check_clock_tree.py |
| Port registers from the mean arrival | <= 44.45 ps | 12.9 ps | S6 check_clock_tree.py |
| Scheduled offsets at SS (context -50 ps, payload 0 ps) | within 10 ps of the intent (specification 20 ps), none beyond 150 ps | -50.3 ps, +6.1 ps | S6 check_offsets.py |
| Hold-buffer area of cell area | <= 10% | 2.01% | S6 check_hold_buffers.py |
| SLVT share of cells | <= 35% | 5.1% | S6 check_vt_share.py |
| Spare cells | about 1% of the cell area | 102 groups, 129.4 um2, 1.12% of the final cell area (1.22% at placement) | run 25 place log, S6 cell area |
| Synchronizer flops adjacent | one row | 8 of 8 pairs in one row | S6 check_sync_adjacent.py |
| No unknown control output after reset | 0 | 0 (RTL and final netlist) | S6 fourstate |
| Scan shift through all 16 chains | 0 mismatches | 0 | S6 scan_shift_sim.py |
| Utilization, aspect | 56%, 1.3 | 56.2% placed, 1.300 | run 25 check_floorplan.py |
| Die area | <= 51,000 um2 | 50,643 um2 | S6 goals |
| Static IR drop per rail | <= 2% | 1.58% VDD, 1.63% VSS (105.6 mW, typical corner) | S6 ir |
| DRC, LVS, routing | clean | pass (ASAP7 has no antenna rules) | S6 |
| Equivalence, crossings, structure, RTL, gate-level simulation | pass | pass | S6 |
| Coverage of lines and branches | >= 90% | 100% | S6 coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 19 of 20 in each run | S6, S7, R2, M2 mutants |
| Faults planted in a copy (three broken held buses) | each caught | 3 of 3, each by its RTL assertion | S6 faults |
| Timing model against flat timing, func / shift / capture | within 5 ps | 3.63 / 2.48 / 4.28 ps worst | run 25 model-check |
| Hand-off views against the layout | equal | pass (LEF, nine Liberty models, GDS, netlists, outline) | S6 view-checks |
| Exceptions | each with a reason, none a blanket | 33 exceptions over 190 endpoints | S6 exceptions |
| Cells (synthesized, at most 1.5 x 100,000) | 150,000 | 64,638 | S6 size |

The planned size is about 64,000 synthesized cells. The first estimate of
50,000 left out storage that the window does not size, and WINDOW stays 16,
because the 16-slot bitmap and the eight 128 x 64 pointer banks of the core list
are sized for it and a window of 8 would leave half of those banks empty for a
4.5% saving (runs/size_window.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat, so
its own timing is the flat timing.

### Open items and weaknesses

- Mutant survivors 1, 22 and 27 (all modules) and 92 (control logic) are
  answered by argument only (tb/README.rst). Mutants 15 and 101 only keep a
  clock running and are replaced when the sign-off's proof finishes within
  its fixed CPU limit of 135 s. They took 58 to 104 s of CPU, the more the
  busier the machine. The sign-off's `patience` does not lengthen that limit,
  although its help says that it multiplies every time-out. With both as
  survivors the counts would be 26 of 30 and 18 of 20, still at or above the
  bars, so the verdict no longer rests on them.
- The bench measures a timeout's release up to 15 cycles leniently, since
  the sweep's phase is not visible at the ports.
- The crossing assertions check the configuration bus while its request is
  high, not through the return-to-zero phase until the acknowledge falls.
  The core samples the bus only at the rising request.
- The pipeline model checks the M1 group bound with four lanes (21 cycles
  against 26), but with one context in each of lanes 1 to 3, so a header
  there is never held off by its lane's write (doc/model_checking.rst).
- The scheduled offsets move by a few picoseconds between the tree's
  estimate and the routed layout (-3.2 to +5.4 ps in runs 22 to 25), and
  nothing corrects them after routing.
- The capture mode's timing model differs from flat timing by up to 4.28 ps,
  close to the 5 ps tolerance. No capture pulse was simulated, so the
  capture case analysis rests on the values that the tester holds.
- No metal-only change was tried on a spare group, and the spare flops are
  not timed, since their clock pins are tied.

### RTL changes after the freeze

The RTL was frozen at commit 2a44c2a. Review item M1 (doc/design_review.rst),
in which three planes sending into one lane could hold the timeout sweep off
indefinitely, is closed by commit b07b8eb: timeouts are parked and written
in a free cycle, and the sweep visits contexts in groups of four, one per
lane. The specification bounds the timeout release (doc/plan.rst, section
4.4.1), and the bench run `sweep_starve` failed on the frozen RTL and passes
on this one. Release 1.0.1 adds only assertions to the RTL (commit d0a30d9),
which synthesis does not read.

Release 1.1 adds register clock gates to the storage that loads rarely: one
gate for each entry of the attribute store (256 gates) and of the release
FIFO (256), for each 128-bit word and the attributes of an egress slot (27),
and for each half of a receiver's even beat (8). The reason is the power
breakdown of release 1.0.1 (runs/power_breakdown.rst), in which flops that
hold most cycles but take the clock in every cycle drew half of the standard
cells' power. Each gate's enable is its register's load condition with the
reset, and it replaces the register's hold multiplexer. The specification
describes the gates in section 9.1.

## Release 1.0.1

Release 1.0.1 is the layout of run 25, built from commit 3853b70. It adds the
scan capture mode (constraints, a hold round in the flow, timing models),
spare cells, a skew schedule that the tree builds, the write hold of the
payload banks made on the data, assertions behind the crossing exceptions
with a planted fault for each, and a job count pinned for the sign-off. It
was run as follows, each from a clean checkout of commit 3853b70 with an empty
build folder.

| Run | Command | Result |
|---|---|---|
| S7 | `make signoff` as committed (8 jobs) | SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 46 minutes; final DEF and GDS equal to run 25 |
| R2 | `signoff run signoff/rseq.toml --release -j 8` on S7's build | SIGNOFF PASS, 31 checks passed; 41 minutes |
| M2 | `signoff run signoff/rseq.toml --only mutants -j 8`, second checkout | mutants pass, 27 of 30 and 19 of 20, with 15 and 101 proved; 10 minutes |
| CI | `.ci/run` with an empty HOME | pass in 16 minutes 6 seconds on this machine's 15 cores (mutants 27 of 30 and 19 of 20 in 11 minutes) |

The figures of the table above were recorded by S6 in `runs/signoff.csv`,
and S7 and R2 found them within 2%. The verdict lines are in
`runs/signoff_release.rst`.

The hand-off set is built by `make handoff` from the final layout, and its
text views are kept in `handoff/` with a manifest of every file's size,
sha256, maker and the layout run and commit.

| File | Content | Made by |
|---|---|---|
| `rseq.gds` | merged GDS (SRAMs as their LEF views) | flow/gds.py, not kept, checksum in the manifest |
| `rseq.lef` | abstract | flow/views_mode.tcl |
| `rseq_{func,shift,capture}_{slow,typical,fast}.lib.gz` | timing models by mode and corner | flow/handoff_timing/model.tcl |
| `rseq.v`, `rseq_physical.v` | final netlist without and with fill, decap and tap cells | flow/views_mode.tcl, not kept |
| `rseq_{slow,typical,fast}.spef` | parasitics by corner | flow/handoff_timing/model.tcl, not kept |
| `rseq_func.sdc`, `rseq_shift.sdc`, `rseq_capture.sdc` | constraints by mode | flow/views_mode.tcl |
| `rseq_skew_schedule.rpt` | intended and achieved clock offsets | scripts/skew_schedule_report.py |
| `rseq_scan_chains.txt` | scan chains: count, lengths, order | flow/scan_chains.py |
| `rseq_spare_cells.txt` | spare cells: group, instance, cell, place | flow/spare_list.py |
| `manifest.txt` | the list above with checksums | flow/manifest.py |

Their use at the chip level, the exceptions with their reasons, the spare
cells and the open items for the chip are in doc/integration.rst.

## Release 1.0

Release 1.0 is the layout of run 19, built from commit cd2d1bc. The whole
sign-off run S5 ran `make signoff SIGNOFF_FLAGS="--record -j 14"` from a
clean checkout of that commit with an empty build folder, 23 minutes 14
seconds, and ended in SIGNOFF PASS. The release run R1 (`--release`, 14
jobs) on the same build passed as well. At that commit `make signoff` passed
no job count to the sign-off command, and `make signoff` as committed, run
later from a clean checkout of commit e2439be, ended in SIGNOFF FAIL on
mutants (25 of 30 and 17 of 20): the proofs that replace mutants 15 and 101
ran out of CPU time. `make ci` fails at cd2d1bc, because the floorplan check
that accepts the north routing channel came with commit 8abec42. CI passed
at 8abec42. Release 1.0 is superseded by 1.0.1.

## Building

The flow is driven by make, one script per stage, with a database after each
stage under `build/flow/<stage>/`. A stage is redone when the content of its
inputs changes.

| Target | Result |
|---|---|
| `make synth` ... `make place` | synthesized netlist, floorplan, grid, scan, placement |
| `make cts`, `make route`, `make eco`, `make final` | clock tree and skew schedule, routing, the ECO rounds in shift, functional and capture mode, final DEF, netlist, GDS and picture |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC |
| `make handoff` | the hand-off set from a final layout folder, with its manifest (`flow/handoff.mk`); `make handoff-publish` copies its text views to `handoff/` |
| `make view-checks` | the hand-off set against the final layout: abstract, models, GDS, netlists, outline |
| `make signoff` | every level from a clean checkout to GDS, the views, the `signoff` command, the own checks and the view checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the test command of continuous integration |

The test command is `make ci`. It runs the reference-model and check-script
tests, `signoff run --only lock,design,bench,coverage,mutants` on the 8 jobs
of `make signoff`, the flow through placement with its checks, `signoff run
--early` on the placed DEF and the equivalence proof of the placed netlist.
`.ci/run` installs what it needs and calls it. From a clean checkout of commit
3853b70 with an empty HOME it passed in 16 minutes 6 seconds on this
machine's 15 cores, the mutants taking about 11 minutes of it.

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
