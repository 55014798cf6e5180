#!/usr/bin/env python3
"""Hand-off views of fec_tile and fec_top, built from the databases that make signoff leaves in build/."""

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = ("fec_tile", "fec_top")
CORNERS = ("SS", "TT", "FF")
MODES = {"fec_tile": ("func", "shift"), "fec_top": ("func", "fec_off", "shift")}
TILES = [f"u_tile{index}" for index in range(8)]
MAP_NETS = ("VDD", "VDD_FEC", "VSS")
SUPPLY_VOLTS = 0.7

# The bench's workload run is the peak workload, so 1.25 times peak power scales each static drop by 1.25.
PEAK_MARGIN = 1.25

KIT_LIB = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"
KIT_KINDS = ("AO_{vt}_{corner}_nldm_211120.lib.gz", "INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
             "OA_{vt}_{corner}_nldm_211120.lib.gz", "SIMPLE_{vt}_{corner}_nldm_211120.lib.gz",
             "SEQ_{vt}_{corner}_nldm_220123.lib")

NETLIST_TCL = """\
read_db {odb}
set block [ord::get_db_block]
set physical {{}}
foreach inst [$block getInsts] {{
    set master [$inst getMaster]
    set name [$master getName]
    if {{[dict exists $physical $name]}} {{
        continue
    }}
    set signals 0
    foreach term [$master getMTerms] {{
        incr signals [expr {{[$term getSigType] ni {{POWER GROUND}}}}]
    }}
    if {{!$signals}} {{
        dict set physical $name 1
    }}
}}

# The top's supplies enter at its bumps, so it has no supply pins. Each supply net gets a port of its own name
# in this session, which leaves the database as it is.
foreach net [$block getNets] {{
    if {{[$net getSigType] in {{POWER GROUND}} && [llength [$net getBTerms]] == 0}} {{
        set port [odb::dbBTerm_create $net [$net getName]]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }}
}}
write_verilog -include_pwr_gnd -remove_cells [dict keys $physical] {output}
puts "HANDOFF DONE"
"""

# The constraints place their port delays with at_mean_arrival, which needs the routed clock tree and its wires,
# so each mode is read on the final database and written back with every value resolved.
SDC_TCL = """\
catch {{suppress_message STA 1212}}
foreach library {{{libraries}}} {{
    read_liberty $library
}}
read_db {odb}
sta::set_path_divider [lindex [exec grep -m1 {{^\\*DIVIDER}} {spef}] 1]
read_spef {spef}
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
write_sdc -no_timestamp {output}
puts "HANDOFF DONE"
"""


class Failure(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


class Handoff:
    def __init__(self, build, output, logs, run, commit, tree):
        self.build = build
        self.output = output
        self.logs = logs
        self.run = run
        self.commit = commit
        self.tree = tree
        self.sources = {}
        self.notes = []

    def results(self, level):
        return self.build / level / "results/asap7" / level / "base"

    def signoff(self, level):
        return self.build / "signoff" / level

    def need(self, *paths):
        missing = [str(path) for path in paths if not Path(path).is_file()]
        built = [path for path in missing if Path(path).is_relative_to(self.build)]
        if missing:
            raise Failure(f"missing input {', '.join(missing)}{' (make signoff writes it)' if built else ''}")

    def place(self, source, target):
        destination = self.output / target
        destination.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, destination)
        self.sources[target] = self.relative(source)

    def relative(self, path):
        path = Path(path).resolve()
        for base, label in ((self.build.resolve(), "build"), (ROOT, "")):
            if path.is_relative_to(base):
                inner = str(path.relative_to(base))
                return f"{label}/{inner}" if label else inner
        return str(path)

    def openroad(self, script, log):
        script_path = self.logs / f"{log}.tcl"
        script_path.write_text(script)
        command = ["openroad", "-no_splash", "-threads", "2", "-exit", str(script_path)]
        with open(self.logs / f"{log}.log", "w") as handle:
            finished = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        text = (self.logs / f"{log}.log").read_text(errors="replace")
        if finished.returncode or "HANDOFF DONE" not in text:
            errors = [line for line in text.splitlines() if re.match(r"\[?(ERROR|Error)", line)]
            detail = errors[-1] if errors else f"exit {finished.returncode}"
            raise Failure(f"openroad stopped ({detail}; log {self.logs / (log + '.log')})")

    # Sign-off's inputs must be the files handed off, or the views would not be the ones judged
    def check_signoff_inputs(self):
        changed = []
        for level in LEVELS:
            report = self.signoff(level) / "report.json"
            self.need(report)
            data = json.loads(report.read_text())
            for name, digest in data.get("inputs", {}).items():
                if not re.match(r"(build/.*\.(lef|lib|gds|odb)|constraints/.*\.sdc)$", name):
                    continue
                path = self.build / name[len("build/"):] if name.startswith("build/") else ROOT / name
                if not path.is_file():
                    raise Failure(f"missing input {path}, which sign-off of {level} read")
                if sha256(path) != digest:
                    changed.append(f"{name} (sign-off of {level})")
            self.notes.append(f"sign-off of {level}: {data.get('verdict', 'no verdict')} ({self.relative(report)})")
        if changed:
            raise Failure(f"changed since sign-off read them: {', '.join(changed)}")

    def abstract(self):
        folder = self.build / "fec_tile/abstract"
        views = [folder / "fec_tile.lef"] + [folder / f"fec_tile_{corner}.lib" for corner in CORNERS]
        self.need(*views)
        lef = views[0].read_text()
        pins = set(re.findall(r"^\s*PIN\s+(\S+)", lef, re.M))
        for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            if not re.search(rf"^\s*PIN {supply}\s*\n(?:(?!\s*END {supply}\b).*\n)*?\s*USE {use}\s*;", lef, re.M):
                raise Failure(f"{views[0]} has no supply pin {supply} with USE {use}")
        if not re.search(r"^\s*OBS\b", lef, re.M):
            raise Failure(f"{views[0]} has no blockages (OBS)")
        signals = pins - {"VDD", "VSS"}
        for library in views[1:]:
            text = library.read_text()
            if not re.search(r"^\s*cell\s*\(\s*\"?fec_tile\"?\s*\)", text, re.M):
                raise Failure(f"{library} has no cell fec_tile")
            timed = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)) - {"VDD", "VSS"}
            if timed != signals:
                extra = sorted(signals ^ timed)[:4]
                raise Failure(f"{library} and {views[0]} differ in {len(signals ^ timed)} pins, e.g. {extra}")
        if "pg_pin" not in views[1].read_text():
            self.notes.append("the tile's Liberty gives VDD and VSS as plain input pins, with no pg_pin")
        for view in views:
            self.place(view, f"abstract/{view.name}")

    def gds(self):
        try:
            import klayout.db as kdb
        except ImportError:
            raise Failure("the klayout module is missing (run with $PYTHON_EXE)")
        for level in LEVELS:
            source = self.results(level) / "6_final.gds"
            self.need(source)
            layout = kdb.Layout()
            layout.read(str(source))
            tops = [cell.name for cell in layout.top_cells()]
            if tops != [level]:
                raise Failure(f"{source} has the top cells {tops}, not {level}")
            if level == "fec_top":
                tile = layout.cell("fec_tile")
                if tile is None:
                    raise Failure(f"{source} holds no fec_tile cell")
                shapes = sum(tile.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
                if not shapes:
                    raise Failure(f"the fec_tile cell in {source} is empty, so the tile's layout was not merged")
            self.place(source, f"gds/{level}.gds")

    def upf(self):
        sources = [ROOT / "upf/fec_top.upf", ROOT / "upf/fec_top_domains.upf"]
        self.need(*sources)
        for source in sources:
            self.place(source, f"upf/{source.name}")

    def netlists(self):
        for level in LEVELS:
            plain = self.results(level) / "6_final.v"
            database = self.results(level) / "6_final.odb"
            self.need(plain, database)
            text = plain.read_text()
            if re.search(r"\.(VDD|VDD_FEC|VSS)\s*\(|^\s*(input|inout)\s+(VDD|VDD_FEC|VSS)\s*;", text, re.M):
                raise Failure(f"{plain} has supply pins, and it should be the netlist without them")
            self.place(plain, f"netlist/{level}.v")

            powered = self.output / f"netlist/{level}.pg.v"
            self.openroad(NETLIST_TCL.format(odb=database, output=powered), f"netlist_{level}")
            self.sources[f"netlist/{level}.pg.v"] = f"{self.relative(database)} (write_verilog -include_pwr_gnd)"
            with_supplies = powered.read_text()
            supplies = ("VDD", "VDD_FEC", "VSS") if level == "fec_top" else ("VDD", "VSS")
            missing = [net for net in supplies if not re.search(rf"^\s*inout\s+{net}\s*;", with_supplies, re.M)]
            if missing:
                raise Failure(f"{powered} has no port {', '.join(missing)}")
            instances = self.instances(text)
            if self.instances(with_supplies) != instances:
                raise Failure(f"{powered} and {plain} hold different instances")
            if level == "fec_top":
                for tile in TILES:
                    block = re.search(rf"\bfec_tile\s+{tile}\s*\((.*?)\);", with_supplies, re.S)
                    if not block or not re.search(r"\.VDD\(VDD_FEC\)", block.group(1)) \
                            or not re.search(r"\.VSS\(VSS\)", block.group(1)):
                        raise Failure(f"{powered}: {tile} does not take VDD_FEC and VSS")

            chains = self.build / level / "scan_chains.txt"
            self.need(chains)
            self.place(chains, f"netlist/{level}_scan_chains.txt")

    @staticmethod
    def instances(text):
        return len(re.findall(r"^\s*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)(?:\\\S+|\w+)\s+"
                              r"(?:\\\S+|[\w$.\[\]]+)\s*\(", text, re.M))

    # Sign-off extracts once and gives the same file to every corner, which then equals the flow's 6_final.spef
    def parasitics(self):
        for level in LEVELS:
            corners = [self.signoff(level) / "parasitics" / f"{corner}.spef" for corner in CORNERS]
            self.need(*corners)
            with open(corners[0]) as handle:
                header = handle.read(4096)
            if f'*DESIGN "{level}"' not in header:
                raise Failure(f"{corners[0]} is not the SPEF of {level}")
            digests = {sha256(path) for path in corners}
            if len(digests) == 1:
                self.place(corners[0], f"spef/{level}.spef")
                self.sources[f"spef/{level}.spef"] += " (the same extraction at SS, TT and FF)"
            else:
                for corner, path in zip(CORNERS, corners):
                    self.place(path, f"spef/{level}_{corner}.spef")

    def constraints(self):
        for level in LEVELS:
            database = self.results(level) / "6_final.odb"
            spef = self.signoff(level) / "parasitics/SS.spef"
            libraries = [KIT_LIB / f"asap7sc7p5t_{kind.format(vt=vt, corner='SS')}"
                         for vt in ("RVT", "LVT", "SLVT") for kind in KIT_KINDS]
            if level == "fec_top":
                libraries.append(self.build / "fec_tile/abstract/fec_tile_SS.lib")
            for mode in MODES[level]:
                sdc = ROOT / "constraints" / level / f"{mode}.sdc"
                self.need(database, spef, sdc, *libraries)
                written = self.output / f"sdc/{level}_{mode}.sdc"
                written.parent.mkdir(parents=True, exist_ok=True)
                script = SDC_TCL.format(libraries=" ".join(str(path) for path in libraries), odb=database,
                                        spef=spef, sdc=sdc, output=written)
                self.openroad(script, f"sdc_{level}_{mode}")
                constraints = written.read_text()
                if not re.search(r"^create_clock\b", constraints, re.M):
                    raise Failure(f"{written} defines no clock")
                written.write_text(f"# {level}, mode {mode}: times in ps and capacitances in fF, the units of the "
                                   f"kit's Liberty\n" + constraints)
                self.sources[f"sdc/{level}_{mode}.sdc"] = \
                    f"{self.relative(sdc)} on {self.relative(database)} at SS (write_sdc)"

    def ir_maps(self):
        folder = self.output / "ir"
        folder.mkdir(parents=True, exist_ok=True)

        # Drop of each net from sign-off's ir check, and the supply current from its power check
        rows = [["level", "net", "drop at workload (%)", "drop at workload (mV)",
                 f"drop at {PEAK_MARGIN} x peak (%)", f"drop at {PEAK_MARGIN} x peak (mV)", "limit (%)", "worst at"]]
        currents = [["net", "power at workload (mW)", "current at workload (mA)",
                     f"current at {PEAK_MARGIN} x peak (mA)", "from"]]
        for level in LEVELS:
            report = json.loads((self.signoff(level) / "report.json").read_text())
            items = report["checks"].get("ir", {}).get("items", [])
            found = set()
            for item in items:
                match = re.match(r"drop/(\w+)$", item.get("name", ""))
                figures = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (.*)$", item.get("text", ""))
                if not match or not figures:
                    continue
                percent, limit, _, where = figures.groups()
                found.add(match.group(1))
                workload = float(percent)
                peak = workload * PEAK_MARGIN
                rows.append([level, match.group(1), f"{workload:.3f}", f"{workload * SUPPLY_VOLTS * 10:.2f}",
                             f"{peak:.3f}", f"{peak * SUPPLY_VOLTS * 10:.2f}", limit, where])
            expected = set(MAP_NETS) if level == "fec_top" else {"VDD", "VSS"}
            if not expected <= found:
                raise Failure(f"sign-off of {level} gives no drop for {', '.join(sorted(expected - found))}")
            if level == "fec_top":
                figures = report["figures"]
                total, tiles = figures["power_mw"], figures["macro_power_mw"]
                for net, power in (("VDD", total - tiles), ("VDD_FEC", tiles), ("VSS", total)):
                    current = power / SUPPLY_VOLTS
                    currents.append([net, f"{power:.2f}", f"{current:.1f}", f"{current * PEAK_MARGIN:.1f}",
                                     "sign-off power of fec_top, workload run at TT"])
        for name, table in (("ir/drop.tsv", rows), ("ir/supply_current.tsv", currents)):
            (self.output / name).write_text("".join("\t".join(row) + "\n" for row in table))
            self.sources[name] = "build/signoff/*/report.json (ir and power)"

        command = [sys.executable, str(ROOT / "scripts/ir_maps.py"), "--top", str(self.signoff("fec_top")),
                   "--tile", str(self.signoff("fec_tile")), "--output", str(folder)]
        with open(self.logs / "ir_maps.log", "w") as handle:
            finished = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT)
        text = (self.logs / "ir_maps.log").read_text(errors="replace")
        if finished.returncode:
            lines = [line for line in text.splitlines() if line.strip()][-3:]
            raise Failure(f"scripts/ir_maps.py failed: {' / '.join(lines)} (log {self.logs / 'ir_maps.log'})")
        maps = sorted(path.name for path in folder.glob("*.png"))
        for net in MAP_NETS:
            if not any(re.search(rf"_{net}\.png$", name) and "fec_tile" not in name for name in maps):
                raise Failure(f"scripts/ir_maps.py drew no map of {net} in fec_top (it drew {', '.join(maps)})")
        for name in maps:
            self.sources[f"ir/{name}"] = "scripts/ir_maps.py on build/signoff/*/ir"

    def pins(self):
        for level in LEVELS:
            definition = self.results(level) / "6_final.def"
            self.need(definition)
            outline, pins = read_def_pins(definition)
            xs = [x for x, _ in outline]
            ys = [y for _, y in outline]
            table = [["pin", "direction", "layer", "side", "x (um)", "y (um)"]]
            groups = {}
            for name, direction, use, layer, x, y in pins:
                if use in ("POWER", "GROUND"):
                    continue
                side = edge_name(outline, min(xs), max(xs), min(ys), max(ys), x, y)
                table.append([name, direction.lower(), layer, side, f"{x:.3f}", f"{y:.3f}"])
                along = y if side in ("west", "east") or side.startswith("notch, x") else x
                key = (re.sub(r"\[\d+\]$", "", name), direction.lower(), side, layer)
                low, high, count = groups.get(key, (along, along, 0))
                groups[key] = (min(low, along), max(high, along), count + 1)
            summary = [["port", "direction", "side", "layer", "pins", "from (um)", "to (um)"]]
            for (port, direction, side, layer), (low, high, count) in sorted(groups.items()):
                summary.append([port, direction, side, layer, str(count), f"{low:.3f}", f"{high:.3f}"])
            outline_text = " ".join(f"({x:g}, {y:g})" for x, y in outline)
            for name, rows in ((f"pins/{level}_pins.tsv", table), (f"pins/{level}_pin_groups.tsv", summary)):
                path = self.output / name
                path.parent.mkdir(parents=True, exist_ok=True)
                path.write_text(f"# {level} outline {outline_text} um\n"
                                + "".join("\t".join(row) + "\n" for row in rows))
                self.sources[name] = self.relative(definition)

    def manifest(self):
        rows = [["file", "bytes", "sha256", "run", "commit", "tree", "made from"]]
        for path in sorted(self.output.rglob("*")):
            if not path.is_file() or path.name in ("manifest.tsv", ".handoff"):
                continue
            name = str(path.relative_to(self.output))
            rows.append([name, str(path.stat().st_size), sha256(path), self.run, self.commit, self.tree,
                         self.sources.get(name, "-")])
        header = [f"# hand-off of run {self.run}, commit {self.commit} ({self.tree} tree)"]
        header += [f"# {note}" for note in self.notes]
        (self.output / "manifest.tsv").write_text("\n".join(header) + "\n"
                                                  + "".join("\t".join(row) + "\n" for row in rows))
        return len(rows) - 1


def read_def_pins(path):
    """Die outline and the pins of a DEF: name, direction, use, layer and centre in um."""
    outline, pins = [], []
    with open(path) as handle:
        units = 1000.0
        section = False
        record = ""
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                corners = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                points = [(float(x) / units, float(y) / units) for x, y in corners]
                if len(points) == 2:
                    (x0, y0), (x1, y1) = points
                    points = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                outline = points
            elif line.startswith("PINS"):
                section = True
            elif line.startswith("END PINS"):
                break
            elif section:
                record += line
                if not line.rstrip().endswith(";"):
                    continue
                name = re.search(r"^\s*-\s+(\S+)", record)
                direction = re.search(r"\+ DIRECTION (\w+)", record)
                use = re.search(r"\+ USE (\w+)", record)
                layer = re.search(r"\+ LAYER (\w+) \(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                placed = re.search(r"\+ (?:FIXED|PLACED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", record)
                if name and layer and placed:
                    x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
                    x = (int(placed.group(1)) + (x0 + x1) / 2) / units
                    y = (int(placed.group(2)) + (y0 + y1) / 2) / units
                    pins.append((name.group(1), direction.group(1) if direction else "-",
                                 use.group(1) if use else "SIGNAL", layer.group(1), x, y))
                record = ""
    if not outline or not pins:
        raise Failure(f"{path} has no DIEAREA or no placed pins")
    return outline, pins


def edge_name(outline, left, right, bottom, top, x, y):
    """Side of the die edge nearest to a point, with the notch of an L named by its edge."""
    best = None
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            distance = abs(x - x0) + max(0.0, min(y0, y1) - y, y - max(y0, y1))
            side = "west" if x0 == left else "east" if x0 == right else f"notch, x = {x0:g}"
        else:
            distance = abs(y - y0) + max(0.0, min(x0, x1) - x, x - max(x0, x1))
            side = "south" if y0 == bottom else "north" if y0 == top else f"notch, y = {y0:g}"
        if best is None or distance < best[0]:
            best = (distance, side)
    return best[1]


def git(*arguments):
    finished = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True, text=True)
    if finished.returncode:
        raise Failure(f"git {' '.join(arguments)} failed: {finished.stderr.strip()}")
    return finished.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--output", default="build/handoff", help="hand-off folder, emptied first")
    parser.add_argument("--build", default="build", help="build folder of make signoff")
    parser.add_argument("--run", default="", help="run name for the manifest (default: the commit)")
    args = parser.parse_args()

    build = (ROOT / args.build).absolute()
    output = (ROOT / args.output).absolute()
    try:
        commit = git("rev-parse", "HEAD").strip()
        tree = "clean" if not git("status", "--porcelain").strip() else "modified"
    except Failure as failure:
        print(f"handoff: FAIL {failure}")
        return 1
    run = args.run or commit

    # The folder is emptied, so it must be one this script made, and it must stay out of git
    if output.exists() and any(output.iterdir()) and not (output / ".handoff").exists():
        print(f"handoff: FAIL {output} is not empty and was not made by scripts/handoff.py")
        return 1
    if output.resolve().is_relative_to(ROOT) and output.resolve() != ROOT:
        ignored = subprocess.run(["git", "check-ignore", "-q", str(output)], cwd=ROOT).returncode == 0
        if not ignored:
            print(f"handoff: FAIL {output} is inside the repository and not ignored by git")
            return 1
    shutil.rmtree(output, ignore_errors=True)
    output.mkdir(parents=True)
    (output / ".handoff").write_text("")
    logs = Path(f"{output}.logs")
    shutil.rmtree(logs, ignore_errors=True)
    logs.mkdir(parents=True)

    handoff = Handoff(build, output, logs, run, commit, tree)
    print(f"handoff: run {run}, commit {commit[:12]} ({tree} tree), from {build} into {output}")
    steps = (("sign-off inputs", handoff.check_signoff_inputs), ("abstract", handoff.abstract), ("gds", handoff.gds),
             ("upf", handoff.upf), ("netlists", handoff.netlists), ("spef", handoff.parasitics),
             ("sdc", handoff.constraints), ("ir maps", handoff.ir_maps), ("pins", handoff.pins))
    failures = []
    for name, step in steps:
        try:
            step()
            print(f"handoff: {name} done")
        except Failure as failure:
            failures.append(f"{name}: {failure}")
            print(f"handoff: {name} FAIL {failure}")

    if failures:
        print(f"HANDOFF FAIL: {len(failures)} of {len(steps)} steps failed, so no manifest is written")
        return 1
    count = handoff.manifest()
    for note in handoff.notes:
        print(f"handoff: {note}")
    print(f"HANDOFF PASS: {count} files in {output}, listed in {output / 'manifest.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
