#!/usr/bin/env python3
"""Copy of the RTL and bench with the ECO's patch applied, and its design description."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True, help="folder of the patched copy")
    args = parser.parse_args()

    out = Path(args.out)
    source = out / "source"
    if source.exists():
        shutil.rmtree(source)
    source.mkdir(parents=True)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, source / folder)
    shutil.copy("design.json", source / "design.json")

    # The patch must apply exactly, with no fuzz and no file left over
    result = subprocess.run(["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(source),
                             "-i", str(Path(args.patch).resolve())], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode != 0:
        sys.exit(f"source: {args.patch} does not apply:\n{result.stderr}")
    rejects = list(source.rglob("*.rej")) + list(source.rglob("*.orig"))
    if rejects:
        sys.exit(f"source: {args.patch} left {' '.join(map(str, rejects))}")

    # Sources and bench from the copy; the bench's data, the specification and the
    # model stay the repository's own.
    design = json.loads((source / "design.json").read_text())
    design["files"] = [str(source / path) for path in design["files"]]
    design["inc"] = [str(source / path) for path in design["inc"]]
    design["bench"]["files"] = [str(source / path) for path in design["bench"]["files"]]
    design["bench"]["inc"] = [str(source / path) for path in design["bench"]["inc"]]
    (out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    print(f"source: {len(design['files'])} RTL files and {len(design['bench']['files'])} bench files in {source}")


if __name__ == "__main__":
    main()
