#!/usr/bin/env python3
"""Maps of the static drop in signoff's ir results, one PNG a supply net."""

import argparse
import csv
import json
import math
import re
import sys
import tomllib
import zlib
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent

# Header names that signoff or OpenROAD may give each column, after lower case, units dropped and spaces as _
COLUMNS = {
    "x": ("x", "x_location", "x_um"),
    "y": ("y", "y_location", "y_um"),
    "voltage": ("voltage", "voltage_v", "v"),
}
OPTIONAL_COLUMNS = {
    "layer": ("layer",),
    "instance": ("instance", "inst", "node"),
}
MAPS = [("fec_top", "VDD"), ("fec_top", "VDD_FEC"), ("fec_top", "VSS"), ("fec_tile", "VDD"), ("fec_tile", "VSS")]

# A ground net's drop is its rise above 0 V, as a share of the supply
GROUND_NETS = {"VSS"}

# The specification sets the drop limit at 1.25 times peak power, and the peak workload is the run that signoff
# measures power on.
PEAK_MARGIN = 1.25

# Blue through green and yellow to red, from no drop to the map's worst
RAMP = np.array([[48, 18, 59], [40, 110, 220], [30, 190, 160], [160, 220, 60], [250, 185, 40], [200, 30, 20]],
                dtype=float)
EMPTY = (236, 236, 236)
OUTLINE = (0, 0, 0)
BUMP = (255, 255, 255)
WORST = (255, 0, 255)
MAX_WIDTH = 1600
MAX_HEIGHT = 800
TEXT_SCALE = 2
LINE_HEIGHT = 9 * TEXT_SCALE

# 5 by 7 glyphs, one string a row
GLYPHS = {
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "B": ["11110", "10001", "10001", "11110", "10001", "10001", "11110"],
    "C": ["01110", "10001", "10000", "10000", "10000", "10001", "01110"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "E": ["11111", "10000", "10000", "11110", "10000", "10000", "11111"],
    "F": ["11111", "10000", "10000", "11110", "10000", "10000", "10000"],
    "G": ["01110", "10001", "10000", "10111", "10001", "10001", "01111"],
    "H": ["10001", "10001", "10001", "11111", "10001", "10001", "10001"],
    "I": ["01110", "00100", "00100", "00100", "00100", "00100", "01110"],
    "K": ["10001", "10010", "10100", "11000", "10100", "10010", "10001"],
    "L": ["10000", "10000", "10000", "10000", "10000", "10000", "11111"],
    "M": ["10001", "11011", "10101", "10101", "10001", "10001", "10001"],
    "N": ["10001", "10001", "11001", "10101", "10011", "10001", "10001"],
    "O": ["01110", "10001", "10001", "10001", "10001", "10001", "01110"],
    "P": ["11110", "10001", "10001", "11110", "10000", "10000", "10000"],
    "R": ["11110", "10001", "10001", "11110", "10100", "10010", "10001"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "T": ["11111", "00100", "00100", "00100", "00100", "00100", "00100"],
    "U": ["10001", "10001", "10001", "10001", "10001", "10001", "01110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "W": ["10001", "10001", "10001", "10101", "10101", "10101", "01010"],
    "X": ["10001", "10001", "01010", "00100", "01010", "10001", "10001"],
    "Y": ["10001", "10001", "01010", "00100", "00100", "00100", "00100"],
    "Z": ["11111", "00001", "00010", "00100", "01000", "10000", "11111"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    ":": ["00000", "01100", "01100", "00000", "01100", "01100", "00000"],
    "%": ["11001", "11010", "00010", "00100", "01000", "01011", "10011"],
    "[": ["01110", "01000", "01000", "01000", "01000", "01000", "01110"],
    "]": ["01110", "00010", "00010", "00010", "00010", "00010", "01110"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "-": ["00000", "00000", "00000", "11111", "00000", "00000", "00000"],
    "_": ["00000", "00000", "00000", "00000", "00000", "00000", "11111"],
    "/": ["00001", "00010", "00010", "00100", "01000", "01000", "10000"],
    " ": ["00000"] * 7,
}


class Failure(Exception):
    pass


def column_key(name):
    name = re.sub(r"\(.*?\)|\[.*?\]", "", name).strip().lower()
    return re.sub(r"\W+", "_", name).strip("_")


def read_voltages(path):
    """Columns x, y (um), voltage (V) and optional layer and instance of every node in a voltage CSV."""
    if not path.is_file():
        raise Failure(f"missing {path}")
    with path.open(newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise Failure(f"{path} is empty")
        keys = [column_key(name) for name in header]
        index = {}
        for column, names in {**COLUMNS, **OPTIONAL_COLUMNS}.items():
            found = [position for position, key in enumerate(keys) if key in names]
            if found:
                index[column] = found[0]
            elif column in COLUMNS:
                raise Failure(f"{path}: missing column {column} (header: {', '.join(header)})")
        values = {"x": [], "y": [], "voltage": []}
        labels = {column: [] for column in OPTIONAL_COLUMNS if column in index}
        for number, row in enumerate(rows, 2):
            if not row or not "".join(row).strip():
                continue
            try:
                for column in values:
                    values[column].append(float(row[index[column]]))
            except (ValueError, IndexError):
                raise Failure(f"{path}:{number}: cannot read '{','.join(row)}'")
            for column in labels:
                labels[column].append(row[index[column]].strip() if index[column] < len(row) else "")
    if not values["x"]:
        raise Failure(f"{path} has no node")
    return {column: np.array(data) for column, data in values.items()}, labels


def read_def(level, run):
    """Die polygon in um and the placed instances of signoff's layout, else the outline from the level's setup."""
    definition = run / "layout" / "final.def"
    if definition.is_file():
        text = definition.read_text(errors="replace")
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        area = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
        if units and area:
            scale = float(units.group(1))
            points = [(float(x) / scale, float(y) / scale)
                      for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            placed = {}
            components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
            if components:
                for name, master, x, y, orient in re.findall(
                        r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                        components.group(1), re.M):
                    placed[name.replace("\\", "")] = (master, float(x) / scale, float(y) / scale, orient)
            return points, placed, str(definition)
    config = ROOT / "flow" / level / "config.mk"
    if config.is_file():
        match = re.search(r"^export\s+DIE_AREA\s*=\s*(.+)$", config.read_text(), re.M)
        if match:
            numbers = [float(number) for number in match.group(1).split()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            return points, {}, str(config.relative_to(ROOT))
    abstract = ROOT / "build" / level / "abstract" / f"{level}.lef"
    if abstract.is_file():
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read_text(), re.M)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
            return [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)], {}, str(abstract.relative_to(ROOT))
    raise Failure(f"no die outline of {level}: no {definition}, DIE_AREA in {config} or {abstract}")


def bump_sources(path, net):
    if not path.is_file():
        raise Failure(f"missing {path}")
    power = tomllib.loads(path.read_text()).get("power", {})
    sources = power.get("sources", {})
    if net not in sources:
        raise Failure(f"{path} has no sources.{net}")
    return [(float(x), float(y)) for _, x, y in sources[net]]


def signoff_results(run, net):
    """Supply (V), worst drop (%) with its rounding, worst place and power (mW) of signoff's report."""
    report = run / "report.json"
    if not report.is_file():
        raise Failure(f"missing {report}")
    try:
        data = json.loads(report.read_text())
        checks = data["checks"]
        items = {item["name"]: item["text"] for item in checks["ir"]["items"]}
        power_mw = float(data["figures"]["power_mw"])
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"{report}: no ir items or power figure ({error})")
    if f"drop/{net}" not in items:
        raise Failure(f"{report} has no ir item drop/{net}")
    text = items[f"drop/{net}"]
    match = re.match(r"\s*([\d.]+)\s*%.*?\bmV at\s+(.*)$", text)
    if not match:
        raise Failure(f"{report}: cannot read drop/{net} '{text}'")
    digits = match.group(1).split(".")[1] if "." in match.group(1) else ""
    supply = None
    script = run / "ir" / f"{net}.tcl"
    if script.is_file():
        volts = re.search(r'^set ::so::volts "([\d.]+)"', script.read_text(errors="replace"), re.M)
        if volts:
            supply = float(volts.group(1))
    return {"percent": float(match.group(1)), "rounding": 0.5 * 10 ** -len(digits), "place": match.group(2),
            "supply": supply, "power_mw": power_mw, "report": report}


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale=TEXT_SCALE):
    for offset, character in enumerate(text):
        glyph = GLYPHS.get(character, GLYPHS.get(character.upper(), GLYPHS[" "]))
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (offset * 6 + column) * scale
                    y = top + row * scale
                    if x + scale <= image.shape[1] and y + scale <= image.shape[0]:
                        image[y:y + scale, x:x + scale] = OUTLINE
    return left + len(text) * 6 * scale


def draw_line(image, start, end):
    (x0, y0), (x1, y1) = start, end
    steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
    for step in range(steps + 1):
        x = int(round(x0 + (x1 - x0) * step / steps))
        y = int(round(y0 + (y1 - y0) * step / steps))
        if 0 <= y < image.shape[0] and 0 <= x < image.shape[1]:
            image[y, x] = OUTLINE


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return (len(data).to_bytes(4, "big") + kind + data
                + (zlib.crc32(kind + data) & 0xFFFFFFFF).to_bytes(4, "big"))

    header = width.to_bytes(4, "big") + height.to_bytes(4, "big") + bytes([8, 2, 0, 0, 0])
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def footprints(labels, placed, macros):
    """Box (x0, y0, x1, y1) in um of each node on a hardened block, None for a node on a cell."""
    boxes = [None] * len(labels.get("instance", []))
    for index, name in enumerate(labels.get("instance", [])):
        entry = placed.get(name.replace("\\", ""))
        if entry and entry[0] in macros:
            width, height = macros[entry[0]]
            if entry[3] in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes[index] = (entry[1], entry[2], entry[1] + width, entry[2] + height)
    return boxes


def draw_map(nodes, drop_mv, boxes, outline, bumps, worst_index, notes, supply, path):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, bottom, width, height = min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)
    scale = min(MAX_WIDTH / width, MAX_HEIGHT / height)
    pixels_x, pixels_y = int(np.ceil(width * scale)) + 1, int(np.ceil(height * scale)) + 1
    worst = float(drop_mv.max())
    fraction = drop_mv / worst if worst > 0 else drop_mv * 0

    # Cell nodes binned to blocks of about four nodes of their own area, each block showing its worst drop
    cells = np.array([box is None for box in boxes]) if boxes else np.ones(len(drop_mv), dtype=bool)
    grid = np.full((pixels_y, pixels_x), -1.0)
    if cells.any():
        spread = max((nodes["x"][cells].max() - nodes["x"][cells].min()) * (nodes["y"][cells].max()
                     - nodes["y"][cells].min()), 1.0)
        block = max(1, int(round(max(1.0 / scale, 2.0 * np.sqrt(spread / cells.sum())) * scale)))
        columns = (np.clip((nodes["x"][cells] - left) * scale, 0, pixels_x - 1) // block).astype(int)
        rows = (np.clip((nodes["y"][cells] - bottom) * scale, 0, pixels_y - 1) // block).astype(int)
        coarse = np.full(((pixels_y // block) + 1, (pixels_x // block) + 1), -1.0)
        np.maximum.at(coarse, (rows, columns), fraction[cells])

        # Close one-block gaps between filled blocks, left by sparse rows, without growing past the rail's edge
        for axis in (0, 1):
            before, after = np.roll(coarse, 1, axis), np.roll(coarse, -1, axis)
            gap = (coarse < 0) & (before >= 0) & (after >= 0)
            coarse[gap] = np.maximum(before, after)[gap]
        grid = np.repeat(np.repeat(coarse, block, axis=0), block, axis=1)[:pixels_y, :pixels_x]

    # Hardened blocks drawn over their own footprint
    for index, box in enumerate(boxes):
        if box is not None:
            x0, x1 = (int(round((value - left) * scale)) for value in (box[0], box[2]))
            y0, y1 = (int(round((value - bottom) * scale)) for value in (box[1], box[3]))
            area = grid[max(0, y0):min(pixels_y, y1), max(0, x0):min(pixels_x, x1)]
            np.maximum(area, fraction[index], out=area)

    picture = np.where(grid[..., None] >= 0, colour(grid), np.uint8(EMPTY))[::-1].copy()

    def pixel(x, y):
        return (x - left) * scale, pixels_y - 1 - (y - bottom) * scale

    for start, end in zip(outline, outline[1:] + outline[:1]):
        draw_line(picture, pixel(*start), pixel(*end))
    for box in set(box for box in boxes if box is not None):
        corners = [(box[0], box[1]), (box[2], box[1]), (box[2], box[3]), (box[0], box[3])]
        for start, end in zip(corners, corners[1:] + corners[:1]):
            draw_line(picture, pixel(*start), pixel(*end))
    for x, y in bumps:
        column, row = (int(round(value)) for value in pixel(x, y))
        picture[max(0, row - 1):row + 2, max(0, column - 1):column + 2] = BUMP
    column, row = (int(round(value)) for value in pixel(nodes["x"][worst_index], nodes["y"][worst_index]))
    for radius in (6, 7):
        for angle in np.linspace(0, 2 * np.pi, 64):
            x, y = int(column + radius * np.cos(angle)), int(row + radius * np.sin(angle))
            if 0 <= y < pixels_y and 0 <= x < pixels_x:
                picture[y, x] = WORST

    # Legend: the ramp from no drop to the worst, in mV and in % of the supply, then the notes
    text_width = max([len(note) for note in notes] + [60]) * 6 * TEXT_SCALE + 8
    legend = np.full((LINE_HEIGHT * (2 + len(notes)) + 8, max(pixels_x, 900, text_width), 3), 255, dtype=np.uint8)
    start = draw_text(legend, "0 mV 0%", 4, 6) + 8
    bar_width = min(400, legend.shape[1] - start - 260)
    legend[6:6 + 7 * TEXT_SCALE, start:start + bar_width] = colour(np.linspace(0, 1, bar_width))[None, :, :]
    draw_text(legend, f"{worst:.2f} mV {100 * worst / (1000 * supply):.2f}%", start + bar_width + 8, 6)
    for line, note in enumerate(notes, 1):
        draw_text(legend, note, 4, 6 + LINE_HEIGHT * line)
    if legend.shape[1] > pixels_x:
        picture = np.concatenate([picture, np.full((pixels_y, legend.shape[1] - pixels_x, 3), 255, np.uint8)], 1)
    write_png(path, np.concatenate([picture, legend]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=ROOT / "build/signoff/fec_top", help="signoff's run folder of fec_top")
    parser.add_argument("--tile", default=ROOT / "build/signoff/fec_tile", help="signoff's run folder of fec_tile")
    parser.add_argument("--bumps", default=ROOT / "flow/fec_top/bump_sources.toml")
    parser.add_argument("--supply", type=float, default=0.70,
                        help="supply voltage (V) where signoff's ir script does not give it")
    parser.add_argument("--peak-mw", type=float, action="append", default=[], metavar="LEVEL=MW",
                        help="peak power of a level when it is not the power of signoff's workload run")
    parser.add_argument("--output", default=ROOT / "runs/img")
    args = parser.parse_args()

    runs = {"fec_top": Path(args.top), "fec_tile": Path(args.tile)}
    failures = []
    layouts = {}
    for level, net in MAPS:
        csv_path = runs[level] / "ir" / f"{net}.voltage.csv"
        image = Path(args.output) / (f"ir_{net}.png" if level == "fec_top" else f"ir_{level}_{net}.png")
        try:
            nodes, labels = read_voltages(csv_path)
            signoff = signoff_results(runs[level], net)
            supply = signoff["supply"] or args.supply
            if level not in layouts:
                layouts[level] = read_def(level, runs[level])
            outline, placed, outline_source = layouts[level]
            macros = {}
            for other, run in runs.items():
                if other != level and any(entry[0] == other for entry in placed.values()):
                    if other not in layouts:
                        layouts[other] = read_def(other, run)
                    points = layouts[other][0]
                    macros[other] = (max(x for x, _ in points) - min(x for x, _ in points),
                                     max(y for _, y in points) - min(y for _, y in points))
            boxes = footprints(labels, placed, macros)
            bumps = bump_sources(Path(args.bumps), net) if level == "fec_top" else []
            if net in GROUND_NETS:
                drop_mv = nodes["voltage"] * 1000.0
            else:
                drop_mv = (supply - nodes["voltage"]) * 1000.0
            if drop_mv.min() < -0.5:
                raise Failure(f"{csv_path}: a node reads {nodes['voltage'].max():.4f} V, above the "
                              f"{supply} V supply (give --supply)")
            worst_index = int(np.argmax(drop_mv))
            worst_percent = 100 * drop_mv[worst_index] / (1000 * supply)
            if abs(worst_percent - signoff["percent"]) > signoff["rounding"] + 1e-6:
                raise Failure(f"worst drop {worst_percent:.4f}% of {csv_path.name} is not signoff's "
                              f"{signoff['percent']}% ({signoff['report']})")

            peaks = dict(entry.split("=", 1) for entry in args.peak_mw)
            peak_mw = float(peaks[level]) if level in peaks else signoff["power_mw"]
            peak_source = "given" if level in peaks else f"power_mw of {signoff['report']}"
            ratio = PEAK_MARGIN * peak_mw / signoff["power_mw"]
            scaled_mv = drop_mv[worst_index] * ratio
            notes = [f"{level.upper()} {net}, SIGNOFF IR AT {signoff['power_mw']:.1f} mW: WORST "
                     f"{drop_mv[worst_index]:.2f} mV {worst_percent:.2f}% AT {signoff['place'].upper()}",
                     f"AT 1.25 x PEAK POWER ({PEAK_MARGIN * peak_mw:.1f} mW): {scaled_mv:.2f} mV "
                     f"{scaled_mv / (10 * supply):.2f}%"]
            if any(box is not None for box in boxes):
                notes.append("A HARDENED BLOCK IS DRAWN OVER ITS FOOTPRINT WITH THE DROP AT ITS PIN NODE")
            draw_map(nodes, drop_mv, boxes, outline, bumps, worst_index, notes, supply, image)
        except Failure as failure:
            failures.append(str(failure))
            print(f"ir_maps: {level} {net}: FAIL {failure}")
            continue
        place = f"({nodes['x'][worst_index]:.2f}, {nodes['y'][worst_index]:.2f}) um"
        for column in ("layer", "instance"):
            if column in labels and labels[column][worst_index]:
                place += f" {column} {labels[column][worst_index]}"
        print(f"ir_maps: {level} {net}: worst static drop {drop_mv[worst_index]:.3f} mV "
              f"({worst_percent:.4f}% of {supply} V) at {place}, signoff {signoff['percent']}% at "
              f"{signoff['place']}; mean {drop_mv.mean():.2f} mV over {len(drop_mv)} nodes; at 1.25 x peak "
              f"{scaled_mv:.2f} mV ({scaled_mv / (10 * supply):.2f}%), peak {peak_mw:.2f} mW from {peak_source}; "
              f"outline from {outline_source}{f', {len(bumps)} feed points marked' if bumps else ''}; map {image}")

    if failures:
        print(f"IR_MAPS FAIL: {len(failures)} of {len(MAPS)} maps not drawn")
        return 1
    print("IR_MAPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
