.. ------------------------------------------------------------------------------
.. signoff_release.rst  verdict lines of sign-off runs S5 and R1
.. ------------------------------------------------------------------------------

==================================
Sign-off runs S5 and R1 on run 19
==================================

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
