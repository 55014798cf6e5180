#!/usr/bin/env python3
"""Maps of the static drop in signoff's ir results, one PNG a supply net."""

import argparse
import csv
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
MAPS = [("fec_top", "VDD"), ("fec_top", "VDD_FEC"), ("fec_tile", "VDD")]

# Blue through green and yellow to red, from no drop to the map's worst
RAMP = np.array([[48, 18, 59], [40, 110, 220], [30, 190, 160], [160, 220, 60], [250, 185, 40], [200, 30, 20]],
                dtype=float)
EMPTY = (236, 236, 236)
OUTLINE = (0, 0, 0)
BUMP = (255, 255, 255)
WORST = (255, 0, 255)
MAX_WIDTH = 1600
MAX_HEIGHT = 800
LEGEND_HEIGHT = 40

# 5 by 7 glyphs for the legend, one string a row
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
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10101", "10101"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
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


def die_outline(level, run):
    """Die polygon in um: the DIEAREA of signoff's layout, else the level's DIE_AREA setting or its LEF size."""
    definition = run / "layout" / "final.def"
    if definition.is_file():
        text = definition.read_text(errors="replace")
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text, re.M)
        area = re.search(r"^DIEAREA\s+(.*?);", text, re.M | re.S)
        if units and area:
            points = [(float(x) / float(units.group(1)), float(y) / float(units.group(1)))
                      for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            return points, str(definition)
    config = ROOT / "flow" / level / "config.mk"
    if config.is_file():
        match = re.search(r"^export\s+DIE_AREA\s*=\s*(.+)$", config.read_text(), re.M)
        if match:
            numbers = [float(number) for number in match.group(1).split()]
            points = list(zip(numbers[0::2], numbers[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            return points, str(config.relative_to(ROOT))
    abstract = ROOT / "build" / level / "abstract" / f"{level}.lef"
    if abstract.is_file():
        size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", abstract.read_text(), re.M)
        if size:
            width, height = float(size.group(1)), float(size.group(2))
            return [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)], str(abstract.relative_to(ROOT))
    raise Failure(f"no die outline of {level}: no {definition}, DIE_AREA in {config} or {abstract}")


def bump_sources(path, net):
    if not path.is_file():
        raise Failure(f"missing {path}")
    power = tomllib.loads(path.read_text()).get("power", {})
    sources = power.get("sources", {})
    if net not in sources:
        raise Failure(f"{path} has no sources.{net}")
    return [(float(x), float(y)) for _, x, y in sources[net]]


def colour(fraction):
    position = np.clip(fraction, 0.0, 1.0) * (len(RAMP) - 1)
    low = np.floor(position).astype(int).clip(0, len(RAMP) - 2)
    weight = (position - low)[..., None]
    return (RAMP[low] * (1 - weight) + RAMP[low + 1] * weight).astype(np.uint8)


def draw_text(image, text, left, top, scale=2):
    for offset, character in enumerate(text):
        glyph = GLYPHS[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    x = left + (offset * 6 + column) * scale
                    y = top + row * scale
                    image[y:y + scale, x:x + scale] = OUTLINE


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


def draw_map(nodes, drop_mv, outline, bumps, worst_index, path):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    left, bottom, width, height = min(xs), min(ys), max(xs) - min(xs), max(ys) - min(ys)
    scale = min(MAX_WIDTH / width, MAX_HEIGHT / height)
    pixels_x, pixels_y = int(np.ceil(width * scale)) + 1, int(np.ceil(height * scale)) + 1

    # Nodes binned to blocks of about four nodes, each block showing its worst drop
    block_um = max(1.0 / scale, 2.0 * np.sqrt(width * height / len(drop_mv)))
    block = max(1, int(round(block_um * scale)))
    columns = (np.clip((nodes["x"] - left) * scale, 0, pixels_x - 1) // block).astype(int)
    rows = (np.clip((nodes["y"] - bottom) * scale, 0, pixels_y - 1) // block).astype(int)
    grid = np.full(((pixels_y // block) + 1, (pixels_x // block) + 1), -1.0)
    np.maximum.at(grid, (rows, columns), drop_mv)
    worst = float(drop_mv.max())
    blocks = np.where(grid[..., None] >= 0, colour(grid / worst if worst > 0 else grid * 0), np.uint8(EMPTY))
    picture = np.repeat(np.repeat(blocks, block, axis=0), block, axis=1)[:pixels_y, :pixels_x][::-1]

    def pixel(x, y):
        return (x - left) * scale, pixels_y - 1 - (y - bottom) * scale

    for start, end in zip(outline, outline[1:] + outline[:1]):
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

    # Legend: the ramp from 0 mV to the worst drop
    legend = np.full((LEGEND_HEIGHT, pixels_x, 3), 255, dtype=np.uint8)
    bar_width = min(400, pixels_x - 160)
    legend[6:20, 50:50 + bar_width] = colour(np.linspace(0, 1, bar_width))[None, :, :]
    draw_text(legend, "0 mV", 2, 6)
    draw_text(legend, f"{worst:.1f} mV", 56 + bar_width, 6)
    write_png(path, np.concatenate([picture, legend]))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default=ROOT / "build/signoff/fec_top", help="signoff's run folder of fec_top")
    parser.add_argument("--tile", default=ROOT / "build/signoff/fec_tile", help="signoff's run folder of fec_tile")
    parser.add_argument("--bumps", default=ROOT / "flow/fec_top/bump_sources.toml")
    parser.add_argument("--supply", type=float, default=0.70, help="supply voltage of the ir corner (V)")
    parser.add_argument("--output", default=ROOT / "runs/img")
    args = parser.parse_args()

    runs = {"fec_top": Path(args.top), "fec_tile": Path(args.tile)}
    failures = []
    for level, net in MAPS:
        csv_path = runs[level] / "ir" / f"{net}.voltage.csv"
        image = Path(args.output) / (f"ir_{net}.png" if level == "fec_top" else f"ir_{level}_{net}.png")
        try:
            nodes, labels = read_voltages(csv_path)
            outline, outline_source = die_outline(level, runs[level])
            bumps = bump_sources(Path(args.bumps), net) if level == "fec_top" else []
            drop_mv = (args.supply - nodes["voltage"]) * 1000.0
            if drop_mv.min() < -0.5:
                raise Failure(f"{csv_path}: a node reads {nodes['voltage'].max():.4f} V, above the "
                              f"{args.supply} V supply (give --supply)")
            worst_index = int(np.argmax(drop_mv))
            draw_map(nodes, drop_mv, outline, bumps, worst_index, image)
        except Failure as failure:
            failures.append(str(failure))
            print(f"ir_maps: {level} {net}: FAIL {failure}")
            continue
        place = f"({nodes['x'][worst_index]:.2f}, {nodes['y'][worst_index]:.2f}) um"
        for column in ("layer", "instance"):
            if column in labels and labels[column][worst_index]:
                place += f" {column} {labels[column][worst_index]}"
        print(f"ir_maps: {level} {net}: worst static drop {drop_mv[worst_index]:.2f} mV "
              f"({100 * drop_mv[worst_index] / (1000 * args.supply):.2f}% of {args.supply} V) at {place}; "
              f"mean {drop_mv.mean():.2f} mV over {len(drop_mv)} nodes; outline from {outline_source}"
              f"{f', {len(bumps)} feed points marked' if bumps else ''}; map {image}")

    if failures:
        print(f"IR_MAPS FAIL: {len(failures)} of {len(MAPS)} maps not drawn")
        return 1
    print("IR_MAPS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
