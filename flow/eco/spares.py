"""Lockstep stop in metal: the change mapped onto the spare cells of the routed top.

Every gate of the change takes the free spare of its kind in the group nearest to
the pins it joins. Its inputs leave their tie nets for nets of the start's netlist,
found here by structure or by function, and the inputs that the change moves are
cut from their old nets. The nets whose pins changed are routed again, on the
planned layers, and so are the neighbours that the router moves to reach them. No
cell is added, removed, moved or resized.
"""

import os
import random
import re
from pathlib import Path

import odb
from openroad import Design, Tech

# The plan's top layer; ECO_TOP_LAYER tries another plan in a build folder of its own
ROUTING_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
TOP_LAYER = os.environ.get("ECO_TOP_LAYER", "Metal5")
PLANNED_LAYERS = ROUTING_LAYERS[:ROUTING_LAYERS.index(TOP_LAYER) + 1]
MAX_FANOUT = 8

build = Path(os.environ["BUILD_DIR"])
reports = build / "reports"
reports.mkdir(parents=True, exist_ok=True)

tech = Tech()
design = Design(tech)


def tcl(command):
    status = design.evalTclString(f"catch {{{command}}} ::eco_result")
    result = design.evalTclString("set ::eco_result")
    if status != "0":
        raise SystemExit(f"spares: {command.split()[0]} failed: {result}")
    return result


tcl("source flow/common/open.tcl")
tcl("source flow/mendipite_acq/settings.tcl")
tcl("set_thread_count 8")
tcl(f"read_db {os.environ['ECO_START']}")
block = design.getBlock()
units = block.getDbUnitsPerMicron()


# Database queries
def inst(name):
    found = block.findInst(name)
    if found is None:
        raise SystemExit(f"spares: no instance {name}")
    return found


def pin_net(instance, pin):
    net = instance.findITerm(pin).getNet()
    if net is None:
        raise SystemExit(f"spares: {instance.getName()}/{pin} is not connected")
    return net


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def centre(instance):
    box = instance.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / units, (box.yMin() + box.yMax()) / 2 / units)


def net_place(net):
    places = [centre(iterm.getInst()) for iterm in net.getITerms()]
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def layers(net):
    found = set()
    wire = net.getWire()
    if wire is None:
        return found
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            if decoder.getLayer() is not None:
                found.add(decoder.getLayer().getName())
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            via = decoder.getTechVia()
            found.update(layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()))
            found.add(via.getName())
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            found.update(layer.getName() for layer in (via.getBottomLayer(), via.getTopLayer()))
            found.add(via.getName())
    return found


def metal_layers(net):
    return sorted(layer for layer in layers(net) if layer.startswith(("Metal", "TopMetal")))


# Functions of the start's cells, for the queries by function
def liberty_functions():
    path = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
    functions = {}
    cell = None
    for line in path.read_text().splitlines():
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"(.*)"', line)
        if match and cell:
            expression = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


FUNCTIONS = liberty_functions()
WIDTH = 256
MASK = (1 << WIDTH) - 1
COMBINATIONAL = re.compile(r"^sg13g2_(?!s?dfr|dl|s?lgcp|sighold|tie)")


def is_combinational(instance):
    return bool(COMBINATIONAL.match(instance.getMaster().getName()))


class Simulation:
    """Bit-parallel values of nets, from random values at the cones' leaves."""

    def __init__(self, fixed=None, seed=1):
        self.random = random.Random(seed)
        self.values = dict(fixed or {})

    def value(self, net):
        name = net.getName()
        if name in self.values:
            return self.values[name]
        source = driver(net)
        if source is None or not is_combinational(source.getInst()):
            master = source.getInst().getMaster().getName() if source else ""
            value = 0 if master.startswith("sg13g2_tielo") else MASK if master.startswith("sg13g2_tiehi") \
                else self.random.getrandbits(WIDTH)
        else:
            cell = source.getInst()
            inputs = {iterm.getMTerm().getName(): self.value(iterm.getNet())
                      for iterm in cell.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None}
            value = eval(FUNCTIONS[cell.getMaster().getName()][source.getMTerm().getName()], {}, inputs) & MASK
        self.values[name] = value
        return value


def cone(net, nets=None):
    nets = set() if nets is None else nets
    if net.getName() in nets:
        return nets
    nets.add(net.getName())
    source = driver(net)
    if source is not None and is_combinational(source.getInst()):
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                cone(iterm.getNet(), nets)
    return nets


def leaves(net, memo):
    name = net.getName()
    if name not in memo:
        source = driver(net)
        if source is None or not is_combinational(source.getInst()):
            memo[name] = frozenset([name])
        else:
            found = set()
            for iterm in source.getInst().getITerms():
                if iterm.isInputSignal() and iterm.getNet() is not None:
                    found |= leaves(iterm.getNet(), memo)
            memo[name] = frozenset(found)
    return memo[name]


# The read data registers and the access address's word index
read_data = [inst(f"core_read_data\\[{bit}\\]") for bit in range(32)]
index_nets = [pin_net(inst("u_registers.window_upper"), "Q")] + \
             [pin_net(inst(f"access_address\\[{bit}\\]"), "Q") for bit in (1, 2, 3)]
read_cones = set()
for register in read_data:
    cone(pin_net(register, "D"), read_cones)


def index_values(index):
    return {net.getName(): (MASK if index >> bit & 1 else 0) for bit, net in enumerate(index_nets)}


def decode(indices):
    """The net of the read logic that is 1 exactly for these word indices."""
    found = []
    for name in sorted(read_cones):
        net = block.findNet(name)
        truth = set()
        for index in range(16):
            value = Simulation(index_values(index)).value(net)
            if value not in (0, MASK):
                break
            if value == MASK:
                truth.add(index)
        else:
            if truth == set(indices):
                found.append(net)
    if not found:
        raise SystemExit(f"spares: no decode of word index {sorted(indices)}")
    return min(found, key=lambda net: len(loads(net)))


# The register value of a read data bit: the nets that depend only on the word index
# and on registers of the map, at the edge where the read logic goes on to the access
# state and the other regions
OTHER_SOURCES = re.compile(r"region|u_registers\.state|list_word|window|snapshot|core_read_data|sample")


def register_value(bit):
    memo = {}
    nets = cone(pin_net(read_data[bit], "D"))
    clean = {name for name in nets if not any(OTHER_SOURCES.search(leaf) for leaf in leaves(block.findNet(name), memo))}
    index_names = {net.getName() for net in index_nets}
    edge = []
    for name in sorted(clean):
        net = block.findNet(name)
        if not index_names <= leaves(net, memo) or len(leaves(net, memo)) < 6:
            continue
        for iterm in loads(net):
            outputs = [each.getNet().getName() for each in iterm.getInst().getITerms()
                       if each.isOutputSignal() and each.getNet() is not None]
            if any(output in nets and output not in clean for output in outputs):
                edge.append(net)
                break
    # Back through the repeaters that carry it, to the logic's own output
    roots = []
    for net in edge:
        while True:
            source = driver(net)
            if not source.getInst().getMaster().getName().startswith("sg13g2_buf"):
                break
            net = source.getInst().findITerm("A").getNet()
        roots.append(net)
    return roots


def constant_at(net, index):
    value = Simulation(index_values(index)).value(net)
    return 1 if value == MASK else 0 if value == 0 else None


# The lockstep comparator: one XOR a tile of its registered valid with its test bit,
# then an all-zero and an all-one gate over the four
test_bits = [pin_net(inst(f"lockstep_test\\[{tile}\\]"), "Q") for tile in range(4)]
compared = []
for net in test_bits:
    xors = [iterm.getInst() for iterm in loads(net) if iterm.getInst().getMaster().getName().startswith("sg13g2_xor2")]
    if len(xors) != 1:
        raise SystemExit(f"spares: {net.getName()} feeds {len(xors)} XORs, not 1")
    compared.append(pin_net(xors[0], "X"))
comparator_outputs = {}
for kind in ("sg13g2_nor4", "sg13g2_and4"):
    cells = {iterm.getInst().getName() for iterm in loads(compared[0]) if iterm.getInst().getMaster().getName().startswith(kind)}
    for net in compared[1:]:
        cells &= {iterm.getInst().getName() for iterm in loads(net)}
    if len(cells) != 1:
        raise SystemExit(f"spares: {len(cells)} {kind} gates over the four compared valids")
    comparator_outputs[kind] = pin_net(inst(cells.pop()), "Y" if kind == "sg13g2_nor4" else "X")


def chain_end(net):
    """The last net of the repeaters that carry a net on to its one logic load."""
    while len(loads(net)) == 1 and loads(net)[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
        net = pin_net(loads(net)[0].getInst(), "X")
    return net


def chain_start(net):
    """The logic output that a net carries through repeaters."""
    while driver(net).getInst().getMaster().getName().startswith("sg13g2_buf"):
        net = pin_net(driver(net).getInst(), "A")
    return net


# The start's nets that the change reads: the registered valids at their registers,
# the comparator's outputs, the test register's write enable, the word index decodes
# and the register region flag of the read logic
region_registers = chain_start(pin_net(loads(register_value(0)[0])[0].getInst(), "B1"))
taps = {
    "tile0_valid": pin_net(inst("u_sequencer.readout_valid"), "Q"),
    "tile1_valid": pin_net(inst("readout_valid\\[1\\]"), "Q"),
    "tile2_valid": pin_net(inst("readout_valid\\[2\\]"), "Q"),
    "tile3_valid": pin_net(inst("readout_valid\\[3\\]"), "Q"),
    "compared_zero": comparator_outputs["sg13g2_nor4"],
    "compared_one": comparator_outputs["sg13g2_and4"],
    "test_write_n": pin_net(driver(pin_net(inst("lockstep_test\\[0\\]"), "D")).getInst(), "A2"),
    "write_data4": pin_net(inst("access_write_data\\[4\\]"), "Q"),
    "sequencer_state2": pin_net(inst("u_sequencer.state\\[2\\]"), "Q"),
    "index0": decode({0}),
    "index15": decode({15}),
    "index_high0": decode({0, 1, 2, 3}),
    "index_low2": decode({2, 6, 10, 14}),
    "region_registers": region_registers,
}

# The read values, taken where the start's repeaters have carried them beside the
# read data registers' logic: bits 3 and 4 whole, bits 0 and 1 as the register
# value gated with the register region, inverted (the read logic's own form)
for bit in (3, 4):
    roots = register_value(bit)
    if len(roots) != 1:
        raise SystemExit(f"spares: read data bit {bit} has {len(roots)} register value nets")
    taps[f"value{bit}"] = chain_end(roots[0])
for bit in (0, 1):
    terms = register_value(bit)
    gates = {iterm.getInst().getName() for iterm in loads(terms[0])}
    for net in terms[1:]:
        gates &= {iterm.getInst().getName() for iterm in loads(net)}
    if len(terms) != 2 or len(gates) != 1:
        raise SystemExit(f"spares: read data bit {bit}: {len(terms)} terms into {len(gates)} gates")
    gated = pin_net(inst(gates.pop()), "Y")
    if chain_start(pin_net(driver(gated).getInst(), "B1")).getName() != region_registers.getName():
        raise SystemExit(f"spares: read data bit {bit} is not gated with the register region")
    taps[f"value{bit}"] = chain_end(gated)

# Polarity of the read values: STATUS bit 3 and LOCKSTEP_TEST bit 4 read 0 today,
# and bit 3 at LOCKSTEP_TEST is the test bit itself or its complement
probe = Simulation(index_values(15))
inverted = {}
for bit, new_word, test in ((3, 2, test_bits[3]), (4, 15, None)):
    net = taps[f"value{bit}"]
    level = constant_at(net, new_word)
    if level is None:
        raise SystemExit(f"spares: read data bit {bit} is not constant at word {new_word}")
    inverted[bit] = level == 1
    if test is not None and probe.value(net) != probe.value(test) ^ (MASK if inverted[bit] else 0):
        raise SystemExit(f"spares: read data bit {bit} is not LOCKSTEP_TEST bit 3 at word 15")
# Bits 0 and 1 at word 0 in the register region: the old ID bits, inverted
registers = Simulation({**index_values(0), region_registers.getName(): MASK})
for bit, old in ((0, 1), (1, 0)):
    if registers.value(taps[f"value{bit}"]) != (0 if old else MASK):
        raise SystemExit(f"spares: read data bit {bit} at ID is not the old ID bit {old}, inverted")
for bit in (0, 1, 3, 4):
    print(f"spares: read data bit {bit} on {taps['value' + str(bit)].getName()}" + (" inverted" if inverted.get(bit) else ""))

# The change, gate by gate, the read data first and the registers' inputs next,
# since the spares are taken in this order. Inputs name a tap, another gate, an old
# input that was cut ("old:<gate>"), or "low" (the spare's own low tie).
GATES = [
    # Read data: ID 0x4D410102, OUT_OF_STEP in STATUS, NO_STOP in LOCKSTEP_TEST
    ("id_read", "mux2", {"S": "index0", "A0": "low", "A1": "region_registers"}),
    ("value0", "xor2", {"A": "old:value0", "B": "id_read"}),
    ("value1", "xor2", {"A": "old:value1", "B": "id_read"}),
    ("status_read", "mux2", {"S": "index_high0", "A0": "low", "A1": "index_low2"}),
    ("value3", "mux2", {"S": "status_read", "A0": "old:value3", "A1": "out_of_step_read"}),
    ("value4", "mux2", {"S": "index15", "A0": "old:value4", "A1": "no_stop_read"}),
    # The stop aborts in every cycle outside DRAIN
    ("draining_n", "inv", {"A": "sequencer_state2"}),
    ("abort_n", "aoi21", {"A1": "stop", "A2": "draining_n", "B1": "old:abort"}),
    ("abort", "inv", {"A": "abort_n"}),
    # No SEARCH_DONE once stopped
    ("done_old_n", "inv", {"A": "old:done"}),
    ("done", "nor2", {"A": "done_old_n", "B": "stop"}),
    # Starts refused while out of step
    ("start_old_n", "inv", {"A": "old:start"}),
    ("start", "nor2", {"A": "start_old_n", "B": "out_of_step"}),
    ("rejected", "mux2", {"S": "old:start", "A0": "old:rejected", "A1": "out_of_step"}),
    # LOCKSTEP_ERROR also on a mismatch before the inversion
    ("lockstep_event_old_n", "inv", {"A": "old:lockstep_event"}),
    ("lockstep_event", "nand2", {"A": "valids_equal", "B": "lockstep_event_old_n"}),
    # The stop: the valids themselves, or the check after the inversion unless NO_STOP
    ("stop", "nand2", {"A": "valids_equal", "B": "not_stopped"}),
    ("out_of_step", "dff", {"D": "stop"}),
    ("not_stopped", "nor2", {"A": "out_of_step", "B": "check_stop"}),
    ("check_stop", "mux2", {"S": "no_stop", "A0": "check_error", "A1": "low"}),
    ("check_error", "nor2", {"A": "compared_zero", "B": "compared_one"}),
    ("valids_equal", "mux2", {"S": "differ23", "A0": "same", "A1": "low"}),
    ("same", "nor2", {"A": "differ01", "B": "differ13"}),
    ("differ01", "xor2", {"A": "tile0_valid", "B": "tile1_valid"}),
    ("differ13", "xor2", {"A": "tile1_valid", "B": "tile3_valid"}),
    ("differ23", "xor2", {"A": "tile2_valid", "B": "tile3_valid"}),
    # NO_STOP, written with LOCKSTEP_TEST. The write enable already drives eight
    # pins, so one of them moves to a copy that also serves NO_STOP.
    ("test_write_copy", "buf2", {"A": "test_write_n"}),
    ("no_stop_next", "mux2", {"S": "test_write_copy", "A0": "write_data4", "A1": "no_stop"}),
    ("no_stop", "dff", {"D": "no_stop_next"}),
]

# A read value held inverted takes the register's complement
for bit, register in ((3, "out_of_step"), (4, "no_stop")):
    if inverted[bit]:
        GATES.append((f"{register}_read", "inv", {"A": register}))
    else:
        GATES = [(name, kind, {pin: (register if source == f"{register}_read" else source) for pin, source in pins.items()})
                 for name, kind, pins in GATES]

# Input pins that the change moves onto a gate's output, by gate
moved = {
    "lockstep_event": [inst("irq_status\\[5\\]").findITerm("D")],
    "start": [inst("search_start").findITerm("D")],
    "rejected": [inst("start_rejected").findITerm("D")],
    "done": [inst("search_done").findITerm("D")],
    "abort": [inst("search_abort").findITerm("D")],
}
for name in ("value0", "value1", "value3", "value4"):
    moved[name] = loads(taps[name])
moved["test_write_copy"] = sorted(loads(taps["test_write_n"]), key=lambda iterm: iterm.getInst().getName())[:1]
old_nets = {name: pins[0].getNet() for name, pins in moved.items()}

# Planned layers: every net that the change touches is routed again whole, so each
# one must lie on the planned layers already
print("spares: start nets read or cut by the change")
print(f"  {'net':40s} {'pins':>4s}  layers")
for name, net in list(taps.items()) + [(f"old:{name}", net) for name, net in old_nets.items()]:
    print(f"  {net.getName():40s} {len(net.getITerms()):4d}  {' '.join(metal_layers(net))}  ({name})")
    outside = set(metal_layers(net)) - set(PLANNED_LAYERS)
    if outside:
        raise SystemExit(f"spares: {net.getName()} ({name}) has wires on {' '.join(sorted(outside))}, outside the plan")

# Spare groups and their free cells
KINDS = {"inv": ["inv1", "inv2"], "buf2": ["buf2"], "buf8": ["buf8"], "nand2": ["nand2"], "nor2": ["nor2"],
         "aoi21": ["aoi21"], "oai21": ["oai21"], "mux2": ["mux2"], "xor2": ["xor2"], "dff": ["dff0", "dff1"],
         "diode": ["diode"]}
OUTPUT_PIN = {"sg13g2_sdfrbpq_1": "Q", "sg13g2_buf_2": "X", "sg13g2_buf_8": "X", "sg13g2_mux2_1": "X", "sg13g2_xor2_1": "X"}
spares = {}
for instance in block.getInsts():
    match = re.match(r"^(spare_\w+?_\d+)_(\w+)$", instance.getName())
    if match:
        spares.setdefault(match.group(1), {})[match.group(2)] = instance
if not spares:
    raise SystemExit("spares: the start has no spare cells")


def is_free(instance):
    for iterm in instance.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getName() != "CLK":
            net = iterm.getNet()
            if net is None or driver(net) is None or not driver(net).getInst().getMaster().getName().startswith("sg13g2_tie"):
                return False
    return True


free = {group: {suffix: cell for suffix, cell in cells.items() if is_free(cell)} for group, cells in spares.items()}
print(f"spares: {sum(len(cells) for cells in free.values())} free spare cells in {len(free)} groups")


# The places each gate joins: its taps' drivers, the pins it takes over and the
# gates it meets, those already placed
def anchor(name, kind, pins, chosen):
    places = []
    for source in pins.values():
        if source in ("low", "high"):
            continue
        if source.startswith("old:"):
            places.append(centre(driver(old_nets[source[4:]]).getInst()))
        elif source in taps:
            places.append(centre(driver(taps[source]).getInst()))
        elif source in chosen:
            places.append(centre(chosen[source]))
    places += [centre(iterm.getInst()) for iterm in moved.get(name, [])]
    for other, _, other_pins in GATES:
        if name in other_pins.values() and other in chosen:
            places.append(centre(chosen[other]))
    if not places:
        return None
    return (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))


# A pin that leaves its tie net reroutes that net whole, so the tie nets it leaves
# must lie on the planned layers too
def ties_planned(cell, pins, kind):
    used = [pin for pin, source in pins.items() if source != "low"]
    if kind == "dff":
        used += ["RESET_B", "SCD", "SCE"]
    return all(set(metal_layers(cell.findITerm(pin).getNet())) <= set(PLANNED_LAYERS) for pin in used)


def choose(chosen):
    taken = set()
    result = {}
    for name, kind, pins in GATES:
        here = anchor(name, kind, pins, chosen)
        options = [(distance(here, centre(cell)) if here else 0, group, suffix, cell)
                   for group, cells in sorted(free.items()) for suffix, cell in sorted(cells.items())
                   if suffix in KINDS[kind] and cell.getName() not in taken and ties_planned(cell, pins, kind)]
        if not options:
            raise SystemExit(f"spares: no free {kind} left for {name}")
        _, _, _, cell = min(options, key=lambda option: option[:3])
        taken.add(cell.getName())
        result[name] = cell
        chosen = {**chosen, name: cell}
    return result


# Passes until no gate changes its spare: each pass sees every gate of the one
# before in place
chosen = choose({})
for _ in range(6):
    again = choose(chosen)
    if {name: cell.getName() for name, cell in again.items()} == {name: cell.getName() for name, cell in chosen.items()}:
        break
    chosen = again

# Core reset leaves: the nets below the core reset synchronizer that reach RESET_B pins
reset_root = pin_net(inst("search_abort"), "RESET_B")
while driver(reset_root).getInst().getMaster().getName().startswith("sg13g2_buf"):
    reset_root = driver(reset_root).getInst().findITerm("A").getNet()
reset_leaves = []
pending = [reset_root]
while pending:
    net = pending.pop()
    if any(iterm.getMTerm().getName() == "RESET_B" for iterm in loads(net)):
        reset_leaves.append(net)
    for iterm in loads(net):
        if iterm.getInst().getMaster().getName().startswith("sg13g2_buf"):
            pending.append(pin_net(iterm.getInst(), "X"))


def nearest_leaf(nets, here):
    usable = [net for net in nets if len(loads(net)) < MAX_FANOUT and set(metal_layers(net)) <= set(PLANNED_LAYERS)]
    if not usable:
        raise SystemExit("spares: no usable reset leaf")
    return min(usable, key=lambda net: min(distance(here, centre(iterm.getInst())) for iterm in loads(net)))


# Scan chains of the start, as stitched
chains = []
for line in Path(os.environ["ECO_CHAINS"]).read_text().splitlines():
    if line.startswith("chain"):
        chains.append([line, []])
    elif line.strip():
        chains[-1][1].append(line.strip())


def chain_successor(register_name, taken):
    """The clk chain cell nearest to a register, ahead of which it joins the chain."""
    here = centre(inst(register_name))
    options = []
    for header, cells in chains:
        if " clock clk " not in header + " ":
            continue
        for position, cell in enumerate(cells):
            enable = inst(cell).findITerm("SCE").getNet()
            if cell in taken or len(loads(enable)) >= MAX_FANOUT or not set(metal_layers(enable)) <= set(PLANNED_LAYERS) \
                    or not set(metal_layers(inst(cell).findITerm("SCD").getNet())) <= set(PLANNED_LAYERS):
                continue
            options.append((distance(here, centre(inst(cell))), cell, header, position))
    if not options:
        raise SystemExit("spares: no clk chain to join")
    return min(options)


# The plan
print("spares: gates of the change")
for name, kind, pins in GATES:
    cell = chosen[name]
    here = anchor(name, kind, pins, chosen)
    x, y = centre(cell)
    print(f"  {name:22s} {kind:6s} {cell.getName():28s} at {x:7.1f} {y:6.1f}, {distance(here, (x, y)):6.1f} um from its pins")

# ECO_PLAN_ONLY stops here, with the plan printed and the database untouched
if os.environ.get("ECO_PLAN_ONLY"):
    raise SystemExit(0)

# Nets whose pins change, with their kind and metal layers before
touched = {}


def touch(net, kind):
    touched.setdefault(net.getName(), [net, kind, metal_layers(net)])


def connect(iterm, net):
    # ODB connects no pin of a dont_touch cell, and the spare gates are dont_touch
    cell = iterm.getInst()
    kept = cell.isDoNotTouch()
    cell.setDoNotTouch(False)
    before = iterm.getNet()
    if before is not None:
        tie = driver(before) is not None and driver(before).getInst().getMaster().getName().startswith("sg13g2_tie")
        touch(before, "tie" if tie else "cut")
        iterm.disconnect()
    iterm.connect(net)
    cell.setDoNotTouch(kept)
    touch(net, "tap")


def wire_signature(net):
    if net.getWire() is None:
        return ()
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            name = (box.getTechVia() or box.getVia()).getName() if box.isVia() else shape.layer.getName()
            shapes.append((name, box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return tuple(sorted(shapes))


# Wires of every other net, to find those that the router moves
free_wires = {net.getName(): (wire_signature(net), metal_layers(net)) for net in block.getNets()
              if not net.isSpecial() and net.getWire() is not None}
# The grid keeps the routing stage's layers, and the layers above the plan get no
# capacity for new routes
tcl("set_routing_layers -signal Metal2-TopMetal1 -clock Metal2-TopMetal1")
for layer, adjustment in (("Metal2", 0.5), ("Metal3", 0.4), ("Metal4", 0.15), ("Metal5", 0.15), ("TopMetal1", 0.15)):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment if layer in PLANNED_LAYERS else 1.0}")
tcl("global_route -start_incremental")

# Outputs first, so that every gate's input can be found
outputs = {}
for name, kind, pins in GATES:
    cell = chosen[name]
    net = odb.dbNet_create(block, f"eco_{name}")
    pin = OUTPUT_PIN.get(cell.getMaster().getName(), "Y")
    kept = cell.isDoNotTouch()
    cell.setDoNotTouch(False)
    cell.findITerm(pin).connect(net)
    cell.setDoNotTouch(kept)
    outputs[name] = net
    touch(net, "new")

for name, kind, pins in GATES:
    cell = chosen[name]
    for pin, source in pins.items():
        if source == "low":
            tie = driver(cell.findITerm(pin).getNet()).getInst().getMaster().getName()
            if tie != "sg13g2_tielo":
                raise SystemExit(f"spares: {cell.getName()}/{pin} is on {tie}, not a low tie")
            continue
        if source.startswith("old:"):
            net = old_nets[source[4:]]
        else:
            net = taps.get(source) or outputs[source]
        connect(cell.findITerm(pin), net)
    for iterm in moved.get(name, []):
        connect(iterm, outputs[name])

# Registers: the core reset, and a place on a clk chain
chain_records = []
taken = set()
for name, kind, pins in GATES:
    if kind != "dff":
        continue
    cell = chosen[name]
    connect(cell.findITerm("RESET_B"), nearest_leaf(reset_leaves, centre(cell)))
    _, successor, header, position = chain_successor(cell.getName(), taken)
    taken.add(successor)
    following = inst(successor)
    scan_in = following.findITerm("SCD").getNet()
    connect(cell.findITerm("SCD"), scan_in)
    connect(cell.findITerm("SCE"), following.findITerm("SCE").getNet())
    connect(following.findITerm("SCD"), outputs[name])
    chain_records.append((header, position, cell.getName()))

# Fanout of every net the change reads or drives
for net_name, (net, kind, _) in sorted(touched.items()):
    if len(loads(net)) > MAX_FANOUT and not (driver(net) and driver(net).getInst().getMaster().getName().startswith("sg13g2_tie")):
        raise SystemExit(f"spares: {net_name} now drives {len(loads(net))} pins, over {MAX_FANOUT}")


# New global routes for the touched nets around every wire that stays, and the
# detailed route on the planned layers
def route(nets):
    for net in nets:
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
    print(f"spares: {len(nets)} nets to route")
    tcl(f"global_route -end_incremental -congestion_report_file {reports}/congestion_eco.rpt")
    tcl(f"detailed_route -droute_end_iter 30 -output_drc {reports}/eco_drc.rpt "
        f"-output_maze {build}/logs/eco_maze.log -verbose 1")
    violations = (reports / "eco_drc.rpt").read_text().count("violation type")
    if violations:
        raise SystemExit(f"spares: {violations} routing violations left ({reports}/eco_drc.rpt)")


route([net for net, _, _ in touched.values()])

# Antennas: a group's diode on each net that breaks the rule, and the net routed again
used = {cell.getName() for cell in chosen.values()}
for round_number in range(4):
    tcl(f"check_antennas -report_file {reports}/eco_antennas.rpt")
    report = (reports / "eco_antennas.rpt").read_text()
    violating = sorted(set(re.findall(r"^\s*Net:?\s+(\S+)", report, re.M)))
    if not violating:
        break
    if round_number == 3:
        raise SystemExit(f"spares: antenna violations remain on {' '.join(violating)}")
    tcl("global_route -start_incremental")
    again = []
    for net_name in violating:
        net = block.findNet(net_name)
        if net_name not in touched:
            touch(net, "neighbour")
        here = net_place(net)
        options = [(distance(here, centre(cells["diode"])), group) for group, cells in sorted(free.items())
                   if "diode" in cells and cells["diode"].getName() not in used]
        if not options:
            raise SystemExit(f"spares: no free diode for {net_name}")
        diode = free[min(options)[1]]["diode"]
        used.add(diode.getName())
        chosen[f"antenna_{net_name}"] = diode
        tie = diode.findITerm("A").getNet()
        connect(diode.findITerm("A"), net)
        again += [net, tie] if tie is not None else [net]
        print(f"spares: {diode.getName()} on {net_name}")
    route(again)

# Nets that the router moved besides the touched ones, on the planned layers
for name, (signature, before) in free_wires.items():
    net = block.findNet(name)
    if name not in touched and wire_signature(net) != signature:
        touched[name] = [net, "moved", before]
tcl("global_connect")
if tcl("design_is_routed") != "1":
    raise SystemExit("spares: nets remain unrouted")

# Records: spares used, nets touched with their layers before and after, chains
with open(reports / "eco_spares.txt", "w") as handle:
    for name, cell in chosen.items():
        handle.write(f"{cell.getName()} {cell.getMaster().getName()} {name}\n")
with open(reports / "eco_nets.txt", "w") as handle:
    for net_name, (net, kind, before) in sorted(touched.items()):
        handle.write(f"{net_name} {kind} {','.join(before) or '-'} {','.join(metal_layers(net)) or '-'}\n")
changed_layers = set()
for net_name, (net, kind, before) in touched.items():
    changed_layers |= set(before) | layers(net)
print("spares: layers rewired:", " ".join(sorted(changed_layers)))
for header, position, cell_name in sorted(chain_records, key=lambda record: -record[1]):
    for chain in chains:
        if chain[0] == header:
            chain[1].insert(position, cell_name)
with open(reports / "scan_chains.txt", "w") as handle:
    for header, cells in chains:
        words = header.split()
        words[-1] = str(len(cells))
        handle.write(" ".join(words) + "\n")
        for cell in cells:
            handle.write(f"  {cell}\n")

tcl(f"write_db {build}/6_eco.odb")
