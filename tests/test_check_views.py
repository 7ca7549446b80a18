#!/usr/bin/env python3
"""View check on its test views."""

import pathlib
import re
import shutil
import struct
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "views"
PORTS = ["clk_hi", "rst_n", "in_data[0]", "in_data[1]", "out_data[0]", "out_data[1]"]


def record(kind, payload=b""):
    if len(payload) % 2:
        payload += b"\0"
    return struct.pack(">HH", len(payload) + 4, kind) + payload


def text(value):
    return value.encode()


def write_gds(path, top, labels):
    """A small GDS library: a leaf cell, and the top with one reference to it and its port labels."""
    stamp = struct.pack(">12h", *([0] * 12))
    data = record(0x0002, struct.pack(">h", 600)) + record(0x0102, stamp) + record(0x0206, text("views"))
    data += record(0x0305, bytes(16))
    data += record(0x0502, stamp) + record(0x0606, text("INVx1_ASAP7_75t_R")) + record(0x0700)
    data += record(0x0502, stamp) + record(0x0606, text(top))
    data += record(0x0A00) + record(0x1206, text("INVx1_ASAP7_75t_R")) + record(0x1003, struct.pack(">2i", 0, 0))
    data += record(0x1100)
    for index, name in enumerate(labels):
        data += record(0x0C00) + record(0x0D02, struct.pack(">h", 50)) + record(0x1602, struct.pack(">h", 2))
        data += record(0x1003, struct.pack(">2i", 1000 * index, 0)) + record(0x1906, text(name)) + record(0x1100)
    data += record(0x0700) + record(0x0400)
    path.write_bytes(data)


def good_views(folder):
    shutil.copytree(CASES, folder, dirs_exist_ok=True)
    write_gds(folder / "fxs_top.gds", "fxs_top", PORTS + ["VDD", "VSS"])


def edit(path, old, new):
    content = path.read_text()
    assert old in content, f"{old!r} not in {path.name}"
    path.write_text(content.replace(old, new, 1))


def run_check(folder):
    command = [sys.executable, str(ROOT / "scripts" / "check_views.py"), "--views", str(folder),
               "--corners", "SS", "FF", "--modes", "hi"]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    failed = set(re.findall(r"^check_views: (\S+): FAIL", result.stdout, re.M))
    return result.returncode, failed, result.stdout


def rename_lef_pin(views):
    edit(views / "fxs_top.lef", "PIN in_data[1]", "PIN in_data[2]")
    edit(views / "fxs_top.lef", "END in_data[1]", "END in_data[2]")


def mix_corners(views):
    shutil.copy(views / "fxs_top_hi_SS.lib", views / "fxs_top_hi_FF.lib")
    edit(views / "fxs_top_hi_FF.lib", "fxs_top_hi_SS", "fxs_top_hi_FF")


# Each fault, and the checks that must fail on it
FAULTS = {
    "missing abstract": (lambda views: (views / "fxs_top.lef").unlink(), {"lef"}),
    "empty timing model": (lambda views: (views / "fxs_top_hi_FF.lib").write_text(""), {"lib_hi_FF"}),
    "renamed LEF pin": (rename_lef_pin, {"lef"}),
    "output turned input": (lambda views: edit(views / "fxs_top.lef", "PIN out_data[0]\n    DIRECTION OUTPUT",
                                               "PIN out_data[0]\n    DIRECTION INPUT"), {"lef"}),
    "wrong Liberty cell": (lambda views: edit(views / "fxs_top_hi_SS.lib", 'cell ("fxs_top")', 'cell ("fxs_core")'),
                           {"lib_hi_SS"}),
    "corners mixed": (mix_corners, {"corners_hi"}),
    "SPEF port lost": (lambda views: edit(views / "fxs_top_SS.spef", "*6 O\n", ""), {"spef_SS"}),
    "wrong GDS top": (lambda views: write_gds(views / "fxs_top.gds", "fxs_core", PORTS), {"gds"}),
    "GDS label lost": (lambda views: write_gds(views / "fxs_top.gds", "fxs_top", PORTS[1:]), {"gds"}),
    "unknown SDC port": (lambda views: edit(views / "sdc" / "fxs_hi.sdc", "out_data*", "out_bus*"), {"sdc_fxs_hi"}),
    "supply lost": (lambda views: edit(views / "fxs_top_pg.v", " inout VSS;\n", ""), {"netlist_pg"}),
    "pin table lost a pin": (lambda views: edit(views / "fxs_top_pins.csv", "rst_n,input,south,M5,2.000,0.096\n", ""),
                             {"pins"}),
    "missing netlist": (lambda views: (views / "fxs_top.v").unlink(), {"netlist"}),
}


def test_good_views_pass():
    with tempfile.TemporaryDirectory() as scratch:
        views = pathlib.Path(scratch) / "views"
        good_views(views)
        code, failed, output = run_check(views)
    assert code == 0 and not failed, output
    assert "12 passed, 0 failed" in output, output


def test_each_fault_fails():
    for fault, (damage, expected) in FAULTS.items():
        with tempfile.TemporaryDirectory() as scratch:
            views = pathlib.Path(scratch) / "views"
            good_views(views)
            damage(views)
            code, failed, output = run_check(views)
        assert code == 1, f"{fault}: exit {code}\n{output}"
        assert failed == expected, f"{fault}: failed {sorted(failed)}, wanted {sorted(expected)}\n{output}"
        print(f"test_check_views: {fault}: fails {', '.join(sorted(failed))}")


def main():
    tests = [test_good_views_pass, test_each_fault_fails]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_check_views: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_check_views: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
