#!/usr/bin/env python3
"""Merge the functional and shift-mode Liberty views of a hardened level into one,
with every arc that depends on the mode pin under a condition.

write_timing_model writes the view of one mode, and some arcs differ by ns between
the modes: in shift a reset pin reaches every register through the reset bypass,
in functional use only its synchronizer (flat timing of t-route-22 read tile 3's
shift-mode rst_n recovery 5.2 ns worse than a functional view). Each timing group
of the two views is compared. One that both hold alike stays as it is, one that
differs or that only the functional view holds gets 'when : "!MODE_PIN"', and the
shift view's own get 'when : "MODE_PIN"'. OpenSTA disables an arc whose condition
its case analysis makes false, and times both where the mode pin is free.

Usage: view_modes.py FUNCTIONAL_LIBERTY SHIFT_LIBERTY MODE_PIN
The functional file is rewritten in place.
"""
import re
import sys
from pathlib import Path

# Arcs that do not depend on the mode come out of the two sessions within 0.2 ps of
# each other (t-route-30, the output arcs in their last digits), and those that do
# differ by 0.46 ns or more. With 1 ps the first stay unconditioned, and the shift
# mode reads them at most 1 ps from its own, a hundredth of what check-views allows.
TOLERANCE_NS = 0.001

GROUP_OPEN = re.compile(r'\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$')
GROUP_CLOSE = re.compile(r"\s*\}\s*$")
# write_timing_model writes the cell's area without its semicolon.
SIMPLE = re.compile(r'\s*(\w+)\s*:\s*("[^"]*"|[^;{}"]*?)\s*;?\s*$')
COMPLEX = re.compile(r'\s*(\w+)\s*\(([^;{}]*)\)\s*;\s*$')
COMMENT = re.compile(r"\s*/\*.*\*/\s*$")
VALUES = re.compile(r'\s*values\s*\(\s*"([^"]*)"\s*\)\s*;\s*$')


class Group:
    def __init__(self, kind, name, first):
        self.kind = kind
        self.name = name
        self.first = first
        self.last = None
        self.items = []

    def lines(self, text):
        return text[self.first:self.last + 1]


def parse(path):
    """The file's lines and its groups as a tree; anything else in the file stops the merge."""
    text = path.read_text().splitlines()
    root = Group("file", str(path), -1)
    stack = [root]
    for number, line in enumerate(text):
        if match := GROUP_OPEN.match(line):
            group = Group(match.group(1), match.group(2), number)
            stack[-1].items.append(group)
            stack.append(group)
        elif GROUP_CLOSE.match(line):
            if len(stack) == 1:
                raise SystemExit(f"{path}:{number + 1}: a brace closes no group")
            stack.pop().last = number
        elif not line.strip() or COMMENT.match(line):
            continue
        elif match := SIMPLE.match(line) or COMPLEX.match(line):
            if len(stack) == 1:
                raise SystemExit(f"{path}:{number + 1}: an attribute outside the library")
            stack[-1].items.append((match.group(1), line.strip(), number))
        else:
            raise SystemExit(f"{path}:{number + 1}: cannot read '{line.strip()}'")
    if len(stack) != 1:
        raise SystemExit(f"{path}: group {stack[-1].kind}({stack[-1].name}) on line {stack[-1].first + 1} is not closed")
    libraries = [item for item in root.items if isinstance(item, Group)]
    if len(libraries) != 1 or libraries[0].kind != "library":
        raise SystemExit(f"{path}: expected one library group")
    return text, libraries[0]


def attribute(group, name):
    found = [line for key, line, _ in (item for item in group.items if not isinstance(item, Group)) if key == name]
    if len(found) > 1:
        raise SystemExit(f"group {group.kind}({group.name}) on line {group.first + 1} has {len(found)} {name} attributes")
    return SIMPLE.match(found[0]).group(2).strip('"') if found else None


def arc_key(group, path):
    if attribute(group, "when") is not None or attribute(group, "sdf_cond") is not None:
        raise SystemExit(f"{path}:{group.first + 1}: the view already has a conditional arc")
    if attribute(group, "timing_type") is None:
        raise SystemExit(f"{path}:{group.first + 1}: an arc without timing_type")
    return attribute(group, "related_pin"), attribute(group, "timing_type"), attribute(group, "timing_sense")


def signature(group, text):
    """The group's lines with every number of its values() lists taken out, and the numbers."""
    shape = []
    numbers = []
    for line in group.lines(text):
        if match := VALUES.match(line):
            try:
                numbers += [float(value) for value in match.group(1).split(",")]
            except ValueError:
                raise SystemExit(f"cannot read the values in '{line.strip()}'")
            shape.append(f"values({match.group(1).count(',') + 1})")
        else:
            shape.append(line.strip())
    return shape, numbers


def same_arc(first, second, text, shift_text):
    shape, numbers = signature(first, text)
    shift_shape, shift_numbers = signature(second, shift_text)
    return shape == shift_shape and all(abs(a - b) <= TOLERANCE_NS for a, b in zip(numbers, shift_numbers))


def conditioned(group, text, when, sdf):
    out = []
    for line in group.lines(text):
        out.append(line)
        if match := re.match(r"(\s*)timing_type\s*:", line):
            out.append(f'{match.group(1)}when : "{when}";')
            out.append(f'{match.group(1)}sdf_cond : "{sdf}";')
    return out


def walk(functional, shift, text, shift_text, mode_pin, changes, path, shift_path):
    """Match the two trees group by group; collect the new lines of every pin whose arcs differ."""
    if functional.kind != shift.kind or (functional.name != shift.name and functional.kind != "library"):
        raise SystemExit(f"{path}:{functional.first + 1} {functional.kind}({functional.name}) meets "
                         f"{shift_path}:{shift.first + 1} {shift.kind}({shift.name})")
    if functional.kind == "pin":
        return pin_arcs(functional, shift, text, shift_text, mode_pin, changes, path, shift_path)
    attributes = [item[1] for item in functional.items if not isinstance(item, Group)]
    shift_attributes = [item[1] for item in shift.items if not isinstance(item, Group)]
    if attributes != shift_attributes:
        raise SystemExit(f"{path}:{functional.first + 1}: {functional.kind}({functional.name}) has other "
                         f"attributes in {shift_path}")
    groups = [item for item in functional.items if isinstance(item, Group)]
    shift_groups = [item for item in shift.items if isinstance(item, Group)]
    if len(groups) != len(shift_groups):
        raise SystemExit(f"{path}:{functional.first + 1}: {functional.kind}({functional.name}) holds "
                         f"{len(groups)} groups, {len(shift_groups)} in {shift_path}")
    for group, shift_group in zip(groups, shift_groups):
        walk(group, shift_group, text, shift_text, mode_pin, changes, path, shift_path)


def timing_groups(pin, path):
    """The pin's arcs by related pin, type and sense, in the file's order."""
    arcs = {}
    for item in pin.items:
        if not isinstance(item, Group):
            continue
        if item.kind != "timing":
            raise SystemExit(f"{path}:{item.first + 1}: pin {pin.name} holds a {item.kind} group")
        key = arc_key(item, path)
        if key in arcs:
            raise SystemExit(f"{path}:{item.first + 1}: pin {pin.name} has two arcs {key}")
        arcs[key] = item
    return arcs


def pin_arcs(pin, shift_pin, text, shift_text, mode_pin, changes, path, shift_path):
    attributes = [item for item in pin.items if not isinstance(item, Group)]
    if [item[1] for item in attributes] != [item[1] for item in shift_pin.items if not isinstance(item, Group)]:
        raise SystemExit(f"{path}:{pin.first + 1}: pin {pin.name} has other attributes in {shift_path}")
    arcs = timing_groups(pin, path)
    shift_arcs = timing_groups(shift_pin, shift_path)
    kept = {key for key, group in arcs.items()
            if key in shift_arcs and same_arc(group, shift_arcs[key], text, shift_text)}
    if len(kept) == len(arcs) == len(shift_arcs):
        return

    # The pin's own attributes first, then the functional view's arcs in its order,
    # and the shift view's own after them
    body = [text[number] for _, _, number in attributes]
    for key, group in arcs.items():
        if key in kept:
            body += group.lines(text)
        else:
            body += conditioned(group, text, f"!{mode_pin}", f"{mode_pin} == 1'b0")
    high = [key for key in shift_arcs if key not in kept]
    for key in high:
        body += conditioned(shift_arcs[key], shift_text, mode_pin, f"{mode_pin} == 1'b1")
    changes.append((pin, body, len(arcs) - len(kept), len(high)))


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    functional, shift, mode_pin = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    text, library = parse(functional)
    shift_text, shift_library = parse(shift)
    if any("view_modes" in line for line in text[:3]):
        raise SystemExit(f"{functional} already carries the shift-mode arcs")
    cells = [item for item in library.items if isinstance(item, Group) and item.kind == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{functional}: expected one cell, found {len(cells)}")
    pins = {item.name for item in cells[0].items if isinstance(item, Group) and item.kind == "pin"}
    if mode_pin not in pins:
        raise SystemExit(f"{functional}: no pin {mode_pin}")

    changes = []
    walk(library, shift_library, text, shift_text, mode_pin, changes, functional, shift)
    for pin, body, _, _ in sorted(changes, key=lambda change: change[0].first, reverse=True):
        text[pin.first + 1:pin.last] = body
    for pin, _, low, high in changes:
        print(f"{functional}: pin {pin.name}, {low} arcs with {mode_pin} low and {high} with it high")
    names = [pin.name for pin, _, _, _ in changes]
    if names:
        header = f"/* Arcs of {', '.join(names)} are conditional on {mode_pin}, added by view_modes.py */"
    else:
        header = f"/* Every arc holds with {mode_pin} low and high, as view_modes.py found */"
        print(f"{functional}: no arc depends on {mode_pin}")
    functional.write_text(header + "\n" + "\n".join(text) + "\n")


if __name__ == "__main__":
    main()
