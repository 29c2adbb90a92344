import argparse
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

from hold_cells import CLASSES, Failure, plain, read_lines, read_table, table

HOLD_NAME = re.compile(r"^hold\d+$")
PORT_NAME = re.compile(r"^(input|output)\d+$")
SPARE_NAME = re.compile(r"^spare_\d+_")
TREE_NAME = re.compile(r"^clkbuf_")
SRAM_CLOCK_NAME = re.compile(r"^clock_")
PHYSICAL_MASTER = re.compile(r"^(FILLER|TAPCELL|DECAP)")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOLERANCE = 0.001


# liberty: pin capacitance of every pin, and for registers the clock pin and its internal energy

def block_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    for brace in re.compile(r"[{}]").finditer(text, start):
        depth += 1 if brace.group(0) == "{" else -1
        if not depth:
            return brace.end()
    raise Failure(f"Liberty group at offset {start} has no end")


def liberty_blocks(text, keyword):
    """(name, body) of each group 'keyword (name) { ... }' at any depth."""
    for match in re.finditer(rf"\b{keyword}\s*\(\s*\"?([^\")]*?)\"?\s*\)\s*\{{", text):
        yield match.group(1).strip(), text[match.end():block_end(text, match.end()) - 1]


def top_level(body):
    """The body with every nested group taken out, so that only its own attributes remain."""
    parts = []
    position = 0
    for match in re.finditer(r"\{", body):
        if match.start() < position:
            continue
        parts.append(body[position:match.start()])
        position = block_end(body, match.end())
    parts.append(body[position:])
    return "".join(parts)


def interpolate(index, values, point):
    if len(values) == 1:
        return values[0]
    if len(index) != len(values):
        raise Failure(f"Liberty table of {len(values)} values on an index of {len(index)}")
    if point <= index[0]:
        lower = 0
    elif point >= index[-1]:
        lower = len(index) - 2
    else:
        lower = max(position for position, value in enumerate(index) if value <= point)
        lower = min(lower, len(index) - 2)
    span = index[lower + 1] - index[lower]
    return values[lower] + (values[lower + 1] - values[lower]) * (point - index[lower]) / span


def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", text)]


def pin_energy(body, slew):
    """Internal energy in fJ that one rise and one fall of an input pin take, the mean over the
    Liberty's states, with the groups of both supplies added."""
    states = {}
    for start, (_, inner) in enumerate(liberty_blocks(body, "internal_power")):
        when = re.search(r'when\s*:\s*"([^"]*)"', inner)
        key = when.group(1) if when else ""
        energy = 0.0
        for kind in ("rise_power", "fall_power"):
            found = list(liberty_blocks(inner, kind))
            if len(found) != 1:
                raise Failure(f"Liberty internal power number {start} has {len(found)} {kind} tables")
            table_text = found[0][1]
            values = re.search(r"values\s*\(([^;]*)\)\s*;", table_text, re.S)
            if not values:
                raise Failure(f"Liberty {kind} table without values number {start}")
            index = re.search(r'index_1\s*\(\s*"([^"]*)"\s*\)', table_text)
            energy += interpolate(numbers(index.group(1)) if index else [0.0], numbers(values.group(1)), slew)
        states[key] = states.get(key, 0.0) + energy
    if not states:
        raise Failure("Liberty clock pin without internal power")
    return sum(states.values()) / len(states)


def read_liberty(paths, slew):
    cells = {}
    for path in paths:
        text = "\n".join(read_lines(path))
        units = re.search(r'capacitive_load_unit\s*\(\s*1\s*,\s*(ff|pf)\s*\)', text, re.I)
        if not units:
            raise Failure(f"{path}: no capacitive load unit")
        scale = 1.0 if units.group(1).lower() == "ff" else 1000.0
        if re.search(r"voltage_unit\s*:\s*\"1V\"", text) is None:
            raise Failure(f"{path}: voltage unit is not 1V")
        for name, body in liberty_blocks(text, "cell"):
            own = top_level(body)
            register = bool(re.search(r"\b(ff|latch)\s*\(", body)) and "clock_gating_integrated_cell" not in own
            cell = {"pins": {}, "outputs": set(), "register": register, "clock": None, "energy": None}
            for pin, pin_body in liberty_blocks(body, "pin"):
                attributes = top_level(pin_body)
                capacitance = re.search(r"\bcapacitance\s*:\s*([-0-9.eE+]+)\s*;", attributes)
                if capacitance:
                    cell["pins"][pin] = float(capacitance.group(1)) * scale
                if re.search(r"\bdirection\s*:\s*output\s*;", attributes):
                    cell["outputs"].add(pin)
                if register and re.search(r"\bclock\s*:\s*true\s*;", attributes):
                    cell["clock"] = pin
                    cell["energy"] = pin_energy(pin_body, slew)
            if register and cell["clock"] is None:
                raise Failure(f"{path}: register {name} has no clock pin")
            cells[name] = cell
    if not cells:
        raise Failure("no Liberty cells read")
    return cells


# layout

def read_lef_areas(paths):
    areas = {}
    for path in paths:
        macro = None
        for line in read_lines(path):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                if len(fields) < 4 or fields[2] != "BY":
                    raise Failure(f"{path}: unparsed line '{line}'")
                areas[macro] = float(fields[1]) * float(fields[3])
    if not areas:
        raise Failure("no cell sizes in the LEF files")
    return areas


def read_def(path, registers):
    """Instances {name: master}, and the nets that reach a register's clock pin:
    {net: [(instance, pin)]}, with the driver among the pins."""
    components = {}
    nets = {}
    section = None
    current = None
    connections = None
    for line in read_lines(path):
        stripped = line.strip()
        if stripped.startswith("COMPONENTS "):
            section = "components"
            continue
        if stripped.startswith("NETS "):
            section = "nets"
            continue
        if stripped.startswith("END "):
            section = None
            continue
        if section == "components" and stripped.startswith("- "):
            fields = stripped.split()
            if len(fields) < 3:
                raise Failure(f"{path}: unparsed component '{stripped}'")
            components[plain(fields[1])] = fields[2]
        elif section == "nets":
            if stripped.startswith("- "):
                current = plain(stripped.split()[1])
                connections = []
                text = stripped[2 + len(stripped.split()[1]):]
            elif connections is not None:
                text = stripped
            else:
                continue
            head = text.split("+")[0].split(";")[0]
            for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                connections.append((plain(instance), pin))
            if "+" in text or ";" in text:
                if any(instance != "PIN" and registers.get(components.get(instance)) == pin
                       for instance, pin in connections):
                    nets[current] = connections
                connections = None
    if not components:
        raise Failure(f"{path}: no COMPONENTS section")
    if not nets:
        raise Failure(f"{path}: no net reaches a register clock pin")
    return components, nets


def read_spef_caps(path, wanted):
    """Total capacitance in fF of the wanted nets."""
    names = {}
    caps = {}
    scale = None
    in_map = False
    for line in read_lines(path):
        if line.startswith("*C_UNIT"):
            fields = line.split()
            scale = float(fields[1]) * {"FF": 1.0, "PF": 1000.0}[fields[2].upper()]
        elif line.startswith("*NAME_MAP"):
            in_map = True
        elif line.startswith("*D_NET"):
            in_map = False
            fields = line.split()
            if len(fields) != 3:
                raise Failure(f"{path}: unparsed line '{line}'")
            name = plain(names.get(fields[1], fields[1]))
            if name in wanted:
                caps[name] = float(fields[2])
        elif in_map and line.startswith("*") and line[1:2].isdigit():
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}: unparsed line '{line}'")
            names[fields[0]] = fields[1]
    if scale is None:
        raise Failure(f"{path}: no *C_UNIT line")
    missing = set(wanted) - set(caps)
    if missing:
        raise Failure(f"{path}: no parasitics for net {sorted(missing)[0]} ({len(missing)} missing)")
    return {name: value * scale for name, value in caps.items()}


# sign-off's figures

def read_instances(path):
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    rows = {}
    lines = read_lines(path)
    if not lines or lines[0].split("\t") != columns:
        raise Failure(f"{path}: unexpected columns '{lines[0] if lines else ''}'")
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{index}: unparsed line '{line}'")
        try:
            values = [float(value) * 1e3 for value in fields[2:]]
        except ValueError:
            raise Failure(f"{path}:{index}: unparsed line '{line}'") from None
        rows[fields[0]] = {"master": fields[1], "internal": values[0], "switching": values[1],
                           "leakage": values[2], "total": values[3]}
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_clock_activity(path):
    """Transitions per ns of each register pin that the sign-off's activity names, by instance/pin."""
    rates = {}
    for index, line in enumerate(read_lines(path), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = ACTIVITY.match(line)
        if not match:
            raise Failure(f"{path}:{index}: unparsed line '{line}'")
        name = plain(match.group(1))
        instance, _, pin = name.rpartition(".")
        rates[(instance, pin)] = float(match.group(2)) * 1e-9
    if not rates:
        raise Failure(f"{path}: no activity lines")
    return rates


def figure(report, name):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        raise Failure(f"sign-off report has no figure {name}") from None


# groups

GROUPS = [
    ("tree", "clock tree buffers"),
    ("sram_clock", "SRAM clock buffers (clock_*)"),
    ("gate", "clock gates (ICG)"),
    ("clock_pins", "register clock pins (derived)"),
    ("registers", "registers, less their clock pins"),
    ("logic", "combinational logic"),
] + [(f"hold_{key}", f"hold cells, {title}") for key, title in CLASSES] + [
    ("port", "port buffers"),
    ("spare", "spare cells"),
    ("physical", "fill, tap and decap (area only)"),
    ("sram", "SRAM macros, Liberty"),
]
CLOCK_GROUPS = ["tree", "sram_clock", "gate", "clock_pins"]


def group_of(name, master, liberty, hold_classes):
    if master.startswith("fakeram"):
        return "sram"
    if PHYSICAL_MASTER.match(master):
        return "physical"
    if SPARE_NAME.match(name):
        return "spare"
    if HOLD_NAME.match(name):
        if name not in hold_classes:
            raise Failure(f"hold cell {name} has no class in the hold report")
        return f"hold_{hold_classes[name]}"
    if PORT_NAME.match(name):
        return "port"
    if TREE_NAME.match(name):
        return "tree"
    if SRAM_CLOCK_NAME.match(name):
        return "sram_clock"
    if master.startswith("ICG"):
        return "gate"
    if master not in liberty:
        raise Failure(f"no Liberty view of {master} ({name})")
    return "registers" if liberty[master]["register"] else "logic"


def report(arguments):
    signoff = Path(arguments.signoff)
    instances = read_instances(signoff / "power" / "instances.tsv")
    report_path = signoff / "report.json"
    if not report_path.is_file():
        raise Failure(f"missing input: {report_path}")
    summary = json.loads(report_path.read_text())
    power_mw = figure(summary, "power_mw")
    cell_area = figure(summary, "cell_area_um2")
    macro_area = figure(summary, "macro_area_um2")
    limits_path = Path(arguments.limits)
    if not limits_path.is_file():
        raise Failure(f"missing input: {limits_path}")
    macro_mw = tomllib.loads(limits_path.read_text()).get("power", {}).get("macro_mw")
    if not macro_mw:
        raise Failure(f"{limits_path}: no [power] macro_mw")

    liberty = read_liberty(arguments.liberty, arguments.clock_slew)
    registers = {name: cell["clock"] for name, cell in liberty.items() if cell["register"]}
    areas = read_lef_areas(arguments.lef)
    components, clock_nets = read_def(arguments.layout, registers)
    rates = read_clock_activity(signoff / "activity" / "activity.tcl")

    hold_classes = {}
    for line, row in read_table(arguments.hold_classes, ["cell", "master", "class"]):
        hold_classes[row["cell"]] = row["class"]

    leakage = {}
    for line, row in read_table(arguments.leakage, ["instance", "cell", "leakage_w"]):
        try:
            leakage[row["instance"]] = float(row["leakage_w"]) * 1e3
        except ValueError:
            raise Failure(f"{arguments.leakage}:{line}: unparsed line '{row['leakage_w']}'") from None
    leakage_total = None
    for line in read_lines(arguments.leakage_report):
        match = re.search(r"total ([0-9.]+) mW", line)
        if match:
            leakage_total = float(match.group(1))
    if leakage_total is None:
        raise Failure(f"{arguments.leakage_report}: no total line")

    # the layout and sign-off's table must hold the same instances
    if set(components) != set(instances):
        only_layout = sorted(set(components) - set(instances))
        only_table = sorted(set(instances) - set(components))
        raise Failure(f"layout and sign-off's power table differ: {len(only_layout)} instances only in the layout "
                      f"({only_layout[:1]}), {len(only_table)} only in the table ({only_table[:1]})")

    fields = ["count", "area", "internal", "switching", "leakage", "total", "leakage_ss"]
    sums = {key: dict.fromkeys(fields, 0.0) for key, _ in GROUPS}
    group = {}
    for name, row in instances.items():
        master = row["master"]
        if master not in areas:
            raise Failure(f"no LEF size of {master} ({name})")
        key = group_of(name, master, liberty, hold_classes)
        group[name] = key
        entry = sums[key]
        entry["count"] += 1
        entry["area"] += areas[master]
        for field in ("internal", "switching", "leakage", "total"):
            entry[field] += row[field]
        if key != "physical":
            if name not in leakage:
                raise Failure(f"no leakage at SS for {name}")
            entry["leakage_ss"] += leakage[name]
    if sum(key.startswith("hold_") for key in group.values()) != len(hold_classes):
        raise Failure(f"{len(hold_classes)} hold cells in the hold report, "
                      f"{sum(key.startswith('hold_') for key in group.values())} in the layout")

    # register clock pins: internal energy from the Liberty at each pin's own clock rate
    clock_internal = 0.0
    pins = 0
    least = None
    for name, key in group.items():
        if key != "registers":
            continue
        master = instances[name]["master"]
        pin = liberty[master]["clock"]
        if (name, pin) not in rates:
            raise Failure(f"sign-off's activity has no rate for {name}/{pin}")
        cycles = rates[(name, pin)] / 2.0
        clock_internal += liberty[master]["energy"] * cycles * 1e-3
        pins += 1
        if cycles > 0:
            per_cycle = instances[name]["internal"] / cycles * 1e3
            if least is None or per_cycle < least[0]:
                least = (per_cycle, name, liberty[master]["energy"])

    # and the share of the clock leaf nets' switching that their pin capacitance takes
    wire = read_spef_caps(arguments.spef, set(clock_nets))
    clock_switching = 0.0
    moved = {}
    for net, connections in clock_nets.items():
        drivers = []
        register_cap = 0.0
        load_cap = 0.0
        for instance, pin in connections:
            if instance == "PIN":
                raise Failure(f"clock leaf net {net} reaches the port {pin}")
            master = components[instance]
            cell = liberty.get(master)
            if cell is not None and pin in cell["outputs"]:
                drivers.append(instance)
                continue
            if cell is None or pin not in cell["pins"]:
                raise Failure(f"no Liberty capacitance for {instance}/{pin} ({master}) on clock net {net}")
            load_cap += cell["pins"][pin]
            if group[instance] == "registers" and cell["clock"] == pin:
                register_cap += cell["pins"][pin]
        if len(drivers) != 1:
            raise Failure(f"clock leaf net {net} has {len(drivers)} drivers")
        driver = drivers[0]
        share = register_cap / (load_cap + wire[net])
        power = instances[driver]["switching"] * share
        clock_switching += power
        moved[group[driver]] = moved.get(group[driver], 0.0) + power
    for key, power in moved.items():
        sums[key]["switching"] -= power
        sums[key]["total"] -= power
    sums["registers"]["internal"] -= clock_internal
    sums["registers"]["total"] -= clock_internal
    if sums["registers"]["internal"] < 0:
        raise Failure(f"derived clock pin power {clock_internal:.3f} mW exceeds the registers' internal power")
    sums["clock_pins"].update(count=pins, internal=clock_internal, switching=clock_switching,
                              total=clock_internal + clock_switching)

    # totals against sign-off's
    srams = sums["sram"]["count"]
    macro_masters = {instances[name]["master"] for name, key in group.items() if key == "sram"}
    missing = [master for master in macro_masters if master not in macro_mw]
    if missing:
        raise Failure(f"no [power] macro_mw for {missing[0]}")
    added = sum(macro_mw[instances[name]["master"]] for name, key in group.items() if key == "sram")
    instance_total = sum(entry["total"] for entry in sums.values())
    total = instance_total + added
    area = sum(entry["area"] for key, entry in sums.items() if key not in ("physical", "sram"))

    def share(value, whole):
        return f"{100.0 * value / whole:.1f}%"

    lines = [f"power and area by group of {arguments.layout}",
             f"sign-off run {signoff}, power at TT with the workload's activity", ""]
    rows = []
    for key, title in GROUPS:
        entry = sums[key]
        if key.startswith("hold_") and not entry["count"]:
            continue
        power = [f"{entry['internal']:.3f}", f"{entry['switching']:.3f}", f"{1e3 * entry['leakage']:.1f}",
                 f"{entry['total']:.3f}"]
        if key == "physical":
            power = ["-"] * 4
        rows.append([title, int(entry["count"]), f"{entry['area']:.1f}", *power,
                     "-" if key == "physical" else share(entry["total"], total)])
        if key == "clock_pins":
            clock = {field: sum(sums[name][field] for name in CLOCK_GROUPS) for field in fields}
            rows.append(["  clock network", "", f"{clock['area']:.1f}",
                         f"{clock['internal']:.3f}", f"{clock['switching']:.3f}", f"{1e3 * clock['leakage']:.1f}", f"{clock['total']:.3f}",
                         share(clock["total"], total)])
        if key == f"hold_{CLASSES[-1][0]}":
            hold = {field: sum(sums[name][field] for name in sums if name.startswith("hold_")) for field in fields}
            rows.append(["  hold cells", int(hold["count"]), f"{hold['area']:.1f}",
                         f"{hold['internal']:.3f}", f"{hold['switching']:.3f}", f"{1e3 * hold['leakage']:.1f}", f"{hold['total']:.3f}",
                         share(hold["total"], total)])
    rows.append(["sign-off's SRAM figure", int(srams), "", "", "", "", f"{added:.3f}", share(added, total)])
    rows.append(["all", "", f"{area:.1f}", "", "", "", f"{total:.3f}", "100.0%"])
    lines += table(["group", "cells", "area um2", "internal mW", "switching mW", "leakage uW", "total mW", "share"],
                   rows)
    sram = sums["sram"]["total"]
    lines += ["",
              f"SRAM macros: {sram:.3f} mW as the Liberty gives them, {sram + added:.3f} mW as sign-off counts them "
              f"({int(srams)} at {added / srams:g} mW each added).",
              f"Area of all is the logic cells and spares, as sign-off's cell area counts it. The macros take "
              f"{sums['sram']['area']:.1f} um2 and sign-off gives {macro_area:.1f} um2.",
              ""]

    lines += ["The register clock pins are derived. Their internal power is the clock pin's internal energy from the",
              f"Liberty (TT, at a clock slew of {arguments.clock_slew:g} ps, the mean over its states with both supplies' "
              f"groups) times each",
              "register's own clock rate in the workload's activity. Their switching power is the share of each clock "
              "leaf net's",
              "switching that the register clock pins take of the net's capacitance (wire from the SPEF, pins from the "
              "Liberty).",
              "Both are moved out of the registers' internal power and out of the leaf drivers' switching power.",
              f"  registers {pins}, clock pin internal {clock_internal:.3f} mW, leaf nets {len(clock_nets)}, "
              f"switching share {clock_switching:.3f} mW",
              f"  least internal energy of a register per clock cycle in sign-off's table: {least[0]:.3f} fJ "
              f"({least[1]}), Liberty clock pin {least[2]:.3f} fJ" if least else "",
              ""]

    # leakage at SS
    leakage_rows = []
    leakage_sum = 0.0
    for key, title in GROUPS:
        entry = sums[key]
        if key in ("physical", "clock_pins") or (key.startswith("hold_") and not entry["count"]):
            continue
        leakage_sum += entry["leakage_ss"]
    for key, title in GROUPS:
        entry = sums[key]
        if key in ("physical", "clock_pins") or (key.startswith("hold_") and not entry["count"]):
            continue
        leakage_rows.append([title, int(entry["count"]), f"{1e3 * entry['leakage_ss']:.1f}",
                             f"{1e3 * entry['leakage']:.1f}", share(entry["leakage_ss"], leakage_sum)])
    leakage_rows.append(["all", "", f"{1e3 * leakage_sum:.1f}",
                         f"{1e3 * sum(entry['leakage'] for entry in sums.values()):.1f}", "100.0%"])
    lines.append("leakage at SS by group (SRAMs on their typical view), against TT")
    lines += table(["group", "cells", "SS uW", "TT uW", "share SS"], leakage_rows)
    lines += ["", "Register clock pins have no leakage of their own and stay with the registers.", ""]

    # checks against sign-off's figures
    checks = [("power", total, power_mw, "mW"), ("cell area", area, cell_area, "um2"),
              ("macro area", sums["sram"]["area"], macro_area, "um2"),
              ("leakage at SS", leakage_sum, leakage_total, "mW")]
    failed = []
    lines.append("totals against sign-off's report and the leakage report")
    rows = []
    for name, ours, theirs, unit in checks:
        difference = abs(ours - theirs) / theirs
        rows.append([name, f"{ours:.3f}", f"{theirs:.3f}", unit, f"{100 * difference:.4f}%",
                     "ok" if difference <= TOLERANCE else "FAIL"])
        if difference > TOLERANCE:
            failed.append(f"{name} {ours:.3f} {unit} against {theirs:.3f}")
    lines += table(["total", "breakdown", "reference", "unit", "difference", "within 0.1%"], rows)
    lines.append("")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    if failed:
        print("\n".join(lines[-len(rows) - 3:]))
        raise Failure("totals differ: " + ", ".join(failed))
    print(f"power breakdown: {total:.2f} mW (sign-off {power_mw:.2f}), cell area {area:.1f} um2 "
          f"(sign-off {cell_area:.1f}), {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True, help="sign-off run folder")
    parser.add_argument("--limits", required=True)
    parser.add_argument("--layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="typical views of the power check")
    parser.add_argument("--clock-slew", type=float, default=15.0)
    parser.add_argument("--hold-classes", required=True)
    parser.add_argument("--leakage", required=True)
    parser.add_argument("--leakage-report", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        report(arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
