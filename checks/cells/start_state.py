#!/usr/bin/env python3
"""Start state of a netlist's registers for the four-state run, from the RTL's state at the end of reset."""
import argparse
import re
import sys

MODULE = re.compile(r"^module\s+(\\\S+|\w+)(.*?)^endmodule", re.S | re.M)
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
STATE = re.compile(r"^\s*(?:if \(\w+\) |else (?:if \(\w+\) )?)?(\w+) <= ", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign"}

# yosys names a mapped flip-flop after the RTL register bit and its own cell
# type, as in u_cmul.product_re[32]$_DFF_P_
RTL_NAME = re.compile(r"^(.*?)\$_[A-Z0-9_]+_$")
PROBED = re.compile(r"^RESET-END (\S+) ([01xzXZ])$")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def reference(name):
    return name + " " if name.startswith("\\") else name


def cell_state(paths):
    """State registers of each cell model."""
    state = {}
    for path in paths:
        with open(path) as models:
            for name, body in MODULE.findall(models.read()):
                registers = sorted(set(STATE.findall(body)))
                if registers:
                    state[plain(name)] = registers
    return state


def registers(top, netlists, state):
    """(netlist instance, state registers, RTL bit) of every register below top."""
    modules = {}
    for path in netlists:
        with open(path) as netlist:
            for name, body in MODULE.findall(netlist.read()):
                modules[plain(name)] = [(plain(master), instance) for master, instance in INSTANCE.findall(body)
                                        if master not in KEYWORDS]
    if top not in modules:
        sys.exit(f"start_state: no module {top} in {' '.join(netlists)}")
    found = []
    pending = [(top, "", "")]
    while pending:
        module, prefix, rtl_prefix = pending.pop()
        for master, instance in modules[module]:
            if master in modules:
                pending.append((master, f"{prefix}.{reference(instance)}", f"{rtl_prefix}{plain(instance)}."))
                continue
            if master not in state:
                continue
            named = RTL_NAME.match(plain(instance))
            found.append((f"{prefix}.{reference(instance)}", state[master],
                          rtl_prefix + named.group(1) if named else None))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=("probe", "start"))
    parser.add_argument("--top", required=True)
    parser.add_argument("--path", required=True, help="hierarchical name of the top's instance")
    parser.add_argument("--models", required=True, action="append", help="cell models (repeat for each file)")
    parser.add_argument("--rtl-log", help="output of the RTL run with the probe (start)")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    found = registers(args.top, args.netlists, cell_state(args.models))
    bits = sorted({bit for _, _, bit in found if bit})
    if not bits:
        sys.exit(f"start_state: no register of {args.top} is named after an RTL bit")

    if args.step == "probe":
        print("module four_state_reset_end;")
        print("  initial begin")
        print(f"    @(posedge {args.path.split('.')[0]}.rst_n);")
        for bit in bits:
            print(f'    $display("RESET-END {bit} %b", {args.path}.{bit});')
        print("  end")
        print("endmodule")
        return

    if not args.rtl_log:
        sys.exit("start_state: start needs --rtl-log")
    rtl = {}
    with open(args.rtl_log) as log:
        for line in log:
            probed = PROBED.match(line.strip())
            if probed:
                rtl[probed.group(1)] = probed.group(2).lower()
    missing = [bit for bit in bits if bit not in rtl]
    if missing:
        sys.exit(f"start_state: {len(missing)} RTL bits not in {args.rtl_log}, first {missing[0]}")

    lines = []
    counts = {"unknown": 0, "known": 0, "unnamed": 0}
    for here, state, bit in found:
        if bit is None:
            counts["unnamed"] += 1
        elif rtl[bit] in "xz":
            counts["unknown"] += 1
            lines += [f"    {args.path}{here}.{register} = 1'b0;" for register in state]
        else:
            counts["known"] += 1
    print(f"start_state: {len(found)} registers, {counts['unknown']} unknown in the RTL after reset (start at 0), "
          f"{counts['known']} known, {counts['unnamed']} with no RTL name (start unknown)", file=sys.stderr)

    print("module four_state_start;")
    print("  initial begin")
    print("\n".join(lines))
    print("  end")
    print("endmodule")


if __name__ == "__main__":
    main()
