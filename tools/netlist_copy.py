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
    parser.add_argument("--rename", action="append", default=[], metavar="INSTANCE=REGISTER")
    parser.add_argument("--ladder")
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

    renamed = []
    if args.rename:
        if not args.ladder:
            sys.exit("--rename needs --ladder")
        synthesized = ladder_instances(args.ladder)
        for pair in args.rename:
            instance, _, register = pair.partition("=")
            if register not in synthesized:
                sys.exit(f"{args.ladder}: no kept register {register}")
            new_name = synthesized[register]
            if instance_pattern(new_name).search(body):
                sys.exit(f"{args.source}: {new_name} is already an instance")
            pattern = instance_pattern(instance)
            if len(pattern.findall(body)) != 1:
                sys.exit(f"{args.source}: expected one instance {instance}")
            body = pattern.sub(lambda match: match.group(1) + verilog_name(new_name) + match.group(2), body)
            renamed.append(f"{instance} as {new_name}")

    header = f"module {args.top} (" + ",\n    ".join(ports) + ");"
    with open(args.target, "w") as out:
        out.write(text[:head.start()] + header + body + text[end:])
    print(f"{args.target}: removed ports {' '.join(args.remove_port) or 'none'}, dropped {dropped} cells")
    for line in renamed:
        print(f"{args.target}: renamed {line}")


# source register, fate, instance, pin, polarity, detail
def ladder_instances(path):
    kept = {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if len(fields) == 6 and fields[1] == "kept":
            kept[fields[0]] = fields[2]
    return kept


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\" + name + " "


def instance_pattern(name):
    return re.compile(r"^(\s*[A-Za-z_]\w*\s+)" + re.escape(verilog_name(name).rstrip()) + r"(\s*\()", re.M)


if __name__ == "__main__":
    main()
