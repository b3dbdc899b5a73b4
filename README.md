# rseq: egress cell resequencer

`rseq` is the egress cell resequencer of a line-card fabric interface chip,
one copy per 400GbE egress port. It takes 128-byte cells out of order from four
fabric planes, drops duplicates, restores sequence within each of 512 source
contexts and sends whole cells to the packet editor on a 512-bit stream. It is
built in ASAP7 at 1.125 GHz (889 ps), about 64,600 synthesized cells and 21 SRAM macros,
hardened flat as the level `rseq`.

![Routed layout of rseq](doc/layout.png)

The picture shows the final layout of run 19 (193.5 x 251.6 um core, drawn
from its final DEF by `make final`, flow/picture.tcl) as the density of
standard cells in 3 um squares: the twelve context and slot banks in two
columns at the west, the descriptor RAM in the middle, the eight payload
banks in two rows at the east with the routing channel above the north row,
and the plane receivers thinly spread along the west edge.

## Status

The block is **signed off**. The whole sign-off run S5 (`make signoff` from a
clean checkout of commit cd2d1bc with an empty build folder) ended in
**SIGNOFF PASS** on layout run 19: 29 checks passed, and frozen, antenna,
levels, faults and record were not applicable. The same run's own checks and
hand-off view checks all passed. The figures below come from S5 and from
those checks on run 19 (commit cd2d1bc), and `runs/signoff.csv` holds the
recorded figures. Layout runs are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | >= 0 | +21.4 / +139.4 / +200.3 ps | S5 |
| Hold slack, func, SS / TT / FF | >= 0 | +19.2 / +19.1 / +4.6 ps | S5 |
| Setup and hold slack, shift | >= 0 | +5,999 ps setup, +4.6 ps hold | S5 |
| Slew, capacitance, fanout, port buffers | within limits | 0 violations in both modes at SS, TT, FF (worst slew 241 ps for 320 ps) | S5 |
| Throughput (`bench_cycles_per_cell`) | <= 2.0 | 2.00 | S5 bench |
| Header to keep-or-drop decision | <= 6 cycles uncontended | held by the RTL assertions in every run | S5 bench |
| Same-context bypass into the next compare | 1 cycle | 1 (RTL assertion) | S5 bench |
| Timeout release under lane traffic (`test=sweep_starve`) | 3,357 + 42 per other timeout cycles | pass; 28 cycles in the bench run at commit 9204435 | S5 bench |
| Insertion delay at SS | <= 350 ps | 319.4 ps | run 19 check_clock_tree.py |
| Skew among unscheduled flops | <= 80 ps | 41.6 ps | run 19 check_clock_tree.py |
| Port registers from the mean arrival | <= 44.45 ps | 14.9 ps | run 19 check_clock_tree.py |
| Scheduled offsets (context -50 ps, payload -15 ps) | within 20 ps, none beyond 150 ps | -53.0 ps, +2.3 ps | run 19 check_offsets.py |
| Hold-buffer area of cell area | <= 10% | 1.80% | run 19 check_hold_buffers.py |
| SLVT share of cells | <= 35% | 2.9% | run 19 check_vt_share.py |
| Synchronizer flops adjacent | one row | 8 of 8 pairs in one row | run 19 check_sync_adjacent.py |
| No unknown control output after reset | 0 | 0 (RTL and final netlist) | run 19 fourstate |
| Scan shift through all 16 chains | 0 mismatches | 0 | run 19 scan_shift_sim.py |
| Utilization, aspect | 56%, 1.3 | 55.9% placed, 1.300 | run 19 check_floorplan.py |
| Die area | <= 51,000 um2 | 50,643 um2 | S5 goals |
| Static IR drop per rail | <= 2% | 1.58% VDD, 1.63% VSS (105.6 mW, typical corner) | S5 ir |
| DRC, LVS, routing | clean | pass (ASAP7 has no antenna rules) | S5 |
| Equivalence, crossings, structure, RTL, gate-level simulation | pass | pass | S5 |
| Coverage of lines and branches | >= 90% | 100% (983 lines, 339 branches) | S5 coverage |
| Mutants caught | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | S5 mutants |
| Timing model against flat timing | within 5 ps | 2.47 ps worst | run 19 model-check |
| Hand-off views against the layout | equal | pass (LEF, Liberty, GDS, netlists, outline) | run 19 view-checks |
| Cells (synthesized, at most 1.5 x 100,000) | 150,000 | 64,638 | S5 size |

The planned size is about 64,000 synthesized cells. The first estimate of
50,000 left out storage that the window does not size, and WINDOW stays 16,
because the 16-slot bitmap and the eight 128 x 64 pointer banks of the core list
are sized for it and a window of 8 would leave half of those banks empty for a
4.5% saving (runs/size_window.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat, so
its own timing is the flat timing.

### Open items and weaknesses

- Hold at FF on the payload write pins is +4.6 ps, below the +5 ps aimed for
  on these pins. The banks sit at the register mean at FF while the
  receivers' registers that launch the write data are clocked early. The
  payload gate already takes its clock at the root of the tree, so the
  schedule reaches +2.3 ps at SS for an intent of -15 ps. The next step is
  a later clock for the receivers' `pair_data` registers or a shorter bank
  branch (runs/signoff_timing.rst, runs/skew_schedule.rst).
- The mutants check passes exactly at the bar of 26 of 30. Survivors 1, 22
  and 27 are argued to change no output under legal traffic, and 29 and 93
  (the sweep's lane read and its cancel after a timeout) are not caught by
  any directed run so far (tb/README.rst).
- The timeout bound of review item M1 is derived by hand for a group of four
  lanes; the pipeline model checks it with two lanes (doc/model_checking.rst).
- Nothing checks that a held configuration bus stays stable while its
  request crosses; the argument rests on the register file's structure
  (doc/integration.rst).

### RTL changes after the freeze

The RTL was frozen at commit 2a44c2a. Review item M1 (doc/design_review.rst),
in which three planes sending into one lane could hold the timeout sweep off
indefinitely, is closed by commit b07b8eb: timeouts are parked and written
in a free cycle, and the sweep visits contexts in groups of four, one per
lane. The specification bounds the timeout release (doc/plan.rst, section
4.4.1), and the bench run `sweep_starve` failed on the frozen RTL and passes
on this one.

## Release 1.0

Release 1.0 is the layout of run 19, built from commit cd2d1bc. From a clean
checkout with an empty build folder, `make signoff` ran every stage to GDS,
the views, the sign-off command, the own checks and the view checks in 23
minutes 14 seconds, with the figures of the table above. The release run
(`signoff run signoff/rseq.toml --release`) on the same layout is recorded
below.

The release run R1 (`signoff run signoff/rseq.toml --release`, 14 jobs, on
the clean build of commit cd2d1bc) ended in **SIGNOFF PASS**: 30 checks passed,
the record among them (the figures lie within 2% of `runs/signoff.csv`), and
frozen, antenna, levels and faults were not applicable. Closed in this
release: review item M1, the slew violations at the north edge, the
synchronizer placement, the port buffers' distance from their pins and the
scan outputs outside scan mode. The open items and weaknesses are listed
under Status.

The hand-off set is built by `make handoff` from the final layout, and its
text views are kept in `handoff/` with a manifest of every file's size,
sha256, maker and the layout run and commit.

| File | Content | Made by |
|---|---|---|
| `rseq.gds` | merged GDS (SRAMs as their LEF views) | flow/gds.py, not kept, checksum in the manifest |
| `rseq.lef` | abstract | flow/views_mode.tcl |
| `rseq_{func,shift}_{slow,typical,fast}.lib.gz` | timing models by mode and corner | flow/handoff_timing/model.tcl |
| `rseq.v`, `rseq_physical.v` | final netlist without and with fill, decap and tap cells | flow/views_mode.tcl, not kept |
| `rseq_{slow,typical,fast}.spef` | parasitics by corner | flow/handoff_timing/model.tcl, not kept |
| `rseq_func.sdc`, `rseq_shift.sdc` | constraints by mode | flow/views_mode.tcl |
| `rseq_skew_schedule.rpt` | intended and achieved clock offsets | scripts/skew_schedule_report.py |
| `rseq_scan_chains.txt` | scan chains: count, lengths, order | flow/scan_chains.py |
| `manifest.txt` | the list above with checksums | flow/manifest.py |

Their use at the chip level, the exceptions with their reasons and the open
items for the chip are in doc/integration.rst.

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
| `make signoff` | every level from a clean checkout to GDS, the views, the `signoff` command, the own checks and the view checks |
| `make model` | the Murphi models (outside CI) |
| `make ci` | the test command of continuous integration |

The test command is `make ci`. It runs the reference-model and check-script
tests, `signoff run --only lock,design,bench,coverage,mutants` on every core
but one, the flow through placement with its checks, `signoff run --early` on
the placed DEF and the equivalence proof of the placed netlist. `.ci/run`
installs what it needs and calls it. From a clean checkout of commit 8abec42
with an empty HOME it passed in 13 minutes 28 seconds on this machine's 15
cores, the mutants taking about 9 minutes of it.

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
