.. ------------------------------------------------------------------------------
.. wide_eco1.rst  functional ECO of the wide layout W17
.. ------------------------------------------------------------------------------

===================================
rseq_wide_eco1: the ECO of run W17
===================================

1 Aim
=====

``rseq_wide_eco1`` carries the 12-bit age stamp and the repair of
``rseq_eco1`` into the wide outline. It is made from the same patched copy of
the RTL as ``rseq_eco1`` by the same patch stage, on the final database of
W17 (``make VARIANT=wide_eco1``). The patch finder gave the same change as
on run 40: 209 endpoints, 44 registers, 1,038 gates and 68 inverters added
(72 on run 40), and 381 routed cells removed (393). Every run below started
from the same patch, so only the patch stage ran again.

2 WE1: the patch stage as in rseq_eco1
======================================

With the settings of ``rseq_eco1`` the patch added 1,448 cells and the stage
timed its extraction at +8.8 ps. The sign-off's slack check (``signoff run
--only slack,electrical,clocks``) passed with +12.3 ps at SS, against
+30.3 ps in W17, on the egress output flops behind ``eg_ready``:

::

    0.8219 v input29/Y (BUFx12f_ASAP7_75t_SL)
    0.8509 v rebuffer12692/Y (BUFx12f_ASAP7_75t_SL)
    0.8626 ^ rebuffer5065/Y (INVx8_ASAP7_75t_SL)
    ...
    0.9950 ^ u_egress.eg_data[323]$_DFF_P_/D (SDFHx3_ASAP7_75t_R)
    0.0123   slack (MET)

The patch adds no load to the tree of ``eg_ready``: its 1,454 leaves are
those of W17. The patch stage's setup repair, which holds every routed cell
but not the routed nets, aims 20 ps above zero on placement estimates, and it
had buffered the tree's trunk for the egress endpoints below that aim. The
tree grew from 128 to 143 buffers, and ``rebuffer12692`` alone took 29 ps.

3 WE2: every routed net held
============================

Holding through the repair every routed net that no added cell drives or
loads (55,496 nets) left the patch's own paths without the buffers they
need on routed nets: the stage timed its extraction at -29.6 ps, at the
allocator's per-plane counts and the egress slot gate enables. It was not
signed off.

4 WE3: the tree of eg_ready held
================================

``ECO_PATCH_HELD_PORTS = eg_ready`` holds the 129 routed nets of the port's
buffer tree alone. The patch added 1,423 cells, the stage timed its
extraction at +14.4 ps, and the slack check gave the figures below.

=============================  ===============================  ===============================  ===============================
Figure                         W17 (SW2)                        WE1                              WE3
=============================  ===============================  ===============================  ===============================
Setup at SS / TT / FF          +30.3 / +107.4 / +141.9 ps       +12.3 / +90.9 / +130.2 ps        +30.3 / +104.9 / +141.6 ps
Hold at SS / TT / FF           +32.8 / +22.1 / +12.0 ps         +30.5 / +19.8 / +9.7 ps          +30.7 / +19.9 / +9.7 ps
Cells added, removed           \-                               1,448, 381                       1,423, 381
=============================  ===============================  ===============================  ===============================

The same repair buffered 19 data nets and the valid of plane 3 and the
output of ``fab0_credit``, to which the patch adds no load either. In the
timing models of WE3 against those of W17 the setup arc of ``fab3_data[12]``
moved from -18.5 to +15.0 ps and that of ``fab3_valid`` by +19.7 ps at SS,
and ``fab0_credit``'s clock-to-output came 31.4 ps earlier. The port budgets
keep 43 ps or more on those paths.

5 WE4 and WE5: the trees of more ports held
===========================================

Two further tries, each in a build folder of its own from the same patch,
held the trees of more ports. Holding those of every functional port
(``fab* eg_* apb_*``, 3,565 nets of 1,137 ports, WE4) left -4.7 ps on the
extraction, and holding those of the fabric inputs and ``eg_ready`` (1,511
nets of 521 ports, WE5) -5.7 ps, both at the allocator's per-plane count
``queued[3][4]``, a path of the patch alone from the release FIFO's read
pointer through 18 added gates:

::

    u_ctx.u_release_fifo.read_pointer[0]$_SDFF_PP0_/CLK   322.8
    eco1_isolate_3511937/Y (BUFx3_ASAP7_75t_SL)            460.0
    ...
    u_alloc.queued[3][4]$_SDFF_PP0_/D                     1031.1
    -4.8708   slack (VIOLATED)

The repair's result on that path varies with what it may touch elsewhere,
and its last round on the extraction did not recover it. WE3 was kept,
with the moved fabric arcs given in the integration notes, section 18.2.

6 SWE1: the sign-off of WE3
===========================

The whole sign-off run SWE1 (``make VARIANT=wide_eco1 signoff
SIGNOFF_FLAGS=--record``) on WE3 in the working folder at commit bbd6d32
recorded the figures of ``runs/signoff.csv`` and ended as follows.

::

    PASS  frozen       10 of 10 items passed, 173 s
    PASS  slack        69 of 69 items passed, 404 s
    PASS  rtl          6 of 6 items passed, 723 s
    PASS  equiv        6 of 6 items passed, 914 s
    PASS  gatesim      24 of 24 items passed, 920 s
    PASS  mutants      2 of 2 items passed, 1814 s
    PASS  faults       4 of 4 items passed, 129 s
    SIGNOFF PASS rseq_wide_eco1: 31 passed; not applicable: antenna, levels, record

The project's checks, the view checks, the manifest comparison, the forced
wrap, the age-rule proof and its failing test, ``eco-fixes-test``,
``eco-fixes-gates`` (each part failing on W17's netlist and passing on
WE3's) and the equivalence tool's job (equal in 16 s) passed in the same
make run, which ended with status 0.

==================================  ===============  ===============
Figure                              W17 (SW2)        WE3 (SWE1)
==================================  ===============  ===============
Setup at SS, func                   +30.3 ps         +30.3 ps
Hold at FF, all modes               +12.0 ps         +9.7 ps
Standard-cell power                 22.84 mW         23.24 mW
Static drop, VDD / VSS              1.76 / 1.74%     1.76 / 1.74%
Insertion delay, skew               337.5, 41.7 ps   338.1, 41.0 ps
Port registers from the mean        19.4 ps          19.3 ps
Context offset (intent -50 ps)      -49.3 ps         -48.6 ps
Hold buffers, SLVT                  1.96%, 12.2%     1.94%, 12.9%
Cells added, removed                \-               1,423, 381
Nets routed again                   \-               3,756
==================================  ===============  ===============

The worst setup path at SS is the egress read select into ``eg_data[499]``
(+30.3 ps), with ``eg_ready`` into ``eg_data[323]`` at +31.2 ps, and the
worst hold at FF a scan input (+9.7 ps). The worst endpoints are in
``runs/worst20_wide_eco1.rst``. No run of ``make signoff`` from a clean
checkout was made for WE3 at the time of this record.


7 S19: the release run from a clean checkout
============================================

The release run S19 (``make signoff`` as committed, clean checkout of
fbd0eda, empty build folder, lock in place, 8 jobs) built and signed off the
levels one after another:

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Layout
   * - ``rseq``
     - SIGNOFF PASS, 31 checks; own checks and view checks pass
     - run 40, equal to its manifest
   * - ``rseq_wide``
     - SIGNOFF PASS, 31 checks; own checks and view checks pass
     - W17, equal to its manifest
   * - ``rseq_eco1``
     - SIGNOFF PASS, 32 checks against the release bars (record 17 of 17,
       frozen, equiv, rtl, gatesim 24 of 24, faults 4 of 4, mutants 27 of 30
       and 18 of 20); own checks, view checks, forced wrap, proof and its
       failing test, ``eco-fixes-test``, ``eco-fixes-gates`` and the
       equivalence tool's job (equal in 50 s) pass
     - E7, equal to its manifest
   * - ``rseq_wide_eco1``
     - SIGNOFF PASS, 32 checks against the release bars (record 17 of 17,
       frozen, equiv, rtl, gatesim 24 of 24, faults 4 of 4, mutants 2 of 2
       groups); the own checks after it were stopped before they ended
     - WE3, final DEF and GDS equal to its manifest (b01dd1f4... /
       0f47b8c7..., ``flow/check_release.py`` on the run's folder)

The run was stopped during ``rseq_wide_eco1``'s own checks, after its
sign-off, so ``make signoff`` did not reach its end; SWE1 (section 6) ran
those checks on the same layout.
