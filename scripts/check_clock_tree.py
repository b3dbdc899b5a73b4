#!/usr/bin/env python3
# ============================================================================
# check_clock_tree.py  Insertion delay, skew and port-register arrival
# ============================================================================

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from clock_files import (in_group, read_arrivals, read_port_registers, read_schedule,  # noqa: E402
                         run_clock_report)
from layout_files import CheckError, print_table  # noqa: E402


def main() -> int:
    parser = argparse.ArgumentParser(
        description="Clock tree figures at the slow corner, from the layout (run in openroad) "
                    "or from the arrival tables that an earlier run wrote.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--layout", type=Path, help="routed DEF (or an ODB that openroad wrote)")
    source.add_argument("--arrivals", type=Path, help="arrival table of clock_report.tcl")
    parser.add_argument("--port-registers", type=Path, help="port-register table (with --arrivals)")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/func.sdc"))
    parser.add_argument("--spef", type=Path, help="parasitics of the slow corner")
    parser.add_argument("--out", type=Path, default=Path("build/checks/clock"), help="folder for the tables")
    parser.add_argument("--schedule", type=Path, help="skew schedule table")
    parser.add_argument("--clock", default="core_clk")
    parser.add_argument("--skip-ports", default="core_rst_n presetn scan_mode scan_en scan_clk",
                        help="ports that start or end no port path")
    parser.add_argument("--period", type=float, required=True, help="core_clk period in ps")
    parser.add_argument("--max-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=80.0, help="ps, among unscheduled flops")
    parser.add_argument("--port-pct", type=float, default=5.0, help="percent of the period from the mean")
    parser.add_argument("--port-levels", type=int, default=0,
                        help="logic levels allowed between a port and its register; buffers and "
                             "inverters count none (default 0)")
    parser.add_argument("--lef", type=Path, action="append", help="LEF in place of the kit's, once for each")
    parser.add_argument("--lib", type=Path, action="append", help="Liberty in place of the kit's slow ones")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--report-only", action="store_true", help="write the tables and stop")
    args = parser.parse_args()

    try:
        if args.layout:
            arrivals_path, ports_path = run_clock_report(args.layout, args.sdc, args.out, args.spef,
                                                         args.clock, lefs=args.lef, libs=args.lib,
                                                         skip_ports=args.skip_ports, threads=args.threads)
        else:
            if not args.port_registers:
                raise CheckError("--arrivals needs --port-registers")
            arrivals_path, ports_path = args.arrivals, args.port_registers
        sinks = read_arrivals(arrivals_path)
        if args.report_only:
            print(f"check_clock_tree: wrote {arrivals_path} ({len(sinks)} sinks) and {ports_path}")
            return 0
        port_registers = read_port_registers(ports_path, args.port_levels)
        if not args.schedule:
            raise CheckError("--schedule is needed for the checks")
        groups = read_schedule(args.schedule)
    except CheckError as error:
        print(f"check_clock_tree: {error}")
        return 2

    # Sinks that the clock does not reach fail the check, and stay out of the figures.
    unclocked = [sink for sink in sinks if sink.arrival is None]
    sinks = [sink for sink in sinks if sink.arrival is not None]
    if not sinks:
        print("check_clock_tree: no sink has an arrival")
        return 2

    # Sink classes
    registers = [sink for sink in sinks if sink.kind == "register"]
    scheduled = [sink for sink in sinks if any(in_group(sink.instance, group) for group in groups)]
    unscheduled = [sink for sink in registers if sink not in scheduled]
    if not unscheduled:
        print("check_clock_tree: no unscheduled register")
        return 2
    by_name = {sink.instance: sink for sink in registers}
    port_registers = {name: ports for name, ports in port_registers.items() if name in by_name}
    if not port_registers:
        print("check_clock_tree: no port register found")
        return 2

    # Figures
    latest = max(sinks, key=lambda sink: sink.arrival)
    early = min(unscheduled, key=lambda sink: sink.arrival)
    late = max(unscheduled, key=lambda sink: sink.arrival)
    skew = late.arrival - early.arrival
    mean = sum(sink.arrival for sink in registers) / len(registers)
    port_limit = args.period * args.port_pct / 100.0
    farthest = max(port_registers, key=lambda name: abs(by_name[name].arrival - mean))
    port_offset = abs(by_name[farthest].arrival - mean)

    print(f"arrivals: {arrivals_path} ({len(sinks)} sinks of {args.clock}: {len(registers)} registers, "
          f"{len(sinks) - len(registers)} macro pins)")
    print(f"scheduled sinks: {len(scheduled)} in {len(groups)} groups; unscheduled registers: {len(unscheduled)}")
    print(f"port registers: {len(port_registers)} within {args.port_levels} logic levels of a port; "
          f"mean register arrival {mean:.1f} ps")
    print(f"latest sink   {latest.instance}/{latest.pin} {latest.arrival:.1f} ps")
    print(f"skew between  {early.instance} {early.arrival:.1f} ps and {late.instance} {late.arrival:.1f} ps")
    print(f"port register farthest from the mean: {farthest} {by_name[farthest].arrival:.1f} ps")
    for sink in unclocked[:10]:
        print(f"no arrival    {sink.instance}/{sink.pin} ({sink.master})")
    passed = print_table([
        ("sinks without a clock arrival", f"{len(unclocked)}", "0", not unclocked),
        ("insertion delay (ps)", f"{latest.arrival:.1f}", f"{args.max_insertion:.1f}",
         latest.arrival <= args.max_insertion),
        ("skew among unscheduled flops (ps)", f"{skew:.1f}", f"{args.max_skew:.1f}", skew <= args.max_skew),
        ("port registers from mean arrival (ps)", f"{port_offset:.1f}", f"{port_limit:.2f}",
         port_offset <= port_limit),
    ])
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
