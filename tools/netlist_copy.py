#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--drop-cell", action="append", default=[])
    args = parser.parse_args()

    text = open(args.source).read()
    head = re.search(r"\bmodule\s+\\?" + re.escape(args.top) + r"\s*\((.*?)\);", text, re.S)
    if not head:
        sys.exit(f"module {args.top} not found in {args.source}")
    end = text.find("endmodule", head.end())
    body = text[head.end():end]

    ports = [port.strip() for port in head.group(1).split(",")]
    for name in args.remove_port:
        if name not in ports:
            sys.exit(f"port {name} not found in module {args.top}")
        ports.remove(name)
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(name) + r"\s*;", re.M)
        if len(declaration.findall(body)) != 1:
            sys.exit(f"expected one output declaration of {name}")
        again = re.search(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?" + re.escape(name) + r"\s*;", body, re.M)
        body = declaration.sub("" if again else r"\1wire\2" + name + ";", body)

    dropped = 0
    if args.drop_cell:
        kept = []
        for statement in re.split(r"(?<=;)", body):
            words = statement.split()
            if len(words) >= 2 and any(fnmatch.fnmatchcase(words[0], pattern) for pattern in args.drop_cell):
                dropped += 1
                continue
            kept.append(statement)
        body = "".join(kept)

    header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.target, "w") as out:
        out.write(text[:head.start()] + header + body + text[end:])
    print(f"{args.target}: removed ports {' '.join(args.remove_port) or 'none'}, dropped {dropped} cells")


if __name__ == "__main__":
    main()
