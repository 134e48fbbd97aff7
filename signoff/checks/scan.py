#!/usr/bin/env python3
"""Scan shift simulation through every chain of a level's final netlist."""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

BENCH = Path("signoff/checks/scan_tb.sv")
LOCKSTEP_BENCH = Path("signoff/checks/scan_lockstep_tb.sv")
CLOCK_GATE = Path("tests/fixtures/sg13g2_slgcp_1.v")
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate\w+)$")


class CheckFailure(Exception):
    pass


def design_of(level):
    for path in (Path("designs") / f"{level}.json", Path("design.json")):
        if path.is_file():
            design = json.loads(path.read_text())
            if design["top"] == level:
                return design
    raise CheckFailure(f"no design description has top {level}")


def blocks_of(design):
    return [name for name in design["macros"] if (Path("designs") / f"{name}.json").is_file()]


def run(command, log, **options):
    result = subprocess.run(command, capture_output=True, text=True, **options)
    log.write_text(" ".join(str(word) for word in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-10:]
        raise CheckFailure(f"{command[0]} failed ({log}):\n  " + "\n  ".join(tail))
    return result.stdout


def bare(name):
    return name.strip().lstrip("\\").replace("\\", "")


# A netlist as OpenROAD writes it: one module, named connections
class Netlist:
    def __init__(self, path, directions):
        text = path.read_text()
        header = re.search(r"module\s+(\S+)\s*\((.*?)\);(.*)endmodule", text, re.S)
        self.name = header.group(1)
        body = header.group(3)
        self.inputs = {}
        self.outputs = {}
        self.loads = defaultdict(list)
        self.cells = {}
        self.pins = defaultdict(dict)
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$", statement)
            if declaration:
                kind, high, low, port = declaration.groups()
                width = int(high) - int(low) + 1 if high else 0
                (self.inputs if kind == "input" else self.outputs)[port] = width
                continue
            alias = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement)
            if alias:
                self.loads[bare(alias.group(2))].append(("assign", bare(alias.group(1))))
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance or instance.group(1) == "wire":
                continue
            cell, name = instance.group(1), bare(instance.group(2))
            self.cells[name] = cell
            for pin, value in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", instance.group(3)):
                if not value:
                    continue
                direction = directions.get(cell, {}).get(pin)
                if value.startswith("{"):
                    # a bus pin of a macro or block, most significant bit first
                    bits = value[1:-1].split(",")
                    connected = [(f"{pin}[{len(bits) - 1 - index}]", net) for index, net in enumerate(bits)]
                else:
                    connected = [(pin, value)]
                for bit, net in connected:
                    net = bare(net)
                    self.pins[name][bit] = net
                    if direction != "output":
                        self.loads[net].append((name, bit))

    def bits(self, ports):
        found = []
        for port, width in ports.items():
            found += [f"{port}[{index}]" for index in range(width)] if width else [port]
        return found

    # The next chain element after a net: a scan flop's SCD, a block's scan input or a
    # scan output port, through buffers only.
    def next_element(self, net, blocks):
        reached = []
        pending = [net]
        visited = set()
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            if re.fullmatch(r"scan_out\[\d+\]", current) and current.split("[")[0] in self.outputs:
                reached.append(("port", current))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    pending.append(pin)
                    continue
                cell = self.cells[name]
                if BUFFER.match(cell) and pin == "A":
                    pending.append(self.pins[name].get("X", ""))
                elif pin == "SCD":
                    reached.append(("flop", name))
                elif cell in blocks and pin.startswith("scan_in"):
                    reached.append(("block", name))
        return reached

    def reach(self, net):
        reached = {net}
        pending = [net]
        while pending:
            current = pending.pop()
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    following = pin
                elif BUFFER.match(self.cells[name]) and pin == "A":
                    following = self.pins[name].get("X")
                else:
                    continue
                if following and following not in reached:
                    reached.add(following)
                    pending.append(following)
        return reached


def read_directions(*verilog_files):
    directions = defaultdict(dict)
    for path in verilog_files:
        module = None
        for line in Path(path).read_text().splitlines():
            opened = re.match(r"\s*module\s+(\w+)", line)
            if opened:
                module = opened.group(1)
                continue
            for kind, names in re.findall(r"^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]+);", line):
                for name in names.split(","):
                    directions[module][name.strip()] = kind
    return directions


def read_chain_report(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        head = re.match(r"chain (\d+) clock (\S+) length (\d+)", line)
        if head:
            current = int(head.group(1))
            chains[current] = {"clock": head.group(2), "length": int(head.group(3)), "flops": []}
        elif line.strip() and current is not None:
            chains[current]["flops"].append(bare(line))
    for index, chain in chains.items():
        if chain["length"] != len(chain["flops"]):
            raise CheckFailure(f"{path}: chain {index} lists {len(chain['flops'])} flops, not {chain['length']}")
    return chains


def read_spares(path):
    """A metal-only ECO's list of the spares it used: instance, master and function a line."""
    if not path.is_file():
        raise CheckFailure(f"{path} is missing")
    spares = {}
    for line in path.read_text().splitlines():
        if line.strip():
            words = line.split()
            if len(words) < 2:
                raise CheckFailure(f"{path}: '{line.strip()}' names no master")
            spares[bare(words[0])] = words[1]
    if not spares:
        raise CheckFailure(f"{path} lists no spare")
    return spares


def account(netlist, chains, directions, spares):
    """Every scan flop of the netlist on exactly one chain. Spare flops stay off the
    chains unless an ECO used them, and then count as registers."""
    for name, master in spares.items():
        if netlist.cells.get(name) != master:
            found = netlist.cells.get(name, "not there")
            raise CheckFailure(f"spare {name} is listed as {master} and is {found} in {netlist.name}")
    scan_flops = {name for name, cell in netlist.cells.items() if "SCD" in directions.get(cell, {})}
    registers = {name for name in scan_flops if not name.startswith("spare_") or name in spares}
    seen = defaultdict(list)
    for index, chain in chains.items():
        for flop in chain:
            if flop in netlist.cells:
                seen[flop].append(index)
    twice = sorted(name for name, indices in seen.items() if len(indices) > 1)
    off = sorted(registers - seen.keys())
    foreign = sorted(seen.keys() - registers)
    if twice or off or foreign:
        problems = [f"{len(off)} registers off the chains ({' '.join(off[:5])})" if off else "",
                    f"{len(foreign)} chain flops that are no register ({' '.join(foreign[:5])})" if foreign else "",
                    f"{len(twice)} flops on two chains ({' '.join(twice[:5])})" if twice else ""]
        raise CheckFailure(f"the chains of {netlist.name} do not hold its registers: " + ", ".join(filter(None, problems)))
    used = sum(1 for name in spares if name in registers)
    return len(registers), used, len(scan_flops - registers)


def trace_chains(netlist, block_chains):
    """Each scan_in[c] followed to scan_out; blocks' chains are taken as traced in them."""
    chains = {}
    passes = defaultdict(list)
    for port_bit in netlist.bits({"scan_in": netlist.inputs.get("scan_in", 0)}):
        index = int(port_bit.split("[")[1].rstrip("]"))
        order = []
        net = port_bit
        while True:
            reached = netlist.next_element(net, block_chains)
            if len(reached) != 1:
                after = order[-1] if order else port_bit
                what = "nothing" if not reached else ", ".join(f"{kind} {name}" for kind, name in reached)
                raise CheckFailure(f"chain {index} of {netlist.name}: after {after} it reaches {what}")
            kind, name = reached[0]
            if kind == "port":
                if name != f"scan_out[{index}]":
                    raise CheckFailure(f"chain {index} of {netlist.name} ends on {name}")
                break
            if kind == "flop":
                if name in order:
                    raise CheckFailure(f"chain {index} of {netlist.name} loops at {name}")
                order.append(name)
                net = netlist.pins[name]["Q"]
                continue
            block_index = block_input_index(netlist, name, net)
            inner = block_chains[netlist.cells[name]][block_index]
            order += [f"{name}.{flop}" for flop in inner]
            passes[index].append(f"{name} chain {block_index}")
            net = netlist.pins[name][f"scan_out[{block_index}]"]
        chains[index] = order
    return chains, passes


def block_input_index(netlist, name, net):
    for pin, connected in netlist.pins[name].items():
        if pin.startswith("scan_in[") and connected in netlist.reach(net):
            return int(pin[len("scan_in["):-1])
    raise CheckFailure(f"{name}: no scan_in pin on net {net}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--dir", default=None, help="the level's own build folder, default BUILD/LEVEL (its blocks are read from BUILD)")
    parser.add_argument("--design", default=None, help="the level's design description, default the one with top LEVEL")
    parser.add_argument("--spares", default=None, help="the spares that a metal-only ECO of the level used")
    parser.add_argument("--work", default=None)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--lockstep", action="store_true",
                        help="load unequal readout valids through the top's chains, leave scan mode without rst_n "
                             "and check the lockstep stop over AXI, in place of the shift test")
    args = parser.parse_args()
    name = Path(args.dir).name if args.dir else args.level
    label = f"check-scan-lockstep-{name}" if args.lockstep else f"check-scan-{name}"
    try:
        check(args, name)
    except CheckFailure as failure:
        print(f"{label} FAIL: {failure}")
        sys.exit(1)
    except Exception as error:
        print(f"{label} FAIL: the check stopped on {type(error).__name__}: {error}")
        sys.exit(1)


def check(args, name):
    level = args.level
    build = Path(args.build)
    work = Path(args.work or build / "checks" / (f"scan-lockstep-{name}" if args.lockstep else f"scan-{name}"))
    work.mkdir(parents=True, exist_ok=True)
    if args.design:
        if not Path(args.design).is_file():
            raise CheckFailure(f"{args.design} is missing")
        design = json.loads(Path(args.design).read_text())
        if design["top"] != level:
            raise CheckFailure(f"{args.design} has top {design['top']}, not {level}")
    else:
        design = design_of(level)
    blocks = blocks_of(design)
    levels = blocks + [level]
    designs = {each: design_of(each) for each in blocks}
    designs[level] = design
    folders = {each: build / each for each in blocks}
    folders[level] = Path(args.dir) if args.dir else build / level

    # Inputs
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        raise CheckFailure("PDK_ROOT is not set")
    kit = Path(pdk) / "ihp-sg13g2/libs.ref"
    cell_liberty = kit / "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    srams = sorted({macro for each in levels for macro in designs[each]["macros"] if macro.startswith("RM_")})
    sram_liberty = [kit / f"sg13g2_sram/lib/{macro}_typ_1p20V_25C.lib" for macro in srams]
    databases = {each: folders[each] / "7_final.odb" for each in levels}
    reports = {each: folders[each] / "reports" / "scan_chains.txt" for each in levels}
    needed = [cell_liberty, *sram_liberty, *databases.values(), *reports.values(), LOCKSTEP_BENCH if args.lockstep else BENCH,
              CLOCK_GATE]
    missing = [str(path) for path in needed if not path.is_file()]
    if missing:
        raise CheckFailure("missing " + " ".join(missing))
    spares = {each: {} for each in levels}
    if args.spares:
        spares[level] = read_spares(Path(args.spares))

    # Final netlists, without fill and decap cells
    for each in levels:
        script = work / f"write_{each}.tcl"
        physical = "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8"
        script.write_text(f"read_db {databases[each]}\nwrite_verilog -remove_cells {{{physical}}} {work / each}.v\n")
        run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"write_{each}.log")

    # Cell models from Liberty; the clock gate's is our own, and SRAMs are empty shells
    # since no chain passes through them.
    run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func {cell_liberty}; write_verilog -noattr {work}/cells.v"],
        work / "cells.log")
    if sram_liberty:
        reads = "; ".join(f"read_liberty -lib {path}" for path in sram_liberty)
        run(["yosys", "-q", "-p", f"{reads}; write_verilog -noattr -blackboxes {work}/srams.v"], work / "srams.log")
    model_files = [work / "cells.v", CLOCK_GATE] + ([work / "srams.v"] if sram_liberty else [])

    # Chains traced in each netlist, against the flow's chain reports
    directions = read_directions(*model_files, *[work / f"{each}.v" for each in levels])
    traced = {}
    for each in levels:
        netlist = Netlist(work / f"{each}.v", directions)
        chains, passes = trace_chains(netlist, {block: traced[block] for block in blocks_of(designs[each])})
        reported = read_chain_report(reports[each])
        for index, chain in reported.items():
            if index not in chains:
                raise CheckFailure(f"{reports[each]}: chain {index} has no scan_in[{index}] in {each}")
            if chains[index] != chain["flops"]:
                position = next((k for k, (a, b) in enumerate(zip(chains[index], chain["flops"])) if a != b),
                                min(len(chains[index]), len(chain["flops"])))
                raise CheckFailure(f"chain {index} of {each} differs from {reports[each]} at position {position}")
        for index, chain in sorted(chains.items()):
            source = "as reported" if index in reported else "through " + ", ".join(passes[index])
            print(f"  {each} chain {index}: {len(chain)} flops, {source}")
        registers, used, idle = account(netlist, chains, directions, spares[each])
        print(f"  {each}: the chains hold its {registers} registers, {used} of them spares in use; {idle} spare flops off the chains")
        traced[each] = chains
        if each == level:
            top = netlist

    if args.lockstep:
        lockstep(args, name, work, top, traced[level], model_files, [work / f"{each}.v" for each in levels])
        return

    # Bench instance: clocks toggle together, resets inactive, scan on
    chains = traced[level]
    count = len(chains)
    clocks = {clock["port"] for clock in design["clocks"]}
    resets = {reset["port"]: reset["active"] for reset in [design["reset"], *design.get("more_resets", [])] if reset}
    connections = []
    for port, width in {**top.inputs, **top.outputs}.items():
        if port in clocks:
            value = "clock"
        elif port in resets:
            value = "1'b1" if resets[port] == "low" else "1'b0"
        elif port in ("scan_mode", "scan_en"):
            value = "1'b1"
        elif port == "scan_in":
            value = "chain_in"
        elif port == "scan_out":
            value = "chain_out"
        elif port in top.outputs:
            value = ""
        else:
            value = "'0"
        connections.append(f"    .{port} ({value})")
    (work / "scan_dut.svh").write_text(f"  {level} dut (\n" + ",\n".join(connections) + "\n  );\n")
    (work / "lengths.hex").write_text("".join(f"{len(chains[index]):x}\n" for index in range(count)))

    # Simulate
    longest = max(len(chain) for chain in chains.values())
    sources = [*model_files, *[work / f"{each}.v" for each in levels], BENCH]
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "-j", str(args.threads), "--top-module", "scan_tb", f"-GCHAINS={count}", f"-GLONGEST={longest}",
         f"-I{work}", "--Mdir", str(work / "obj"), "-o", "scan_sim", *map(str, sources)],
        work / "verilate.log")
    output = run([str(work / "obj" / "scan_sim"), f"+lengths={work / 'lengths.hex'}",
                  "+verilator+rand+reset+2", "+verilator+seed+7"], work / "simulate.log", timeout=3600)
    lines = [line for line in output.splitlines() if line.startswith("SCAN")]
    for line in lines[:40]:
        print(f"  {line}")
    if not any(line.startswith("SCAN PASS") for line in lines) or any("FAIL" in line for line in lines):
        raise CheckFailure(f"a pattern did not shift through intact ({work / 'simulate.log'})")
    print(f"check-scan-{name} PASS: {count} chains of {', '.join(str(len(chains[i])) for i in range(count))} flops "
          "shift intact with every reset pin inactive")


# The four registered readout valids are loaded as 0001 and LOCKSTEP_TEST bits 3:0 as
# 0001, so in the first cycle after the load the valids differ before the test inversion
# and agree after it. NO_STOP is written over AXI before the scan and keeps its value
# through the load. The SRAMs stay empty shells, since the run reads only registers.
def lockstep(args, name, work, top, chains, model_files, netlists):
    position = {flop: (index, order.index(flop)) for index, order in chains.items() for flop in order}
    changes = []
    tiles = sorted((int(re.search(r"(\d+)$", instance).group(1)), instance)
                   for instance, pins in top.pins.items() if "rd_valid" in pins)
    if len(tiles) != 4:
        raise CheckFailure(f"{len(tiles)} tile instances with rd_valid in {top.name}, not 4")
    for tile, instance in tiles:
        flops = sorted({load for net in top.reach(top.pins[instance]["rd_valid"]) for load, pin in top.loads.get(net, [])
                        if pin == "D" and load in position})
        if len(flops) != 1:
            raise CheckFailure(f"{instance}.rd_valid reaches the D pin of {len(flops)} chain flops: {' '.join(flops)}")
        changes.append((flops[0], 1 if tile == 0 else 0))
    for bit in range(4):
        flop = f"lockstep_test[{bit}]"
        if flop not in position:
            raise CheckFailure(f"{flop} is on no chain of {top.name}")
        changes.append((flop, 1 if bit == 0 else 0))
    for flop, value in changes:
        print(f"  {flop} = {value}: chain {position[flop][0]}, position {position[flop][1]}")
    (work / "changes.hex").write_text("".join(f"{position[flop][0]:02x}{position[flop][1]:04x}{value:02x}\n"
                                              for flop, value in changes))
    (work / "lengths.hex").write_text("".join(f"{len(chains[index]):x}\n" for index in range(len(chains))))

    # every port of the netlist as a bench signal of its own name
    ports = {**top.inputs, **top.outputs}
    declarations = "".join(f"  logic {f'[{width - 1}:0] ' if width else ''}{port};\n" for port, width in ports.items())
    connections = ",\n".join(f"    .{port} ({port})" for port in ports)
    (work / "lockstep_dut.svh").write_text(f"{declarations}\n  {top.name} dut (\n{connections}\n  );\n")

    longest = max(len(order) for order in chains.values())
    run(["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "-j", str(args.threads), "--top-module", "scan_lockstep_tb", f"-GCHAINS={len(chains)}", f"-GLONGEST={longest}",
         f"-GCHANGES={len(changes)}", f"-I{work}", "--Mdir", str(work / "obj"), "-o", "lockstep_sim",
         *map(str, [*model_files, *netlists, LOCKSTEP_BENCH])],
        work / "verilate.log")
    output = run([str(work / "obj" / "lockstep_sim"), f"+lengths={work / 'lengths.hex'}", f"+changes={work / 'changes.hex'}",
                  "+verilator+rand+reset+2", "+verilator+seed+7"], work / "simulate.log", timeout=3600)
    lines = [line for line in output.splitlines() if line.startswith("SCAN LOCKSTEP")]
    for line in lines:
        print(f"  {line}")
    if not any(line == "SCAN LOCKSTEP PASS" for line in lines) or any(" FAIL" in line for line in lines):
        raise CheckFailure(f"the lockstep stop did not act on the loaded valids ({work / 'simulate.log'})")
    print(f"check-scan-lockstep-{name} PASS: unequal valids loaded through the chains set LOCKSTEP_ERROR and "
          "OUT_OF_STEP and refuse a start, with LOCKSTEP_TEST at 0x11")


if __name__ == "__main__":
    main()
