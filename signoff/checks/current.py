#!/usr/bin/env python3
"""Current density of the supply nets against the technology LEF's DC limits."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

BUCKET = 50.0

# Supply shapes of the database in um: the nets' own wires, via arrays with their cut
# counts, and the supply pins of macros and blocks.
SHAPES = r"""
read_db $env(CURRENT_ODB)
set block [ord::get_db_block]
set scale [expr {double([$block getDbUnitsPerMicron])}]
set out [open $env(CURRENT_SHAPES) w]
proc um {box} { lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $::scale} } }
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    puts $out "net\t$name"
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[join [um $box] \t]"
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            set cuts [dict create]
            foreach shape [$via getBoxes] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "CUT"} { dict incr cuts [$layer getName] }
            }
            dict for {layer count} $cuts {
                puts $out "via\t$name\t$layer\t$count\t[join [um $box] \t]"
            }
        }
    }
    foreach port [$net getBTerms] {
        foreach pin [$port getBPins] {
            foreach box [$pin getBoxes] {
                puts $out "wire\t$name\t[[$box getTechLayer] getName]\t[join [um $box] \t]"
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $out "wire\t[[$iterm getNet] getName]\t[$layer getName]\t[join [um $rect] \t]"
        }
    }
}
close $out
"""


class CheckFailure(Exception):
    pass


def read_lef_limits(path):
    """Layers in order, with type, minimum width and DCCURRENTDENSITY AVERAGE."""
    layers = []
    current = None
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        opened = re.match(r"LAYER\s+(\S+)$", line)
        if opened:
            current = {"name": opened.group(1), "type": None, "width": None, "limit": None}
            layers.append(current)
        elif current and re.match(r"END\s+" + re.escape(current["name"]) + r"$", line):
            current = None
        elif current:
            kind = re.match(r"TYPE\s+(\w+)", line)
            width = re.match(r"WIDTH\s+([\d.]+)\s*;", line)
            limit = re.match(r"DCCURRENTDENSITY\s+AVERAGE\s+([\d.]+)", line)
            if kind:
                current["type"] = kind.group(1)
            elif width and current["width"] is None:
                current["width"] = float(width.group(1))
            elif limit:
                current["limit"] = float(limit.group(1))
    return [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]


class Shapes:
    def __init__(self, path):
        self.nets = []
        self.wires = defaultdict(list)
        self.vias = defaultdict(list)
        for row in csv.reader(open(path), delimiter="\t"):
            if row[0] == "net":
                self.nets.append(row[1])
            elif row[0] == "wire":
                net, layer, *box = row[1:]
                self.add(self.wires, (net, layer), tuple(map(float, box)))
            elif row[0] == "via":
                net, layer, cuts, *box = row[1:]
                self.add(self.vias, (net, layer), (*map(float, box), int(cuts)))

    @staticmethod
    def add(index, key, box):
        for bx in range(int(box[0] // BUCKET), int(box[2] // BUCKET) + 1):
            for by in range(int(box[1] // BUCKET), int(box[3] // BUCKET) + 1):
                index[(*key, bx, by)].append(box)

    @staticmethod
    def near(index, key, x, y):
        return index.get((*key, int(x // BUCKET), int(y // BUCKET)), [])


def inside(box, x, y, slack=0.002):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def wire_width(shapes, net, layer, x0, y0, x1, y1):
    """The width across the segment of the wire that holds it, or None when no wire does."""
    best = None
    for box in shapes.near(shapes.wires, (net, layer), x0, y0):
        if not (inside(box, x0, y0) and inside(box, x1, y1)):
            continue
        width, height = box[2] - box[0], box[3] - box[1]
        if y0 == y1 and x0 != x1:
            along, across = width, height
        elif x0 == x1 and y0 != y1:
            along, across = height, width
        else:
            along, across = max(width, height), min(width, height)
        if best is None or along > best[0] or (along == best[0] and across < best[1]):
            best = (along, across)
    return best[1] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--config", help="default: signoff/LEVEL.toml")
    parser.add_argument("--run", help="sign-off run folder, default build/signoff/LEVEL")
    parser.add_argument("--lef", default=None, help="default: the platform's sg13g2_tech.lef")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()
    try:
        check(args)
    except CheckFailure as failure:
        print(f"check-current-{args.level} FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"check-current-{args.level} FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)


def check(args):
    level = args.level
    config_path = Path(args.config or f"signoff/{level}.toml")
    run = Path(args.run or f"build/signoff/{level}")
    work = Path(args.work or f"build/checks/current-{level}")
    flow_home = os.environ.get("FLOW_HOME", "")
    lef = Path(args.lef or f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef")

    # Inputs
    if not config_path.is_file():
        raise CheckFailure(f"{config_path} is missing")
    odb = Path(tomllib.loads(config_path.read_text())["files"]["odb"])
    missing = [str(path) for path in (odb, lef) if not path.is_file()]
    if missing:
        raise CheckFailure("missing " + " ".join(missing))
    layers = read_lef_limits(lef)
    by_name = {layer["name"]: layer for layer in layers}
    order = [layer["name"] for layer in layers]

    work.mkdir(parents=True, exist_ok=True)
    script = work / "shapes.tcl"
    script.write_text(SHAPES)
    (work / "shapes.tsv").unlink(missing_ok=True)
    environment = dict(os.environ, CURRENT_ODB=str(odb), CURRENT_SHAPES=str(work / "shapes.tsv"))
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, env=environment)
    (work / "shapes.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not (work / "shapes.tsv").is_file():
        raise CheckFailure(f"the supply shapes of {odb} could not be read ({work / 'shapes.log'})")
    shapes = Shapes(work / "shapes.tsv")
    if not shapes.nets:
        raise CheckFailure(f"{odb} has no supply net")

    # Each supply net needs the ir check's current file, from after the database was written
    files = {net: run / "ir" / (re.sub(r"[^\w.!-]", "_", net) + ".current.csv") for net in shapes.nets}
    absent = [str(path) for path in files.values() if not path.is_file()]
    if absent:
        raise CheckFailure("no current file from the ir check: " + " ".join(absent))
    stale = [str(path) for path in files.values() if path.stat().st_mtime < odb.stat().st_mtime]
    if stale:
        raise CheckFailure(f"older than {odb}, so from another layout: " + " ".join(stale))

    # Densities: wires in mA per um of width, vias in mA per cut. A via array's
    # current is the sum over every resistor that the solver put inside it.
    worst = {}
    guessed = defaultdict(int)
    for net, path in files.items():
        arrays = defaultdict(float)
        segments = 0
        with open(path) as stream:
            rows = csv.reader(stream)
            next(rows, None)
            for row in rows:
                layer0, x0, y0, layer1, x1, y1, amperes = row[0], *map(float, row[1:3]), row[3], *map(float, row[4:7])
                milliamperes = abs(amperes) * 1e3
                segments += 1
                if layer0 == layer1:
                    width = wire_width(shapes, net, layer0, x0, y0, x1, y1)
                    if width is None:
                        # Cell pins and other small shapes: judged at the layer's minimum width.
                        width = by_name[layer0]["width"]
                        guessed[layer0] += 1
                    density = milliamperes / width
                    place = f"{net} ({(x0 + x1) / 2:.2f}, {(y0 + y1) / 2:.2f})"
                    if density > worst.get(layer0, (-1,))[0]:
                        worst[layer0] = (density, place)
                    continue
                low, high = sorted((order.index(layer0), order.index(layer1)))
                cut = order[low + 1] if high - low == 2 else None
                if cut is None or by_name[cut]["type"] != "CUT":
                    raise CheckFailure(f"{path}: a via from {layer0} to {layer1} crosses more than one cut layer")
                found = [box for box in shapes.near(shapes.vias, (net, cut), x0, y0)
                         if inside(box, x0, y0) or inside(box, x1, y1)]
                if found:
                    arrays[(cut, found[0])] += milliamperes
                else:
                    guessed[cut] += 1
                    arrays[(cut, (x0, y0, x0, y0, 1))] += milliamperes
        if not segments:
            raise CheckFailure(f"{path} holds no segment")
        for (cut, box), milliamperes in arrays.items():
            density = milliamperes / box[4]
            place = f"{net} ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), {box[4]} cuts"
            if density > worst.get(cut, (-1,))[0]:
                worst[cut] = (density, place)

    # Report
    unlimited = [name for name in worst if by_name[name]["limit"] is None]
    if unlimited:
        raise CheckFailure(f"{lef} gives no DCCURRENTDENSITY for {', '.join(unlimited)}, which carry current")
    failed = []
    print(f"  {'layer':<10} {'worst':>10} {'limit':>8} {'unit':<7} {'use':>6}  place")
    for name in order:
        if name not in worst:
            continue
        density, place = worst[name]
        limit = by_name[name]["limit"]
        unit = "mA/cut" if by_name[name]["type"] == "CUT" else "mA/um"
        note = f"; {guessed[name]} segments outside the net's own shapes, taken at the minimum width or one cut" if guessed[name] else ""
        print(f"  {name:<10} {density:>10.4f} {limit:>8.3g} {unit:<7} {100 * density / limit:>5.1f}%  {place}{note}")
        if density > limit:
            failed.append(f"{name} {density:.4g} {unit} over {limit:g}")
    if failed:
        raise CheckFailure("; ".join(failed))
    print(f"check-current-{level} PASS: every layer and via layer of {', '.join(shapes.nets)} within the DC limits")


if __name__ == "__main__":
    main()
