import argparse
import re
import sys
from pathlib import Path

from rst_table import literal, table

COLUMNS = ["endpoint", "direction", "end_master", "start", "start_master", "slack"]

# port groups by name, as the interface constraints group them
PORT_GROUPS = [
    ("ingest", re.compile(r"^ing[01]_")),
    ("drain", re.compile(r"^drn[01]_")),
    ("mapping engine", re.compile(r"^(inv|dsc)_")),
    ("other", re.compile(r"^(rst_n$|scan_)")),
]

CLASSES = ([f"{group} inputs" for group, _ in PORT_GROUPS]
           + [f"{group} outputs" for group, _ in PORT_GROUPS]
           + ["read-compare", "SRAM inputs", "buffer crossbar", "fingerprint crossbar", "register to register"])


class Failure(Exception):
    pass


def port_group(name):
    for group, pattern in PORT_GROUPS:
        if pattern.match(name):
            return group
    return None


def instance(pin):
    return pin.rsplit("/", 1)[0]


def under(pin, unit):
    return pin.startswith(unit + ".")


def path_class(row):
    # The first rule that matches decides, so a path has exactly one class.
    start, end = row["start"], row["endpoint"]
    if row["start_master"] == "port":
        group = port_group(start)
        if group is None:
            raise Failure(f"start {start} of the path to {end} is a port of no group")
        return f"{group} inputs"
    if row["end_master"] == "port":
        group = port_group(end)
        if group is None:
            raise Failure(f"endpoint {end} is a port of no group")
        return f"{group} outputs"
    if row["start_master"].startswith("fakeram_") and re.match(r"^g_fp_bank\[\d+\]\.", start):
        return "read-compare"
    if row["end_master"].startswith("fakeram_"):
        return "SRAM inputs"
    if under(start, "u_buf_xbar") or under(end, "u_buf_xbar"):
        return "buffer crossbar"
    if under(start, "u_fp_xbar") or under(end, "u_fp_xbar"):
        return "fingerprint crossbar"
    if "/" in start and "/" in end:
        return "register to register"
    raise Failure(f"the path from {start} to {end} fits no class")


def read_table(file, corner, delay):
    lines = Path(file).read_text().splitlines()
    if not lines or lines[-1] != "complete":
        raise Failure(f"{file} was cut short")
    if len(lines) < 6 or not lines[0].startswith("layout\t") or not lines[2].startswith("period\t"):
        raise Failure(f"{file} has no layout or period line")
    if lines[1].split("\t")[1::2] != [corner, delay]:
        raise Failure(f"{file} is not the {delay} table of corner {corner} ({lines[1]})")
    read_compare = lines[3].split("\t")
    if read_compare[0] != "read-compare" or len(read_compare) != 4:
        raise Failure(f"{file} has no read-compare line")
    if lines[4].split("\t") != COLUMNS:
        raise Failure(f"{file} has unexpected columns")
    layout = lines[0].split("\t", 1)[1]
    period = float(lines[2].split("\t")[1])
    read_compare = {"slack": float(read_compare[1]), "start": read_compare[2], "endpoint": read_compare[3]}
    rows = []
    for number, line in enumerate(lines[5:-1], 6):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise Failure(f"{file}:{number}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        try:
            row["slack"] = None if row["slack"] == "-" else float(row["slack"])
        except ValueError:
            raise Failure(f"{file}:{number}: unparsed slack '{row['slack']}'")
        row["line"] = number
        rows.append(row)
    return layout, period, read_compare, rows


def classify(file, rows, failures):
    # {endpoint: class} of every timed endpoint, and the output pins that drive nothing, which the
    # timer lists as endpoints without a check
    classes = {}
    unloaded = []
    for row in rows:
        if row["slack"] is None:
            if row["direction"] == "output" and row["end_master"] != "port":
                unloaded.append(row["endpoint"])
            else:
                failures.append(f"{file}:{row['line']}: no path to endpoint {row['endpoint']}")
            continue
        try:
            classes[row["endpoint"]] = path_class(row)
        except Failure as failure:
            failures.append(f"{file}:{row['line']}: {failure}")
    return classes, unloaded


def slack_text(value):
    return "-" if value is None else f"{value:+.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--setup", required=True, help="table of the SS session")
    parser.add_argument("--hold", required=True, help="table of the FF session")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    layout, period, read_setup, setup_rows = read_table(arguments.setup, "slow", "max")
    hold_layout, hold_period, read_hold, hold_rows = read_table(arguments.hold, "fast", "min")
    if (hold_layout, hold_period) != (layout, period):
        failures.append(f"the tables time different layouts or periods ({layout} at {period} ps, "
                        f"{hold_layout} at {hold_period} ps)")
    setup_classes, setup_unloaded = classify(arguments.setup, setup_rows, failures)
    hold_classes, hold_unloaded = classify(arguments.hold, hold_rows, failures)

    # An endpoint takes the class of its worst setup path, and its hold slack is joined to it.
    hold_slack = {row["endpoint"]: row["slack"] for row in hold_rows if row["endpoint"] in hold_classes}
    setup = {name: [] for name in CLASSES}
    hold = {name: [] for name in CLASSES}
    for row in setup_rows:
        name = setup_classes.get(row["endpoint"])
        if name is None:
            continue
        setup[name].append(row)
        if row["endpoint"] in hold_slack:
            hold[name].append(hold_slack[row["endpoint"]])
    timed_setup = [row for row in setup_rows if row["slack"] is not None]
    timed_hold = [row for row in hold_rows if row["slack"] is not None]
    setup_ends = {row["endpoint"] for row in timed_setup}
    hold_ends = {row["endpoint"] for row in timed_hold}
    for endpoint in sorted(setup_ends - hold_ends)[:5]:
        failures.append(f"endpoint {endpoint} has a setup path at SS but no hold path at FF")
    for endpoint in sorted(hold_ends - setup_ends)[:5]:
        failures.append(f"endpoint {endpoint} has a hold path at FF but no setup path at SS")

    rows = []
    for name in CLASSES:
        if not setup[name]:
            failures.append(f"{name}: no endpoint")
        worst_setup = min(setup[name], key=lambda row: row["slack"], default=None)
        rows.append([
            name,
            len(setup[name]),
            slack_text(worst_setup and worst_setup["slack"]),
            sum(row["slack"] < 0 for row in setup[name]),
            slack_text(min(hold[name], default=None)),
            sum(slack < 0 for slack in hold[name]),
            literal(worst_setup and worst_setup["start"]),
            literal(worst_setup and worst_setup["endpoint"]),
        ])
    rows.append([
        "all",
        len(timed_setup),
        slack_text(min((row["slack"] for row in timed_setup), default=None)),
        sum(row["slack"] < 0 for row in timed_setup),
        slack_text(min((row["slack"] for row in timed_hold), default=None)),
        sum(row["slack"] < 0 for row in timed_hold),
        "", "",
    ])

    header = ["Class", "Endpoints", "Setup SS (ps)", "Failing setup", "Hold FF (ps)", "Failing hold",
              "Worst setup start", "Worst setup end"]
    text = [
        "Worst paths by class",
        "====================",
        "",
        f"Layout ``{layout}`` at a period of {period:.0f} ps, in functional mode with its extracted",
        "parasitics and the clock tree propagated. Setup is timed at SS and hold at FF, each corner in",
        "a session of its own. Each endpoint is counted once, in the class of its worst setup path, so",
        "a better path of another class into the same endpoint is not seen. The hold slack of a class is",
        "the worst at its endpoints, from any start. Failing counts the endpoints with negative slack.",
        "",
        "The class is that of the first rule that the path's start and end match: a start at an input",
        "port (by the port's group), an end at an output port, a start at a fingerprint bank's SRAM",
        "(read-compare), an end at any SRAM pin, a start or end in the buffer crossbar, then in the",
        "fingerprint crossbar, and any other path between cells.",
        "",
        "Port paths can read differently in a report that loads both corners, such as the flow's,",
        "because the port budgets count from a register that the constraints pick over the corners",
        "loaded.",
        "",
    ]
    text += table(header, rows)
    text += ["",
             "Read-compare paths can end at registers that count in another class, because a worse path",
             f"reaches them. At any endpoint, the worst read-compare setup slack is {slack_text(read_setup['slack'])} ps",
             f"(from {literal(read_setup['start'])} to {literal(read_setup['endpoint'])}), and the worst hold",
             f"slack {slack_text(read_hold['slack'])} ps."]
    unloaded = sorted(set(setup_unloaded) | set(hold_unloaded))
    if unloaded:
        text += ["", f"The timer also lists {len(unloaded)} output pins that drive nothing and carry no check, "
                 f"such as {literal(unloaded[0])}."]
    Path(arguments.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if len(failures) > 20:
        print(f"FAIL {len(failures) - 20} more")
    if failures:
        print(f"path classes: {len(failures)} failed")
        return 1
    print(f"path classes: {len(timed_setup)} endpoints at SS and {len(timed_hold)} at FF in {len(CLASSES)} classes")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, Failure) as error:
        print(f"FAIL path classes: {error}")
        sys.exit(1)
