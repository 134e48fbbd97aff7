#!/usr/bin/env python3
"""Flat timing of the assembled block in OpenSTA, with every block copy held to its budgets."""

import argparse
import json
import os
import re
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

SESSION = Path("signoff/checks/flat.tcl")
HELPER = "source /opt/signoff/sdc.tcl"

# Corners as sign-off names them, with the kit's cell and SRAM views
CORNERS = {
    "slow_1p08V_125C": ("sg13g2_stdcell_slow_1p08V_125C.lib", "slow_1p08V_125C"),
    "fast_1p32V_m40C": ("sg13g2_stdcell_fast_1p32V_m40C.lib", "fast_1p32V_m55C"),
}


class CheckFailure(Exception):
    pass


def design_of(level):
    for path in (Path("designs") / f"{level}.json", Path("design.json")):
        if path.is_file():
            design = json.loads(path.read_text())
            if design["top"] == level:
                return design
    raise CheckFailure(f"no design description has top {level}")


def modes_of(level):
    path = Path("signoff") / f"{level}.toml"
    if not path.is_file():
        raise CheckFailure(f"{path} is missing")
    return {mode["name"]: [Path(sdc) for sdc in mode["sdc"]] for mode in tomllib.loads(path.read_text()).get("mode", [])}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=None, help="default: design.json's top")
    parser.add_argument("--signoff", default="build/signoff", help="sign-off's run folders, one a level")
    parser.add_argument("--build", default="build")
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
    top = args.top or json.loads(Path("design.json").read_text())["top"]
    design = design_of(top)
    blocks = [name for name in design["macros"] if (Path("designs") / f"{name}.json").is_file()]
    if not blocks:
        raise CheckFailure(f"{top} holds no hardened block, so there is nothing to time flat")
    levels = blocks + [top]
    signoff = Path(args.signoff)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    # Inputs: each level's final netlist and parasitics from its sign-off run, which
    # must be newer than the level's database.
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    modes = {name: sdcs for name, sdcs in modes_of(top).items() if not args.mode or name in args.mode}
    corners = [corner for corner in CORNERS if not args.corner or corner in args.corner]
    if not modes or not corners:
        raise CheckFailure("no mode or corner left to time")
    srams = sorted({name for level in levels for name in design_of(level)["macros"] if name.startswith("RM_")})
    needed = {}
    for level in levels:
        needed[(level, "netlist")] = signoff / level / "layout" / "final.v"
        for corner in corners:
            needed[(level, corner)] = signoff / level / "parasitics" / f"{corner}.spef"
    for corner in corners:
        cells, sram_corner = CORNERS[corner]
        needed[("kit", corner)] = kit / "sg13g2_stdcell/lib" / cells
        for sram in srams:
            needed[(sram, corner)] = kit / "sg13g2_sram/lib" / f"{sram}_{sram_corner}.lib"
    block_modes = {block: modes_of(block) for block in blocks}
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
    for level in levels:
        database = Path(args.build) / level / "7_final.odb"
        if database.is_file() and needed[(level, "netlist")].stat().st_mtime < database.stat().st_mtime:
            raise CheckFailure(f"{needed[(level, 'netlist')]} is older than {database}: run sign-off on {level} again")

    # One session for each mode and corner
    sessions = []
    for mode, sdcs in modes.items():
        text = "\n".join(sdc.read_text() for sdc in sdcs)
        if HELPER not in text:
            raise CheckFailure(f"the {mode} SDC of {top} does not source {HELPER.split()[1]}")
        sdc = work / f"{mode}.sdc"
        sdc.write_text(text.replace(HELPER, HELPER + "; flat_own_registers"))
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

    def run(session):
        mode, corner, stem, environment = session
        Path(f"{stem}.result").unlink(missing_ok=True)
        with open(f"{stem}.log", "w") as log:
            result = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(SESSION)], stdout=log,
                                    stderr=subprocess.STDOUT, env=environment)
        return result.returncode

    with ThreadPoolExecutor(max_workers=max(1, args.threads)) as pool:
        codes = list(pool.map(run, sessions))

    # Verdict
    failures = []
    notes = set()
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
        crossing = 0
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
                crossing = int(words[2])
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
        worst = min(budgets)
        missed = {}
        for margin, text, group in sorted(budgets):
            if margin < 0:
                missed.setdefault(group, []).append((margin, text))
        for group, entries in missed.items():
            margin, text = entries[0]
            failures.append(f"{mode} {corner}: budget missed at {len(entries)} pins, worst by {-margin:.3f} ns at {text}")
        shown = {check: f"{slack[check][0]:.3f}" if slack.get(check) else "-" for check in ("setup", "hold")}
        print(f"  {mode:<6} {corner:<16} {shown['setup']:>9} {shown['hold']:>9} {worst[0]:>10.3f}  {worst[1]}")
        notes.add(f"{crossing} nets cross into a block, and their wire inside it is not timed")
    for note in sorted(notes):
        print(f"  note: {note}")
    if failures:
        for failure in failures[:30]:
            print(f"  {failure}")
        raise CheckFailure(f"{len(failures)} findings in {len(sessions)} sessions")
    print(f"check-flat PASS: setup, hold and every port budget of {', '.join(blocks)} met in "
          f"{', '.join(modes)} at {', '.join(corners)}")


if __name__ == "__main__":
    main()
