.. ==========================================================================
.. design_review.rst: design review findings and their cover
.. ==========================================================================

=================================================
rseq Egress Cell Resequencer: Design Review
=================================================

1 Design
========

The specification of ``rseq`` was reviewed before design work, with only the
requirements and the specification as input. Concrete cases were worked
through the design step by step, and the budgets for area, pins, timing,
clocks and power were recomputed. Only faults that could be shown with a
failing case were kept. The context engine was changed as a result, and the
changed engine was reviewed again in the same way. Findings of the first
review are numbered R1 to R8, those of the second S1 to S4, and a fault found
while writing the pipeline model M1. The register clock gates of release 1.1
were reviewed in the same way, and their cases are numbered P1 to P5. The
1.25 GHz grade of release 1.2 was reviewed against the starting record of
release 1.1 laid out at 800 ps, and its cases are numbered G1 to G6. The
cases of release 1.3 are numbered W1 to W4 for the derivative ``rseq_wide``,
whose layout runs showed them (``runs/wide_floorplan.rst`` and
``runs/wide_ir.rst``, where the runs are also named W1 to W17 and are called
runs below), and T1 for the timeout bound. The cases of the functional ECO
``rseq_eco1`` are numbered E1 to E5, and those of its repair F1 to F6.

The levels offered to chips are ``rseq_eco1`` and ``rseq_wide_eco1``, which
carry the same patched RTL, so every fix of the RTL below holds for both.
``rseq`` and ``rseq_wide`` are the start layouts of these two ECOs and are
not offered.

2 Findings
==========

The findings are listed below with their failing case, severity, fix and the
runs that cover them. Bench runs are named by their plusargs. Model cases are
in ``tests/cases/`` and run by pytest on the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - One in-order cell into an idle block. Its pairs are written in c3, c5,
       c7 and c9, but it is released in c2, heads an empty queue in c3 and is
       read in c4 with at most one pair written. Its credit also returns while
       the plane still writes it.
     - High
     - A 256-bit written map, set by the fourth pair and cleared at
       reservation. Only a written head is eligible, and a duplicate is freed
       only once written.
     - ``test=lane_burst`` opens with lone cells on every plane into the idle
       block and compares all eight beats. Assertion that no cell is read or
       freed unwritten. Model case ``single_cell``.
   * - R2
     - The sweep read a context outside the bypass and lane rule. Its later
       write-back erased the mark of a header that had issued meanwhile, so a
       cell was lost with its credit, or a run was released twice. A sweep
       read could also meet a write on one macro.
     - High
     - The sweep uses the header issue slot, the lane rule and the bypass. It
       issues only when no header of its lane is in a receiver or waiting, and
       a visit is cancelled when a header of its lane was on the pins. Its
       write-back has the fixed slot two cycles after issue (see S4).
     - ``test=sweep_race`` with a header one cycle ahead of and one cycle
       behind a sweep visit. Assertion of the lane rule. Model case
       ``sweep_race``.
   * - R3
     - Four headers of one context in one lane in one cycle issued in c1, c2,
       c5 and c6 and decided in c8, and a sweep write-back pushed the last to
       c10, after the plane's next header in c9.
     - High
     - Same-context bypass without a bank read, so one context on four planes
       decides in c3 to c6. The sweep never delays a header. Four different
       contexts of one lane decide by c8.
     - ``test=lane_burst``. Assertions of the decision within 6 cycles
       uncontended and before the plane's next header always, and of the
       one-cycle bypass. Model case ``lane_burst``.
   * - R4
     - One lost cell at full load filled the window. Every later arrival was
       beyond it and dropped, and after the timeout the context stayed frozen
       until the 12-bit number wrapped.
     - High
     - An arrival beyond the window slides it, releases the held cells passed
       over, and counts each absent number as a drop.
     - ``test=loss``. Message model (``model/rseq_messages.m``) with loss and
       slide. Model cases ``lost_cell``, ``window_8`` and
       ``sequence_edges``.
   * - R5
     - A core reset alone. A sender that kept its credits could send 288
       cells into 256, and stale bitmaps released pointers to cells given out
       again, delivering wrong data and freeing cells twice.
     - High
     - Every context and slot word is written after a core reset before the
       first credit, contexts start unsynced, the sender's credit counter is
       reset with ``core_rst_n``, and a header without credit is discarded and
       counted.
     - ``test=core_reset`` in mid-traffic with an access in the first cycle
       after the reset. Assertion that no plane holds more than 64 cells.
       Model cases ``core_reset`` and ``no_credit``.
   * - R6
     - An APB reset alone with one shared toggled qualifier. After two writes
       the reset made no edge and the core kept the written values while APB
       reads showed the reset values.
     - Medium
     - The register file sends the whole configuration after the release of
       either reset, with a four-phase handshake.
     - ``test=apb_reset`` after one and after two writes, with an access in the
       first cycle after. Model case ``apb_reset``.
   * - R7
     - A catch-up burst filled the release queue of four runs, and a context
       whose run was refused waited for the round-robin sweep, about 920
       cycles at full load, while holding buffer and credits.
     - Medium
     - Replaced by the release FIFO of S1, which never refuses a run. A
       released cell reaches its queue within 512 cycles.
     - ``test=catchup`` measures the wait against 512 cycles. Assertion that
       the release FIFO never overflows. Model case ``catchup``.
   * - R8
     - Cells of sources 5 and 9 shared one class queue, but the stored
       attributes held no source, so ``eg_ctx`` could not be driven.
     - High
     - The source joins the attribute store (22 bits), the descriptor word
       (27 of 32 bits) and the head registers.
     - Scoreboard check of ``eg_ctx`` on every cell in every run.
   * - S1
     - A window slide with a full release queue overwrote a held pointer.
     - High
     - A 256-pointer release FIFO that takes a whole release list in one
       cycle. Every pointer in it is a buffered cell, so it cannot overflow.
     - ``test=catchup`` with a slide while many releases wait. Model case
       ``catchup``.
   * - S2
     - After a slide, the run at the new expected number was not released
       and waited for the sweep.
     - High
     - The slide releases the run from the new expected number in the same
       decision.
     - ``test=loss``. Model cases ``slide_release_run`` and ``lost_cell``.
   * - S3
     - Egress backpressure held cells long enough for the timeout to give up
       numbers that were only waiting for credits.
     - High
     - The age is frozen while ``eg_valid`` is high and ``eg_ready`` low, and
       while a sender waits for buffer space (F1). ``TIMEOUT`` is at least
       40 ticks (640 cycles), above the 512 cycles that drain a full buffer.
     - ``test=backpressure`` with ``eg_ready`` low until the buffer is full.
       ``test=registers`` for the floor. Model cases ``backpressure`` and
       ``minimum_timeout``.
   * - S4
     - A sweep write-back delayed by a header's read overwrote a newer entry
       of the same context.
     - None
     - No fix needed. Every write-back has the fixed slot two cycles after
       issue, and a sweep visit takes effect only when no header of its lane
       can issue in the next two cycles.
     - ``test=sweep_race``. Model case ``sweep_race``.
   * - M1
     - Found while writing the pipeline model. Each header of lane L holds
       that lane's sweep visits off for four of its nine cycles (input
       register, issue, fabric-input cancel, write-back). Three planes that
       send into one lane at full rate, three cycles apart, hold every cycle,
       and a cancelled visit retries the same context, so no timeout fires
       in any lane while that traffic lasts.
     - Medium
     - Closed. Four headers of one lane in every nine cycles leave the lane
       no read and write two cycles apart, so a timeout is parked and written
       in a cycle in which no bank is written and no header of its lane waits,
       with a bypass for headers of that context. A later write back of the
       context replaces the parked entry, which takes the place of the fixed
       sweep slot of S4. The sweep visits groups of four contexts, one per
       lane, and a visit held off by its lane moves on within the group. The
       specification bounds the release at 3,357 cycles after the age reaches
       ``TIMEOUT``, plus 42 for each other timeout meanwhile.
     - ``test=sweep_starve``, whose last part makes every lane-0 visit the
       last of its group and releases sixteen such timeouts within the bound.
       Pipeline model run ``rseq_pipeline_sweep`` under lasting traffic: a
       visit is held off at most 14 cycles and a parked timeout waits at most
       14, and the earlier sweep rule fails this (variant
       ``sweep_held_by_lane``). The same run with four lanes visits every
       group within 21 cycles (``MODEL_LANES=4``). Assertions of the visit,
       group and parked waits.
   * - P1
     - Power recovery review. The sign-off's power figure of release 1.0.1,
       105.6 mW, was read as 19.7 mW of SRAMs and 85.9 mW of logic. The SRAM
       models' energy tables already carry 53.6 mW, and the 19.7 mW is added
       on top, so the logic was 32.3 mW.
     - Medium
     - The specification (section 12.8) and the integration notes (section
       7) say that the figure counts each SRAM twice. The goal
       ``cell_power_mw`` holds ``power_mw`` less ``macro_power_mw`` at
       24.0 mW.
     - ``runs/power_breakdown.rst``, whose generator checks that the kinds
       add up to the sign-off's totals. Sign-off goal ``cell_power_mw``.
   * - P2
     - Two thirds of the core registers sit behind the register gates, one
       gate deeper than the rest. Were they 15 ps late, the mean arrival from
       which the skew schedule, the APB balance and the port registers count
       would move 10 ps, and the schedule would hold against a reference
       that no free register has.
     - Medium
     - The tree builder balances each gate as a sink with its subtree. The
       skew schedule report holds the gated registers within 10 ps of the
       other core registers at SS and FF.
     - Skew schedule report of every layout (section on register clock
       gates), and its test with the gated registers 15 ps late.
   * - P3
     - A port register behind a register gate would arrive with the gate's
       delay, which the chip does not see in the unit clocks' arrival.
     - Low
     - No register at a port, no receiver ``pair_data`` register, no
       synchronizer and no spare flop has a register gate (specification,
       section 9.1).
     - ``check_clock_tree.py``: port registers within 5% of the period of
       the mean arrival (44.45 ps at 889 ps, 40.0 ps at 800 ps).
   * - P4
     - A gated entry that loads in a cycle in which it should not, or misses
       one, is seen only when that entry is read after a valid: the release
       FIFO past its fill, or an attribute store entry whose cell is not yet
       queued.
     - Low
     - No fix needed: such a load is overwritten before any read. The
       mutants of the load conditions are run by sign-off, and each survivor
       is answered in the testbench notes.
     - Sign-off mutants of release 1.1 in S9, in S10 and R3 from a clean
       checkout of the release commit, in M3 and in CI from two more: 27 of
       30 and 18 of 20 in each, and survivor 113 on a FIFO entry's reset
       is answered in ``tb/README.rst``.
   * - P5
     - The die follows the cell area, which falls with the hold
       multiplexers. The pins move with the edges, and the mean clock
       arrival and the models' arcs change, so the chip's timing of release
       1.0.1 no longer holds.
     - Low
     - The floorplan derives the outline from the new area by the same rule.
       The integration notes list the die, the pin spans, the mean clock
       arrival at each corner beside release 1.0.1's and what changes in the
       models.
     - Sign-off goal ``die_area_um2``, ``check_floorplan.py``, view checks
       and ``make model-check``.
   * - G1
     - At 800 ps the context read side (bank read, compare and mark into the
       write-back registers) must close inside c2. A second compare stage
       would break the one-cycle bypass, and a later write-back would let
       four contexts of one lane (section 12.3) decide after the cell's
       fourth pair is written in c9, so the cell is never freed.
     - High
     - The cycle table of section 4.1 is kept. Run 34 met the read side at
       +45.6 ps and release 1.2 at +31.7 ps (run 40) with the -50 ps intent.
       A compare without the 12-bit subtraction was built and proven, but
       left out (runs/speed_grade.rst, run 36).
     - Sign-off slack at SS (S12). Assertions ``a_bypass_next_cycle`` and
       ``a_decision_slot`` in every bench run, ``test=lane_burst``.
   * - G2
     - The context and slot banks share one clock, so the group's offset
       trades the read side against the write side (issue and write-back
       into the bank pins), and at FF the write side's hold.
     - Medium
     - The -50 ps intent is kept. In run 34 it left +45.6 ps on the read
       side and +89.6 ps on the write side at SS, and +9.0 ps of write hold
       at FF; a deeper offset that balanced setup would take about 12 ps of
       that hold (runs/speed_grade_start.rst, section 3). In S12 the banks
       stand at -46.1 ps, with +31.7 ps on the read side, +67.2 ps on the
       write side and +10.4 ps of write hold at FF.
     - Sign-off slack at SS and FF (S12), ``check_offsets.py``.
   * - G3
     - With the receivers' input registers on the ungated root and the unit
       gate opening on ``inq_valid``, an idle receiver must still take a
       header, and ``fab*_data`` into ``inq_data`` loses its load
       multiplexer and with it hold at FF.
     - High
     - The header lands in ``inq_*`` on the root at edge k, and ``inq_valid``
       opens the gate for edge k+1, the first that reads it. The ECO rounds
       hold the input registers with 15 ps more hold uncertainty. Hold of
       ``fab*_data`` is +21.7 ps at FF in shift mode (S12).
     - ``make equiv-gated`` (the unit gate modelled, a gate enable without
       ``inq_valid`` fails at frame 3) and ``make equiv-ports``. Every bench
       run starts from idle receivers. Sign-off hold at FF.
   * - G4
     - ``eg_ready`` must be the last select in front of the egress output
       flops without breaking the held beat (interface section 5.2), and its
       budget counts from the late arrival of the port delay's reference
       register while the output flops capture on their early arrival.
     - High
     - Both select inputs come from flops and are kept nets, and ``eg_ready``
       sits in the middle of the egress pins. The egress class met at
       +33.7 ps in S12 (run 40), against +27.3 ps in run 34.
     - ``make check-port-cones``, ``make equiv-ports`` (and
       ``equiv-ports-test``), assertion ``a_beat_held`` in
       ``test=backpressure``, sign-off slack at SS.
   * - G5
     - The payload write pins are held from both sides: setup at SS from the
       bank select and the write data, and the +5 ps hold bar at FF that the
       write data's delay makes.
     - Medium
     - Unchanged. The payload group stays at 0 ps, and the write data keeps
       its hold delay. In S12 the bank select into the write pins has
       +79.6 ps at SS, and the write pins' hold at FF is +31.7 ps (+32.7 ps
       on the write data).
     - Sign-off slack at SS and hold at FF on ``u_buf.u_pay_bank*`` (S12).
   * - G6
     - A chip that runs the block at 1.125 GHz takes release 1.2 as it is.
     - Low
     - Hold does not depend on the period, and setup gains 89 ps. The
       layout of release 1.2 timed at 889 ps has +120.7 ps of setup and
       +10.4 ps of hold.
     - Partial sign-off run Q889 (``--only slack``) of run 40 with core_clk
       at 889 ps, in a checkout of its own.
   * - W1
     - ``rseq_wide`` with its clock pins in the middle of the west edge,
       among the APB pins. The placer pulled both clock muxes 188 um towards
       the receivers' input registers on the ungated root (run W1, 368.2 ps
       of insertion). With the muxes fixed beside the pins, the context
       banks 120 to 200 um from the west edge still came 76.3 ps after their
       aim, and the insertion reached 362.5 ps against 350 ps (run W2).
     - High
     - The clock pins and ``scan_mode`` move to the middle of the north
       edge, between planes 1 and 2, and both clock muxes are fixed beside
       them before global placement (``flow/clock_mux_place.tcl``). Run W3
       reached 344.7 ps and run W17 337.5 ps, with the muxes 2.5 and 2.7 um
       from the pins. pclk enters on the north edge, and the 5 ns APB
       budgets absorb the 165 um to the register file.
     - ``check_clock_tree.py`` on every layout, the floorplan check with
       ``flow/config_wide.mk`` (pin edges, mux distances) on run W17, and
       sign-off SW2.
   * - W2
     - The egress output registers of ``rseq_wide`` spread over 123 x 88 um
       above the south edge, towards the slot registers in the payload
       channels that drive their selects, and ``eg_ready`` into them had
       +6.8 ps at SS in the partial sign-off run Q1 on run W3, against
       +33.7 ps in ``rseq``. Holding them in a region by the pins raised the
       insertion to 372.9 and 369.2 ps (runs W4 and W6), and holding the
       selects and the slot registers as well failed global routing (run
       W5).
     - Medium
     - No region is kept, and the arrangement of run W3 stands. The ECO
       rounds aim at 25 ps of setup (case W4), and ``eg_ready`` has +32.6 ps at
       SS in SW2.
     - Sign-off slack at SS (SW2), ``check_clock_tree.py``.
   * - W3
     - Static drop on VSS of 2.265% in the whole sign-off run SW1 on run W8,
       at the context banks' clock branch buffer ``skew_branch_12`` on the
       first row above the lane banks. Denser straps (runs W9 and W10)
       changed that drop little, and moved the placement so far that the
       egress timing failed.
     - High
     - The context banks' clock pins are clustered within 30 um, so one
       branch buffer stands in each of the three channels between facing
       banks (run W12, 1.756%). Clock tree leaves of BUFx6f and up bring the
       egress slot registers back under the insertion limit (run W13,
       340.2 ps).
     - Sign-off ``ir`` in SW2 (1.76% on VDD, 1.74% on VSS),
       ``check_clock_tree.py`` (337.5 ps in run W17).
   * - W4
     - The setup repair at global route rebuilt the ``eg_ready`` select of
       33 egress output flops into the gate before it, so that ``eg_ready``
       reached them through two gates against the last select of the
       specification, section 7 (run W15). Without that rebuilding the
       fourth ECO round ended at -11.1 ps on ``eg_data[149]`` (run W16),
       since the rounds repair on global-route estimates that read these
       paths 10 to 30 ps faster than extraction.
     - High
     - The repairs after the tree and at global route rebuild no logic, as
       the ECO rounds never do. A gate on a failing path that drives more
       than 30 um of wire gets a BUFx12f beside it, and the fourth,
       functional ECO round aims at 25 ps instead of 5 ps. Run W17 has
       +30.3 ps of setup at SS and +32.6 ps on ``eg_ready``.
     - ``check_port_cones.py`` on run W17 (pass), sign-off slack at SS
       (SW2).
   * - T1
     - The timeout bound stated up to release 1.2 took E, the other contexts timed
       out before X, as at most 255, the contexts that the buffer's cells
       can hold, and N as at most 14,067 cycles. Cells given up early in a
       sweep pass drain within 512 cycles and are taken again by contexts
       visited later in the same pass, so E reaches 514 and N 24,945
       cycles, beyond the rest of the age range at every ``TIMEOUT``
       (15,744 cycles at 40, 8,208 at 511). A context visited after its age
       has wrapped is timed out one age range (16,384 counted cycles) late,
       with its cells and credits held for that time.
     - Medium
     - The specification (section 4.4.1) counts E by the visits of one pass,
       at most 514. The tick and every stamp copy are 12 bits, with the
       visit made again of E1, so the bound of 3,479 + 42 x E cycles, at
       most 46,655, stays inside the age range under any traffic
       (section 4.4.2).
     - ``test=sweep_starve`` (3,357 cycles plus 42 for each other timeout),
       and the forced-wrap bench ``make VARIANT=eco1 eco-wrap``, which
       fails on the RTL without the 12-bit stamp (E2).
   * - E1
     - A 12-bit age compare on the expiry lengthens the worst path of
       release 1.2, from the stamp through the age compare and the expiry
       into ``wb_stamp`` (+31.7 ps at SS in S12), by the borrow of the low
       ten bits. A compare that takes the upper stamp bits without that
       borrow is wrong both ways. It flags a young context whose stamp and
       tick lie on either side of a multiple of 1,024 ticks, which would
       then be timed out early, and it misses some old ones.
     - High
     - The expiry keeps the ten-bit compare. A second test marks an age of
       1,024 ticks or more with a ten-bit age below ``TIMEOUT`` as overdue
       and drives only the registers ``wb_overdue`` and ``wb_expire``. An
       overdue entry is parked with a stamp of tick − 512 and the context
       is visited again (specification, section 4.4).
     - ``make VARIANT=eco1 eco-proof``, which proves the 12-bit age rule and
       the tick − 512 stamp for every stamp, tick and ``TIMEOUT`` from 40 to
       511, and ``eco-proof-test``, which fails on the compare without the
       borrow. Assertion ``a_age_rule`` in every bench run. The sign-off
       slack of the context read side at SS is +28.9 ps in SE2 (bank 3 into
       ``wb_stamp[2]`` +31.8 ps, against +31.7 ps in release 1.2).
   * - E2
     - Release 1.2 under a forced wrap. With the sweep held until the 12-bit
       age of a waiting context has passed one age range, the context is
       released 16,628 counted cycles after its age reached ``TIMEOUT``,
       8,387 cycles after the hold, against 3,357 + 122 cycles plus the
       egress time of its own cell. Stamps written back by one and two age
       ranges give 8,301 and 8,385 cycles.
     - Medium
     - The tick and every stamp copy are 12 bits, with the visit made again
       of E1. The bound of 3,479 + 42 x E cycles, at most 46,655, holds
       under any traffic (specification, section 4.4.2).
     - ``make VARIANT=eco1 eco-wrap``, in which the patched RTL releases
       199 cycles after the hold and 113, 197 and 197 cycles after the
       stamp writes, and the RTL without the 12-bit stamp is late in the
       hold run and in two of the three stamp cases. Assertions
       ``a_overdue_revisit`` and ``a_overdue_parked``.
   * - E3
     - A metal-only change on the spare groups. Each group holds one flop, a
       DFFASRHQNx1 that is not a scan flop, with its clock pin tied and its
       nearest ungated clock leaf 1.2 to 84.1 um away. The change needs 14
       registers beside those of the context engine, clocked like them and
       in the scan chains, and the gates of the second age test.
     - Medium
     - A placed ECO on run 40. ``flow/eco_netlist.py`` finds the gates of
       the resynthesized netlist that the changed endpoints need, and
       ``flow/eco_patch.tcl`` places them in free sites near the cells on
       their nets with every other cell held, makes each added register a
       scan flop with its sibling's clock, scan enable and place in the
       chain, removes the gates that then drive nothing, and routes only the
       touched nets. The spare groups are untouched and stay for a later
       metal-only change.
     - Sign-off frozen check against run 40 (E4), equivalence of the final
       netlist with the patched RTL, and the scan shift simulation through
       every chain: all pass in SE2 (frozen 10 of 10 items, ``equiv`` and
       ``rtl`` on 15,591 registers, no shift mismatch in 16 chains).
   * - E4
     - The sign-off's frozen check holds ``rseq_eco1`` to the final DEF of
       run 40: ports, pins and their order, outline, placement, clock tree
       and the M8 and M9 straps. With an empty exception list it fails on
       the placement for every gate that the patch removes and on the clock
       tree for every added register, as a partial sign-off run on an
       earlier version of the patch showed.
     - Low
     - The ``[frozen]`` table of ``signoff/rseq_eco1.toml`` names the added
       flops and the removed gates under ``except``, with its reason, so any
       other change still fails. ``signoff/rseq_wide_eco1.toml`` holds
       ``rseq_wide_eco1`` to the final DEF of W17 in the same way.
     - Sign-off ``frozen`` of ``rseq_eco1`` in SE2: 276 cells added, 19
       removed, none resized or moved, 702 nets routed again.
   * - E5
     - The ECO changes shared flow files. The Makefile gains the patch stage
       and the wrap targets, and ``flow/eco.tcl`` takes the start of its
       first round from a setting. A change that reached ``rseq`` or
       ``rseq_wide`` would alter the start layouts to which the ECOs are
       frozen.
     - Medium
     - The settings keep the earlier behaviour in ``flow/config.mk``
       (``ECO_ROUTE_STAGE`` is ``route``, and the patch stage runs only with
       a start database), and only the settings of the ECO levels change
       them (``flow/config_eco1.mk``, which ``flow/config_wide_eco1.mk``
       includes).
     - ``make check-release`` and ``make VARIANT=wide check-release``: the
       final DEF and GDS of ``rseq`` and ``rseq_wide`` rebuilt equal to the
       checksums of their hand-off manifests, each check failing on a DEF
       with one cell moved (``check-release-test``): equal after every change of
       a shared script in this release (DEF 38dc8756... and 63078933...),
       and in the whole run S18 of ``make signoff`` from a clean checkout of
       the release commit f0e20cc, which rebuilt all three levels' DEF and
       GDS equal to their manifests.

   * - F1
     - Context X of class 3 waits for number s, which sits at plane 0's
       sender behind 8 cells, while plane 0's 64 cells are queued in queue 0
       and class-3 traffic on planes 1 to 3 keeps strict priority off queue 0
       with ``eg_ready`` high every second cycle. The ages count whenever the
       egress does not stall, so after ``TIMEOUT`` x 16 counted cycles the
       sweep gives s up, and s is later dropped as a duplicate.
     - High
     - The ages also hold while a plane without credit has released cells
       not yet read, or any pointer waits in the release FIFO (specification,
       section 4.4). A plane whose cells are all held in windows freezes
       the ages only while the release FIFO holds a cell, so the timeout is
       slowed and still frees planes that hold each other's numbers
       (interface specification, section 3.3).
     - Bench part ``buffer_wait`` after ``backpressure``, failing without
       the repair (``eco-fixes-test``); model tests in
       ``tests/test_eco_fixes_model.py``.
   * - F2
     - 20 cells of queue 0 wait behind a closed egress, then ``eg_ready``
       rises in an odd cycle: beat 0 leaves at spacings 2 2 3 2. The output
       FIFO returns a slot one cycle after beat 1 is loaded, and after a
       stall of odd length that is one cycle too late for the pick of the
       odd cycle, so three cells do not cover the refill.
     - Medium
     - A slot returned in the pick's own cycle counts as room (specification,
       section 6).
     - Bench part ``egress_refill`` after ``backpressure``: a backlog after a
       closed egress rising in either phase, stalls of 1 to 6 cycles, and
       ``eg_ready`` 2 to 16 cycles high and 1 low, failing without the
       repair.
   * - F3
     - A counter read whose acknowledge the register file has synchronized
       meets a core reset before its sampling pclk edge. The reset clears the
       copy and its acknowledge at the next core_clk edge, while the register
       file still samples, and the read returns 0 or a mix of the old copy
       and 0 with ``PSLVERR`` = 0. The exception's reason, held from the copy
       until the request drops, is false across the reset.
     - High
     - The copy has no reset and changes only at a copy, taken only for a
       request seen low since the core reset and acknowledged only with a
       copy (specification, section 8.2). The assertions behind the
       exception are not disabled by a reset, and ``a_count_copy_stable``
       checks the copy on the sampling side.
     - Bench part ``count_reset`` after ``core_reset``, a core reset at every
       nanosecond of a read and ahead of each pclk edge, failing without the
       repair; fault ``eco1_count_copy_cleared``.
   * - F4
     - The same cause on the other side: ``presetn`` loads the reset values
       into the held configuration bus and the counter select while the core
       may still take them under a request that it synchronized before that
       reset.
     - Medium
     - Neither bus has a reset, and each loads only when a send or a read
       starts (specification, section 8.1).
     - Bench part ``count_reset``: ``presetn`` at points of configuration
       writes and counter reads, which passes with and without the repair,
       since the core takes the bus within a few core cycles; assertions
       ``a_cfg_bus_held`` and ``a_count_select_held`` through the reset,
       faults ``eco1_cfg_bus_loaded_on_write`` and
       ``eco1_count_select_cleared``.
   * - F5
     - The first repair of F3 armed the copy whenever the synchronized
       request was low. That synchronizer resets to a low request, so after
       a core reset with the request still high the copy was armed at once
       and a copy taken after the reset was returned. Only the unit clock
       gate, closed in the first cycles after the reset, hid it; with the
       gates forced open, 14 to 17 of 46 reset points returned 0.
     - High
     - The request synchronizer of the core resets to a high request.
     - A simulation of reads across core resets of 1, 2 and 4 cycles with the
       gates forced open (``scan_en`` high): with the fix, 108 of 138 points
       ended with ``PSLVERR`` = 1 and 30 with the count from before the
       reset, and none with 0; bench part ``count_reset``.
   * - F6
     - The repair reaches the layout of run 40 as a functional ECO through
       shared scripts: register names that change with a changed reset
       (``flow/eco_netlist.py``), bus siblings in the scan chains
       (``flow/eco_chains.py``) and a synchronizer flop kept from the
       optimizers (``flow/eco_patch.tcl``). A change there that reached
       ``rseq`` or ``rseq_wide`` would alter the start layouts to which the
       ECOs are frozen. The patch finder also judged endpoints unchanged on
       random values alone, and missed the allocator's clock gate enable,
       which gained one more term of an OR, and nine ``served`` bits (layout
       run E6).
     - High
     - The scripts run only in the patch stage, which only
       ``flow/config_eco1.mk`` enables (included by
       ``flow/config_wide_eco1.mk``). An endpoint that random values leave
       unchanged but whose cone reads other sources than its routed cone is
       proved equal by SAT, or rebuilt.
     - ``make check-release`` and ``make VARIANT=wide check-release`` after
       the change (run 40 and W17 rebuilt equal to their manifests); the
       sign-off's ``rtl``, ``equiv`` and ``gatesim`` checks, which failed on
       E6 and pass on E7 (runs/eco1_fixes.rst).

3 Budgets
=========

Payload write and read bandwidth, descriptor RAM accesses by cycle parity, the
context loop at SS with offsets and derates, the paths into the SRAMs, hold at
FF into the SRAMs, port budgets, edge pin counts and macro area against the
outline were recomputed without a fault. The derivations are in the
specification (section 12).
