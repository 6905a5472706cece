# Antenna data for the hand-off LEF
#
# write_abstract_lef writes no antenna data, so an SoC's antenna check
# would see no gate behind the block's input pins and no diffusion behind
# its outputs. This script adds to each signal pin of the LEF, from the
# routed database:
#   ANTENNAPARTIALMETALAREA per metal layer: the pin's shapes and the
#     routed wires of its net inside the block (vias' cut areas are not given)
#   ANTENNADIFFAREA: the diffusion of the cells' pins on the net (drivers
#     and antenna diodes), from the kit's LEF
#   ANTENNAMODEL OXIDE1 and ANTENNAGATEAREA: the gate area of the cells'
#     input pins on the net, from the kit's LEF
# It then reads the LEF back into OpenROAD and fails unless every pin
# carries the gate and diffusion areas written, every input pin has a gate
# area and every output pin a diffusion area. This OpenROAD has no getter
# for a pin's partial metal area, so those lines are not read back.
#
# Run with openroad -python; LEF_DB names the routed database and LEF_FILE
# the LEF to complete in place.

import os
import re
import sys

import odb
from openroad import Design, Tech


def fail(message):
    print(f"lef_antenna: FAIL {message}")
    sys.exit(1)


database = os.environ.get("LEF_DB", "")
lef_path = os.environ.get("LEF_FILE", "")
for path in (database, lef_path):
    if not os.path.isfile(path):
        fail(f"cannot read '{path}'")

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
area_unit = float(units * units)


def box_area(box):
    return box.getDX() * box.getDY() / area_unit


# Measure each signal pin
figures = {}
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            for area, _layer in mterm.getDefaultAntennaModel().getGateArea():
                gate += area
        for area, _layer in mterm.getDiffArea():
            diffusion += area
    metal = {}
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            name = box.getTechLayer().getName()
            metal[name] = metal.get(name, 0.0) + box_area(box)
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        piece = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(piece):
                shape = piece.shape
                if shape.isVia():
                    continue
                name = shape.getTechLayer().getName()
                metal[name] = metal.get(name, 0.0) + box_area(shape)
    figures[bterm.getName()] = {
        "direction": bterm.getIoType(),
        "gate": round(gate, 4),
        "diffusion": round(diffusion, 4),
        "metal": {name: round(area, 4) for name, area in sorted(metal.items())},
    }

# Insert the data after each signal pin's USE line
with open(lef_path) as source:
    lines = source.read().split("\n")
if any("ANTENNA" in line for line in lines):
    fail(f"{lef_path} already carries antenna data")
output = []
pin = None
written = set()
for line in lines:
    output.append(line)
    match = re.match(r"^  PIN (\S+)$", line)
    if match:
        pin = match.group(1)
        continue
    if pin is not None and re.match(r"^    USE SIGNAL ;$", line):
        if pin not in figures:
            fail(f"LEF pin {pin} is no signal port of the database")
        data = figures[pin]
        for name, area in data["metal"].items():
            output.append(f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {name} ;")
        if data["diffusion"] > 0:
            output.append(f"    ANTENNADIFFAREA {data['diffusion']:.4f} ;")
        if data["gate"] > 0:
            output.append("    ANTENNAMODEL OXIDE1 ;")
            output.append(f"    ANTENNAGATEAREA {data['gate']:.4f} ;")
        written.add(pin)
        pin = None
missing = sorted(set(figures) - written)
if missing:
    fail(f"{len(missing)} signal ports have no SIGNAL pin in the LEF, the first {missing[0]}")
with open(lef_path, "w") as target:
    target.write("\n".join(output))

# Read the LEF back and compare
library = odb.read_lef(block.getDataBase(), lef_path)
if library is None:
    fail(f"OpenROAD cannot read {lef_path}")
master = library.findMaster("dalby_spc")
if master is None:
    fail(f"{lef_path} has no macro dalby_spc")
errors = []
for name, data in figures.items():
    mterm = master.findMTerm(name)
    if mterm is None:
        errors.append(f"{name}: no pin")
        continue
    gate = 0.0
    if mterm.hasDefaultAntennaModel():
        gate = sum(area for area, _layer in mterm.getDefaultAntennaModel().getGateArea())
    diffusion = sum(area for area, _layer in mterm.getDiffArea())
    if abs(gate - data["gate"]) > 1e-4 or abs(diffusion - data["diffusion"]) > 1e-4:
        errors.append(f"{name}: gate {gate} and diffusion {diffusion} read back, {data['gate']} and {data['diffusion']} written")
    if data["direction"] == "INPUT" and data["gate"] <= 0:
        errors.append(f"{name}: input with no gate area")
    if data["direction"] == "OUTPUT" and data["diffusion"] <= 0:
        errors.append(f"{name}: output with no diffusion area")
if errors:
    for error in errors[:10]:
        print(f"lef_antenna: {error}")
    fail(f"{len(errors)} pins disagree or lack data")
inputs = [d for d in figures.values() if d["direction"] == "INPUT"]
outputs = [d for d in figures.values() if d["direction"] == "OUTPUT"]
print(f"lef_antenna: PASS {len(figures)} signal pins in {lef_path}: "
      f"{len(inputs)} inputs with gate area {min(d['gate'] for d in inputs):.4f} to {max(d['gate'] for d in inputs):.4f} um2, "
      f"{len(outputs)} outputs with diffusion area {min(d['diffusion'] for d in outputs):.4f} to {max(d['diffusion'] for d in outputs):.4f} um2, "
      f"largest partial metal area {max(max(d['metal'].values(), default=0) for d in figures.values()):.1f} um2; gate and diffusion areas read back equal")
