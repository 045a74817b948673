#!/usr/bin/env python3
"""Delay of the stall and reset chains (column_chains.tcl) in a model.

Each case is a chain of one cell over equal segments of a distributed RC
wire (20 sections a segment), timed in OpenSTA with the SS Liberty, 5% late
derate, a 30 ps input slew and 20 fF at the last cell's output. The wire
figures come from routed runs: 13.6 ohm/um on M6 (a 235 um mantissa
segment had 3.2 kohm) and 0.19 fF/um at three times the spacing (0.24 fF/um
at the usual spacing, about a fifth less with the rule;
runs/top_route_eleventh.rst, runs/top_route_twelfth.rst). The model has no
vias, detours or taps.

The same model gives the far-end slew of one mantissa segment between the
port column and the repeater bay (13.9 ohm/um and 0.26 fF/um: a 235 um
segment had 3.2 kohm and up to 60 fF), driven by a BUFx12f_L into another.

Usage: chain_model.py [--out DIR]. Prints one line a case: the case, its
segments, their length and the arrival at the last cell's output in ps,
then one line a segment length with its far-end slew in ps. Exits non-zero
if sta fails or prints no figure.
"""

import argparse
import os
import re
import subprocess
import sys

LIB = "asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz"
SEGMENT_LIB = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
SECTIONS = 20
# pin buffer to the chain's last cell at COLUMN_CHAIN_WEST (30 um): 370.4 um
SPAN = 370.4

OHM = 13.6
FF = 0.19

# case: (cell, segments); an inverter chain needs an even number of cells
CASES = {
    "six BUFx12f (the twelfth run's chain)": ("BUFx12f_ASAP7_75t_SL", 5),
    "four BUFx12f": ("BUFx12f_ASAP7_75t_SL", 3),
    "six INVx13": ("INVx13_ASAP7_75t_SL", 5),
    "four INVx13": ("INVx13_ASAP7_75t_SL", 3),
    "six CKINVDCx16": ("CKINVDCx16_ASAP7_75t_SL", 5),
}

# mantissa segments: lengths in um
SEGMENTS = (198, 205, 215, 235)


def write_case(directory, name, cell, segments, ohm=OHM, fF=FF, span=SPAN, lib=LIB):
    length = span / segments
    lines = [f"module {name}(input a, output y);"]
    lines.append("wire " + ", ".join(f"w{i}" for i in range(segments)) + ";")
    for i in range(segments + 1):
        pin_a = "a" if i == 0 else f"w{i - 1}"
        pin_y = f"w{i}" if i < segments else "y"
        lines.append(f"{cell} b{i} (.A({pin_a}), .Y({pin_y}));")
    lines.append("endmodule")
    with open(os.path.join(directory, f"{name}.v"), "w") as out:
        out.write("\n".join(lines) + "\n")

    spef = ['*SPEF "IEEE 1481-1998"', f'*DESIGN "{name}"', '*DATE "model"', '*VENDOR "model"',
            '*PROGRAM "chain_model.py"', '*VERSION "1"', '*DESIGN_FLOW "model"', "*DIVIDER /",
            "*DELIMITER :", "*BUS_DELIMITER [ ]", "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 OHM",
            "*L_UNIT 1 HENRY", ""]
    for i in range(segments):
        net = f"w{i}"
        cap = fF * length
        spef += [f"*D_NET {net} {cap:.4f}", "*CONN", f"*I b{i}:Y O", f"*I b{i + 1}:A I", "*CAP"]
        spef += [f"{j} {net}:{j} {cap / SECTIONS:.5f}" for j in range(1, SECTIONS + 1)]
        spef.append("*RES")
        node = f"b{i}:Y"
        for j in range(1, SECTIONS + 1):
            spef.append(f"{j} {node} {net}:{j} {ohm * length / SECTIONS:.4f}")
            node = f"{net}:{j}"
        spef += [f"{SECTIONS + 1} {node} b{i + 1}:A 0.001", "*END", ""]
    with open(os.path.join(directory, f"{name}.spef"), "w") as out:
        out.write("\n".join(spef) + "\n")

    lib = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM", lib)
    script = f"""read_liberty {lib}
read_verilog {name}.v
link_design {name}
read_spef {name}.spef
create_clock -name clk -period 1000
set_input_delay 0 -clock clk [get_ports a]
set_input_transition 30 [get_ports a]
set_load 20 [get_ports y]
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
report_checks -to y -unconstrained -digits 1 -fields {{slew input_pins}}
"""
    with open(os.path.join(directory, f"{name}.tcl"), "w") as out:
        out.write(script)
    return length


def run_sta(directory, name, pattern):
    """The first figure that PATTERN finds in sta's report on case NAME, or None."""
    run = subprocess.run(["sta", "-no_splash", "-exit", f"{name}.tcl"], cwd=directory,
                         capture_output=True, text=True, timeout=120)
    found = re.search(pattern, run.stdout, re.M)
    if run.returncode != 0 or not found:
        return None
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default="build/chain_model")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    failed = False
    for index, (label, (cell, segments)) in enumerate(CASES.items()):
        name = f"case{index}"
        length = write_case(args.out, name, cell, segments)
        found = run_sta(args.out, name, r"^\s*([0-9.]+)\s+data arrival time")
        if found is None:
            print(f"chain_model: FAIL {label}: no arrival from sta")
            failed = True
            continue
        print(f"{label}: {segments} segments of {length:.1f} um: {found:.1f} ps")
    for length in SEGMENTS:
        name = f"segment{length}"
        write_case(args.out, name, "BUFx12f_ASAP7_75t_L", 1, 13.9, 0.26, length, SEGMENT_LIB)
        found = run_sta(args.out, name, r"^\s*([0-9.]+)\s+[0-9.]+\s+[0-9.]+ [v^] b1/A ")
        if found is None:
            print(f"chain_model: FAIL mantissa segment of {length} um: no slew from sta")
            failed = True
            continue
        print(f"mantissa segment of {length} um: far-end slew {found:.1f} ps")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
