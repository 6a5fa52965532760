#!/usr/bin/env python3
"""Run the spare cell checks on the sample level and on copies of it with one fault each."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECKS = HERE.parent.parent / "checks"
BUDGET_UM = 30
TIMEOUT_S = 120


def swap(text, old, new):
    if text.count(old) != 1:
        raise SystemExit(f"FAIL  the fault needs exactly one '{old[:60]}' in the sample")
    return text.replace(old, new)


def shift_x(text, pattern, microns):
    # Moves the matching components east, at the sample's 1000 units a micron
    def move(match):
        return f"{match.group(1)}{int(match.group(2)) + microns * 1000}{match.group(3)}"
    changed, count = re.subn(rf"^(\s*- {pattern} \S+ .*?\( )(-?\d+)( -?\d+ \))", move, text, flags=re.M)
    if count == 0:
        raise SystemExit(f"FAIL  no component matches {pattern}")
    return changed


def drop(text, pattern):
    # Takes components out with their net connections, and mends the count
    lines = text.splitlines(keepends=True)
    kept = [line for line in lines if not re.match(rf"\s*- {pattern} ", line)]
    removed = len(lines) - len(kept)
    if removed == 0:
        raise SystemExit(f"FAIL  no component matches {pattern}")
    text = "".join(kept)
    count = int(re.search(r"^COMPONENTS (\d+) ;", text, re.M).group(1))
    text = re.sub(r"^COMPONENTS \d+ ;", f"COMPONENTS {count - removed} ;", text, flags=re.M)
    return re.sub(rf"\( {pattern} \S+ \) ?", "", text)


def reconnect_def(text, cell, pin, net):
    # Moves one pin to another net, or off every net when net is None
    escaped = re.sub(r"([][])", r"\\\1", cell)
    member = f"( {escaped} {pin} )"
    if text.count(member) != 1:
        raise SystemExit(f"FAIL  the sample's DEF needs exactly one '{member}'")
    text = text.replace(" " + member, "")
    if net is None:
        return text
    changed, count = re.subn(rf"^(    - {re.escape(net)} .*?)( \+ USE)", lambda m: f"{m.group(1)} {member}{m.group(2)}",
                             text, count=1, flags=re.M | re.S)
    if count != 1:
        raise SystemExit(f"FAIL  no net {net} in the sample's DEF")
    return changed


def reconnect_verilog(text, cell, pin, net):
    pattern = re.compile(r"^(\s*\S+\s+\\?" + re.escape(cell) + r"\s+\()(.*?)(\);)", re.M | re.S)
    match = pattern.search(text)
    pins, count = re.subn(rf"\.{pin}\([^()]*\)", f".{pin}({net or ''})", match.group(2)) if match else ("", 0)
    if count != 1:
        raise SystemExit(f"FAIL  no single pin {pin} of {cell} in the sample's netlist")
    return text[:match.start(2)] + pins + text[match.end(2):]


def in_use(moves):
    # DEF and netlist edits that put spares in use, the same in both
    def def_edit(text):
        for cell, pin, net in moves:
            text = reconnect_def(text, cell, pin, net)
        return text

    def verilog_edit(text):
        for cell, pin, net in moves:
            text = reconnect_verilog(text, cell, pin, net)
        return text
    return def_edit, verilog_edit


INV_0 = "g_spare[0].u_group.u_inv"
NAND2_0 = "g_spare[0].u_group.u_nand2"
FLOP_0 = "g_spare[0].u_group.g_ff[0].u_ff"
INV_1 = "g_spare[1].u_group.u_inv"
NAND2_1 = "g_spare[1].u_group.u_nand2"
FLOP_1 = "g_spare[1].u_group.g_ff[0].u_ff"

# name: (check, DEF and netlist edits, texts that the check must print, its exit code)
IN_USE = {
    "used_gate_list": ("list", in_use([(INV_0, "A", "net_first"), ("u_logic", "B", "net_inv_0")]),
                       ("in use: g_spare[0].u_group.u_inv (INVx1_ASAP7_75t_R), A on net_first, Y drives net_inv_0",
                        "1 used, 5 free", "SPARE LIST PASS"), 0),
    "used_gate_reach": ("reach", in_use([(INV_0, "A", "net_first"), ("u_logic", "B", "net_inv_0")]),
                        ("spares in use: 1; free: 5 gates and flops", "SPARE REACH PASS"), 0),
    "used_tie_high": ("list", in_use([(NAND2_0, "A", "net_first"), (NAND2_0, "B", "net_tie_hi_0"), ("u_logic", "B", "net_nand2_0")]),
                      ("in use: g_spare[0].u_group.u_nand2", "SPARE LIST PASS"), 0),
    "used_flop_output": ("list", in_use([("u_logic", "B", "net_spare_0")]),
                         ("in use: g_spare[0].u_group.g_ff[0].u_ff (SDFHx1_ASAP7_75t_R), QN beyond its scan chain",
                          "SPARE LIST PASS"), 0),
    "used_group": ("reach", in_use([(INV_1, "A", "net_middle"), (NAND2_1, "A", "net_middle"), (FLOP_1, "D", "net_middle")]),
                   ("free: 3 gates and flops, 1 of them flops, in 1 of 2 groups", "FAIL  group reach", "FAIL  flop reach"), 1),
    "half_used_group": ("reach", in_use([(FLOP_1, "D", "net_middle")]),
                        ("spares in use: 1;", "PASS  group reach", "FAIL  flop reach"), 1),
    "used_input_open": ("list", in_use([(NAND2_0, "A", "net_first"), (NAND2_0, "B", None), ("u_logic", "B", "net_nand2_0")]),
                        ("FAIL  g_spare[0].u_group.u_nand2 pin B is unconnected",), 1),
}

GROUP_0 = r"g_spare\\\[0\\\]\.u_group\.\S+"
GROUP_1 = r"g_spare\\\[1\\\]\.u_group\.\S+"

# name: (check, DEF edit, netlist edit, text that the check must print)
FAULTS = {
    "group_far": ("reach", lambda text: shift_x(text, GROUP_1, 200), None, "FAIL  group reach"),
    "flop_far": ("reach", lambda text: shift_x(text, r"g_spare\\\[1\\\]\.u_group\.g_ff\\\[0\\\]\.u_ff", 200), None,
                 "FAIL  flop reach"),
    "group_incomplete": ("reach", lambda text: drop(text, r"g_spare\\\[1\\\]\.u_group\.u_nand2"), None,
                         "FAIL  group 1 is not complete: missing u_nand2"),
    "group_missing": ("reach", lambda text: drop(text, GROUP_0), None, "FAIL  missing groups 0 of"),
    "no_spare": ("reach", lambda text: drop(text, r"g_spare\S+"), None, "FAIL  the layout holds no spare cell"),
    "no_register": ("reach", lambda text: drop(text, r"r_\w+"), None, "FAIL  the layout holds no register"),
    "unparsed_component": ("reach", lambda text: swap(text, "( 24984 10260 ) N", "( 24984 10260 N"), None,
                           "unparsed placement of r_middle"),
    "unparsed_net": ("reach", lambda text: swap(text, "( hold_0 Y )", "( hold_0 Y"), None, "unparsed connection of net net_hold"),
    "short_section": ("reach", lambda text: swap(text, "    - net_invert ( u_invert Y ) ( r_last D ) + USE SIGNAL ;\n", ""),
                      None, "NETS declares"),
    "missing_def": ("reach", "missing", None, "FAIL  no DEF"),
    "off_chain": ("list", None,
                  lambda text: swap(swap(text, ".SI(net_hold));", ".SI());"), ".SI(net_spare_0));", ".SI(net_hold));"),
                  "FAIL  g_spare[0].u_group.g_ff[0].u_ff is on no chain"),
    "tie_swapped": ("list", None,
                    lambda text: swap(text, ".B(net_tie_lo_0),\n    .Y(net_nand2_0)", ".B(net_tie_lo_1),\n    .Y(net_nand2_0)"),
                    "not to its own group's g_spare[0].u_group.u_tie_lo"),
    "open_input": ("list", None, lambda text: swap(text, "(.A(net_tie_lo_1),\n    .Y(net_inv_1))", "(.A(),\n    .Y(net_inv_1))"),
                   "FAIL  g_spare[1].u_group.u_inv pin A is unconnected"),
    "constant_input": ("list", None,
                       lambda text: swap(text, ".B(net_tie_lo_1),\n    .Y(net_nand2_1)", ".B(1'b0),\n    .Y(net_nand2_1)"),
                       "pin B is tied to the constant 1'b0"),
    "scan_enable_tied": ("list", None,
                         lambda text: swap(text, ".D(net_tie_lo_1),\n    .SE(net_scan_en)", ".D(net_tie_lo_1),\n    .SE(net_tie_lo_1)"),
                         "SE comes from g_spare[1].u_group.u_tie_lo"),
    "missing_netlist": ("list", None, "missing", "FAIL  no netlist"),
}


def run(check, def_file, verilog, platform, out):
    if check == "reach":
        command = [sys.executable, str(CHECKS / "spare_reach.py"), "--level", "spare_sample", "--rev", "a",
                   "--def", str(def_file), "--platform", platform,
                   "--max-group-um", str(BUDGET_UM), "--max-flop-um", str(BUDGET_UM)]
    else:
        command = [sys.executable, str(CHECKS / "spare_list.py"), "--level", "spare_sample", "--rev", "a",
                   "--verilog", str(verilog), "--def", str(def_file), "--platform", platform, "--out", str(out)]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=TIMEOUT_S)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {TIMEOUT_S} s"
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--platform", required=True, help="the ASAP7 platform folder, with lef/")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    sample_def = (HERE / "sample.def").read_text()
    sample_v = (HERE / "sample.v").read_text()
    failed = []

    # The sample itself must pass both checks
    for check, verdict in (("reach", "SPARE REACH PASS"), ("list", "SPARE LIST PASS")):
        code, log = run(check, HERE / "sample.def", HERE / "sample.v", args.platform, out / "sample.csv")
        (out / f"sample_{check}.log").write_text(log)
        if code == 0 and verdict in log:
            print(f"pass    sample, {check}: {verdict}")
        else:
            print(f"FAIL    sample, {check}: exit {code}, log in {out / f'sample_{check}.log'}")
            failed.append(f"sample {check}")

    for name, (check, def_edit, verilog_edit, expected) in FAULTS.items():
        def_file, verilog = HERE / "sample.def", HERE / "sample.v"
        if def_edit == "missing":
            def_file = out / f"{name}.def"
            def_file.unlink(missing_ok=True)
        elif def_edit:
            def_file = out / f"{name}.def"
            def_file.write_text(def_edit(sample_def))
        if verilog_edit == "missing":
            verilog = out / f"{name}.v"
            verilog.unlink(missing_ok=True)
        elif verilog_edit:
            verilog = out / f"{name}.v"
            verilog.write_text(verilog_edit(sample_v))
        code, log = run(check, def_file, verilog, args.platform, out / f"{name}.csv")
        (out / f"{name}.log").write_text(log)
        lines = [line for line in log.splitlines() if expected in line]
        if code == 1 and lines and "Traceback" not in log:
            print(f"caught  {name}, {check}: {lines[0].strip()}")
        else:
            print(f"FAIL    {name}, {check}: exit {code}, no line with '{expected}', log in {out / f'{name}.log'}")
            failed.append(name)

    # Spares in use, on both checks
    for name, (check, (def_edit, verilog_edit), expected, exit_code) in IN_USE.items():
        def_file, verilog = out / f"{name}.def", out / f"{name}.v"
        def_file.write_text(def_edit(sample_def))
        verilog.write_text(verilog_edit(sample_v))
        code, log = run(check, def_file, verilog, args.platform, out / f"{name}.csv")
        (out / f"{name}.log").write_text(log)
        missing = [text for text in expected if text not in log]
        if code == exit_code and not missing and "Traceback" not in log:
            print(f"{'pass' if exit_code == 0 else 'caught':7s} {name}, {check}: {expected[-1]}")
        else:
            print(f"FAIL    {name}, {check}: exit {code}, not {exit_code}, or no line with '{(missing or expected)[0]}', "
                  f"log in {out / f'{name}.log'}")
            failed.append(name)

    cases = len(FAULTS) + len(IN_USE) + 2
    if failed:
        print(f"SPARE TESTS FAIL, {len(failed)} of {cases} cases: {', '.join(failed)}")
        return 1
    print(f"SPARE TESTS PASS, the sample passes both checks, {len(FAULTS)} faults are caught "
          f"and {len(IN_USE)} copies with spares in use end as they must")
    return 0


if __name__ == "__main__":
    sys.exit(main())
