import argparse
import re
import sys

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


def expand(word):
    match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
    if not match:
        return [word]
    name, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{index}]" for index in range(first, last + step, step)]


def read_order(path):
    order = []
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) < 4:
                raise ValueError(f"{path}:{number}: expected an edge, a segment, a layer and ports")
            edge, _, layer = words[:3]
            for word in words[3:]:
                order.extend((port, edge, layer) for port in expand(word))
    return order


def read_pins(path):
    units = None
    pins = {}
    name = None
    shape = None
    inside = False
    with open(path) as lines:
        for line in lines:
            if units is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                break
            if not inside:
                continue
            match = re.match(r"\s*- (\S+) \+ NET ", line)
            if match:
                use = re.search(r"\+ USE (\w+)", line)
                name = match.group(1) if use is None or use.group(1) == "SIGNAL" else None
                shape = None
                continue
            if name is None:
                continue
            match = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                if shape is not None:
                    raise ValueError(f"{path}: {name} has more than one shape")
                layer = match.group(1)
                x0, y0, x1, y1 = (int(value) for value in match.groups()[1:])
                shape = (layer, (x0 + x1) / 2, (y0 + y1) / 2)
                continue
            match = re.match(r"\s*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", line)
            if match:
                if shape is None:
                    raise ValueError(f"{path}: {name} is placed without a shape")
                layer, x, y = shape
                dx, dy = ORIENTATIONS[match.group(3)](x, y)
                pins[name] = (layer, int(match.group(1)) + dx, int(match.group(2)) + dy)
    if units is None or not pins:
        raise ValueError(f"{path}: no units or no signal pins")
    return {name: (layer, x / units, y / units) for name, (layer, x, y) in pins.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--order", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    order = read_order(arguments.order)
    pins = read_pins(arguments.layout)
    listed = [port for port, _, _ in order]
    repeated = sorted({port for port in listed if listed.count(port) > 1})
    unplaced = sorted(set(listed) - set(pins))
    unlisted = sorted(set(pins) - set(listed))
    if repeated or unplaced or unlisted:
        print(f"FAIL pin table: listed twice {' '.join(repeated[:5]) or 'none'}, not in the layout "
              f"{' '.join(unplaced[:5]) or 'none'}, not in the order {' '.join(unlisted[:5]) or 'none'}")
        return 1

    with open(arguments.output, "w") as table:
        table.write("port,edge,layer,x_um,y_um\n")
        for port, edge, layer in order:
            layer, x, y = pins[port]
            table.write(f"{port},{edge},{layer},{x:.3f},{y:.3f}\n")
    print(f"pin table: {len(order)} ports on {len({edge for _, edge, _ in order})} edges")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL pin table: {error}")
        sys.exit(2)
