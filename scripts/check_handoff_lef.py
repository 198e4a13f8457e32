"""Hand-off abstract check"""

import argparse
import fnmatch
import re
import sys
import tomllib
from pathlib import Path

import klayout.db

# Pin plan by port group: edge, layer, and the share of the edge the group may use
# East and west pins are on M4 and north and south pins on M5, the pin placer's layers.
PLAN = [
    (["clk_core", "clk_cfg"], "south", "M5", (0.0, 0.05)),
    (["qry_*", "rsp_*"], "east", "M4", (0.5, 1.0)),
    (["cmp_*"], "east", "M4", (0.0, 0.5)),
    (["s_axi_*", "ms_tick"], "north", "M5", (0.25, 0.75)),
    (["rst_core_n", "rst_cfg_n", "scan_en", "test_mode", "scan_in*", "scan_out*"], "west", "M4", (0.0, 1.0)),
]
SIGNAL_LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
OBSTRUCTED_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
SUPPLY_LAYER = "M9"

# A signal pin may leave this much of its layer unobstructed on either side along its edge (about two
# tracks on M4 and M5), so that a wire of the SoC can reach it.
CLEARANCE_UM = 0.1
GRID_UM = 0.001

failures = []


def say(message):
    print(f"check_handoff_lef: {message}", flush=True)


def fail(message):
    failures.append(message)
    say(f"FAIL {message}")


def read_lef(path):
    text = re.sub(r"#[^\n]*", "", Path(path).read_text())
    tokens = re.findall(r'"[^"]*"|;|[^\s;]+', text)
    macros = {}
    position = 0

    def statement():
        nonlocal position
        words = []
        while tokens[position] != ";":
            words.append(tokens[position])
            position += 1
        position += 1
        return words

    def shapes(end):
        nonlocal position
        found = []
        layer = None
        while tokens[position] != end:
            words = statement()
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                x0, y0, x1, y1 = numbers
                found.append((layer, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))))
        position += 1
        return found

    while position < len(tokens):
        word = tokens[position]
        if word != "MACRO":
            if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
                statement()
            else:
                position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"pins": {}, "obs": [], "class": None, "size": None, "origin": (0.0, 0.0), "foreign": None}
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            word = tokens[position]
            if word == "PIN":
                pin_name = tokens[position + 1]
                position += 2
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                while not (tokens[position] == "END" and tokens[position + 1] == pin_name):
                    if tokens[position] == "PORT":
                        position += 1
                        pin["shapes"] += shapes("END")
                        continue
                    words = statement()
                    if words[0] == "DIRECTION":
                        pin["direction"] = words[1]
                    elif words[0] == "USE":
                        pin["use"] = words[1]
                position += 2
                macro["pins"][pin_name] = pin
            elif word == "OBS":
                position += 1
                macro["obs"] += shapes("END")
            else:
                words = statement()
                if words[0] == "CLASS":
                    macro["class"] = " ".join(words[1:])
                elif words[0] == "SIZE":
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "ORIGIN":
                    macro["origin"] = (float(words[1]), float(words[2]))
                elif words[0] == "FOREIGN":
                    macro["foreign"] = words[1:]
        position += 2
        macros[name] = macro
    return macros


def read_ports(path):
    ports = {}
    in_header = False
    with open(path) as handle:
        for line in handle:
            if not in_header:
                in_header = re.match(r"\s*module\s+agave_rce\b", line) is not None
                continue
            if ports and not line.strip():
                break
            found = re.match(r"\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", line)
            if not found:
                continue
            direction, high, low, names = found.groups()
            for name in (name.strip() for name in names.split(",")):
                if high:
                    step = 1 if int(high) >= int(low) else -1
                    for bit in range(int(low), int(high) + step, step):
                        ports[f"{name}[{bit}]"] = direction
                else:
                    ports[name] = direction
    return ports if in_header else None


def union_area(rectangles):
    xs = sorted({x for r in rectangles for x in (r[0], r[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((r[1], r[3]) for r in rectangles if r[0] <= left and r[2] >= right)
        covered = 0.0
        top = None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def overlap(one, other):
    return one[0] < other[2] and other[0] < one[2] and one[1] < other[3] and other[1] < one[3]


def inside(x, y, rectangle, slack=GRID_UM / 2):
    return rectangle[0] - slack <= x <= rectangle[2] + slack and rectangle[1] - slack <= y <= rectangle[3] + slack


def edge_of(rectangle, width, height):
    x0, y0, x1, y1 = rectangle
    edges = []
    if abs(x0) < GRID_UM:
        edges.append("west")
    if abs(x1 - width) < GRID_UM:
        edges.append("east")
    if abs(y0) < GRID_UM:
        edges.append("south")
    if abs(y1 - height) < GRID_UM:
        edges.append("north")
    return edges


def read_layer_map(path):
    text = Path(path).read_text()
    labels = {}
    for name, layer, datatype in re.findall(r"'(\w+)\.LABEL : (\d+)/(\d+)'", text):
        labels[(int(layer), int(datatype))] = name
    outline = re.search(r"'DIEAREA : (\d+)/(\d+)'", text)
    return labels, (int(outline.group(1)), int(outline.group(2))) if outline else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("--lef", help="abstract to check, default VIEWS/agave_rce.lef")
    parser.add_argument("--feed", default="signoff/agave_rce.feed.toml")
    parser.add_argument("--layers", default="build/platform/asap7/KLayout/asap7.lyt")
    arguments = parser.parse_args()
    views = Path(arguments.views)
    lef_path = Path(arguments.lef) if arguments.lef else views / "agave_rce.lef"

    # Read the abstract
    for path in (lef_path, views / "agave_rce.gds", views / "agave_rce.v", views / "agave_rce_lvs.v", Path(arguments.feed), Path(arguments.layers)):
        if not path.is_file():
            fail(f"{path} is missing")
    if failures:
        return 1
    macros = read_lef(lef_path)
    if list(macros) != ["agave_rce"]:
        fail(f"{lef_path} holds the macros {list(macros)}, not agave_rce alone")
        return 1
    macro = macros["agave_rce"]
    width, height = macro["size"] or (0.0, 0.0)
    pins = macro["pins"]
    say(f"{lef_path}: class {macro['class']}, {width:.3f} x {height:.3f} um, {len(pins)} pins, {len(macro['obs'])} obstructions")
    if macro["class"] != "BLOCK":
        fail(f"the abstract's class is {macro['class']}, not BLOCK")
    if macro["origin"] != (0.0, 0.0) or (macro["foreign"] and [float(word) for word in macro["foreign"][1:3]] != [0.0, 0.0]):
        fail(f"the abstract's origin {macro['origin']} or foreign {macro['foreign']} is not at 0 0")

    # Compare the outline with the GDS
    labels_map, outline_layer = read_layer_map(arguments.layers)
    layout = klayout.db.Layout()
    layout.read(str(views / "agave_rce.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["agave_rce"]:
        fail(f"the GDS's top cells are {tops}, not agave_rce alone")
        return 1
    top = layout.top_cell()
    box = top.dbbox()
    if outline_layer is not None:
        index = layout.find_layer(*outline_layer)
        if index is not None and not top.shapes(index).is_empty():
            box = klayout.db.Region(top.begin_shapes_rec(index)).bbox().to_dtype(layout.dbu)
    gds_outline = (box.left, box.bottom, box.right, box.top)
    say(f"GDS outline {gds_outline[0]:.3f} {gds_outline[1]:.3f} {gds_outline[2]:.3f} {gds_outline[3]:.3f} um")
    if any(abs(a - b) > GRID_UM for a, b in zip(gds_outline, (0.0, 0.0, width, height))):
        fail(f"the GDS outline {gds_outline} differs from the abstract's 0 0 {width} {height}")

    # Compare the pin names and layers with the GDS labels
    labels = {}
    for (layer, datatype), name in labels_map.items():
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        for shape in top.shapes(index).each(klayout.db.Shapes.STexts):
            text = shape.text
            labels.setdefault(text.string, []).append((name, text.x * layout.dbu, text.y * layout.dbu))
    say(f"GDS has {sum(len(places) for places in labels.values())} pin labels for {len(labels)} names")
    for name in sorted(set(labels) - set(pins)):
        fail(f"the GDS labels {name}, which the abstract lacks")
    for name, pin in sorted(pins.items()):
        if name not in labels:
            fail(f"pin {name} has no label in the GDS")
            continue
        for layer, x, y in labels[name]:
            if not any(shape_layer == layer and inside(x, y, rectangle) for shape_layer, rectangle in pin["shapes"]):
                fail(f"the GDS label of {name} at {x:.3f} {y:.3f} on {layer} lies on no shape of the abstract's pin")

    # Report the SRAM cells of the GDS
    for cell in layout.each_cell():
        if cell.name.startswith("fakeram"):
            count = sum(1 for instance in top.each_inst() if instance.cell.name == cell.name)
            shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
            say(f"note: the GDS places {cell.name} {count} times and the cell holds {shapes} shapes")

    # Compare the pins with the netlists
    signal_ports = read_ports(views / "agave_rce.v")
    all_ports = read_ports(views / "agave_rce_lvs.v")
    if signal_ports is None or all_ports is None:
        fail("the netlists declare no module agave_rce")
        return 1
    supply_ports = {name: direction for name, direction in all_ports.items() if name not in signal_ports}
    say(f"netlist has {len(signal_ports)} signal ports, the LVS netlist adds {sorted(supply_ports)}")
    for name in sorted(set(all_ports) - set(pins)):
        fail(f"port {name} of the netlists has no pin in the abstract")
    for name, pin in sorted(pins.items()):
        expected = signal_ports.get(name) or supply_ports.get(name)
        if expected is None:
            fail(f"pin {name} of the abstract is no port of the netlists")
        elif (pin["direction"] or "").lower() != expected:
            fail(f"pin {name} is {pin['direction']} in the abstract and {expected} in the netlist")
        supply = pin["use"] in ("POWER", "GROUND")
        if supply != (name in supply_ports):
            fail(f"pin {name} has use {pin['use']}, but the netlists make it a {'supply' if name in supply_ports else 'signal'} port")
        if not pin["shapes"]:
            fail(f"pin {name} has no shape")

    # Hold the signal pins to the plan's edges and layers
    placed = 0
    for name, pin in sorted(pins.items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        groups = [group for group in PLAN if any(fnmatch.fnmatchcase(name, pattern) for pattern in group[0])]
        if len(groups) != 1:
            fail(f"pin {name} falls in {len(groups)} groups of the plan")
            continue
        _, edge, layer, (low, high) = groups[0]
        for shape_layer, rectangle in pin["shapes"]:
            if shape_layer not in SIGNAL_LAYERS:
                fail(f"pin {name} is on {shape_layer}, outside the signal layers {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
            if shape_layer != layer:
                fail(f"pin {name} is on {shape_layer}, not on {layer}")
            if edge not in edge_of(rectangle, width, height):
                fail(f"pin {name} at {rectangle} is not on the {edge} edge")
            along = (rectangle[0] + rectangle[2]) / 2 / width if edge in ("north", "south") else (rectangle[1] + rectangle[3]) / 2 / height
            if not low <= along <= high:
                fail(f"pin {name} lies at {along:.3f} of the {edge} edge, outside {low} to {high}")
        placed += 1
    say(f"{placed} signal pins checked against the plan's edges and layers")

    # Hold the supply pins to the feed points
    feed = tomllib.loads(Path(arguments.feed).read_text())
    sources = feed.get("power", {}).get("sources", {})
    if not sources:
        fail(f"{arguments.feed} gives no feed points")
    for net, points in sorted(sources.items()):
        if net not in pins or pins[net]["use"] not in ("POWER", "GROUND"):
            fail(f"feed net {net} is no supply pin of the abstract")
            continue
        layers = {layer for layer, _ in pins[net]["shapes"]}
        if layers != {SUPPLY_LAYER}:
            fail(f"supply pin {net} is on {sorted(layers)}, not on {SUPPLY_LAYER} alone")
        missed = [(layer, x, y) for layer, x, y in points
                  if not any(shape_layer == layer and inside(x, y, rectangle) for shape_layer, rectangle in pins[net]["shapes"])]
        for layer, x, y in missed:
            fail(f"feed point of {net} at {x} {y} on {layer} lies on no shape of its pin")
        say(f"{net}: {len(pins[net]['shapes'])} shapes on {sorted(layers)}, {len(points) - len(missed)} of {len(points)} feed points on them")

    # Check the obstructions layer by layer
    outline_area = width * height
    for layer in OBSTRUCTED_LAYERS:
        obstructions = [rectangle for shape_layer, rectangle in macro["obs"] if shape_layer == layer]
        if not obstructions:
            fail(f"no obstruction on {layer}")
            continue
        pin_shapes = [(name, rectangle) for name, pin in pins.items() for shape_layer, rectangle in pin["shapes"] if shape_layer == layer]
        blocked = [name for name, rectangle in pin_shapes if any(overlap(rectangle, obstruction) for obstruction in obstructions)]
        for name in sorted(set(blocked)):
            fail(f"an obstruction on {layer} covers pin {name}")
        clear = []
        for name, rectangle in pin_shapes:
            if pins[name]["use"] in ("POWER", "GROUND"):
                clear.append(rectangle)
                continue
            x0, y0, x1, y1 = rectangle
            if set(edge_of(rectangle, width, height)) & {"east", "west"}:
                clear.append((x0, max(0.0, y0 - CLEARANCE_UM), x1, min(height, y1 + CLEARANCE_UM)))
            else:
                clear.append((max(0.0, x0 - CLEARANCE_UM), y0, min(width, x1 + CLEARANCE_UM), y1))
        covered = union_area([(max(0.0, r[0]), max(0.0, r[1]), min(width, r[2]), min(height, r[3])) for r in obstructions + clear])
        open_area = max(0.0, outline_area - covered)
        say(f"{layer}: {len(obstructions)} obstructions, {len(pin_shapes)} pin shapes, {open_area:.4f} um2 open beside them")
        if open_area > 1e-3:
            fail(f"{open_area:.4f} um2 of {layer} is neither obstructed nor a pin's clearance")
    others = sorted({layer for layer, _ in macro["obs"]} - set(OBSTRUCTED_LAYERS))
    if others:
        say(f"note: obstructions also on {others}")

    if failures:
        say(f"FAIL {lef_path}, {len(failures)} findings")
        return 1
    say(f"PASS {lef_path} agrees with the GDS, the netlists, the pin plan and the feed points")
    return 0


if __name__ == "__main__":
    sys.exit(main())
