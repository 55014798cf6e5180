#!/usr/bin/env python3
"""Hold a level's database and flow settings to its floorplan and scan targets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]


# Facts from the database, gathered inside openroad -python

def dump(database, output, case_def):
    import odb

    db = odb.dbDatabase.create()
    if case_def:
        lef = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
        odb.read_lef(db, os.path.join(lef, "asap7_tech_1x_201209.lef"))
        odb.read_lef(db, os.path.join(lef, "asap7sc7p5t_28_R_1x_220121a.lef"))
        odb.read_def(db.getTech(), case_def)
    else:
        odb.read_db(db, database)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()

    def box(rect):
        return [rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu, rect.yMax() / dbu]

    facts = {
        "die": box(block.getDieArea()),
        "die_polygon": [[point.getX() / dbu, point.getY() / dbu] for point in block.getDieAreaPolygon().getPoints()],
        "core": box(block.getCoreArea()),
        "rows": [box(row.getBBox()) for row in block.getRows()],
        "ports": [],
        "instances": [],
        "signal_layers": [],
        "supply_layers": [],
    }
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for shape in bpin.getBoxes():
                shapes.append([shape.getTechLayer().getName()] + box(shape))
        net = bterm.getNet()
        facts["ports"].append({
            "name": bterm.getName(),
            "direction": bterm.getIoType(),
            "kind": bterm.getSigType(),
            "net": net.getName() if net else None,
            "shapes": shapes,
        })
    for inst in block.getInsts():
        master = inst.getMaster()
        pins = {}
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net and iterm.getSigType() not in ("POWER", "GROUND"):
                pins[iterm.getMTerm().getName()] = net.getName()
        facts["instances"].append({
            "name": inst.getName(),
            "master": master.getName(),
            "physical": master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP"),
            "block": master.isBlock(),
            "placed": inst.isPlaced(),
            "orient": inst.getOrient(),
            "box": box(inst.getBBox()),
            "pins": pins,
        })
    signal_layers = set()
    supply_layers = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            for swire in net.getSWires():
                for wire in swire.getWires():
                    if not wire.isVia():
                        supply_layers.add(wire.getTechLayer().getName())
        wire = net.getWire()
        if wire:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                step = decoder.next()
                if step == odb.dbWireDecoder.END_DECODE:
                    break
                if step in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
                    signal_layers.add(decoder.getLayer().getName())
    facts["signal_layers"] = sorted(signal_layers)
    facts["supply_layers"] = sorted(supply_layers)
    with open(output, "w") as handle:
        json.dump(facts, handle)


def gather(database, case_def=None):
    with tempfile.TemporaryDirectory() as folder:
        output = os.path.join(folder, "facts.json")
        command = ["openroad", "-python", "-exit", "-no_splash", os.path.abspath(__file__),
                   "--dump", output]
        command += ["--case-def", case_def] if case_def else ["--db", database]
        run = subprocess.run(command, capture_output=True, text=True, timeout=600)
        if run.returncode != 0 or not os.path.exists(output):
            sys.exit(f"check_floorplan: reading {case_def or database} failed\n{run.stdout[-3000:]}{run.stderr[-3000:]}")
        with open(output) as handle:
            return json.load(handle)


# Flow settings

def make_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_chains(path):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            header = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line)
            if header:
                chains.append({"index": int(header.group(1)), "head": header.group(2),
                               "tail": header.group(3), "length": int(header.group(4)), "flops": []})
            elif chains:
                chains[-1]["flops"].append(line)
            else:
                raise ValueError(f"{path}:{number}: flop before any chain header")
    return chains


class Report:
    def __init__(self):
        self.failures = []

    def check(self, ok, message):
        if not ok:
            self.failures.append(message)
        return ok


def layer_rank(name):
    return LAYERS.index(name) if name in LAYERS else len(LAYERS)


def bit_of(name):
    match = re.match(r"^(\w+)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# Tile rules

TILE_WIDTH = (40.0, 50.0)        # tile plus a channel of at most 10 um on the 50 um bump pitch
TILE_UTILIZATION = (53.0, 55.0)  # starting utilization, percent
TILE_PIN_LAYERS = {"M3", "M5"}
TILE_CHAINS = 2
TILE_CHAIN_LIMIT = 1100
SYNCHRONISER_FIRST = re.compile(r"(^|[./])u_first$")


def check_tile(facts, floorplan, settings, limits, chains, report):
    die, core = facts["die"], facts["core"]
    width, height = die[2] - die[0], die[3] - die[1]

    # Outline and utilization
    report.check(abs(height / width - 2.0) < 0.005, f"outline {width:.2f} x {height:.2f} um is not 1:2")
    report.check(TILE_WIDTH[0] <= width <= TILE_WIDTH[1],
                 f"width {width:.2f} um leaves a channel outside 0 to 10 um on the 50 um bump pitch")
    if floorplan is not None:
        fp_core = floorplan["core"]
        core_area = (fp_core[2] - fp_core[0]) * (fp_core[3] - fp_core[1])
        cells = sum((i["box"][2] - i["box"][0]) * (i["box"][3] - i["box"][1])
                    for i in floorplan["instances"] if not i["physical"])
        utilization = 100.0 * cells / core_area if core_area else 0.0
        report.check(TILE_UTILIZATION[0] <= utilization <= TILE_UTILIZATION[1],
                     f"starting utilization {utilization:.1f}% is outside {TILE_UTILIZATION[0]} to {TILE_UTILIZATION[1]}%")

    # Keep-outs: the core margin on every side, with every row and cell inside the core. A side may
    # exceed the margin by less than a row or a site, where the outline is not a whole number of them.
    margin = float(settings.get("TILE_MARGIN", "nan"))
    rows = facts["rows"]
    if report.check(bool(rows), "the database has no rows"):
        extent = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
        row_height = rows[0][3] - rows[0][1]
        insets = [extent[0] - die[0], extent[1] - die[1], die[2] - extent[2], die[3] - extent[3]]
        report.check(all(margin - 0.002 <= inset < margin + row_height for inset in insets),
                     f"row insets {[round(inset, 3) for inset in insets]} um differ from the margin of {margin} um")
    outside = [row for row in rows if row[0] < core[0] - 1e-3 or row[1] < core[1] - 1e-3
               or row[2] > core[2] + 1e-3 or row[3] > core[3] + 1e-3]
    report.check(not outside, f"{len(outside)} rows reach outside the core")
    # By centre, since cells are not yet legal after global placement
    stray = [i["name"] for i in facts["instances"] if i["placed"] and not (
        core[0] <= (i["box"][0] + i["box"][2]) / 2 <= core[2] and core[1] <= (i["box"][1] + i["box"][3]) / 2 <= core[3])]
    report.check(not stray, f"{len(stray)} cells lie in the core margin, such as {stray[:3]}")
    report.check(not any(i["block"] for i in facts["instances"]), "the tile holds a macro")

    # Pin sides and layers
    centre = (die[0] + die[2]) / 2
    signal_ports = [p for p in facts["ports"] if p["kind"] not in ("POWER", "GROUND")]
    report.check(bool(signal_ports), "the database has no signal ports")
    for port in signal_ports:
        name = port["name"]
        if not report.check(len(port["shapes"]) == 1, f"port {name} has {len(port['shapes'])} pin shapes"):
            continue
        layer, x0, y0, x1, y1 = port["shapes"][0]
        report.check(layer in TILE_PIN_LAYERS, f"port {name} is on {layer}, not M3 or M5")
        wanted = {"INPUT": "south", "OUTPUT": "north"}.get(port["direction"])
        side = edge_of(die, port["shapes"][0][1:])
        report.check(side == wanted, f"{port['direction'].lower()} {name} is on the {side} edge, not the {wanted}")
        if name == "clk":
            report.check(abs((x0 + x1) / 2 - centre) <= 0.05, f"clk is {(x0 + x1) / 2 - centre:+.3f} um off the centre")
    for port in facts["ports"]:
        if port["kind"] in ("POWER", "GROUND"):
            layers = {shape[0] for shape in port["shapes"]}
            report.check(layers == {"M5"}, f"supply pin {port['name']} is on {sorted(layers)}, not the M5 straps")
    for bus, size in (("in_data", 256), ("out_data", 232)):
        xs = {}
        for port in signal_ports:
            name, bit = bit_of(port["name"])
            if name == bus and bit is not None and port["shapes"]:
                xs[bit] = port["shapes"][0][1]
        bits = sorted(xs)
        if not report.check(bool(bits), f"no {bus} pins"):
            continue
        ordered = all(xs[a] < xs[b] for a, b in zip(bits, bits[1:]))
        report.check(ordered, f"{bus} pins are not in codeword and bit order from west to east")
        west = [x for bit, x in xs.items() if bit < size]
        east = [x for bit, x in xs.items() if bit >= size]
        if west and east:
            report.check(max(west) < centre < min(east), f"{bus} codeword 0 is not west and codeword 1 east of the centre")
    supply_names = {p["name"] for p in facts["ports"] if p["kind"] in ("POWER", "GROUND")}
    report.check({"VDD", "VSS"} <= supply_names, f"supply pins {sorted(supply_names)} lack VDD or VSS")

    # Routing layers, in the settings and in the database
    top = limits.get("routing", {}).get("top_layer", "M5")
    top_supply = limits.get("routing", {}).get("top_supply_layer", top)
    for key in ("MAX_ROUTING_LAYER", "MIN_ROUTING_LAYER", "MIN_CLK_ROUTING_LAYER"):
        value = settings.get(key)
        report.check(value in LAYERS and layer_rank(value) <= layer_rank(top), f"{key} is {value}, above {top} or unset")
    report.check(settings.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER is not the limit's {top}")
    high = [layer for layer in facts["signal_layers"] if layer_rank(layer) > layer_rank(top)]
    report.check(not high, f"signal wires on {high}, above {top}")
    high = [layer for layer in facts["supply_layers"] if layer_rank(layer) > layer_rank(top_supply)]
    report.check(not high, f"supply wires on {high}, above {top_supply}")
    pin_layers = {shape[0] for port in facts["ports"] for shape in port["shapes"]}
    high = [layer for layer in pin_layers if layer_rank(layer) > layer_rank(top)]
    report.check(not high, f"pins on {high}, above {top}")

    # Scan chains
    if not report.check(chains is not None, "no scan chain file"):
        return
    instances = {i["name"]: i for i in facts["instances"]}
    plain = [i["name"] for i in facts["instances"] if i["master"].startswith("DFFHQN")]
    report.check(not plain, f"{len(plain)} flops were not swapped for scan flops, such as {plain[:3]}")
    scan_flops = {i["name"] for i in facts["instances"] if i["master"].startswith("SDFH")}
    report.check(len(chains) == TILE_CHAINS, f"{len(chains)} chains, not {TILE_CHAINS}")
    ports = {p["name"]: p for p in facts["ports"]}
    drives = buffer_drives(facts)
    enable_nets = nets_behind(drives, ports.get("scan_en", {}).get("net"))
    chained = []
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        chained += flops
        report.check(chain["head"] == f"scan_in[{index}]" and chain["tail"] == f"scan_out[{index}]",
                     f"chain {index} runs from {chain['head']} to {chain['tail']}")
        report.check(len(flops) == chain["length"], f"chain {index} lists {len(flops)} flops, not {chain['length']}")
        report.check(len(flops) <= TILE_CHAIN_LIMIT, f"chain {index} has {len(flops)} flops, over {TILE_CHAIN_LIMIT}")
        if not flops:
            continue
        report.check(not SYNCHRONISER_FIRST.search(flops[-1]), f"chain {index} ends on a synchroniser's first stage")
        missing = [name for name in flops if name not in instances]
        if not report.check(not missing, f"chain {index} names {len(missing)} unknown flops, such as {missing[:3]}"):
            continue
        # Connectivity: head port, buffers, each QN to the next SI, buffers, tail port
        head_nets = nets_behind(drives, ports.get(chain["head"], {}).get("net"))
        report.check(instances[flops[0]]["pins"].get("SI") in head_nets, f"chain {index} does not start at {chain['head']}")
        broken = [a for a, b in zip(flops, flops[1:])
                  if instances[b]["pins"].get("SI") not in nets_behind(drives, instances[a]["pins"].get("QN"))]
        report.check(not broken, f"chain {index} breaks after {len(broken)} flops, such as {broken[:3]}")
        tail_net = ports.get(chain["tail"], {}).get("net")
        report.check(tail_net in nets_behind(drives, instances[flops[-1]]["pins"].get("QN")),
                     f"chain {index} does not end at {chain['tail']}")
        loose = [name for name in flops if instances[name]["pins"].get("SE") not in enable_nets]
        report.check(not loose, f"chain {index} has {len(loose)} flops whose SE is not scan_en, such as {loose[:3]}")
    report.check(len(chained) == len(set(chained)), "a flop sits in more than one chain")
    unchained = scan_flops - set(chained)
    report.check(not unchained, f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[:3]}")


def edge_of(die, shape):
    x0, y0, x1, y1 = shape
    if abs(y0 - die[1]) < 1e-3:
        return "south"
    if abs(y1 - die[3]) < 1e-3:
        return "north"
    if abs(x0 - die[0]) < 1e-3:
        return "west"
    if abs(x1 - die[2]) < 1e-3:
        return "east"
    return "inner"


def buffer_drives(facts):
    """Input net to output nets of every buffer."""
    drives = {}
    for inst in facts["instances"]:
        if re.match(r"(BUFx\d+f?|HB\dxp67)_ASAP7", inst["master"]) and "A" in inst["pins"] and "Y" in inst["pins"]:
            drives.setdefault(inst["pins"]["A"], []).append(inst["pins"]["Y"])
    return drives


def nets_behind(drives, net):
    """The net and every net that buffers drive from it, such as hold buffers in a chain."""
    if net is None:
        return set()
    found, frontier = {net}, [net]
    while frontier:
        for following in drives.get(frontier.pop(), []):
            if following not in found:
                found.add(following)
                frontier.append(following)
    return found


# Top rules

TOP_PLAN = os.path.join(ROOT, "flow", "fec_top", "plan.tcl")
TOP_VERTICAL_PINS = {"M3", "M5", "M7"}
TOP_HORIZONTAL_PINS = {"M4", "M6"}
TOP_CHAINS = 11                  # scan_in[26:16]: ten core_clk chains and one axi_clk chain
TOP_CHAIN_LIMIT = 1100


def read_plan(path):
    plan = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*variable\s+(\w+)\s+(\S+)\s*$", line)
            if match:
                plan[match.group(1)] = float(match.group(2))
    return plan


def overlaps(a, b):
    return a[0] < b[2] - 1e-3 and b[0] < a[2] - 1e-3 and a[1] < b[3] - 1e-3 and b[1] < a[3] - 1e-3


def check_top(facts, floorplan, settings, limits, chains, report):
    plan = read_plan(TOP_PLAN)
    die = facts["die"]
    notch = [plan["notch_x"], die[1], die[2], plan["notch_y"]]

    # Outline: the L, with its notch cut from rows and cells
    report.check(abs(die[2] - die[0] - plan["die_width"]) < 1e-3 and abs(die[3] - die[1] - plan["die_height"]) < 1e-3,
                 f"die {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um is not {plan['die_width']} x {plan['die_height']}")
    corners = {(round(x, 3), round(y, 3)) for x, y in facts.get("die_polygon", [])}
    report.check({(plan["notch_x"], 0.0), (plan["notch_x"], plan["notch_y"]), (die[2], plan["notch_y"])} <= corners,
                 f"the die outline has no notch at x >= {plan['notch_x']}, y < {plan['notch_y']}")
    rows = facts["rows"]
    report.check(bool(rows), "the database has no rows")
    report.check(not [row for row in rows if overlaps(row, notch)], "rows reach into the notch")
    cells = [i for i in facts["instances"] if not i["block"] and i["placed"]]
    report.check(not [i for i in cells if overlaps(i["box"], notch)], "cells sit in the notch")

    # Tiles: one row, R0, centred on the bump columns, with routing-only channels
    tiles = []
    for index in range(int(plan["tile_count"])):
        found = [i for i in facts["instances"] if i["name"] == f"u_tile{index}"]
        if not report.check(len(found) == 1 and found[0]["block"] and found[0]["master"] == "fec_tile",
                            f"u_tile{index} is not a placed fec_tile block"):
            return
        tile = found[0]
        tiles.append(tile)
        x0, y0, x1, y1 = tile["box"]
        centre = plan["tile_first_centre"] + index * plan["tile_pitch"]
        report.check(tile["placed"] and tile["orient"] == "R0", f"u_tile{index} is {tile['orient']}, not placed R0")
        report.check(abs((x0 + x1) / 2 - centre) <= plan["tile_grid"] + 1e-3,
                     f"u_tile{index} centre {(x0 + x1) / 2:.3f} um is more than a grid step off {centre}")
        report.check(abs(y0 - plan["tile_y"]) < 1e-3, f"u_tile{index} starts at y = {y0:.3f}, not {plan['tile_y']}")
    others = [i["name"] for i in facts["instances"] if i["block"] and i["name"] not in {t["name"] for t in tiles}]
    report.check(not others, f"blocks other than the tiles: {others[:3]}")
    for west, east in zip(tiles, tiles[1:]):
        channel = [west["box"][2], west["box"][1], east["box"][0], west["box"][3]]
        width = channel[2] - channel[0]
        report.check(0 < width <= plan["channel_max"] + 1e-3,
                     f"channel {west['name']} to {east['name']} is {width:.3f} um, not over 0 and at most {plan['channel_max']}")
        report.check(not [row for row in rows if overlaps(row, channel)], f"rows in the channel east of {west['name']}")
        report.check(not [i for i in cells if overlaps(i["box"], channel)], f"cells in the channel east of {west['name']}")
    for tile in tiles:
        report.check(not [row for row in rows if overlaps(row, tile["box"])], f"rows under {tile['name']}")

    # Pin sides and layers
    row_west = tiles[0]["box"][0] - 0.1
    row_east = tiles[-1]["box"][2] + 0.1
    share = (plan["tile_pitch"] * plan["tile_count"] - (plan["tile_pitch"] - 40.0)) / 8
    first = plan["tile_first_centre"] - plan["tile_pitch"] / 2
    for port in facts["ports"]:
        name = port["name"]
        if port["kind"] in ("POWER", "GROUND"):
            continue
        if not report.check(len(port["shapes"]) == 1, f"port {name} has {len(port['shapes'])} pin shapes"):
            continue
        layer, x0, y0, x1, y1 = port["shapes"][0]
        side = edge_of(die, port["shapes"][0][1:])
        bus, bit = bit_of(name)
        centre = (x0 + x1) / 2
        if bus in ("phy_data", "phy_valid"):
            module = bit // 512 if bus == "phy_data" else bit
            low = first + (plan["tile_pitch"] - 40.0) / 2 + module * share
            report.check(side == "south" and layer in TOP_VERTICAL_PINS, f"{name} is on {layer} {side}, not south on M3, M5 or M7")
            report.check(low - 1e-3 <= centre <= low + share + 1e-3, f"{name} at x = {centre:.3f} is outside module {module}'s share")
            report.check(row_west <= centre <= row_east, f"{name} is not under the tile row")
        elif bus in ("rx_data", "rx_poison", "rx_valid"):
            report.check(side == "north" and layer in TOP_VERTICAL_PINS, f"{name} is on {layer} {side}, not north on M3, M5 or M7")
            if bus != "rx_valid":
                codeword = bit // 232 if bus == "rx_data" else bit
                low = first + (codeword // 2) * plan["tile_pitch"]
                report.check(low - 1e-3 <= centre <= low + plan["tile_pitch"] + 1e-3,
                             f"{name} at x = {centre:.3f} is not over tile {codeword // 2}")
        else:
            report.check(side == "west" and layer in TOP_HORIZONTAL_PINS, f"{name} is on {layer} {side}, not west on M4 or M6")

    # Routing layers, in the settings and in the database
    top = limits.get("routing", {}).get("top_layer", "M7")
    top_supply = limits.get("routing", {}).get("top_supply_layer", top)
    report.check(settings.get("MAX_ROUTING_LAYER") == top, f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not the limit's {top}")
    high = [layer for layer in facts["signal_layers"] if layer_rank(layer) > layer_rank(top)]
    report.check(not high, f"signal wires on {high}, above {top}")
    high = [layer for layer in facts["supply_layers"] if layer_rank(layer) > layer_rank(top_supply)]
    report.check(not high, f"supply wires on {high}, above {top_supply}")
    report.check({"M8", "M9"} <= set(facts["supply_layers"]), "the grid has no M8 and M9 mesh")
    pin_layers = {shape[0] for port in facts["ports"] for shape in port["shapes"]}
    high = [layer for layer in pin_layers if layer_rank(layer) > layer_rank(top)]
    report.check(not high, f"pins on {high}, above {top}")

    # Scan: every top flop swapped, then the chains
    plain = [i["name"] for i in facts["instances"] if i["master"].startswith("DFFHQN")]
    report.check(not plain, f"{len(plain)} flops were not swapped for scan flops, such as {plain[:3]}")
    if not report.check(chains is not None, "no scan chain file for the top's own chains"):
        return
    report.check(len(chains) == TOP_CHAINS, f"{len(chains)} top chains, not {TOP_CHAINS}")
    instances = {i["name"]: i for i in facts["instances"]}
    chained = []
    for chain in chains:
        flops = chain["flops"]
        chained += flops
        report.check(len(flops) == chain["length"], f"chain {chain['index']} lists {len(flops)} flops, not {chain['length']}")
        report.check(len(flops) <= TOP_CHAIN_LIMIT, f"chain {chain['index']} has {len(flops)} flops, over {TOP_CHAIN_LIMIT}")
        if flops:
            report.check(not SYNCHRONISER_FIRST.search(flops[-1]), f"chain {chain['index']} ends on a synchroniser's first stage")
        missing = [name for name in flops if name not in instances]
        report.check(not missing, f"chain {chain['index']} names {len(missing)} unknown flops, such as {missing[:3]}")
    report.check(len(chained) == len(set(chained)), "a flop sits in more than one chain")
    scan_flops = {i["name"] for i in facts["instances"] if i["master"].startswith("SDFH")}
    unchained = scan_flops - set(chained)
    report.check(not unchained, f"{len(unchained)} scan flops are in no chain, such as {sorted(unchained)[:3]}")


LEVELS = {
    "fec_tile": check_tile,
    "fec_top": check_top,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", nargs="?", choices=sorted(LEVELS))
    parser.add_argument("--work", help="the level's build folder (ORFS WORK_HOME)")
    parser.add_argument("--db", help="database to check, by default the placed one")
    parser.add_argument("--case", help="test case folder with design.def, config.mk and scan_chains.txt")
    parser.add_argument("--dump", help=argparse.SUPPRESS)
    parser.add_argument("--case-def", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.dump:
        dump(args.db, args.dump, args.case_def)
        return 0
    if not args.level:
        parser.error("name a level")

    import tomllib

    limits_path = os.path.join(ROOT, "signoff", f"{args.level}.limits.toml")
    with open(limits_path, "rb") as handle:
        limits = tomllib.load(handle)
    if args.case:
        facts = gather(None, os.path.join(args.case, "design.def"))
        floorplan = facts
        config = os.path.join(args.case, "config.mk")
        chain_file = os.path.join(args.case, "scan_chains.txt")
    else:
        work = args.work or os.path.join(ROOT, "build", args.level)
        results = os.path.join(work, "results", "asap7", args.level, "base")
        database = args.db or os.path.join(results, "3_place.odb")
        facts = gather(database)
        floorplan_db = os.path.join(results, "2_floorplan.odb")
        floorplan = gather(floorplan_db) if os.path.exists(floorplan_db) else None
        if floorplan is None:
            print(f"check_floorplan: {floorplan_db} is missing")
        config = os.path.join(ROOT, "flow", args.level, "config.mk")
        chain_file = os.path.join(work, "scan_chains.txt")

    report = Report()
    if floorplan is None:
        report.failures.append("no floorplan database, so the starting utilization is unchecked")
    settings = make_settings(config)
    chains = read_chains(chain_file) if os.path.exists(chain_file) else None
    LEVELS[args.level](facts, floorplan, settings, limits, chains, report)

    for failure in report.failures:
        print(f"FAIL {args.level}: {failure}")
    if report.failures:
        print(f"check_floorplan {args.level}: {len(report.failures)} failures")
        return 1
    print(f"check_floorplan {args.level}: floorplan and scan targets met")
    return 0


if __name__ == "__main__":
    status = main()
    if status:
        sys.exit(status)
