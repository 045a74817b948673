#!/usr/bin/env python3
"""Cell counts of the first syntheses, the register-file depth sweep and the tile outline."""
import argparse
import math
import re
import sys

import vt_report

GROWTH = 1.15
UTILIZATION = 0.62
SITE = 0.054
ROW = 0.27
# The tile's ring and pin strip sit between the die and the core.
MARGIN_X = 2 * 0.432
MARGIN_Y = 1.08 + 0.54


def count(netlist, top):
    """Standard cells, area and flops of a synthesized netlist, flops at their scan twin's size."""
    sizes = vt_report.lef_sizes(vt_report.default_lef_dir())
    modules = vt_report.read_netlist(netlist)
    if top not in modules:
        sys.exit(f"cell_counts: no module {top} in {netlist}")
    counts = {}
    vt_report.flatten(modules, top, counts)
    cells = 0
    area = 0.0
    scan_area = 0.0
    flops = 0
    for master, number in counts.items():
        if master not in sizes:
            continue
        cells += number
        area += number * sizes[master]
        twin = re.sub(r"^DFF([HL])QNx([0-9])", r"SDF\1x\2", master)
        if twin != master:
            flops += number
            scan_area += number * sizes[twin]
        else:
            scan_area += number * sizes[master]
    if cells == 0:
        sys.exit(f"cell_counts: no standard cell in {netlist}")
    return cells, area, scan_area, flops


def outline(scan_area):
    """Die of about 1:2 whose core holds scan_area x 1.15 at 0.62."""
    core_area = scan_area * GROWTH / UTILIZATION
    width = math.ceil(math.sqrt(core_area / 2) / SITE) * SITE
    height = math.ceil(core_area / width / ROW) * ROW
    return core_area, width, height, width + MARGIN_X, height + MARGIN_Y


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tile", required=True, help="netlist of vpu_tile as in rtl/")
    parser.add_argument("--top", required=True, help="netlist of vpu_top with the tiles as black boxes")
    parser.add_argument("--entries", type=int, required=True, help="VRF_ENTRIES in rtl/vpu_pkg.sv")
    parser.add_argument("sweep", nargs="*", help="ENTRIES=NETLIST of vpu_tile")
    args = parser.parse_args()

    tile = count(args.tile, "vpu_tile")
    spine = count(args.top, "vpu_top")
    print("Written by make cell-counts (flow/cell_counts.py) from syntheses of rtl/.")
    print("Counts are standard cells after synthesis, with flops as mapped (DFFHQN);")
    print("scan area counts each flop at its SDFH twin's size.")
    print()
    print(f"{'netlist':<32}{'cells':>8}{'flops':>8}{'area_um2':>11}{'scan_um2':>11}")
    print(f"{'vpu_tile, VRF_ENTRIES ' + str(args.entries):<32}{tile[0]:>8}{tile[3]:>8}"
          f"{tile[1]:>11.1f}{tile[2]:>11.1f}")
    print(f"{'vpu_top without tiles (spine)':<32}{spine[0]:>8}{spine[3]:>8}"
          f"{spine[1]:>11.1f}{spine[2]:>11.1f}")

    results = {args.entries: tile}
    for item in args.sweep:
        entries, netlist = item.split("=", 1)
        results[int(entries)] = count(netlist, "vpu_tile")
    print()
    print("Register-file depth sweep (copies of rtl/ with only VRF_ENTRIES changed)")
    print(f"{'VRF_ENTRIES':<14}{'cells':>8}{'flops':>8}{'scan_um2':>11}")
    for entries in sorted(results):
        cells, _, scan, flops = results[entries]
        print(f"{entries:<14}{cells:>8}{flops:>8}{scan:>11.1f}")

    print()
    print(f"Tile outline: scan area x {GROWTH} / {UTILIZATION}, about 1:2, rounded to sites and rows;")
    print(f"the die adds {MARGIN_X:.3f} um across and {MARGIN_Y:.2f} um up for the ring and the pin strip.")
    core_area, width, height, die_w, die_h = outline(results[args.entries][2])
    print(f"VRF_ENTRIES {args.entries}: scan area {results[args.entries][2]:.1f} um2, core {core_area:.0f} um2, "
          f"core {width:.3f} x {height:.2f} um, die {die_w:.3f} x {die_h:.2f} um")


if __name__ == "__main__":
    main()
