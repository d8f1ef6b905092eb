"""Copies of RTL files with every whole unpacked-array assignment written as an element loop.

Icarus 13 elaborates neither a copy of a whole unpacked array nor one into an
array slice (a <= b, a[0] <= b), so we copy element by element, which behaves
the same. Prints the file names to simulate, copied or not.
"""
import os
import re
import sys

declaration = re.compile(
    r"^\s*(?:logic|wire|reg|bit)\b(?:\s+(?:signed|unsigned))?\s*(?:\[[^\]]+\]\s*)*"
    r"(\w+)\s*((?:\[[^\]]+\]\s*)+);")
assignment = re.compile(
    r"^(\s*)(\w+)((?:\[[^\]]+\])*)\s*(<=|=)\s*(\w+)((?:\[[^\]]+\])*)\s*;\s*(//.*)?$")
bracket = re.compile(r"\[([^\]]+)\]")


def bounds(dimension):
    if ":" in dimension:
        left, right = (f"({side.strip()})" for side in dimension.split(":", 1))
        return f"({left} < {right} ? {left} : {right})", f"({left} < {right} ? {right} : {left})"
    return "0", f"({dimension.strip()}) - 1"


def unroll(text):
    arrays = {}
    for line in text.splitlines():
        match = declaration.match(line)
        if match:
            arrays[match.group(1)] = bracket.findall(match.group(2))

    lines = []
    changed = []
    for number, line in enumerate(text.splitlines(), 1):
        match = assignment.match(line)
        if not match:
            lines.append(line)
            continue
        indent, target, target_index, operator, source, source_index, _ = match.groups()
        target_used = len(bracket.findall(target_index))
        source_used = len(bracket.findall(source_index))
        if target not in arrays or source not in arrays:
            lines.append(line)
            continue
        target_left = arrays[target][target_used:]
        source_left = arrays[source][source_used:]
        # Elements pair by position, so only the same bounds on both sides pair by index.
        if not target_left or [d.replace(" ", "") for d in target_left] != [d.replace(" ", "") for d in source_left]:
            lines.append(line)
            continue

        loops = []
        suffix = ""
        for level, dimension in enumerate(target_left):
            low, high = bounds(dimension)
            variable = f"unroll_{level}"
            loops.append(f"for (int {variable} = {low}; {variable} <= {high}; {variable}++)")
            suffix += f"[{variable}]"
        body = f"{target}{target_index}{suffix} {operator} {source}{source_index}{suffix};"
        lines.append(indent + " ".join(loops) + " " + body)
        changed.append(number)
    return "\n".join(lines) + "\n", changed


def main():
    output = sys.argv[1]
    os.makedirs(output, exist_ok=True)
    for path in sys.argv[2:]:
        text, changed = unroll(open(path).read())
        if changed:
            name = os.path.join(output, os.path.basename(path))
            open(name, "w").write(text)
            lines = ", ".join(str(number) for number in changed)
            print(f"note: {path} lines {lines} copied element by element for Icarus", file=sys.stderr)
            print(name)
        else:
            print(path)


main()
