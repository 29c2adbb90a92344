#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--hold-report", required=True)
parser.add_argument("--clock-report", required=True)
parser.add_argument("--hold-cells-max", type=int, required=True)
parser.add_argument("--port-skew-max", type=float, required=True)
parser.add_argument("--setup-paths", required=True)
parser.add_argument("--unit-slack-min", type=float, required=True)
parser.add_argument("--units", nargs="+", required=True)
args = parser.parse_args()

faults = []


def read(path):
    try:
        with open(path) as file:
            return file.read().splitlines()
    except OSError as error:
        print(f"FAIL input: {error}")
        sys.exit(1)


# hold cells of the final layout
hold_cells = None
for line in read(args.hold_report):
    if line.startswith("final layout"):
        fields = line.split()
        if len(fields) != 3 or not fields[2].isdigit():
            faults.append(f"input: unparsed line in {args.hold_report}: {line}")
            continue
        hold_cells = int(fields[2])
if hold_cells is None:
    faults.append(f"input: {args.hold_report} gives no count for the final layout")

# port register skew at each corner
skews = {}
corner = None
for line in read(args.clock_report):
    if line.startswith("corner "):
        corner = line.split()[1]
    elif line.strip().startswith("flops on port paths"):
        found = re.fullmatch(r"\s*flops on port paths: (\d+), farthest from the mean ([-0-9.]+)", line)
        if not found or corner is None:
            faults.append(f"input: unparsed line in {args.clock_report}: {line}")
            continue
        skews[corner] = float(found.group(2))
if len(skews) < 2:
    faults.append(f"input: {args.clock_report} gives the port register skew at {len(skews)} corners, not 2")

# worst register path of each control unit at SS, the room that a later metal-only fix needs
unit_slack = {}
header = None
complete = False
for line in read(args.setup_paths):
    if line == "complete":
        complete = True
        continue
    fields = line.split("\t")
    if fields[0] == "endpoint":
        header = fields
        continue
    if header is None:
        continue
    if len(fields) != len(header):
        faults.append(f"input: unparsed line in {args.setup_paths}: {line}")
        continue
    row = dict(zip(header, fields))
    if row["start_master"] == "port" or "/" not in row["endpoint"]:
        continue
    unit = row["endpoint"].split(".")[0]
    if unit not in args.units:
        continue
    try:
        slack = float(row["slack"])
    except ValueError:
        faults.append(f"input: unparsed slack in {args.setup_paths}: {line}")
        continue
    if unit not in unit_slack or slack < unit_slack[unit][0]:
        unit_slack[unit] = (slack, row["endpoint"])
if header is None or not complete:
    faults.append(f"input: {args.setup_paths} has no whole endpoint table")
for unit in args.units:
    if unit not in unit_slack:
        faults.append(f"input: {args.setup_paths} gives no register path of {unit}")

if hold_cells is not None:
    print(f"hold cells: {hold_cells} (plan at most {args.hold_cells_max})")
    if hold_cells > args.hold_cells_max:
        faults.append(f"hold cells: {hold_cells} over the plan's {args.hold_cells_max}")
for corner, skew in sorted(skews.items()):
    print(f"port register skew at {corner}: {skew:.1f} ps (plan at most {args.port_skew_max:.1f})")
    if skew > args.port_skew_max:
        faults.append(f"port skew: {skew:.1f} ps at {corner} over the plan's {args.port_skew_max:.1f}")

for unit, (slack, endpoint) in sorted(unit_slack.items()):
    print(f"setup at SS, {unit}: {slack:.1f} ps at {endpoint} (plan at least {args.unit_slack_min:.1f})")
    if slack < args.unit_slack_min:
        faults.append(f"unit slack: {unit} keeps {slack:.1f} ps at SS, under the plan's {args.unit_slack_min:.1f}")

for fault in faults:
    print(f"FAIL {fault}")
sys.exit(1 if faults else 0)
