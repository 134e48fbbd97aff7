#!/usr/bin/env python3
"""Write the early copy of a block's Liberty view, for the chip's hold analysis."""
import re
import sys
from pathlib import Path

EDGES = {"rising_edge": "rise", "falling_edge": "fall"}


def main():
    view, arrivals, early = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

    # Earliest less latest arrival of each output, launch edge and transition
    times = {}
    for line in arrivals.read_text().splitlines():
        port, clock, edge, transition, side, time = line.split()
        times[(port, clock, edge, transition, side)] = float(time)
    shifts = {}
    for (port, clock, edge, transition, side), time in times.items():
        if side == "min":
            shifts[(port, clock, edge, transition)] = time - times[(port, clock, edge, transition, "max")]

    out = []
    unmeasured = []
    pin = clock = edge = table = None
    for line in view.read_text().splitlines():
        if match := re.match(r"(\s*library\s*\()(\w+)(\).*)", line):
            line = f"{match.group(1)}{match.group(2)}_early{match.group(3)}"
        elif match := re.match(r'\s*pin\("?([^")]+)"?\)', line):
            pin = match.group(1)
        elif re.match(r"\s*timing\(\)", line):
            clock = edge = table = None
        elif match := re.match(r'\s*related_pin\s*:\s*"?([^";]+)"?\s*;', line):
            clock = match.group(1)
        elif match := re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line):
            edge = EDGES.get(match.group(1))
        elif match := re.match(r"\s*cell_(rise|fall)\(", line):
            table = match.group(1)
        elif match := re.match(r'(\s*values\(")([^"]+)("\);.*)', line):
            if edge and table:
                shift = shifts.pop((pin, clock, edge, table), None)
                if shift is None:
                    unmeasured.append(f"{pin} {table} from {clock} {edge}")
                else:
                    values = ",".join(f"{float(value) + shift:.5f}" for value in match.group(2).split(","))
                    line = f"{match.group(1)}{values}{match.group(3)}"
            table = None
        out.append(line)

    # An arc without its arrivals, or arrivals without their arc, means that the two
    # files come from different sessions.
    if unmeasured:
        raise SystemExit(f"{view}: no earliest arrival for {', '.join(unmeasured)}")
    if shifts:
        raise SystemExit(f"{arrivals}: no arc in {view} for {', '.join(' '.join(key) for key in sorted(shifts))}")
    header = "/* Early view: each clock-to-output arc at the earliest arrival, measured by liberty.tcl */"
    early.write_text(header + "\n" + "\n".join(out) + "\n")


if __name__ == "__main__":
    main()
