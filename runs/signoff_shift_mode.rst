.. ------------------------------------------------------------------------------
.. signoff_shift_mode.rst  shift-mode hold and FF hold into the payload banks
.. ------------------------------------------------------------------------------

================================================
Shift-mode hold and FF hold at the payload banks
================================================

1 Cause
=======

The first routed layout met setup and hold at both corners by the flow's
own timing, but the quick sign-off run (slack, electrical and clocks) failed
slack in two ways.

::

    fail hold/func/FF: -0.011248 ns, u_rx0.pair_data[223]$_SDFFE_PP0P_/QN to u_buf.u_pay_bank3.u_ram/wd_in[95]
    fail removal/shift/FF: -0.03468 ns, core_rst_n to u_core_reset_sync.meta$_DFF_PN0_/RESETN
    fail hold/shift/FF: -0.073625 ns, u_regfile.count_req$_SDFFE_PP0P_/QN to u_csr.u_count_req_sync.meta$_SDFF_PP0_/D
    fail output_hold/shift/FF: -0.041528 ns, u_regfile.apb_prdata[17]$_SDFFE_PP0P_/QN to apb_prdata[17]

Electrical passed (13 of 13 items).

2 Diagnosis
===========

The payload banks hung on one trunk buffer with eight long wires, so their
clock arrived 77 ps after the launching registers at FF, where wire delay
weighs more than at SS. Hold into the banks then needed more than the
flow's 5 ps margin.

The flow repaired hold in functional mode only. In shift mode scan_clk
drives both trees, so the pclk-to-core_clk crossings, the scan joints and the
APB outputs become paths of one clock. The APB tree was about 160 ps shorter
than the core tree, and its registers launched that much earlier. The reset
pins are plain inputs in shift mode, and the removal check at the core reset
synchronizer needs about 45 ps more than the input buffer gives.

3 Fix
=====

- SRAM clock pins close together share a branch buffer at their centre
  (``SKEW_CLUSTER_SPAN`` of 70 um), which took the spread of the payload
  banks from 40 to 20 ps and of the context banks from 48 to 9 ps.
- Delay buffers at the root of the APB tree bring its mean arrival to that
  of the core tree (``flow/balance.tcl``). pclk is asynchronous in
  functional mode, so nothing is lost there.
- The repair stage runs a second session with the shift constraints alone
  for hold (``flow/repair_shift.tcl``).
- The ECO stage aims at 15 ps of hold slack.

4 Result
========

See the table of runs for the routed figures after the fix.
