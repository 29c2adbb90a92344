import argparse
import os
import re
import sys
from pathlib import Path

import numpy

from rst_table import literal, table

SPARE = re.compile(r"^spare_(\d+)_([a-z0-9]+)_(\d+)$")
CLUSTER = {
    "flop": 2, "nand2": 2, "nor2": 2, "and2": 1, "or2": 1, "aoi21": 1, "oai21": 1, "aoi22": 1,
    "oai22": 1, "mux": 1, "xor2": 1, "xnor2": 1, "inv": 2, "buf": 1, "tiehi": 1, "tielo": 1,
}
LEFS = [
    "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeram_256x128.lef", "fakeram_256x64.lef",
]
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")
ROTATED = {"E", "W", "FE", "FW"}
ITEMS = ["present", "count", "share", "distance", "spine", "used"]


class InputError(Exception):
    pass


def read_lefs(folder):
    masters = {}
    for name in LEFS:
        path = Path(folder) / name
        if not path.is_file():
            raise InputError(f"no LEF {path}")
        macro = pin = None
        with open(path, encoding="latin-1") as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) == 2:
                    macro = {"size": None, "pins": {}}
                    masters[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    macro["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    macro["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    macro["pins"][pin]["use"] = words[1]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] in masters and masters[words[1]] is macro:
                        macro = None
    for name, macro in masters.items():
        if macro["size"] is None:
            raise InputError(f"LEF macro {name} has no size")
        signal = {pin: data for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
        macro["inputs"] = sorted(pin for pin, data in signal.items() if data["direction"] == "INPUT")
        macro["outputs"] = sorted(pin for pin, data in signal.items() if data["direction"] == "OUTPUT")
    return masters


class Layout:
    def __init__(self):
        self.units = None
        self.die = None
        self.spares = {}
        self.logic = []
        self.macros = []
        self.pin_net = {}
        self.net_pins = {}
        self.sections = set()


def statement_error(path, number, text):
    return InputError(f"{path} line {number}: cannot parse '{text.strip()[:100]}'")


def add_component(layout, words, masters, path, number):
    if len(words) < 3 or words[0] != "-":
        raise statement_error(path, number, " ".join(words))
    name, master = words[1], words[2]
    if master.startswith(NOT_LOGIC):
        return
    if master not in masters:
        raise InputError(f"{path} line {number}: {name} has master {master}, which no LEF defines")
    status = None
    x = y = 0
    orient = "N"
    for index in range(3, len(words)):
        if words[index] in ("PLACED", "FIXED", "COVER"):
            if len(words) < index + 6 or words[index + 1] != "(" or words[index + 4] != ")":
                raise statement_error(path, number, " ".join(words))
            status = words[index]
            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
            break
        if words[index] == "UNPLACED":
            status = "UNPLACED"
            break
    width, height = (round(value * layout.units) for value in masters[master]["size"])
    if orient in ROTATED:
        width, height = height, width
    box = (x, y, x + width, y + height)
    if master.startswith("fakeram_"):
        layout.macros.append((name, box))
        return
    layout.logic.append((name, (x + width / 2) / layout.units, (y + height / 2) / layout.units,
                         width * height / layout.units ** 2))
    if SPARE.match(name):
        layout.spares[name] = {"master": master, "status": status, "location": (x, y), "orient": orient,
                               "box": box}


def add_net(layout, name, pins):
    if not any(instance.startswith("spare_") for instance, _ in pins):
        return
    layout.net_pins[name] = pins
    for pin in pins:
        if pin in layout.pin_net:
            raise InputError(f"pin {pin[0]} {pin[1]} is on nets {layout.pin_net[pin]} and {name}")
        layout.pin_net[pin] = name


def read_def(path, masters, nets):
    layout = Layout()
    section = None
    statement = []
    start = 0
    net = None
    pins = []
    words_left = []
    in_wires = False
    try:
        source = open(path, encoding="latin-1")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with source:
        for number, line in enumerate(source, 1):
            if section == "COMPONENTS":
                if statement:
                    statement += line.split()
                    if statement[-1] == ";":
                        add_component(layout, statement, masters, path, start)
                        statement = []
                    continue
                words = line.split()
                if not words:
                    continue
                if words[0] == "END":
                    section = None
                    layout.sections.add("COMPONENTS")
                    if not nets:
                        break
                    continue
                if words[-1] != ";":
                    statement = words
                    start = number
                    continue
                add_component(layout, words, masters, path, number)
                continue

            if section == "NETS":
                if in_wires:
                    if line.rstrip().endswith(";"):
                        in_wires = False
                    continue
                words = line.split()
                if net is None:
                    if not words:
                        continue
                    if words[0] == "END":
                        section = None
                        layout.sections.add("NETS")
                        continue
                    if words[0] != "-" or len(words) < 2:
                        raise statement_error(path, number, line)
                    net = words[1]
                    pins = []
                    words_left = []
                    words = words[2:]
                words_left += words
                ended = None
                depth_start = None
                for index, word in enumerate(words_left):
                    if depth_start is not None:
                        if word == ")":
                            if index - depth_start < 3:
                                raise statement_error(path, number, line)
                            pins.append((words_left[depth_start + 1], words_left[depth_start + 2]))
                            depth_start = None
                    elif word == "(":
                        depth_start = index
                    elif word in ("+", ";"):
                        ended = index
                        break
                    else:
                        raise statement_error(path, number, line)
                if ended is None:
                    # a pin split over two lines is read with the next line
                    words_left = words_left[depth_start:] if depth_start is not None else []
                    continue
                add_net(layout, net, pins)
                in_wires = words_left[-1] != ";"
                net = None
                continue

            stripped = line.strip()
            if not stripped:
                continue
            words = stripped.split()
            if words[0] == "UNITS" and len(words) >= 4:
                layout.units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                if len(numbers) < 4 or len(numbers) % 2:
                    raise statement_error(path, number, line)
                layout.die = list(zip(numbers[0::2], numbers[1::2]))
            elif words[0] == "COMPONENTS":
                if layout.units is None:
                    raise InputError(f"{path}: no UNITS DISTANCE MICRONS ahead of COMPONENTS")
                section = "COMPONENTS"
            elif words[0] == "NETS" and nets:
                section = "NETS"
    if statement or net is not None or section is not None:
        raise InputError(f"{path}: the file ends inside {section or 'a statement'}")
    needed = ["COMPONENTS", "NETS"] if nets else ["COMPONENTS"]
    for name in needed:
        if name not in layout.sections:
            raise InputError(f"{path}: no {name} section")
    if layout.die is None:
        raise InputError(f"{path}: no DIEAREA")
    return layout


def kind_of(name):
    return SPARE.match(name).group(2)


def cluster_of(name):
    return SPARE.match(name).group(1)


def centre(layout, name):
    box = layout.spares[name]["box"]
    return ((box[0] + box[2]) / 2 / layout.units, (box[1] + box[3]) / 2 / layout.units)


def regions(layout):
    # the spine as flow/spares.tcl finds it, from the die and the macro boxes
    xs = [x for x, _ in layout.die]
    ys = [y for _, y in layout.die]
    die = (min(xs), min(ys), max(xs), max(ys))
    middle = (die[1] + die[3]) // 2
    bottom_top, top_bottom, west, east = die[1], die[3], die[2], die[0]
    bottom_bottom = die[3]
    if not layout.macros:
        raise InputError("no fakeram macro in the final DEF")
    for _, box in layout.macros:
        west = min(west, box[0])
        if box[3] <= middle + 1:
            bottom_top = max(bottom_top, box[3])
            bottom_bottom = min(bottom_bottom, box[1])
        else:
            top_bottom = min(top_bottom, box[1])
            east = max(east, box[2])

    # the notch corner is the one outline vertex inside the die box
    notch = (die[2], die[3])
    for x, y in layout.die:
        if die[0] < x < die[2] and die[1] < y < die[3]:
            notch = (x, y)
    return {"spine": (west, bottom_top, east, top_bottom), "west": west, "south": bottom_bottom,
            "notch": notch}


def region_of(box, bounds):
    spine = bounds["spine"]
    if box[0] < spine[2] and box[2] > spine[0] and box[1] < spine[3] and box[3] > spine[1]:
        return "spine"
    x = (box[0] + box[2]) / 2
    y = (box[1] + box[3]) / 2
    if x < bounds["west"]:
        return "west strip"
    if y < bounds["south"]:
        return "south strip"
    if x >= bounds["notch"][0] and y < bounds["notch"][1]:
        return "east under the notch"
    return "channels"


def used_spares(layout, masters):
    used = []
    for name, spare in sorted(layout.spares.items()):
        kind = kind_of(name)
        tie = f"spare_{cluster_of(name)}_tie_lo"
        master = masters[spare["master"]]
        reasons = []
        if kind == "flop":
            net = layout.pin_net.get((name, "D"))
            if net != tie:
                reasons.append(f"D on {net}" if net else "D unconnected")
            if reasons:
                used.append((name, ", ".join(reasons)))
            continue
        for pin in master["inputs"]:
            net = layout.pin_net.get((name, pin))
            if net != tie:
                reasons.append(f"{pin} on {net}" if net else f"{pin} unconnected")
        for pin in master["outputs"]:
            net = layout.pin_net.get((name, pin))
            if kind == "tielo":
                # the tied inputs of its own cluster are the tie cell's normal load
                if net != tie:
                    reasons.append(f"{pin} on {net}, off {tie}" if net else f"{pin} off {tie}")
                    continue
                foreign = [(instance, port) for instance, port in layout.net_pins[net]
                           if (instance, port) != (name, pin)
                           and not (SPARE.match(instance) and cluster_of(instance) == cluster_of(name)
                                    and port in tied_inputs(layout, masters, instance))]
                if foreign:
                    reasons.append(f"{pin} also drives {counted(len(foreign), 'other pin')}, "
                                   f"first {foreign[0][0]} {foreign[0][1]}")
                continue
            if net is None:
                continue
            others = [(instance, port) for instance, port in layout.net_pins[net] if (instance, port) != (name, pin)]
            if others:
                reasons.append(f"{pin} drives {net} with {counted(len(others), 'other pin')}")
        if reasons:
            used.append((name, ", ".join(reasons)))
    return used


def tied_inputs(layout, masters, instance):
    spare = layout.spares.get(instance)
    if spare is None:
        return ()
    if kind_of(instance) == "flop":
        return ("D",)
    return masters[spare["master"]]["inputs"]


def plain(name):
    return name.replace("\\", "")


def figure(value, digits=2):
    return f"{value:,.{digits}f}"


def counted(number, noun):
    return f"{number} {noun}" if number == 1 else f"{number} {noun}s"


def listed(names, limit=8):
    text = ", ".join(names[:limit])
    if len(names) > limit:
        text += f" and {len(names) - limit} more"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="final", required=True, help="final DEF")
    parser.add_argument("--placed", required=True, help="placed DEF with the spares as created")
    parser.add_argument("--report", required=True)
    parser.add_argument("--platform", default=os.environ.get("PLATFORM_DIR"))
    parser.add_argument("--pitch", type=float, default=32.4)
    parser.add_argument("--clusters-min", type=int, default=70)
    parser.add_argument("--share-min", type=float, default=1.0)
    parser.add_argument("--share-max", type=float, default=2.0)
    parser.add_argument("--used-max", type=int, default=0)
    arguments = parser.parse_args()

    if not arguments.platform:
        raise InputError("PLATFORM_DIR is not set")
    masters = read_lefs(Path(arguments.platform) / "lef")
    placed = read_def(arguments.placed, masters, nets=False)
    final = read_def(arguments.final, masters, nets=True)
    if not final.spares:
        raise InputError(f"{arguments.final} holds no spare cell")
    if not placed.spares:
        raise InputError(f"{arguments.placed} holds no spare cell")
    units = final.units
    failures = {}

    # kept as placed
    changes = []
    for name, spare in sorted(placed.spares.items()):
        now = final.spares.get(name)
        if now is None:
            changes.append((name, "missing"))
            continue
        if now["master"] != spare["master"]:
            changes.append((name, f"resized to {now['master']}"))
        if now["location"] != spare["location"] or now["orient"] != spare["orient"]:
            changes.append((name, "moved to ({:.3f}, {:.3f}) {}".format(
                now["location"][0] / units, now["location"][1] / units, now["orient"])))
        if now["status"] != "FIXED":
            changes.append((name, f"{now['status'] or 'without a status'}, not FIXED"))
    for name in sorted(set(final.spares) - set(placed.spares)):
        changes.append((name, "not in the placed DEF"))
    if changes:
        failures["present"] = (f"{counted(len(changes), 'difference')} from the {len(placed.spares)} placed spares: "
                               + listed([f"{name} {change}" for name, change in changes]))

    # clusters
    clusters = {}
    for name in final.spares:
        clusters.setdefault(cluster_of(name), {}).setdefault(kind_of(name), set()).add(int(SPARE.match(name).group(3)))
    incomplete = []
    for cluster, kinds in sorted(clusters.items()):
        faults = []
        for kind, count in CLUSTER.items():
            indices = kinds.get(kind, set())
            if indices != set(range(count)):
                faults.append(f"{kind} {len(indices)} of {count}")
        faults += [f"unexpected {kind}" for kind in sorted(set(kinds) - set(CLUSTER))]
        if faults:
            incomplete.append((f"spare_{cluster}", ", ".join(faults)))
    count_faults = []
    if len(clusters) < arguments.clusters_min:
        count_faults.append(f"{len(clusters)} clusters, fewer than {arguments.clusters_min}")
    if incomplete:
        count_faults.append(f"{counted(len(incomplete), 'cluster')} incomplete, "
                            + listed([f"{name} with {fault}" for name, fault in incomplete], 4))
    if count_faults:
        failures["count"] = ", ".join(count_faults)

    # types
    kinds = {}
    for name, spare in final.spares.items():
        entry = kinds.setdefault(kind_of(name), {"masters": set(), "count": 0, "area": 0.0})
        entry["masters"].add(spare["master"])
        entry["count"] += 1
        width, height = masters[spare["master"]]["size"]
        entry["area"] += width * height
    order = [kind for kind in CLUSTER if kind in kinds] + sorted(set(kinds) - set(CLUSTER))

    # share of the logic cells
    spare_count = len(final.spares)
    spare_area = sum(entry["area"] for entry in kinds.values())
    logic_count = len(final.logic)
    logic_area = sum(cell[3] for cell in final.logic)
    count_share = 100 * spare_count / logic_count
    area_share = 100 * spare_area / logic_area
    if not arguments.share_min <= area_share <= arguments.share_max:
        failures["share"] = (f"spares take {area_share:.2f}% of the logic cell area, outside "
                             f"{arguments.share_min:.2f}% to {arguments.share_max:.2f}%")

    # regions
    bounds = regions(final)
    names = ["west strip", "south strip", "spine", "channels", "east under the notch"]
    region_spares = {region: [] for region in names}
    for name, spare in final.spares.items():
        region_spares[region_of(spare["box"], bounds)].append(name)
    if region_spares["spine"]:
        failures["spine"] = (f"{counted(len(region_spares['spine']), 'spare')} in the spine keep-out: "
                             + listed(sorted(region_spares["spine"])))

    # distance from every other logic cell to the nearest spare of each type
    others = [cell for cell in final.logic if not SPARE.match(cell[0])]
    points = numpy.array([(cell[1], cell[2]) for cell in others])
    distances = []
    for kind in order:
        spare_names = sorted(name for name in final.spares if kind_of(name) == kind)
        spares = numpy.array([centre(final, name) for name in spare_names])
        nearest = numpy.empty(len(points))
        which = numpy.empty(len(points), dtype=int)
        for first in range(0, len(points), 16384):
            chunk = points[first:first + 16384]
            squares = ((chunk[:, None, :] - spares[None, :, :]) ** 2).sum(axis=2)
            which[first:first + 16384] = squares.argmin(axis=1)
            nearest[first:first + 16384] = squares.min(axis=1)
        worst = int(nearest.argmax())
        distances.append((kind, len(spare_names), float(numpy.sqrt(nearest[worst])), others[worst],
                          spare_names[which[worst]]))
    far = [(kind, distance, cell) for kind, _, distance, cell, _ in distances if distance > arguments.pitch]
    if far:
        reaches = [f"{kind} {distance:.1f} um from {plain(cell[0])}" for kind, distance, cell in far]
        failures["distance"] = ", ".join(reaches) + f", over the pitch of {arguments.pitch} um"

    # spares in use
    used = used_spares(final, masters)
    if len(used) > arguments.used_max:
        failures["used"] = (f"{counted(len(used), 'spare')} used, more than {arguments.used_max}: "
                            + listed([name for name, _ in used]))

    # report
    spine = [value / units for value in bounds["spine"]]
    text = [
        "Spare cells",
        "===========",
        "",
        f"The final DEF {literal(arguments.final)} holds {spare_count:,} spares in {len(clusters)} clusters,",
        f"compared with the placed DEF {literal(arguments.placed)}.",
        "",
        "Types",
        "-----",
        "",
    ]
    rows = [[kind, ", ".join(sorted(kinds[kind]["masters"])), kinds[kind]["count"], figure(kinds[kind]["area"])]
            for kind in order]
    rows.append(["all", "", spare_count, figure(spare_area)])
    text += table(["Type", "Master", "Spares", "Area (um2)"], rows)

    text += [
        "",
        "Regions",
        "-------",
        "",
        "The spine keep-out runs from ({:.2f}, {:.2f}) to ({:.2f}, {:.2f}) um, between the macro rows.".format(*spine),
        "A spare belongs to the spine when its box overlaps the keep-out, and otherwise to the region of",
        "its centre, so a cluster across a boundary counts in both regions.",
        "",
    ]
    west = bounds["west"] / units
    south = bounds["south"] / units
    notch_x, notch_y = (value / units for value in bounds["notch"])
    extents = {
        "west strip": f"x below {west:.2f}",
        "south strip": f"y below {south:.2f}",
        "spine": "the keep-out",
        "channels": f"x from {west:.2f} to {notch_x:.2f}",
        "east under the notch": f"x from {notch_x:.2f}, y below {notch_y:.2f}",
    }
    rows = [[region, extents[region], len(region_spares[region]),
             len({cluster_of(name) for name in region_spares[region]})] for region in names]
    text += table(["Region", "Extent (um)", "Spares", "Clusters"], rows)

    text += [
        "",
        "Share",
        "-----",
        "",
        "Logic cells are every component but the macros, fill, decap and tap cells, spares included.",
        "",
    ]
    rows = [
        ["cells", f"{logic_count:,}", f"{spare_count:,}", f"{count_share:.2f}"],
        ["area (um2)", figure(logic_area), figure(spare_area), f"{area_share:.2f}"],
    ]
    text += table(["Measure", "Logic cells", "Spares", "Share (%)"], rows)

    text += [
        "",
        "Distance",
        "--------",
        "",
        "The largest distance from a logic cell that is not a spare to the nearest spare of each type,",
        f"centre to centre, against the pitch of {arguments.pitch} um.",
        "",
    ]
    rows = [[kind, count, f"{distance:.1f}", literal(plain(cell[0])), f"({cell[1]:.2f}, {cell[2]:.2f})",
             literal(spare)] for kind, count, distance, cell, spare in distances]
    text += table(["Type", "Spares", "Largest (um)", "Cell", "Cell at (um)", "Nearest spare"], rows)

    text += ["", "Used spares", "-----------", ""]
    if used:
        text += table(["Spare", "Connection"], [[literal(name), plain(reason)] for name, reason in used])
    else:
        text.append("No spare is used.")

    if changes:
        text += ["", "Changes since placement", "-----------------------", ""]
        text += table(["Spare", "Change"], [[literal(name), change] for name, change in changes])
    if incomplete:
        text += ["", "Incomplete clusters", "-------------------", ""]
        text += table(["Cluster", "Fault"], [[literal(name), fault] for name, fault in incomplete])

    rows = [[item, "fail" if item in failures else "pass"] for item in ITEMS]
    text += ["", "Checks", "------", ""] + table(["Item", "Result"], rows)
    Path(arguments.report).write_text("\n".join(text) + "\n")

    for item in ITEMS:
        if item in failures:
            print(f"FAIL {item}: {plain(failures[item])}")
    if failures:
        print(f"spare check: {len(failures)} of {len(ITEMS)} items failed, see {arguments.report}")
        return 1
    print("spare check: every item passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL input: {error}")
        sys.exit(1)
    except (OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL input: {type(error).__name__} {error}")
        sys.exit(1)
