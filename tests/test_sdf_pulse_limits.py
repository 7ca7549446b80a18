#!/usr/bin/env python3
"""SDF pulse limit script on its test inputs."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "sdf_pulse" / "cells.sdf"
NETLIST = ROOT / "tests" / "cases" / "switch_probes" / "fxs_top.v"
SCRIPT = ROOT / "scripts" / "sdf_pulse_limits.py"
sys.path.insert(0, str(ROOT / "scripts"))
from switch_probes import OUTPUTS, read_netlist  # noqa: E402


def netlist_sdf(skip=()):
    """An SDF with one path from each cell's first input to its first output, for the probe case netlist."""
    cells, _, _ = read_netlist(NETLIST)
    lines = ["(DELAYFILE", " (SDFVERSION \"3.0\")", " (TIMESCALE 1ps)"]
    for name, (kind, pins) in cells.items():
        inputs = [pin for pin in pins if pin not in OUTPUTS]
        outputs = [pin for pin in pins if pin in OUTPUTS]
        if name in skip or not inputs or not outputs:
            continue
        escaped = "".join("\\" + char if not (char.isalnum() or char == "_") else char for char in name)
        lines += [" (CELL", f"  (CELLTYPE \"{kind}\")", f"  (INSTANCE {escaped})", "  (DELAY", "   (ABSOLUTE",
                  f"    (IOPATH {inputs[0]} {outputs[0]} (10.0::12.0) (11.0::13.0))", "   )", "  )", " )"]
    return "\n".join(lines + [")"]) + "\n"


def run_script(text=None, options=()):
    """Run the script on the case or on a given text, and return its exit code, output and SDF."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        source = CASE
        if text is not None:
            source = folder / "in.sdf"
            source.write_text(text)
        out = folder / "out.sdf"
        result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(out)] + list(options),
                                capture_output=True, text=True, check=False)
        written = out.read_text() if out.exists() else ""
    return result.returncode, result.stdout + result.stderr, written


def test_every_path_gets_zero_limits_once():
    code, output, written = run_script()
    assert code == 0 and "4 paths of 4 cells" in output, output
    lines = [line.strip() for line in written.splitlines()]
    assert lines.count("(PATHPULSE CLK GCLK (0) (0))") == 1, written
    assert lines.count("(PATHPULSE A Y (0) (0))") == 1, written
    assert lines.count("(PATHPULSE B Y (0) (0))") == 1, written
    assert lines.count("(PATHPULSE CLK QN (0) (0))") == 1, written
    assert written.count("(") == written.count(")"), written


def test_limits_stand_outside_cond():
    code, output, written = run_script()
    lines = written.splitlines()
    index = lines.index("     (IOPATH A Y (9.1::10.2) (14.2::15.4)))")
    assert lines[index + 1] == "    (PATHPULSE A Y (0) (0))", written
    assert lines[index + 2].strip().startswith("(IOPATH B Y"), written


def test_clock_network_alone_gets_limits():
    code, output, written = run_script(netlist_sdf(), ["--netlist", str(NETLIST)])
    assert code == 0, output
    limited = []
    for block in written.split(" (CELL")[1:]:
        if "PATHPULSE" in block:
            limited.append(block.split("(INSTANCE ")[1].split(")")[0].replace("\\", ""))
    assert "u_clock.u_rate_mux.u_gate_a.u_cell" in limited and "u_clock.u_rate_mux.u_combine.g_nor.u_nor" in limited
    assert "u_clock.u_test_mux.u_combine.g_nand.u_nand" in limited and "clktrunk_1_0" in limited, limited
    assert "enable_rate_a_inv" not in limited and not any("$_DFF" in name for name in limited), limited


def test_clock_cell_missing_from_the_sdf_fails():
    code, output, written = run_script(netlist_sdf(skip=("clktrunk_1_0",)), ["--netlist", str(NETLIST)])
    assert code == 1 and "1 cells of the clock network have no entry" in output, output


def test_netlist_without_clock_port_fails():
    code, output, written = run_script(netlist_sdf(), ["--netlist", str(NETLIST), "--clock-ports", "clk_core"])
    assert code == 1 and "no input port clk_core" in output, output


def test_file_without_paths_fails():
    text = "".join(line for line in CASE.read_text().splitlines(keepends=True) if "IOPATH" not in line
                   and "COND" not in line)
    code, output, written = run_script(text)
    assert code == 1 and "no IOPATH entry" in output, output


def test_cut_file_fails():
    text = CASE.read_text()
    code, output, written = run_script(text[:text.index("(CELLTYPE \"DFFHQNx1")])
    assert code == 1 and "parentheses open" in output, output


def test_empty_file_fails():
    code, output, written = run_script("")
    assert code == 1 and "no CELL entry" in output, output


def test_missing_file_fails():
    with tempfile.TemporaryDirectory() as folder:
        result = subprocess.run([sys.executable, str(SCRIPT), str(pathlib.Path(folder) / "none.sdf"),
                                 str(pathlib.Path(folder) / "out.sdf")], capture_output=True, text=True, check=False)
    assert result.returncode == 1 and "cannot read" in result.stderr, result.stderr


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_sdf_pulse_limits: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_sdf_pulse_limits: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
