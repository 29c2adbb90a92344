import argparse
import gzip
import re
import sys
from pathlib import Path

CORNERS = {"fast": "FF", "slow": "SS"}
CLASSES = [
    ("port_input", "port minimum delay, inputs"),
    ("port_output", "port minimum delay, outputs"),
    ("sram", "SRAM clock lateness"),
    ("scan", "scan links"),
    ("unit", "short register-to-register in one unit"),
    ("other", "other"),
]
ORIGINS = [
    ("synthesis", "synthesis cells"),
    ("scan", "scan replacement"),
    ("port", "port buffers"),
    ("clock", "clock tree"),
    ("hold", "hold"),
    ("repair", "other repair"),
    ("eco", "ECO cones"),
    ("spare", "spare cells"),
]
SPARE_NAME = re.compile(r"^spare_\d+_")
FLOW_NAMES = [
    ("hold", re.compile(r"^hold\d+$")),
    ("port", re.compile(r"^(input|output)\d+$")),
    ("clock", re.compile(r"^(clkbuf_|clock_)")),
    ("scan", re.compile(r"^scan_enable_buffer_|_output$")),
    ("repair", re.compile(r"^(rebuffer|remap|load_slew|split|wire|max_cap|max_length|clone)\d+$")),
    ("eco", re.compile(r"^eco\d+_")),
]
HOLD_INSERTED = re.compile(r"RSZ-0032\] Inserted (\d+) hold buffers")
TRIM_REMOVED = re.compile(r"^hold trim: (\d+) hold cells removed")
ADDED_CELLS = re.compile(r"^added cells: (\d+)$")
MAPPED = re.compile(r"\*(\d+)(?=[:\s]|$)")


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"missing input: {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read().splitlines()


def read_table(path, columns):
    lines = read_lines(path)
    if not lines or lines[-1] != "complete":
        raise Failure(f"{path} was cut short")
    if lines[0].split("\t") != columns:
        raise Failure(f"{path}: unexpected columns '{lines[0]}'")
    rows = []
    for index, line in enumerate(lines[1:-1], 2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            raise Failure(f"{path}:{index}: unparsed line '{line}'")
        rows.append((index, dict(zip(columns, fields))))
    return rows


def number(path, line, text):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}:{line}: unparsed number '{text}'") from None


# spef: the router's parasitics, with the nets that the removal joined taken from placement

def spef_sections(lines):
    """Header lines, name map, and the D_NET sections as (mapped name, lines)."""
    header = []
    names = {}
    sections = []
    index = 0
    section = None
    while index < len(lines) and not lines[index].startswith("*D_NET"):
        line = lines[index]
        if re.match(r"^\*[A-Z]", line):
            section = line.split()[0]
        elif section == "*NAME_MAP" and line.strip():
            fields = line.split()
            if len(fields) != 2 or not MAPPED.fullmatch(fields[0]):
                raise Failure(f"SPEF line {index + 1}: unparsed line '{line}'")
            names[fields[0]] = fields[1]
        header.append(line)
        index += 1
    while index < len(lines):
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.startswith("*D_NET"):
            raise Failure(f"SPEF line {index + 1}: unparsed line '{line}'")
        net = line.split()[1]
        start = index
        while index < len(lines) and lines[index].strip() != "*END":
            index += 1
        if index == len(lines):
            raise Failure(f"SPEF net {net} has no *END")
        sections.append((names.get(net, net), lines[start:index + 1]))
        index += 1
    return header, names, sections


def merge_spef(arguments):
    changed = {plain(name) for name in read_lines(arguments.changed) if name}
    removed = {plain(name) for name in read_lines(arguments.removed) if name}
    routed_header, _, routed = spef_sections(read_lines(arguments.routed))
    estimated_header, estimated_names, estimated = spef_sections(read_lines(arguments.estimated))

    # The estimate may be written in other units, so its capacitances and resistances are scaled to
    # the router's.
    def settings(header, keys):
        found = {}
        for line in header:
            fields = line.split()
            if fields and fields[0].lstrip("*") in keys:
                found[fields[0].lstrip("*")] = fields[1:]
        if set(found) != set(keys):
            raise Failure(f"SPEF header lacks {sorted(set(keys) - set(found))}")
        return found
    separators = ["DIVIDER", "DELIMITER", "BUS_DELIMITER"]
    if settings(routed_header, separators) != settings(estimated_header, separators):
        raise Failure("SPEF separators differ between the router's and the estimate")
    scales = {"F": 1e-15, "FF": 1e-15, "PF": 1e-12, "NF": 1e-9, "UF": 1e-6,
              "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}

    def scale(header, key):
        value, name = settings(header, [key])[key]
        if name.upper() not in scales:
            raise Failure(f"SPEF unit {key} {value} {name} unknown")
        return float(value) * scales[name.upper()]
    capacitance = scale(estimated_header, "C_UNIT") / scale(routed_header, "C_UNIT")
    resistance = scale(estimated_header, "R_UNIT") / scale(routed_header, "R_UNIT")

    def scaled(lines):
        result = []
        section = None
        for line in lines:
            fields = line.split()
            if fields[0] == "*D_NET":
                fields[2] = f"{float(fields[2]) * capacitance:.6g}"
                line = " ".join(fields)
            elif fields[0].startswith("*"):
                section = fields[0]
            elif section in ("*CAP", "*RES"):
                factor = capacitance if section == "*CAP" else resistance
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields)
            result.append(line)
        return result

    kept = [lines for name, lines in routed if plain(name) not in changed | removed]
    found = set()
    added = []
    for name, lines in estimated:
        if plain(name) in changed:
            found.add(plain(name))
            added.append(scaled([MAPPED.sub(lambda match: estimated_names.get(match.group(0), match.group(0)), line)
                                 for line in lines]))
    missing = changed - found
    if missing:
        raise Failure(f"the placement estimate has no net {sorted(missing)[0]} ({len(missing)} missing)")
    with open(arguments.output, "w") as output:
        output.write("\n".join(routed_header) + "\n")
        for lines in kept + added:
            output.write("\n".join(lines) + "\n\n")
    print(f"before-repair parasitics: {len(kept)} nets from the router, {len(added)} from placement, "
          f"{len(routed) - len(kept)} of the router's left out")


# report

def unit(name):
    top = plain(name).split(".")[0]
    return top if re.match(r"^[ug]_", top) else None


def endpoint_class(endpoint):
    start = endpoint["start"]
    if start.startswith("port:"):
        return "port_input"
    if endpoint["kind"] == "output_port":
        return "port_output"
    if endpoint["kind"] == "sram":
        return "sram"
    if endpoint["kind"] == "scan_input" and endpoint["scan_driver"] == plain(start):
        return "scan"
    if unit(start) and unit(start) == unit(endpoint["name"].split("/")[0]):
        return "unit"
    return "other"


def read_endpoints(path):
    columns = ["endpoint", "kind", "corner", "slack_with", "start_with", "slack_without", "start_without",
               "scan_driver", "clock_leaf"]
    endpoints = {}
    for line, row in read_table(path, columns):
        if row["corner"] not in CORNERS:
            raise Failure(f"{path}:{line}: unknown corner '{row['corner']}'")
        endpoint = endpoints.setdefault(row["endpoint"], {"name": row["endpoint"], "kind": row["kind"],
                                                          "scan_driver": row["scan_driver"],
                                                          "clock_leaf": row["clock_leaf"]})
        for timing in ("with", "without"):
            slack = row[f"slack_{timing}"]
            value = None if slack == "unconstrained" else number(path, line, slack)
            endpoint[(timing, row["corner"])] = value
            endpoint[("start", timing, row["corner"])] = row[f"start_{timing}"]
    for endpoint in endpoints.values():
        if any((timing, corner) not in endpoint for timing in ("with", "without") for corner in CORNERS):
            raise Failure(f"{path}: {endpoint['name']} lacks a corner")
        # the start of the worst path before repair, at the corner where it is worst
        constrained = [(endpoint[("without", corner)], corner) for corner in CORNERS
                       if endpoint[("without", corner)] is not None]
        if constrained:
            slack, corner = min(constrained)
            endpoint["worst"] = slack
            endpoint["start"] = endpoint[("start", "without", corner)]
        else:
            endpoint["worst"] = None
            endpoint["start"] = "-"
        endpoint["class"] = endpoint_class(endpoint)
    return endpoints


def sram_hold(liberty_files):
    """Largest hold constraint of each SRAM's inputs, in ps, by cell."""
    holds = {}
    for path in liberty_files:
        text = "\n".join(read_lines(path))
        cell = re.search(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)
        unit = re.search(r"time_unit\s*:\s*\"1(ns|ps)\"", text)
        if not cell or not unit:
            raise Failure(f"{path}: no cell or time unit")
        scale = 1000.0 if unit.group(1) == "ns" else 1.0
        values = []
        for block in re.finditer(r"timing_type\s*:\s*hold_rising\s*;(.*?)\n\s*\}\s*\n\s*\}", text, re.S):
            for table in re.finditer(r"values\s*\(([^;]*?)\)", block.group(1), re.S):
                for value in re.findall(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?", table.group(1)):
                    values.append(float(value) * scale)
        if not values:
            raise Failure(f"{path}: no hold constraint")
        holds[cell.group(1)] = max(values)
    return holds


def synthesis_names(netlist):
    names = set()
    for line in read_lines(netlist):
        match = re.match(r"^\s+(\w+_ASAP7_75t_\w+|fakeram\w+)\s+(\S+)\s*\(", line)
        if match:
            names.add(plain(match.group(2)))
    if not names:
        raise Failure(f"{netlist}: no cell instances")
    return names


def hold_by_stage(flow):
    stages = {}
    for stage in ("4_cts", "5_route"):
        counts = [int(match.group(1)) for match in map(HOLD_INSERTED.search, read_lines(Path(flow) / f"{stage}.log"))
                  if match]
        stages[stage] = counts
    added = {}
    for stage, report in (("4_cts", "4_cts_hold_cells.rpt"), ("5_route", "5_route_added_cells.rpt")):
        path = Path(flow) / "reports" / report
        lines = read_lines(path)
        match = ADDED_CELLS.match(lines[0]) if lines else None
        if not match:
            raise Failure(f"{path}:1: unparsed line '{lines[0] if lines else ''}'")
        added[stage] = int(match.group(1))
    # a base laid out for power and area takes hold cells out after routing, and may put some back
    trim_log = Path(flow) / "5_trim.log"
    if trim_log.exists():
        lines = read_lines(trim_log)
        removed = [int(match.group(1)) for match in map(TRIM_REMOVED.search, lines) if match]
        if len(removed) != 1:
            raise Failure(f"{trim_log}: no single count of hold cells removed")
        stages["5_trim"] = [-removed[0]] + [int(match.group(1)) for match in map(HOLD_INSERTED.search, lines) if match]
    in_cts = 0
    inside = False
    for line in read_lines(Path(flow) / "4_cts.def"):
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and re.match(r"^\s*-\s+hold\d+\s", line):
            in_cts += 1
    return stages, added, in_cts


def table(header, rows):
    widths = [max(len(str(row[index])) for row in rows + [header]) for index in range(len(header))]
    lines = ["  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                       for index, (cell, width) in enumerate(zip(header, widths)))]
    lines.append("  ".join("-" * width for width in widths))
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    return lines


def slack_text(value):
    return "-" if value is None else f"{value:.1f}"


def worst(values):
    values = [value for value in values if value is not None]
    return min(values) if values else None


def report(arguments):
    tables = Path(arguments.timing)
    endpoints = read_endpoints(tables / "endpoints.tsv")

    cells = {}
    for line, row in read_table(tables / "hold_cells.tsv", ["cell", "master", "endpoints"]):
        served = row["endpoints"].split(" ")
        unknown = [name for name in served if name not in endpoints]
        if not row["endpoints"] or unknown:
            raise Failure(f"{tables / 'hold_cells.tsv'}:{line}: unparsed line, endpoint '{unknown[0] if unknown else ''}'")
        cells[row["cell"]] = {"master": row["master"], "endpoints": served}

    summary = {}
    for line, row in read_table(tables / "summary.tsv", ["item", "first", "second"]):
        summary[row["item"]] = (row["first"], row["second"])
    for item in ["worst_fast", "worst_slow", "nets", "margin"]:
        if item not in summary:
            raise Failure(f"{tables / 'summary.tsv'}: no {item} line")
    margin = number(tables / "summary.tsv", 0, summary["margin"][0])

    srams = {}
    columns = ["sram", "master", "corner", "arrival", "feeding_mean", "feeding", "setup_in", "setup_out"]
    for line, row in read_table(tables / "srams.tsv", columns):
        sram = srams.setdefault(row["sram"], {"master": row["master"]})
        sram[row["corner"]] = [number(tables / "srams.tsv", line, row[column])
                               for column in ("arrival", "feeding_mean", "feeding", "setup_in", "setup_out")]
    holds = sram_hold(arguments.liberty)

    # a cell goes to the class of its worst endpoint, by slack before repair at either corner
    served_by = {}
    for name, cell in cells.items():
        ranked = sorted(cell["endpoints"], key=lambda endpoint: (endpoints[endpoint]["worst"] is None,
                                                                 endpoints[endpoint]["worst"] or 0.0))
        cell["class"] = endpoints[ranked[0]]["class"]
        cell["mixed"] = len({endpoints[endpoint]["class"] for endpoint in cell["endpoints"]}) > 1
        for endpoint in cell["endpoints"]:
            served_by.setdefault(endpoint, []).append(name)

    lines = [f"hold cells of {arguments.layout}", ""]

    # cells by stage, against the flow's own counts
    stages, added, in_cts = hold_by_stage(arguments.flow)
    at_cts = sum(stages["4_cts"])
    at_route = sum(stages["5_route"])
    at_trim = sum(stages.get("5_trim", []))
    if in_cts != at_cts or len(cells) != at_cts + at_route + at_trim:
        raise Failure(f"hold cells by name ({in_cts} after clock tree synthesis, {len(cells)} final) differ from "
                      f"the repair's counts ({at_cts} and {at_cts + at_route + at_trim})")
    stage_rows = [
        ["clock tree synthesis", at_cts, " + ".join(map(str, stages["4_cts"])), added["4_cts"]],
        ["routing", at_route, " + ".join(map(str, stages["5_route"])), added["5_route"]],
    ]
    if "5_trim" in stages:
        stage_rows.append(["hold trim", at_trim, " + ".join(map(str, stages["5_trim"])), ""])
    lines += table(["stage", "hold cells", "repair steps", "flow report, added cells"],
                   stage_rows + [["final layout", len(cells), "", ""]])
    lines += ["",
              "At clock tree synthesis the setup repair pads some paths for hold before the flow takes its count,",
              "so the flow's report of added cells leaves those out.", ""]

    # class table
    routed_nets, estimated_nets = summary["nets"]
    lines += [f"Slack before repair times the layout with every hold cell removed. The router's SPEF gives the "
              f"parasitics of {routed_nets} nets,",
              f"and a placement estimate those of the {estimated_nets} nets that the removal joined. "
              f"Slack with the hold cells is on the router's SPEF alone.",
              f"The hold margin of the repair is {margin:g} ps. Slacks are in ps.", ""]
    rows = []
    for key, title in CLASSES:
        members = [cell for cell in cells.values() if cell["class"] == key]
        served = [endpoint for endpoint in endpoints.values() if endpoint["class"] == key]
        under = sum(endpoint["worst"] is not None and endpoint["worst"] < margin for endpoint in served)
        row = [title, len(members), sum(cell["mixed"] for cell in members), len(served), under]
        for state in ("without", "with"):
            for corner in ("fast", "slow"):
                row.append(slack_text(worst(endpoint[(state, corner)] for endpoint in served)))
        rows.append(row)
    under = sum(endpoint["worst"] is not None and endpoint["worst"] < margin for endpoint in endpoints.values())
    rows.append(["all", len(cells), sum(cell["mixed"] for cell in cells.values()), len(endpoints), under] +
                [slack_text(worst(endpoint[(state, corner)] for endpoint in endpoints.values()))
                 for state in ("without", "with") for corner in ("fast", "slow")])
    lines += table(["class", "cells", "mixed", "endpoints", "under margin", "before FF", "before SS", "with FF",
                    "with SS"], rows)
    lines += ["",
              "A cell whose endpoints fall in several classes (mixed) is counted once, in the class of its worst",
              "endpoint. Endpoints count in their own class. A path from an input port counts as port minimum",
              "delay whatever its endpoint, and an output port as an endpoint does the same. Endpoints under",
              "margin had less than the repair's margin before repair at either corner.",
              "",
              "whole design  " + ", ".join(f"{CORNERS[corner]} {summary['worst_' + corner][1]} before repair, "
                                           f"{summary['worst_' + corner][0]} with the hold cells"
                                           for corner in ("fast", "slow")),
              ""]

    # worst endpoints of each class
    for key, title in CLASSES:
        served = sorted((endpoint for endpoint in endpoints.values() if endpoint["class"] == key),
                        key=lambda endpoint: (endpoint["worst"] is None, endpoint["worst"] or 0.0))
        if not served:
            continue
        lines.append(f"worst endpoints: {title}")
        rows = [[endpoint["name"], endpoint["start"].replace("port:", "port "),
                 slack_text(endpoint[("without", "fast")]), slack_text(endpoint[("without", "slow")]),
                 slack_text(endpoint[("with", "fast")]), slack_text(endpoint[("with", "slow")]),
                 len(served_by[endpoint["name"]])]
                for endpoint in served[:arguments.worst]]
        lines += table(["endpoint", "start", "before FF", "before SS", "with FF", "with SS", "cells"], rows)
        lines.append("")

    # SRAM lateness
    lines.append("SRAM clock against the registers that feed it (clock arrival midway between early and late)")
    rows = []
    for name in sorted(srams):
        sram = srams[name]
        if sram["master"] not in holds:
            raise Failure(f"no Liberty hold constraint for {sram['master']}")
        if any(corner not in sram for corner in CORNERS):
            raise Failure(f"SRAM {name} lacks a corner")
        inputs = [endpoint for endpoint in endpoints.values() if endpoint["name"].split("/")[0] == name]
        row = [name, int(sram["fast"][2])]
        for corner in ("fast", "slow"):
            arrival, mean = sram[corner][:2]
            row += [f"{arrival:.1f}", f"{mean:.1f}", f"{arrival - mean:.1f}"]
        row += [f"{holds[sram['master']]:.0f}", len({cell for endpoint in inputs for cell in served_by[endpoint['name']]})]
        for corner in ("fast", "slow"):
            slack = worst(endpoint[("without", corner)] for endpoint in inputs)
            row.append(slack_text(slack))
        for corner in ("fast", "slow"):
            slack = worst(endpoint[("without", corner)] for endpoint in inputs)
            row.append("-" if slack is None else f"{max(0.0, margin - slack):.1f}")
        row += [f"{sram['slow'][3]:.1f}", f"{sram['slow'][4]:.1f}"]
        rows.append(row)
    lines += table(["sram", "feeding", "FF clock", "FF feeding", "FF late", "SS clock", "SS feeding", "SS late",
                    "hold", "cells", "before FF", "before SS", "early FF", "early SS", "setup in SS",
                    "setup out SS"], rows)
    lines += ["",
              "hold is the SRAM's own hold constraint from its Liberty (typical view, the same at every corner).",
              "early is how much earlier the SRAM clock must come for its inputs to meet the margin without hold",
              "cells. Setup slack into the SRAM and out of it is taken without hold cells, at SS.", ""]

    # scan links by clock leaf
    scan = [endpoint for endpoint in endpoints.values() if endpoint["class"] == "scan"]
    if scan:
        rows = []
        for leaf in ("same", "other"):
            members = [endpoint for endpoint in scan if endpoint["clock_leaf"] == leaf]
            rows.append([f"{leaf} clock leaf", len(members),
                         len({cell for endpoint in members for cell in served_by[endpoint["name"]]}),
                         slack_text(worst(endpoint[("without", "fast")] for endpoint in members)),
                         slack_text(worst(endpoint[("without", "slow")] for endpoint in members))])
        lines.append("scan links by the clock leaf of the launching and capturing flops")
        lines += table(["link", "endpoints", "cells", "before FF", "before SS"], rows)
        lines.append("")

    # port minimum delay by port bus
    ports = {}
    for endpoint in endpoints.values():
        if endpoint["class"] == "port_input":
            bus = re.sub(r"\[\d+\]$", "", endpoint["start"][len("port:"):])
            entry = ports.setdefault(bus, {"endpoints": [], "cells": set()})
            entry["endpoints"].append(endpoint)
            entry["cells"].update(name for name in served_by[endpoint["name"]] if cells[name]["class"] == "port_input")
    if ports:
        rows = [[bus, len(entry["endpoints"]), len(entry["cells"]),
                 slack_text(worst(endpoint[("without", "fast")] for endpoint in entry["endpoints"])),
                 slack_text(worst(endpoint[("without", "slow")] for endpoint in entry["endpoints"]))]
                for bus, entry in sorted(ports.items(), key=lambda item: -len(item[1]["cells"]))]
        lines.append("port minimum delay by input port")
        lines += table(["port", "endpoints", "cells", "before FF", "before SS"], rows)
        lines.append("")

    # cells by origin
    start_cells = synthesis_names(arguments.netlist[0])
    synthesized = set(start_cells)
    for netlist in arguments.netlist[1:]:
        synthesized |= synthesis_names(netlist)
    origins = {key: 0 for key, _ in ORIGINS}
    repairs = {}
    macros = 0
    kept = set()
    for line, row in read_table(tables / "cells.tsv", ["cell", "master"]):
        if row["master"].startswith("fakeram"):
            macros += 1
            continue
        if row["cell"] in synthesized:
            origins["synthesis"] += 1
            kept.add(row["cell"])
            continue
        if SPARE_NAME.search(row["cell"]):
            origins["spare"] += 1
            continue
        # Tie cells that repair splits off take the name of the pin that they tie.
        if row["master"].startswith("TIE"):
            origins["repair"] += 1
            repairs["tie cells"] = repairs.get("tie cells", 0) + 1
            continue
        for key, pattern in FLOW_NAMES:
            if pattern.search(row["cell"]):
                origins[key] += 1
                if key == "repair":
                    prefix = re.sub(r"\d+$", "", row["cell"])
                    repairs[prefix] = repairs.get(prefix, 0) + 1
                break
        else:
            raise Failure(f"{tables / 'cells.tsv'}:{line}: no origin for cell '{row['cell']}'")
    if origins["hold"] != len(cells):
        raise Failure(f"{origins['hold']} cells named hold<N>, but {len(cells)} hold cells timed")
    logic = sum(origins.values())
    synthesis_cells = len(start_cells) - macros
    lines.append(f"logic cells of the final layout by origin ({macros} SRAM macros aside)")
    # an ECO's own row only where an ECO added cells
    rows = [[title, origins[key], f"{100.0 * origins[key] / logic:.1f}%"] for key, title in ORIGINS
            if key not in ("eco", "spare") or origins[key]]
    rows.append(["all", logic, "100.0%"])
    lines += table(["origin", "cells", "share"], rows)
    lines += ["", "other repair by name: " + ", ".join(f"{name} {count}" for name, count in
                                                   sorted(repairs.items(), key=lambda item: -item[1]))]
    lines += ["", f"Synthesis gave {synthesis_cells} cells, of which {synthesis_cells - origins['synthesis']} were "
              f"removed or rebuilt by repair. Scan replacement swaps each flop in place, so it adds only the",
              "scan enable tree and any output inverters.", ""]

    Path(arguments.output).write_text("\n".join(lines))
    print(f"hold report: {len(cells)} hold cells, {len(endpoints)} endpoints, {arguments.output}")

    # classes of each cell and endpoint, for the power breakdown and the hold causes
    if arguments.classes:
        folder = Path(arguments.classes)
        folder.mkdir(parents=True, exist_ok=True)
        with open(folder / "cell_classes.tsv", "w") as output:
            output.write("cell\tmaster\tclass\n")
            for name, cell in sorted(cells.items()):
                output.write(f"{name}\t{cell['master']}\t{cell['class']}\n")
            output.write("complete\n")
        with open(folder / "endpoint_classes.tsv", "w") as output:
            output.write("endpoint\tclass\tstart\tworst_before\twith_fast\twith_slow\tcells\tcell_names\n")
            for endpoint in sorted(endpoints.values(), key=lambda item: item["name"]):
                output.write("\t".join([endpoint["name"], endpoint["class"], endpoint["start"],
                                        slack_text(endpoint["worst"]), slack_text(endpoint[("with", "fast")]),
                                        slack_text(endpoint[("with", "slow")]), str(len(served_by[endpoint["name"]])),
                                        " ".join(served_by[endpoint["name"]])]) + "\n")
            output.write("complete\n")


# hold causes: the worst endpoint of each class, timed at FF and SS with and without the hold cells

ENDPOINT_COLUMNS = ["endpoint", "class", "start", "worst_before", "with_fast", "with_slow", "cells", "cell_names"]
PATH_LINE = re.compile(r"^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)\s+([\^v]\s+)?(.+?)\s*$")
THRESHOLDS = [10, 20, 40]


def read_endpoint_classes(path):
    rows = []
    for line, row in read_table(path, ENDPOINT_COLUMNS):
        if row["class"] not in dict(CLASSES):
            raise Failure(f"{path}:{line}: unparsed line, class '{row['class']}'")
        for column in ("worst_before", "with_fast", "with_slow"):
            row[column] = None if row[column] == "-" else number(path, line, row[column])
        row["cell_names"] = row["cell_names"].split(" ") if row["cell_names"] else []
        rows.append(row)
    if not rows:
        raise Failure(f"{path}: no endpoints")
    return rows


def worst_endpoints(arguments):
    rows = read_endpoint_classes(arguments.classes)
    lines = []
    for key, _ in CLASSES:
        members = [row for row in rows if row["class"] == key and row["worst_before"] is not None]
        if members:
            worst_row = min(members, key=lambda row: (row["worst_before"], row["endpoint"]))
            lines.append(f"{key}\t{worst_row['endpoint']}")
    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"hold causes: {len(lines)} classes, {arguments.output}")


def clock_cell(description):
    """(instance, master) of a clock path line such as 'clkbuf_0_clk/Y (BUFx16f_ASAP7_75t_L)'."""
    match = re.match(r"^(\S+)/\w+ \((\S+)\)$", description)
    return (match.group(1), match.group(2)) if match else None


def parse_path(text, source):
    """Figures of one report_checks path in full_clock_expanded form, in ps."""
    start = re.search(r"^Startpoint: (\S+)( \(input port)?", text, re.M)
    if not start:
        raise Failure(f"{source}: no Startpoint line")
    startpoint = start.group(1)
    port = bool(start.group(2))
    figures = {"start": startpoint, "port": port, "launch": [], "capture": [], "crpr": 0.0}
    state = "head"
    previous = None
    for line in text.splitlines():
        if state == "head":
            if line.strip().startswith("Delay") and "Description" in line:
                state = "launch"
            continue
        if not line.strip() or set(line.strip()) == {"-"}:
            if state == "capture_done":
                state = "tail"
            continue
        match = PATH_LINE.match(line)
        if not match:
            raise Failure(f"{source}: unparsed line '{line}'")
        delay, time, _, description = match.groups()
        time = float(time)
        if state == "launch":
            if description == "input external delay" and port:
                figures["reference"] = previous
                state = "data"
            elif description.startswith(startpoint + "/") and not port:
                figures["reference"] = (description.split(" ")[0], time)
                state = "data"
            else:
                cell = clock_cell(description)
                if cell:
                    figures["launch"].append((*cell, time))
                previous = (description.split(" ")[0], time)
        elif state == "data":
            if re.match(r"^hold\d+/", description):
                figures["hold_cells"] = figures.get("hold_cells", 0) + 1
            if description == "data arrival time":
                figures["arrival"] = time
                state = "capture"
        elif state == "capture":
            if description == "clock uncertainty":
                figures["uncertainty"] = float(delay)
                state = "capture_done"
            else:
                cell = clock_cell(description)
                if cell:
                    figures["capture"].append((*cell, time))
                figures["capture_pin"] = (description.split(" ")[0], time)
        elif state == "capture_done":
            if description == "clock reconvergence pessimism":
                figures["crpr"] = float(delay)
            elif description == "library hold time":
                figures["hold"] = float(delay)
            elif description == "data required time":
                figures["required"] = time
        elif state == "tail":
            if description.startswith("slack"):
                figures["slack"] = time
    for name in ("reference", "arrival", "uncertainty", "hold", "required", "slack", "capture_pin"):
        if name not in figures:
            raise Failure(f"{source}: no {name} in the path")
    figures["capture_time"] = figures["capture_pin"][1]
    figures["reference_time"] = figures["reference"][1]
    figures["path"] = figures["arrival"] - figures["reference_time"]
    figures["need"] = figures["required"] - figures["reference_time"]
    return figures


def read_causes(path):
    text = "\n".join(read_lines(path))
    if not text.endswith("complete"):
        raise Failure(f"{path} was cut short")
    references = {}
    for match in re.finditer(r"^reference (session|signoff) (\S+) (\S+) (\S+)$", text, re.M):
        references[match.group(1)] = (match.group(2), number(path, 0, match.group(3)), number(path, 0, match.group(4)))
    if "session" not in references:
        raise Failure(f"{path}: no reference line")
    paths = {}
    for match in re.finditer(r"^path (\S+) (with|without) (\S+)\n(.*?)^end path$", text, re.M | re.S):
        paths[(match.group(1), match.group(2))] = (match.group(3), parse_path(match.group(4), f"{path} {match.group(1)}"))
    if not paths:
        raise Failure(f"{path}: no paths")
    return references, paths


def tree_text(cells):
    tree = sum(name.startswith("clkbuf_") for name, _, _ in cells)
    sram = sum(name.startswith("clock_") for name, _, _ in cells)
    gates = [f"{name} {time:.1f}" for name, master, time in cells if master.startswith("ICG")]
    text = f"{len(cells)} ({tree} tree, {sram} SRAM buffer)"
    return text, (", ".join(gates) if gates else "none")


def branch_point(launch, capture):
    common = None
    for first, second in zip(launch, capture):
        if first[0] != second[0]:
            break
        common = first
    return f"{common[0]} ({common[2]:.1f})" if common else "clk"


def causes(arguments):
    rows = read_endpoint_classes(arguments.classes)
    titles = dict(CLASSES)
    lines = [f"hold causes of {arguments.layout}", "",
             "The worst endpoint of each class before repair (as in the hold report) is timed at FF and SS on the",
             "router's SPEF with the hold cells, then with them removed on the hold report's before-repair SPEF.",
             "Times are in ps. The reference is the launching register's clock pin, or for a port the register",
             "that the constraints' at_mean_arrival picks, whose clock arrival the input delay counts from.",
             "The skew is the capture clock less the reference. The need is the data path delay that the hold",
             "check asks for: skew, uncertainty, reconvergence pessimism and the library hold. Slack with the",
             "hold cells is what the repair added beyond the routed need.", ""]
    for corner, report_path in (("FF", arguments.fast), ("SS", arguments.slow)):
        references, paths = read_causes(report_path)
        session = references["session"]
        clock_rows = []
        budget_rows = []
        for key, title in CLASSES:
            if (key, "with") not in paths:
                continue
            if (key, "without") not in paths:
                raise Failure(f"{report_path}: {key} has no path without hold cells")
            name, with_cells = paths[(key, "with")]
            _, without = paths[(key, "without")]
            levels, gates = tree_text(without["capture"])
            if without["port"] and without["reference"][0] != session[0]:
                raise Failure(f"{report_path}: the {key} path counts from {without['reference'][0]}, "
                              f"not from the session's reference pin {session[0]}")
            cells = with_cells.get("hold_cells", 0)
            added = with_cells["path"] - without["path"]
            clock_rows.append([titles[key], name, without["start"], f"{without['reference_time']:.1f}",
                               f"{without['capture_time']:.1f}",
                               f"{without['capture_time'] - without['reference_time']:.1f}", levels, gates,
                               "-" if without["port"] else branch_point(without["launch"], without["capture"])])
            budget_rows.append([titles[key], f"{without['capture_time'] - without['reference_time']:.1f}",
                                f"{without['uncertainty']:.1f}", f"{without['crpr']:.1f}", f"{without['hold']:.1f}",
                                f"{without['need']:.1f}", f"{without['path']:.1f}", f"{without['slack']:.1f}",
                                f"{added:.1f}", cells, f"{added / cells:.1f}" if cells else "-",
                                f"{with_cells['path']:.1f}", f"{with_cells['slack']:.1f}"])
        lines.append(f"{corner}: capture clock and reference, without hold cells")
        lines += table(["class", "endpoint", "start", "reference", "capture", "skew", "capture levels",
                        "clock gates (arrival)", "launch and capture part after"], clock_rows)
        lines.append("")
        lines.append(f"{corner}: hold budget")
        lines += table(["class", "skew", "uncertainty", "pessimism", "library hold", "need", "path without",
                        "slack without", "repair added", "hold cells", "per cell", "path with", "slack with"],
                       budget_rows)
        lines.append("")
        lines.append(f"{corner}: reference pin of the input delays, {session[0]}, clock arrival "
                     f"{session[1]:.1f} early, {session[2]:.1f} late")
        if "signoff" in references:
            signoff = references["signoff"]
            same = "the same pin" if signoff[0] == session[0] else "another pin"
            lines.append(f"{corner}: sign-off's reference pin ({same}), {signoff[0]}, clock arrival here "
                         f"{signoff[1]:.1f} early, {signoff[2]:.1f} late. Against it every port path has "
                         f"{signoff[1] - session[1]:+.1f} ps of slack.")
        lines.append("")

    # slack with the hold cells at FF, and the cells whose every endpoint keeps more
    served = {}
    for row in rows:
        for cell in row["cell_names"]:
            served.setdefault(cell, []).append(row)
    cell_class = {}
    for line, row in read_table(Path(arguments.classes).parent / "cell_classes.tsv", ["cell", "master", "class"]):
        cell_class[row["cell"]] = row["class"]
    if set(cell_class) != set(served):
        raise Failure("the hold cells of the class tables differ")
    distribution = []
    totals = [0] * (2 + 2 * len(THRESHOLDS))
    for key, title in CLASSES:
        members = [row for row in rows if row["class"] == key and row["with_fast"] is not None]
        cells = [cell for cell, kind in cell_class.items() if kind == key]
        if not members and not cells:
            continue
        counts = [len(members), len(cells)]
        counts += [sum(row["with_fast"] > threshold for row in members) for threshold in THRESHOLDS]
        counts += [sum(all(row["with_fast"] is not None and row["with_fast"] > threshold for row in served[cell])
                       for cell in cells) for threshold in THRESHOLDS]
        totals = [total + count for total, count in zip(totals, counts)]
        distribution.append([title] + counts)
    distribution.append(["all"] + totals)
    lines.append("slack with the hold cells at FF, by class")
    lines += table(["class", "endpoints", "cells"] + [f"endpoints > {threshold}" for threshold in THRESHOLDS] +
                   [f"cells, all > {threshold}" for threshold in THRESHOLDS], distribution)
    lines += ["",
              "A cell counts under 'all > N' when every endpoint that it serves has more than N ps of slack at FF",
              "with the hold cells. The repair aims at 10 ps, and one hold cell delays a path by the per cell figure",
              "above, so a cell counted under a threshold above 10 ps plus its own delay is not needed by the routed,",
              "extracted timing.", ""]
    Path(arguments.output).write_text("\n".join(lines))
    print(f"hold causes: {arguments.output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    spef = commands.add_parser("spef")
    spef.add_argument("--routed", required=True)
    spef.add_argument("--estimated", required=True)
    spef.add_argument("--changed", required=True)
    spef.add_argument("--removed", required=True)
    spef.add_argument("--output", required=True)
    rpt = commands.add_parser("report")
    rpt.add_argument("--timing", required=True)
    rpt.add_argument("--flow", required=True)
    rpt.add_argument("--layout", required=True)
    rpt.add_argument("--netlist", required=True, nargs="+",
                     help="synthesized netlist of the layout's start, then any whose cells an ECO brought in")
    rpt.add_argument("--liberty", nargs="+", required=True)
    rpt.add_argument("--worst", type=int, default=5)
    rpt.add_argument("--output", required=True)
    rpt.add_argument("--classes", help="folder for the class of each hold cell and endpoint")
    worst_parser = commands.add_parser("worst")
    worst_parser.add_argument("--classes", required=True, help="endpoint_classes.tsv of the hold report")
    worst_parser.add_argument("--output", required=True)
    causes_parser = commands.add_parser("causes")
    causes_parser.add_argument("--classes", required=True, help="endpoint_classes.tsv of the hold report")
    causes_parser.add_argument("--fast", required=True, help="hold origin paths at FF")
    causes_parser.add_argument("--slow", required=True, help="hold origin paths at SS")
    causes_parser.add_argument("--layout", required=True)
    causes_parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    commands = {"spef": merge_spef, "report": report, "worst": worst_endpoints, "causes": causes}
    try:
        commands[arguments.command](arguments)
    except Failure as failure:
        print(f"FAIL {failure}")
        sys.exit(1)


if __name__ == "__main__":
    main()
