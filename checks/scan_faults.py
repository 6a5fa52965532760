#!/usr/bin/env python3
"""Write a copy of a scan-stitched netlist with one fault that the scan shift check must catch.

skip_flop: the flop after one chain link takes its scan input from the link
before it, so that chain is one flop short of its report.
macro_enable: one register file's write enable is tied high, as if its
wrapper did not hold it low while scan_en is high.
"""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402


def rewire(text, cell, pin, new):
    # Only the named instance's statement is edited
    name = re.escape("\\" + cell.name + " " if not re.fullmatch(r"[A-Za-z_]\w*", cell.name) else cell.name)
    start = re.search(rf"^\s*{re.escape(cell.cell)}\s+{name}\s*\(", text, re.M)
    if start is None:
        sys.exit(f"FAIL  no statement for {cell.name}")
    end = text.index(";", start.end())
    body = text[start.start():end]
    changed, count = re.subn(rf"\.{pin}\((?:[^()]|\([^()]*\))*\)", lambda match: f".{pin}({new})", body, count=1)
    if count != 1:
        sys.exit(f"FAIL  {cell.name} has no pin {pin}")
    return text[:start.start()] + changed + text[end:]


def written(module, net):
    # A net as the netlist spells it: a bus bit, a plain name or an escaped one
    bus = re.fullmatch(r"(\w+)\[\d+\]", net)
    if (bus and bus.group(1) in module.width) or re.fullmatch(r"[A-Za-z_]\w*", net):
        return net
    return "\\" + net + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--fault", required=True, choices=["skip_flop", "macro_enable"])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    module = netlist.read([args.netlist])[args.level]
    flops = [cell for cell in module.instances if cell.cell.startswith("SDF")]

    if args.fault == "skip_flop":
        by_scan_input = {cell.pins["SI"][0]: cell for cell in flops}
        by_output = {cell.pins["QN"][0]: cell for cell in flops if cell.pins.get("QN")}
        skipped = next(cell for cell in flops[len(flops) // 2:]
                       if cell.pins["SI"][0] in by_output and cell.pins["QN"][0] in by_scan_input)
        follower = by_scan_input[skipped.pins["QN"][0]]
        net = skipped.pins["SI"][0]
        text = rewire(text, follower, "SI", written(module, net))
        print(f"{follower.name} now takes SI from {net}, so {skipped.name} drops out of its chain")
    else:
        macro = next(cell for cell in module.instances if cell.cell.startswith("fakeregfile_"))
        text = rewire(text, macro, "wen_in", "1'b1")
        print(f"{macro.name} has wen_in tied high")

    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text(text)


if __name__ == "__main__":
    main()
