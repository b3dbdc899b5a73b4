# ============================================================================
# test_spare_list.py  Spare cell list and spare flop clocks on a tiny DEF
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "flow/spare_list.py"
TINY = ROOT / "tests/cases/spare_list/tiny.def"


def run(tmp_path, text=None):
    def_file = TINY
    if text is not None:
        def_file = tmp_path / "changed.def"
        def_file.write_text(text)
    out = tmp_path / "spares.txt"
    command = [sys.executable, str(SCRIPT), "--def", str(def_file), "--out", str(out)]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout + result.stderr, out


def changed(old, new):
    text = TINY.read_text()
    assert old in text
    return text.replace(old, new)


def clock_rows(out):
    lines = out.read_text().splitlines()
    start = lines.index("") + 1
    return [line.split() for line in lines[start:] if not line.startswith("#")]


# ============================================================================
# Good layout
# ============================================================================

def test_cell_table_lists_every_group_cell(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    text = out.read_text()
    assert "# 2 groups, 8 cells:" in text
    assert "spare_g001  spare_g001_flop          DFFASRHQNx1_ASAP7_75t_R       13.000    63.000  FS" in text


def test_flop_takes_the_nearest_ungated_leaf_of_its_domain(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    assert clock_rows(out) == [
        ["group", "flop", "domain", "ungated_leaf_net", "driver", "distance_um"],
        ["spare_g000", "spare_g000_flop", "core_clk", "clknet_0", "clkbuf_0", "53.000"],
        ["spare_g001", "spare_g001_flop", "pclk", "pclk_leaf", "clkinv_1", "6.000"],
    ]
    assert "# 2 flops: 1 core_clk, 1 pclk, distance 6.000 to 53.000 um" in out.read_text()


def test_gated_net_is_never_listed(tmp_path):
    code, output, out = run(tmp_path)
    assert code == 0, output
    listed = {row[3] for row in clock_rows(out)} | {row[4] for row in clock_rows(out)}
    assert not listed & {"gclk", "gclk_leaf", "clkbuf_gated"}


# ============================================================================
# Bad layouts
# ============================================================================

def test_missing_root_net_fails(tmp_path):
    text = changed("- u_apb_clock_mux.clk_out (", "- u_apb_clock_mux_clk_out (")
    code, output, _ = run(tmp_path, text)
    assert code == 1, output
    assert "root net u_apb_clock_mux.clk_out of pclk is not in the DEF" in output


def test_clock_trace_stopping_at_a_logic_gate_fails(tmp_path):
    text = changed("- clkbuf_gated BUFx8_ASAP7_75t_SL", "- clkbuf_gated AND2x2_ASAP7_75t_SL")
    code, output, _ = run(tmp_path, text)
    assert code == 1, output
    assert "stops at net gclk_leaf" in output


def test_domain_without_ungated_leaf_fails(tmp_path):
    text = changed("( u_regfile.timeout$_DFFE_PP_ CLK )", "( u_regfile.timeout$_DFFE_PP_ D )")
    code, output, _ = run(tmp_path, text)
    assert code == 1, output
    assert "pclk has no ungated leaf net" in output
