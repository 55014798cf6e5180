#!/usr/bin/env python3
"""Copies a top netlist with the clamp of one tile output taken out and its two nets joined."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from check_clamps import Connectivity, Design, is_clamp, liberty_paths, read_liberty, read_netlist  # noqa: E402


def pin_text(block, pin):
    match = re.search(r"\.%s\s*\(\s*(.*?)\s*\)\s*[,)]" % pin, block, re.S)
    if not match:
        raise SystemExit(f"no pin {pin} in {block[:80]!r}")
    return match.group(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--pin", default="u_tile6/out_data[200]", help="tile pin whose clamp is taken out")
    parser.add_argument("--top", default="fec_top")
    args = parser.parse_args()

    tile_name, pin = args.pin.split("/", 1)
    design = Design(read_netlist(args.netlist), args.top, {"fec_tile"})
    connectivity = Connectivity(design, read_liberty(liberty_paths()), "fec_tile")
    tile = next((leaf for leaf in design.leaves if leaf.name == tile_name), None)
    if tile is None or pin not in tile.pins:
        raise SystemExit(f"no tile pin {args.pin} in {args.netlist}")
    root = design.find(tile.pins[pin])
    clamp = next((leaf for leaf, load_pin in connectivity.loads[root]
                  if load_pin == "A" and is_clamp(leaf, connectivity)), None)
    if clamp is None:
        raise SystemExit(f"{args.pin} drives no clamp in {args.netlist}")

    # Cut the instance out of the text and join its nets with an assign.
    text = Path(args.netlist).read_text()
    name = re.escape("\\" + clamp.name)
    match = re.search(r"\n[ \t]*%s\s+%s\s*\((.*?)\)\s*;" % (re.escape(clamp.cell), name), text, re.S)
    if not match:
        raise SystemExit(f"cannot find the instance {clamp.name} in the text")
    block = match.group(1) + ")"
    bypass = f"\n  assign {pin_text(block, 'Y')} = {pin_text(block, 'A')} ;"
    text = text[:match.start()] + bypass + text[match.end():]
    Path(args.output).write_text(text)
    print(f"{args.pin}: clamp {clamp.name} taken out of {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
