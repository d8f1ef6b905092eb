#!/usr/bin/env python3
"""Copy of a SPEF file without the parasitics of the named nets.

usage: spef_drop_nets.py IN.spef NETS.txt OUT.spef

NETS.txt holds one net name a line, as the database spells it. The ECO
moves clock pins between nets of a routed database before it reads the
extraction; the extracted networks of those nets no longer match their
pins, so they are left out and the timer sees only their pins' load until
the nets are routed and extracted again. Fails on a name that the SPEF does
not hold.
"""
import re
import sys


def variants(name):
    # The database keeps a bus bracket escaped and a hierarchy dot plain
    # (clknet_leaf_11_u_gate_bin.u_icg_region5_gclk); the SPEF escapes both
    plain = name.replace("\\", "")
    return {name, plain, re.sub(r"([.\[\]$])", r"\\\1", plain)}


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    src, nets_file, out = sys.argv[1:]
    wanted = {}
    for line in open(nets_file):
        name = line.strip()
        if name and not name.startswith("#"):
            for form in variants(name):
                wanted[form] = name
    if not wanted:
        sys.exit("spef_drop_nets: %s names no net" % nets_file)
    keys = set()
    found = set()
    dropped = 0
    skipping = False
    in_map = False
    with open(src) as handle, open(out, "w") as sink:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*NAME_MAP"):
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    if words[1] in wanted:
                        keys.add(words[0])
                        found.add(wanted[words[1]])
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                words = line.split()
                key = words[1]
                if key in keys or key in wanted:
                    skipping = True
                    dropped += 1
                    if key in wanted:
                        found.add(wanted[key])
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            sink.write(line)
    missing = sorted(set(wanted.values()) - found)
    if missing:
        sys.exit("spef_drop_nets: %d nets not in %s: %s" % (len(missing), src, " ".join(missing[:5])))
    print("spef_drop_nets: parasitics of %d nets left out" % dropped)


if __name__ == "__main__":
    main()
