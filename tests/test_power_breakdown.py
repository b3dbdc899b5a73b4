# ============================================================================
# test_power_breakdown.py   Power breakdown on a small built design
# ============================================================================

import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts/power_breakdown.py"

GATES = {"u_gate_rx0": "core", "u_gate_rx1": "core", "u_gate_rx2": "core", "u_gate_rx3": "core",
         "u_gate_ctx": "core", "u_gate_buf": "core", "u_gate_alloc": "core", "u_gate_qm": "core",
         "u_gate_egress": "core", "u_gate_csr": "core", "u_gate_regfile": "apb"}

# One flop of every register group, each behind its unit gate
FLOPS = {
    "u_qm.attr_store[0][0]$_SDFFE_PP0P_": "u_gate_qm",
    "u_qm.head_cell[0][0]$_SDFFE_PP0P_": "u_gate_qm",
    "u_qm.second_cell[0][0]$_SDFFE_PP0P_": "u_gate_qm",
    "u_egress.slot_data[0][0]$_SDFFE_PP0P_": "u_gate_egress",
    "u_egress.eg_data[0]$_SDFFE_PP0P_": "u_gate_egress",
    "u_ctx.u_release_fifo.store[0][0][0]$_SDFFE_PP0P_": "u_gate_ctx",
    "u_ctx.wb_slots[0]$_SDFFE_PP0P_": "u_gate_ctx",
    "u_ctx.hold_slots[0]$_SDFFE_PP0P_": "u_gate_ctx",
    "u_ctx.order_cells[0]$_SDFFE_PP0P_": "u_gate_ctx",
    "u_rx0.pair_data[0]$_SDFFE_PP0P_": "u_gate_rx0",
    "u_rx1.inq_data[0]$_SDFFE_PP0P_": "u_gate_rx1",
    "u_rx2.even_beat[0]$_SDFFE_PP0P_": "u_gate_rx2",
    "u_rx3.beat[0]$_SDFFE_PP0P_": "u_gate_rx3",
    "u_alloc.written_map[0]$_SDFF_PP1_": "u_gate_alloc",
    "u_alloc.free_map[0]$_SDFF_PP1_": "u_gate_alloc",
    "u_csr.count_value[0]$_SDFFE_PP0P_": "u_gate_csr",
    "u_regfile.apb_prdata[0]$_SDFFE_PP0P_": "u_gate_regfile",
}
STATIC_FLOP = "u_csr.count_value[0]$_SDFFE_PP0P_"

# The gated design: one register gate of every group behind its unit gate, each with one flop that
# replaces the storage flop of the same group above
REGISTER_GATES = {
    "u_qm.g_attr[0].u_gate": ("u_gate_qm", "u_qm.g_attr[0].entry_attr[0]$_SDFF_PP0_"),
    "u_egress.g_slot[0].g_word[0].u_gate": ("u_gate_egress", "u_egress.g_slot[0].g_word[0].word_data[0]$_SDFF_PP0_"),
    "u_egress.g_slot[0].u_attr_gate": ("u_gate_egress", "u_egress.g_slot[0].attr_sop$_SDFF_PP0_"),
    "u_ctx.u_release_fifo.g_column[0].g_row[0].u_gate":
        ("u_gate_ctx", "u_ctx.u_release_fifo.g_column[0].g_row[0].entry_cell[0]$_SDFF_PP0_"),
    "u_rx2.g_even[0].u_gate": ("u_gate_rx2", "u_rx2.g_even[0].half_beat[0]$_SDFF_PP0_"),
}
UNGATED_STORAGE = ("u_qm.attr_store", "u_egress.slot_data", "u_ctx.u_release_fifo.store", "u_rx2.even_beat")

LOADS = ("u_qm.attr_store 256 40 30", "u_egress.slot 3 60 50", "u_ctx.u_release_fifo.store 256 40 30",
         "u_ctx.u_release_fifo.store_row 16 30 30", "u_rxN.inq_data 4 400 200", "u_rxN.even_beat 4 200 150",
         "u_rxN.pair_data 4 200 150", "u_egress.eg_data 1 300 300", "u_qm.head 8 50 40",
         "u_qm.second 8 40 30", "u_ctx.wb_slots 1 800 800", "u_ctx.hold_slots 1 800 800",
         "u_ctx.order_cells 1 800 800", "u_alloc.written_map 256 60 50", "u_alloc.free_map 256 60 50")


def gated_net(gate: str) -> str:
    return re.sub(r"\W", "_", gate) + "_gclk"


def build(folder: Path, gated: bool = False) -> Path:
    """Write a sign-off folder and a load-share log of a small design, with register gates if gated."""
    cells = []
    activity = {"core_clk": (2e9, 0.5), "pclk": (2e8, 0.5)}
    power = []

    def add(cell, name, pins, internal, switching=0.0, leakage=1e-10):
        cells.append((cell, name, pins))
        power.append((name, cell, internal, switching, leakage))

    # clock root and unit gates
    add("BUFx8_ASAP7_75t_SL", "clkbuf_0_core", {"A": "core_clk", "Y": "core_root"}, 2e-6, 4e-6)
    add("BUFx8_ASAP7_75t_SL", "clkbuf_0_apb", {"A": "pclk", "Y": "apb_root"}, 2e-7, 4e-7)
    for gate, domain in GATES.items():
        add("ICGx2_ASAP7_75t_R", f"{gate}.u_icg",
            {"CLK": f"{domain}_root", "ENA": f"{gate}_enable", "SE": "scan_en", "GCLK": f"{gate}_gclk"}, 6e-7)
        add("BUFx4_ASAP7_75t_SL", f"clkbuf_leaf_{gate}", {"A": f"{gate}_gclk", "Y": f"{gate}_leaf"}, 5e-7, 1e-6)
        activity[f"{gate}.u_icg.CLK"] = (2e9 if domain == "core" else 2e8, 0.5)
        activity[f"{gate}.u_icg.GCLK"] = (1e9 if domain == "core" else 1e8, 0.25)

    # register gates, each at 0.5 % of the core clock
    flops = dict(FLOPS)
    if gated:
        flops = {flop: gate for flop, gate in FLOPS.items() if not flop.startswith(UNGATED_STORAGE)}
        for name, (unit_gate, flop) in REGISTER_GATES.items():
            add("ICGx2_ASAP7_75t_L", f"{name}.u_icg",
                {"CLK": f"{unit_gate}_leaf", "ENA": f"{name}_enable", "SE": "scan_en", "GCLK": gated_net(name)},
                3e-6)
            activity[f"{name}.u_icg.CLK"] = (1e9, 0.25)
            activity[f"{name}.u_icg.GCLK"] = (1e7, 0.0025)
            flops[flop] = name

    # flops: the static one gives 0.6 fJ per clock toggle
    for index, (flop, gate) in enumerate(flops.items()):
        clock = gated_net(gate) if gate in REGISTER_GATES else f"{gate}_leaf"
        add("SDFHx1_ASAP7_75t_R", flop, {"CLK": clock, "D": f"d{index}", "SE": "scan_en",
                                        "SI": "scan_in", "QN": f"q{index}"},
            6e-7 if flop == STATIC_FLOP else 7e-7, 1e-7)
        rate = {"u_gate_regfile": 1e8, **{name: 1e7 for name in REGISTER_GATES}}.get(gate, 1e9)
        toggles = 0.0 if flop == STATIC_FLOP else 1e7
        activity[f"{flop}.CLK"] = (rate if flop != STATIC_FLOP else 1e9, 0.25)
        activity[f"{flop}.D"] = (toggles, 0.5)
        activity[f"{flop}.QN"] = (toggles, 0.5)

    # hold mux of the attribute store, a logic chain in three Vt and added buffers
    add("AO22x1_ASAP7_75t_R", "_000001_", {"A1": "load", "A2": "new_data", "B1": "hold", "B2": "q0", "Y": "d0"},
        1e-8, 1e-8)
    add("INVx1_ASAP7_75t_R", "_000002_", {"A": "fab0_data", "Y": "n2"}, 1e-8, 2e-8)
    add("INVx1_ASAP7_75t_L", "_000003_", {"A": "n2", "Y": "n3"}, 1.2e-8, 2e-8, 1e-9)
    add("INVx1_ASAP7_75t_SL", "_000004_", {"A": "n3", "Y": "new_data"}, 1.5e-8, 2e-8, 1e-8)
    for name in ("_000002_", "_000003_", "_000004_"):
        activity[f"{name}.Y"] = (1e8, 0.5)
    add("BUFx2_ASAP7_75t_R", "hold1", {"A": "d5x", "Y": "d5"}, 3e-8, 1e-8)
    add("BUFx2_ASAP7_75t_R", "load_slew1", {"A": "load_in", "Y": "load"}, 4e-8, 2e-8)
    add("BUFx2_ASAP7_75t_R", "input1", {"A": "fab0_valid", "Y": "load_in"}, 2e-8, 1e-8)
    add("TIELOx1_ASAP7_75t_R", "u_ctx.u_ctx_bank0.u_ram_1", {"L": "low"}, 0.0, 0.0)
    add("INVx1_ASAP7_75t_R", "spare_g000_inv_1", {"A": "low", "Y": "spare_out"}, 0.0, 0.0)
    add("fakeram_256x128", "u_buf.u_pay_bank0.u_ram",
        {"clk": "u_gate_buf_leaf", "ce_in": "low", "we_in": "low", "addr_in": "{low, low}",
         "wd_in": "{low, low}", "rd_out": "{rd1, rd0}"}, 1.8e-3, 1e-5, 1e-4)
    power.append(("FILLER_0_1", "DECAPx10_ASAP7_75t_R", 0.0, 0.0, 0.0))

    run = folder / "run"
    for part in ("power", "activity", "layout"):
        (run / part).mkdir(parents=True)

    lines = ["module rseq(core_clk, pclk, scan_clk, scan_en, scan_in, fab0_valid, fab0_data);",
             " input core_clk;", " input pclk;", " wire core_root;"]
    for cell, name, pins in cells:
        escaped = f"\\{name} " if any(mark in name for mark in "[].$") else name
        connections = ",\n    ".join(f".{pin}({net})" for pin, net in pins.items())
        lines.append(f" {cell} {escaped} ({connections});")
    lines.append("endmodule")
    (run / "layout/final.v").write_text("\n".join(lines) + "\n")

    rows = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    rows += [f"{name}\t{cell}\t{internal!r}\t{switching!r}\t{leakage!r}\t{internal + switching + leakage!r}"
             for name, cell, internal, switching, leakage in power]
    (run / "power/instances.tsv").write_text("\n".join(rows) + "\n")

    escape = str.maketrans({"[": "\\[", "]": "\\]", "$": "\\$"})
    (run / "activity/activity.tcl").write_text("".join(
        f'set "::so::activity({name.translate(escape)})" {{{toggles:g} {high:g}}}\n'
        for name, (toggles, high) in activity.items()))

    def total(select):
        return sum(sum(row[2:]) for row in power if select(row)) * 1e3

    macro = total(lambda row: row[1].startswith("fakeram"))
    added = 1.5
    figures = {
        "power_mw": total(lambda row: True) + added,
        "macro_power_mw": macro + added,
        "internal_power_mw": sum(row[2] for row in power) * 1e3,
        "switching_power_mw": sum(row[3] for row in power) * 1e3,
        "leakage_power_mw": sum(row[4] for row in power) * 1e3,
        "clock_power_mw": total(lambda row: row[0].startswith("clkbuf") or row[1].startswith("ICG")),
        "sequential_power_mw": total(lambda row: row[1].startswith("SDFH")),
    }
    (run / "report.json").write_text(json.dumps({"figures": figures}))

    log = ["BENCH PASS", "LOADSHARE cycles core 1000 reset 10 apb 100"]
    log += [f"LOADSHARE duty {gate} {500 if domain == 'core' else 50} {1000 if domain == 'core' else 100}"
            for gate, domain in GATES.items()]
    log += [f"LOADSHARE load {line}" for line in LOADS]
    if gated:
        log += [f"LOADSHARE gate rseq_tb.dut.{name}.u_duty 5 600" for name in REGISTER_GATES]
    log.append("LOADSHARE end")
    (folder / "sim.log").write_text("\n".join(log) + "\n")
    return run


def breakdown(folder: Path, *options: str):
    command = [sys.executable, str(SCRIPT), "--run", str(folder / "run"), "--shares", str(folder / "sim.log"),
               *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    return result.returncode, result.stdout + result.stderr


def row(output: str, label: str, table: str = "") -> list:
    """Fields after the label in the first row that has it, in the table whose title starts with table."""
    for line in output[output.find(f".. {table}"):].splitlines():
        if line.startswith(label):
            return line[len(label):].split()
    raise AssertionError(f"no row {label!r} in\n{output}")


# ============================================================================
# Good design
# ============================================================================

def test_kinds_add_up(tmp_path):
    build(tmp_path)
    code, output = breakdown(tmp_path)
    assert code == 0, output
    assert row(output, "Clock tree buffers, inverters and muxes")[0] == "13"
    assert row(output, "Unit clock gates")[0] == "11"
    assert row(output, "Hold buffers")[0] == "1"
    assert row(output, "Repair buffers")[0] == "1"
    assert row(output, "Port buffers")[0] == "1"
    assert row(output, "Spare cells")[0] == "1"
    assert row(output, "Tie cells")[0] == "1"
    assert row(output, "SRAM models, fakeram_256x128 x 1") == ["1.91"]
    assert row(output, "SRAM figures added as power.macro_mw") == ["1.50"]


def test_clock_pin_from_static_flop(tmp_path):
    build(tmp_path)
    code, output = breakdown(tmp_path)
    assert code == 0, output
    # 0.6 fJ per toggle, 16 flops at 1e9 toggles and one at 1e8
    assert row(output, "SDFHx1_ASAP7_75t_R") == ["17", "1", "0.600", "0.010", "0.012"]
    assert row(output, "Flops, clock pin (estimate)")[:2] == ["17", "0.010"]


def test_units_by_name_and_load(tmp_path):
    build(tmp_path)
    code, output = breakdown(tmp_path)
    assert code == 0, output
    # the hold mux and the three inverters feed the attribute store
    assert row(output, "u_qm ")[0] == "11"
    assert row(output, "u_gate_qm")[:4] == ["1000", "500", "50.00", "%"]


def test_gated_design(tmp_path):
    build(tmp_path, gated=True)
    code, output = breakdown(tmp_path)
    assert code == 0, output
    assert row(output, "Unit clock gates")[0] == "11"
    assert row(output, "Register clock gates")[0] == "5"
    # the storage is found under its gated names, clocked at 0.5 %
    assert row(output, "u_qm.attr_store ")[0] == "1"
    assert row(output, "u_egress.slot_* ")[0] == "2"
    assert row(output, "u_qm ")[3] == "0.003"
    assert row(output, "u_qm.g_attr[*].u_gate")[:3] == ["1", "1", "0.003"]
    assert row(output, "u_rxN.g_even[*].u_gate", "Enable duty of the register gates") == \
        ["1", "0.50", "%", "0.50", "%", "0.50", "%", "0.50", "%", "+0.00"]
    assert "Register gating at the measured load shares" not in output


def test_compare_with_saved_summary(tmp_path):
    build(tmp_path / "old")
    build(tmp_path / "new", gated=True)
    summary = tmp_path / "old.tsv"
    code, output = breakdown(tmp_path / "old", "--summary", str(summary))
    assert code == 0, output
    assert summary.read_text().startswith("# Generated by scripts/power_breakdown.py")
    code, from_folder = breakdown(tmp_path / "new", "--compare", str(tmp_path / "old/run"))
    assert code == 0, from_folder
    code, from_summary = breakdown(tmp_path / "new", "--compare", str(summary))
    assert code == 0, from_summary
    assert from_folder.replace(str(tmp_path / "old/run"), "OLD") == from_summary.replace(str(summary), "OLD")
    assert row(from_summary, "Register clock gates")[:2] == ["0", "5"]
    assert row(from_summary, "Unit clock gates")[:2] == ["11", "11"]
    assert row(from_summary, "SRAM figures added as power.macro_mw") == ["1.500", "1.500", "+0.000"]


# ============================================================================
# Bad inputs
# ============================================================================

def test_fails_on_cut_row(tmp_path):
    run = build(tmp_path)
    table = run / "power/instances.tsv"
    table.write_text(table.read_text()[:-40])
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "unparsed row" in output


def test_fails_on_missing_instance(tmp_path):
    run = build(tmp_path)
    table = run / "power/instances.tsv"
    lines = table.read_text().splitlines()
    table.write_text("\n".join(line for line in lines if not line.startswith("hold1")) + "\n")
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "differ between the power table and the netlist" in output


def test_fails_on_unknown_instance(tmp_path):
    run = build(tmp_path)
    for path in (run / "power/instances.tsv", run / "layout/final.v"):
        path.write_text(path.read_text().replace("input1", "mystery1"))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "cannot classify mystery1" in output


def test_fails_when_report_disagrees(tmp_path):
    run = build(tmp_path)
    report = json.loads((run / "report.json").read_text())
    report["figures"]["sequential_power_mw"] += 0.02
    (run / "report.json").write_text(json.dumps(report))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "sequential_power_mw" in output


def test_fails_on_bench_failure(tmp_path):
    build(tmp_path)
    log = tmp_path / "sim.log"
    log.write_text(log.read_text().replace("BENCH PASS", "BENCH FAIL"))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "did not pass" in output


def test_fails_on_missing_file(tmp_path):
    run = build(tmp_path)
    (run / "activity/activity.tcl").unlink()
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "missing activity file" in output


def test_fails_on_unknown_clock_gate(tmp_path):
    run = build(tmp_path, gated=True)
    for path in (run / "power/instances.tsv", run / "layout/final.v", run / "activity/activity.tcl"):
        path.write_text(path.read_text().replace("g_even", "g_odd"))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "cannot classify clock gate u_rx2.g_odd[0].u_gate.u_icg" in output


def test_fails_without_register_gate_duty(tmp_path):
    build(tmp_path, gated=True)
    log = tmp_path / "sim.log"
    log.write_text("".join(line for line in log.read_text().splitlines(keepends=True)
                           if "u_attr_gate" not in line))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "1 register gates differ between the load-share log and the netlist" in output


def test_fails_on_unparsed_gate_line(tmp_path):
    build(tmp_path, gated=True)
    log = tmp_path / "sim.log"
    log.write_text(log.read_text().replace("rseq_tb.dut.u_qm", "top.u_qm"))
    code, output = breakdown(tmp_path)
    assert code == 1, output
    assert "unparsed line 'LOADSHARE gate top.u_qm" in output


def test_fails_when_summary_does_not_add_up(tmp_path):
    build(tmp_path / "old")
    build(tmp_path / "new", gated=True)
    summary = tmp_path / "old.tsv"
    breakdown(tmp_path / "old", "--summary", str(summary))
    lines = [re.sub(r"\t[^\t]+$", "\t0.001", line) if line.startswith("unit\tu_qm\t") else line
             for line in summary.read_text().splitlines()]
    summary.write_text("\n".join(lines) + "\n")
    code, output = breakdown(tmp_path / "new", "--compare", str(summary))
    assert code == 1, output
    assert "the unit rows sum to" in output


def test_fails_on_cut_summary(tmp_path):
    build(tmp_path / "old")
    build(tmp_path / "new", gated=True)
    summary = tmp_path / "old.tsv"
    breakdown(tmp_path / "old", "--summary", str(summary))
    summary.write_text(summary.read_text()[:-12])
    code, output = breakdown(tmp_path / "new", "--compare", str(summary))
    assert code == 1, output
    assert "unparsed line" in output
