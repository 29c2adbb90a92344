import argparse
import pathlib
import re
import sys

failures = []


def fail(item, message):
    failures.append(item)
    if failures.count(item) <= 10:
        print(f"FAIL {item}: {message}")


# offset of a shape's centre after the pin's orientation
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "W": lambda x, y: (-y, x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}


def read_def(path):
    units = None
    outline = None
    pins = []
    shapes = {}
    section = None
    name = None
    shape = None
    with open(path) as lines:
        for line in lines:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("DIEAREA"):
                outline = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", line)]
            if line.startswith("PINS "):
                section = "pins"
            elif line.startswith("END PINS"):
                break
            elif section == "pins":
                match = re.match(r"    - (\S+) \+ NET ", line)
                if match:
                    pins.append(match.group(1))
                    name = None if "+ SPECIAL" in line else match.group(1)
                    shape = None
                    continue
                if name is None:
                    continue
                match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    shape = (match.group(1), *(int(value) for value in match.groups()[1:]))
                    continue
                match = re.match(r"\s*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
                if match and shape is not None:
                    layer, x0, y0, x1, y1 = shape
                    turn = ORIENTATIONS[match.group(3)]
                    corners = [turn(x0, y0), turn(x1, y1)]
                    x, y = int(match.group(1)), int(match.group(2))
                    shapes[name] = (layer, min(cx for cx, _ in corners) + x, min(cy for _, cy in corners) + y,
                                    max(cx for cx, _ in corners) + x, max(cy for _, cy in corners) + y)
    if units is None or not outline or not pins:
        raise ValueError(f"{path}: no units, outline or pins")
    if len(outline) == 2:
        (x0, y0), (x1, y1) = outline
        outline = [(x0, y0), (x0, y1), (x1, y1), (x1, y0)]
    outline = [(x / units, y / units) for x, y in outline]
    shapes = {name: (layer, *(value / units for value in box)) for name, (layer, *box) in shapes.items()}
    return outline, pins, shapes


def read_lef(path):
    size = None
    origin = (0.0, 0.0)
    pins = {}
    rects = {}
    obstructions = set()
    pin = None
    layer = None
    in_obstruction = False
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "ORIGIN":
                origin = (float(words[1]), float(words[2]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = set()
                rects[pin] = []
            elif words[0] == "END" and len(words) == 2 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "LAYER":
                layer = words[1]
                if in_obstruction:
                    obstructions.add(layer)
                elif pin is not None:
                    pins[pin].add(layer)
            elif words[0] == "RECT" and pin is not None and not in_obstruction:
                x0, y0, x1, y1 = (float(value) for value in words[1:5])
                rects[pin].append((layer, x0 - origin[0], y0 - origin[1], x1 - origin[0], y1 - origin[1]))
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, rects, obstructions


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def walk(self, kind):
        for child in self.children:
            if child.kind == kind:
                yield child
            yield from child.walk(kind)


LIBERTY_GROUP = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{$')
LIBERTY_SIMPLE = re.compile(r'(\w+)\s*:\s*"?([^";]*?)"?\s*;?$')
LIBERTY_COMPLEX = re.compile(r'(\w+)\s*\((.*)\)\s*;$')


def read_liberty(path):
    root = Group("file", path)
    stack = [root]
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            text = line.strip()
            if not text:
                continue
            if text == "}":
                if len(stack) == 1:
                    raise ValueError(f"{path}:{number}: unmatched brace")
                stack.pop()
                continue
            match = LIBERTY_GROUP.match(text)
            if match:
                group = Group(match.group(1), match.group(2))
                stack[-1].children.append(group)
                stack.append(group)
                continue
            match = LIBERTY_COMPLEX.match(text) or LIBERTY_SIMPLE.match(text)
            if match:
                stack[-1].attributes[match.group(1)] = match.group(2).strip().strip('"')
                continue
            raise ValueError(f"{path}:{number}: unparsed line: {text}")
    if len(stack) != 1:
        raise ValueError(f"{path}: {len(stack) - 1} groups left open")
    cells = [cell for cell in root.walk("cell") if cell.name == "dwb"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells named dwb")
    return cells[0]


def numbers(text):
    return [float(value) for value in text.split(",")]


def at_load(table, load):
    loads = numbers(table.attributes["index_1"])
    values = numbers(table.attributes["values"])
    if len(loads) != len(values):
        raise ValueError(f"table of {len(loads)} loads and {len(values)} values")
    if load <= loads[0]:
        return values[0]
    for (low, low_value), (high, high_value) in zip(zip(loads, values), zip(loads[1:], values[1:])):
        if load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    return values[-1]


def scalar_range(cell, clock, timing_type):
    values = []
    for pin in cell.walk("pin"):
        for timing in pin.children:
            if timing.kind != "timing" or timing.attributes.get("timing_type") != timing_type:
                continue
            if timing_type.endswith("clock_tree_path") or timing.attributes.get("related_pin") == clock:
                for table in timing.children:
                    values.extend(numbers(table.attributes["values"]))
    return values


# delay tables of the clock's rising-edge arcs, by output pin and edge
def clock_to_output(cell, clock):
    arcs = {}
    for pin in cell.walk("pin"):
        if pin.attributes.get("direction") != "output":
            continue
        for timing in pin.children:
            if timing.kind != "timing" or timing.attributes.get("related_pin") != clock:
                continue
            if timing.attributes.get("timing_type") != "rising_edge":
                continue
            for table in timing.children:
                if table.kind in ("cell_rise", "cell_fall"):
                    arcs[(pin.name, table.kind)] = table
    return arcs


def read_order(path):
    order = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            edge, _, layer, *words = line.split()
            if not words:
                raise ValueError(f"{path}:{number}: no ports")
            for word in words:
                bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
                if bus is None:
                    order.append((word, edge, layer))
                    continue
                first, last = int(bus.group(2)), int(bus.group(3))
                indices = range(first, last + 1) if first <= last else range(first, last - 1, -1)
                order.extend((f"{bus.group(1)}[{index}]", edge, layer) for index in indices)
    return order


# The outline is an L with its notch at the northeast corner, so an edge inside the bounding box is
# one of the notch's two edges.
def outline_edges(outline):
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    edges = []
    for (x0, y0), (x1, y1) in zip(outline, outline[1:] + outline[:1]):
        if x0 == x1:
            name = "west" if x0 == min(xs) else "east" if x0 == max(xs) else "notch_west"
            edges.append((name, "x", x0, min(y0, y1), max(y0, y1)))
        elif y0 == y1:
            name = "south" if y0 == min(ys) else "north" if y0 == max(ys) else "notch_south"
            edges.append((name, "y", y0, min(x0, x1), max(x0, x1)))
        else:
            raise ValueError(f"outline edge from ({x0}, {y0}) to ({x1}, {y1}) is not upright or level")
    return edges


def edge_of(edges, box):
    _, x0, y0, x1, y1 = box
    found = []
    for name, axis, at, low, high in edges:
        if axis == "x" and at in (x0, x1) and low <= (y0 + y1) / 2 <= high:
            found.append(name)
        if axis == "y" and at in (y0, y1) and low <= (x0 + x1) / 2 <= high:
            found.append(name)
    return found[0] if len(found) == 1 else None


def centre(box):
    layer, x0, y0, x1, y1 = box
    return layer, (x0 + x1) / 2, (y0 + y1) / 2


def check_pin_table(path, order, outline, def_shapes, lef_rects):
    with open(path) as lines:
        rows = [line.rstrip("\n").split(",") for line in lines]
    if not rows or rows[0] != ["port", "edge", "layer", "x_um", "y_um"]:
        fail("pin table", f"{path.name} does not begin with port,edge,layer,x_um,y_um")
        return
    table = []
    for number, row in enumerate(rows[1:], 2):
        try:
            port, edge, layer, x, y = row
            table.append((port, edge, layer, float(x), float(y)))
        except ValueError:
            fail("pin table", f"{path.name}:{number}: unparsed row {','.join(row)}")
    ports = [row[0] for row in table]
    expected = [port for port, _, _ in order]
    if ports != expected:
        missing = sorted(set(expected) - set(ports))
        extra = sorted(set(ports) - set(expected))
        first = next((index for index, (got, want) in enumerate(zip(ports, expected)) if got != want), None)
        where = f"row {first + 2} is {ports[first]} where the order gives {expected[first]}" if first is not None else "the rows end early or run on"
        fail("pin table", f"{len(ports)} rows against {len(expected)} ports in the order, {where}, "
                          f"missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'}")
    unlisted = sorted(set(def_shapes) - set(ports))
    if unlisted:
        fail("pin table", f"{len(unlisted)} signal pins of the layout are not in the table, among them {' '.join(unlisted[:5])}")
    planned = {port: (edge, layer) for port, edge, layer in order}
    edges = outline_edges(outline)
    along = {}
    for port, edge, layer, x, y in table:
        if port in planned and planned[port] != (edge, layer):
            fail("pin table", f"{port} is on {edge} {layer}, where the order puts it on {' '.join(planned[port])}")
        if port not in def_shapes:
            fail("pin table", f"{port} has no pin shape in the layout")
            continue
        def_layer, def_x, def_y = centre(def_shapes[port])
        if def_layer != layer or abs(def_x - x) > 0.0005 or abs(def_y - y) > 0.0005:
            fail("pin table", f"{port} at {layer} ({x:.3f}, {y:.3f}), in the layout at {def_layer} ({def_x:.3f}, {def_y:.3f})")
        placed = edge_of(edges, def_shapes[port])
        if placed != edge:
            fail("pin table", f"{port} is listed on {edge}, and its pin in the layout lies on {placed or 'no single edge'}")
        if port in lef_rects:
            shapes = lef_rects[port]
            if len(shapes) != 1:
                fail("pin table", f"{port} has {len(shapes)} shapes in the abstract, not one")
            else:
                lef_layer, lef_x, lef_y = centre(shapes[0])
                if lef_layer != layer or abs(lef_x - x) > 0.0005 or abs(lef_y - y) > 0.0005:
                    fail("pin table", f"{port} at {layer} ({x:.3f}, {y:.3f}), in the abstract at {lef_layer} ({lef_x:.3f}, {lef_y:.3f})")
        upright = any(name == edge and axis == "x" for name, axis, *_ in edges)
        along.setdefault(edge, []).append((port, y if upright else x))
    for edge, pins in along.items():
        for (before, low), (after, high) in zip(pins, pins[1:]):
            if high <= low:
                fail("pin table", f"{after} at {high:.3f} um does not follow {before} at {low:.3f} um along {edge}")
    print(f"pin table: {len(table)} ports, " + ", ".join(f"{len(pins)} on {edge}" for edge, pins in along.items()))


def check_files(views, names):
    present = set()
    for name in names:
        path = views / name
        if path.is_file() and path.stat().st_size > 0:
            present.add(name)
        else:
            fail("views", f"{name} is missing or empty")
    if "dwb.gds" in present:
        with open(views / "dwb.gds", "rb") as gds:
            if gds.read(4) != b"\x00\x06\x00\x02":
                fail("views", "dwb.gds does not begin with a GDSII header")
    if "dwb.v" in present:
        netlist = (views / "dwb.v").read_text()
        if not re.search(r"^module dwb\b", netlist, re.M):
            fail("views", "dwb.v holds no module dwb")
        left = re.findall(r"^\s*((?:FILLER|TAPCELL|DECAP)\w*)\s", netlist, re.M)
        if left:
            fail("views", f"dwb.v still holds {len(left)} fill, tap or decap cells")
    if "dwb.spef" in present:
        with open(views / "dwb.spef") as spef:
            if '*DESIGN "dwb"' not in spef.read(4096):
                fail("views", "dwb.spef names no design dwb")
    # The functional mode holds scan_en at 0. The shift mode leaves it free, since a gate whose test
    # enable is held at 1 passes no clock in the timer.
    for mode in ("func", "shift"):
        if f"dwb_{mode}.sdc" not in present:
            continue
        text = (views / f"dwb_{mode}.sdc").read_text()
        if not re.search(r"^create_clock -name clk ", text, re.M):
            fail("views", f"dwb_{mode}.sdc creates no clock clk")
        held = re.findall(r"^set_case_analysis (\S+) \[get_ports {scan_en}\]$", text, re.M)
        if mode == "func" and held != ["0"]:
            fail("views", "dwb_func.sdc does not hold scan_en at 0, so it is not sign-off's form")
        if mode == "shift" and held:
            fail("views", f"dwb_shift.sdc holds scan_en at {held[0]}, which leaves the gated flops untimed")
    return present


# arcs that the shift models must hold against the clock, for every port matching the pattern
SHIFT_ARCS = (
    (r"scan_in\[\d+\]", ("setup_rising", "hold_rising")),
    (r"scan_en", ("setup_rising", "hold_rising")),
    (r"scan_out\[\d+\]", ("rising_edge",)),
)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    arguments = parser.parse_args()

    outline, def_pins, def_shapes = read_def(arguments.layout)
    width = max(x for x, _ in outline) - min(x for x, _ in outline)
    height = max(y for _, y in outline) - min(y for _, y in outline)
    print(f"layout: {width:.3f} um x {height:.3f} um, {len(def_pins)} pins")
    def_pins = set(def_pins)

    def compare_pins(item, view, pins):
        missing = sorted(def_pins - pins)
        extra = sorted(pins - def_pins)
        if missing or extra:
            fail(item, f"{view} has {len(pins)} pins against the layout's {len(def_pins)}, "
                       f"missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'}")

    models = {(kind, corner): f"dwb_{kind}{corner}.lib" for kind in ("", "shift_") for corner in arguments.corners}
    present = check_files(arguments.views, ["dwb.gds", "dwb.v", "dwb.spef", "dwb_func.sdc", "dwb_shift.sdc",
                                            "dwb.lef", "dwb_pins.csv", *models.values()])

    # abstract
    (lef_width, lef_height), lef_pins, lef_rects, obstructions = read_lef(arguments.views / "dwb.lef")
    print(f"abstract: {lef_width:.3f} um x {lef_height:.3f} um, {len(lef_pins)} pins, "
          f"obstructions on {' '.join(sorted(obstructions))}")
    if abs(lef_width - width) > 0.001 or abs(lef_height - height) > 0.001:
        fail("abstract size", f"{lef_width} x {lef_height} um against the layout's {width:.3f} x {height:.3f} um")
    compare_pins("abstract pins", "dwb.lef", set(lef_pins))
    for supply in ("VDD", "VSS"):
        layers = lef_pins.get(supply, set())
        if layers != {"M8", "M9"}:
            fail("abstract supplies", f"{supply} has pin shapes on {' '.join(sorted(layers)) or 'no layer'}, not on M8 and M9")
    if obstructions != {f"M{level}" for level in range(1, 8)}:
        fail("abstract obstructions", f"obstructions on {' '.join(sorted(obstructions))}, not on M1 to M7")

    # pin table, against the order, the layout and the abstract
    if "dwb_pins.csv" in present:
        x_origin = min(x for x, _ in outline)
        y_origin = min(y for _, y in outline)
        lef_placed = {pin: [(layer, x0 + x_origin, y0 + y_origin, x1 + x_origin, y1 + y_origin)
                            for layer, x0, y0, x1, y1 in shapes]
                      for pin, shapes in lef_rects.items() if pin in def_shapes}
        check_pin_table(arguments.views / "dwb_pins.csv", read_order(arguments.order), outline, def_shapes, lef_placed)

    # timing models of both modes
    arcs = {}
    for (kind, corner), name in models.items():
        if name not in present:
            continue
        cell = read_liberty(arguments.views / name)
        pins = {pin.name for pin in cell.walk("pin")}
        compare_pins("model pins", name, pins)
        arcs[kind, corner] = clock_to_output(cell, arguments.clock)
        outputs = {pin for pin, _ in arcs[kind, corner]}
        expected = {pin.name for pin in cell.walk("pin")
                    if pin.attributes.get("direction") == "output"}
        for pin in sorted(expected - outputs)[:10]:
            fail("clock to output", f"{name} has no arc from {arguments.clock} to {pin}")
        delays = [at_load(table, arguments.load) for table in arcs[kind, corner].values()]
        figures = [f"model {kind}{corner}: {len(pins)} pins, {len(outputs)} outputs"]
        for label, values in (("clock insertion", scalar_range(cell, arguments.clock, "min_clock_tree_path")
                               + scalar_range(cell, arguments.clock, "max_clock_tree_path")),
                              (f"clock to output at {arguments.load:g} fF", delays),
                              ("setup", scalar_range(cell, arguments.clock, "setup_rising")),
                              ("hold", scalar_range(cell, arguments.clock, "hold_rising"))):
            if not values:
                fail("model arcs", f"{name} has no {label} arc")
                continue
            figures.append(f"{label} {min(values):.1f} to {max(values):.1f} ps")
        print(", ".join(figures))
        if kind != "shift_":
            continue
        by_name = {pin.name: pin for pin in cell.walk("pin")}
        figures = []
        for pattern, types in SHIFT_ARCS:
            matched = [pin for pin in by_name if re.fullmatch(pattern, pin)]
            if not matched:
                fail("shift arcs", f"{name} has no port {pattern}")
            values = {timing_type: [] for timing_type in types}
            for pin in sorted(matched):
                for timing in by_name[pin].children:
                    timing_type = timing.attributes.get("timing_type")
                    if timing.kind != "timing" or timing.attributes.get("related_pin") != arguments.clock:
                        continue
                    if timing_type == "rising_edge":
                        values[timing_type].extend(at_load(table, arguments.load) for table in timing.children
                                                   if table.kind in ("cell_rise", "cell_fall"))
                    elif timing_type in values:
                        values[timing_type].extend(value for table in timing.children
                                                   for value in numbers(table.attributes["values"]))
                found = {timing.attributes.get("timing_type") for timing in by_name[pin].children
                         if timing.kind == "timing" and timing.attributes.get("related_pin") == arguments.clock}
                for timing_type in types:
                    if timing_type not in found:
                        fail("shift arcs", f"{name} has no {timing_type} arc from {arguments.clock} at {pin}")
            port = pattern.split("\\")[0]
            for timing_type, found in values.items():
                label = {"setup_rising": "setup", "hold_rising": "hold"}.get(timing_type, f"clock to output at {arguments.load:g} fF")
                if found:
                    figures.append(f"{port} {label} {min(found):.1f} to {max(found):.1f} ps")
        print(f"  scan ports: {', '.join(figures)}")

    for kind in ("", "shift_"):
        if (kind, arguments.slow) not in arcs or (kind, arguments.fast) not in arcs:
            continue
        slow = arcs[kind, arguments.slow]
        fast = arcs[kind, arguments.fast]
        for key in sorted(set(slow) & set(fast)):
            pin, edge = key
            loads = numbers(slow[key].attributes["index_1"])
            for load in loads:
                slow_delay = at_load(slow[key], load)
                fast_delay = at_load(fast[key], load)
                if fast_delay >= slow_delay:
                    fail("clock to output", f"{pin} {edge} at {load:g} fF is {fast_delay:.1f} ps at "
                                            f"{kind}{arguments.fast}, not shorter than {slow_delay:.1f} ps at {kind}{arguments.slow}")
                    break

    items = sorted(set(failures))
    for item in items:
        if failures.count(item) > 10:
            print(f"FAIL {item}: {failures.count(item) - 10} more")
    if failures:
        print(f"handoff-check: {len(failures)} failed")
        return 1
    print("handoff-check: passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL handoff-check: {error}")
        sys.exit(2)
