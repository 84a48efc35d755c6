#!/usr/bin/env python3
"""Hand-off views of tridacna_dsk against what the SoC needs."""

import argparse
import fnmatch
import hashlib
import os
import pathlib
import re
import sys
import tkinter

import klayout.db as db

TOP = "tridacna_dsk"
BLOCK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
CORNER_VOLTAGE = {"slow": 1.08, "fast": 1.32}
SPEF_SCALE = {"slow": "1.12", "fast": "0.88"}
MODE_PERIOD = {"func": 7.143, "shift": 40.0}

failures = []


def check(name, faults):
    faults = list(faults)
    if faults:
        failures.append(name)
        print(f"FAIL {name}: {len(faults)} faults, such as {faults[0]}")
        for fault in faults[1:10]:
            print(f"     {fault}")
    else:
        print(f"PASS {name}")


def read(path):
    if not path.is_file():
        sys.exit(f"check_views: {path} does not exist")
    return path.read_text()


def settings():
    tcl = tkinter.Tcl()
    tcl.eval("source flow/settings.tcl")
    values = {}
    for name in ("die_area", "core_area", "sram_cells", "clock_pin_x", "south_pin_span", "west_pin_span",
                 "east_pin_span", "horizontal_pin_layer", "vertical_pin_layers"):
        values[name] = tcl.eval(f"set {name}").split()
    values["pin_groups"] = {edge: tcl.eval(f"dict get $pin_groups {edge}").split()
                            for edge in tcl.eval("dict keys $pin_groups").split()}
    return values


def gds_layers(names):
    numbers = {}
    for line in read(pathlib.Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/sg13g2.map").splitlines():
        fields = line.split()
        if len(fields) >= 4 and fields[0] in names:
            numbers.setdefault(fields[0], set()).add(int(fields[2]))
    if set(numbers) != set(names):
        sys.exit(f"check_views: the layer map lacks {sorted(set(names) - set(numbers))}")
    return numbers


def netlist_ports(text):
    header = re.search(r"module\s+" + TOP + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("check_views: the netlist has no module " + TOP)
    names = [name.strip() for name in header.group(1).split(",")]
    widths = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                                 text, re.M):
        widths[name] = (direction, msb, lsb)
    ports = {}
    for name in names:
        direction, msb, lsb = widths[name]
        if msb:
            for bit in range(int(lsb), int(msb) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def check_netlists(views, values):
    timing = read(views / f"{TOP}.v")
    power = read(views / f"{TOP}_power.v")
    ports = netlist_ports(timing)
    power_ports = netlist_ports(power)
    fillers = re.compile(r"^\s*sg13g2_(fill|decap)\w*\s", re.M)
    faults = []
    if {"VDD", "VSS"} & set(ports):
        faults.append("the timing netlist has supply ports")
    if power_ports.get("VDD") != "inout" or power_ports.get("VSS") != "inout":
        faults.append("the LVS netlist has no VDD and VSS ports")
    if set(power_ports) - {"VDD", "VSS"} != set(ports):
        faults.append("the two netlists have different ports")
    for label, text in (("timing", timing), ("LVS", power)):
        if fillers.search(text):
            faults.append(f"the {label} netlist holds filler cells")
        for cell in values["sram_cells"]:
            if not re.search(r"^\s*" + cell + r"\s", text, re.M):
                faults.append(f"the {label} netlist has no {cell}")
    instances = len(re.findall(r"^\s*sg13g2_\w+\s+\S+\s*\(", power, re.M))
    supplied = len(re.findall(r"\.VDD\(VDD\)", power))
    if supplied < instances:
        faults.append(f"{instances - supplied} of {instances} cells in the LVS netlist miss their VDD")
    check("netlists", faults)
    return ports


def lef_pins(text):
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.S | re.M):
        rects = []
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n)+)", body):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                rects.append((layer, *map(float, rect)))
        use = re.search(r"USE (\w+) ;", body)
        direction = re.search(r"DIRECTION (\w+) ;", body)
        pins[name] = {
            "use": use.group(1) if use else "", "direction": direction.group(1) if direction else "",
            "rects": rects, "metal": re.findall(r"ANTENNAPARTIALMETALAREA ([\d.]+) LAYER", body),
            "gate": re.findall(r"ANTENNAGATEAREA ([\d.]+)", body),
            "diffusion": re.findall(r"ANTENNADIFFAREA ([\d.]+)", body)}
    return pins


def check_lef(views, values, ports):
    text = read(views / f"{TOP}.lef")
    die = [float(value) for value in values["die_area"]]
    core = [float(value) for value in values["core_area"]]
    width, height = die[2] - die[0], die[3] - die[1]
    faults = []
    size = re.search(r"SIZE ([\d.]+) BY ([\d.]+) ;", text)
    if not re.search(r"MACRO " + TOP + r"\n\s+FOREIGN " + TOP + r" 0 0 ;\n\s+CLASS BLOCK ;", text):
        faults.append("no MACRO of CLASS BLOCK with its FOREIGN at the origin")
    if not size or (float(size.group(1)), float(size.group(2))) != (width, height):
        faults.append(f"SIZE is not {width:g} BY {height:g}")

    pins = lef_pins(text)
    signals = {name for name, pin in pins.items() if pin["use"] == "SIGNAL"}
    if signals != set(ports):
        faults.append(f"signal pins differ from the netlist's ports: {sorted(signals ^ set(ports))[:3]}")

    edges = {}
    for edge, patterns in values["pin_groups"].items():
        for name in signals:
            if any(fnmatch.fnmatchcase(re.sub(r"\[\d+\]$", "", name), pattern) for pattern in patterns):
                edges[name] = edge
    edges["core_clk"] = "south"
    spans = {"south": values["south_pin_span"], "west": values["west_pin_span"], "east": values["east_pin_span"]}
    for name in sorted(signals):
        pin = pins[name]
        edge = edges.get(name)
        if edge is None:
            faults.append(f"{name} belongs to no pin group")
            continue
        layers = values["vertical_pin_layers"] if edge == "south" else values["horizontal_pin_layer"]
        low, high = (float(value) for value in spans[edge])
        if name == "core_clk":
            low = high = float(values["clock_pin_x"][0])
        placed = False
        for layer, x1, y1, x2, y2 in pin["rects"]:
            touches = {"south": y1 == die[1], "west": x1 == die[0], "east": x2 == die[2]}[edge]
            along = (x1 + x2) / 2 if edge == "south" else (y1 + y2) / 2
            if touches and layer in layers and low - 0.5 <= along <= high + 0.5:
                placed = True
        if not placed:
            faults.append(f"{name} is not on the {edge} edge within {low:g} to {high:g} um on {'/'.join(layers)}")
        if not pin["metal"]:
            faults.append(f"{name} has no ANTENNAPARTIALMETALAREA")
        if pin["direction"] == "INPUT" and not pin["gate"]:
            faults.append(f"{name} has no ANTENNAGATEAREA")
        if pin["direction"] == "OUTPUT" and not pin["diffusion"]:
            faults.append(f"{name} has no ANTENNADIFFAREA")

    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(name)
        if not pin or pin["use"] != use or not pin["rects"]:
            faults.append(f"no {name} pin of USE {use}")
        elif {rect[0] for rect in pin["rects"]} != {"TopMetal1"}:
            faults.append(f"{name} has shapes off TopMetal1: {sorted({rect[0] for rect in pin['rects']})}")

    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.S | re.M)
    covered = {}
    if obstruction:
        for layer, shapes in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]*;\n)+)", obstruction.group(1)):
            for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", shapes):
                covered.setdefault(layer, []).append(tuple(map(float, rect)))
    for layer in BLOCK_LAYERS:
        if not any(x1 <= core[0] and y1 <= core[1] and x2 >= core[2] and y2 >= core[3]
                   for x1, y1, x2, y2 in covered.get(layer, [])):
            faults.append(f"no obstruction over the core on {layer}")
    if re.search(r"LAYER TopMetal2 ;", text):
        faults.append("the LEF has shapes on TopMetal2")
    check("lef", faults)

    # pins count as covered too, for the layout check
    for pin in pins.values():
        for layer, *rect in pin["rects"]:
            covered.setdefault(layer, []).append(tuple(rect))
    return covered


def check_gds(views, values, covered):
    gds = views / f"{TOP}.gds"
    if not gds.is_file():
        sys.exit(f"check_views: {gds} does not exist")
    layout = db.Layout()
    layout.read(str(gds))
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [TOP]:
        faults.append(f"top cells {tops}, not {TOP}")
        check("gds", faults)
        return
    top = layout.top_cell()
    die = [float(value) for value in values["die_area"]]
    box = top.dbbox()
    if [box.left, box.bottom, box.right, box.top] != die:
        faults.append(f"extent {box}, not the outline {die}")

    netlist = read(views / f"{TOP}.v")
    for name in values["sram_cells"]:
        cell = layout.cell(name)
        expected = len(re.findall(r"^\s*" + name + r"\s", netlist, re.M))
        if cell is None:
            faults.append(f"no cell {name}")
            continue
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        if placed != expected:
            faults.append(f"{name} placed {placed} times, the netlist has {expected}")
        shapes = sum(1 for layer in layout.layer_indexes() for _ in cell.begin_shapes_rec(layer))
        if shapes < 10000:
            faults.append(f"{name} holds {shapes} shapes, too few for the kit's layout")

    numbers = gds_layers(BLOCK_LAYERS + ["TopMetal2", "TopVia2"])
    forbidden = numbers["TopMetal2"] | numbers["TopVia2"]
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        count = sum(1 for _ in top.begin_shapes_rec(index))
        if info.layer in forbidden and count:
            faults.append(f"{count} shapes on layer {info.layer}/{info.datatype}, which belongs to the SoC")
        # Every shape of the block's layers must lie under the LEF's
        # obstructions and pins of that layer, taken as their hull.
        for layer in BLOCK_LAYERS:
            if info.layer not in numbers[layer] or not count:
                continue
            extent = top.dbbox_per_layer(index)
            rects = covered.get(layer, [])
            if not rects or not (min(rect[0] for rect in rects) <= extent.left
                                 and min(rect[1] for rect in rects) <= extent.bottom
                                 and max(rect[2] for rect in rects) >= extent.right
                                 and max(rect[3] for rect in rects) >= extent.top):
                faults.append(f"{layer} shapes reach {extent}, beyond the LEF's obstructions and pins")
    check("gds", faults)


def check_liberty(views, values, ports):
    die = [float(value) for value in values["die_area"]]
    for corner, voltage in CORNER_VOLTAGE.items():
        text = read(views / f"{TOP}_{corner}.lib")
        faults = []
        if not re.search(r"library \(" + TOP + "_" + corner + r"\)", text):
            faults.append(f"the library is not {TOP}_{corner}")
        nominal = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not nominal or float(nominal.group(1)) != voltage:
            faults.append(f"nominal voltage is not {voltage} V")
        area = re.search(r"^\s*area : ([\d.]+);", text, re.M)
        if not area or float(area.group(1)) != (die[2] - die[0]) * (die[3] - die[1]):
            faults.append("the cell area is not the outline")
        for name, kind in (("VDD", "primary_power"), ("VSS", "primary_ground")):
            if not re.search(r'pg_pin\("' + name + r'"\) \{\s*voltage_name : ' + name + r";\s*pg_type : " + kind, text):
                faults.append(f"no pg_pin {name}")
        groups = dict(re.findall(r'\n    pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S))
        for port, direction in sorted(ports.items()):
            body = groups.get(port)
            if body is None:
                faults.append(f"no pin {port}")
                continue
            kinds = set(re.findall(r"timing_type : (\w+);", body))
            if port in ("core_clk", "ring_clk"):
                wanted = {"min_clock_tree_path", "max_clock_tree_path"}
            elif direction == "output":
                wanted = {"rising_edge"}
            else:
                wanted = {"setup_rising"}
            if not wanted <= kinds:
                faults.append(f"{port} has no {' or '.join(sorted(wanted - kinds))} arc")
        check(f"liberty {corner}", faults)


def check_spef(views):
    bodies = set()
    for corner, scale in SPEF_SCALE.items():
        path = views / f"{TOP}_{corner}.spef"
        if not path.is_file():
            sys.exit(f"check_views: {path} does not exist")
        faults = []
        digest = hashlib.sha256()
        header = {}
        with path.open("rb") as stream:
            for number, line in enumerate(stream):
                if number < 20 and line.startswith(b"*") and not line.startswith(b"*NAME_MAP"):
                    key, _, value = line.decode().strip().partition(" ")
                    header[key] = value
                    if key in ("*C_UNIT", "*DATE"):
                        continue
                digest.update(line)
        if header.get("*DESIGN") != f'"{TOP}"':
            faults.append(f"*DESIGN is {header.get('*DESIGN')}")
        if header.get("*C_UNIT") != f"{scale} PF":
            faults.append(f"*C_UNIT is {header.get('*C_UNIT')}, not {scale} PF")
        bodies.add(digest.hexdigest())
        check(f"spef {corner}", faults)
    check("spef extraction", [] if len(bodies) == 1 else ["the two corners differ beyond the capacitance unit"])


def check_sdc(views):
    for mode, period in MODE_PERIOD.items():
        text = read(views / f"{TOP}_{mode}.sdc")
        faults = []
        if re.search(r"^\s*source\s", text, re.M):
            faults.append("the SDC sources another file")
        clock = re.search(r"create_clock -name core_clk -period ([\d.]+)", text)
        if not clock or float(clock.group(1)) != period:
            faults.append(f"core_clk is not {period} ns")
        value = "0" if mode == "func" else "1"
        for port in ("scan_en", "scan_mode"):
            if not re.search(r"set_case_analysis " + value + r" \[get_ports \{" + port + r"\}\]", text):
                faults.append(f"{port} is not held at {value}")
        if not re.search(r"set_input_delay .*-reference_pin", text):
            faults.append("no port budget counts from a reference register")
        check(f"sdc {mode}", faults)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("views", type=pathlib.Path)
    args = parser.parse_args()
    values = settings()
    ports = check_netlists(args.views, values)
    covered = check_lef(args.views, values, ports)
    check_gds(args.views, values, covered)
    check_liberty(args.views, values, ports)
    check_spef(args.views)
    check_sdc(args.views)
    if failures:
        print(f"check_views: failed: {', '.join(failures)}")
        sys.exit(1)
    print("check_views: every view passed")


if __name__ == "__main__":
    main()
