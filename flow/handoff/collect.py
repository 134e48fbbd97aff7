"""Copy the built layouts, netlists, parasitics and tile views into the hand-off folder, and write its README."""

import argparse
import hashlib
import json
import shutil
import sys
from pathlib import Path

LEVELS = ("acq_tile", "mendipite_acq")
CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def need(path):
    if not path.is_file():
        sys.exit(f"collect: missing input {path}")
    return path


def copy(source, target):
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(need(source), target)
    return target


def signoff_parasitics(build, level, database):
    """Sign-off's per-corner SPEF, if its run read this very database; else None and the reason."""
    run = build / "signoff" / level
    report = run / "report.json"
    if not report.is_file():
        return None, f"no sign-off run in {run}"
    inputs = json.loads(report.read_text()).get("inputs", {})
    hashes = [value for key, value in inputs.items() if key.endswith(f"{level}/7_final.odb")]
    if hashes != [sha256(database)]:
        return None, f"the sign-off run in {run} read another database"
    files = {corner: run / "parasitics" / f"{name}.spef" for corner, name in CORNERS.items()}
    missing = [str(path) for path in files.values() if not path.is_file()]
    if missing:
        return None, f"the sign-off run in {run} lacks {', '.join(missing)}"
    return files, f"sign-off's extraction at each corner ({run}/parasitics)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--eco", default=None, help="a set of the ECO's top, named after its build folder")
    args = parser.parse_args()
    build, out = args.build, args.out

    # Each set is a build folder and the level that it holds.
    sets = {level: level for level in LEVELS}
    if args.eco:
        sets[args.eco] = "mendipite_acq"

    sources = {}
    spef_notes = {}
    for name, level in sets.items():
        stage = build / name
        target = out / name
        database = need(stage / "7_final.odb")
        sources[copy(stage / f"{level}.gds", target / f"{level}.gds")] = stage / f"{level}.gds"
        sources[copy(stage / "7_final.v", target / f"{level}.v")] = stage / "7_final.v"

        files, note = signoff_parasitics(build, name, database)
        if files is None:
            files = {corner: stage / "7_final.spef" for corner in CORNERS}
            note = f"the flow's own extraction ({stage}/7_final.spef) at every corner, because {note}"
        spef_notes[name] = note
        for corner, source in files.items():
            sources[copy(source, target / "spef" / f"{level}_{corner}.spef")] = source

    # The tile's views as the top read them
    tile = build / "acq_tile"
    for name in ["acq_tile.lef"] + [f"acq_tile_{corner}.lib" for corner in CORNERS]:
        sources[copy(tile / name, out / "acq_tile" / name)] = tile / name

    # Files the other hand-off steps wrote
    generated = {
        "mendipite_acq/mendipite_acq.lef": "flow/handoff/abstract.tcl",
        "mendipite_acq/mendipite_acq_slow.lib": "flow/handoff/liberty.tcl in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq_typ.lib": "flow/handoff/liberty.tcl in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq_fast.lib": "flow/handoff/liberty.tcl in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq_slow_early.lib": "flow/handoff/early_view.py in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq_typ_early.lib": "flow/handoff/early_view.py in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq_fast_early.lib": "flow/handoff/early_view.py in both modes and flow/common/view_modes.py",
        "mendipite_acq/mendipite_acq.func.sdc": "flow/handoff/sdc.tcl",
        "mendipite_acq/mendipite_acq.shift.sdc": "flow/handoff/sdc.tcl",
        "acq_tile/acq_tile.func.sdc": "flow/handoff/sdc.tcl",
        "acq_tile/acq_tile.shift.sdc": "flow/handoff/sdc.tcl",
        "mendipite_acq/mendipite_acq_pins.csv": "flow/handoff/pins.tcl",
        "acq_tile/acq_tile_pins.csv": "flow/handoff/pins.tcl",
    }
    if args.eco:
        generated.update({name.replace("mendipite_acq/", f"{args.eco}/", 1): script
                          for name, script in generated.items() if name.startswith("mendipite_acq/")})
    for name, script in generated.items():
        sources[need(out / name)] = f"written by {script}"

    lines = [
        "mendipite-acq hand-off",
        "",
        "Built by 'make handoff' from the routed databases of both levels. The",
        "integration notes say how the chip reads these files.",
        "",
    ]
    if args.eco:
        lines += [
            f"{args.eco} holds the top after its metal-only ECO, built by 'make handoff-eco'",
            "from the ECO's own final database. Its tiles are those in acq_tile.",
            "",
        ]
    lines.append("Parasitics:")
    for name in sets:
        lines.append(f"  {name}: {spef_notes[name]}")
    lines += [
        "",
        "Budgets: the port budgets of the block are the input and output delays of",
        "mendipite_acq/mendipite_acq.func.sdc and .shift.sdc, and those of the tile,",
        "which hold in all four placements, are in acq_tile/acq_tile.func.sdc and",
        ".shift.sdc. Pin assignment: mendipite_acq/mendipite_acq_pins.csv and",
        "acq_tile/acq_tile_pins.csv.",
        "",
        "Files (sha256, source):",
    ]
    for path in sorted(sources):
        lines.append(f"  {path.relative_to(out)}")
        lines.append(f"      {sha256(path)}  {sources[path]}")
    (out / "README").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
