#!/usr/bin/env python3
"""Hold the block's Liberty views to flat timing of the block, port group by port group."""

import argparse
import os
import re
import subprocess
import sys
from bisect import bisect_left
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path("flow/handoff/check_views.tcl")

# Corners with the kit's cell and SRAM views
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}

# Modes, each with the condition of the arcs that hold in it beside the unconditioned
# ones and the constraints of the session that wrote them
MODES = {"func": "!scan_mode", "shift": "scan_mode"}

# Port groups, the first match binding
GROUPS = [
    ("AXI inputs", "input", r"s_axi_"),
    ("AXI outputs", "output", r"s_axi_"),
    ("sample inputs", "input", r"sample_data"),
    ("candidate link", None, r"cand_"),
    ("interrupt", "output", r"irq$"),
    ("scan in", "input", r"scan_in"),
    ("scan out", "output", r"scan_out"),
    ("resets", "input", r"(rst_n|axi_aresetn|sample_rst_n)$"),
    ("scan enable", "input", r"scan_en$"),
]

# The chip derates the view's delay arcs as cell delays, by the 5% that the block's
# own sign-off uses, and leaves its check arcs as they are.
LATE_DERATE = 1.05
EARLY_DERATE = 0.95

# The chip signs off the block through these views. An arc that differs from flat
# timing by more than 0.1 ns, twice the hold uncertainty of every clock, could hide
# a hold miss that the uncertainty is there to cover. flat.py holds the tile views
# to the same limit.
LIMIT_NS = 0.1

CHECK_TYPES = {
    "setup_rising": "setup",
    "recovery_rising": "setup",
    "hold_rising": "hold",
    "removal_rising": "hold",
    "rising_edge": "output",
}

# The clock pins' insertion delay, which flat timing has no single figure for
CLOCK_TREE_TYPES = ("min_clock_tree_path", "max_clock_tree_path")


class CheckFailure(Exception):
    pass


def group_of(port, direction):
    for name, wanted, pattern in GROUPS:
        if (wanted is None or wanted == direction) and re.match(pattern, port):
            return name
    return "other"


def read_view(path, mode):
    """Check and clock-to-output arcs of a Liberty view written by write_timing_model, as
    they hold in one mode: those without a condition and those under the mode's own.

    Returns {(pin, clock, kind): {transition: value or (loads, values)}}, where kind is
    setup, hold or output, and each pin's capacitance.
    """
    arcs = {}
    capacitances = {}
    pin = table = index = arc = None
    depth = 0
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            pin = match.group(1)
        elif re.match(r"\s*bus\(", line):
            # A bus group's own capacitance of 0 follows the last bit of the bus
            # before, and would replace that bit's.
            pin = None
        elif match := re.match(r"\s*capacitance\s*:\s*([-0-9.eE]+)\s*;", line):
            if pin:
                capacitances[pin] = float(match.group(1))
        elif re.match(r"\s*timing\(\)", line):
            arc = {"pin": pin, "clock": None, "type": None, "when": None, "tables": {}, "depth": depth, "line": number}
            table = None
        elif arc is None:
            pass
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            arc["clock"] = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            arc["type"] = match.group(1)
        elif match := re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line):
            arc["when"] = match.group(1)
        elif match := re.match(r"\s*(rise|fall)_constraint\(", line):
            table = match.group(1)
        elif match := re.match(r"\s*cell_(rise|fall)\(", line):
            table = match.group(1)
        elif re.match(r"\s*(rise|fall)_transition\(", line):
            table = None
        elif match := re.match(r'\s*index_1\("([^"]+)"\)', line):
            index = [float(value) for value in match.group(1).split(",")]
        elif match := re.match(r'\s*values\("([^"]+)"\)', line):
            if table:
                values = [float(value) for value in match.group(1).split(",")]
                arc["tables"][table] = ([0.0], values) if len(values) == 1 else (index, values)
            table = None
        depth += line.count("{") - line.count("}")
        if arc is not None and depth == arc["depth"]:
            add_arc(arcs, arc, path, mode)
            arc = None
    if not arcs:
        raise CheckFailure(f"{path} holds no timing arcs in {mode}")
    return arcs, capacitances


def add_arc(arcs, arc, path, mode):
    where = f"{path}:{arc['line']}"
    if arc["when"] not in (None, *MODES.values()):
        raise CheckFailure(f"{where}: an arc under the condition '{arc['when']}', which no mode gives")
    if arc["when"] not in (None, MODES[mode]) or arc["type"] in CLOCK_TREE_TYPES:
        return
    kind = CHECK_TYPES.get(arc["type"])
    if kind is None:
        raise CheckFailure(f"{where}: an arc of type {arc['type']}, which the check cannot compare")
    if not arc["pin"] or not arc["clock"] or not arc["tables"]:
        raise CheckFailure(f"{where}: an arc without its pin, related pin or tables")
    key = (arc["pin"], arc["clock"], kind)
    if key in arcs:
        raise CheckFailure(f"{where}: a second {kind} arc of {arc['pin']} from {arc['clock']} in {mode}")
    if kind == "output":
        arcs[key] = arc["tables"]
    else:
        arcs[key] = {transition: values[0] for transition, (_, values) in arc["tables"].items()}


def at_load(table, load):
    """A delay table at one load, interpolated or extrapolated linearly as OpenSTA does."""
    loads, values = table
    if len(loads) == 1:
        return values[0]
    position = min(max(bisect_left(loads, load), 1), len(loads) - 1)
    low, high = loads[position - 1], loads[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


def read_flat(path):
    requirements = {}
    arrivals = {}
    text = path.read_text()
    if not text.rstrip().endswith("DONE"):
        raise CheckFailure(f"{path} is incomplete")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if len(words) == 7 and words[0] == "INPUT":
            port, clock, check, transition, value, endpoint = words[1:7]
            requirements[(port, clock, check, transition)] = (float(value), endpoint)
        elif len(words) == 7 and words[0] == "OUTPUT":
            port, clock, side, transition, value, load = words[1:7]
            arrivals[(port, clock, side, transition)] = (float(value), float(load))
        elif words != ["DONE"]:
            raise CheckFailure(f"{path}:{number}: cannot read '{line}'")
    return requirements, arrivals


def compare(session, arcs, capacitances, requirements, arrivals, early_arcs):
    """Each arc against flat timing: rows of (group, check, flat - view, flat, view, what) and the misses.

    The early arrival at an output is held to the early view's arc, the late one to the view's.
    """
    rows = []
    misses = []
    seen = set()
    for (pin, clock, kind), tables in sorted(arcs.items()):
        group = group_of(pin, "output" if kind == "output" else "input")
        for transition, table in sorted(tables.items()):
            if kind in ("setup", "hold"):
                key = (pin, clock, kind, transition)
                seen.add(key)
                if key not in requirements:
                    misses.append(f"{session}: the view has a {kind} arc from {pin} ({transition}) to {clock} "
                                  "that flat timing does not find")
                    continue
                flat, endpoint = requirements[key]
                rows.append((group, kind, flat - table, flat, table, f"{pin} {transition} to {clock} at {endpoint}"))
            else:
                early = early_arcs.get((pin, clock, kind), {}).get(transition)
                for side, derate, source in (("late", LATE_DERATE, table), ("early", EARLY_DERATE, early)):
                    key = (pin, clock, side, transition)
                    seen.add(key)
                    if source is None:
                        misses.append(f"{session}: the early view has no arc to {pin} ({transition}) from {clock}")
                        continue
                    if key not in arrivals:
                        misses.append(f"{session}: flat timing has no {side} arrival at {pin} ({transition}) "
                                      f"from {clock}, where the view has an arc")
                        continue
                    # OpenSTA counts an output pin's own capacitance, which holds the
                    # block's wire on that net, into the load of the arc.
                    flat, load = arrivals[key]
                    view = derate * at_load(source, load + capacitances.get(pin, 0.0))
                    rows.append((group, side, flat - view, flat, view,
                                 f"{pin} {transition} from {clock} at {load * 1000:.0f} fF"))
    # The chip takes the hold arcs of min analysis from the early view too.
    for key in sorted(set(arcs) | set(early_arcs)):
        pin, clock, kind = key
        if key not in arcs or (kind != "output" and early_arcs.get(key) != arcs[key]):
            misses.append(f"{session}: the early view's {kind} arc of {pin} from {clock} is not the view's")
    for key in sorted(set(requirements) - seen):
        pin, clock, check, transition = key
        misses.append(f"{session}: flat timing has a {check} requirement of {requirements[key][0]:.3f} ns from {pin} "
                      f"({transition}) to {clock} at {requirements[key][1]}, and the view no arc")
    for key in sorted(set(arrivals) - seen):
        pin, clock, side, transition = key
        if (pin, clock, "output") in arcs:
            continue
        misses.append(f"{session}: flat timing reaches {pin} ({transition}) from {clock}, and the view has no arc")
    for group, check, difference, flat, view, what in rows:
        if abs(difference) > LIMIT_NS:
            misses.append(f"{session}: {group} {check}, {what}: flat {flat:.3f} ns, view {view:.3f} ns, "
                          f"over the {LIMIT_NS} ns allowed")
    return rows, misses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--views", type=Path, required=True, help="folder of the block's Liberty views")
    parser.add_argument("--func-sdc", type=Path, required=True, help="functional constraints the views were written with")
    parser.add_argument("--shift-sdc", type=Path, required=True, help="shift constraints the views were written with")
    parser.add_argument("--result", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top", default="mendipite_acq")
    parser.add_argument("--top-dir", type=Path, default=None, help="the top's build folder, default BUILD/TOP")
    parser.add_argument("--blocks", nargs="+", default=["acq_tile"])
    parser.add_argument("--srams", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()
    try:
        check(args)
    except CheckFailure as failure:
        print(f"check-views FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"check-views FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)


def check(args):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    folders = {block: args.build / block for block in args.blocks}
    folders[args.top] = args.top_dir or args.build / args.top
    args.work.mkdir(parents=True, exist_ok=True)
    constraints = {"func": args.func_sdc, "shift": args.shift_sdc}

    sessions = []
    needed = list(constraints.values())
    needed += [folder / name for folder in folders.values() for name in ("7_final.v", "7_final.spef")]
    for corner, (cells, sram_corner) in CORNERS.items():
        libs = [kit / "sg13g2_stdcell/lib" / cells] + [kit / "sg13g2_sram/lib" / f"{sram}_{sram_corner}.lib"
                                                        for sram in args.srams]
        view = args.views / f"{args.top}_{corner}.lib"
        early = args.views / f"{args.top}_{corner}_early.lib"
        needed += libs + [view, early]
        for mode in MODES:
            name = f"{corner}_{mode}"
            environment = dict(
                os.environ,
                CHECK_CORNER=corner,
                CHECK_NAME=name,
                CHECK_WORK=str(args.work),
                CHECK_TOP=args.top,
                CHECK_LIBS=" ".join(map(str, libs)),
                CHECK_NETLISTS=" ".join(str(folder / "7_final.v") for folder in folders.values()),
                CHECK_TOP_SPEF=str(folders[args.top] / "7_final.spef"),
                CHECK_BLOCK_SPEFS=" ".join(f"{block} {folders[block] / '7_final.spef'}" for block in args.blocks),
                CHECK_SDC=str(constraints[mode]),
                CHECK_RESULT=str(args.work / f"{name}.result"),
            )
            sessions.append((corner, mode, view, early, environment))
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise CheckFailure("missing " + " ".join(missing))

    def run(session):
        environment = session[-1]
        Path(environment["CHECK_RESULT"]).unlink(missing_ok=True)
        with open(args.work / f"{environment['CHECK_NAME']}.log", "w") as log:
            return subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)], stdout=log,
                                  stderr=subprocess.STDOUT, env=environment).returncode

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        codes = list(pool.map(run, sessions))

    misses = []
    worst = {}
    over = {}
    counts = {}
    for (corner, mode, view, early, environment), code in zip(sessions, codes):
        result = Path(environment["CHECK_RESULT"])
        log = args.work / f"{environment['CHECK_NAME']}.log"
        if code != 0 or not result.is_file():
            tail = log.read_text().strip().splitlines()[-3:]
            raise CheckFailure(f"the {corner} {mode} session stopped ({log}: {' / '.join(tail)})")
        arcs, capacitances = read_view(view, mode)
        early_arcs, _ = read_view(early, mode)
        requirements, arrivals = read_flat(result)
        rows, found = compare(f"{corner} {mode}", arcs, capacitances, requirements, arrivals, early_arcs)
        misses += found
        counts[(corner, mode)] = len(rows)
        for group, check, difference, flat, view_value, what in rows:
            key = (corner, mode, group, check)
            over[key] = over.get(key, 0) + (abs(difference) > LIMIT_NS)
            if key not in worst or abs(difference) > abs(worst[key][0]):
                worst[key] = (difference, flat, view_value, what)

    order = {name: index for index, (name, _, _) in enumerate(GROUPS)}
    checks = {"setup": 0, "hold": 1, "late": 2, "early": 3}
    table = [f"{'corner':<6} {'mode':<5} {'group':<15} {'check':<6} {'flat - view':>11} {'flat ns':>9} {'view ns':>9} "
             f"{'over':>5}  arc"]
    for key in sorted(worst, key=lambda key: (list(CORNERS).index(key[0]), list(MODES).index(key[1]),
                                              order.get(key[2], 99), checks[key[3]])):
        corner, mode, group, check = key
        difference, flat, view_value, what = worst[key]
        table.append(f"{corner:<6} {mode:<5} {group:<15} {check:<6} {difference:>11.3f} {flat:>9.3f} {view_value:>9.3f} "
                     f"{over[key]:>5}  {what}")
    summary = "Arcs compared: " + ", ".join(f"{counts[key]} at {' '.join(key)}" for key in counts)
    lines = [
        f"Block views against flat timing, the worst arc of each port group, limit {LIMIT_NS} ns",
        "",
        "Inputs compare the setup or hold arc with the flat requirement from a zero input delay.",
        "Outputs compare the clock-to-output arc, derated by 5% as the chip does, with the flat",
        "arrival at the port's load from the constraints, the late arrival with the view's arc",
        "and the early one with the early view's. For setup, hold and late arrival a",
        "positive difference means that the view is optimistic, for early arrival a negative one.",
        "Each mode takes the arcs without a condition and those under its own (func !scan_mode,",
        "shift scan_mode), against flat timing with that mode's constraints.",
        "'over' counts the group's arcs beyond the limit.",
        "",
        *table,
        "",
        summary,
        f"Misses: {len(misses) or 'none'}",
        *[f"  {miss}" for miss in misses],
    ]
    args.result.parent.mkdir(parents=True, exist_ok=True)
    args.result.write_text("\n".join(lines) + "\n")
    print("\n".join(table))
    print(summary)
    if misses:
        for miss in misses[:20]:
            print(f"  {miss}")
        raise CheckFailure(f"{len(misses)} misses, all listed in {args.result}")
    print(f"check-views PASS: every arc of {args.top}'s slow and fast views and their early views within {LIMIT_NS} ns "
          f"of flat timing in both modes, in {args.result}")


if __name__ == "__main__":
    main()
