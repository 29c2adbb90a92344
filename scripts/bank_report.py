import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

from rst_table import literal, table

FIGURE = re.compile(r"^FIGURE bank(\d+)_latency_cycles (-?\d+)$")
COLUMNS = ["bank", "tag", "reference", "slack", "start", "endpoint", "endpoints", "foreign",
           "unreached", "launch", "capture", "capture_slack", "capture_start"]


def latency_bound(limits_file):
    # The specification's bound on the latency from a block's last beat to its descriptor, for every
    # bank (Salvadora-DWB interface, Timing), stands in the limits as the bench's latency goal.
    limits = tomllib.loads(Path(limits_file).read_text())
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_max_descriptor_latency_cycles" and "max" in goal:
            return int(goal["max"])
    raise ValueError(f"{limits_file} has no latency goal")


def read_timing(timing_file, failures):
    lines = Path(timing_file).read_text().splitlines()
    if not lines or lines[-1] != "complete":
        failures.append(f"bank timing: {timing_file} was cut short")
        return {}
    if lines[0].split("\t") != COLUMNS:
        failures.append(f"bank timing: unexpected columns in {timing_file}")
        return {}
    banks = {}
    for line in lines[1:-1]:
        fields = dict(zip(COLUMNS, line.split("\t")))
        banks[int(fields["bank"])] = fields
    return banks


def run_logs(design_file, bench_dir):
    design = json.loads(Path(design_file).read_text())
    runs = []
    for plusargs in design["bench"]["plusargs"]:
        name = ",".join(word.lstrip("+") for word in plusargs.split())
        runs.append((name, Path(bench_dir) / f"run.{name}.log"))
    return runs


def read_figures(log, failures):
    figures = {}
    for line in log.read_text(errors="replace").splitlines():
        if "FIGURE bank" not in line:
            continue
        match = FIGURE.match(line.strip())
        if not match:
            failures.append(f"{log.name}: unparsed line '{line.strip()}'")
            continue
        bank = int(match.group(1))
        if bank in figures:
            failures.append(f"{log.name}: bank {bank} has two figures")
        figures[bank] = int(match.group(2))
    return figures


def bench_passed(bench_dir, run):
    report = json.loads((Path(bench_dir).parent / "report.json").read_text())
    for item in report["checks"]["bench"]["items"]:
        if item["name"] == f"run/{run}":
            return item["status"] == "pass"
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--limits", default="signoff/dwb.limits.toml")
    parser.add_argument("--latency-run", default="test=latency,seed=1")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    bound = latency_bound(arguments.limits)
    banks = read_timing(arguments.timing, failures)
    if not banks and not failures:
        failures.append("bank timing: no fingerprint bank found in the layout")

    # figures of every run, the latency run's in the table
    worst = {}
    latency = None
    for run, log in run_logs(arguments.design, arguments.bench):
        if not log.exists():
            failures.append(f"bench: no log of run {run} in {arguments.bench}")
            continue
        figures = read_figures(log, failures)
        for bank, cycles in figures.items():
            if bank not in banks:
                failures.append(f"{log.name}: bank {bank} is not in the layout")
            if cycles > bound:
                failures.append(f"bank {bank}: {cycles} cycles in run {run}, over the bound of {bound}")
            worst[bank] = max(cycles, worst.get(bank, cycles))
        if run == arguments.latency_run:
            latency = figures
            if not bench_passed(arguments.bench, run):
                failures.append(f"bench: run {run} did not pass")
    if latency is None:
        failures.append(f"bench: design.json has no run {arguments.latency_run}")
        latency = {}

    rows = []
    notes = []
    for bank in sorted(banks):
        fields = banks[bank]
        if not fields["tag"] or not fields["reference"]:
            failures.append(f"bank {bank}: the layout lacks its tag or reference SRAM")
        if fields["slack"] == "none":
            failures.append(f"bank {bank}: no path from its SRAMs")
            slack = None
        else:
            slack = float(fields["slack"])
            if slack < 0:
                failures.append(f"bank {bank}: negative slack {slack:.1f} ps from {fields['start']} to {fields['endpoint']}")
        for role in fields["unreached"].split(","):
            if role != "-" and slack is not None:
                failures.append(f"bank {bank}: no path from its {role} SRAM")
        if int(fields["foreign"]):
            failures.append(f"bank {bank}: {fields['foreign']} endpoints of its read data lie outside its stage 2 registers")
        if bank not in latency:
            failures.append(f"bank {bank}: no latency figure in run {arguments.latency_run}")
        skew = float(fields["launch"]) - float(fields["capture"]) if slack is not None else None
        rows.append([
            bank,
            literal(fields["tag"]),
            literal(fields["reference"]),
            "-" if slack is None else f"{slack:.1f}",
            "-" if skew is None else f"{skew:.1f}",
            literal(fields["start"].split(".u_bank.")[-1]),
            literal(fields["endpoint"].split(".u_bank.")[-1]),
            latency.get(bank, "-"),
            worst.get(bank, "-"),
        ])
        if slack is not None and float(fields["capture_slack"]) < slack:
            notes.append(f"The registers of bank {bank} have a worse path than the SRAMs' from "
                         f"{literal(fields['capture_start'])}, with {float(fields['capture_slack']):.1f} ps.")

    header = ["Bank", "Tag SRAM", "Reference SRAM", "Slack (ps)", "Clock skew (ps)", "Start", "Endpoint",
              "Latency (cycles)", "Any run (cycles)"]
    text = [
        "Fingerprint banks",
        "=================",
        "",
        "Slack is the worst setup slack at SS in functional mode, on the final layout with its extracted",
        "parasitics, of the paths from a bank's tag and reference SRAMs to its registers. Clock skew is",
        "the SRAM's clock arrival less that of the endpoint. Latency is the bank's longest descriptor",
        f"latency without contention in the bench's run {arguments.latency_run}, and the last column the",
        f"longest in any run. The specification allows {bound} cycles (Salvadora-DWB interface, Timing).",
        "",
    ]
    text += table(header, rows)
    if notes:
        text += [""] + notes
    Path(arguments.output).write_text("\n".join(text) + "\n")
    print("\n".join(text))

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"bank report: {len(failures)} failed")
        return 1
    print(f"bank report: {len(banks)} banks passed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL bank report: {error}")
        sys.exit(1)
