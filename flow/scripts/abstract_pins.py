#!/usr/bin/env python3
"""Pin shapes of a block's abstract at the kit's wire width.

The pin placer draws each partition pin as a square of twice the layer's
width (48 x 48 nm on M4). The kit's M4 admits only the widths of its width
table (24, 120, 216 ... nm), and the detailed router finds no access point on
such a square: at the top level every partition pin failed (DRT-0073). This
rewrites each signal pin rectangle of the abstract to the layer's width,
centred on the original shape across the layer's direction and unchanged
along it. The narrowed shape lies inside the drawn pin, so the abstract stays
a subset of the layout.

usage: abstract_pins.py TECH_LEF IN_LEF OUT_LEF
"""
import re
import sys


def layer_rules(tech_text):
    rules = {}
    for match in re.finditer(r"^LAYER (\S+)\n(.*?)^END \1", tech_text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        if not re.search(r"TYPE ROUTING", body):
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        width = re.search(r"^\s*WIDTH ([0-9.]+)", body, re.M)
        if direction is None or width is None:
            raise SystemExit(f"abstract_pins: layer {name} has no direction or width")
        rules[name] = (direction.group(1), float(width.group(1)))
    if not rules:
        raise SystemExit("abstract_pins: no routing layers in the technology LEF")
    return rules


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    rules = layer_rules(open(sys.argv[1]).read())
    lines = open(sys.argv[2]).read().split("\n")
    out = []
    pin = None
    use = None
    layer = None
    changed = 0
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin]:
            pin = None
        elif pin is not None and words[:1] == ["USE"]:
            use = words[1]
        elif pin is not None and words[:1] == ["LAYER"]:
            layer = words[1]
        elif pin is not None and use == "SIGNAL" and words[:1] == ["RECT"]:
            if layer not in rules:
                raise SystemExit(f"abstract_pins: pin {pin} on unknown layer {layer}")
            x1, y1, x2, y2 = (float(v) for v in words[1:5])
            direction, width = rules[layer]
            if direction == "HORIZONTAL" and abs((y2 - y1) - width) > 1e-6:
                centre = (y1 + y2) / 2
                y1, y2 = centre - width / 2, centre + width / 2
                changed += 1
            elif direction == "VERTICAL" and abs((x2 - x1) - width) > 1e-6:
                centre = (x1 + x2) / 2
                x1, x2 = centre - width / 2, centre + width / 2
                changed += 1
            indent = line[: len(line) - len(line.lstrip())]
            line = f"{indent}RECT  {x1:.4f} {y1:.4f} {x2:.4f} {y2:.4f} ;"
        out.append(line)
    if pin is not None:
        raise SystemExit(f"abstract_pins: pin {pin} has no END")
    open(sys.argv[3], "w").write("\n".join(out))
    print(f"abstract_pins: {changed} pin shapes narrowed to the layer width")


if __name__ == "__main__":
    main()
