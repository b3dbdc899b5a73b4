# rseq: egress cell resequencer

`rseq` is the egress cell resequencer of a line-card fabric interface chip,
one copy per 400GbE egress port. It takes 128-byte cells out of order from four
fabric planes, drops duplicates, restores sequence within each of 512 source
contexts and sends whole cells to the packet editor on a 512-bit stream. It is
built in ASAP7 with core_clk at 1.25 GHz (800 ps), about 46,700 synthesized
cells and 21 SRAM macros, hardened flat. The same layouts serve chips that run
it at 1.125 GHz (889 ps).

Chips are offered two levels with the same behaviour, ports, protocols and
port budgets, which differ in their outline and pin edges.

| Level | Outline | Layout | Built by | Hand-off set |
|---|---|---|---|---|
| `rseq_eco1` | 1.3 times as tall as wide, fabric west, egress east | run E7, a functional ECO of run 40 | `make VARIANT=eco1` | `handoff/rseq_eco1/` |
| `rseq_wide_eco1` | 1.3 times as wide as tall, fabric north, egress south | run WE3, a functional ECO of run W17 | `make VARIANT=wide_eco1` | `handoff/rseq_wide_eco1/` |

Both carry the RTL of rtl/ with the patches of eco/: the 12-bit age stamp
(eco/rtl.patch) and the repair of the timeout's buffer wait, the egress
refill and the counter copy across a core reset (eco/fixes.patch), with the
matching changes of the reference model and the bench. `rseq` (run 40) and
`rseq_wide` (run W17), built from rtl/ alone, are the start layouts of the
two ECOs. They are not offered to chips, and stay buildable so that the ECOs
rebuild from the committed files.

![Routed layout of rseq_eco1](doc/layout_eco1.png)

The picture shows the final layout of run E7 (187.8 x 244.4 um core, drawn
from its final DEF by `make VARIANT=eco1 final`, flow/picture.tcl and
flow/picture_marks.py) as the density of standard cells in 3 um squares: the
twelve context and slot banks in two columns at the west, the descriptor RAM
in the middle, the eight payload banks in two rows at the east, and the plane
receivers along the west edge. The 1,660 cells of the patch are marked in red
and the spare cell groups by cyan rings.

![Routed layout of rseq_wide_eco1](doc/layout_wide_eco1.png)

The picture shows the final layout of run WE3 (244.1 x 187.9 um core, drawn
by `make VARIANT=wide_eco1 final`): the receivers under the fabric pins along
the north edge, two rows of lane banks, the queue manager band, and the
payload banks along the south edge around the egress. The 1,423 cells of the
patch are marked in red. The largest clusters stand under the north edge
and in the band between the rows of lane banks.

## Status

Both offered levels are **signed off**. `rseq_eco1` is release 1.5 (layout
run E7), signed off by the whole sign-off run SE4 (`make VARIANT=eco1
signoff SIGNOFF_FLAGS=--record`) at commit 14f2cc6, and its final DEF and GDS
rebuild equal to its hand-off manifest at this commit. `rseq_wide_eco1` is
new in release 1.6 (layout run WE3): its whole sign-off run SWE1 (`make
VARIANT=wide_eco1 signoff SIGNOFF_FLAGS=--record`) in the working folder
ended in **SIGNOFF PASS** with 31 checks and recorded its figures,
with the level's own checks, view checks and manifest comparison passing in
the same make run. CI passed on a clean checkout of 587f2bc in 19 minutes
and of fbd0eda in 30 minutes. The release run S19 (`make signoff` as
committed, clean checkout of fbd0eda, empty build folder) signed off
`rseq`, `rseq_wide` and `rseq_eco1` (SIGNOFF PASS, 31, 31 and 32 checks),
each with its own checks, view checks and manifest comparison, the last
against the release bars with the equivalence tool's job equal in 50 s. It
rebuilt WE3's final layout equal to its manifest and signed off
`rseq_wide_eco1` against the release bars (**SIGNOFF PASS**, 32 checks,
record 17 of 17); that level's own checks after the sign-off were stopped
before they ended, and SWE1 ran them (runs/wide_eco1.rst, section 7).

The start layouts keep their releases: `rseq` release 1.2 (run 40, signed off
by S13 at eee6f1c and again by S18) and `rseq_wide` release 1.3 (run W17,
SW2 at dd5305c, S18). `make signoff` still signs off all four levels, and
`make check-release` holds each final DEF and GDS to its manifest. Their
records, and those of every earlier release, are in `runs/releases.rst`;
layout runs are listed in `runs/README.rst`.

## Targets and figures

The figures of `rseq_eco1` are those of SE4 on E7, and those of
`rseq_wide_eco1` those of SWE1 on WE3, unless a cell names another run. Both
levels take the locked limits of `signoff/rseq.limits.toml` unchanged and
rseq's goals.

| Target | Limit | `rseq_eco1` (E7) | `rseq_wide_eco1` (WE3) |
|---|---|---|---|
| Period of core_clk (goal `period_ns`) | <= 0.800 ns | 0.800 ns | 0.800 ns |
| Standard-cell power at the workload, typical corner (`power_mw` less `macro_power_mw`) | <= 24.0 mW | 22.57 mW (`power_mw` 101.07 mW, each SRAM counted twice) | 23.24 mW (`power_mw` 101.90 mW) |
| Setup slack, func, SS / TT / FF | >= 0 | +32.5 / +122.0 / +169.6 ps | +30.3 / +104.9 / +141.6 ps |
| Hold slack, func, SS / TT / FF | >= 0 | +8.1 / +12.4 / +9.7 ps | +30.7 / +19.9 / +9.7 ps |
| Setup and hold slack, shift and capture, SS / TT / FF | >= 0 | setup +6,078 / +6,363 / +6,501 ps, hold +8.1 / +12.4 / +6.1 ps | setup +5,874 / +6,223 / +6,400 ps, hold +30.7 / +19.9 / +9.7 ps |
| Worst setup path at SS | | `eg_ready` into `eg_data[497]` | the egress read select into `eg_data[499]`; `eg_ready` into `eg_data[323]` +31.2 ps |
| Slew, capacitance, fanout; DRC, LVS, routing | within limits, clean | pass in all three modes at SS, TT and FF | pass in all three modes at SS, TT and FF |
| Static IR drop per rail | <= 2% | 1.50% VDD, 1.53% VSS | 1.76% VDD, 1.74% VSS |
| Frozen against the start layout: ports, pins, pin order, outline, placement, clock tree, M8/V8/M9 | unchanged | unchanged; 1,660 cells added, 393 removed, none resized or moved, 4,007 nets routed again | unchanged; 1,423 cells added, 381 removed, none resized or moved, 3,756 nets routed again |
| Equivalence of the final netlist | equal | sign-off `equiv` and `rtl` pass; the equivalence tool's job equal in 17 s (`make VARIANT=eco1 equiv`, working folder) and in 50 s in S19 | sign-off `equiv` and `rtl` pass; the equivalence tool's job equal in 16 s |
| Gate-level simulation of the bench | pass | 24 of 24 | 24 of 24 |
| Repair's bench parts (`buffer_wait`, `egress_refill`, `count_reset`) | fail before the repair, pass after it | fail on the copy without eco/fixes.patch and on run 40's netlist, pass on the repaired copy and on E7's netlist | fail on the copy without eco/fixes.patch and on W17's netlist, pass on the repaired copy and on WE3's netlist |
| Timeout and buffer space | never give up a number that waits only for buffer space | part `buffer_wait`: the number waited 3,134 cycles behind plane 0's queued cells and left in order, `TIMEOUT_COUNT` 0 | same RTL |
| Egress throughput | a beat in every `eg_ready`-high cycle while cells are backlogged; one cell every two cycles | part `egress_refill`: none missed after stalls of 1 to 6 cycles; `bench_cycles_per_cell` 2.00 | same RTL |
| Counter read across a core reset | `PSLVERR` = 1 or the whole copy from before the reset | part `count_reset`: 68 reset points over a read, each ending in one of the two | same RTL |
| Timeout bound | under any traffic | at most 46,655 cycles after the age reaches `TIMEOUT`, inside the 12-bit age range (doc/plan.rst, section 4.4.2); forced wrap and age-rule proof pass (`eco-wrap`, `eco-proof`) | same RTL |
| Insertion delay, skew, port registers | <= 350, 80, 40 ps | 346.8, 41.1, 16.3 ps | 338.1, 41.0, 19.3 ps |
| Context group's clock offset | within 10 ps of its intent (-50 ps) | -47.4 ps | -48.6 ps |
| Hold-buffer area; SLVT share | <= 10%; <= 35% | 3.00%; 7.2% | 1.94%; 12.9% |
| Synchronizer flops adjacent | one row | 8 of 8 pairs | 8 of 8 pairs |
| Scan shift through all 16 chains; four-state run of RTL and netlist | 0 mismatches; 0 unknown | 0, 15,602 flops, chains of 972 to 993; 0 | 0, 15,602 flops, chains of 972 to 1,003; 0 |
| Hand-off views against the layout | equal | pass; the LEF equals `rseq`'s | pass; the LEF equals `rseq_wide`'s |
| Timing models against flat timing, func / shift / capture | within 5 ps | 1.1 / 1.6 / 1.6 ps | 1.1 / 1.1 / 1.2 ps (WE3 model-check) |
| Coverage of lines and branches; mutants caught | >= 90%; 26 of 30 and 14 of 20 | 99.0% and 98.9%; 27 of 30 and 18 of 20 | 99.0% and 98.9%; 27 of 30 and 18 of 20 |
| Faults planted in the patched copy | each caught | 4 of 4 | 4 of 4 |
| Outline and pins | those of the start layout | core 187.8 x 244.4 um, die 47,777 um2, pins of run 40 | core 244.13 x 187.92 um, die 47,763 um2, pins of W17 |

The worst 20 endpoints of each level in its three modes are in
`runs/worst20_eco1.rst` (E7) and `runs/worst20_wide_eco1.rst` (WE3), and
the runs that made WE3 in `runs/wide_eco1.rst`.

### Open items and weaknesses

- Mutant survivors 1, 20 and 26 (all modules) and 92 and 101 (control logic)
  are answered by argument only (tb/README.rst). In the patched copy of the
  ECO levels the sign-off numbers mutant 101 as 102 (the same change at
  rseq_plane_rx.sv line 226). Mutant 101 opens one
  receiver's even-beat gates in every cycle, which changes only the power.
  The bench is locked, so no test was added.
- The receivers' cycles with the unit gate closed are proven equal to
  release 1.1 only by the Yosys and ABC proof (`make equiv-gated`); the
  equivalence tool's job with the gate in place ended without an answer, so
  its own proof holds both receiver clocks on one root.
- The `eg_ready` margin counts from the port delay's reference register. A
  packet editor that launches `eg_ready` later than 445 ps after the block's
  mean clock arrival eats into it.
- The flop clock-pin share of the power breakdown is an estimate, since the
  power table does not split a flop's internal power by pin. The activity
  comes from a run without cell delays, so glitch power is left out, and the
  SRAM powers are those of the kit's abstract models. The power at 1.125 GHz
  is scaled, not signed off.
- The bench measures a timeout's release up to 15 cycles leniently, since
  the sweep's phase is not visible at the ports.
- The crossing assertions check the configuration bus while its request is
  high, not through the return-to-zero phase until the acknowledge falls.
  The core samples the bus only at the rising request.
- The pipeline model checks the M1 group bound with four lanes (21 cycles
  against 26), but with one context in each of lanes 1 to 3, so a header
  there is never held off by its lane's write (doc/model_checking.rst).
- No capture pulse was simulated, so the capture case analysis rests on the
  values that the tester holds.
- No metal-only change was tried on a spare group, and the spare flops are
  not timed, since their clock pins are tied.
- An overdue context's second visit within 122 cycles rests on the RTL
  assertion `a_overdue_revisit` in the bench runs, not on a proof, and a
  second overdue write-back while one is open restarts the assertion's
  count. The formal proof covers the compare alone; the park and the sweep's
  set-back rest on the assertions.
- The forced wrap is emulated, by holding the sweep or by writing a stored
  stamp, for one context without other traffic. A real wrap needs about 115
  or more timeouts within 8,208 cycles, which was not simulated. The locked
  bench never reaches an overdue visit, so the sweep set-back and the
  overdue park are the lines and branches that its coverage misses (99.0%
  and 98.9%).
- The buffer wait also holds the ages while any released pointer waits in
  the release FIFO and some plane has no credit, since the FIFO does not
  keep its pointers by plane. That can hold a timeout of planes whose cells
  are all held for as long as other planes' released cells pass through the
  FIFO, but never stops it, since the FIFO drains at one pointer every two
  cycles. The bench part `buffer_wait` judges the counted cycles at the
  ports, and takes a plane as waiting only while more than 8 of its released
  cells have not left, since it cannot see a read.
- The bench part `count_reset` puts `presetn` at points of configuration
  writes and counter reads. It passes without the repair as well, because
  the core takes a held bus within a few core cycles of its request and the
  register file stays in reset for at least two pclk edges, so the held
  buses are held through that reset by their assertions alone. After each
  point only the register read-back is checked; the weights in use are
  checked by the egress order twice, and the core's `TIMEOUT` is not checked
  by behaviour. A `presetn` while core_clk is stopped with a request caught
  in the core's synchronizer can let the core take a bus that the register
  file loads again after the reset, within 700 ps of a restart of core_clk;
  this was found by reasoning and not simulated.
- The run `core_reset` ends at cycle 37,395 with its part `count_reset`,
  under a watchdog of 45,000 cycles.
- Each ECO is large: 1,660 cells added to run 40 and 393 removed, 1,423
  added to W17 and 381 removed, counting 44 registers, 1,038 gates and about
  70 inverters of the patch and the buffers beside routed drivers for far
  added loads. About a sixth serve the age stamp; the rest serve the repair,
  most of them the allocator's per-plane counts and the queue manager, whose
  changed pick condition enables 57 registers that synthesis merges with
  their load values, so the patch rebuilds the pick's selects
  (runs/eco1_fixes.rst). The patch finder's cut points come from random
  simulation and are each proved by Yosys's SAT before use; the whole rests
  on the sign-off's equivalence checks and the equivalence tool's job.
- The scan chains of each ECO level change with the 44 added registers, and
  the polarity of a chain's output follows its length, so a test program of
  a start layout does not apply (doc/integration.rst, sections 17.5 and 18).
- `rseq_wide_eco1` keeps W17's clock tree, whose gated registers come 9.2 ps
  after the free ones at SS against a 10 ps limit, and W17's clock pins in the
  middle of the north edge, from which pclk must be routed by the chip; the
  register file stands about 165 um from the APB pins, which the 5 ns
  budgets absorb.
- The latency figures of the interface specification (sections 3.3 and 5.2)
  are measured by `make latency` on the RTL and on the patched copy, not on
  a netlist.
- `rseq_wide_eco1`'s patch stage repair put buffers on 19 data nets and the
  valid of fabric plane 3 and on the output of `fab0_credit`, to which the
  patch adds no load, so those arcs moved by up to 33.5 ps against W17's
  models (doc/integration.rst, section 18.2). The port budgets keep 43 ps or
  more on those paths. Holding those ports' trees through the repair left
  the patch's own paths short by 4.7 and 5.7 ps (runs/wide_eco1.rst).

## How the ECO levels are made

rtl/ stays release 1.2's RTL and is locked with the bench. `make
VARIANT=eco1 eco-tree` applies eco/rtl.patch, eco/model.patch,
eco/fixes.patch, eco/fixes_model.patch and eco/fixes_tb.patch to a copy of
the tree in build/eco1/tree, which both ECO levels synthesize with the same
script and sign off. Each level's layout starts from its start layout's final
database, which make rebuilds from the committed files: `make VARIANT=eco1`
from run 40, `make VARIANT=wide_eco1` from W17. Their settings are
`flow/config_eco1.mk` and `flow/config_wide_eco1.mk`, which reads
rseq_wide's settings and then rseq_eco1's. Their sign-off configurations,
`signoff/rseq_eco1.toml` and `signoff/rseq_wide_eco1.toml`, include the
locked limits unchanged and hold the layout to its start by a `[frozen]`
table. What changes for the chip is in doc/integration.rst, sections 17 and
18.

The patch is found, placed and routed by a scripted stage (`make
VARIANT=... eco-patch`, flow/eco_netlist.py and flow/eco_patch.tcl). The
patched RTL is synthesized with the same script, and both netlists are
simulated on the same random register values. Every net of the new netlist
that the routed one already has is taken from the layout, each such cut point
proved by SAT, and the gates behind the rest are added. Every endpoint that
random values leave unchanged but whose cone reads other registers or ports
than its routed cone is proved equal by SAT, or else rebuilt. An endpoint
that changes only while a shallow select is high keeps its routed logic
behind one multiplexer. A register whose reset the repair removes keeps its
routed flop, and only its data input changes. The added cells go into free
sites beside their loads with every routed cell held, the added registers
into the scan chain of their sibling register right after it, on its clock
leaf, and only the touched nets are routed again; M8 and M9 are not touched.
A routed net that the patch loads far from its driver gets a buffer beside
the driver for the added loads. The stage repairs setup on the added cells
alone, with the routed buffer tree of `eg_ready` held in `rseq_wide_eco1`,
times the routed result on its extraction and repairs it there if it is
below its 5 ps aim. The runs that decided this are in `runs/eco1_patch.rst`,
`runs/eco1_fixes.rst` and `runs/wide_eco1.rst`.

## Start layouts and earlier releases

`rseq` (release 1.2, run 40, core 187.8 x 244.4 um) and `rseq_wide`
(release 1.3, run W17, core 244.1 x 187.9 um) are built by `make` and `make
VARIANT=wide` from rtl/ alone. Their hand-off sets in `handoff/` and
`handoff/rseq_wide/` are the views of the start layouts, and their sign-off
configurations `signoff/rseq.toml` and `signoff/rseq_wide.toml` stay in
`make signoff`, so that every level keeps passing. The figures and runs of
those releases, and of every earlier one, are in `runs/releases.rst`. The
floorplans are described in doc/plan.rst, sections 11 and 11.1.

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
| `make checks` | the project's checks of the final layout: threshold voltages, hold buffers, clock tree, offsets, synchronizers, four-state, scan shift, port cones |
| `make equiv-ports`, `make equiv-gated` | the receiver and egress units against release 1.1, by the equivalence tool and with the unit gates modelled; each has a `-test` target that must fail on a broken copy |
| `make signoff` | every level, `rseq`, `rseq_wide`, `rseq_eco1` and `rseq_wide_eco1`, one after another from a clean checkout to GDS, with the views, the `signoff` command, the own checks, the view checks and the manifest comparison; the ECO levels against the release bars (`--release`); `make VARIANT=... signoff` takes one level |
| `make model` | the Murphi models (outside CI) |
| `make VARIANT=wide <target>` | the same targets for the derivative `rseq_wide` (settings `flow/config_wide.mk`, build folder `build/wide`, sign-off `signoff/rseq_wide.toml`, hand-off set `handoff/rseq_wide/`) |
| `make check-wide`, `make check-wide-test` | `rseq_wide`'s placed layout against its own floorplan targets, and against `rseq`'s, which it must miss |
| `make VARIANT=eco1 <target>` | the same targets for the functional ECO `rseq_eco1` (settings `flow/config_eco1.mk`, build folder `build/eco1`, sign-off `signoff/rseq_eco1.toml`, hand-off set `handoff/rseq_eco1/`); its layout starts from rseq's final database |
| `make VARIANT=wide_eco1 <target>` | the same for `rseq_wide_eco1` (settings `flow/config_wide_eco1.mk`, build folder `build/wide_eco1`, sign-off `signoff/rseq_wide_eco1.toml`, hand-off set `handoff/rseq_wide_eco1/`); its layout starts from rseq_wide's final database |
| `make VARIANT=eco1 eco-tree`, `eco-patch` | the patched copy of the tree in `build/eco1/tree`, which both ECO levels read; the patch found between the routed and resynthesized netlists, placed and routed into the start layout |
| `make VARIANT=eco1 eco-wrap` | the forced-wrap bench on release 1.2's RTL and on `rseq_eco1`'s, which fails unless release 1.2 releases late and `rseq_eco1` within the bound |
| `make VARIANT=eco1 eco-proof`, `eco-proof-test` | the age rule of the patched compare proved for every stamp, tick and `TIMEOUT`, and the proof failing on the compare without the borrow |
| `make VARIANT=eco1 eco-fixes-test` | the repair's bench parts `buffer_wait`, `egress_refill` and `count_reset` alone, each failing on the copy without eco/fixes.patch (build/eco1/before) and passing on the repaired copy |
| `make VARIANT=... eco-fixes-gates` | the same parts on the gate netlists, each failing on the start layout's final netlist and passing on the level's own |
| `make latency`, `make latency-test` | the port latencies of the interface specification measured on the RTL and on the patched copy, and the same bench with the figures shifted by one edge, which must fail |
| `make check-release`, `make check-release-test` | the final DEF and GDS against the checksums of the committed hand-off manifest, and a DEF with one cell moved, which must fail; `make signoff` runs the first |
| `make ci` | the test command of continuous integration |

The test command is `make ci`. It runs the reference-model and check-script
tests, `signoff run --only lock,design,bench,coverage,mutants` on the 8 jobs
of `make signoff`, the flow through placement with its checks, the same for
`rseq_wide` with its floorplan check and the check that must fail on it with
`rseq`'s targets, `signoff run --early` on the placed DEFs of `rseq` and
`rseq_wide`, the equivalence proof of the placed netlist, and for
`rseq_eco1` the patched copy through `signoff run --only lock,design,bench`,
the forced-wrap runs, the age-rule proof with its failing test, the
repair's bench parts with and without the repair, and the port latency
bench with its failing test.
`.ci/run` installs what it needs and calls it, pytest by apt where the
system Python refuses pip. From a clean checkout of commit fbd0eda with an
empty HOME and the distribution's PATH it passed in 30 minutes 12 seconds on
a newly set up machine of 15 cores, beside the first layout of the release
run S19, over the 20-minute aim; at 587f2bc, beside a release run, it took
19 minutes 0 seconds. At
14f2cc6 (release 1.5) it took 23 minutes 30 seconds, at f0e20cc (release
1.4) 19 minutes 55 seconds and at eee6f1c 15 minutes 22 seconds.

## Tools

The `signoff` command installed on the machine is a required tool: it is the
project's sign-off, configured in `signoff/rseq.toml` and, for the other
levels, `signoff/rseq_wide.toml`, `signoff/rseq_eco1.toml` and
`signoff/rseq_wide_eco1.toml`, all with the
specification's limits in `signoff/rseq.limits.toml`. Only SIGNOFF PASS counts as signed off.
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
| runs/worst20.rst, runs/worst20_eco1.rst, runs/worst20_wide_eco1.rst | the worst 20 endpoints of the levels in func, shift and capture mode |
| runs/releases.rst | the sign-off records of releases 1.0 to 1.5 |
