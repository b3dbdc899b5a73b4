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
release 1.1 laid out at 800 ps, and its cases are numbered G1 to G6.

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
       ``TIMEOUT`` is at least 40 ticks (640 cycles), above the 512 cycles
       that drain a full buffer.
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

3 Budgets
=========

Payload write and read bandwidth, descriptor RAM accesses by cycle parity, the
context loop at SS with offsets and derates, the paths into the SRAMs, hold at
FF into the SRAMs, port budgets, edge pin counts and macro area against the
outline were recomputed without a fault. The derivations are in the
specification (section 12).
