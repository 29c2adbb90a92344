import argparse
import sys
from pathlib import Path


def read_misses(path, cases, problems):
    misses = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = line.split(maxsplit=2)
        if len(fields) < 3:
            problems.append(f"{path}:{number}: needs a case, the check that fails and a cause")
            continue
        name, check, _ = fields
        if name not in cases:
            problems.append(f"{path}:{number}: {name} is not a case of this run")
        elif name in misses:
            problems.append(f"{path}:{number}: {name} is listed twice")
        else:
            misses[name] = check
    return misses


def read_results(path, cases, problems):
    results = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split(maxsplit=2)
        if len(fields) < 2 or fields[0] not in cases or fields[1] not in ("pass", "miss", "broken"):
            problems.append(f"{path}:{number}: unparsed result '{line}'")
            continue
        results[fields[0]] = (fields[1], fields[2] if len(fields) > 2 else "")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cases", required=True)
    parser.add_argument("--misses", required=True)
    parser.add_argument("--results", required=True)
    arguments = parser.parse_args()

    cases = arguments.cases.split()
    problems = []
    misses = read_misses(arguments.misses, cases, problems)
    results = read_results(arguments.results, cases, problems)

    passed = 0
    missed = 0
    for name in cases:
        if name not in results:
            problems.append(f"{name}: no result")
            continue
        status, detail = results[name]
        listed = misses.get(name)
        if status == "broken":
            problems.append(f"{name}: the run gave no verdict ({detail})")
        elif status == "pass" and listed is None:
            passed += 1
            print(f"interface: {name}: pass")
        elif status == "pass":
            problems.append(f"{name}: listed miss on {listed}, but the case passes")
        elif listed is None:
            problems.append(f"{name}: unlisted miss on {detail}")
        elif detail != listed:
            problems.append(f"{name}: misses on {detail}, but is listed on {listed}")
        else:
            missed += 1
            print(f"interface: {name}: listed miss on {detail}")

    for problem in problems:
        print(f"interface: FAIL {problem}")
    print(f"interface: {passed} cases pass, {missed} miss as listed, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
