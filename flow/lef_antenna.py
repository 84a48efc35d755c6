# Antenna figures of the block's signal pins, added to its abstract LEF
# (openroad -python, from the project's root)
import os
import re

import odb
from openroad import Design, Tech

flow_dir = os.environ.get("FLOW_DIR", "build/flow")
lef_file = f"{flow_dir}/views/tridacna_dsk.lef"

tech = Tech()
design = Design(tech)
design.readDb(f"{flow_dir}/final.odb")
block = design.getBlock()
units = block.getDbUnitsPerMicron()


def metal_areas(net):
    areas = {}
    wire = net.getWire()
    if wire is None:
        return areas
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            areas[layer] = areas.get(layer, 0.0) + shape.getBox().area() / units**2
    return areas


def antenna_lines(bterm):
    net = bterm.getNet()
    if net is None:
        raise SystemExit(f"lef_antenna: pin {bterm.getName()} has no net")
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        diffusion += sum(area for area, _ in mterm.getDiffArea())
        model = mterm.getDefaultAntennaModel()
        if model is not None and mterm.getIoType() == "INPUT":
            gate += sum(area for area, _ in model.getGateArea())
    lines = [f"    ANTENNAPARTIALMETALAREA {area:.4f} LAYER {layer} ;"
             for layer, area in sorted(metal_areas(net).items())]
    if diffusion > 0:
        lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
    if gate > 0:
        lines.append("    ANTENNAMODEL OXIDE1 ;")
        lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
    if gate == 0 and diffusion == 0:
        raise SystemExit(f"lef_antenna: pin {bterm.getName()} meets neither a gate nor a diffusion")
    return lines


with open(lef_file) as stream:
    text = stream.read()

added = 0
for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    name = bterm.getName()
    pattern = re.compile(r"(  PIN " + re.escape(name) + r"\n(?:    .*\n)*?    USE SIGNAL ;\n)")
    text, count = pattern.subn(lambda match: match.group(1) + "\n".join(antenna_lines(bterm)) + "\n", text, count=1)
    if count != 1:
        raise SystemExit(f"lef_antenna: no PIN {name} in {lef_file}")
    added += 1

with open(lef_file + ".tmp", "w") as stream:
    stream.write(text)
os.replace(lef_file + ".tmp", lef_file)
print(f"lef_antenna: antenna figures on {added} pins")
