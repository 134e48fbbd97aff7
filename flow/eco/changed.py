#!/usr/bin/env python3
"""Registers of a resynthesized netlist whose next state differs from the start's."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, liberty_output_pins  # noqa: E402

# Each register's input pins are compared one clock step deep, with the registers of
# equal name in both netlists taken as equal. Internal nets of the mapper (_123_) are
# hidden first, since their names match between the netlists by chance only.
SCRIPT = """
read_liberty -ignore_miss_func {cells}
{macros}
read_verilog -lib {clock_gate}
read_verilog {start}
rename {top} gold
read_verilog {new}
rename {top} gate
hierarchy -check
rename -hide gold/w:_*_ gold/c:_*_ gate/w:_*_ gate/c:_*_
flatten gold gate
async2sync
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
equiv_status
"""

UNPROVEN = re.compile(r"^\s*Unproven \$equiv \S+: \\(\S+)_gold \\(\S+)_gate\s*$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="the start's synthesized netlist")
    parser.add_argument("--new", required=True, help="the resynthesized netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--cells", required=True, help="standard-cell Liberty")
    parser.add_argument("--macros", nargs="*", default=[], help="Liberty of macros and blocks")
    parser.add_argument("--clock-gate", required=True, help="Verilog of the clock gate cell")
    parser.add_argument("--out", required=True, help="list of changed register pins")
    args = parser.parse_args()

    out = Path(args.out)
    script = out.with_suffix(".ys")
    log = out.with_suffix(".log")
    macros = "\n".join(f"read_liberty -lib {path}" for path in args.macros)
    script.write_text(SCRIPT.format(cells=args.cells, macros=macros, clock_gate=args.clock_gate,
                                    start=args.start, new=args.new, top=args.top))
    result = subprocess.run(["yosys", "-q", "-l", str(log), str(script)], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"changed: yosys failed, see {log}")
    text = log.read_text()
    summary = re.search(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if not summary:
        sys.exit(f"changed: no equiv_status summary in {log}")

    output_pins = liberty_output_pins([args.cells, *args.macros])
    start = Netlist(args.start, output_pins)
    new = Netlist(args.new, output_pins)
    start_registers = {name for name in start.cells if start.is_sequential(name)}
    new_registers = {name for name in new.cells if new.is_sequential(name)}
    gone = sorted(start_registers - new_registers)
    if gone:
        sys.exit(f"changed: registers removed by the change, which the patch does not handle: {' '.join(gone)}")

    pins = []
    ports = []
    for line in text.splitlines():
        match = UNPROVEN.match(line)
        if not match:
            continue
        wire = match.group(1)
        if wire in new.outputs:
            ports.append(wire)
            continue
        name, _, pin = wire.rpartition(".")
        if name in new_registers and pin in new.cells[name]["pins"] and new.drivers.get(new.cells[name]["pins"][pin]) != (name, pin):
            pins.append((name, pin))
    for port in ports:
        driver = new.drivers.get(port)
        if driver is None or not new.is_sequential(driver[0]):
            sys.exit(f"changed: output {port} changed behind logic, which the patch does not handle")
    for name in sorted(new_registers - start_registers):
        for pin, net in sorted(new.cells[name]["pins"].items()):
            if pin != "CLK" and new.drivers.get(net) != (name, pin):
                pins.append((name, pin))
    with out.open("w") as handle:
        for name, pin in sorted(set(pins)):
            handle.write(f"{name} {pin}\n")

    # Named nets of both netlists that the proof found equal, which the patch may
    # take from the database instead of copying their cones
    unproven = {match.group(1) for match in map(UNPROVEN.match, text.splitlines()) if match}
    named = re.compile(r"^_\d+_$")
    start_nets = set(start.drivers) | start.inputs
    equal = sorted(net for net in new.drivers if net in start_nets and not named.match(net) and net not in unproven)
    out.with_suffix(".equal").write_text("".join(f"{net}\n" for net in equal))
    print(f"changed: {summary.group(1)} points proven equal, {summary.group(2)} not; "
          f"{len(set(pins))} register pins to patch, {len(new_registers - start_registers)} new registers")


if __name__ == "__main__":
    main()
