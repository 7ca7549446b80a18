#!/usr/bin/env python3
"""Timing model check on its test model."""

import pathlib
import re
import shutil
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "liberty"
SCRIPT = ROOT / "scripts" / "check_liberty.py"
MODEL = "fxs_top_hi_SS.lib"
TIMING = "hi_SS.tsv"


def run(*arguments):
    result = subprocess.run([sys.executable, str(SCRIPT), *arguments], capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def check(folder):
    """Sample the model, then compare it with the timing figures."""
    code, output = run("sample", "--lib", str(folder / MODEL), "--mode", "hi", "--arcs", str(folder / "arcs.tsv"))
    if code != 0:
        return code, output
    code, compared = run("compare", "--lib", str(folder / MODEL), "--mode", "hi", "--arcs", str(folder / "arcs.tsv"),
                         "--timing", str(folder / TIMING))
    return code, output + compared


def edit(path, old, new):
    content = path.read_text()
    assert old in content, f"{old!r} not in {path.name}"
    path.write_text(content.replace(old, new, 1))


def drop_hold(folder):
    """Rename the hold group of in_data[0], so that the model lacks that arc."""
    edit(folder / MODEL, "timing_type : hold_rising;", "timing_type : removal_rising;")


def drop_early_output(folder):
    edit(folder / MODEL, '        sdf_cond : "1\'b1";\n', "")


def shift_setup(folder):
    edit(folder / TIMING, "setup\tin_data[0]\tclk_hi\tfall\t-89.133", "setup\tin_data[0]\tclk_hi\tfall\t-87.133")


def shift_tree(folder):
    edit(folder / TIMING, "tree_max\tclk_hi\tclk_hi\trise\t454.000", "tree_max\tclk_hi\tclk_hi\trise\t452.900")


def unread_line(folder):
    edit(folder / TIMING, "hold\tin_data[0]\tclk_hi\trise\t231.333", "hold\tin_data[0]\tclk_hi\trise\tslack")


def short_line(folder):
    with open(folder / TIMING, "a") as stream:
        stream.write("setup in_data[0] clk_hi rise -109.5\n")


def lost_figure(folder):
    edit(folder / TIMING, "output_early\tout_data[0]\tclk_hi\tfall\t503.000\tout_data[0]\n", "")


def empty_timing(folder):
    (folder / TIMING).write_text("")


def missing_model(folder):
    (folder / MODEL).unlink()


def undefined_template(folder):
    edit(folder / MODEL, "cell_rise(template_3)", "cell_rise(template_9)")


def short_table(folder):
    edit(folder / MODEL, 'values("450,452,458");', 'values("450,452");')


# Each fault, and the words that the failing check must print
FAULTS = {
    "missing hold arc": (drop_hold, "hold_rising groups, not one"),
    "no early output group": (drop_early_output, "rising_edge groups, not one"),
    "setup 2 ps off": (shift_setup, "setup fall in_data[0] (clk_hi): model -89.33 ps, timing -87.13 ps"),
    "tree 1.1 ps off": (shift_tree, "tree_max rise clk_hi (clk_hi): model 454.00 ps"),
    "unread figure": (unread_line, "has no number"),
    "short figure line": (short_line, "is not a figure"),
    "lost figure": (lost_figure, "the block's timing gives no figure"),
    "empty timing table": (empty_timing, "is empty"),
    "missing model": (missing_model, "is missing"),
    "undefined template": (undefined_template, "template_9, which is not defined"),
    "short table": (short_table, "holds 2 values"),
}


def test_good_model_passes():
    with tempfile.TemporaryDirectory() as scratch:
        folder = pathlib.Path(scratch)
        shutil.copytree(CASES, folder, dirs_exist_ok=True)
        code, output = check(folder)
    assert code == 0, output
    assert re.search(r"12 arcs, tolerance", output), output
    assert "ok, largest difference 0.50 ps" in output, output


def test_each_fault_fails():
    for fault, (damage, words) in FAULTS.items():
        with tempfile.TemporaryDirectory() as scratch:
            folder = pathlib.Path(scratch)
            shutil.copytree(CASES, folder, dirs_exist_ok=True)
            damage(folder)
            code, output = check(folder)
        assert code == 1, f"{fault}: exit {code}\n{output}"
        assert words in output, f"{fault}: {words!r} not printed\n{output}"
        print(f"test_check_liberty: {fault}: fails")


def main():
    tests = [test_good_model_passes, test_each_fault_fails]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_check_liberty: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_check_liberty: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
