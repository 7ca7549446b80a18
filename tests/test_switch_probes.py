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


def run_script(netlist=None, clock=None, stage=None, stage_missing=False, corners=None):
    """Run the script with some inputs replaced, and return its exit code, output and include.

    corners maps a corner name to its stage and clock table texts, None
    for the case files; without it the case files stand for one corner.
    """
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        netlist_path = CASES / "fxs_top.v"
        if netlist is not None:
            netlist_path = folder / "fxs_top.v"
            netlist_path.write_text(netlist)
        if corners is None:
            corners = {"slow": (stage, clock)}
        command = [sys.executable, str(SCRIPT), "--netlist", str(netlist_path)]
        for corner, (stage_text, clock_text) in corners.items():
            paths = []
            for name, text in ((f"stage_{corner}.csv", stage_text), (f"clock_{corner}.csv", clock_text)):
                path = CASES / name.replace(f"_{corner}", "")
                if text is not None:
                    path = folder / name
                    path.write_text(text)
                paths.append(str(path))
            if stage_missing:
                paths[0] = str(folder / "missing.csv")
            command += ["--corner", corner] + paths
        out = folder / "switch_probes.svh"
        command += ["--out", str(out)]
        result = subprocess.run(command, capture_output=True, text=True, check=False)
        include = out.read_text() if out.exists() else ""
    return result.returncode, result.stdout + result.stderr, include


def probes_of(include, kind="PROBE"):
    names = re.search(kind + r"_NAMES\[" + kind + r"S\] = '\{(.*)\};", include).group(1)
    assigned = re.findall(r"assign " + kind.lower() + r"\[\d+\] = (.*);", include)
    return dict(zip(re.findall(r'"([^"]*)"', names), assigned))


def test_good_inputs_give_every_probe():
    code, output, include = run_script()
    assert code == 0, output
    assert probes_of(include) == {
        "core_clk": "dut.\\u_clock.u_test_mux.u_combine.g_nand.u_nand .Y",
        "rate_mux_nor_inverted": "~dut.\\u_clock.u_rate_mux.u_combine.g_nor.u_nor .Y",
        "rate_mux_inv": "dut.\\u_clock.u_rate_mux.u_combine.g_nor.u_inv .Y",
        "clktrunk_1_0": "dut.clktrunk_1_0.Y",
        "clktrunk_pair_0_a": "dut.clktrunk_pair_0_a.Y",
        "lowest_tap_slow": "dut.clktrunk_3_1.Y",
        "highest_tap_slow": "dut.clktrunk_3_0.Y",
        "least_high_gated_slow": "dut.\\u_core.r1$_DFF_P_ .CLK",
        "least_high_free_slow": "dut.\\u_core.r0$_DFF_P_ .CLK",
        "least_low_gated_slow": "dut.\\u_core.r3$_DFF_P_ .CLK",
        "least_low_free_slow": "dut.\\u_core.r2$_DFF_P_ .CLK",
    }, include
    assert list(probes_of(include))[0] == "core_clk", include
    assert "force dut.clkgate_copy_0.ENA = 1'b1;" in include, include


def test_mux_chain_sides_in_clock_sense():
    code, output, include = run_script()
    assert code == 0, output
    assert probes_of(include, "SIDE") == {
        "rate_mux_gate_a": "dut.\\u_clock.u_rate_mux.u_gate_a.u_cell .GCLK",
        "rate_mux_gate_b": "dut.\\u_clock.u_rate_mux.u_gate_b.u_cell .GCLK",
        "test_mux_gate_a": "dut.\\u_clock.u_test_mux.u_gate_a.u_cell .GCLK",
        "test_mux_gate_b": "dut.\\u_clock.u_test_mux.u_gate_b.u_cell .GCLK",
        "test_mux_inv_a_inverted": "~dut.\\u_clock.u_test_mux.u_combine.g_nand.u_inv_a .Y",
        "test_mux_inv_b_inverted": "~dut.\\u_clock.u_test_mux.u_combine.g_nand.u_inv_b .Y",
    }, include
    assert "error({\"phase \", SIDE_NAMES[s]}" in include, include


def test_port_buffer_is_a_side_probe():
    netlist = changed("fxs_top.v", ".CLK(clk_hi),\n    .ENA(enable_rate_a),", ".CLK(clk_hi_buffered),\n    .ENA(enable_rate_a),")
    netlist = netlist.replace("endmodule", " BUFx6f_ASAP7_75t_R clk_hi_port_buffer (.A(clk_hi),\n    .Y(clk_hi_buffered));\n"
                              "endmodule", 1)
    code, output, include = run_script(netlist=netlist)
    assert code == 0, output
    assert probes_of(include, "SIDE")["clk_hi_port_buffer"] == "dut.clk_hi_port_buffer.Y", include


def test_mux_chain_cell_of_unknown_sense_fails():
    netlist = changed("fxs_top.v", "NOR2x2_ASAP7_75t_R \\u_clock.u_rate_mux.u_combine.g_nor.u_nor ",
                      "XOR2x2_ASAP7_75t_R \\u_clock.u_rate_mux.u_combine.g_nor.u_nor ")
    code, output, include = run_script(netlist=netlist)
    assert code == 1 and "inverts or not" in output, output
    assert include == "", include


def test_mux_gate_off_the_chain_fails():
    netlist = changed("fxs_top.v", "u_nor  (.A(rate_a),\n    .B(rate_b),", "u_nor  (.A(rate_a),\n    .B(clk_lo),")
    code, output, include = run_script(netlist=netlist)
    assert code == 1 and "is not on the mux chain" in output, output


def test_corners_share_one_probe_set():
    stage = (CASES / "stage.csv").read_text()
    clock = (CASES / "clock.csv").read_text()
    swapped = stage.replace("tap,clktrunk_3_0/Y", "tap,clktrunk_3_X/Y").replace(
        "tap,clktrunk_3_1/Y", "tap,clktrunk_3_0/Y").replace("tap,clktrunk_3_X/Y", "tap,clktrunk_3_1/Y")
    assert swapped != stage
    code, output, include = run_script(corners={"slow": (None, None), "typical": (stage, clock),
                                                "fast": (swapped, clock)})
    assert code == 0, output
    probes = probes_of(include)
    assert probes["lowest_tap_slow"] == "dut.clktrunk_3_1.Y" and probes["highest_tap_slow"] == "dut.clktrunk_3_0.Y", include
    assert not any(name.endswith(("_typical", "_fast")) for name in probes), include
    assert "lowest_tap_slow is also lowest_tap_typical, highest_tap_fast" in output, output


def test_missing_clock_report_of_one_corner_fails():
    code, output, include = run_script(corners={"slow": (None, None), "fast": (None, "")})
    assert code == 1 and "no sink arrivals" in output, output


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
