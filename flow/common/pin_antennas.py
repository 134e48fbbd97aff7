# Antenna figures on the pins of a level's abstract, from the level's database
# Run as: openroad -python -no_init -exit pin_antennas.py DATABASE LEF OUTPUT
import math
import os
import re
import sys

import odb

database_path, lef_path, output_path = sys.argv[1:]
if os.path.exists(output_path):
    os.remove(output_path)
for path in (database_path, lef_path):
    if not os.path.isfile(path):
        print(f"pin antennas: {path} is missing")
        sys.exit(1)

database = odb.dbDatabase.create()
odb.read_db(database, database_path)
block = database.getChip().getBlock()
errors = []

# Antenna model
# The kit's rules and every figure of its cells and SRAMs are in the default model,
# OXIDE1, and that is the only model these figures are written in.
layers = list(database.getTech().getLayers())
if not any(layer.hasDefaultAntennaRule() for layer in layers):
    errors.append("the technology has no antenna rules")
for layer in layers:
    if layer.hasOxide2AntennaRule():
        errors.append(f"layer {layer.getName()} has a second antenna model")


def gate_area(mterm):
    if mterm.hasOxide2AntennaModel():
        errors.append(f"{mterm.getMaster().getName()}/{mterm.getName()} has a second antenna model")
    if not mterm.hasDefaultAntennaModel():
        return 0.0
    return max((area for area, _ in mterm.getDefaultAntennaModel().getGateArea()), default=0.0)


def diffusion_area(mterm):
    return max((area for area, _ in mterm.getDiffArea()), default=0.0)


# Figures by pin
figures = {}
supply = []
unconnected = []
for bterm in block.getBTerms():
    name = bterm.getName()
    if bterm.getSigType() in ("POWER", "GROUND"):
        supply.append(name)
        continue

    net = bterm.getNet()
    if net is None:
        errors.append(f"{name}: no net")
        continue
    if not any(bpin.getBoxes() for bpin in bterm.getBPins()):
        errors.append(f"{name}: no shape")
    direction = bterm.getIoType()
    if direction not in ("INPUT", "OUTPUT"):
        errors.append(f"{name}: direction {direction}")
        continue
    others = [other.getName() for other in net.getBTerms() if other.getName() != name]
    if others:
        errors.append(f"{name}: net {net.getName()} also reaches pin {', '.join(others)}")
        continue

    gate = 0.0
    diffusion = 0.0
    drivers = 0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        where = f"{iterm.getInst().getName()}/{mterm.getName()} ({mterm.getMaster().getName()})"
        if mterm.getSigType() in ("POWER", "GROUND"):
            errors.append(f"{name}: reaches supply pin {where}")
        elif mterm.getIoType() == "INPUT":
            pin_gate = gate_area(mterm)
            pin_diffusion = diffusion_area(mterm)
            if pin_gate == 0.0 and pin_diffusion == 0.0:
                errors.append(f"{name}: {where} has no antenna figure")
            gate += pin_gate
            diffusion += pin_diffusion
        elif mterm.getIoType() == "OUTPUT":
            if diffusion_area(mterm) == 0.0:
                errors.append(f"{name}: driver {where} has no ANTENNADIFFAREA")
            diffusion += diffusion_area(mterm)
            drivers += 1
        else:
            errors.append(f"{name}: {where} is {mterm.getIoType()}")

    if direction == "OUTPUT" and drivers != 1:
        errors.append(f"{name}: {drivers} drivers on net {net.getName()}")
    if direction == "INPUT" and drivers:
        errors.append(f"{name}: input driven inside the level, on net {net.getName()}")
    if direction == "INPUT" and gate == 0.0:
        if net.getITerms():
            errors.append(f"{name}: reaches no gate")
        else:
            unconnected.append(name)
        continue
    figures[name] = (direction, gate, diffusion)

# Pin groups of the abstract
with open(lef_path) as lef:
    text = lef.read()
groups = list(re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.MULTILINE | re.DOTALL))
lef_names = [group.group(1) for group in groups]
database_names = [bterm.getName() for bterm in block.getBTerms()]
for name in sorted(set(lef_names) - set(database_names)):
    errors.append(f"{lef_path}: pin {name} is not in the database")
for name in sorted(set(database_names) - set(lef_names)):
    errors.append(f"{lef_path}: no pin group for {name}")
for name in sorted({name for name in lef_names if lef_names.count(name) > 1}):
    errors.append(f"{lef_path}: pin {name} appears more than once")
if len(re.findall(r"^  PIN ", text, re.MULTILINE)) != len(groups):
    errors.append(f"{lef_path}: a PIN line without its END")
if re.search(r"^\s*ANTENNA", text, re.MULTILINE):
    errors.append(f"{lef_path}: already carries antenna statements")
directions = {bterm.getName(): bterm.getIoType() for bterm in block.getBTerms()}
for group in groups:
    direction = re.search(r"^    DIRECTION (\w+) ;", group.group(0), re.MULTILINE)
    if direction is None or direction.group(1) != directions.get(group.group(1), direction.group(1)):
        errors.append(f"{lef_path}: pin {group.group(1)} has a direction other than the database's")


# Values are rounded down, which leaves the chip's check on the safe side for both
# gate and diffusion area.
def area(value):
    return f"{math.floor(value * 1e5 + 1e-6) / 1e5:.5f}".rstrip("0").rstrip(".")


pieces = []
position = 0
for group in groups:
    name = group.group(1)
    if name not in figures:
        continue
    port = text.find("\n    PORT\n", group.start(), group.end())
    if port < 0:
        errors.append(f"{lef_path}: pin {name} has no PORT")
        continue
    _, gate, diffusion = figures[name]
    statements = ""
    if diffusion > 0.0:
        statements += f"    ANTENNADIFFAREA {area(diffusion)} ;\n"
    if gate > 0.0:
        statements += f"    ANTENNAMODEL OXIDE1 ;\n      ANTENNAGATEAREA {area(gate)} ;\n"
    pieces.append(text[position:port + 1])
    pieces.append(statements)
    position = port + 1
pieces.append(text[position:])

if errors:
    for error in errors:
        print(f"pin antennas: {error}")
    print(f"pin antennas: {len(errors)} errors, no abstract written")
    sys.exit(1)

with open(output_path, "w") as output:
    output.write("".join(pieces))

# Summary
inputs = [figure for figure in figures.values() if figure[0] == "INPUT"]
outputs = [figure for figure in figures.values() if figure[0] == "OUTPUT"]
print(f"pin antennas: {len(lef_names)} pins in {lef_path}, each matched to one in {database_path}")
print(f"pin antennas: {len(inputs)} input pins with ANTENNAGATEAREA, "
      f"{sum(1 for figure in inputs if figure[2] > 0.0)} of them also with ANTENNADIFFAREA "
      f"from a diode on the net")
print(f"pin antennas: {len(outputs)} output pins with ANTENNADIFFAREA, "
      f"{sum(1 for figure in outputs if figure[1] > 0.0)} of them also with ANTENNAGATEAREA")
print(f"pin antennas: {len(supply)} supply pins without figures ({' '.join(supply)})")
print(f"pin antennas: {len(unconnected)} input pins without figures, their nets reach no cell"
      + (f" ({' '.join(unconnected)})" if unconnected else ""))
print(f"pin antennas: wrote {output_path}")
