#!/usr/bin/env python3
"""Add the on-chip variation from view_derate.tcl to a Liberty view's check arcs."""
import re
import sys
from pathlib import Path

# Column of each check's difference in the derate file, for a rising input; a falling
# input's is the next one
CHECKS = {"setup_rising": 0, "recovery_rising": 0, "hold_rising": 2, "removal_rising": 2}
EDGES = {"rise_constraint": 0, "fall_constraint": 1}


def main():
    liberty, derates = Path(sys.argv[1]), Path(sys.argv[2])
    added = {}
    for line in derates.read_text().splitlines():
        port, clock, *values = line.split()
        if len(values) != 4:
            raise SystemExit(f"{derates}: expected setup and hold for a rising and a falling input: {line}")
        added[(port, clock)] = tuple(None if value == "-" else float(value) for value in values)
    ports = {port for port, _ in added}

    text = liberty.read_text()
    if "view_derate" in text:
        raise SystemExit(f"{liberty} already carries the derates")
    seen = set()
    unmeasured = []
    out = []
    pin = None
    clock = None
    check = None
    edge = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("?([^")]+)"?\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing\(\)", line)
        if match:
            clock = check = edge = None
        match = re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line)
        if match:
            clock = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            check = CHECKS.get(match.group(1))
        match = re.match(r"\s*(rise_constraint|fall_constraint)\b", line)
        if match:
            edge = EDGES[match.group(1)]
        match = re.match(r'(\s*values\(")([-0-9.]+)("\);.*)', line)
        if match and check is not None:
            if edge is None:
                raise SystemExit(f"{liberty}: check values of {pin} to {clock} outside a rise or fall constraint")
            value = added.get((pin, clock), (None,) * 4)[check + edge]
            if value is None:
                unmeasured.append(f"{pin} {('rise', 'fall')[edge]} to {clock}")
            else:
                line = f"{match.group(1)}{float(match.group(2)) + value:.5f}{match.group(3)}"
                seen.add(pin)
        out.append(line)
    if unmeasured:
        raise SystemExit(f"{liberty}: no derate measured for the check arcs of {', '.join(sorted(set(unmeasured)))}")
    missing = sorted(ports - seen)
    if missing:
        raise SystemExit(f"{liberty}: no check arc for {', '.join(missing)}")
    header = f"/* Check arcs carry the 5% on-chip variation measured by view_derate.tcl */"
    liberty.write_text(header + "\n" + "\n".join(out) + "\n")


if __name__ == "__main__":
    main()
