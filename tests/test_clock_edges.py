import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
REPORT = ROOT / "tests" / "clock_edges" / "edge_report.py"


def port_line(path, monitor, kind, port, edges=10, accesses=10, idle=0, missed=0):
    return (f"SRAM_PORT {path}.{monitor} kind {kind} port {port} edges {edges} accesses {accesses} cycles 40"
            f" idle_edges {idle} missed_edges {missed} unknown_enables 0 steady_edges 5 steady_accesses 5"
            f" steady_cycles 20")


def good_lines():
    return [
        port_line("nrx_tb.dut.u_ram0", "u_read_clock_monitor", "regfile_128x64", "read"),
        port_line("nrx_tb.dut.u_ram0", "u_write_clock_monitor", "regfile_128x64", "write"),
        port_line("nrx_tb.dut.u_ram1", "u_clock_monitor", "ram_256x64", "clk"),
    ]


def judge(tmp_path, lines, exit_code=0, srams=2):
    log = tmp_path / "workload.log"
    log.write_text("\n".join(lines) + "\n")
    return subprocess.run(
        [sys.executable, str(REPORT), str(log), "--exit-code", str(exit_code), "--srams", str(srams),
         "--report", str(tmp_path / "report.txt")],
        capture_output=True, text=True)


def test_matching_counts_pass(tmp_path):
    result = judge(tmp_path, good_lines() + ["BENCH PASS"])
    assert result.returncode == 0, result.stdout
    assert "CLOCK EDGES PASS: 2 SRAMs, 3 ports" in result.stdout


def test_edge_without_access_fails(tmp_path):
    lines = good_lines() + ["BENCH PASS"]
    lines[0] = port_line("nrx_tb.dut.u_ram0", "u_read_clock_monitor", "regfile_128x64", "read", edges=12, idle=2)
    result = judge(tmp_path, lines)
    assert result.returncode == 1
    assert "port read: 12 edges, 10 accesses, 2 idle edges" in result.stdout


def test_access_without_edge_fails(tmp_path):
    lines = good_lines() + ["BENCH PASS"]
    lines[2] = port_line("nrx_tb.dut.u_ram1", "u_clock_monitor", "ram_256x64", "clk", edges=9, missed=1)
    result = judge(tmp_path, lines)
    assert result.returncode == 1
    assert "0 idle edges, 1 missed" in result.stdout


def test_no_sram_fails(tmp_path):
    result = judge(tmp_path, ["BENCH PASS"])
    assert result.returncode == 1
    assert "no SRAM was found" in result.stdout


def test_missing_port_fails(tmp_path):
    result = judge(tmp_path, good_lines()[1:] + ["BENCH PASS"])
    assert result.returncode == 1
    assert "ports write, expected read, write" in result.stdout


def test_unread_line_fails(tmp_path):
    lines = good_lines() + ["BENCH PASS"]
    lines[1] = lines[1].replace("accesses 10", "accesses x")
    result = judge(tmp_path, lines)
    assert result.returncode == 1
    assert "unread line" in result.stdout


def test_time_out_fails(tmp_path):
    result = judge(tmp_path, good_lines(), exit_code=124)
    assert result.returncode == 1
    assert "did not finish" in result.stdout
    assert "no 'BENCH PASS' line" in result.stdout
