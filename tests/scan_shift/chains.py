#!/usr/bin/env python3
"""Writes the shift simulation's views of a netlist and its chain files: probes, chain table, cell wrappers."""

import argparse
import os
import re
import sys
from pathlib import Path

KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
FLOP_CELL = re.compile(r"^(SDF[HL]x|DFF[HL]Q|DFFASRHQN|DHLx|DLLx)")
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(\\\S+|[\w$]+)\s*;", re.M)
MODULE = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", re.S | re.M)
KIT_MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)

# Every flop switches its outputs this long after the clock (ns), and nothing else has a delay, so that in a
# zero-delay netlist no flop samples a value that a flop behind a deeper clock branch launched on the same edge.
# The delay sits in a wrapper, because Icarus took 18 minutes to annotate 27,000 flops from an SDF file.
CLOCK_TO_OUTPUT_NS = 0.02

# Tile chains at the top: tile t chain j is top chain 2t + j. The top's own chains are 16 to 26.
TILES = 8
TILE_CHAINS = 2
TOP_CHAINS = 27


class Failure(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = {}
        for direction, msb, lsb, port in PORT.findall(body):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            self.ports[plain(port)] = (direction, width)
        self.instances = {}
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "inout", "wire", "assign"):
                continue
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            self.instances[plain(name)] = (cell, pins)


def plain(name):
    return name.strip().lstrip("\\")


def odb_plain(name):
    """A name as the chain file writes it (odb escapes brackets) to the netlist's plain form."""
    return name.replace("\\", "")


def verilog_name(name):
    return name if PLAIN_NAME.match(name) else "\\" + name + " "


def read_modules(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Failure(f"cannot read netlist {path}: {error.strerror}")
    modules = {name: Module(name, body) for name, _, body in MODULE.findall(text)}
    if not modules:
        raise Failure(f"no module in {path}")
    return modules


def read_chains(path):
    """[(head port bit, tail, [flop names])] in file order, with each header's count checked."""
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        raise Failure(f"cannot read chain file {path}: {error.strerror}")
    chains = []
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        header = re.match(r"^chain\s+\d+\s+scan_in\[(\d+)\]\s+(\S+)\s+(\d+)$", line)
        if header:
            chains.append([int(header.group(1)), header.group(2), int(header.group(3)), []])
        elif line.startswith("chain") or not chains:
            raise Failure(f"{path}:{number}: cannot read '{line}'")
        else:
            chains[-1][3].append(odb_plain(line.strip()))
    for head, tail, count, flops in chains:
        if count != len(flops):
            raise Failure(f"{path}: chain from scan_in[{head}] says {count} flops and lists {len(flops)}")
    return [(head, tail, flops) for head, tail, _, flops in chains]


def kit_models(stdcell):
    """{cell: [(pin, direction)]} of the kit's behavioural models, which the run reads where they are installed."""
    models = {}
    files = sorted(stdcell.glob("asap7sc7p5t_*.v")) + [stdcell / "empty.v"]
    for path in files:
        for name, ports, body in KIT_MODULE.findall(path.read_text()):
            directions = {}
            for direction, names in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
                for pin in names.split(","):
                    directions[pin.strip()] = direction
            pins = [pin.strip() for pin in ports.split(",") if pin.strip()]
            models[name] = [(pin, directions.get(pin, "input")) for pin in pins]
    return models, files


def check_ports(module, expected):
    for port in ("scan_in", "scan_out"):
        width = module.ports.get(port, (None, 0))[1]
        if width != expected:
            raise Failure(f"{module.name} has {width} {port} bits, {expected} expected")


def flops_of(module):
    return {name for name, (cell, _) in module.instances.items() if FLOP_CELL.match(cell)}


def check_cover(level, module, chains):
    listed = [flop for _, _, flops in chains for flop in flops]
    seen = set()
    doubled = sorted({flop for flop in listed if flop in seen or seen.add(flop)})
    if doubled:
        raise Failure(f"{level}: {len(doubled)} flops are on two chains or twice on one, first {doubled[0]}")
    missing = sorted(seen - set(module.instances))
    if missing:
        raise Failure(f"{level}: {len(missing)} chain flops are not in the netlist, first {missing[0]}")
    plain_flops = sorted(flop for flop in seen if not module.instances[flop][0].startswith("SDFH"))
    if plain_flops:
        raise Failure(f"{level}: {len(plain_flops)} chain flops are no SDFH, first {plain_flops[0]}")
    loose = sorted(flops_of(module) - seen)
    if loose:
        raise Failure(f"{level}: {len(loose)} flops of the netlist are on no chain, first {loose[0]}")


def clamps_of(module):
    """[(instance, pass pin)] of every fec_clamp. The resizer may swap the AND gate's inputs, so the pass pin is the
    one that no tile output drives. Where both or neither are tile outputs, it is the one whose net other clamps
    share, and else B as in the wrapper."""
    clamps = [(name, pins) for name, (cell, pins) in module.instances.items()
              if name.endswith(".u_and") and cell.startswith("AND2")]
    tile_nets = {net for cell, pins in module.instances.values() if cell == "fec_tile"
                 for pin, net in pins.items() if pin.startswith(("out_", "scan_out"))}
    users = {}
    for _, pins in clamps:
        for pin in ("A", "B"):
            users[pins.get(pin)] = users.get(pins.get(pin), 0) + 1
    found = []
    for name, pins in clamps:
        passing = [pin for pin in ("A", "B") if pins.get(pin) not in tile_nets]
        shared = [pin for pin in ("A", "B") if users[pins.get(pin)] > 1]
        if len(passing) == 1:
            found.append((name, passing[0]))
        else:
            found.append((name, shared[0] if len(shared) == 1 else "B"))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("fec_tile", "fec_top"))
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output", help="directory for the views")
    parser.add_argument("--tile-netlist", help="fec_tile netlist for a top whose netlist has no fec_tile module")
    parser.add_argument("--tile-chains", help="fec_tile chain file, for the top")
    args = parser.parse_args()

    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "verilog" / "stdcell"
    try:
        if not stdcell.is_dir():
            raise Failure(f"no kit models in {stdcell}")
        models, model_files = kit_models(stdcell)
        modules = read_modules(args.netlist)
        if args.level not in modules:
            raise Failure(f"{args.netlist} has no module {args.level}")
        top = modules[args.level]
        netlist_files = [args.netlist]

        # Chains in port order, each flop with its path from the testbench's dut
        chains = []
        if args.level == "fec_tile":
            check_ports(top, TILE_CHAINS)
            own = read_chains(args.chains)
            check_cover("fec_tile", top, own)
            chains = [(head, flops, flops) for head, _, flops in own]
            tiles = {}
        else:
            check_ports(top, TOP_CHAINS)
            tiles = {name: pins for name, (cell, pins) in top.instances.items() if cell == "fec_tile"}
            expected_tiles = [f"u_tile{t}" for t in range(TILES)]
            if sorted(tiles) != expected_tiles:
                raise Failure(f"fec_top has tile instances {sorted(tiles)}, {expected_tiles} expected")
            if "fec_tile" not in modules:
                if not args.tile_netlist or not args.tile_chains:
                    raise Failure("the top netlist has no fec_tile module: give --tile-netlist and --tile-chains")
                tile_modules = read_modules(args.tile_netlist)
                if "fec_tile" not in tile_modules:
                    raise Failure(f"{args.tile_netlist} has no module fec_tile")
                modules["fec_tile"] = tile_modules["fec_tile"]
                netlist_files.append(args.tile_netlist)
            tile = modules["fec_tile"]
            check_ports(tile, TILE_CHAINS)
            tile_chains = read_chains(args.tile_chains)
            check_cover("fec_tile", tile, tile_chains)
            own = read_chains(args.chains)
            check_cover("fec_top", top, own)
            for t in range(TILES):
                for head, _, flops in tile_chains:
                    chains.append((2 * t + head, flops, [f"u_tile{t}/{flop}" for flop in flops]))
            chains += [(head, flops, flops) for head, _, flops in own]
        chains.sort()

        heads = [head for head, _, _ in chains]
        expected_count = TILE_CHAINS if args.level == "fec_tile" else TOP_CHAINS
        if heads != list(range(expected_count)):
            raise Failure(f"{len(chains)} chains on scan_in bits {heads}, {expected_count} chains on bits "
                          f"0 to {expected_count - 1} expected")
    except Failure as failure:
        print(f"SCAN_SHIFT FAIL: {failure}")
        return 1

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    header = f"generated by tests/scan_shift/chains.py from {' and '.join(netlist_files)}"

    # Cells: kit models as installed, other flavours wrapped around the RVT model, and every flop wrapped
    # with its clock-to-output delay
    used = {}
    for module in modules.values():
        for cell, _ in module.instances.values():
            used[cell] = used.get(cell, 0) + 1
    flop_cells = sorted(cell for cell in used if cell not in modules and FLOP_CELL.match(cell))
    if not flop_cells:
        print(f"SCAN_SHIFT FAIL: no flop in {' and '.join(netlist_files)}")
        return 1
    lines = [f"// {header}", "`timescale 1ns/1ps", ""]
    wrapped = 0
    for cell in sorted(used):
        if cell in modules or (cell in models and cell not in flop_cells):
            continue
        match = KIT_CELL.match(cell)
        model = match and f"{match.group(1)}_ASAP7_75t_R"
        if not match or model not in models:
            print(f"SCAN_SHIFT FAIL: no model for cell {cell} ({used[cell]} instances)")
            return 1
        pins = models[model]
        name = f"{cell}_shift" if cell in flop_cells else cell
        lines.append(f"module {name} ({', '.join(pin for pin, _ in pins)});")
        lines += [f"    {direction} {pin};" for pin, direction in pins]
        if cell in flop_cells:
            outputs = [pin for pin, direction in pins if direction == "output"]
            lines += [f"    wire model_{pin};" for pin in outputs]
            lines += [f"    assign #{CLOCK_TO_OUTPUT_NS} {pin} = model_{pin};" for pin in outputs]
            connections = ", ".join(f".{pin}({'model_' + pin if pin in outputs else pin})" for pin, _ in pins)
        else:
            connections = ", ".join(f".{pin}({pin})" for pin, _ in pins)
        lines.append(f"    {model} u_model ({connections});")
        lines += ["endmodule", ""]
        wrapped += 1
    (output / "flavours.v").write_text("\n".join(lines))

    # Netlists with the flops' masters renamed to their wrappers, nothing else changed
    flop_master = re.compile(r"^(\s*)(" + "|".join(re.escape(cell) for cell in flop_cells) + r")(\s+)", re.M)
    copies = []
    # Both levels' sign-off netlists are called final.v, so each copy is numbered
    for index, path in enumerate(netlist_files):
        copy = output / f"{index}_{Path(path).stem}_shift.v"
        text = Path(path).read_text()
        renamed = flop_master.sub(lambda match: match.group(1) + match.group(2) + "_shift" + match.group(3), text)
        copy.write_text(f"// {header}: flop masters renamed to their *_shift wrappers\n" + renamed)
        copies.append(str(copy))

    # Chain table and flop probes, flop 0 at the head of the first chain
    def reference(path):
        return "dut." + ".".join(verilog_name(part) for part in path.split("/"))

    flops = [flop for _, _, paths in chains for flop in paths]
    total = len(flops)
    head_mask = 0
    first = 0
    table = []
    for head, local, paths in chains:
        head_mask |= 1 << first
        table.append((head, first, len(paths)))
        first += len(paths)
    lines = [f"// {header}", f"// chains from {args.chains}" + (f" and {args.tile_chains}" if tiles else ""),
             f"localparam int CHAINS = {len(chains)};", f"localparam int FLOPS = {total};",
             f"localparam int MAX_LENGTH = {max(length for _, _, length in table)};",
             f"localparam [FLOPS-1:0] HEAD_MASK = {total}'h{head_mask:x};", ""]
    for function, column in (("chain_port", 0), ("chain_first", 1), ("chain_length", 2)):
        lines += [f"function automatic int {function}(input int chain);", "    case (chain)"]
        lines += [f"        {index}: return {row[column]};" for index, row in enumerate(table)]
        lines += ["        default: return -1;", "    endcase", "endfunction", ""]
    lines.append("wire [FLOPS-1:0] flop_qn;")
    lines += [f"assign flop_qn[{index}] = {reference(path)}.QN;" for index, path in enumerate(flops)]
    lines += ["", "function automatic string flop_name(input int index);", "    case (index)"]
    lines += [f'        {index}: return "{path}";' for index, path in enumerate(flops)]
    lines += ['        default: return "?";', "    endcase", "endfunction", ""]

    if args.level == "fec_top":
        clamps = clamps_of(top)
        if not clamps:
            print("SCAN_SHIFT FAIL: no fec_clamp instance (*.u_and) in the top netlist")
            return 1
        lines += [f"localparam int CLAMPS = {len(clamps)};", "wire [CLAMPS-1:0] clamp_pass;"]
        lines += [f"assign clamp_pass[{index}] = {reference(name)}.{pin};" for index, (name, pin) in enumerate(clamps)]
        lines += ["", "function automatic string clamp_name(input int index);", "    case (index)"]
        lines += [f'        {index}: return "{name}/{pin}";' for index, (name, pin) in enumerate(clamps)]
        lines += ['        default: return "?";', "    endcase", "endfunction", ""]
    (output / "scan_chains.svh").write_text("\n".join(lines))

    (output / "models.txt").write_text("\n".join(str(path) for path in model_files) + "\n")
    (output / "netlists.txt").write_text("\n".join(copies) + "\n")
    lengths = ", ".join(f"scan_in[{head}] {length}" for head, _, length in table)
    print(f"{args.level}: {len(chains)} chains, {total} flops ({lengths}); "
          f"{wrapped} cells wrapped; views in {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
