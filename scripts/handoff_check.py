import argparse
import pathlib
import re
import sys

failures = []


def fail(item, message):
    failures.append(item)
    if failures.count(item) <= 10:
        print(f"FAIL {item}: {message}")


def read_def(path):
    units = None
    outline = None
    pins = []
    section = None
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
    if units is None or not outline or not pins:
        raise ValueError(f"{path}: no units, outline or pins")
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    width = (max(xs) - min(xs)) / units
    height = (max(ys) - min(ys)) / units
    return width, height, pins


def read_lef(path):
    size = None
    pins = {}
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
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
                pins[pin] = set()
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
            elif words[0] == "END" and in_obstruction and len(words) == 1:
                in_obstruction = False
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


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


def check_files(views):
    present = set()
    for name in ("dwb.gds", "dwb.v", "dwb.spef", "dwb_func.sdc", "dwb_shift.sdc"):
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
    for mode, held in (("func", 0), ("shift", 1)):
        if f"dwb_{mode}.sdc" not in present:
            continue
        text = (views / f"dwb_{mode}.sdc").read_text()
        if not re.search(r"^create_clock -name clk ", text, re.M):
            fail("views", f"dwb_{mode}.sdc creates no clock clk")
        if not re.search(rf"^set_case_analysis {held} \[get_ports {{scan_en}}\]$", text, re.M):
            fail("views", f"dwb_{mode}.sdc does not hold scan_en at {held}, so it is not sign-off's form")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True, type=pathlib.Path)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--load", type=float, default=4.0)
    parser.add_argument("--slow", default="SS")
    parser.add_argument("--fast", default="FF")
    arguments = parser.parse_args()

    width, height, def_pins = read_def(arguments.layout)
    print(f"layout: {width:.3f} um x {height:.3f} um, {len(def_pins)} pins")
    def_pins = set(def_pins)

    def compare_pins(item, view, pins):
        missing = sorted(def_pins - pins)
        extra = sorted(pins - def_pins)
        if missing or extra:
            fail(item, f"{view} has {len(pins)} pins against the layout's {len(def_pins)}, "
                       f"missing {' '.join(missing[:5]) or 'none'}, extra {' '.join(extra[:5]) or 'none'}")

    check_files(arguments.views)

    # abstract
    (lef_width, lef_height), lef_pins, obstructions = read_lef(arguments.views / "dwb.lef")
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

    # timing models
    arcs = {}
    for corner in arguments.corners:
        cell = read_liberty(arguments.views / f"dwb_{corner}.lib")
        pins = {pin.name for pin in cell.walk("pin")}
        compare_pins("model pins", f"dwb_{corner}.lib", pins)
        arcs[corner] = clock_to_output(cell, arguments.clock)
        outputs = {pin for pin, _ in arcs[corner]}
        expected = {pin.name for pin in cell.walk("pin")
                    if pin.attributes.get("direction") == "output"}
        for pin in sorted(expected - outputs)[:10]:
            fail("clock to output", f"dwb_{corner}.lib has no arc from {arguments.clock} to {pin}")
        delays = [at_load(table, arguments.load) for table in arcs[corner].values()]
        figures = [f"model {corner}: {len(pins)} pins, {len(outputs)} outputs"]
        for label, values in (("clock insertion", scalar_range(cell, arguments.clock, "min_clock_tree_path")
                               + scalar_range(cell, arguments.clock, "max_clock_tree_path")),
                              (f"clock to output at {arguments.load:g} fF", delays),
                              ("setup", scalar_range(cell, arguments.clock, "setup_rising")),
                              ("hold", scalar_range(cell, arguments.clock, "hold_rising"))):
            if not values:
                fail("model arcs", f"dwb_{corner}.lib has no {label} arc")
                continue
            figures.append(f"{label} {min(values):.1f} to {max(values):.1f} ps")
        print(", ".join(figures))

    slow = arcs[arguments.slow]
    fast = arcs[arguments.fast]
    for key in sorted(set(slow) & set(fast)):
        pin, edge = key
        loads = numbers(slow[key].attributes["index_1"])
        for load in loads:
            slow_delay = at_load(slow[key], load)
            fast_delay = at_load(fast[key], load)
            if fast_delay >= slow_delay:
                fail("clock to output", f"{pin} {edge} at {load:g} fF is {fast_delay:.1f} ps at "
                                        f"{arguments.fast}, not shorter than {slow_delay:.1f} ps at {arguments.slow}")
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
