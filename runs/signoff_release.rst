.. ------------------------------------------------------------------------------
.. signoff_release.rst  verdict lines of the release sign-off runs
.. ------------------------------------------------------------------------------

========================================================
Release sign-off runs, 1.0, 1.0.1, 1.1, 1.2 and 1.4
========================================================

0 Release 1.4: make signoff through every level
================================================

S18 is ``make signoff`` as committed, from a clean checkout of the release
commit f0e20cc with an empty build folder and the lock in place, on 8 jobs.
It built and signed off ``rseq``, ``rseq_wide`` and ``rseq_eco1`` one after
another, ``rseq_eco1`` against the release bars (``--release``), and ended
with status 0 after 129 minutes. The lines below are copied from its output:
the verdict and manifest lines of ``rseq`` and ``rseq_wide``, each of whose
record items passed 17 of 17, and the check lines of ``rseq_eco1``, without
the notes.

S18, rseq and rseq_wide::

    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels
    final layout equals layout run 40 of handoff/manifest.txt
    SIGNOFF PASS rseq_wide: 31 passed; not applicable: frozen, antenna, levels
    final layout equals layout run W17 of handoff/rseq_wide/manifest.txt

S18, rseq_eco1::

    PASS  rebuilt      7 of 7 items passed, 0 s
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 39 s
    PASS  size         2 of 2 items passed, 47 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 66 s
    PASS  frozen       10 of 10 items passed, 160 s
    PASS  design       14 of 14 items passed, 162 s
    PASS  equiv        6 of 6 items passed, 259 s
    PASS  crossings    8 of 8 items passed, 274 s
    PASS  lvs          7 of 7 items passed, 320 s
    PASS  coverage     3 of 3 items passed, 524 s
    PASS  bench        17 of 17 items passed, 566 s
    PASS  routing      5 of 5 items passed, 612 s
    PASS  rtl          6 of 6 items passed, 693 s
    PASS  parasitics   3 of 3 items passed, 727 s
    PASS  electrical   19 of 19 items passed, 727 s
    PASS  slack        69 of 69 items passed, 732 s
    PASS  corners      14 of 14 items passed, 732 s
    PASS  power        5 of 5 items passed, 828 s
    PASS  macros       15 of 15 items passed, 846 s
    PASS  gatesim      24 of 24 items passed, 1001 s
    PASS  ir           2 of 2 items passed, 1162 s
    PASS  drc          3 of 3 items passed, 1294 s
    PASS  exceptions   3 of 3 items passed, 1718 s
    PASS  constrained  26 of 26 items passed, 1719 s
    PASS  clocks       18 of 18 items passed, 1719 s
    PASS  sdc          34 of 34 items passed, 1721 s
    PASS  mutants      2 of 2 items passed, 2016 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 156 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rseq_eco1: 32 passed; not applicable: antenna, levels
    final layout equals layout run E4 of handoff/rseq_eco1/manifest.txt

1 Release 1.2 on run 40
=======================

S12 is the whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in
the working folder on layout run 40 (commit 559ca95, whose flow is that of
5817b0a), with core_clk at 800 ps, which wrote ``runs/signoff.csv``. It took
35 minutes for the sign-off command, the mutants alone 30 of them, and the
project's checks and view checks passed after it. The lines below are copied
from its output: the check lines and the figures, without the notes.

S12::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 28 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 38 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 67 s
    PASS  equiv        6 of 6 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 220 s
    PASS  crossings    8 of 8 items passed, 292 s
    PASS  macros       15 of 15 items passed, 394 s
    PASS  rtl          6 of 6 items passed, 422 s
    PASS  coverage     3 of 3 items passed, 431 s
    PASS  bench        17 of 17 items passed, 496 s
    PASS  parasitics   3 of 3 items passed, 536 s
    PASS  electrical   19 of 19 items passed, 537 s
    PASS  slack        69 of 69 items passed, 539 s
    PASS  corners      14 of 14 items passed, 539 s
    PASS  power        5 of 5 items passed, 560 s
    PASS  routing      5 of 5 items passed, 689 s
    PASS  ir           2 of 2 items passed, 762 s
    PASS  gatesim      24 of 24 items passed, 844 s
    PASS  drc          3 of 3 items passed, 1177 s
    PASS  constrained  26 of 26 items passed, 1395 s
    PASS  exceptions   3 of 3 items passed, 1396 s
    PASS  clocks       18 of 18 items passed, 1396 s
    PASS  sdc          34 of 34 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1798 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 119 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cell=2 synth_cells=46710 die_area_um2=47777 core_area_um2=45892 cell_area_um2=10219 wire_length_um=7.3079e+05 power_mw=100.46 period_ns=0.8 setup_slack_ns=0.031743 hold_slack_ns=0.01037 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=194 max_delays_ns=0.7 cell_power_mw=22.121
    SIGNOFF PASS rseq: 30 passed; not applicable: frozen, antenna, levels, record

S13 is ``make signoff`` as committed, from a clean checkout of commit
eee6f1c with an empty build folder, on 8 jobs. It rebuilt run 40 with the
same final DEF and GDS (sha256 38dc8756... and 6683a665..., as the hand-off
manifest records), ended in SIGNOFF PASS with 31 checks passed, the record
among them, and the project's checks and view checks passed after it. make
ended with status 0 after 38 minutes 26 seconds.

S13::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  grid         7 of 7 items passed, 50 s
    PASS  design       14 of 14 items passed, 77 s
    PASS  crossings    8 of 8 items passed, 98 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  lvs          7 of 7 items passed, 198 s
    PASS  coverage     3 of 3 items passed, 387 s
    PASS  parasitics   3 of 3 items passed, 435 s
    PASS  electrical   19 of 19 items passed, 436 s
    PASS  slack        69 of 69 items passed, 444 s
    PASS  corners      14 of 14 items passed, 444 s
    PASS  bench        17 of 17 items passed, 473 s
    PASS  rtl          6 of 6 items passed, 574 s
    PASS  power        5 of 5 items passed, 601 s
    PASS  macros       15 of 15 items passed, 681 s
    PASS  ir           2 of 2 items passed, 761 s
    PASS  routing      5 of 5 items passed, 984 s
    PASS  gatesim      24 of 24 items passed, 1121 s
    PASS  drc          3 of 3 items passed, 1210 s
    PASS  clocks       18 of 18 items passed, 1320 s
    PASS  constrained  26 of 26 items passed, 1320 s
    PASS  exceptions   3 of 3 items passed, 1320 s
    PASS  sdc          34 of 34 items passed, 1321 s
    PASS  mutants      2 of 2 items passed, 1786 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 108 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=46710 die_area_um2=47777 core_area_um2=45892 cell_area_um2=10219 wire_length_um=7.3079e+05 power_mw=100.46 period_ns=0.8 setup_slack_ns=0.031743 hold_slack_ns=0.01037 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=194 max_delays_ns=0.7 cell_power_mw=22.121
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

R4 is ``signoff run signoff/rseq.toml --release -j 8`` on S13's build, with
its own output folder. It ended in SIGNOFF PASS with 31 checks passed after
31 minutes 30 seconds, the mutants 27 of 30 and 18 of 20 with the survivors
of S12.

R4::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 27 s
    PASS  size         2 of 2 items passed, 30 s
    PASS  structure    7 of 7 items passed, 36 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 158 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  rtl          6 of 6 items passed, 395 s
    PASS  parasitics   3 of 3 items passed, 409 s
    PASS  electrical   19 of 19 items passed, 410 s
    PASS  slack        69 of 69 items passed, 414 s
    PASS  corners      14 of 14 items passed, 414 s
    PASS  crossings    8 of 8 items passed, 416 s
    PASS  coverage     3 of 3 items passed, 452 s
    PASS  bench        17 of 17 items passed, 507 s
    PASS  routing      5 of 5 items passed, 676 s
    PASS  macros       15 of 15 items passed, 733 s
    PASS  power        5 of 5 items passed, 867 s
    PASS  gatesim      24 of 24 items passed, 1007 s
    PASS  ir           2 of 2 items passed, 1096 s
    PASS  drc          3 of 3 items passed, 1138 s
    PASS  constrained  26 of 26 items passed, 1196 s
    PASS  clocks       18 of 18 items passed, 1196 s
    PASS  exceptions   3 of 3 items passed, 1196 s
    PASS  sdc          34 of 34 items passed, 1197 s
    PASS  mutants      2 of 2 items passed, 1742 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        4 of 4 items passed, 0 s
    PASS  faults       3 of 3 items passed, 139 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=46710 die_area_um2=47777 core_area_um2=45892 cell_area_um2=10219 wire_length_um=7.3079e+05 power_mw=100.46 period_ns=0.8 setup_slack_ns=0.031743 hold_slack_ns=0.01037 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=194 max_delays_ns=0.7 cell_power_mw=22.121
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

CI is ``.ci/run`` with an empty HOME from a second clean checkout of eee6f1c,
started beside S13. It passed in 15 minutes 22 seconds, the mutants 27 of 30
and 18 of 20 with the survivors of S12.

2 Release 1.1 on run 33
=======================

S9 is the whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in
the working folder on layout run 33 (the files of commit c3a6227, whose flow
is that of d072fd3), which wrote ``runs/signoff.csv``. It took 39 minutes for the
sign-off command, the mutants alone 36 of them, and the project's checks and
view checks passed after it. The lines below are copied from its output: the
check lines and the figures, without the notes.

S9::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 30 s
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    7 of 7 items passed, 47 s
    PASS  grid         7 of 7 items passed, 59 s
    PASS  design       14 of 14 items passed, 62 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  crossings    8 of 8 items passed, 236 s
    PASS  coverage     3 of 3 items passed, 408 s
    PASS  parasitics   3 of 3 items passed, 426 s
    PASS  electrical   19 of 19 items passed, 427 s
    PASS  corners      14 of 14 items passed, 429 s
    PASS  slack        69 of 69 items passed, 430 s
    PASS  rtl          6 of 6 items passed, 438 s
    PASS  bench        17 of 17 items passed, 564 s
    PASS  routing      5 of 5 items passed, 837 s
    PASS  power        5 of 5 items passed, 909 s
    PASS  macros       15 of 15 items passed, 1000 s
    PASS  ir           2 of 2 items passed, 1122 s
    PASS  gatesim      24 of 24 items passed, 1241 s
    PASS  drc          3 of 3 items passed, 1329 s
    PASS  constrained  26 of 26 items passed, 1396 s
    PASS  clocks       18 of 18 items passed, 1397 s
    PASS  exceptions   3 of 3 items passed, 1397 s
    PASS  sdc          34 of 34 items passed, 1399 s
    PASS  mutants      2 of 2 items passed, 2188 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 124 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cell=2 synth_cells=45396 die_area_um2=47264 core_area_um2=45389 cell_area_um2=9931.6 wire_length_um=7.3176e+05 power_mw=91.677 period_ns=0.889 setup_slack_ns=0.04215 hold_slack_ns=0.009533 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7 cell_power_mw=18.685
    SIGNOFF PASS rseq: 30 passed; not applicable: frozen, antenna, levels, record

1.1 Runs from clean checkouts
-----------------------------

The release commit is ef5f968. S10 is ``make signoff`` as committed, from a
clean checkout of ef5f968 with an empty build folder (8 jobs, 44 minutes 44
seconds with the flow, views, own checks and view checks). It rebuilt run 33
with the same final DEF and GDS (sha256 59543fea... and 17eba2d3...), and its
record check compared every figure with S9's record. R3 is the release run
(``signoff run signoff/rseq.toml --release -j 8``) on S10's build. The
sign-off command does not take ``--record`` together with ``--release``, so
the record is S9's. M3 is a mutant run (``signoff run signoff/rseq.toml
--only mutants -j 6``, 18 minutes 37 seconds) from a second clean checkout,
run beside S10. CI is ``.ci/run`` with an empty HOME from a third clean
checkout, run beside S10 and passed in 20 minutes 48 seconds. Each mutant run
caught 27 of 30 and 18 of 20, with survivors 1, 21, 27, 92 and 113.

S10::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 31 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    7 of 7 items passed, 40 s
    PASS  design       14 of 14 items passed, 43 s
    PASS  grid         7 of 7 items passed, 55 s
    PASS  equiv        6 of 6 items passed, 200 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  crossings    8 of 8 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 421 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   19 of 19 items passed, 429 s
    PASS  slack        69 of 69 items passed, 432 s
    PASS  corners      14 of 14 items passed, 432 s
    PASS  bench        17 of 17 items passed, 463 s
    PASS  macros       15 of 15 items passed, 594 s
    PASS  rtl          6 of 6 items passed, 661 s
    PASS  routing      5 of 5 items passed, 755 s
    PASS  power        5 of 5 items passed, 831 s
    PASS  ir           2 of 2 items passed, 948 s
    PASS  gatesim      24 of 24 items passed, 1152 s
    PASS  drc          3 of 3 items passed, 1228 s
    PASS  constrained  26 of 26 items passed, 1614 s
    PASS  exceptions   3 of 3 items passed, 1614 s
    PASS  clocks       18 of 18 items passed, 1614 s
    PASS  sdc          34 of 34 items passed, 1616 s
    PASS  mutants      2 of 2 items passed, 2129 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 106 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=45396 die_area_um2=47264 core_area_um2=45389 cell_area_um2=9931.6 wire_length_um=7.3176e+05 power_mw=91.677 period_ns=0.889 setup_slack_ns=0.04215 hold_slack_ns=0.009533 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7 cell_power_mw=18.685
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

R3 (36 minutes 40 seconds; for its first 20 minutes it shared the machine
with a second CI run, started by mistake in the working folder, whose
result was not kept)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 26 s
    PASS  size         2 of 2 items passed, 31 s
    PASS  structure    7 of 7 items passed, 39 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  crossings    8 of 8 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 476 s
    PASS  bench        17 of 17 items passed, 509 s
    PASS  macros       15 of 15 items passed, 525 s
    PASS  parasitics   3 of 3 items passed, 636 s
    PASS  electrical   19 of 19 items passed, 637 s
    PASS  slack        69 of 69 items passed, 639 s
    PASS  corners      14 of 14 items passed, 639 s
    PASS  routing      5 of 5 items passed, 677 s
    PASS  power        5 of 5 items passed, 714 s
    PASS  rtl          6 of 6 items passed, 764 s
    PASS  ir           2 of 2 items passed, 860 s
    PASS  gatesim      24 of 24 items passed, 878 s
    PASS  drc          3 of 3 items passed, 1132 s
    PASS  constrained  26 of 26 items passed, 1628 s
    PASS  exceptions   3 of 3 items passed, 1629 s
    PASS  clocks       18 of 18 items passed, 1629 s
    PASS  sdc          34 of 34 items passed, 1631 s
    PASS  mutants      2 of 2 items passed, 2082 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 108 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=45396 die_area_um2=47264 core_area_um2=45389 cell_area_um2=9931.6 wire_length_um=7.3176e+05 power_mw=91.677 period_ns=0.889 setup_slack_ns=0.04215 hold_slack_ns=0.009533 timed_endpoints=1.0256e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7 cell_power_mw=18.685
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

M3::

    PASS  mutants      2 of 2 items passed, 1115 s
    SIGNOFF PARTIAL rseq (not signed off): 1 passed; not run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

CI, the sign-off command's part::

    signoff 1.6d: rseq (block, asap7); logs in build/signoff/bench
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 35 s
    PASS  coverage     3 of 3 items passed, 37 s
    PASS  mutants      2 of 2 items passed, 996 s
    figures: bench_cycles_per_cell=2
    SIGNOFF PARTIAL rseq (not signed off): 5 passed; not run: gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

3 Release 1.0.1 on run 25
=========================

S6 is the whole sign-off run of ``make signoff SIGNOFF_FLAGS=--record`` in
the working folder on layout run 25, which wrote ``runs/signoff.csv``. The
record was committed with commit 3853b70, the release commit. S7 is ``make
signoff`` as committed, from a clean checkout of 3853b70 with an empty build
folder (8 jobs, 46 minutes with the flow, views and own checks), and it
rebuilt run 25 with the same final DEF and GDS. R2 is the release run
(``signoff run signoff/rseq.toml --release -j 8``, 41 minutes) on S7's build.
M2 is a mutant run (``signoff run signoff/rseq.toml --only mutants -j 8``,
10 minutes) from a second clean checkout of 3853b70. The lines below are copied from their
output: the check lines and the figures, without the notes.

S6 (37 minutes with the flow's checks)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 52 s
    PASS  grid         7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 68 s
    PASS  lvs          7 of 7 items passed, 234 s
    PASS  equiv        6 of 6 items passed, 483 s
    PASS  coverage     3 of 3 items passed, 533 s
    PASS  crossings    8 of 8 items passed, 583 s
    PASS  bench        17 of 17 items passed, 631 s
    PASS  macros       15 of 15 items passed, 633 s
    PASS  parasitics   3 of 3 items passed, 734 s
    PASS  electrical   19 of 19 items passed, 735 s
    PASS  slack        69 of 69 items passed, 738 s
    PASS  corners      14 of 14 items passed, 738 s
    PASS  power        5 of 5 items passed, 914 s
    PASS  routing      5 of 5 items passed, 962 s
    PASS  gatesim      24 of 24 items passed, 1100 s
    PASS  ir           2 of 2 items passed, 1217 s
    PASS  rtl          6 of 6 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 1431 s
    PASS  constrained  26 of 26 items passed, 1799 s
    PASS  clocks       18 of 18 items passed, 1800 s
    PASS  exceptions   3 of 3 items passed, 1800 s
    PASS  sdc          34 of 34 items passed, 1829 s
    PASS  mutants      2 of 2 items passed, 1961 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 121 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cell=2 synth_cells=64638 die_area_um2=50643 core_area_um2=48701 cell_area_um2=11558 wire_length_um=8.1936e+05 power_mw=105.61 period_ns=0.889 setup_slack_ns=0.030906 hold_slack_ns=0.010687 timed_endpoints=1.0092e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7
    SIGNOFF PASS rseq: 30 passed; not applicable: frozen, antenna, levels, record

S7::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 34 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  grid         7 of 7 items passed, 65 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  equiv        6 of 6 items passed, 110 s
    PASS  lvs          7 of 7 items passed, 221 s
    PASS  crossings    8 of 8 items passed, 336 s
    PASS  parasitics   3 of 3 items passed, 462 s
    PASS  electrical   19 of 19 items passed, 462 s
    PASS  slack        69 of 69 items passed, 466 s
    PASS  corners      14 of 14 items passed, 466 s
    PASS  coverage     3 of 3 items passed, 552 s
    PASS  macros       15 of 15 items passed, 758 s
    PASS  power        5 of 5 items passed, 1031 s
    PASS  bench        17 of 17 items passed, 1288 s
    PASS  routing      5 of 5 items passed, 1389 s
    PASS  ir           2 of 2 items passed, 1489 s
    PASS  rtl          6 of 6 items passed, 1491 s
    PASS  gatesim      24 of 24 items passed, 1495 s
    PASS  exceptions   3 of 3 items passed, 1605 s
    PASS  constrained  26 of 26 items passed, 1605 s
    PASS  clocks       18 of 18 items passed, 1606 s
    PASS  sdc          34 of 34 items passed, 1607 s
    PASS  drc          3 of 3 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 2079 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 141 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=64638 die_area_um2=50643 core_area_um2=48701 cell_area_um2=11558 wire_length_um=8.1936e+05 power_mw=105.61 period_ns=0.889 setup_slack_ns=0.030906 hold_slack_ns=0.010687 timed_endpoints=1.0092e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

R2::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      7 of 7 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 40 s
    PASS  size         2 of 2 items passed, 52 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  design       14 of 14 items passed, 72 s
    PASS  grid         7 of 7 items passed, 78 s
    PASS  lvs          7 of 7 items passed, 269 s
    PASS  equiv        6 of 6 items passed, 275 s
    PASS  crossings    8 of 8 items passed, 408 s
    PASS  bench        17 of 17 items passed, 518 s
    PASS  parasitics   3 of 3 items passed, 650 s
    PASS  coverage     3 of 3 items passed, 650 s
    PASS  electrical   19 of 19 items passed, 651 s
    PASS  slack        69 of 69 items passed, 658 s
    PASS  corners      14 of 14 items passed, 662 s
    PASS  rtl          6 of 6 items passed, 1213 s
    PASS  power        5 of 5 items passed, 1237 s
    PASS  gatesim      24 of 24 items passed, 1283 s
    PASS  macros       15 of 15 items passed, 1295 s
    PASS  ir           2 of 2 items passed, 1433 s
    PASS  drc          3 of 3 items passed, 1705 s
    PASS  exceptions   3 of 3 items passed, 1753 s
    PASS  clocks       18 of 18 items passed, 1753 s
    PASS  constrained  26 of 26 items passed, 1753 s
    PASS  sdc          34 of 34 items passed, 1755 s
    PASS  routing      5 of 5 items passed, 1892 s
    PASS  mutants      2 of 2 items passed, 2231 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    PASS  faults       3 of 3 items passed, 135 s
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=64638 die_area_um2=50643 core_area_um2=48701 cell_area_um2=11558 wire_length_um=8.1936e+05 power_mw=105.61 period_ns=0.889 setup_slack_ns=0.030906 hold_slack_ns=0.010687 timed_endpoints=1.0092e+05 exceptions=33 excepted_endpoints=190 max_delays_ns=0.7
    SIGNOFF PASS rseq: 31 passed; not applicable: frozen, antenna, levels

M2::

    PASS  mutants      2 of 2 items passed, 626 s
    SIGNOFF PARTIAL rseq (not signed off): 1 passed; not run: lock, design, bench, coverage, gatesim, size, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, rebuilt, levels, goals, faults, record

The mutant counts of these runs and of the CI run at the same commit
(``.ci/run`` with an empty HOME, 16 minutes) are listed below. Mutants 15 and 101 were
proved equivalent in every run by the sign-off's clock-gate proofs. Each of
those proofs took 76 to 135 s from start to end (S7's proof of 15 the
longest, 89 to 95 s in R2 and M2), against a CPU limit of 135 s.

======  ====================  ==================  =====================
Run     All modules (bar 26)  Control (bar 14)    Survivors
======  ====================  ==================  =====================
S6      27 of 30              19 of 20            1, 22, 27 and 92
S7      27 of 30              19 of 20            1, 22, 27 and 92
R2      27 of 30              19 of 20            1, 22, 27 and 92
M2      27 of 30              19 of 20            1, 22, 27 and 92
CI      27 of 30              19 of 20            1, 22, 27 and 92
======  ====================  ==================  =====================

4 Release 1.0 on run 19
=======================

S5 is the whole sign-off run of ``make signoff SIGNOFF_FLAGS="--record -j 14"``
from a clean checkout of commit cd2d1bc, and R1 the release run
(``signoff run signoff/rseq.toml --release -j 14``) on the same build. The
lines below are copied from their output: the check lines and the figures,
without the notes.

S5 (about 20 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 32 s
    PASS  design       14 of 14 items passed, 42 s
    PASS  size         2 of 2 items passed, 44 s
    PASS  structure    7 of 7 items passed, 49 s
    PASS  grid         7 of 7 items passed, 60 s
    PASS  bench        17 of 17 items passed, 90 s
    PASS  coverage     3 of 3 items passed, 92 s
    PASS  equiv        6 of 6 items passed, 117 s
    PASS  crossings    6 of 6 items passed, 126 s
    PASS  macros       15 of 15 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 227 s
    PASS  parasitics   3 of 3 items passed, 242 s
    PASS  electrical   13 of 13 items passed, 242 s
    PASS  slack        45 of 45 items passed, 244 s
    PASS  corners      11 of 11 items passed, 245 s
    PASS  routing      5 of 5 items passed, 597 s
    PASS  power        5 of 5 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 681 s
    PASS  ir           2 of 2 items passed, 793 s
    PASS  drc          3 of 3 items passed, 817 s
    PASS  constrained  19 of 19 items passed, 1038 s
    PASS  clocks       13 of 13 items passed, 1039 s
    PASS  exceptions   3 of 3 items passed, 1039 s
    PASS  sdc          24 of 24 items passed, 1040 s
    PASS  rtl          7 of 7 items passed, 1106 s
    PASS  mutants      2 of 2 items passed, 1176 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_cycles_per_cell=2 synth_cells=64638 die_area_um2=50643 core_area_um2=48701 cell_area_um2=11398 wire_length_um=8.1339e+05 power_mw=105.56 period_ns=0.889 setup_slack_ns=0.021377 hold_slack_ns=0.00459 timed_endpoints=67276 exceptions=30 excepted_endpoints=190 max_delays_ns=0.7
    SIGNOFF PASS rseq: 29 passed; not applicable: frozen, antenna, levels, faults, record

R1 (25 minutes)::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  rebuilt      5 of 5 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 35 s
    PASS  size         2 of 2 items passed, 48 s
    PASS  design       14 of 14 items passed, 50 s
    PASS  structure    7 of 7 items passed, 53 s
    PASS  grid         7 of 7 items passed, 68 s
    PASS  bench        17 of 17 items passed, 105 s
    PASS  coverage     3 of 3 items passed, 108 s
    PASS  equiv        6 of 6 items passed, 141 s
    PASS  crossings    6 of 6 items passed, 159 s
    PASS  parasitics   3 of 3 items passed, 290 s
    PASS  electrical   13 of 13 items passed, 290 s
    PASS  slack        45 of 45 items passed, 294 s
    PASS  corners      11 of 11 items passed, 294 s
    PASS  lvs          7 of 7 items passed, 297 s
    PASS  macros       15 of 15 items passed, 527 s
    PASS  gatesim      24 of 24 items passed, 776 s
    PASS  routing      5 of 5 items passed, 840 s
    PASS  power        5 of 5 items passed, 972 s
    PASS  drc          3 of 3 items passed, 1019 s
    PASS  ir           2 of 2 items passed, 1158 s
    PASS  constrained  19 of 19 items passed, 1346 s
    PASS  exceptions   3 of 3 items passed, 1346 s
    PASS  clocks       13 of 13 items passed, 1346 s
    PASS  sdc          24 of 24 items passed, 1347 s
    PASS  rtl          7 of 7 items passed, 1366 s
    PASS  mutants      2 of 2 items passed, 1435 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_cycles_per_cell=2 synth_cells=64638 die_area_um2=50643 core_area_um2=48701 cell_area_um2=11398 wire_length_um=8.1339e+05 power_mw=105.56 period_ns=0.889 setup_slack_ns=0.021377 hold_slack_ns=0.00459 timed_endpoints=67276 exceptions=30 excepted_endpoints=190 max_delays_ns=0.7
    SIGNOFF PASS rseq: 30 passed; not applicable: frozen, antenna, levels, faults
