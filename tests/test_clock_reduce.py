#!/usr/bin/env python3
"""Clock gate copy merge on its test netlists."""

import os
import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases" / "clock_reduce"
SCRIPT = ROOT / "scripts" / "clock_reduce.py"
sys.path.insert(0, str(ROOT / "scripts"))
from clock_reduce import Netlist  # noqa: E402

LIB_DIR = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lib" / "NLDM"
LIBS = [LIB_DIR / "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib", LIB_DIR / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz",
        LIB_DIR / "asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz"]
GOOD = (CASES / "final.v").read_text()


def reduce(text, folder, *options):
    netlist = folder / "final.v"
    netlist.write_text(text)
    command = [sys.executable, str(SCRIPT), str(netlist), "--reference", str(CASES / "reference.v"),
               "--liberty", *map(str, LIBS), *options]
    result = subprocess.run(command, capture_output=True, text=True, check=False)
    return result.returncode, result.stdout, result.stderr


def changed(old, new):
    assert old in GOOD, f"{old!r} not in final.v"
    return GOOD.replace(old, new, 1)


COPIES = ("--copies", r"clkgate_copy_\d+")
TRUNK = ("--trunk", r"clktrunk_\d+_\d+")

# Netlists that the merge must refuse, each with a word of its message
BAD = {
    "copy on another enable": (changed(".ENA(copy_enable)", ".ENA(other_enable)"), COPIES, "differ at ENA"),
    "copy enable of another function": (changed(".B(y_n),\n    .Y(copy_enable)", ".B(y),\n    .Y(copy_enable)"),
                                        COPIES, "differ at ENA"),
    "copy enable through one inverter": (changed(".ENA(copy_enable)", ".ENA(x_n)"), COPIES, "differ at ENA"),
    "copy on another test input": (changed(".SE(se_buffered)", ".SE(other_enable)"), COPIES, "differ at SE"),
    "copy on the inverted clock": (changed(".CLK(trunk_1),\n    .ENA(copy_enable)", ".CLK(trunk_0),\n    .ENA(copy_enable)"),
                                   COPIES, "differ at CLK"),
    "copy clocks registers of two gates": (changed(".CLK(other_gated),\n    .D(d3)", ".CLK(copy_gated),\n    .D(d3)"),
                                           COPIES, "2 gates"),
    "register on an odd trunk net": (changed(".CLK(trunk_1),\n    .D(d2)", ".CLK(trunk_0),\n    .D(d2)"),
                                     TRUNK, "inverts the clock"),
    "unknown cell": (changed("BUFx2_ASAP7_75t_R se_buffer", "BUFx2_UNKNOWN se_buffer"), COPIES, "no library has"),
}


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as temporary:
        folder = pathlib.Path(temporary)

        # Merge the copy of the good netlist
        print("test_clock_reduce: good netlist")
        code, text, log = reduce(GOOD, folder, *COPIES, *TRUNK)
        netlist = Netlist(text) if code == 0 else None
        if netlist is None:
            print(f"  FAIL: exit {code}: {log.strip()}")
            failures += 1
        else:
            gate_net = netlist.instances["\\u_unit.u_gate.u_cell"][1]["GCLK"]
            register_clock = netlist.instances["\\u_unit.r1$_DFF_P_"][1]["CLK"]
            clock_pins = {netlist.instances[name][1]["CLK"] for name in netlist.instances
                          if "CLK" in netlist.instances[name][1] and name.startswith("\\u_unit.u_gate")}
            if "clkgate_copy_0" in netlist.instances or register_clock != gate_net:
                print(f"  FAIL: r1 is clocked by {register_clock}, not by the gate's {gate_net}")
                failures += 1
            elif any(name.startswith("clktrunk_") for name in netlist.instances) or clock_pins != {"clk"}:
                print(f"  FAIL: the trunk is left, the gate is clocked by {clock_pins}")
                failures += 1
            else:
                print(f"  ok: {log.strip().splitlines()[-1]}")

        # Refuse every bad netlist
        for name, (text, options, word) in BAD.items():
            print(f"test_clock_reduce: {name}")
            code, text, log = reduce(text, folder, *options)
            if code == 0 or word not in log:
                print(f"  FAIL: exit {code}, wanted a refusal with '{word}': {log.strip()}")
                failures += 1
            else:
                print(f"  ok: {log.strip().splitlines()[-1]}")

    if failures:
        print(f"test_clock_reduce: FAIL, {failures} cases")
        return 1
    print(f"test_clock_reduce: PASS, {len(BAD) + 1} cases")
    return 0


sys.exit(main())
