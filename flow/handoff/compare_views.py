#!/usr/bin/env python3
"""Arc-by-arc differences between two Liberty views of the same block."""

import argparse
import re
import sys


def arcs(path):
    """Every table of every timing arc: (pin, related pin, type, when, table) -> values."""
    result = {}
    pin = None
    arc = None
    depth = 0
    pin_depth = None
    arc_depth = None
    table = None
    text = open(path).read()
    text = re.sub(r"\\\n", " ", text)
    for line in text.splitlines():
        stripped = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', stripped)
        if match:
            pin = match.group(1)
            pin_depth = depth
        match = re.match(r"timing\s*\(\s*\)\s*\{", stripped)
        if match:
            arc = {"related_pin": "", "timing_type": "", "when": ""}
            arc_depth = depth
        if arc is not None:
            for key in ("related_pin", "timing_type", "when"):
                match = re.match(rf'{key}\s*:\s*"?([^";]*)"?\s*;', stripped)
                if match:
                    arc[key] = match.group(1)
            match = re.match(r"(\w+)\s*\(\s*\w*\s*\)\s*\{", stripped)
            if match and match.group(1) not in ("timing",):
                table = match.group(1)
            match = re.match(r"values\s*\((.*)\)\s*;", stripped)
            if match and table:
                numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", match.group(1))]
                key = (pin, arc["related_pin"], arc["timing_type"], arc["when"], table)
                result.setdefault(key, []).extend(numbers)
        depth += stripped.count("{") - stripped.count("}")
        if arc is not None and depth <= arc_depth:
            arc = None
            table = None
        if pin is not None and depth <= pin_depth:
            pin = None
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--threshold", type=float, default=0.001, help="ns")
    args = parser.parse_args()
    before = arcs(args.before)
    after = arcs(args.after)
    if not before or not after:
        sys.exit("compare_views: no timing arcs read")
    changed = []
    for key in sorted(set(before) | set(after)):
        if key not in before or key not in after:
            changed.append((float("inf"), key, "only in " + ("after" if key in after else "before")))
            continue
        old, new = before[key], after[key]
        if len(old) != len(new):
            changed.append((float("inf"), key, "table size differs"))
            continue
        difference = max(abs(a - b) for a, b in zip(old, new))
        if difference > args.threshold:
            changed.append((difference, key, f"{difference:.4f} ns"))
    print(f"compare_views: {len(before)} tables before, {len(after)} after, {len(changed)} differ by more than {args.threshold} ns")
    for difference, key, text in sorted(changed, key=lambda item: -item[0]):
        pin, related, kind, when, table = key
        print(f"  {pin} from {related} {kind} {when or '-'} {table}: {text}")


if __name__ == "__main__":
    main()
