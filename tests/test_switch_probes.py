#!/usr/bin/env python3
"""Switching probe script on its test inputs."""

import pathlib
import re
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "switch_probes"
SCRIPT = ROOT / "scripts" / "switch_probes.py"
SPARE_COMBINE = """ NAND2x2_ASAP7_75t_R spare_nand (.A(test_a_n),
    .B(test_b_n),
    .Y(spare_clk));
 DFFHQNx1_ASAP7_75t_R \\u_core.r4$_DFF_P_  (.CLK(spare_clk),
    .D(d),
    .QN(r4_n));
endmodule"""


def changed(name, old, new):
    text = (CASES / name).read_text()
    assert old in text, f"{old!r} not in {name}"
    return text.replace(old, new, 1)


def run_script(netlist=None, clock=None, stage=None, stage_missing=False):
    """Run the script with some inputs replaced, and return its exit code, output and include."""
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        paths = {}
        for key, name, text in (("netlist", "fxs_top.v", netlist), ("clock", "clock.csv", clock),
                                ("stage", "stage.csv", stage)):
            paths[key] = CASES / name
            if text is not None:
                paths[key] = folder / name
                paths[key].write_text(text)
        if stage_missing:
            paths["stage"] = folder / "missing.csv"
        out = folder / "switch_probes.svh"
        command = [sys.executable, str(SCRIPT), "--netlist", str(paths["netlist"]), "--clock-csv",
                   str(paths["clock"]), "--stage-csv", str(paths["stage"]), "--out", str(out)]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        include = out.read_text() if out.exists() else ""
    return result.returncode, result.stdout + result.stderr, include


def probes_of(include):
    names = re.search(r"PROBE_NAMES\[PROBES\] = '\{(.*)\};", include).group(1)
    pins = re.search(r"PROBE_PINS\[PROBES\] = '\{(.*)\};", include).group(1)
    return dict(zip(re.findall(r'"([^"]*)"', names), re.findall(r'"([^"]*)"', pins)))


def test_good_inputs_give_every_probe():
    code, output, include = run_script()
    assert code == 0, output
    assert probes_of(include) == {
        "core_clk": "u_clock.u_test_mux.u_combine.g_nand.u_nand/Y",
        "clktrunk_1_0": "clktrunk_1_0/Y",
        "clktrunk_pair_0_a": "clktrunk_pair_0_a/Y",
        "lowest_tap": "clktrunk_3_1/Y",
        "highest_tap": "clktrunk_3_0/Y",
        "least_high_gated": "u_core.r1$_DFF_P_/CLK",
        "least_high_free": "u_core.r0$_DFF_P_/CLK",
        "least_low_gated": "u_core.r3$_DFF_P_/CLK",
        "least_low_free": "u_core.r2$_DFF_P_/CLK",
    }, include
    assert list(probes_of(include))[0] == "core_clk", include
    assert "force dut.clkgate_copy_0.ENA = 1'b1;" in include, include


def test_second_combine_fails():
    code, output, include = run_script(netlist=changed("fxs_top.v", "endmodule", SPARE_COMBINE))
    assert code == 1 and "2 tree sources reach" in output and "spare_nand/Y" in output, output
    assert include == "", include


def test_combine_without_scan_clock_fails():
    netlist = changed("fxs_top.v", "u_inv_b  (.A(test_b),", "u_inv_b  (.A(running_test_b_n),")
    code, output, include = run_script(netlist=netlist)
    assert code == 1 and "0 tree sources reach" in output, output


def test_missing_clock_port_fails():
    netlist = changed("fxs_top.v", " input scan_clk;\n", "")
    code, output, include = run_script(netlist=netlist)
    assert code == 1 and "no input port scan_clk" in output, output


def test_stage_table_without_taps_fails():
    stage = "".join(line for line in (CASES / "stage.csv").read_text().splitlines(keepends=True)
                    if ",tap," not in line)
    code, output, include = run_script(stage=stage)
    assert code == 1 and "no tap rows" in output, output


def test_stage_table_of_another_header_fails():
    code, output, include = run_script(stage=changed("stage.csv", ",low_ps,judged", ",low_ps"))
    assert code == 1 and "wanted path,index,kind" in output, output


def test_missing_stage_table_fails():
    code, output, include = run_script(stage_missing=True)
    assert code == 1 and "cannot read the stage table" in output, output


def test_tap_above_the_last_level_fails():
    code, output, include = run_script(stage=changed("stage.csv", "tap,clktrunk_3_0/Y", "tap,clktrunk_2_0/Y"))
    assert code == 1 and "not a cell of the trunk's last level" in output, output


def test_tap_off_the_netlist_fails():
    code, output, include = run_script(stage=changed("stage.csv", "tap,clktrunk_3_0/Y", "tap,clktrunk_3_5/Y"))
    assert code == 1 and "not an output pin of the netlist" in output, output


def test_tap_without_phase_fails():
    code, output, include = run_script(stage=changed("stage.csv", ",351.08,", ",,"))
    assert code == 1 and "has no high phase" in output, output


def test_tap_path_through_logic_fails():
    netlist = changed("fxs_top.v", "INVx4_ASAP7_75t_R clktrunk_pair_0_b (.A(clktrunk_pair_net_0_a),",
                      "NAND2x1_ASAP7_75t_R clktrunk_pair_0_b (.A(clktrunk_pair_net_0_a), .B(one),")
    code, output, include = run_script(netlist=netlist)
    assert code == 1 and "not a buffer or inverter" in output, output


def test_clock_report_without_gated_sinks_fails():
    clock = "".join(line for line in (CASES / "clock.csv").read_text().splitlines(keepends=True)
                    if ",register,1," not in line)
    code, output, include = run_script(clock=clock)
    assert code == 1 and "no gated sink" in output, output


def main():
    tests = [value for name, value in globals().items() if name.startswith("test_")]
    passed = 0
    for test in tests:
        try:
            test()
        except AssertionError as fault:
            print(f"test_switch_probes: {test.__name__}: FAIL\n{fault}")
            continue
        passed += 1
        print(f"test_switch_probes: {test.__name__}: ok")
    print(f"{passed} passed, {len(tests) - passed} failed")
    return 0 if passed == len(tests) else 1


if __name__ == "__main__":
    sys.exit(main())
