.. ------------------------------------------------------------------------------
.. releases.rst  sign-off records of releases 1.0 to 1.5
.. ------------------------------------------------------------------------------

========
Releases
========

Each release below was signed off as stated, with the figures and runs of its
time. The levels offered to chips and their figures are in the README.

Release 1.5 and 1.4: rseq_eco1
==============================

Release 1.4 added the level ``rseq_eco1`` with the 12-bit age stamp alone
(layout run E4), signed off at commit f0e20cc by the release run S18 of ``make
signoff`` through all three levels of that time; that commit still builds E4.
Release 1.5 added the repair of eco/fixes.patch in one functional ECO of run
40 (layout run E7, runs/eco1_fixes.rst). The figures below are those of the
whole sign-off run SE4 (``make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record``)
on layout run E7 in the working folder at commit 14f2cc6, with the level's own
checks in the same make run, unless a row names another run. Release 1.4's
figures (sign-off run SE2) are in runs/eco1_patch.rst.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Timeout and buffer space
     - never give up a number that waits only for buffer space
     - bench part ``buffer_wait``: the number waited 3,134 cycles behind plane 0's queued cells and left in order, ``TIMEOUT_COUNT`` 0; planes whose held cells wait for each other's numbers are still freed by the timeout
     - SE4 bench, eco-fixes-test
   * - Egress throughput after stalls
     - a beat in every ``eg_ready``-high cycle while cells are backlogged
     - bench part ``egress_refill``: none missed after a closed egress, stalls of 1 to 6 cycles and ``eg_ready`` 2 to 16 cycles high and 1 low
     - SE4 bench, eco-fixes-test
   * - Counter read across a core reset
     - ``PSLVERR`` = 1 or the whole copy from before the reset
     - bench part ``count_reset``: 68 reset points over a read, each ending in one of the two
     - SE4 bench, eco-fixes-test
   * - Each part without eco/fixes.patch
     - fails
     - fails, first lines in ``runs/eco1_fixes.rst``
     - SE4 make run (``eco-fixes-test``)
   * - Timeout bound
     - under any traffic
     - at most 46,655 cycles after the age reaches ``TIMEOUT``, inside the 12-bit age range (doc/plan.rst, section 4.4.2); an overdue context is timed out at most 122 cycles after its overdue visit (assertion ``a_overdue_revisit``)
     - derivation, bench
   * - Forced wrap (``eco-wrap``), age rule (``eco-proof``, ``eco-proof-test``)
     - release 1.2 fails, ``rseq_eco1`` passes; proved, and failing without the borrow
     - release 1.2 releases 8,301 to 8,387 cycles after the sweep could first see the age (bound 3,479 + 13), ``rseq_eco1`` 113 to 199; proved; the compare without the borrow is found
     - SE4 make run
   * - Setup slack, func, SS / TT / FF
     - >= 0
     - +32.5 / +122.0 / +169.6 ps (``eg_ready`` into ``eg_data[497]`` at SS)
     - SE4
   * - Hold slack, func, SS / TT / FF
     - >= 0
     - +8.1 / +12.4 / +9.7 ps
     - SE4
   * - Setup and hold slack, shift and capture, SS / TT / FF
     - >= 0
     - setup +6,078 / +6,363 / +6,501 ps, hold +8.1 / +12.4 / +6.1 ps
     - SE4
   * - Context group's clock offset
     - within 10 ps of its intent (-50 ps)
     - -47.4 ps
     - SE4 check_offsets.py
   * - Frozen against run 40
     - ports, pins, pin order, outline, placement, clock tree, M8/V8/M9 unchanged
     - unchanged; ``cells_added`` 1,660, ``cells_removed`` 393, ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 4,007
     - SE4 frozen
   * - Equivalence of the final netlist
     - equal
     - sign-off ``equiv`` (15,621 registers, 569 outputs, 2,043 macro inputs against the synthesized netlist) and ``rtl`` pass; the equivalence tool's job of the level ended without an answer (see open items)
     - SE4
   * - Gate-level simulation of the bench
     - pass
     - 24 of 24
     - SE4 gatesim
   * - Slew, capacitance, fanout; DRC, LVS, routing
     - within limits, clean
     - pass in all three modes at SS, TT and FF
     - SE4
   * - Static IR drop per rail
     - <= 2%
     - 1.50% VDD, 1.53% VSS
     - SE4 ir
   * - Standard-cell power at the workload, typical corner
     - <= 24.0 mW
     - 22.57 mW (``rseq`` 22.12 mW); ``power_mw`` 101.07 mW with each SRAM counted twice
     - SE4 goals
   * - Period of core_clk (goal ``period_ns``)
     - <= 0.800 ns
     - 0.800 ns
     - SE4 goals
   * - Insertion delay, skew, port registers
     - <= 350, 80, 40 ps
     - 346.8, 41.1, 16.3 ps
     - SE4 check_clock_tree.py
   * - Hold-buffer area; SLVT share
     - <= 10%; <= 35%
     - 3.00%; 7.2%
     - SE4 checks
   * - Synchronizer flops adjacent
     - one row
     - 8 of 8 pairs
     - SE4 check_sync_adjacent.py
   * - Scan shift through all 16 chains
     - 0 mismatches
     - 0, 15,602 flops, chains of 972 to 993
     - SE4 scan_shift_sim.py
   * - Four-state run, RTL and netlist
     - 0 unknown
     - 0
     - SE4 checks
   * - Hand-off views against the layout
     - equal
     - pass; the LEF equals ``rseq``'s
     - SE4 view-checks
   * - Timing models against flat timing, func / shift / capture
     - within 5 ps
     - 1.1 / 1.6 / 1.6 ps
     - E7 model-check
   * - Throughput, coverage, mutants
     - 2.0, 90%, 26 of 30 and 14 of 20
     - 2.00; 99.0% of lines and 98.9% of branches; 27 of 30 and 18 of 20
     - SE4
   * - Faults planted in the patched copy
     - each caught
     - 4 of 4
     - SE4 faults

The runs of releases 1.5 and 1.4 are listed below. No ``make signoff`` of
release 1.5 from a clean checkout was run.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - T1
     - the whole flow on the repaired RTL from synthesis, and a partial sign-off against run 40
     - outline, 1,170 pins and the M8/M9 straps changed, context offset -7.1 ps; left
   * - E5
     - ``make VARIANT=eco1 final`` with both patches
     - port cone check failed: ``eg_ready`` three cells deep into the tick's flop
   * - SE3
     - ``make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`` on E6
     - SIGNOFF FAIL, 28 checks passed; ``rtl``, ``equiv`` and ``gatesim`` failed on endpoints that the patch had missed; faults 4 of 4, mutants 27 of 30 and 18 of 20
   * - Q
     - ``signoff run signoff/rseq_eco1.toml --only rtl,equiv,frozen`` on E7
     - pass
   * - SE4
     - ``make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`` on E7 in the working folder
     - **SIGNOFF PASS**, 31 checks, figures recorded; own checks, view checks, manifest comparison, forced wrap, proof and its failing test, and ``eco-fixes-test`` pass; the equivalence tool's job of the level ended without an answer after 974 s of its 1,500 s budget, so make ended with status 2
   * - CI
     - ``.ci/run`` with an empty HOME and the distribution's PATH, clean checkout of 14f2cc6 (the layout and hand-off of E7)
     - pass in 23 minutes 30 seconds
   * - Q1 to Q7
     - ``signoff run signoff/rseq_eco1.toml --only slack,electrical`` with frozen, parasitics, equiv and rtl on some, on patch runs P1 to E4
     - the record of ``runs/eco1_patch.rst``
   * - SE1
     - ``make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`` on E1
     - failed equivalence on ``wb_stamp[11:10]`` (two false cut points) and parasitics on the added registers' nets; stopped
   * - SE2
     - ``make VARIANT=eco1 signoff SIGNOFF_FLAGS=--record`` on E4
     - 30 checks passed, figures recorded; failed only faults, whose copies of the working folder ran out of disk; own checks, view checks, manifest comparison, forced wrap, proof and equivalence job pass
   * - SF
     - ``signoff run signoff/rseq_eco1.toml --only faults`` on E4, after freeing disk
     - 3 of 3 faults caught
   * - S15
     - ``make signoff`` as committed, clean checkout of an earlier commit of these files (not kept in the history), empty build folder, beside CI
     - ``rseq``: SIGNOFF PASS, 31 checks (record 17 of 17), own checks and view checks pass, final DEF and GDS equal to run 40's manifest. ``rseq_wide``: 30 checks passed and ``rebuilt`` failed, because the level took rseq's last layout stage from the calling make's environment and missed its fourth ECO round (DEF e88c9dc0... against W17's 63078933...). ``rseq_eco1``: stopped at synthesis, whose stamp ran before the patched copy existed. make ended with status 2 after 80 minutes
   * - S16
     - S15's build folder with both faults fixed, as in f0e20cc: ``make VARIANT=eco1 signoff``, and ``make VARIANT=wide final check-release`` beside it
     - ``rseq_eco1``: SIGNOFF PASS with 32 checks against the release bars (record 17 of 17, faults 3 of 3, mutants 27 of 30 and 18 of 20, frozen, equivalence and RTL checks); final DEF and GDS equal to E4's manifest; forced wrap, proof and its failing test, equivalence job, four-state (patched RTL and netlist), scan shift, clock and view checks pass; make ended with status 0 after 43 minutes. ``rseq_wide``: final DEF and GDS equal to W17's manifest
   * - S17
     - ``make VARIANT=wide signoff`` in the same folder, after S16
     - SIGNOFF PASS, 31 checks (record 17 of 17), own checks, view checks and manifest comparison pass (W17 rebuilt exactly); make ended with status 0 after 37 minutes
   * - S18
     - ``make signoff`` as committed, clean checkout of f0e20cc, empty build folder, lock in place
     - ``rseq``: SIGNOFF PASS, 31 checks (record 17 of 17, faults 3 of 3, mutants 27 of 30 and 18 of 20), own checks, view checks and manifest comparison pass (run 40 rebuilt exactly). ``rseq_wide``: SIGNOFF PASS, 31 checks (record 17 of 17), own checks, view checks and manifest comparison pass (W17 rebuilt exactly). ``rseq_eco1`` against the release bars: SIGNOFF PASS, 32 checks (frozen, equivalence, record 17 of 17 with every figure equal to SE2's, faults 3 of 3, mutants 27 of 30 and 18 of 20), E4 rebuilt exactly, forced wrap, proof and its failing test, equivalence job, four-state, scan shift, clock and view checks pass. make ended with status 0 after 129 minutes
   * - CI
     - ``.ci/run`` with an empty HOME and the distribution's PATH, clean checkout of f0e20cc, beside S18
     - pass in 19 minutes 55 seconds, with ``rseq_wide``'s early run and ``rseq_eco1``'s lock, design and bench checks, forced wrap, proof and failing proof

The worst 20 endpoints of every level in its three modes, from S18, are in
``runs/worst20.rst``, and those of ``rseq_eco1``'s layout E7, from SE4, in
``runs/worst20_eco1.rst``.

Release 1.3: the derivative rseq_wide
=====================================

``rseq_wide`` is the same netlist as release 1.2 in an outline 1.3 times as
wide as tall, for a chip that places its blocks side by side in one row: the
fabric planes on the north edge, the egress stream on the south edge, APB and
resets on the west edge, scan data on the east edge, and the clock pins with
both clock muxes in the middle of the north edge. The RTL, the synthesized
netlist (the same file, byte for byte), the constraints, the bench and the
locked limits are those of release 1.2 at 800 ps. ``make VARIANT=wide`` builds
it in ``build/wide`` from ``flow/config_wide.mk``, its sign-off configuration is
``signoff/rseq_wide.toml``, which includes the locked limits unchanged, and
its hand-off set is in ``handoff/rseq_wide/``. The floorplan, its strips and
its pins are in doc/plan.rst, section 11.1, and what the chip needs in
doc/integration.rst, section 16.

``rseq_wide`` is **signed off** at commit dd5305c (layout run W17, flow of
commit 94ff748). The whole sign-off run SW2 (`make VARIANT=wide signoff
SIGNOFF_FLAGS=--record`) in the working folder ended in **SIGNOFF PASS** with
30 checks passed and recorded its figures under its own name in
``runs/signoff.csv``, with the project's checks, the view checks and the
comparison with its hand-off manifest passing in the same run. The first
whole run, SW1 on run W8, failed static drop on VSS (2.265%) and nothing
else. The runs that decided the floorplan, the clock pins and the drop are in
``runs/wide_floorplan.rst`` and ``runs/wide_ir.rst``, and the sign-off record in
``runs/signoff_wide.rst``. The figures below are SW2's unless a row names
another run.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Outline (``check_floorplan.py`` with ``flow/config_wide.mk``)
     - 1.3 times as wide as tall, 56%, die under 51,000 um2
     - core 244.13 x 187.92 um (aspect 0.770 as height over width), 57.3% utilization, die 47,763 um2
     - W17 check, SW2
   * - Pin edges and order
     - fabric north, plane 0 to 3 west to east; egress south, compact, ``eg_ready`` in the middle; APB west; scan data east
     - met; egress pins 0.096 um apart over 50.98 um, ``eg_ready`` 267th of 532
     - W17 check
   * - Clock pins
     - with both clock muxes, west edge first
     - middle of the north edge, the muxes 2.5 and 2.7 um from them; from the west edge the tree reached 362.5 ps (runs/wide_floorplan.rst)
     - W2, W17 check
   * - Setup slack, func, SS / TT / FF
     - >= 0
     - +30.3 / +107.4 / +141.9 ps
     - SW2
   * - Hold slack, func, SS / TT / FF
     - >= 0
     - +32.8 / +22.1 / +12.0 ps
     - SW2
   * - Setup and hold slack, shift and capture, SS / TT / FF
     - >= 0
     - setup +5,877 / +6,227 / +6,417 ps, hold +32.8 / +22.1 / +12.0 ps
     - SW2
   * - ``eg_ready`` into the egress output registers, SS
     - >= 0
     - +32.6 ps (rseq +33.7 ps)
     - SW2
   * - Fabric inputs into the receivers' input registers, SS / FF hold
     - >= 0
     - +80.4 / +15.8 ps (rseq +70.3 / +21.7 ps)
     - SW2
   * - Hold on the payload write pins at FF
     - >= +5 ps
     - +26.3 ps
     - W17 skew schedule report
   * - Context banks, read and write side at SS
     - >= +10 ps each
     - +34.4 / +69.0 ps
     - W17 skew schedule report
   * - Standard-cell power at the workload, typical corner (``power_mw`` less ``macro_power_mw``)
     - <= 24.0 mW
     - 22.84 mW at 1.25 GHz (rseq 22.12 mW); ``power_mw`` 101.33 mW with each SRAM counted twice
     - SW2 goals
   * - Period of core_clk (goal ``period_ns``)
     - <= 0.800 ns
     - 0.800 ns
     - SW2 goals
   * - Static IR drop per rail
     - <= 2%
     - 1.76% VDD, 1.74% VSS (2.27% VSS in SW1 on W8)
     - SW2 ir
   * - Slew, capacitance, fanout; DRC, LVS, routing
     - within limits, clean
     - 0 violations in all three modes at SS, TT and FF; DRC, LVS and routing pass
     - SW2
   * - Insertion delay at SS
     - <= 350 ps
     - 337.5 ps
     - W17 check_clock_tree.py
   * - Skew among unscheduled flops
     - <= 80 ps
     - 41.7 ps
     - W17 check_clock_tree.py
   * - Port registers from the mean arrival
     - <= 40.0 ps
     - 19.4 ps
     - W17 check_clock_tree.py
   * - Scheduled offsets at SS (context -50 ps, payload 0 ps)
     - within 10 ps of the intent, none beyond 150 ps
     - -49.3 ps, -3.7 ps
     - W17 check_offsets.py
   * - Gated registers' mean arrival against the free ones, SS / FF
     - within 10 ps
     - +9.2 / +4.5 ps
     - W17 skew schedule report
   * - APB tree against the core tree in func, shift and capture
     - balanced
     - pclk registers at 296.1 ps against core_clk at 288.5 ps (SS); shift and capture hold pass
     - SW2 clocks, slack
   * - Hold-buffer area of cell area
     - <= 10%
     - 1.96%
     - W17 check_hold_buffers.py
   * - SLVT share of cells
     - <= 35%
     - 12.2%
     - W17 check_vt_share.py
   * - Synchronizer flops adjacent
     - one row
     - 8 of 8 pairs in one row
     - W17 check_sync_adjacent.py
   * - Spare cells
     - about 1% of the cell area
     - 98 groups, 124.3 um2, 1.22% of the final cell area (1.34% at placement)
     - W17 place log
   * - Scan shift through all 16 chains; four-state run of the netlist
     - 0 mismatches; 0 unknown
     - 0; 0
     - W17 checks
   * - Equivalence of the netlist
     - equal
     - equal (``make VARIANT=wide equiv``), failing on a changed gate
     - W17
   * - Timing models against flat timing, func / shift / capture
     - within 5 ps
     - 1.11 / 1.06 / 2.04 ps
     - W17 model-check
   * - Hand-off views against the layout
     - equal
     - pass
     - SW2 view-checks
   * - Throughput, coverage, mutants
     - 2.0, 90%, 26 of 30 and 14 of 20
     - 2.00, 100% of lines and branches, 27 of 30 and 18 of 20 with the survivors of rseq (1, 20, 26, 92, 101)
     - SW2

The runs of release 1.3 are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - SW1
     - ``make VARIANT=wide signoff SIGNOFF_FLAGS=--record`` on W8
     - SIGNOFF FAIL on static drop alone (VSS 2.265%), 29 checks passed; 34 minutes
   * - Q1, Q15, Q17
     - ``signoff run signoff/rseq_wide.toml --only slack,electrical`` on W3, with ``ir`` on W15 and W17
     - pass; drop 1.76% in W15 and W17 (the partial runs of W9, W12, W13 and W14 are in runs/wide_ir.rst)
   * - SW2
     - ``make VARIANT=wide signoff SIGNOFF_FLAGS=--record`` on W17
     - SIGNOFF PASS, 30 checks passed, figures recorded; own checks, view checks and manifest comparison pass; 36 minutes
   * - S14
     - ``make signoff`` (rseq) as committed, clean checkout of 4bd8730, empty build folder
     - SIGNOFF PASS, 31 checks passed (record 17 of 17), own checks and view checks pass, final DEF and GDS equal to run 40 and its manifest (``check-release``); make ended with status 0 after 50 minutes 34 seconds, beside CI
   * - CI
     - ``.ci/run`` with an empty HOME, second clean checkout of 4bd8730, beside S14
     - pass in 20 minutes 12 seconds, with ``rseq_wide``'s floorplan check and its check against ``rseq``'s targets (1,189 misses, as there must be); mutants 27 of 30 and 18 of 20 with the same survivors

``rseq`` stays as released: the shared scripts gained settings that are empty
for it, and after each change its final DEF and GDS were rebuilt equal to the
checksums of its hand-off manifest (``make check-release``, which fails on a
DEF with one cell moved, ``make check-release-test``).

Release 1.2
===========

The block is **signed off** as release 1.2 at commit eee6f1c (layout run
40), the block at the faster speed grade, core_clk at 1.25 GHz (800 ps)
against 1.125 GHz for release 1.1, with every other target of release 1.1
held. From a clean checkout of eee6f1c with an empty build folder, `make
signoff` as committed (S13) ended in **SIGNOFF PASS** with 31 checks passed,
the record among them, and rebuilt run 40 with equal DEF and GDS, and the
release run R4 on its build passed as well. Laid out at 800 ps as it was,
release 1.1 met timing only
after 11,408 threshold-voltage swaps (runs/speed_grade_start.rst), and its
worst paths were the fabric and egress port registers. Release 1.2 takes the
fabric inputs' registers onto the ungated root and makes ``eg_ready`` the last
select of the egress output flops (runs/speed_grade.rst). The whole sign-off
run S12 (``make signoff SIGNOFF_FLAGS=--record``) on layout run 40 in the
working folder ended in SIGNOFF PASS with 30 checks passed and recorded the
figures below, with the project's checks in the same run. Release 1.2
supersedes release 1.1 (commit ef5f968), which stays buildable from its
commit. Layout runs
are listed in ``runs/README.rst``.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured
     - Run
   * - Period of core_clk (goal ``period_ns``)
     - <= 0.800 ns
     - 0.800 ns
     - S12 goals
   * - Standard-cell power at the workload, typical corner (``power_mw`` less ``macro_power_mw``)
     - <= 24.0 mW
     - 22.12 mW at 1.25 GHz (18.69 mW in release 1.1 at 1.125 GHz)
     - S12 goals
   * - Setup slack, func, SS / TT / FF
     - >= 0
     - +31.7 / +122.2 / +165.6 ps
     - S12
   * - Hold slack, func, SS / TT / FF
     - >= 0
     - +16.0 / +17.6 / +10.4 ps
     - S12
   * - Setup and hold slack, shift, SS / TT / FF
     - >= 0
     - setup +6,097 / +6,363 / +6,503 ps, hold +16.0 / +17.6 / +10.4 ps
     - S12
   * - Setup and hold slack, capture, SS / TT / FF
     - >= 0
     - setup +6,097 / +6,363 / +6,503 ps, hold +16.0 / +17.6 / +10.4 ps
     - S12
   * - Setup and hold at 889 ps, same layout
     - >= 0
     - +120.7 ps, +10.4 ps
     - Q889 (``--only slack``)
   * - Hold on the payload write pins at FF
     - >= +5 ps
     - +31.7 ps
     - S12
   * - Slew, capacitance, fanout, port buffers
     - within limits
     - 0 violations in all three modes at SS, TT, FF (worst slew 275 ps for 320 ps)
     - S12
   * - Throughput (``bench_cycles_per_cell``)
     - <= 2.0
     - 2.00
     - S12 bench
   * - Header to keep-or-drop decision
     - <= 6 cycles uncontended
     - held by the RTL assertions in every run
     - S12 bench
   * - Same-context bypass into the next compare
     - 1 cycle
     - 1 (RTL assertion)
     - S12 bench
   * - Timeout release under lane traffic (``test=sweep_starve``)
     - 3,357 + 42 per other timeout cycles
     - pass
     - S12 bench
   * - Insertion delay at SS
     - <= 350 ps
     - 337.8 ps
     - S12 check_clock_tree.py
   * - Skew among unscheduled flops
     - <= 80 ps
     - 33.0 ps
     - S12 check_clock_tree.py
   * - Port registers from the mean arrival
     - <= 40.0 ps (5% of the period)
     - 10.1 ps
     - S12 check_clock_tree.py
   * - Scheduled offsets at SS (context -50 ps, payload 0 ps)
     - within 10 ps of the intent (specification 20 ps), none beyond 150 ps
     - -46.1 ps, -0.1 ps
     - S12 check_offsets.py
   * - Gated registers' mean arrival against the other core registers, SS / FF
     - within 10 ps
     - +1.3 / -1.8 ps
     - run 40 skew schedule report
   * - ``eg_ready`` and ``fab*_valid`` into their registers
     - buffers and one select, no gate enable
     - 1 logic cell, no gate enable
     - S12 check_port_cones.py
   * - Hold-buffer area of cell area
     - <= 10%
     - 3.05%
     - S12 check_hold_buffers.py
   * - SLVT share of cells
     - <= 35%
     - 5.9%
     - S12 check_vt_share.py
   * - Spare cells
     - about 1% of the cell area
     - 74 groups, 93.9 um2, 0.92% of the final cell area (1.01% at placement)
     - run 40 place log, S12 cell area
   * - Synchronizer flops adjacent
     - one row
     - 8 of 8 pairs in one row
     - S12 check_sync_adjacent.py
   * - No unknown control output after reset
     - 0
     - 0 (RTL and final netlist)
     - S12 fourstate
   * - Scan shift through all 16 chains
     - 0 mismatches
     - 0
     - S12 scan_shift_sim.py
   * - Utilization, aspect
     - 56%, 1.3
     - 56.4% placed, 1.301
     - run 40 check_floorplan.py
   * - Die area
     - <= 51,000 um2
     - 47,777 um2
     - S12 goals
   * - Static IR drop per rail
     - <= 2%
     - 1.50% VDD, 1.53% VSS (100.5 mW with each SRAM counted twice, typical corner)
     - S12 ir
   * - DRC, LVS, routing
     - clean
     - pass (ASAP7 has no antenna rules)
     - S12
   * - Equivalence, crossings, structure, RTL, gate-level simulation
     - pass
     - pass
     - S12
   * - Receiver and egress units against release 1.1
     - equal from reset
     - equal (``make equiv-ports``, ``make equiv-gated``), each failing on its broken copy
     - working folder and the CI checkout of eee6f1c
   * - Coverage of lines and branches
     - >= 90%
     - 100% (999 lines, 335 branches)
     - S12 coverage
   * - Mutants caught
     - 26 of 30, 14 of 20
     - 27 of 30, 18 of 20 in each run
     - S11, S12, S13, R4, CI mutants
   * - Faults planted in a copy (three broken held buses)
     - each caught
     - 3 of 3, each by its RTL assertion
     - S12 faults
   * - Timing model against flat timing, func / shift / capture
     - within 5 ps
     - 1.09 / 1.61 / 1.61 ps worst
     - run 40 model-check (working folder and S13 build)
   * - Hand-off views against the layout
     - equal
     - pass (LEF, nine Liberty models, GDS, netlists, outline)
     - S12 view-checks
   * - Exceptions
     - each with a reason, none a blanket
     - 33 exceptions over 194 endpoints
     - S12 exceptions
   * - Cells (synthesized, at most 1.5 x 100,000)
     - 150,000
     - 46,710
     - S12 size

The standard cells' power by kind is listed below for release 1.0.1 (sign-off
run S6 on run 25, 1.125 GHz), release 1.1 (S9 on run 33, 1.125 GHz) and
release 1.2 (S12 on run 40, 1.25 GHz), at the workload and the typical
corner, as ``scripts/power_breakdown.py`` gives it. The sign-off's ``power_mw``
also counts each SRAM twice, by its model's energy tables and by the
specification's figure (doc/plan.rst, section 12.8), so the block's power is
given with the specification's SRAM figures (19.7 mW). Of the 3.44 mW that
release 1.2 adds, about 2.1 mW is what the cells of release 1.1 would draw
more at the faster clock, and the rest is spread over the clock tree, the
data logic and the hold buffers, as the table shows. It was not split
further.

.. list-table::
   :header-rows: 1

   * - Kind
     - Release 1.0.1, mW
     - Release 1.1, mW
     - Release 1.2, mW
   * - Flop clock pins (estimate)
     - 15.89
     - 4.97
     - 5.81
   * - Flops, data and output
     - 0.92
     - 1.53
     - 1.80
   * - Clock tree buffers
     - 7.28
     - 3.99
     - 5.04
   * - Unit and register clock gates
     - 0.03
     - 0.36
     - 0.38
   * - Data logic
     - 3.85
     - 3.93
     - 4.63
   * - Repair, hold and port buffers
     - 4.38
     - 3.92
     - 4.46
   * - Standard cells
     - 32.35
     - 18.69
     - 22.12
   * - Block with the specification's SRAM figures
     - 52.05
     - 38.39
     - 41.82
   * - ``power_mw`` of the sign-off (SRAMs counted twice)
     - 105.61
     - 91.68
     - 100.46

The planned size was about 64,000 synthesized cells. The register clock
gates of release 1.1 take out the hold multiplexers of 10,812 storage flops,
and 45,396 cells remained. Synthesis at 800 ps and the egress select of
release 1.2 bring them to 46,710. WINDOW stays 16, because the 16-slot bitmap and the
eight 128 x 64 pointer banks of the core list are sized for it and a window
of 8 would leave half of those banks empty for a 4.5% saving
(runs/size_window.rst).

Flat timing across a hierarchy does not apply: the block is hardened flat, so
its own timing is the flat timing.

Release 1.2 is the layout of run 40 at 800 ps. Against release 1.1 it moves
the receivers' input registers onto the ungated core root, makes ``eg_ready``
the last select of the egress output flops and places it in the middle of
the egress pins, gives the fabric input registers more hold margin in the
ECO rounds, and brings every buffer that alone drives a port next to its
pin. The starting record is in runs/speed_grade_start.rst and the runs in
runs/speed_grade.rst. What changes for the chip is listed in
doc/integration.rst, section 14. The runs are listed below.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S12
     - ``make signoff SIGNOFF_FLAGS=--record`` in the working folder (8 jobs) on run 40
     - SIGNOFF PASS, 30 checks passed, figures recorded; own checks and view checks pass; 35 minutes for the sign-off command
   * - Q889
     - ``signoff run --only slack`` of run 40 with core_clk at 889 ps, in a checkout of its own
     - setup +120.7 ps, hold +10.4 ps
   * - S13
     - ``make signoff`` as committed (8 jobs), clean checkout of eee6f1c, empty build folder
     - SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 38 minutes 26 seconds; final DEF and GDS equal to run 40
   * - R4
     - ``signoff run signoff/rseq.toml --release -j 8`` on S13's build
     - SIGNOFF PASS, 31 checks passed (record included), mutants 27 of 30 and 18 of 20; 31 minutes 30 seconds
   * - CI
     - ``.ci/run`` with an empty HOME, second clean checkout, beside S13
     - pass in 15 minutes 22 seconds (mutants 27 of 30 and 18 of 20 in 11 minutes)

The figures were recorded by S12 in ``runs/signoff.csv``, since the sign-off
command takes no ``--record`` in a release run, and S13 and R4 found every one
of them within 2%. The verdict lines are in ``runs/signoff_release.rst``.

RTL changes after the freeze
----------------------------

The RTL was frozen at commit 2a44c2a. Review item M1 (doc/design_review.rst),
in which three planes sending into one lane could hold the timeout sweep off
indefinitely, is closed by commit b07b8eb: timeouts are parked and written
in a free cycle, and the sweep visits contexts in groups of four, one per
lane. The specification bounds the timeout release (doc/plan.rst, section
4.4.1), and the bench run ``sweep_starve`` failed on the frozen RTL and passes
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
on a late input. The receivers' input registers (``inq_valid``, ``inq_head``,
``inq_data``) now sit on the ungated core root and load in every cycle, and
each receiver's unit gate opens on ``inq_valid`` (specification, section 9.1).
``eg_ready`` is the last 2:1 select in front of every egress output flop, with
both select inputs made from flops (section 7). Both units are proven equal
to those of release 1.1, cycle for cycle from reset (``make equiv-ports`` with
the equivalence tool, and ``make equiv-gated`` with the receivers' unit gates
modelled), and the bench passes unchanged. The runs that decided it are in
runs/speed_grade.rst.

Release 1.1
===========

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

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S10
     - ``make signoff`` as committed (8 jobs)
     - SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 44 minutes 44 seconds; final DEF and GDS equal to run 33
   * - R3
     - ``signoff run signoff/rseq.toml --release -j 8`` on S10's build
     - SIGNOFF PASS, 31 checks passed (record included), mutants 27 of 30 and 18 of 20; 36 minutes 40 seconds
   * - M3
     - ``signoff run signoff/rseq.toml --only mutants -j 6``, second checkout, beside S10
     - mutants pass, 27 of 30 and 18 of 20; 18 minutes 37 seconds
   * - CI
     - ``.ci/run`` with an empty HOME, third checkout, beside S10
     - pass in 20 minutes 48 seconds (mutants 27 of 30 and 18 of 20 in 17 minutes)

The figures were recorded by S9 in ``runs/signoff.csv``, since the sign-off
command takes no ``--record`` in a release run, and S10 found every one of
them within 2%. The verdict lines are in ``runs/signoff_release.rst``.

Release 1.0.1
=============

Release 1.0.1 is the layout of run 25, built from commit 3853b70. It adds the
scan capture mode (constraints, a hold round in the flow, timing models),
spare cells, a skew schedule that the tree builds, the write hold of the
payload banks made on the data, assertions behind the crossing exceptions
with a planted fault for each, and a job count pinned for the sign-off. It
was run as follows, each from a clean checkout of commit 3853b70 with an empty
build folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Command
     - Result
   * - S7
     - ``make signoff`` as committed (8 jobs)
     - SIGNOFF PASS, 31 checks passed (record included), own checks and view checks pass; 46 minutes; final DEF and GDS equal to run 25
   * - R2
     - ``signoff run signoff/rseq.toml --release -j 8`` on S7's build
     - SIGNOFF PASS, 31 checks passed; 41 minutes
   * - M2
     - ``signoff run signoff/rseq.toml --only mutants -j 8``, second checkout
     - mutants pass, 27 of 30 and 19 of 20, with 15 and 101 proved; 10 minutes
   * - CI
     - ``.ci/run`` with an empty HOME
     - pass in 16 minutes 6 seconds on this machine's 15 cores (mutants 27 of 30 and 19 of 20 in 11 minutes)

The figures of release 1.0.1 were recorded by S6 in ``runs/signoff.csv`` at
that commit, and S7 and R2 found them within 2%. The verdict lines are in
``runs/signoff_release.rst``.

The hand-off set is built by ``make handoff`` from the final layout, and its
text views are kept in ``handoff/`` with a manifest of every file's size,
sha256, maker and the layout run and commit.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``rseq.gds``
     - merged GDS (SRAMs as their LEF views)
     - flow/gds.py, not kept, checksum in the manifest
   * - ``rseq.lef``
     - abstract
     - flow/views_mode.tcl
   * - ``rseq_{func,shift,capture}_{slow,typical,fast}.lib.gz``
     - timing models by mode and corner
     - flow/handoff_timing/model.tcl
   * - ``rseq.v``, ``rseq_physical.v``
     - final netlist without and with fill, decap and tap cells
     - flow/views_mode.tcl, not kept
   * - ``rseq_{slow,typical,fast}.spef``
     - parasitics by corner
     - flow/handoff_timing/model.tcl, not kept
   * - ``rseq_func.sdc``, ``rseq_shift.sdc``, ``rseq_capture.sdc``
     - constraints by mode
     - flow/views_mode.tcl
   * - ``rseq_skew_schedule.rpt``
     - intended and achieved clock offsets
     - scripts/skew_schedule_report.py
   * - ``rseq_scan_chains.txt``
     - scan chains: count, lengths, order
     - flow/scan_chains.py
   * - ``rseq_spare_cells.txt``
     - spare cells: group, instance, cell, place, and each spare flop's domain and ungated clock leaf
     - flow/spare_list.py
   * - ``manifest.txt``
     - the list above with checksums
     - flow/manifest.py

Their use at the chip level, the exceptions with their reasons, the spare
cells and the open items for the chip are in doc/integration.rst.

Release 1.0
===========

Release 1.0 is the layout of run 19, built from commit cd2d1bc. The whole
sign-off run S5 ran ``make signoff SIGNOFF_FLAGS="--record -j 14"`` from a
clean checkout of that commit with an empty build folder, 23 minutes 14
seconds, and ended in SIGNOFF PASS. The release run R1 (``--release``, 14
jobs) on the same build passed as well. At that commit ``make signoff`` passed
no job count to the sign-off command, and ``make signoff`` as committed, run
later from a clean checkout of commit e2439be, ended in SIGNOFF FAIL on
mutants (25 of 30 and 17 of 20): the proofs that replace mutants 15 and 101
ran out of CPU time. ``make ci`` fails at cd2d1bc, because the floorplan check
that accepts the north routing channel came with commit 8abec42. CI passed
at 8abec42. Release 1.0 is superseded by 1.0.1.

