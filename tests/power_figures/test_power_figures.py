"""scripts/power_figures.py on small made-up sign-off runs: it passes on runs
that add up and fails on each kind of bad input."""

import json
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parents[2] / "scripts" / "power_figures.py"
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"


def row(instance, cell, total_w):
    return f"{instance}\t{cell}\t{total_w * 0.9!r}\t{total_w * 0.1!r}\t0.0\t{total_w * 0.9 + total_w * 0.1!r}"


def write_run(folder, rows, power_mw):
    (folder / "power").mkdir(parents=True)
    (folder / "power" / "instances.tsv").write_text("\n".join([HEADER] + rows) + "\n")
    report = {"checks": {"power": {"status": "pass", "figures": {"power_mw": {"value": power_mw}}}}}
    (folder / "report.json").write_text(json.dumps(report))


def make_case(tmp_path, partition_rows=None, top_power_mw=None):
    (tmp_path / "p.limits.toml").write_text('[power.macro_mw]\nfakeram_256x64 = 1.2\n')
    (tmp_path / "t.limits.toml").write_text('[power.macro_mw]\nfakeram7_64x28 = 0.3\n')
    if partition_rows is None:
        partition_rows = [row("u_a", "INVx1_ASAP7_75t_L", 1e-3), row("u_b", "BUFx3_ASAP7_75t_SL", 1e-3),
                          row("u_m", "fakeram_256x64", 3e-3)]
    # 5 mW in the table, 1.2 mW specified
    write_run(tmp_path / "part", partition_rows, 6.2)
    top_rows = [row("u_c", "DFFHQNx1_ASAP7_75t_R", 2e-3), row("u_r", "fakeram7_64x28", 1e-3)]
    top_rows += [f"u_s{i}\tvca_stripe\t0.0\t0.0\t0.0\t0.0" for i in range(4)]
    write_run(tmp_path / "top", top_rows, 3.3 + 4 * 6.2 if top_power_mw is None else top_power_mw)


def run(tmp_path):
    return subprocess.run(
        [sys.executable, str(SCRIPT), "--partition-run", str(tmp_path / "part"), "--top-run", str(tmp_path / "top"),
         "--partition-limits", str(tmp_path / "p.limits.toml"), "--top-limits", str(tmp_path / "t.limits.toml")],
        capture_output=True, text=True)


def test_runs_that_add_up_pass(tmp_path):
    make_case(tmp_path)
    result = run(tmp_path)
    assert result.returncode == 0, result.stdout
    assert "power figures: PASS" in result.stdout
    whole = [line for line in result.stdout.splitlines() if line.startswith("whole block ")][0].split()
    # sign-off 28.1 mW; at the specified SRAM powers (5 - 3 + 1.2) * 4 + (3 - 1 + 0.3) = 15.1 mW
    assert float(whole[-2]) == 28.1
    assert abs(float(whole[-1]) - 15.1) < 1e-6


def test_missing_table_fails(tmp_path):
    make_case(tmp_path)
    (tmp_path / "part" / "power" / "instances.tsv").unlink()
    assert "FAIL" in run(tmp_path).stdout


def test_unparsed_line_fails(tmp_path):
    make_case(tmp_path, partition_rows=[row("u_a", "INVx1_ASAP7_75t_L", 2e-3), "u_b\tINVx1_ASAP7_75t_L\tnan?\t0\t0\t0",
                                        row("u_m", "fakeram_256x64", 3e-3)])
    result = run(tmp_path)
    assert result.returncode == 1 and "not a number" in result.stdout


def test_short_line_fails(tmp_path):
    make_case(tmp_path, partition_rows=[row("u_a", "INVx1_ASAP7_75t_L", 2e-3), "u_b\tINVx1_ASAP7_75t_L\t0.0",
                                        row("u_m", "fakeram_256x64", 3e-3)])
    result = run(tmp_path)
    assert result.returncode == 1 and "fields" in result.stdout


def test_unknown_cell_fails(tmp_path):
    make_case(tmp_path, partition_rows=[row("u_a", "INVx1_ASAP7_75t_L", 2e-3), row("u_m", "fakeram_999x64", 3e-3)])
    result = run(tmp_path)
    assert result.returncode == 1 and "neither" in result.stdout


def test_top_without_partition_power_fails(tmp_path):
    # the top's run counted its partitions with no power of their own
    make_case(tmp_path, top_power_mw=3.3)
    result = run(tmp_path)
    assert result.returncode == 1 and "reports 3.300 mW" in result.stdout


def test_header_fails(tmp_path):
    make_case(tmp_path)
    table = tmp_path / "top" / "power" / "instances.tsv"
    table.write_text(table.read_text().replace("total_w", "total"))
    assert run(tmp_path).returncode == 1
