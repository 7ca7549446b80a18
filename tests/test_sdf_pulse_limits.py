#!/usr/bin/env python3
"""SDF pulse limit script on its test inputs."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASE = ROOT / "tests" / "cases" / "sdf_pulse" / "cells.sdf"
SCRIPT = ROOT / "scripts" / "sdf_pulse_limits.py"


def run_script(text=None):
    """Run the script on the case or on a given text, and return its exit code, output and SDF."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        source = CASE
        if text is not None:
            source = folder / "in.sdf"
            source.write_text(text)
        out = folder / "out.sdf"
        result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(out)], capture_output=True, text=True,
                                check=False)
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
