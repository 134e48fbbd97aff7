#!/usr/bin/env python3
"""Give a hardened level's Liberty view the shift-mode arcs of the pins that a mode
pin reroutes.

In shift, the tile's rst_n reaches every register through the reset bypass
(scan_mode selects rst_n in place of the reset synchronizer), while in functional
use it reaches only the synchronizer. write_timing_model writes the view of one
mode, so the functional view had no arc for the bypass: flat timing of t-route-22
read the shift-mode recovery of tile 3's rst_n 5.2 ns worse than the level above
timed it by the view. One view now carries both: the functional session's check
arcs of each named pin get the condition 'when : "!MODE_PIN"', and those of a
session with MODE_PIN held high are added with 'when : "MODE_PIN"'. OpenSTA, the
level above's timer, disables an arc whose condition its case analysis makes false,
and times both where the mode pin is free.

Usage: view_modes.py FUNCTIONAL_LIBERTY SHIFT_LIBERTY MODE_PIN PIN...
The functional file is rewritten in place.
"""
import re
import sys
from pathlib import Path


def block_end(lines, start):
    """Index of the line that closes the group opened on lines[start]."""
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ValueError(f"group opened on line {start + 1} is not closed")


def pin_group(lines, name, path):
    """First and last line of pin(NAME) in the file's one cell."""
    found = [index for index, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(name)}"?\)\s*{{', line)]
    if len(found) != 1:
        raise SystemExit(f"{path}: {len(found)} groups for pin {name}, expected one")
    return found[0], block_end(lines, found[0])


def timing_groups(lines, first, last, path, name):
    """The pin's timing() groups, each a list of lines."""
    groups = []
    index = first + 1
    while index < last:
        if re.match(r"\s*timing\(\)\s*{", lines[index]):
            end = block_end(lines, index)
            group = lines[index:end + 1]
            if any(re.match(r"\s*(when|sdf_cond)\s*:", line) for line in group):
                raise SystemExit(f"{path}: pin {name} already has a conditional arc")
            groups.append(group)
            index = end + 1
        else:
            index += 1
    return groups


def conditioned(group, when, sdf):
    out = []
    placed = False
    for line in group:
        out.append(line)
        match = re.match(r"(\s*)timing_type\s*:", line)
        if match:
            out.append(f'{match.group(1)}when : "{when}";')
            out.append(f'{match.group(1)}sdf_cond : "{sdf}";')
            placed = True
    if not placed:
        raise SystemExit(f"an arc without timing_type: {' '.join(line.strip() for line in group)}")
    return out


def main():
    if len(sys.argv) < 5:
        raise SystemExit(__doc__)
    functional, shift, mode_pin, pins = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3], sys.argv[4:]
    lines = functional.read_text().splitlines()
    shift_lines = shift.read_text().splitlines()
    if any("view_modes" in line for line in lines[:3]):
        raise SystemExit(f"{functional} already carries the shift-mode arcs")
    pin_group(lines, mode_pin, functional)
    for name in pins:
        first, last = pin_group(lines, name, functional)
        own = timing_groups(lines, first, last, functional, name)
        shift_first, shift_last = pin_group(shift_lines, name, shift)
        added = timing_groups(shift_lines, shift_first, shift_last, shift, name)
        if not added:
            raise SystemExit(f"{shift}: pin {name} has no arc with {mode_pin} high")
        body = []
        index = first + 1
        while index < last:
            if re.match(r"\s*timing\(\)\s*{", lines[index]):
                index = block_end(lines, index) + 1
            else:
                body.append(lines[index])
                index += 1
        for group in own:
            body += conditioned(group, f"!{mode_pin}", f"{mode_pin} == 1'b0")
        for group in added:
            body += conditioned(group, mode_pin, f"{mode_pin} == 1'b1")
        lines[first + 1:last] = body
        print(f"{functional}: pin {name}, {len(own)} arcs with {mode_pin} low and {len(added)} with it high")
    header = f"/* Arcs of {', '.join(pins)} are conditional on {mode_pin}, added by view_modes.py */"
    functional.write_text(header + "\n" + "\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
