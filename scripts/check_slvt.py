#!/usr/bin/env python3
"""SLVT share of one level, from its netlist or its OpenROAD database."""

import argparse
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from check_clamps import KIT_CELL, PHYSICAL_CELL, Design, NetlistError, read_netlist  # noqa: E402

FLAVOURS = {"SL": "SLVT", "L": "LVT", "R": "RVT", "SRAM": "SRAM"}
NOT_COUNTED_CLASSES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST")

DATABASE_SCRIPT = """
read_db {path}
set block [ord::get_db_block]
if {{$block == "NULL"}} {{
    puts "SLVT_ERROR no block in the database"
    exit 1
}}
set counts [dict create]
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    set placed [expr {{[$inst isPlaced] ? "placed" : "unplaced"}}]
    dict incr counts "[$master getName] [$master getType] $placed"
}}
dict for {{key count}} $counts {{
    puts "SLVT_COUNT $key $count"
}}
puts "SLVT_TOP [$block getName]"
exit 0
"""


def netlist_masters(path, top):
    modules = read_netlist(path)
    if top is None:
        used = {cell for module in modules.values() for cell, *_ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {', '.join(tops) or 'none'}; give --top")
        top = tops[0]
    design = Design(modules, top, set())
    masters = Counter()
    for leaf in design.leaves:
        kind = "physical" if PHYSICAL_CELL.match(leaf.cell) else "cell"
        masters[(leaf.cell, kind, "placed")] += 1
    return top, masters


def database_masters(path):
    command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    script = DATABASE_SCRIPT.format(path=Path(path).resolve())
    result = subprocess.run(command, input=script, capture_output=True, text=True, timeout=1800)
    masters = Counter()
    top = None
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["SLVT_COUNT"] and len(fields) == 5:
            master, master_class, placed, count = fields[1:]
            kind = "physical" if master_class in NOT_COUNTED_CLASSES else "cell"
            if master_class == "BLOCK":
                kind = "macro"
            masters[(master, kind, placed)] += int(count)
        elif fields[:1] == ["SLVT_TOP"]:
            top = fields[1]
        elif fields[:1] == ["SLVT_ERROR"]:
            raise NetlistError(" ".join(fields[1:]))
    if result.returncode != 0 or top is None:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-5:])
        raise NetlistError(f"openroad could not read {path} (exit {result.returncode}):\n{tail}")
    return top, masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design", help="structural Verilog netlist, or an OpenROAD .odb")
    parser.add_argument("--top", help="top module of a netlist (default: the one that nothing instantiates)")
    parser.add_argument("--limit", type=float, default=25.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    try:
        if args.design.endswith(".odb"):
            source = "database"
            top, masters = database_masters(args.design)
        else:
            source = "netlist"
            top, masters = netlist_masters(args.design, args.top)
    except (NetlistError, OSError, subprocess.TimeoutExpired) as error:
        print(f"FAIL {error}")
        print("check_slvt: FAIL (the design could not be read)")
        return 1

    flavours = Counter()
    physical = 0
    unplaced = 0
    others = Counter()
    for (master, kind, placed), count in masters.items():
        match = KIT_CELL.match(master)
        if kind == "physical":
            physical += count
        elif kind == "macro" or not match:
            others[master] += count
        else:
            flavours[FLAVOURS[match.group(2)]] += count
            if placed != "placed":
                unplaced += count
    counted = sum(flavours.values())

    print(f"{source} {args.design}, top {top}")
    if source == "database":
        print("counted: every instance of a standard cell, placed or not; not counted: fill, decap and tap "
              "cells (LEF class CORE SPACER, CORE WELLTAP, ENDCAP) and hard macros")
    else:
        print("counted: every instance of a standard cell; not counted: fill, decap and tap cells "
              "(FILLER*, DECAP*, TAPCELL*) and cells of other libraries, such as the hardened tiles")
    print(f"{'flavour':8} {'instances':>10} {'share':>8}")
    for flavour in ("SLVT", "LVT", "RVT", "SRAM"):
        if flavour in flavours or flavour != "SRAM":
            share = 100.0 * flavours[flavour] / counted if counted else 0.0
            print(f"{flavour:8} {flavours[flavour]:10d} {share:7.2f}%")
    print(f"{'counted':8} {counted:10d}")
    print(f"not counted: {physical} fill, decap and tap cells; "
          + (", ".join(f"{count} {master}" for master, count in sorted(others.items())) or "no other cells"))
    if unplaced:
        print(f"note: {unplaced} counted instances are not placed")

    if counted == 0:
        print("FAIL no standard cell instances to count")
        print("check_slvt: FAIL")
        return 1
    share = 100.0 * flavours["SLVT"] / counted
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"check_slvt: {verdict} (SLVT {share:.2f}% of {counted} instances, limit {args.limit:g}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
