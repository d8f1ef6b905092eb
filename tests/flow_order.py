#!/usr/bin/env python3
"""Check that every view a planned flow command reads is there or made before it.

Reads the output of `make -n --debug=b TARGET` and, for each planned command,
the files that the named variables pass to it (EXTRA_LIBS=..., PARTITION_LEF=...,
the last setting of each on the line, as make takes it). Each such file must
exist on disk or have been remade by a rule earlier in the plan; a file that
neither exists nor is the target of a rule would stop the flow at that
command, as a view written only as a side effect of another stage does.

Exit status: 0 if every file is accounted for, 1 if one is not, 2 if the
plan can't be read (no make output, or no command that names a variable).
"""
import argparse
import os
import re
import sys

REMADE = re.compile(r"Successfully remade target file '([^']+)'")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("plan", help="output of make -n --debug=b")
    parser.add_argument("--var", action="append", required=True,
                        help="variable whose value is a file a command reads")
    parser.add_argument("--dir", default=".", help="folder make ran in, for relative paths")
    args = parser.parse_args()
    try:
        lines = open(args.plan).read().splitlines()
    except OSError as error:
        print(f"flow_order: cannot read {args.plan}: {error}")
        return 2
    if not any("Updating goal targets" in line for line in lines):
        print(f"flow_order: {args.plan} is not the output of make --debug=b")
        return 2
    setting = re.compile(r"(?<![\w-])(" + "|".join(map(re.escape, args.var)) + r")=(\S+)")
    remade = set()
    checked = 0
    missing = []
    for number, line in enumerate(lines, 1):
        match = REMADE.search(line)
        if match:
            remade.add(os.path.normpath(os.path.join(args.dir, match.group(1))))
            continue
        values = {}
        for name, value in setting.findall(line):
            values[name] = value.strip("'\"")
        for name, value in sorted(values.items()):
            for item in value.split():
                path = os.path.normpath(os.path.join(args.dir, item))
                checked += 1
                if path not in remade and not os.path.exists(path):
                    missing.append(f"line {number}: {name}={item} is neither on disk nor made before")
    if checked == 0:
        print(f"flow_order: no planned command names {', '.join(args.var)}")
        return 2
    for entry in missing:
        print(f"flow_order: {entry}")
    if missing:
        print(f"flow_order FAIL: {len(missing)} of {checked} files read by planned commands are not made before them")
        return 1
    print(f"flow_order PASS: {checked} files read by planned commands, each on disk or made before")
    return 0


if __name__ == "__main__":
    sys.exit(main())
