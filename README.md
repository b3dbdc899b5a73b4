# rseq: egress cell resequencer

`rseq` is the egress cell resequencer of a line-card fabric interface chip,
one copy per 400GbE egress port. It takes 128-byte cells out of order from four
fabric planes, drops duplicates, restores sequence within each of 512 source
contexts and sends whole cells to the packet editor on a 512-bit stream. It is
built in ASAP7 with core_clk at 1.25 GHz (800 ps), about 46,700 synthesized
cells and 21 SRAM macros, hardened flat as the level `rseq`. The same layout
serves chips that run it at 1.125 GHz (889 ps).

![Routed layout of rseq](doc/layout.png)

The picture shows the final layout of run 40 (187.8 x 244.4 um core, drawn
from its final DEF by `make final`, flow/picture.tcl and flow/picture_marks.py)
as the density of standard cells in 3 um squares: the twelve context and slot
banks in two columns at the west, the descriptor RAM in the middle, the eight
payload banks in two rows at the east with the routing channel above the
north row, and the plane receivers thinly spread along the west edge. The
cyan rings mark the 74 spare cell groups.

## Status

Release 1.5 repairs three faults of release 1.2's RTL in the level
`rseq_eco1`: the timeout could give up a number that waited only for buffer
space, the egress lost a cycle after an `eg_ready` stall of odd length, and a
counter read across a core reset could sample the counter copy while the reset
cleared it. The repair goes on top of the 12-bit age stamp of release 1.4, in
one functional ECO of run 40 (layout run E7), and `rseq_eco1` is **signed
off** on it by the whole sign-off run SE4 in the working folder at commit
14f2cc6 (`make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`, with the
equivalence job's budget of commit 29035e8), which ended in **SIGNOFF PASS**
with 31 checks. The level's own checks, view checks and manifest comparison
passed in the same make run except the equivalence tool's job, which ended
without an answer while the sign-off's own equivalence checks passed (see open
items), so make ended with status 2. No `make signoff` of release 1.5 from a
clean checkout was run, and CI passed on a clean checkout of 14f2cc6. `rseq`
stays release 1.2 and `rseq_wide` release 1.3; both keep the three faults, and
their final DEF and GDS were rebuilt equal to their hand-off manifests after
the change. The figures are in the section on `rseq_eco1` below.

Release 1.4 added `rseq_eco1` with the age stamp alone (layout run E4),
signed off at commit f0e20cc by the release run S18 of `make signoff`
through all three levels. That commit still builds E4.

Release 1.3 adds the derivative `rseq_wide`, the same netlist in an outline
1.3 times as wide as tall with the fabric on the north edge and the egress
stream on the south edge. It is **signed off** at commit dd5305c (layout run
W17): its whole sign-off run SW2 ended in **SIGNOFF PASS** with 30 checks
passed, and its figures are in the section Release 1.3 below. `rseq` itself
stays as released in 1.2: `make signoff` from a clean checkout of 4bd8730
(S14) ended in SIGNOFF PASS with 31 checks and rebuilt its final DEF and GDS
with the checksums of its hand-off manifest.

The block is **signed off** as release 1.2 at commit eee6f1c (layout run
40), the block at the faster speed grade, core_clk at 1.25 GHz (800 ps)
against 1.125 GHz for release 1.1, with every other target of release 1.1
held. From a clean checkout of eee6f1c with an empty build folder, `make
signoff` as committed (S13) ended in **SIGNOFF PASS** with 31 checks passed,
the record among them, and rebuilt run 40 with equal DEF and GDS, and the
release run R4 on its build passed as well. Laid out at 800 ps as it was, release 1.1 met timing only
after 11,408 threshold-voltage swaps (runs/speed_grade_start.rst), and its
worst paths were the fabric and egress port registers. Release 1.2 takes the
fabric inputs' registers onto the ungated root and makes `eg_ready` the last
select of the egress output flops (runs/speed_grade.rst). The whole sign-off
run S12 (`make signoff SIGNOFF_FLAGS=--record`) on layout run 40 in the
working folder ended in SIGNOFF PASS with 30 checks passed and recorded the
figures below, with the project's checks in the same run. Release 1.2
supersedes release 1.1 (commit ef5f968), which stays buildable from its
commit. Layout runs
are listed in `runs/README.rst`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Period of core_clk (goal `period_ns`) | <= 0.800 ns | 0.800 ns | S12 goals |
| Standard-cell power at the workload, typical corner (`power_mw` less `macro_power_mw`) | <= 24.0 mW | 22.12 mW at 1.25 GHz (18.69 mW in release 1.1 at 1.125 GHz) | S12 goals |
| Setup slack, func, SS / TT / FF | >= 0 | +31.7 / +122.2 / +165.6 ps | S12 |
| Hold slack, func, SS / TT / FF | >= 0 | +16.0 / +17.6 / +10.4 ps | S12 |
| Setup and hold slack, shift, SS / TT / FF | >= 0 | setup +6,097 / +6,363 / +6,503 ps, hold +16.0 / +17.6 / +10.4 ps | S12 |
| Setup and hold slack, capture, SS / TT / FF | >= 0 | setup +6,097 / +6,363 / +6,503 ps, hold +16.0 / +17.6 / +10.4 ps | S12 |
| Setup and hold at 889 ps, same layout | >= 0 | +120.7 ps, +10.4 ps | Q889 (`--only slack`) |
| Hold on the payload write pins at FF | >= +5 ps | +31.7 ps | S12 |
| Slew, capacitance, fanout, port buffers | within limits | 0 violations in all three modes at SS, TT, FF (worst slew 275 ps for 320 ps) | S12 |
| Throughput (`bench_cycles_per_cell`) | <= 2.0 | 2.00 | S12 bench |
| Header to keep-or-drop decision | <= 6 cycles uncontended | held by the RTL assertions in every run | S12 bench |
| Same-context bypass into the next compare | 1 cycle | 1 (RTL assertion) | S12 bench |
| Timeout release under lane traffic (`test=sweep_starve`) | 3,357 + 42 per other timeout cycles | pass | S12 bench |
| Insertion delay at SS | <= 350 ps | 337.8 ps | S12 check_clock_tree.py |
| Skew among unscheduled flops | <= 80 ps | 33.0 ps | S12 check_clock_tree.py |
| Port registers from the mean arrival | <= 40.0 ps (5% of the period) | 10.1 ps | S12 check_clock_tree.py |
| Scheduled offsets at SS (context -50 ps, payload 0 ps) | within 10 ps of the intent (specification 20 ps), none beyond 150 ps | -46.1 ps, -0.1 ps | S12 check_offsets.py |
| Gated registers' mean arrival against the other core registers, SS / FF | within 10 ps | +1.3 / -1.8 ps | run 40 skew schedule report |
| `eg_ready` and `fab*_valid` into their registers | buffers and one select, no gate enable | 1 logic cell, no gate enable | S12 check_port_cones.py |
| Hold-buffer area of cell area | <= 10% | 3.05% | S12 check_hold_buffers.py |
| SLVT share of cells | <= 35% | 5.9% | S12 check_vt_share.py |
| Spare cells | about 1% of the cell area | 74 groups, 93.9 um2, 0.92% of the final cell area (1.01% at placement) | run 40 place log, S12 cell area |
| Synchronizer flops adjacent | one row | 8 of 8 pairs in one row | S12 check_sync_adjacent.py |
| No unknown control output after reset | 0 | 0 (RTL and final netlist) | S12 fourstate |
| Scan shift through all 16 chains | 0 mismatches | 0 | S12 scan_shift_sim.py |
| Utilization, aspect | 56%, 1.3 | 56.4% placed, 1.301 | run 40 check_floorplan.py |
| Die area | <= 51,000 um2 | 47,777 um2 | S12 goals |
| Static IR drop per rail | <= 2% | 1.50% VDD, 1.53% VSS (100.5 mW with each SRAM counted twice, typical corner) | S12 ir |
| DRC, LVS, routing | clean | pass (ASAP7 has no antenna rules) | S12 |
| Equivalence, crossings, structure, RTL, gate-level simulation | pass | pass | S12 |
| Receiver and egress units against release 1.1 | equal from reset | equal (`make equiv-ports`, `make equiv-gated`), each failing on its broken copy | working folder and the CI checkout of eee6f1c |
| Coverage of lines and branches | >= 90% | 100% (999 lines, 335 branches) | S12 coverage |
| Mutants caught | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 in each run | S11, S12, S13, R4, CI mutants |
| Faults planted in a copy (three broken held buses) | each caught | 3 of 3, each by its RTL assertion | S12 faults |
| Timing model against flat timing, func / shift / capture | within 5 ps | 1.09 / 1.61 / 1.61 ps worst | run 40 model-check (working folder and S13 build) |
| Hand-off views against the layout | equal | pass (LEF, nine Liberty models, GDS, netlists, outline) | S12 view-checks |
| Exceptions | each with a reason, none a blanket | 33 exceptions over 194 endpoints | S12 exceptions |
| Cells (synthesized, at most 1.5 x 100,000) | 150,000 | 46,710 | S12 size |

The standard cells' power by kind is listed below for release 1.0.1 (sign-off
run S6 on run 25, 1.125 GHz), release 1.1 (S9 on run 33, 1.125 GHz) and
release 1.2 (S12 on run 40, 1.25 GHz), at the workload and the typical
corner, as `scripts/power_breakdown.py` gives it. The sign-off's `power_mw`
also counts each SRAM twice, by its model's energy tables and by the
specification's figure (doc/plan.rst, section 12.8), so the block's power is
given with the specification's SRAM figures (19.7 mW). Of the 3.44 mW that
release 1.2 adds, about 2.1 mW is what the cells of release 1.1 would draw
more at the faster clock, and the rest is spread over the clock tree, the
data logic and the hold buffers, as the table shows. It was not split
further.

| Kind | Release 1.0.1, mW | Release 1.1, mW | Release 1.2, mW |
|---|---|---|---|
| Flop clock pins (estimate) | 15.89 | 4.97 | 5.81 |
| Flops, data and output | 0.92 | 1.53 | 1.80 |
| Clock tree buffers | 7.28 | 3.99 | 5.04 |
| Unit and register clock gates | 0.03 | 0.36 | 0.38 |
| Data logic | 3.85 | 3.93 | 4.63 |
| Repair, hold and port buffers | 4.38 | 3.92 | 4.46 |
| Standard cells | 32.35 | 18.69 | 22.12 |
| Block with the specification's SRAM figures | 52.05 | 38.39 | 41.82 |
| `power_mw` of the sign-off (SRAMs counted twice) | 105.61 | 91.68 | 100.46 |

The planned size was about 64,000 synthesized cells. The register clock
gates of release 1.1 take out the hold multiplexers of 10,812 storage flops,
and 45,396 cells remained. Synthesis at 800 ps and the egress select of
release 1.2 bring them to 46,710. WINDOW stays 16, because the 16-slot bitmap and the
eight 128 x 64 pointer banks of the core list are sized for it and a window
of 8 would leave half of those banks empty for a 4.5% saving
(runs/size_window.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat, so
its own timing is the flat timing.

### Open items and weaknesses

- Mutant survivors 1, 20 and 26 (all modules) and 92 and 101 (control logic)
  are answered by argument only (tb/README.rst). Mutant 101 opens one
  receiver's even-beat gates in every cycle, which changes only the power.
  The bench is locked, so no test was added.
- The receivers' cycles with the unit gate closed are proven equal to
  release 1.1 only by the Yosys and ABC proof (`make equiv-gated`); the
  equivalence tool's job with the gate in place ended without an answer, so
  its own proof holds both receiver clocks on one root.
- The context read side is the worst setup path at +31.7 ps. A compare
  without the 12-bit subtraction was built and proven equal to the old one,
  and shortened the read side by 33 to 58 ps in synthesis, but it made the
  same-context bypass 13 ps longer and was left out (runs/speed_grade.rst).
  The queue manager changes of the same study were left out as well, since
  their equivalence proofs ended without an answer.
- The `eg_ready` margin (+33.7 ps) counts from the port delay's reference
  register. A packet editor that launches `eg_ready` later than 445 ps after
  the block's mean clock arrival eats into it.
- The flop clock-pin share of the breakdown is an estimate, since the power
  table does not split a flop's internal power by pin. The activity comes
  from a run without cell delays, so glitch power is left out, and the SRAM
  powers are those of the kit's abstract models. The power at 1.125 GHz of
  release 1.2 is scaled, not signed off.
- The bench measures a timeout's release up to 15 cycles leniently, since
  the sweep's phase is not visible at the ports.
- The crossing assertions check the configuration bus while its request is
  high, not through the return-to-zero phase until the acknowledge falls.
  The core samples the bus only at the rising request.
- The pipeline model checks the M1 group bound with four lanes (21 cycles
  against 26), but with one context in each of lanes 1 to 3, so a header
  there is never held off by its lane's write (doc/model_checking.rst).
- The ECO trims each SRAM group's trunk on the extracted routes in steps of
  a few picoseconds, and the context banks stand at -46.1 ps in run 40.
- No capture pulse was simulated, so the capture case analysis rests on the
  values that the tester holds.
- No metal-only change was tried on a spare group, and the spare flops are
  not timed, since their clock pins are tied. Their ungated clock leaves lie
  1.2 to 84.1 um away.
- The timeout release bound (doc/plan.rst, section 4.4.1), 3,357 cycles plus
  42 for each other context timed out meanwhile, stays inside the age range
  only while at most ((1024 - TIMEOUT) x 16 - 3,358) / 42 other contexts time
  out in that span (115 at a TIMEOUT of 511, 294 at 40), and up to 514 can,
  since cells given up early in a sweep pass are taken again by contexts
  visited later in it. Beyond that a context is timed out one age range
  (16,384 counted cycles) late, with no cell lost or reordered. The earlier
  figure (at most 255, 14,067 cycles) was wrong. This holds for `rseq` and
  `rseq_wide`; `rseq_eco1` (release 1.4) has the 12-bit age stamp, whose
  bound holds under any traffic, and no level combines the wide outline with
  it.
- `rseq_wide` meets its targets with settings of its own (the context banks'
  clock branches in the channels, BUFx6f leaves, no logic rebuilt by the
  setup repairs, a fourth ECO round aiming at 25 ps), and its layout moved by
  tens of picoseconds on the egress paths with every change of the grid or
  the tree (runs/wide_ir.rst). Its gated registers come 9.2 ps after the free
  ones at SS, against a 10 ps limit.
- `rseq_wide`'s clock pins stand in the middle of the north edge, not on the
  west edge with the APB pins, since the tree from the west edge missed the
  350 ps insertion target. pclk is routed there by the chip, and the register
  file stands about 165 um from the APB pins, which the 5 ns budgets absorb.

- `rseq_eco1`: an overdue context's second visit within 122 cycles rests on
  the RTL assertion `a_overdue_revisit` in the bench runs, not on a proof,
  and a second overdue write-back while one is open restarts the
  assertion's count. The formal proof covers the compare alone; the park and
  the sweep's set-back rest on the assertions.
- `rseq_eco1`: the forced wrap is emulated, by holding the sweep or by
  writing a stored stamp, for one context without other traffic. A real wrap
  needs about 115 or more timeouts within 8,208 cycles, which was not
  simulated, and at a `TIMEOUT` of 40 release 1.2 stays within the bound in
  that bench. The locked bench never reaches an overdue visit, so the sweep
  set-back and the overdue park are the lines and branches that its coverage
  misses (99.0% and 98.8%).
- `rseq_eco1` adds 1,660 cells to run 40 and removes 393: 44 registers,
  1,038 gates and 72 inverters of the patch, and buffers beside 751 routed
  drivers for far added loads. About a sixth serve the age stamp; the rest
  serve the repair, most of them the allocator's per-plane counts and the
  queue manager, whose changed pick condition enables 57 registers that
  synthesis merges with their load values, so the patch rebuilds the pick's
  selects (runs/eco1_fixes.rst). The patch finder's cut points come from
  random simulation and are each proved by Yosys's SAT before use; the whole
  rests on the sign-off's equivalence checks and the equivalence tool's job.
- `rseq_eco1`'s scan chains change with the 44 added registers, and the
  polarity of a chain's output follows its length, so a test program of
  `rseq` does not apply (doc/integration.rst, section 17.5).
- `rseq` and `rseq_wide` keep the three faults that release 1.5 repairs in
  `rseq_eco1`, and `rseq_wide` does not have the 12-bit stamp. No level
  combines the wide outline with either change.
- `rseq_eco1`'s buffer wait also holds the ages while any released pointer
  waits in the release FIFO and some plane has no credit, since the FIFO
  does not keep its pointers by plane. That can hold a timeout of planes
  whose cells are all held for as long as other planes' released cells
  pass through the FIFO, but never stops it, since the FIFO drains at one
  pointer every two cycles. The bench's part `buffer_wait` judges the
  counted cycles at the ports, and takes a plane as waiting only while more
  than 8 of its released cells have not left, since it cannot see a read.
- `rseq_eco1`: the bench part `count_reset` puts `presetn` at points of
  configuration writes and counter reads. It passes without the repair as
  well, because the core takes a held bus within a few core cycles of its
  request and the register file stays in reset for at least two pclk edges.
  The held buses are then held through the reset by their assertions alone.
  After each point only the register read-back is checked; the weights in
  use are checked by the egress order twice, and the core's `TIMEOUT` is not
  checked by behaviour. A presetn while core_clk is stopped with a request
  caught in the core's synchronizer can let the core take a bus that the
  register file loads again after the reset, within 700 ps of a restart of
  core_clk; this was found by reasoning and not simulated.
- `rseq_eco1`: the equivalence tool's job of the level (`make VARIANT=eco1
  equiv`) ended without an answer on E7, after 539 s of a 600 s budget
  with no reset named, and after 1,050 s and 974 s (in SE4) of a 1,500 s budget with both
  resets named: it found no relation between the registers, now that the
  held buses and the counter copy have no reset. The sign-off's `equiv`
  (against the synthesized netlist) and `rtl` (against the RTL) checks and
  the gate-level simulation of the bench pass, and the patch finder proves
  each cut point and each endpoint whose sources changed by SAT. The job
  stays in the level's checks, which therefore fail.
- `rseq_eco1`: the run `core_reset` now ends at cycle 37,395 with its part
  `count_reset`, under a watchdog raised to 45,000 cycles.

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

Release 1.2 changes the port registers of the receivers and the egress. The
reason is the starting record of the 1.25 GHz grade
(runs/speed_grade_start.rst), in which release 1.1 laid out at 800 ps met
timing only with 12.6% SLVT cells and its two worst classes were the fabric
and egress port registers (+27.6 and +27.3 ps), both bound by a load enable
on a late input. The receivers' input registers (`inq_valid`, `inq_head`,
`inq_data`) now sit on the ungated core root and load in every cycle, and
each receiver's unit gate opens on `inq_valid` (specification, section 9.1).
`eg_ready` is the last 2:1 select in front of every egress output flop, with
both select inputs made from flops (section 7). Both units are proven equal
to those of release 1.1, cycle for cycle from reset (`make equiv-ports` with
the equivalence tool, and `make equiv-gated` with the receivers' unit gates
modelled), and the bench passes unchanged. The runs that decided it are in
runs/speed_grade.rst.

## rseq_eco1: the functional ECO of releases 1.4 and 1.5

`rseq_eco1` is release 1.2's routed layout (run 40) with a 12-bit age stamp,
made as a functional ECO and signed off as a level of its own. Release 1.2's
age stamp has 10 bits and wraps after 16,384 counted cycles, so its timeout
bound holds only while few other contexts time out in the span (doc/plan.rst,
section 4.4.1). With 12 bits the bound holds under any traffic: at most 46,655
cycles from the moment a context's age reaches `TIMEOUT` to its timeout
release, inside the 12-bit age range of at least 57,360 counted cycles
(section 4.4.2). The ports, pins, outline, LEF and port budgets are those of
`rseq`. rtl/ stays release 1.2's RTL and is locked with the bench; the change
is eco/rtl.patch (with eco/model.patch for the reference model), which `make
VARIANT=eco1 eco-tree` applies to a copy of the tree in build/eco1/tree.

Release 1.5 repairs three faults of release 1.2's RTL in this level, with
eco/fixes.patch on top of the age stamp (eco/fixes_model.patch for the
reference model and eco/fixes_tb.patch for the bench):

- The ages also hold while a plane's sender has no credit and a cell of that
  plane is released and not yet read, so the timeout no longer gives up a
  number that waits only for buffer space (interface specification, section
  4.3). A plane whose cells are all held in windows freezes the ages only
  while the release FIFO holds a cell, so the timeout is slowed and still
  frees it (section 3.3).
- The queue manager counts an output slot in the cycle that the egress
  returns it, so a beat leaves in every cycle with `eg_ready` high while
  cells are backlogged, after a stall of any length (section 5.2).
- The held configuration bus, counter select and counter copy have no reset,
  and the core copies a counter only for a request seen low since its reset.
  A counter read across a core reset ends with `PSLVERR` or with the whole
  copy from before the reset, and the reason of each held bus's exception
  holds through either reset (section 8.1).

Each repair has a part in the bench, after the runs `backpressure`
(`buffer_wait`, `egress_refill`) and `core_reset` (`count_reset`), since the
bench takes at most twelve runs. Each part fails on the copy without
eco/fixes.patch and passes with it (`make VARIANT=eco1 eco-fixes-test`).
`rseq` and `rseq_wide` keep the three faults.
`make VARIANT=eco1` synthesizes the copy with the same script and builds the
layout from rseq's final database, rebuilt by make from the committed files.
Its sign-off configuration is `signoff/rseq_eco1.toml`, which includes the
locked limits unchanged and holds the layout to run 40 by a `[frozen]` table,
and its hand-off set is in `handoff/rseq_eco1/`. What changes for the chip is
in doc/integration.rst, section 17.

![Routed layout of rseq_eco1](doc/layout_eco1.png)

The picture shows the final layout of run E7 (drawn from its final DEF by
`make VARIANT=eco1 final`): the layout of run 40 with the 1,660 cells that the
patch added marked in red. The largest clusters stand beside the core
registers and the register file in the south-west, beside the allocator and
the queue manager in the middle of the die, and beside the context compare
between the two columns of lane banks. Single buffers stand across the die
beside the drivers of routed nets that the patch loads from afar. The cyan rings mark the spare cell groups, which the
patch leaves as they are.

The patch is found, placed and routed by a scripted stage (`make VARIANT=eco1
eco-patch`, flow/eco_netlist.py and flow/eco_patch.tcl). The patched RTL is
synthesized with the same script, and both netlists are simulated on the same
random register values. Every net of the new netlist that the routed one
already has is taken from the layout, each such cut point proved by SAT, and
the gates behind the rest are added. An endpoint that changes only while a
shallow select is high keeps its routed logic behind one multiplexer, so the
sweep registers' arbitration paths gain one gate. The added cells go into
free sites beside their loads with every routed cell held, the added
registers into the scan chain of their sibling register right after it, on
its clock leaf, and only the touched nets are routed again; M8 and M9 are not
touched. A routed net that the patch loads far from its driver gets a buffer
beside the driver for the added loads. The stage repairs setup on the added
cells alone, times the routed result on its extraction and repairs it there
if it is below its 5 ps aim (+24.9 ps at SS in E7, and in the failed run E5
from +1.2 to +10.1 ps). Random values can miss an endpoint that changes only
on rare inputs, such as a clock gate enable with one more term, so every
endpoint that they leave unchanged but whose cone reads other registers or
ports than its routed cone is proved equal by SAT, or else rebuilt. A register
whose reset the repair removes keeps its routed flop, and only its data
input changes. The runs that decided this are in `runs/eco1_patch.rst` and
`runs/eco1_fixes.rst`.

The figures below are those of the whole sign-off run SE3 (`make
VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`) on layout run E7 in the working
folder, with the level's own checks in the same make run, unless a row names
another run. Release 1.4's layout E4 and its figures (sign-off run SE2) are
in `runs/eco1_patch.rst`; commit f0e20cc builds it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Timeout and buffer space | never give up a number that waits only for buffer space | bench part `buffer_wait`: the number waited 3,134 cycles behind plane 0's queued cells and left in order, `TIMEOUT_COUNT` 0; planes whose held cells wait for each other's numbers are still freed by the timeout | SE4 bench, eco-fixes-test |
| Egress throughput after stalls | a beat in every `eg_ready`-high cycle while cells are backlogged | bench part `egress_refill`: none missed after a closed egress, stalls of 1 to 6 cycles and `eg_ready` 2 to 16 cycles high and 1 low | SE4 bench, eco-fixes-test |
| Counter read across a core reset | `PSLVERR` = 1 or the whole copy from before the reset | bench part `count_reset`: 68 reset points over a read, each ending in one of the two | SE4 bench, eco-fixes-test |
| Each part without eco/fixes.patch | fails | fails, first lines in `runs/eco1_fixes.rst` | SE4 make run (`eco-fixes-test`) |
| Timeout bound | under any traffic | at most 46,655 cycles after the age reaches `TIMEOUT`, inside the 12-bit age range (doc/plan.rst, section 4.4.2); an overdue context is timed out at most 122 cycles after its overdue visit (assertion `a_overdue_revisit`) | derivation, bench |
| Forced wrap (`eco-wrap`), age rule (`eco-proof`, `eco-proof-test`) | release 1.2 fails, `rseq_eco1` passes; proved, and failing without the borrow | release 1.2 releases 8,301 to 8,387 cycles after the sweep could first see the age (bound 3,479 + 13), `rseq_eco1` 113 to 199; proved; the compare without the borrow is found | SE4 make run |
| Setup slack, func, SS / TT / FF | >= 0 | +32.5 / +122.0 / +169.6 ps (`eg_ready` into `eg_data[497]` at SS) | SE4 |
| Hold slack, func, SS / TT / FF | >= 0 | +8.1 / +12.4 / +9.7 ps | SE4 |
| Setup and hold slack, shift and capture, SS / TT / FF | >= 0 | setup +6,078 / +6,363 / +6,501 ps, hold +8.1 / +12.4 / +6.1 ps | SE4 |
| Context group's clock offset | within 10 ps of its intent (-50 ps) | -47.4 ps | SE4 check_offsets.py |
| Frozen against run 40 | ports, pins, pin order, outline, placement, clock tree, M8/V8/M9 unchanged | unchanged; `cells_added` 1,660, `cells_removed` 393, `cells_resized` 0, `cells_moved` 0, `nets_rerouted` 4,007 | SE4 frozen |
| Equivalence of the final netlist | equal | sign-off `equiv` (15,621 registers, 569 outputs, 2,043 macro inputs against the synthesized netlist) and `rtl` pass; the equivalence tool's job of the level ended without an answer (see open items) | SE4 |
| Gate-level simulation of the bench | pass | 24 of 24 | SE4 gatesim |
| Slew, capacitance, fanout; DRC, LVS, routing | within limits, clean | pass in all three modes at SS, TT and FF | SE4 |
| Static IR drop per rail | <= 2% | 1.50% VDD, 1.53% VSS | SE4 ir |
| Standard-cell power at the workload, typical corner | <= 24.0 mW | 22.57 mW (`rseq` 22.12 mW); `power_mw` 101.07 mW with each SRAM counted twice | SE4 goals |
| Period of core_clk (goal `period_ns`) | <= 0.800 ns | 0.800 ns | SE4 goals |
| Insertion delay, skew, port registers | <= 350, 80, 40 ps | 346.8, 41.1, 16.3 ps | SE4 check_clock_tree.py |
| Hold-buffer area; SLVT share | <= 10%; <= 35% | 3.00%; 7.2% | SE4 checks |
| Synchronizer flops adjacent | one row | 8 of 8 pairs | SE4 check_sync_adjacent.py |
| Scan shift through all 16 chains | 0 mismatches | 0, 15,602 flops, chains of 972 to 993 | SE4 scan_shift_sim.py |
| Four-state run, RTL and netlist | 0 unknown | 0 | SE4 checks |
| Hand-off views against the layout | equal | pass; the LEF equals `rseq`'s | SE4 view-checks |
| Timing models against flat timing, func / shift / capture | within 5 ps | 1.1 / 1.6 / 1.6 ps | E7 model-check |
| Throughput, coverage, mutants | 2.0, 90%, 26 of 30 and 14 of 20 | 2.00; 99.0% of lines and 98.9% of branches; 27 of 30 and 18 of 20 | SE4 |
| Faults planted in the patched copy | each caught | 4 of 4 | SE4 faults |

The runs of releases 1.5 and 1.4 are listed below. No `make signoff` of
release 1.5 from a clean checkout was run.

| Run | Command | Result |
|---|---|---|
| T1 | the whole flow on the repaired RTL from synthesis, and a partial sign-off against run 40 | outline, 1,170 pins and the M8/M9 straps changed, context offset -7.1 ps; left |
| E5 | `make VARIANT=eco1 final` with both patches | port cone check failed: `eg_ready` three cells deep into the tick's flop |
| SE3 | `make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record` on E6 | SIGNOFF FAIL, 28 checks passed; `rtl`, `equiv` and `gatesim` failed on endpoints that the patch had missed; faults 4 of 4, mutants 27 of 30 and 18 of 20 |
| Q | `signoff run signoff/rseq_eco1.toml --only rtl,equiv,frozen` on E7 | pass |
| SE4 | `make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record` on E7 in the working folder | **SIGNOFF PASS**, 31 checks, figures recorded; own checks, view checks, manifest comparison, forced wrap, proof and its failing test, and `eco-fixes-test` pass; the equivalence tool's job of the level ended without an answer after 974 s of its 1,500 s budget, so make ended with status 2 |
| CI | `.ci/run` with an empty HOME and the distribution's PATH, clean checkout of 14f2cc6 (the layout and hand-off of E7) | pass in 23 minutes 30 seconds |
| Q1 to Q7 | `signoff run signoff/rseq_eco1.toml --only slack,electrical` with frozen, parasitics, equiv and rtl on some, on patch runs P1 to E4 | the record of `runs/eco1_patch.rst` |
| SE1 | `make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record` on E1 | failed equivalence on `wb_stamp[11:10]` (two false cut points) and parasitics on the added registers' nets; stopped |
| SE2 | `make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record` on E4 | 30 checks passed, figures recorded; failed only faults, whose copies of the working folder ran out of disk; own checks, view checks, manifest comparison, forced wrap, proof and equivalence job pass |
| SF | `signoff run signoff/rseq_eco1.toml --only faults` on E4, after freeing disk | 3 of 3 faults caught |
| S15 | `make signoff` as committed, clean checkout of an earlier commit of these files (not kept in the history), empty build folder, beside CI | `rseq`: SIGNOFF PASS, 31 checks (record 17 of 17), own checks and view checks pass, final DEF and GDS equal to run 40's manifest. `rseq_wide`: 30 checks passed and `rebuilt` failed, because the level took rseq's last layout stage from the calling make's environment and missed its fourth ECO round (DEF e88c9dc0... against W17's 63078933...). `rseq_eco1`: stopped at synthesis, whose stamp ran before the patched copy existed. make ended with status 2 after 80 minutes |
| S16 | S15's build folder with both faults fixed, as in f0e20cc: `make VARIANT=eco1 signoff`, and `make VARIANT=wide final check-release` beside it | `rseq_eco1`: SIGNOFF PASS with 32 checks against the release bars (record 17 of 17, faults 3 of 3, mutants 27 of 30 and 18 of 20, frozen, equivalence and RTL checks); final DEF and GDS equal to E4's manifest; forced wrap, proof and its failing test, equivalence job, four-state (patched RTL and netlist), scan shift, clock and view checks pass; make ended with status 0 after 43 minutes. `rseq_wide`: final DEF and GDS equal to W17's manifest |
| S17 | `make VARIANT=wide signoff` in the same folder, after S16 | SIGNOFF PASS, 31 checks (record 17 of 17), own checks, view checks and manifest comparison pass (W17 rebuilt exactly); make ended with status 0 after 37 minutes |
| S18 | `make signoff` as committed, clean checkout of f0e20cc, empty build folder, lock in place | `rseq`: SIGNOFF PASS, 31 checks (record 17 of 17, faults 3 of 3, mutants 27 of 30 and 18 of 20), own checks, view checks and manifest comparison pass (run 40 rebuilt exactly). `rseq_wide`: SIGNOFF PASS, 31 checks (record 17 of 17), own checks, view checks and manifest comparison pass (W17 rebuilt exactly). `rseq_eco1` against the release bars: SIGNOFF PASS, 32 checks (frozen, equivalence, record 17 of 17 with every figure equal to SE2's, faults 3 of 3, mutants 27 of 30 and 18 of 20), E4 rebuilt exactly, forced wrap, proof and its failing test, equivalence job, four-state, scan shift, clock and view checks pass. make ended with status 0 after 129 minutes |
| CI | `.ci/run` with an empty HOME and the distribution's PATH, clean checkout of f0e20cc, beside S18 | pass in 19 minutes 55 seconds, with `rseq_wide`'s early run and `rseq_eco1`'s lock, design and bench checks, forced wrap, proof and failing proof |

The worst 20 endpoints of every level in its three modes, from S18, are in
`runs/worst20.rst`, and those of `rseq_eco1`'s layout E7, from SE4, in
`runs/worst20_eco1.rst`.

`rseq` stays release 1.2 and `rseq_wide` release 1.3: after each change to a
shared script their final DEF and GDS were rebuilt equal to the checksums of
their hand-off manifests (`make check-release`, `make VARIANT=wide
check-release`).

## Release 1.3: the derivative rseq_wide

`rseq_wide` is the same netlist as release 1.2 in an outline 1.3 times as
wide as tall, for a chip that places its blocks side by side in one row: the
fabric planes on the north edge, the egress stream on the south edge, APB and
resets on the west edge, scan data on the east edge, and the clock pins with
both clock muxes in the middle of the north edge. The RTL, the synthesized
netlist (the same file, byte for byte), the constraints, the bench and the
locked limits are those of release 1.2 at 800 ps. `make VARIANT=wide` builds
it in `build/wide` from `flow/config_wide.mk`, its sign-off configuration is
`signoff/rseq_wide.toml`, which includes the locked limits unchanged, and
its hand-off set is in `handoff/rseq_wide/`. The floorplan, its strips and
its pins are in doc/plan.rst, section 11.1, and what the chip needs in
doc/integration.rst, section 16.

![Routed layout of rseq_wide](doc/layout_wide.png)

The picture shows the final layout of run W17 (244.1 x 187.9 um core, drawn
from its final DEF by `make VARIANT=wide final`) as the density of standard
cells: the twelve lane banks in two rows of six under the receiver strip, the
descriptor RAM at their east end, the queue manager band across the middle,
and the payload banks in two groups of four along the south edge with the
egress unit between them. The cyan rings mark the spare cell groups.

`rseq_wide` is **signed off** at commit dd5305c (layout run W17, flow of
commit 94ff748). The whole sign-off run SW2 (`make VARIANT=wide signoff
SIGNOFF_FLAGS=--record`) in the working folder ended in **SIGNOFF PASS** with
30 checks passed and recorded its figures under its own name in
`runs/signoff.csv`, with the project's checks, the view checks and the
comparison with its hand-off manifest passing in the same run. The first
whole run, SW1 on run W8, failed static drop on VSS (2.265%) and nothing
else. The runs that decided the floorplan, the clock pins and the drop are in
`runs/wide_floorplan.rst` and `runs/wide_ir.rst`, and the sign-off record in
`runs/signoff_wide.rst`. The figures below are SW2's unless a row names
another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Outline (`check_floorplan.py` with `flow/config_wide.mk`) | 1.3 times as wide as tall, 56%, die under 51,000 um2 | core 244.13 x 187.92 um (aspect 0.770 as height over width), 57.3% utilization, die 47,763 um2 | W17 check, SW2 |
| Pin edges and order | fabric north, plane 0 to 3 west to east; egress south, compact, `eg_ready` in the middle; APB west; scan data east | met; egress pins 0.096 um apart over 50.98 um, `eg_ready` 267th of 532 | W17 check |
| Clock pins | with both clock muxes, west edge first | middle of the north edge, the muxes 2.5 and 2.7 um from them; from the west edge the tree reached 362.5 ps (runs/wide_floorplan.rst) | W2, W17 check |
| Setup slack, func, SS / TT / FF | >= 0 | +30.3 / +107.4 / +141.9 ps | SW2 |
| Hold slack, func, SS / TT / FF | >= 0 | +32.8 / +22.1 / +12.0 ps | SW2 |
| Setup and hold slack, shift and capture, SS / TT / FF | >= 0 | setup +5,877 / +6,227 / +6,417 ps, hold +32.8 / +22.1 / +12.0 ps | SW2 |
| `eg_ready` into the egress output registers, SS | >= 0 | +32.6 ps (rseq +33.7 ps) | SW2 |
| Fabric inputs into the receivers' input registers, SS / FF hold | >= 0 | +80.4 / +15.8 ps (rseq +70.3 / +21.7 ps) | SW2 |
| Hold on the payload write pins at FF | >= +5 ps | +26.3 ps | W17 skew schedule report |
| Context banks, read and write side at SS | >= +10 ps each | +34.4 / +69.0 ps | W17 skew schedule report |
| Standard-cell power at the workload, typical corner (`power_mw` less `macro_power_mw`) | <= 24.0 mW | 22.84 mW at 1.25 GHz (rseq 22.12 mW); `power_mw` 101.33 mW with each SRAM counted twice | SW2 goals |
| Period of core_clk (goal `period_ns`) | <= 0.800 ns | 0.800 ns | SW2 goals |
| Static IR drop per rail | <= 2% | 1.76% VDD, 1.74% VSS (2.27% VSS in SW1 on W8) | SW2 ir |
| Slew, capacitance, fanout; DRC, LVS, routing | within limits, clean | 0 violations in all three modes at SS, TT and FF; DRC, LVS and routing pass | SW2 |
| Insertion delay at SS | <= 350 ps | 337.5 ps | W17 check_clock_tree.py |
| Skew among unscheduled flops | <= 80 ps | 41.7 ps | W17 check_clock_tree.py |
| Port registers from the mean arrival | <= 40.0 ps | 19.4 ps | W17 check_clock_tree.py |
| Scheduled offsets at SS (context -50 ps, payload 0 ps) | within 10 ps of the intent, none beyond 150 ps | -49.3 ps, -3.7 ps | W17 check_offsets.py |
| Gated registers' mean arrival against the free ones, SS / FF | within 10 ps | +9.2 / +4.5 ps | W17 skew schedule report |
| APB tree against the core tree in func, shift and capture | balanced | pclk registers at 296.1 ps against core_clk at 288.5 ps (SS); shift and capture hold pass | SW2 clocks, slack |
| Hold-buffer area of cell area | <= 10% | 1.96% | W17 check_hold_buffers.py |
| SLVT share of cells | <= 35% | 12.2% | W17 check_vt_share.py |
| Synchronizer flops adjacent | one row | 8 of 8 pairs in one row | W17 check_sync_adjacent.py |
| Spare cells | about 1% of the cell area | 98 groups, 124.3 um2, 1.22% of the final cell area (1.34% at placement) | W17 place log |
| Scan shift through all 16 chains; four-state run of the netlist | 0 mismatches; 0 unknown | 0; 0 | W17 checks |
| Equivalence of the netlist | equal | equal (`make VARIANT=wide equiv`), failing on a changed gate | W17 |
| Timing models against flat timing, func / shift / capture | within 5 ps | 1.11 / 1.06 / 2.04 ps | W17 model-check |
| Hand-off views against the layout | equal | pass | SW2 view-checks |
| Throughput, coverage, mutants | 2.0, 90%, 26 of 30 and 14 of 20 | 2.00, 100% of lines and branches, 27 of 30 and 18 of 20 with the survivors of rseq (1, 20, 26, 92, 101) | SW2 |

The runs of release 1.3 are listed below.

| Run | Command | Result |
|---|---|---|
| SW1 | `make VARIANT=wide signoff SIGNOFF_FLAGS=--record` on W8 | SIGNOFF FAIL on static drop alone (VSS 2.265%), 29 checks passed; 34 minutes |
| Q1, Q15, Q17 | `signoff run signoff/rseq_wide.toml --only slack,electrical` on W3, with `ir` on W15 and W17 | pass; drop 1.76% in W15 and W17 (the partial runs of W9, W12, W13 and W14 are in runs/wide_ir.rst) |
| SW2 | `make VARIANT=wide signoff SIGNOFF_FLAGS=--record` on W17 | SIGNOFF PASS, 30 checks passed, figures recorded; own checks, view checks and manifest comparison pass; 36 minutes |
| S14 | `make signoff` (rseq) as committed, clean checkout of 4bd8730, empty build folder | SIGNOFF PASS, 31 checks passed (record 17 of 17), own checks and view checks pass, final DEF and GDS equal to run 40 and its manifest (`check-release`); make ended with status 0 after 50 minutes 34 seconds, beside CI |
| CI | `.ci/run` with an empty HOME, second clean checkout of 4bd8730, beside S14 | pass in 20 minutes 12 seconds, with `rseq_wide`'s floorplan check and its check against `rseq`'s targets (1,189 misses, as there must be); mutants 27 of 30 and 18 of 20 with the same survivors |

`rseq` stays as released: the shared scripts gained settings that are empty
for it, and after each change its final DEF and GDS were rebuilt equal to the
checksums of its hand-off manifest (`make check-release`, which fails on a
DEF with one cell moved, `make check-release-test`).

## Release 1.2

Release 1.2 is the layout of run 40 at 800 ps. Against release 1.1 it moves
the receivers' input registers onto the ungated core root, makes `eg_ready`
the last select of the egress output flops and places it in the middle of
the egress pins, gives the fabric input registers more hold margin in the
ECO rounds, and brings every buffer that alone drives a port next to its
pin. The starting record is in runs/speed_grade_start.rst and the runs in
runs/speed_grade.rst. What changes for the chip is listed in
doc/integration.rst, section 14. The runs are listed below.

| Run | Command | Result |
|---|---|---|
| S12 | `make signoff SIGNOFF_FLAGS=--record` in the working folder (8 jobs) on run 40 | SIGNOFF PASS, 30 checks passed, figures recorded; own checks and view checks pass; 35 minutes for the sign-off command |
| Q889 | `signoff run --only slack` of run 40 with core_clk at 889 ps, in a checkout of its own | setup +120.7 ps, hold +10.4 ps |
| S13 | `make signoff` as committed (8 jobs), clean checkout of eee6f1c, empty build folder | SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 38 minutes 26 seconds; final DEF and GDS equal to run 40 |
| R4 | `signoff run signoff/rseq.toml --release -j 8` on S13's build | SIGNOFF PASS, 31 checks passed (record included), mutants 27 of 30 and 18 of 20; 31 minutes 30 seconds |
| CI | `.ci/run` with an empty HOME, second clean checkout, beside S13 | pass in 15 minutes 22 seconds (mutants 27 of 30 and 18 of 20 in 11 minutes) |

The figures were recorded by S12 in `runs/signoff.csv`, since the sign-off
command takes no `--record` in a release run, and S13 and R4 found every one
of them within 2%. The verdict lines are in `runs/signoff_release.rst`.

## Release 1.1

Release 1.1 is the layout of run 33, built from commit ef5f968. Against
release 1.0.1 it adds the register clock gates (doc/plan.rst, section 9.1),
scan chains that keep each gate's flops together, a clock tree with smaller
leaf buffers, a post-route trim of the SRAM groups' trunks in the ECO, a die
that follows the smaller cell area with the pins in their 1.0.1 order, and a
goal on the standard cells' power. The breakdown behind it is in
runs/power_breakdown.rst and the runs in runs/power_recovery.rst. What
changes for the chip is listed in doc/integration.rst, section 14. It was
run as follows, each from a clean checkout of commit ef5f968 with an empty
build folder.

| Run | Command | Result |
|---|---|---|
| S10 | `make signoff` as committed (8 jobs) | SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 44 minutes 44 seconds; final DEF and GDS equal to run 33 |
| R3 | `signoff run signoff/rseq.toml --release -j 8` on S10's build | SIGNOFF PASS, 31 checks passed (record included), mutants 27 of 30 and 18 of 20; 36 minutes 40 seconds |
| M3 | `signoff run signoff/rseq.toml --only mutants -j 6`, second checkout, beside S10 | mutants pass, 27 of 30 and 18 of 20; 18 minutes 37 seconds |
| CI | `.ci/run` with an empty HOME, third checkout, beside S10 | pass in 20 minutes 48 seconds (mutants 27 of 30 and 18 of 20 in 17 minutes) |

The figures were recorded by S9 in `runs/signoff.csv`, since the sign-off
command takes no `--record` in a release run, and S10 found every one of
them within 2%. The verdict lines are in `runs/signoff_release.rst`.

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

The figures of release 1.0.1 were recorded by S6 in `runs/signoff.csv` at
that commit, and S7 and R2 found them within 2%. The verdict lines are in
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
| `rseq_spare_cells.txt` | spare cells: group, instance, cell, place, and each spare flop's domain and ungated clock leaf | flow/spare_list.py |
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
| `make checks` | the project's checks of the final layout: threshold voltages, hold buffers, clock tree, offsets, synchronizers, four-state, scan shift, port cones |
| `make equiv-ports`, `make equiv-gated` | the receiver and egress units against release 1.1, by the equivalence tool and with the unit gates modelled; each has a `-test` target that must fail on a broken copy |
| `make signoff` | every level, `rseq`, `rseq_wide` and `rseq_eco1`, one after another from a clean checkout to GDS, with the views, the `signoff` command, the own checks, the view checks and the manifest comparison; `rseq_eco1` against the release bars (`--release`); `make VARIANT=... signoff` takes one level |
| `make model` | the Murphi models (outside CI) |
| `make VARIANT=wide <target>` | the same targets for the derivative `rseq_wide` (settings `flow/config_wide.mk`, build folder `build/wide`, sign-off `signoff/rseq_wide.toml`, hand-off set `handoff/rseq_wide/`) |
| `make check-wide`, `make check-wide-test` | `rseq_wide`'s placed layout against its own floorplan targets, and against `rseq`'s, which it must miss |
| `make VARIANT=eco1 <target>` | the same targets for the functional ECO `rseq_eco1` (settings `flow/config_eco1.mk`, build folder `build/eco1`, sign-off `signoff/rseq_eco1.toml`, hand-off set `handoff/rseq_eco1/`); its layout starts from rseq's final database |
| `make VARIANT=eco1 eco-tree`, `eco-patch` | the patched copy of the tree in `build/eco1/tree`; the patch found between the routed and resynthesized netlists, placed and routed into rseq's final layout |
| `make VARIANT=eco1 eco-wrap` | the forced-wrap bench on release 1.2's RTL and on `rseq_eco1`'s, which fails unless release 1.2 releases late and `rseq_eco1` within the bound |
| `make VARIANT=eco1 eco-proof`, `eco-proof-test` | the age rule of the patched compare proved for every stamp, tick and `TIMEOUT`, and the proof failing on the compare without the borrow |
| `make VARIANT=eco1 eco-fixes-test` | the repair's bench parts `buffer_wait`, `egress_refill` and `count_reset` alone, each failing on the copy without eco/fixes.patch (build/eco1/before) and passing on the repaired copy |
| `make check-release`, `make check-release-test` | the final DEF and GDS against the checksums of the committed hand-off manifest, and a DEF with one cell moved, which must fail; `make signoff` runs the first |
| `make ci` | the test command of continuous integration |

The test command is `make ci`. It runs the reference-model and check-script
tests, `signoff run --only lock,design,bench,coverage,mutants` on the 8 jobs
of `make signoff`, the flow through placement with its checks, the same for
`rseq_wide` with its floorplan check and the check that must fail on it with
`rseq`'s targets, `signoff run --early` on the placed DEFs of `rseq` and
`rseq_wide`, the equivalence proof of the placed netlist, and for
`rseq_eco1` the patched copy through `signoff run --only lock,design,bench`,
the forced-wrap runs, the age-rule proof with its failing test, and the
repair's bench parts with and without the repair.
`.ci/run` installs what it needs and calls it, pytest by apt where the
system Python refuses pip. From a clean checkout of commit 14f2cc6 (release
1.5) with an empty HOME it passed in 23 minutes 30 seconds on this machine's
15 cores, beside the whole sign-off run SE4, over the 20 minutes aimed at.
At f0e20cc (release 1.4) it took 19 minutes 55 seconds, at 4bd8730 20
minutes 12 seconds and at eee6f1c 15 minutes 22 seconds.

## Tools

The `signoff` command installed on the machine is a required tool: it is the
project's sign-off, configured in `signoff/rseq.toml` and, for the other
levels, `signoff/rseq_wide.toml` and `signoff/rseq_eco1.toml`, all with the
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
| runs/worst20.rst | the worst 20 endpoints of every level in func, shift and capture mode |
