import argparse
import json
import sys
from pathlib import Path

# keys that hold paths, at the top and under bench and flow
PATH_KEYS = {
    None: ["files", "inc", "verilog", "spec", "model"],
    "bench": ["files", "inc", "data"],
    "flow": ["config", "sdc"],
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--period-ns", type=float,
                        help="period and target of the first clock, for a grade of another speed")
    arguments = parser.parse_args()

    design = json.loads(Path(arguments.design).read_text())
    folder = Path(arguments.folder)
    missing = []

    def moved(path):
        if path is None:
            return None
        if not (folder / path).exists():
            missing.append(path)
        return str(folder / path)

    for section, keys in PATH_KEYS.items():
        table = design if section is None else design.get(section)
        if not table:
            continue
        for key in keys:
            value = table.get(key)
            if isinstance(value, list):
                table[key] = [moved(path) for path in value]
            elif value is not None:
                table[key] = moved(value)

    if arguments.period_ns is not None:
        clocks = design.get("clocks") or []
        if len(clocks) != 1:
            print(f"FAIL design copy: --period-ns needs exactly one clock, the design names {len(clocks)}")
            sys.exit(1)
        clocks[0]["period_ns"] = arguments.period_ns
        clocks[0]["target_ns"] = arguments.period_ns

    if missing:
        print(f"FAIL design copy: {len(missing)} named files are not in {folder}: {' '.join(missing)}")
        sys.exit(1)
    Path(arguments.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
