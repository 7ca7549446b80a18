#!/usr/bin/env python3
"""Stage table check on its test tables."""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
PERIODS = {"hi": 709.0, "lo": 943.0}
CORNERS = ("slow", "typical", "fast")
TAPS = [f"clktrunk_5_{index}" for index in range(16)]
HEADER = "path,index,kind,pin,cell,polarity,slew_in_ps,delay_rise_ps,delay_fall_ps,shift_ps,high_ps,low_ps,judged"


def row(path, index, kind, pin, cell, polarity, high, period, judged=None):
    if judged is None:
        judged = "yes" if polarity == "same" and kind not in ("port", "portbuf", "mux") else "no"
    return (f"{path},{index},{kind},{pin},{cell},{polarity},20.00,15.00,15.00,0.00,{high:.2f},"
            f"{period - high:.2f},{judged}")


def good_table(mode):
    """A table of 16 taps whose pins all carry 352 ps of high phase in hi, 469 ps in lo."""
    period = PERIODS[mode]
    high = period / 2.0 - 2.5
    lines = [HEADER]
    root = [("port", "clk_hi", "-", "same"), ("portbuf", "clk_hi_port_buffer/Y", "BUFx6f_ASAP7_75t_SL", "same"),
            ("mux", "u_clock.u_rate_mux.u_gate_a.u_cell/GCLK", "ICGx4DC_ASAP7_75t_SL", "same"),
            ("mux", "u_clock.u_rate_mux.u_combine.g_nor.u_nor/Y", "NOR2x2_ASAP7_75t_SL", "inverted"),
            ("mux", "u_clock.u_rate_mux.u_combine.g_nor.u_inv/Y", "INVx4_ASAP7_75t_SL", "same"),
            ("core", "u_clock.u_test_mux.u_combine.g_nand.u_nand/Y", "NAND2x2_ASAP7_75t_SL", "same")]
    core = root[-1]
    for index, (kind, pin, cell, polarity) in enumerate(root):
        lines.append(row("root", index, kind, pin, cell, polarity, high, period))
    for number, tap in enumerate(TAPS):
        trunk = [core]
        for level in range(5):
            trunk.append(("trunk", f"clktrunk_{level}_{number >> (5 - level)}/Y", "INVx11_ASAP7_75t_SL",
                          "inverted" if level % 2 == 0 else "same"))
        if number % 3 == 0:
            trunk.append(("pair", f"clktrunk_pair_{number}_a/Y", "INVx4_ASAP7_75t_SL", "same"))
            trunk.append(("pair", f"clktrunk_pair_{number}_b/Y", "INVx4_ASAP7_75t_SL", "inverted"))
        trunk.append(("tap", f"{tap}/Y", "INVx11_ASAP7_75t_SL", "same"))
        for index, (kind, pin, cell, polarity) in enumerate(trunk):
            lines.append(row(f"trunk:{tap}", index, kind, pin, cell, polarity, high, period))
        tap_row = trunk[-1]
        below = {
            "high": [tap_row, ("tree", f"clkbuf_leaf_{number}_high/Y", "BUFx12f_ASAP7_75t_SL", "same"),
                     ("gate", f"clkgate_copy_{number}/GCLK", "ICGx8DC_ASAP7_75t_SL", "same"),
                     ("sink", f"u_core.q_{number}_high/CLK", "DFFHQNx1_ASAP7_75t_R", "same")],
            "low": [tap_row, ("macrobuf", f"clkbuf_macro_{number}/Y", "BUFx12f_ASAP7_75t_SL", "same"),
                    ("sink", f"u_core.u_ram_{number}.u_macro/clk", "fakeram_256x128", "same")],
            "worst": [tap_row],
        }
        for name, stages in below.items():
            for index, (kind, pin, cell, polarity) in enumerate(stages):
                lines.append(row(f"{name}:{tap}", index, kind, pin, cell, polarity, high, period))
    return "\n".join(lines) + "\n"


def run_check(change=None, skip=None, bound=None):
    """Run the check on six good tables with one fault put in, and return its exit code and output."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        for mode in PERIODS:
            for corner in CORNERS:
                if skip == (mode, corner):
                    continue
                text = good_table(mode)
                if change and change[0] == (mode, corner):
                    text = change[1](text)
                (folder / f"{mode}_{corner}.csv").write_text(text)
        command = [sys.executable, str(ROOT / "scripts" / "stage_check.py"), "--dir", str(folder)]
        if bound is not None:
            command += ["--bound", str(bound)]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def set_high(pin, high, period=709.0):
    """Give one pin another high phase in every row that names it."""
    def change(text):
        lines = []
        for line in text.splitlines():
            fields = line.split(",")
            if len(fields) == 13 and fields[3] == pin:
                fields[10] = f"{high:.2f}"
                fields[11] = f"{period - high:.2f}"
            lines.append(",".join(fields))
        return "\n".join(lines) + "\n"
    return change


def drop_lines(test):
    return lambda text: "\n".join(line for line in text.splitlines() if not test(line)) + "\n"


def failed(code, output, *phrases):
    lines = output.splitlines()
    return code == 1 and lines and lines[-1].startswith("stage_check: FAIL") \
        and all(phrase in output for phrase in phrases)


def test_good_tables_pass():
    code, output = run_check()
    assert code == 0 and output.splitlines()[-1].startswith("stage_check: PASS"), output
    assert "worst high phase 352.00 ps" in output and "margin +2.00 ps to 350 ps" in output, output


def test_short_high_phase_at_a_sink_fails():
    code, output = run_check(change=(("hi", "slow"), set_high("u_core.q_5_high/CLK", 349.9)))
    assert failed(code, output, "u_core.q_5_high/CLK has 349.90 ps of high phase"), output


def test_short_low_phase_at_a_tap_fails():
    code, output = run_check(change=(("hi", "fast"), set_high("clktrunk_5_12/Y", 709.0 - 349.9)))
    assert failed(code, output, "clktrunk_5_12/Y has 349.90 ps of low phase"), output


def test_short_phase_at_an_inverted_pin_is_not_judged():
    code, output = run_check(change=(("lo", "slow"), set_high("clktrunk_0_0/Y", 349.9, 943.0)))
    assert code == 0 and "PASS" in output, output


def test_short_phase_above_core_clk_is_not_judged():
    code, output = run_check(change=(("hi", "slow"), set_high("clk_hi_port_buffer/Y", 349.0)))
    assert code == 0 and "PASS" in output, output


def test_phase_at_the_bound_passes():
    code, output = run_check(change=(("hi", "slow"), set_high("u_core.q_5_high/CLK", 350.0)))
    assert code == 0 and "worst high phase 350.00 ps at u_core.q_5_high/CLK" in output, output


def test_bound_option_is_used():
    code, output = run_check(bound=352)
    assert code == 0 and "margin +0.00 ps to 352 ps" in output, output
    code, output = run_check(bound=352.5)
    assert failed(code, output, "has 352.00 ps of high phase, under 352.5 ps"), output


def test_missing_table_fails():
    code, output = run_check(skip=("lo", "typical"))
    assert failed(code, output, "lo_typical.csv is missing"), output


def test_empty_table_fails():
    code, output = run_check(change=(("hi", "typical"), lambda text: ""))
    assert failed(code, output, "hi_typical.csv is empty"), output
    code, output = run_check(change=(("hi", "typical"), lambda text: HEADER + "\n"))
    assert failed(code, output, "holds a header and no stage"), output


def test_missing_tap_fails():
    code, output = run_check(change=(("lo", "fast"), drop_lines(lambda line: "clktrunk_5_7" in line)))
    assert failed(code, output, "15 taps, wanted 16", "tap clktrunk_5_7 is missing"), output


def test_missing_path_of_a_tap_fails():
    code, output = run_check(change=(("hi", "slow"), drop_lines(lambda line: line.startswith("low:clktrunk_5_3,"))))
    assert failed(code, output, "tap clktrunk_5_3 has no low path"), output


def test_garbled_line_fails():
    code, output = run_check(change=(("hi", "slow"), lambda text: text + "Error: stage_table.tcl, 51\n"))
    assert failed(code, output, "unparsed line"), output
    code, output = run_check(change=(("lo", "slow"), lambda text: text.replace(",469.00,", ",nan,", 1)))
    assert failed(code, output, "a number does not read"), output


def test_wrong_header_fails():
    code, output = run_check(change=(("hi", "fast"), lambda text: text.replace("high_ps,low_ps", "low_ps,high_ps")))
    assert failed(code, output, "header is"), output


def test_mislabelled_judged_column_fails():
    def unjudge(text):
        lines = []
        for line in text.splitlines():
            fields = line.split(",")
            if fields[3] == "clkgate_copy_4/GCLK":
                fields[12] = "no"
            lines.append(",".join(fields))
        return "\n".join(lines) + "\n"
    code, output = run_check(change=(("hi", "slow"), unjudge))
    assert failed(code, output, "clkgate_copy_4/GCLK (gate, same) is judged no, wanted yes"), output


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_stage_check: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_stage_check: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
