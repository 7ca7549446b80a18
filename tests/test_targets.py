#!/usr/bin/env python3
"""Target check on its test inputs."""

import os
import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "targets"
MTIME = 1798000000
MODES = {"hi": "clk_hi", "lo": "clk_lo"}
CORNERS = ("slow", "fast", "typical")


def write_reports(folder, database, change=None, skip=None):
    """Write a clock report for each mode and corner, with one figure changed in one of them."""
    template = (CASES / "clock_report.txt").read_text()
    for mode, clock in MODES.items():
        for corner in CORNERS:
            if skip == (mode, corner):
                continue
            text = template.format(mode=mode, corner=corner, clock=clock, database=database, mtime=MTIME)
            if change and change[0] == (mode, corner):
                text = change[1](text)
            (folder / f"{mode}_{corner}.txt").write_text(text)


def set_figure(name, value):
    return lambda text: re.sub(rf"(figure={name} value=)\S+", rf"\g<1>{value}", text)


def long_chain_def(flops):
    """A layout with one chain of the given number of flops."""
    components = [f"    - u_core.q\\[{i}\\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;" for i in range(flops)]
    components.append("    - scan_out_0_buffer BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;")
    nets = [f"    - scan_in[0] ( PIN scan_in[0] ) ( u_core.q\\[0\\]$_DFF_P_ SI ) + USE SIGNAL ;"]
    for i in range(flops - 1):
        nets.append(f"    - n{i} ( u_core.q\\[{i}\\]$_DFF_P_ QN ) ( u_core.q\\[{i + 1}\\]$_DFF_P_ SI ) + USE SIGNAL ;")
    nets.append(f"    - n{flops} ( u_core.q\\[{flops - 1}\\]$_DFF_P_ QN ) ( scan_out_0_buffer A ) + USE SIGNAL ;")
    nets.append("    - scan_out[0] ( PIN scan_out[0] ) ( scan_out_0_buffer Y ) + USE SIGNAL ;")
    return "\n".join(["VERSION 5.8 ;", "DESIGN fxs_top ;", "UNITS DISTANCE MICRONS 1000 ;",
                      "DIEAREA ( 0 0 ) ( 44320 104320 ) ;",
                      f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
                      f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN", ""])


def run_check(change=None, skip=None, layout=None, config=None, sdc="mode.sdc", mtime=MTIME, database=True):
    """Run the check on the test inputs with one fault put in, and return its exit code, failed rows and output."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        database_file = folder / "final.odb"
        if database:
            database_file.write_text("")
            os.utime(database_file, (mtime, mtime))
        write_reports(folder, database_file, change, skip)
        layout_file = CASES / "layout.def"
        if layout is not None:
            layout_file = folder / "layout.def"
            if layout != "missing":
                layout_file.write_text(layout)
        config_file = CASES / "config.mk"
        if config is not None:
            config_file = folder / "config.mk"
            config_file.write_text(config)
        command = [sys.executable, str(ROOT / "scripts" / "targets.py"), "--clock-dir", str(folder),
                   "--database", str(database_file), "--def", str(layout_file), "--config", str(config_file),
                   "--sdc", f"tests/cases/targets/{sdc}"]
        result = subprocess.run(command, capture_output=True, text=True, check=False, cwd=ROOT)
    failed = set(re.findall(r"^(\S.*?)\s{2,}.*\sFAIL$", result.stdout, re.M))
    return result.returncode, failed, result.stdout


def good_layout():
    return (CASES / "layout.def").read_text()


def test_good_inputs_pass():
    code, failed, output = run_check()
    assert code == 0 and not failed, output
    assert "0 failed" in output and "2 chains of 2 to 2 flops, 4 of 4 scan flops" in output, output
    assert "9.1% (1 of 11)" in output and "none in the SDC" in output, output


def test_skew_over_limit_fails():
    code, failed, output = run_check(change=(("lo", "fast"), set_figure("skew_ps", "60.50")))
    assert code == 1 and failed == {"clock skew, lo (ps)"}, output


def test_insertion_over_limit_fails():
    code, failed, output = run_check(change=(("hi", "slow"), set_figure("insertion_max_ps", "450.20")))
    assert code == 1 and failed == {"insertion delay, hi (ps)"}, output


def test_short_high_phase_fails():
    code, failed, output = run_check(change=(("hi", "typical"), set_figure("high_phase_min_ps", "349.90")))
    assert code == 1 and failed == {"core_clk high phase, hi (ps)"}, output


def test_short_low_phase_fails():
    code, failed, output = run_check(change=(("lo", "slow"), set_figure("low_phase_min_ps", "340.00")))
    assert code == 1 and failed == {"core_clk low phase, lo (ps)"}, output


def test_clock_slew_held_to_the_constraints():
    code, failed, output = run_check(sdc="mode_slew.sdc")
    assert code == 0 and "<= 60" in output, output
    code, failed, output = run_check(sdc="mode_slew.sdc",
                                     change=(("hi", "slow"), set_figure("clock_slew_max_ps", "61.00")))
    assert code == 1 and failed == {"clock tree slew, hi (ps)"}, output


def test_clock_pin_off_the_tree_fails():
    code, failed, output = run_check(change=(("hi", "fast"), lambda text: text.replace("off_tree=0", "off_tree=2")))
    assert code == 1 and failed == {"tree sinks"}, output


def test_missing_report_fails():
    code, failed, output = run_check(skip=("lo", "typical"))
    assert code == 1 and failed == {"clock figures"} and "lo_typical.txt is missing" in output, output


def test_unfinished_report_fails():
    code, failed, output = run_check(change=(("lo", "slow"), lambda text: text.split("figure=end")[0].rsplit("\n", 1)[0]))
    assert code == 1 and failed == {"clock figures"} and "unfinished" in output, output


def test_unparsed_line_fails():
    code, failed, output = run_check(change=(("hi", "slow"), lambda text: text + "Error: clock_report.tcl, 51\n"))
    assert code == 1 and failed == {"clock figures"} and "unparsed line" in output, output


def test_report_of_another_database_fails():
    code, failed, output = run_check(mtime=MTIME + 60)
    assert code == 1 and failed == {"clock figures"} and "run the clock report again" in output, output
    code, failed, output = run_check(database=False)
    assert code == 1 and failed == {"clock figures"} and "is missing" in output, output


def test_slvt_share_over_limit_fails():
    layout = good_layout().replace("SDFHx1_ASAP7_75t_R", "SDFHx1_ASAP7_75t_SL")
    code, failed, output = run_check(layout=layout)
    assert code == 1 and failed == {"SLVT share of cells"} and "45.5% (5 of 11)" in output, output


def test_long_chain_fails():
    code, failed, output = run_check(layout=long_chain_def(1000))
    assert code == 0 and "1 chains of 1000 to 1000 flops" in output, output
    code, failed, output = run_check(layout=long_chain_def(1001))
    assert code == 1 and failed == {"scan chain length (flops)"} and "holds 1001 flops" in output, output


def test_broken_chain_fails():
    layout = good_layout().replace("( hold1 Y ) ( u_core.r\\[1\\]$_DFF_P_ SI )", "( hold1 Y )")
    code, failed, output = run_check(layout=layout)
    assert code == 1 and failed == {"scan chain length (flops)"} and "reaches 0 scan inputs" in output, output


def test_missing_or_empty_layout_fails():
    code, failed, output = run_check(layout="missing")
    assert code == 1 and failed == {"layout targets"} and "is missing" in output, output
    code, failed, output = run_check(layout="")
    assert code == 1 and failed == {"layout targets"} and "no die, components or nets" in output, output


def test_settings_without_core_fail():
    code, failed, output = run_check(config="export DIE_AREA = 0 0 44.32 104.32\n")
    assert code == 1 and failed == {"layout targets"} and "CORE_AREA is unset" in output, output


def test_settings_of_another_outline_fail():
    config = "export DIE_AREA = 0 0 577.152 131.49\nexport CORE_AREA = 2.16 2.16 574.992 129.33\n"
    code, failed, output = run_check(config=config)
    assert code == 1 and failed == {"layout targets"} and "is not DIE_AREA" in output, output


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_targets: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_targets: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
