#!/usr/bin/env python3
"""Write the scan shift testbench of one level from its stitched or routed netlist."""

import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).parent))
import netlist  # noqa: E402

PARTITIONS = ("rxl_sublink", "rxl_demux")
EXTRA_BITS = 128
PERIOD_NS = 10.0


def fail(message):
    sys.exit(f"FAIL  {message}")


def read_chain_report(path):
    # chain clock flops first last
    lengths = {}
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split()[:3] != ["chain", "clock", "flops"]:
        fail(f"{path} has no chain table")
    for line in lines[1:]:
        fields = line.split()
        if len(fields) != 5 or not fields[0].isdigit() or not fields[2].isdigit():
            fail(f"{path}: unreadable line '{line}'")
        lengths[int(fields[0])] = (fields[1], int(fields[2]))
    if not lengths:
        fail(f"{path} lists no chain")
    return lengths


def bit_index(bit):
    match = re.fullmatch(r"\w+\[(\d+)\]", bit)
    return int(match.group(1)) if match else 0


def single_stage(cell):
    # Buffers and inverters of the kit, by name
    if cell.cell == "assign":
        return "BUF"
    match = re.match(r"(BUF|INV|HB\d)x", cell.cell)
    if not match:
        return None
    return "INV" if match.group(1) == "INV" else "BUF"


def top_chains(top, modules, reports):
    """Each top scan_in bit: the partition chain or own chain it feeds, and its length."""
    loads = {}
    for cell in top.instances:
        for pin, bits in cell.pins.items():
            for position, bit in enumerate(bits):
                loads.setdefault(bit, []).append((cell, pin, position))

    chains = []
    for bit in top.bits("scan_in"):
        index = bit_index(bit)
        net = bit
        inverted = 0
        # A buffer's own output is on the net it drives, and is no load of it.
        driver = None
        for _ in range(16):
            found = [load for load in loads.get(net, []) if load[0] is not driver]
            if len(found) != 1:
                fail(f"scan_in[{index}] reaches {len(found)} loads at net {net}, not one")
            cell, pin, position = found[0]
            kind = single_stage(cell)
            if kind and pin == "A":
                driver = cell
                net = cell.pins["Y"][0]
                inverted ^= kind == "INV"
                continue
            break
        if cell.cell in PARTITIONS and pin == "scan_in":
            local = bit_index(modules[cell.cell].bits("scan_in")[position])
            clock, flops = reports[cell.cell].get(local, (None, None))
            if flops is None:
                fail(f"the {cell.cell} chain report has no chain {local}")
            chains.append((index, flops, inverted, f"{cell.name} chain {local}"))
        elif cell.cell.startswith("SDF") and pin == "SI":
            clock, flops = reports[top.name].get(index, (None, None))
            if flops is None:
                fail(f"the {top.name} chain report has no chain {index}")
            chains.append((index, flops, inverted, f"own {clock} chain"))
        else:
            fail(f"scan_in[{index}] reaches {cell.cell} {cell.name} pin {pin}, not a chain")
    return chains


def macro_paths(modules, module, prefix):
    paths = []
    for cell in module.instances:
        name = f"{prefix}.{escape(cell.name)}"
        if cell.cell.startswith("fakeregfile_"):
            paths.append(name)
        elif cell.cell in modules:
            paths += macro_paths(modules, modules[cell.cell], name)
    return paths


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else f"\\{name} "


def bench(level, top, chains, macros):
    clocks = [name for name in ("core_clk", "ring_clk") if name in top.direction]
    count = len(chains)
    lengths = ", ".join(str(flops) for _, flops, _, _ in sorted(chains))
    inverted = ", ".join(str((flops + inverted) % 2) for _, flops, inverted, _ in sorted(chains))
    longest = max(flops for _, flops, _, _ in chains)
    names = ", ".join(f'"{where}"' for _, _, _, where in sorted(chains))

    connections = []
    for port in top.ports:
        low, high = top.width.get(port, (0, 0))
        if port in clocks or port in ("scan_en", "scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif top.direction[port] == "output":
            connections.append(f".{port}()")
        elif port.endswith("rst_n"):
            connections.append(f".{port}({high - low + 1}'h{(1 << (high - low + 1)) - 1:x})")
        else:
            connections.append(f".{port}('0)")

    lines = [
        "`timescale 1ns/1ps",
        f"// Scan shift of {level}, written by checks/scan_bench.py",
        "module scan_shift_tb;",
        "",
        f"  localparam int CHAINS = {count};",
        f"  localparam int EXTRA = {EXTRA_BITS};",
        f"  localparam int LAST = {longest + EXTRA_BITS};",
        f"  localparam int LENGTH [CHAINS] = '{{{lengths}}};",
        f"  localparam bit INVERTS [CHAINS] = '{{{inverted}}};",
        f"  localparam string WHERE [CHAINS] = '{{{names}}};",
        "",
        "  logic clock = 1'b0;",
        "  logic scan_en = 1'b1;",
        "  logic [CHAINS-1:0] scan_in = '0;",
        "  wire [CHAINS-1:0] scan_out;",
        "  logic [CHAINS-1:0] sent [1:LAST];",
        "  int first_known [CHAINS];",
        "  int matched [CHAINS];",
        "  int errors = 0;",
        "",
    ]
    lines += [f"  wire {name} = clock;" for name in clocks]
    lines += ["", f"  {level} dut ("]
    lines += [f"    {text}{',' if i < len(connections) - 1 else ''}" for i, text in enumerate(connections)]
    lines += ["  );", "", f"  always #{PERIOD_NS / 2:g} clock = ~clock;", ""]

    lines += [
        "  // Macro enables held low through the shift",
        "  always @(negedge clock) begin",
        "    if (scan_en) begin",
    ]
    for path in macros:
        for pin in ("wen_in", "ren_in"):
            lines += [
                f"      if (dut{path}.{pin} !== 1'b0) begin",
                f"        $error(\"{path.strip('.').replace(chr(92), '').replace(' ', '')} {pin} is %b while scan_en is high\", dut{path}.{pin});",
                "        errors++;",
                "      end",
            ]
    lines += ["    end", "  end", ""]

    lines += [
        "  function automatic logic [31:0] next_state(logic [31:0] state);",
        "    state ^= state << 13;",
        "    state ^= state >> 17;",
        "    state ^= state << 5;",
        "    return state;",
        "  endfunction",
        "",
        "  logic [31:0] pattern [CHAINS];",
        "",
        "  task automatic send(int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = next_state(pattern[chain]);",
        "      scan_in[chain] = pattern[chain][0];",
        "    end",
        "    sent[cycle] = scan_in;",
        "  endtask",
        "",
        "  // The bit sent before edge m leaves scan_out before edge m + LENGTH,",
        "  // inverted once for each QN on the way.",
        "  task automatic receive(int cycle);",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      if (first_known[chain] == 0 && !$isunknown(scan_out[chain])) begin",
        "        first_known[chain] = cycle;",
        "      end",
        "      if (cycle > LENGTH[chain] && cycle <= LENGTH[chain] + EXTRA) begin",
        "        if (scan_out[chain] === (sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) begin",
        "          matched[chain]++;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      pattern[chain] = 32'h9E3779B9 * (chain + 1);",
        "    end",
        "    send(1);",
        "    for (int cycle = 2; cycle <= LAST; cycle++) begin",
        "      @(negedge clock);",
        "      receive(cycle);",
        "      send(cycle);",
        "    end",
        "    @(negedge clock);",
        "    receive(LAST + 1);",
        "",
        "    for (int chain = 0; chain < CHAINS; chain++) begin",
        "      $display(\"chain %0d (%s): %0d flops, first known bit after %0d cycles, %0d of %0d bits matched\",",
        "               chain, WHERE[chain], LENGTH[chain], first_known[chain] - 1, matched[chain], EXTRA);",
        "      if (first_known[chain] != LENGTH[chain] + 1 || matched[chain] != EXTRA) begin",
        "        $error(\"chain %0d does not shift through %0d flops\", chain, LENGTH[chain]);",
        "        errors++;",
        "      end",
        "    end",
        "    if (errors == 0) begin",
        "      $display(\"SCAN PASS\");",
        "    end else begin",
        "      $display(\"SCAN FAIL: %0d errors\", errors);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "  initial begin",
        f"    #({PERIOD_NS:g} * (LAST + 100));",
        "    $display(\"SCAN FAIL: time-out\");",
        "    $fatal(1, \"time-out\");",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, help="the level's own netlist")
    parser.add_argument("--chains", required=True, help="the level's scan chain report")
    parser.add_argument("--partition", nargs=3, action="append", default=[], metavar=("NAME", "NETLIST", "CHAINS"),
                        help="a partition's netlist and chain report, at the top")
    parser.add_argument("--out", required=True, help="folder for the bench and its file list")
    parser.add_argument("--model", action="append", default=[], help="cell and macro models")
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + [p for _, n, c in args.partition for p in (n, c)] + args.model:
        if not Path(path).is_file():
            fail(f"no file {path}")
    modules = netlist.read([args.netlist] + [n for _, n, _ in args.partition])
    if args.level not in modules:
        fail(f"{args.netlist} has no module {args.level}")
    top = modules[args.level]
    reports = {args.level: read_chain_report(args.chains)}
    for name, _, chains in args.partition:
        reports[name] = read_chain_report(chains)

    if args.partition:
        chains = top_chains(top, modules, reports)
    else:
        chains = [(index, flops, 0, f"{clock} chain") for index, (clock, flops) in sorted(reports[args.level].items())]
    width = len(top.bits("scan_in"))
    if sorted(index for index, _, _, _ in chains) != list(range(width)) or len(top.bits("scan_out")) != width:
        fail(f"{args.level} has {width} scan inputs, {len(top.bits('scan_out'))} scan outputs and {len(chains)} chains")

    # Every cell of the netlists needs a model
    models = {name for path in args.model for name in re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M)}
    used = {cell.cell for module in modules.values() for cell in module.instances if cell.cell != "assign"}
    missing = sorted(used - set(modules) - models)
    if missing:
        fail(f"no model for {', '.join(missing[:8])}")

    macros = macro_paths(modules, top, "")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "scan_shift_tb.sv").write_text(bench(args.level, top, chains, macros))
    files = args.model + [args.netlist] + [n for _, n, _ in args.partition] + [str(out / "scan_shift_tb.sv")]
    (out / "files.f").write_text("\n".join(files) + "\n")
    print(f"scan bench of {args.level}: {len(chains)} chains, longest {max(f for _, f, _, _ in chains)} flops, "
          f"{len(macros)} macros watched, in {out}")


if __name__ == "__main__":
    main()
