#!/usr/bin/env python3
"""Leg 0 twiddle signs of the transform engine, proved on the RTL and on a partition netlist."""

import argparse
import json
import re
import sys
from pathlib import Path

from gate_netlist import LIBERTY, PROJECT, CannotRun, liberty_files, run

HERE = Path(__file__).resolve().parent
MACROS = ("fakeram_256x128", "fakeram_256x64")

# Registers of leg 0 and the bits that the netlist must keep. Synthesis ties
# twiddle[15] and magnitude_real[15] low, because the RTL only ever loads 0 there.
LEG = r"g_twiddle\\?\[0\\?\]\\?\.u_twiddle\\?\."
REGISTERS = {
    "twiddle": [bit for bit in range(48) if bit != 15],
    "magnitude_real": list(range(15)),
    "magnitude_sum": list(range(16)),
    "magnitude_difference": list(range(16)),
}
INSTANCE = re.compile(r"^[ \t]*\w+\s+\\(?P<name>\S*?" + LEG + r"(?P<register>" + "|".join(REGISTERS)
                      + r")\\?\[(?P<bit>\d+)\\?\]\S*)\s*\((?P<pins>.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
MODULE = re.compile(r"^\s*module\s+(\\\S+|\w+)", re.M)


class Miss(Exception):
    pass


def yosys(script, lines, log, timeout):
    script.write_text("\n".join(lines) + "\n")
    run(["yosys", "-s", script], log, timeout)
    return log.read_text()


# RTL invariant by induction

def prove_rtl(arguments, work):
    design = json.loads((PROJECT / "designs/svr_partition.json").read_text())
    sources = [PROJECT / name for name in design["files"]]
    invariant = Path(arguments.invariant).resolve()
    for source in sources + [invariant]:
        if not source.is_file():
            raise CannotRun(f"missing source {source}")
    assertions = len(re.findall(r"\bassert\s*\(", invariant.read_text()))
    if assertions == 0:
        raise CannotRun(f"{invariant} holds no assertion")

    # Power-up values are left free, and the assertions count from the third
    # cycle, after two reset cycles.
    log = work / "rtl.log"
    text = yosys(work / "rtl.ys", [
        "read_slang -D SYNTHESIS --top svr_fft " + " ".join(str(source) for source in sources + [invariant]),
        "setattr -unset init",
        "hierarchy -check -top svr_fft",
        "proc",
        "memory",
        "flatten",
        "chformal -lower",
        f"select -assert-count {assertions} t:$assert",
        "select -set cone t:$assert %ci*",
        f"sat -tempinduct -prove-asserts -set-at 1 rst_n 0 -set-at 2 rst_n 0 -seq 2 -maxsteps {arguments.max_steps} @cone",
    ], log, arguments.timeout)

    if "model found for base case: FAIL!" in text:
        raise Miss(f"an assertion of {invariant.name} fails after reset (trace in {log})")
    if "Induction step proven: SUCCESS!" not in text:
        raise CannotRun(f"no induction proof within {arguments.max_steps} steps ({log})")
    length = re.findall(r"Trying induction with length (\d+)", text)[-1]
    return (f"{assertions} assertions of {invariant.name} hold from any power-up state after two reset cycles, "
            f"induction length {length}")


# Netlist next state of leg 0

def leg_flops(text, path):
    flops = {}
    for found in INSTANCE.finditer(text):
        pins = {pin: net for pin, net in PIN.findall(found["pins"])}
        if "D" not in pins or not ({"Q", "QN"} & set(pins)):
            continue
        key = (found["register"], int(found["bit"]))
        if key in flops:
            raise CannotRun(f"{path}: two flops for {key[0]}[{key[1]}] of leg 0")
        flops[key] = (found.start(), pins)
    missing = [f"{register}[{bit}]" for register, bits in REGISTERS.items() for bit in bits
               if (register, bit) not in flops]
    if missing:
        raise CannotRun(f"{path}: no flop of leg 0 for {', '.join(missing)}")
    return flops


def net(text):
    text = text.strip()
    return text + " " if text.startswith("\\") else text


def stored(pins):
    return f"(~{net(pins['QN'])})" if "QN" in pins else f"({net(pins['Q'])})"


def proof_lines(flops):
    def vector(register, width):
        return "{" + ", ".join(stored(flops[(register, bit)][1]) for bit in reversed(range(width))) + "}"

    twiddle_bits = sorted(bit for register, bit in flops if register == "twiddle")
    next_state = "{" + ", ".join(net(flops[("twiddle", bit)][1]["D"]) for bit in reversed(twiddle_bits)) + "}"
    expected = "{" + ", ".join(f"twiddle_sign_expected[{bit}]" for bit in reversed(twiddle_bits)) + "}"
    return [
        "",
        "  wire [47:0] twiddle_sign_expected;",
        f"  wire [{len(twiddle_bits) - 1}:0] twiddle_sign_next;",
        "  (* keep *) wire twiddle_sign_ok;",
        "  twiddle_sign_load u_twiddle_sign_load (",
        f"    .magnitude_real({vector('magnitude_real', 15)}),",
        f"    .magnitude_sum({vector('magnitude_sum', 16)}),",
        f"    .magnitude_difference({vector('magnitude_difference', 16)}),",
        "    .twiddle(twiddle_sign_expected)",
        "  );",
        f"  assign twiddle_sign_next = {next_state};",
        f"  assign twiddle_sign_ok = twiddle_sign_next == {expected};",
    ], twiddle_bits


def prove_netlist(arguments, work):
    netlist = Path(arguments.netlist)
    model = Path(arguments.load_model).resolve()
    for path in (netlist, model):
        if not path.is_file():
            raise CannotRun(f"missing file {path}")
    macros = [LIBERTY / f"{macro}.lib" for macro in MACROS]
    for path in macros:
        if not path.is_file():
            raise CannotRun(f"missing file {path}")
    text = netlist.read_text()
    if "twiddle_sign_" in text:
        raise CannotRun(f"{netlist} already uses the names twiddle_sign_*")

    # The module that holds leg 0
    flops = leg_flops(text, netlist)
    starts = [(found.start(), found[1].lstrip("\\")) for found in MODULE.finditer(text)]
    holders = {max((start, name) for start, name in starts if start < offset)[1] for offset, _ in flops.values()}
    if len(holders) != 1:
        raise CannotRun(f"{netlist}: leg 0 spreads over modules {sorted(holders)}")
    holder = holders.pop()
    holder_start = max(start for start, name in starts if name == holder)
    end = text.index("endmodule", holder_start)
    lines, twiddle_bits = proof_lines(flops)
    copy = work / "netlist.v"
    copy.write_text(text[:end] + "\n".join(lines) + "\n" + text[end:])

    # Physical cells have no Liberty function and stay unknown, and any cell
    # left as a box in the cone stops the proof. Register outputs are free.
    log = work / "netlist.log"
    holder_name = holder if re.fullmatch(r"\w+", holder) else "\\" + holder
    libraries = liberty_files("SS")
    output = yosys(work / "netlist.ys", [
        *[f"read_liberty -lib {path}" for path in macros + libraries],
        *[f"read_liberty -overwrite -ignore_miss_func {path}" for path in libraries],
        f"read_verilog -sv {model}",
        f"read_verilog {copy}",
        f"hierarchy -top {holder_name}",
        "setattr -mod -unset keep_hierarchy",
        "flatten",
        "delete t:$_*DFF* t:$_DLATCH* t:$_SR_* t:$*dff* t:$*dlatch*",
        "select -set cone w:twiddle_sign_ok %ci*",
        "sat -prove twiddle_sign_ok 1 -show twiddle_sign_next -show twiddle_sign_expected @cone",
    ], log, arguments.timeout)

    if "SAT proof finished - model found: FAIL!" in output:
        raise Miss(f"leg 0 twiddle D inputs differ from {model.name} (values in {log})")
    if "SAT proof finished - no model found: SUCCESS!" not in output:
        raise CannotRun(f"no result from the proof ({log})")
    return (f"D inputs of {len(twiddle_bits)} leg 0 twiddle flops equal {model.name} of the magnitude "
            f"flops in {holder}, every register output free ({netlist})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", default=str(PROJECT / "build/svr_partition/final.v"), help="partition netlist")
    parser.add_argument("--work", required=True, help="work and report folder")
    parser.add_argument("--proof", action="append", choices=("rtl", "netlist"), help="run only these proofs")
    parser.add_argument("--invariant", default=str(HERE / "twiddle_sign_invariant.sv"), help="assertions bound into svr_fft")
    parser.add_argument("--load-model", default=str(HERE / "twiddle_sign_load.sv"), help="expected twiddle word")
    parser.add_argument("--max-steps", type=int, default=8, help="longest induction")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each Yosys run")
    arguments = parser.parse_args()
    work = Path(arguments.work).resolve()
    work.mkdir(parents=True, exist_ok=True)

    lines = []
    status = 0
    for proof, prove in (("rtl", prove_rtl), ("netlist", prove_netlist)):
        if arguments.proof and proof not in arguments.proof:
            continue
        try:
            lines.append(f"twiddle_sign {proof}: {prove(arguments, work)} PASS")
        except Miss as error:
            lines.append(f"twiddle_sign {proof}: {error} FAIL")
            status = max(status, 1)
        except (CannotRun, OSError, ValueError) as error:
            lines.append(f"twiddle_sign {proof} cannot run: {error} FAIL")
            status = 2
    (work / "report.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return status


if __name__ == "__main__":
    sys.exit(main())
