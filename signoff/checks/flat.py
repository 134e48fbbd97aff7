#!/usr/bin/env python3
"""Flat timing of the assembled block in OpenSTA, with every block copy held to its budgets."""

import argparse
import filecmp
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path("signoff/checks/flat.tcl")
VIEW_SESSION = Path("signoff/checks/flat_views.tcl")
HELPER = "source /opt/signoff/sdc.tcl"

# Corners as sign-off names them, with the kit's cell and SRAM views and the role of
# the block's own Liberty view
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C", "slow"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C", "fast"),
}

# Block pin groups for the comparison with the views
GROUPS = [
    ("broadcast", r"bc_"),
    ("configuration", r"cfg_"),
    ("readout", r"rd_"),
    ("scan", r"scan_(in|out)"),
    ("reset", r"(rst_n|scan_en|scan_mode)$"),
]

# The top's sign-off times each block by its Liberty view. A slack through a block pin
# that differs from flat timing by more than 0.1 ns, twice the hold uncertainty that
# the top signs off with, would let the view hide a miss that the uncertainty is
# there to cover.
VIEW_LIMIT_NS = 0.1

# Wire capacitance of a crossing net against the sum of both files, which give six
# digits. The smallest share of one side on a crossing net of mendipite_acq is 0.75%.
JOIN_TOLERANCE = 1e-4


class CheckFailure(Exception):
    pass


def design_of(level):
    for path in (Path("designs") / f"{level}.json", Path("design.json")):
        if path.is_file():
            design = json.loads(path.read_text())
            if design["top"] == level:
                return design
    raise CheckFailure(f"no design description has top {level}")


def modes_of(path):
    if not path.is_file():
        raise CheckFailure(f"{path} is missing")
    return {mode["name"]: [Path(sdc) for sdc in mode["sdc"]] for mode in tomllib.loads(path.read_text()).get("mode", [])}


def macro_views(path, build):
    views = {}
    for macro in tomllib.loads(path.read_text()).get("macro", []):
        for role, lib in macro.get("lib", {}).items():
            lib = Path(lib)
            if lib.parts[0] == "build":
                lib = Path(build, *lib.parts[1:])
            views[(macro["name"], role)] = lib
    return views


def clock_ports(sdc):
    return set(re.findall(r"create_clock\b[^\n]*\[get_ports\s+\{?([^\]\}]+)", sdc.read_text()))


def spef_name(token, names):
    return names.get(token, token).replace("\\", "")


def spef_totals(path):
    """Total capacitance in pF of each net in a SPEF, and of each port's net.

    A port's total leaves out the coupling capacitance at the port's own node: read
    under an instance path, that node is the block pin, and OpenSTA drops a coupling
    capacitor there.
    """
    names = {}
    nets = {}
    ports = {}
    scale = 1.0
    section = None
    net = port = node = None
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                scale = float(value) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[unit.upper()]
            elif line.startswith("*D_NET"):
                _, net, total = line.split()[:3]
                net = spef_name(net, names)
                nets[net] = float(total) * scale
                port = node = None
                section = "D_NET"
            elif line.startswith(("*CONN", "*CAP", "*RES", "*END")):
                section = line.split()[0][1:]
            elif section == "CONN" and line.startswith("*P "):
                node = line.split()[1]
                port = spef_name(node, names)
                ports[port] = nets[net]
            elif section == "CAP" and node:
                words = line.split()
                if len(words) == 4 and node in words[1:3]:
                    ports[port] -= float(words[3]) * scale
            elif section is None and re.match(r"\*\d+ ", line):
                key, name = line.split()[:2]
                names[key] = name
    return nets, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=None, help="default: the design description's top")
    parser.add_argument("--design", default=None, help="the top's design description, default design.json")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's run folders, one a level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--config", default=None, help="the top's sign-off configuration, default signoff/TOP.toml")
    parser.add_argument("--top-build", default=None, help="the top's build folder, default BUILD/TOP")
    parser.add_argument("--top-run", default=None, help="the top's sign-off run folder, default SIGNOFF/TOP")
    parser.add_argument("--work", default="build/checks/flat")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--mode", action="append", help="only these modes")
    parser.add_argument("--corner", action="append", help="only these corners")
    args = parser.parse_args()
    try:
        check(args)
    except CheckFailure as failure:
        print(f"check-flat FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"check-flat FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)


def check(args):
    if args.design:
        if not Path(args.design).is_file():
            raise CheckFailure(f"{args.design} is missing")
        design = json.loads(Path(args.design).read_text())
        top = args.top or design["top"]
    else:
        top = args.top or json.loads(Path("design.json").read_text())["top"]
        design = design_of(top)
    blocks = [name for name in design["macros"] if (Path("designs") / f"{name}.json").is_file()]
    if not blocks:
        raise CheckFailure(f"{top} holds no hardened block, so there is nothing to time flat")
    levels = blocks + [top]
    config = Path(args.config or f"signoff/{top}.toml")
    signoff = Path(args.signoff)
    runs = {level: signoff / level for level in levels}
    runs[top] = Path(args.top_run) if args.top_run else signoff / top
    folders = {level: Path(args.build) / level for level in levels}
    folders[top] = Path(args.top_build) if args.top_build else Path(args.build) / top
    designs = {block: design_of(block) for block in blocks}
    designs[top] = design
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Inputs: each level's final netlist and parasitics from its sign-off run, which
    # must be newer than the level's database.
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    modes = {name: sdcs for name, sdcs in modes_of(config).items() if not args.mode or name in args.mode}
    corners = [corner for corner in CORNERS if not args.corner or corner in args.corner]
    if not modes or not corners:
        raise CheckFailure("no mode or corner left to time")
    srams = sorted({name for level in levels for name in designs[level]["macros"] if name.startswith("RM_")})
    needed = {}
    for level in levels:
        needed[(level, "netlist")] = runs[level] / "layout" / "final.v"
        for corner in corners:
            needed[(level, corner)] = runs[level] / "parasitics" / f"{corner}.spef"
    views = macro_views(config, args.build)
    for corner in corners:
        cells, sram_corner, role = CORNERS[corner]
        needed[("kit", corner)] = kit / "sg13g2_stdcell/lib" / cells
        for sram in srams:
            needed[(sram, corner)] = kit / "sg13g2_sram/lib" / f"{sram}_{sram_corner}.lib"
        for block in blocks:
            if (block, role) not in views:
                raise CheckFailure(f"{config} gives {block} no {role} view")
            needed[(block, "view", corner)] = views[(block, role)]
    block_modes = {block: modes_of(Path("signoff") / f"{block}.toml") for block in blocks}
    for name, sdcs in modes.items():
        for index, sdc in enumerate(sdcs):
            needed[(top, name, index)] = sdc
        for block in blocks:
            if name not in block_modes[block]:
                raise CheckFailure(f"signoff/{block}.toml has no mode {name}, which gives its budgets there")
            for index, sdc in enumerate(block_modes[block][name]):
                needed[(block, name, index)] = sdc
    missing = sorted({str(path) for path in needed.values() if not path.is_file()})
    if missing:
        raise CheckFailure("missing " + " ".join(missing))
    # A copied run loses the order of its files' times, so the database that sign-off
    # kept is compared with the build's first, and the times only where it is gone.
    for level in levels:
        database = folders[level] / "7_final.odb"
        if not database.is_file():
            continue
        kept = runs[level] / "layout" / "final.odb"
        if kept.is_file() and filecmp.cmp(kept, database, shallow=False):
            continue
        if needed[(level, "netlist")].stat().st_mtime < database.stat().st_mtime:
            raise CheckFailure(f"{needed[(level, 'netlist')]} is older than {database}: run sign-off on {level} again")

    # One session for each mode and corner
    sessions = []
    view_sessions = []
    for mode, sdcs in modes.items():
        text = "\n".join(sdc.read_text() for sdc in sdcs)
        if HELPER not in text:
            raise CheckFailure(f"the {mode} SDC of {top} does not source {HELPER.split()[1]}")
        sdc = work / f"{mode}.sdc"
        sdc.write_text(text.replace(HELPER, HELPER + "; flat_own_registers"))
        view_sdc = work / f"{mode}.views.sdc"
        view_sdc.write_text(text)
        block_sdcs = []
        for block in blocks:
            if len(block_modes[block][mode]) != 1:
                raise CheckFailure(f"mode {mode} of {block} needs exactly one SDC for its budgets")
            block_sdcs += [block, str(block_modes[block][mode][0])]
        for corner in corners:
            libs = [needed[("kit", corner)]] + [needed[(sram, corner)] for sram in srams]
            block_spefs = []
            for block in blocks:
                block_spefs += [block, str(needed[(block, corner)])]
            stem = work / f"{mode}.{corner}"
            environment = dict(
                os.environ,
                FLAT_TOP=top,
                FLAT_LIBS=" ".join(map(str, libs)),
                FLAT_NETLISTS=" ".join(str(needed[(level, "netlist")]) for level in levels),
                FLAT_BLOCK_SPEFS=" ".join(block_spefs),
                FLAT_TOP_SPEF=str(needed[(top, corner)]),
                FLAT_SDC=str(sdc),
                FLAT_BLOCK_SDCS=" ".join(block_sdcs),
                FLAT_RESULT=f"{stem}.result",
                FLAT_PATHS=str(stem),
            )
            sessions.append((mode, corner, stem, environment))
            view_environment = dict(
                os.environ,
                FLAT_TOP=top,
                FLAT_BLOCKS=" ".join(blocks),
                FLAT_LIBS=" ".join(map(str, libs + [needed[(block, "view", corner)] for block in blocks])),
                FLAT_NETLIST=str(needed[(top, "netlist")]),
                FLAT_TOP_SPEF=str(needed[(top, corner)]),
                FLAT_SDC=str(view_sdc),
                FLAT_RESULT=f"{stem}.views.result",
            )
            view_sessions.append((mode, corner, Path(f"{stem}.views"), view_environment))

    def run(session, script):
        mode, corner, stem, environment = session
        Path(f"{stem}.result").unlink(missing_ok=True)
        with open(f"{stem}.log", "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment)
        return result.returncode

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        runs = [pool.submit(run, session, SESSION) for session in sessions]
        view_runs = [pool.submit(run, session, VIEW_SESSION) for session in view_sessions]
        codes = [one.result() for one in runs]
        view_codes = [one.result() for one in view_runs]

    # Each file's total capacitance by net, for the nets that cross a block pin
    totals = {}
    for corner in corners:
        totals[(top, corner)] = spef_totals(needed[(top, corner)])[0]
        for block in blocks:
            totals[(block, corner)] = spef_totals(needed[(block, corner)])[1]
    block_clocks = {block: set().union(*(clock_ports(sdc) for sdcs in block_modes[block].values() for sdc in sdcs))
                    for block in blocks}

    # Verdict
    failures = []
    notes = set()
    flat_slacks = {}
    budget_groups = {}
    instance_cells = {}
    print(f"  {'mode':<6} {'corner':<16} {'setup ns':>9} {'hold ns':>9} {'budget ns':>10}  worst budget")
    for (mode, corner, stem, _), code in zip(sessions, codes):
        result = Path(f"{stem}.result")
        if code != 0 or not result.is_file() or "BUDGET" not in result.read_text():
            tail = Path(f"{stem}.log").read_text().strip().splitlines()[-3:]
            failures.append(f"{mode} {corner}: the session stopped ({stem}.log: {' / '.join(tail)})")
            print(f"  {mode:<6} {corner:<16} {'-':>9} {'-':>9} {'-':>10}  session stopped")
            continue
        slack = {}
        budgets = []
        crossing = {}
        for line in result.read_text().splitlines():
            words = line.split()
            if words[0] == "SLACK":
                slack[words[1]] = None if words[2] == "none" else (float(words[2]), words[3])
            elif words[0] == "BUDGET":
                instance, port, direction, side = words[1:5]
                arrival, value, margin = map(float, words[5:8])
                group = (re.sub(r"\[\d+\]$", "", port), direction, side)
                budgets.append((margin, f"{instance}/{port} {direction} {side} {arrival:.3f} against {value:g}", group))
            elif words[0] == "ANNOTATION":
                if int(words[1]):
                    failures.append(f"{mode} {corner}: {words[1]} loaded drivers without parasitics")
            elif words[0] == "COPY":
                instance_cells[words[1]] = words[2]
            elif words[0] == "CROSSING":
                instance, port, net = words[1:4]
                inside, outside = int(words[4]), int(words[5])
                if inside and outside:
                    crossing.setdefault(net, [float(words[6])]).append((instance, port))
            elif words[0] == "PORT":
                flat_slacks[(mode, corner, words[1], words[2], words[3], words[4])] = words[5:]
            elif words[0] == "UNANNOTATED":
                failures.append(f"{mode} {corner}: no parasitics on the net of {words[1]}")
            elif words[0] in ("UNTIMED", "NONET", "NOCLOCK"):
                if words[0] == "UNTIMED" and words[-1] in ("0", "1"):
                    continue
                failures.append(f"{mode} {corner}: {' '.join(words)}")
        for check in ("setup", "hold"):
            if not slack.get(check):
                failures.append(f"{mode} {corner}: no {check} path was timed")
            elif slack[check][0] < 0:
                failures.append(f"{mode} {corner}: {check} slack {slack[check][0]:.3f} ns at {slack[check][1]}")
        # Crossing nets, each with both sides' wire
        joined = 0
        for net, (wire, *pins) in sorted(crossing.items()):
            across = " ".join(f"{instance}/{port}" for instance, port in pins)
            expected = totals[(top, corner)].get(net)
            if expected is None:
                failures.append(f"{mode} {corner}: the top's parasitics have no net {net}, which crosses {across}")
                continue
            for instance, port in pins:
                inner = totals[(instance_cells[instance], corner)].get(port)
                if inner is None:
                    failures.append(f"{mode} {corner}: the parasitics of {instance_cells[instance]} have no net on "
                                    f"port {port}, which crosses {instance}/{port} to net {net}")
                    expected = None
                    break
                expected += inner
            if expected is None:
                continue
            if abs(wire - expected) > JOIN_TOLERANCE * expected + 1e-6:
                failures.append(f"{mode} {corner}: net {net} across {across} has {wire:.5f} pF of wire where "
                                f"both files give {expected:.5f} pF")
                continue
            joined += 1

        worst = min(budgets)
        for margin, text, group in budgets:
            key = (mode, corner) + group
            if key not in budget_groups or margin < budget_groups[key][0]:
                budget_groups[key] = (margin, text)
        missed = {}
        for margin, text, group in sorted(budgets):
            if margin < 0:
                missed.setdefault(group, []).append((margin, text))
        for group, entries in missed.items():
            margin, text = entries[0]
            failures.append(f"{mode} {corner}: budget missed at {len(entries)} pins, worst by {-margin:.3f} ns at {text}")
        shown = {check: f"{slack[check][0]:.3f}" if slack.get(check) else "-" for check in ("setup", "hold")}
        print(f"  {mode:<6} {corner:<16} {shown['setup']:>9} {shown['hold']:>9} {worst[0]:>10.3f}  {worst[1]}")
        notes.add(f"{joined} of {len(crossing)} nets that cross a block pin are timed with the wire on both sides")
    for note in sorted(notes):
        print(f"  note: {note}")

    # Budget margins, the worst copy for each port group
    lines = [f"{'mode':<6} {'corner':<16} {'port':<14} {'dir':<6} {'side':<4} {'margin ns':>9}  worst pin"]
    for (mode, corner, port, direction, side), (margin, text) in sorted(budget_groups.items()):
        lines.append(f"{mode:<6} {corner:<16} {port:<14} {direction:<6} {side:<4} {margin:>9.3f}  {text}")
    (work / "budgets.result").write_text("\n".join(lines) + "\n")
    print(f"  budget margins by port group: {work / 'budgets.result'}")

    # Slack through each block pin, flat against the block's Liberty view
    view_slacks = {}
    for (mode, corner, stem, _), code in zip(view_sessions, view_codes):
        result = Path(f"{stem}.result")
        if code != 0 or not result.is_file() or "DONE" not in result.read_text():
            tail = Path(f"{stem}.log").read_text().strip().splitlines()[-3:]
            failures.append(f"{mode} {corner}: the session with the views stopped ({stem}.log: {' / '.join(tail)})")
            continue
        for line in result.read_text().splitlines():
            words = line.split()
            if words[0] == "PORT":
                view_slacks[(mode, corner, words[1], words[2], words[3], words[4])] = words[5:]
    compared = {}
    for key in sorted(set(flat_slacks) | set(view_slacks)):
        mode, corner, instance, port, direction, side = key
        if instance not in instance_cells or port in block_clocks[instance_cells[instance]]:
            continue
        group = next((name for name, pattern in GROUPS if re.match(pattern, port)), "other")
        flat = min(map(float, flat_slacks.get(key, [])), default=math.inf)
        view = min(map(float, view_slacks.get(key, [])), default=math.inf)
        if math.isinf(flat) and math.isinf(view):
            continue
        # A path that only the view times leaves the view pessimistic, so it is listed
        # and not held to the limit. One that only flat timing sees is a finding.
        if math.isinf(flat):
            entry = (-1.0, math.nan, flat, view, f"{instance}/{port}")
        elif math.isinf(view):
            entry = (math.inf, math.inf, flat, view, f"{instance}/{port}")
        else:
            entry = (abs(flat - view), flat - view, flat, view, f"{instance}/{port}")
        slot = (mode, corner, group, side)
        if slot not in compared or entry[0] > compared[slot][0]:
            compared[slot] = entry
    lines = [f"{'mode':<6} {'corner':<16} {'group':<14} {'check':<6} {'flat - view ns':>14} {'flat ns':>9} "
             f"{'view ns':>9}  pin"]
    for (mode, corner, group, side), (size, difference, flat, view, pin) in sorted(compared.items()):
        check = "setup" if side == "max" else "hold"
        shown = "untimed flat" if math.isnan(difference) else f"{difference:.3f}"
        lines.append(f"{mode:<6} {corner:<16} {group:<14} {check:<6} {shown:>14} {flat:>9.3f} {view:>9.3f}  {pin}")
        if math.isinf(size):
            failures.append(f"{mode} {corner}: {group} {check} through {pin} is timed flat ({flat:.3f} ns) "
                            f"and not on the view")
        elif size > VIEW_LIMIT_NS:
            failures.append(f"{mode} {corner}: {group} {check} slack through {pin} is {flat:.3f} ns flat and "
                            f"{view:.3f} ns on the view, over the {VIEW_LIMIT_NS} ns allowed")
    (work / "views.result").write_text("\n".join(lines) + "\n")
    print("  slack through the block pins, flat against the Liberty views (worst copy and pin of each group):")
    for line in lines:
        print(f"    {line}")
    if failures:
        for failure in failures[:30]:
            print(f"  {failure}")
        raise CheckFailure(f"{len(failures)} findings in {len(sessions)} sessions")
    print(f"check-flat PASS: setup, hold and every port budget of {', '.join(blocks)} met in "
          f"{', '.join(modes)} at {', '.join(corners)}")


if __name__ == "__main__":
    main()
