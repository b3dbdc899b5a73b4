=====================================================
Runs of rseq_eco1: the repair of three faults
=====================================================

1 Runs
======

Three faults of release 1.2's RTL are repaired in ``rseq_eco1`` by
``eco/fixes.patch``, on top of the 12-bit age stamp of ``eco/rtl.patch``: a
timeout that gave up a number waiting only for buffer space, an egress cycle
lost after a stall of odd length, and a counter read that sampled the copy
while a core reset cleared it (doc/design_review.rst, F1 to F6). Both
patches reach the layout of run 40 in one patch run. A layout run of the
patched RTL from synthesis was tried first and left, as section 2 gives. E5
failed the port cone check, E6 (the buffer wait in a flop of its own) failed
the sign-off's equivalence and gate-level checks on endpoints that the patch
had missed, and E7 is the layout of ``rseq_eco1``.

====  ===========================  ===========  =======  ================  ===========================
Run   Layout                       Cells added  Removed  Setup SS          Result
====  ===========================  ===========  =======  ================  ===========================
T1    whole flow from synthesis    \-           \-       +20.2 ps (flow)   new outline and pins,
                                                                           context offset -7.1 ps
E5    patch of run 40 with both    1,554        363      +10.1 ps          ``eg_ready`` three cells
      patches                                            (extraction)      deep into the tick's flop
E6    E5 with ``wait_seen``        1,541        370      +25.6 ps          SE3: rtl, equiv and gatesim
                                                         (extraction)      fail on missed endpoints
E7    E6 with rare endpoints       1,660        393      +24.9 ps          layout of ``rseq_eco1``
      proved                                             (extraction)      (SE4)
====  ===========================  ===========  =======  ================  ===========================

2 T1: the whole flow on the patched RTL
=======================================

The patched RTL (47,195 synthesized cells against 46,710 of release 1.2) was
laid out by rseq's own flow and settings, from synthesis to the final
layout, in about four minutes. The flow closed its own timing (setup +20.2 ps
at SS, hold +4.7 ps at FF in func and +3.1 ps in capture), but the layout is
not run 40's. A partial sign-off run against run 40's final DEF found the die
and core 0.1 um narrower and 0.27 um lower, 1,170 of 1,176 pins moved and new
M8 and M9 straps, because the outline follows the cell area. The clock tree
missed the context group's offset:

::

    skew: context              gate clock tapped from clknet_0_u_core_clock_mux_clk_out, 35.0 ps late
    skew trim: context      intent  -50.0 ps, routed   -7.8 ps, trunk BUFx12f_ASAP7_75t_SL to BUFx12f_ASAP7_75t_SL, now   -7.8 ps
    context                     12     -50.0      -7.1    42.9    13.8  FAIL

A new run would thus give the chip another footprint and need the clock
schedule closed again, while the change is a few hundred gates of logic. The
repair was made as a functional ECO of run 40 instead, which keeps the
outline, the pins, the straps and the clock tree. The trial's folder was
removed.

3 E5 and E6: both patches on run 40
===================================

The patch stage (flow/eco_netlist.py) compares run 40's routed netlist with
the netlist synthesized from the copy with both patches. It changed 185
endpoints and added 43 registers (14 of the age stamp, 28 of the allocator's
per-plane counts and ``count_armed``), 1,009 gates and 56 inverters, and
removed 363 routed gates. Traced back from their endpoints, the added gates
serve the allocator (445, the four 7-bit counts and the buffer wait), the
queue manager (260, the pick's enables with the slot returned in the same
cycle), the context engine (159, the age stamp and the freeze), the core
registers (96) and the register file (21), and 28 serve both the allocator
and the context engine. The queue manager's share is large because the
changed pick condition enables 57 registers whose load values synthesis
merges with the enable, so the patch rebuilds the pick's selects.

Three changes of the scripts were needed on the way, each found by a failed
stage:

- The held buses, the counter copy and the request synchronizer lose or
  change their reset, and synthesis names their cells with another suffix
  (``$_DFFE_PP_`` for ``$_SDFFE_PP0P_``). The first attempt took them for
  new registers. The patch finder now matches such a register to its routed
  register by name, so only its data input changes.
- ``eco_chains: no sibling in a chain for u_alloc.queued[0][0]$_SDFF_PP0_``:
  a new bus had no routed bit to follow. A sibling pair may now name a whole
  bus (``u_alloc.queued=u_alloc.outstanding``).
- ``[ERROR ODB-0370] Attempt to disconnect term D of dont_touch instance
  u_csr.u_count_req_sync.meta$_SDFF_PP0_``: the synchronizer flops are kept
  from the optimizers. The stage now releases such an endpoint for its
  reconnection and keeps it again.

The stage placed the added cells beside their loads, buffered 910 routed
nets next to their drivers for far added loads, and routed 2,843 nets again
without a violation in the router's sixth pass. Its repair on the extraction
had work to do for the first time:

::

    ECO: 363 cells removed, 1554 added, 29 of them legalized more than 10 um away
    ECO: 2843 nets routed again
    ECO: setup on the extraction 1.2 ps
    ECO: setup on the extraction after its repair 10.1 ps

A second build of E5 from the committed files, after a change of a comment in
the sign-off configuration that the stage reads, gave the same final DEF and
GDS.

E5 failed the project's port cone check, which holds ``eg_ready`` to one
logic cell in front of every register that it reaches:

::

    eg_ready: logic cells on the deepest path                 3            1  FAIL

The first RTL fed the buffer wait into the flop that takes the egress stall
one cycle late (``stall_seen``). Synthesis built its input as
``(eg_valid & !eg_ready) | buffer_wait``, and the patch placed it at the
context engine, far from the ``eg_ready`` pin, which raised the setup
requirement of ``eg_ready`` in the slow model by 21.5 ps. In E6 a flop of its
own (``wait_seen``) takes the buffer wait, and either flop holds the
prescaler. The frozen cycles are the same. E6 changed 199 endpoints, added
44 registers, 1,024 gates and 72 inverters, removed 370 routed gates and
buffered 744 routed nets for far loads. ``eg_ready`` is back at one logic
cell, and the repair on the extraction had nothing to do:

::

    ECO: 370 cells removed, 1541 added, 8 of them legalized more than 10 um away
    ECO: 2856 nets routed again
    ECO: setup on the extraction 25.6 ps

4 Bench parts with and without the repair
=========================================

``make VARIANT=eco1 eco-fixes-test`` runs the three parts alone on the copy
without ``eco/fixes.patch`` and on the repaired copy. Each failed without the
repair, with these first lines, and passed with it.

::

    BENCH FAIL cycle 4224: buffer wait: number +1 was given up while it waited for buffer space
    BENCH FAIL cycle 554: refill after a closed egress: 1 of 41 eg_ready-high cycles without a beat while cells were backlogged, first at cycle 519
    BENCH FAIL cycle 3984: DUP_COUNT read with a core reset 19.300 ns after PSEL: PSLVERR 0 PRDATA 0x00000000, expected PSLVERR 1 or 0x00000006

The APB reset points of ``count_reset`` passed without the repair as well,
since the core takes a bus within a few core cycles of its request and the
register file stays in reset for at least two pclk edges. The assertions
``a_cfg_bus_held`` and ``a_count_select_held``, no longer disabled in reset,
hold the buses through it in every run.

5 E6 and SE3: endpoints that random values missed
=================================================

The whole sign-off run SE3 (``make VARIANT=eco1 signoff
SIGNOFF_FLAGS=--record``) on E6 passed 28 checks and failed three:

::

    FAIL  rtl          5 of 6 items passed, 768 s
            fail registers: 84 of 15554 registers' next states differ from the RTL: u_alloc.cand_index[0][4], ...
    FAIL  equiv        5 of 6 items passed, 811 s
    FAIL  gatesim      21 of 24 items passed, 1135 s
            fail final/test=backpressure: ... senders still hold cells after 8000 cycles
            fail final/test=registers: ... weights check: only 1 alternations between unicast and multicast

The registers that differ are the allocator's (its maps, counts and credits)
and the queue manager's ``served`` and ``turn_mc``. The allocator's clock
gate enable gained ``rel_pop``, one more term of an OR that is one on nearly
every random value, and nine ``served`` bits change only with the slot
returned in the pick's own cycle. Both looked unchanged on the 4,096 random
values, so the patch left them alone; in the netlist the allocator missed
the cycles of a pop and the round robin lost its count. The bench on the RTL
passed, since the RTL was right. The equivalence tool's job of the level
ended without an answer, as the held buses and the counter copy have no
reset and its job named none.

The patch finder now compares the registers and ports that each endpoint's
cone reads in both netlists. An endpoint that random values leave unchanged
but whose sources differ is proved equal by SAT, and rebuilt if the proof
fails. Of 80 such endpoints, 10 were found changed (the allocator's clock
gate enable and nine ``served`` bits). A quick partial run on E7 (``--only
rtl,equiv,frozen``) passed all three, and the level's equivalence job names
both resets (``tools/equiv/rseq_eco1.yaml``).

E7 changed 209 endpoints, added 44 registers, 1,038 gates and 72 inverters,
removed 393 routed gates and buffered 751 routed nets for far loads:

::

    ECO: 393 cells removed, 1660 added, 9 of them legalized more than 10 um away
    ECO: 2902 nets routed again
    ECO: setup on the extraction 24.9 ps

6 SE4: the sign-off of E7
=========================

The whole sign-off run SE4 (``make VARIANT=eco1 signoff
SIGNOFF_FLAGS=--record``) on E7 in the working folder recorded the figures
of ``runs/signoff.csv`` and ended as follows.

::

    PASS  frozen       10 of 10 items passed, 213 s
    PASS  slack        69 of 69 items passed, 658 s
    PASS  rtl          6 of 6 items passed, 755 s
    PASS  equiv        6 of 6 items passed, 1040 s
    PASS  gatesim      24 of 24 items passed, 1299 s
    PASS  faults       4 of 4 items passed, 136 s
    SIGNOFF PASS rseq_eco1: 31 passed; not applicable: antenna, levels, record

==================================  ===============  ===============
Figure                              E4 (SE2)         E7 (SE4)
==================================  ===============  ===============
Setup at SS, func                   +28.9 ps         +32.5 ps
Hold at FF, func                    +10.6 ps         +9.7 ps
Hold at FF, shift and capture       +10.6 ps         +6.1 ps
Standard-cell power                 22.22 mW         22.57 mW
Insertion delay, skew               341.5, 36.4 ps   346.8, 41.1 ps
Context offset (intent -50 ps)      -45.7 ps         -47.4 ps
Hold buffers, SLVT                  3.04%, 5.9%      3.00%, 7.2%
Cells added, removed                276, 19          1,660, 393
Nets routed again                   702              4,007
==================================  ===============  ===============

The worst setup path at SS is ``eg_ready`` into ``eg_data[497]`` (+32.5 ps),
as in release 1.2, and the worst hold in shift and capture at FF is the
counter select into the core's copy (+6.1 ps). The level's own checks,
view checks, manifest comparison, forced wrap, proof and ``eco-fixes-test``
passed in the same make run. The equivalence tool's job ended without an
answer after 974 s of its 1,500 s budget (no relation between the
registers found), and make ended with status 2. No run of ``make signoff``
from a clean checkout was made for E7.

7 The equivalence tool's job on E7
==================================

The job's log had 66,348 of its 67,030 compare points undecided when the
budget ran out, the first of them in ``apb_prdata``. The missing resets were
not the cause: after both resets the configuration bus is set in both
designs, and only the counter copy and the counter select stay unset, the
same on both sides. The ladder hints of the synthesis stages name 34
registers as synthesis does (``u_csr.count_value[0]$_DFFE_PP_``, the two
flops of ``u_count_req_sync`` with ``$_SDFF_PP1_``), while the patch keeps
their routed names with the old reset suffix, so the search paired none of
the registers behind the counter read. ``equiv-inputs`` now gives each
ladder entry that names a missing instance the netlist's single instance of
the same register, and the job no longer names the resets.

=====================================  ====  =========
Job on E7                              Exit  Time
=====================================  ====  =========
Hints as written, both resets named    2     974 s
Hint names mapped, both resets named   0     20 s
Hint names mapped, no reset named      0     15-17 s
No hints                               2     57 s
One AND2 turned into an OR2            1     74 s
=====================================  ====  =========

The same job is equal on WE3 in 16 s (SWE1's make run).
