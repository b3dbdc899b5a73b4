#!/usr/bin/env bash
# ============================================================================
# run.sh               Port register units against a reference commit
# ============================================================================
# Usage: scripts/equiv_ports/run.sh [COMMIT]
# EGRESS_RTL and RECEIVER_RTL name other revised files, to see a fault found.

set -euo pipefail

reference=${1:-ef5f968}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
rtl=$root/rtl
egress_rtl=${EGRESS_RTL:-$rtl/rseq_egress.sv}
receiver_rtl=${RECEIVER_RTL:-$rtl/rseq_plane_rx.sv}
proof_time=${PROOF_TIME:-900}

export TMPDIR=/tmp
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# ==============================================================================
# Reference units
# ==============================================================================

git -C "$root" show "$reference:rtl/rseq_egress.sv" \
    | sed 's/^module rseq_egress$/module rseq_egress_ref/' > "$work/egress_ref.sv"
git -C "$root" show "$reference:rtl/rseq_plane_rx.sv" \
    | sed 's/^module rseq_plane_rx$/module rseq_plane_rx_ref/' > "$work/plane_rx_ref.sv"
grep -q '^module rseq_egress_ref$' "$work/egress_ref.sv"
grep -q '^module rseq_plane_rx_ref$' "$work/plane_rx_ref.sv"

# ==============================================================================
# Miters
# ==============================================================================

# Every flop, latch and gated clock is modelled on one global step, so that
# the gates' closed cycles are part of the proof. All flops start at 0, the
# reset value of both units, and the reset input stays free after that.
prove () {
    local name=$1 top=$2 revised=$3 reference_rtl=$4 parameters=$5
    yosys -q -l "$work/$name.yosys.log" -p "
        read_slang --ignore-assertions $parameters $here/clock_gate_model.v $rtl/rseq_pkg.sv \
            $rtl/rseq_clock_gate.sv $reference_rtl $revised $here/$top.sv --top $top
        proc
        flatten
        opt_clean
        clk2fflogic
        opt
        setundef -undriven -zero
        setundef -init -zero
        techmap
        opt -fast
        dffunmap
        aigmap
        opt_clean
        write_aiger -zinit $work/$name.aig" > /dev/null 2>&1
    timeout "$proof_time" yosys-abc -c "read $work/$name.aig; print_stats; dprove" > "$work/$name.abc.log" 2>&1 || true
    if grep -q "Networks are equivalent" "$work/$name.abc.log"; then
        echo "PASS  $name equal to $reference"
        return 0
    fi
    echo "FAIL  $name: $(grep -E 'equivalent|UNDECIDED|asserted' "$work/$name.abc.log" | tail -n 2 | tr '\n' ' ')"
    return 1
}

failed=0
prove egress egress_pair "$egress_rtl" "$work/egress_ref.sv" "" || failed=1
for plane in 0 3; do
    prove "plane_rx$plane" plane_rx_pair "$receiver_rtl" "$work/plane_rx_ref.sv" "-G PLANE=$plane" || failed=1
done
exit $failed
