#!/usr/bin/env python3
"""Write the bump map of the block: one M9 pad per site of the 50 um array."""

import argparse
import csv
import math
import os
import string

PITCH = 50.0
PAD = 16.0

# The array is centered on the die in vxc. In vxc_tall it lies WEST_SHIFT_UM west of center: the four hash banks
# at the north-west draw 6 mW within 52 um of the west edge, and with the array centered their ground current ran
# 67 um east to the first VSS column, which dropped VSS by 2.13% at SS against the power window's goal of 2.0%.
# Sign-off's drop scripts on that final database, with the grid built again for each array place, read VDD and
# VSS 1.67/1.93% at 7 um west, 1.62/1.77% at 10, 1.61/1.65% at 13 and 1.67/1.63% at 15 (runs/signoff_seventh.rst).
WEST_SHIFT_UM = {"vxc": 0.0, "vxc_tall": 13.0}


def read_outline(path):
    outline = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            outline[fields[0]] = [float(value) for value in fields[1:]]
    return outline


def axis_sites(length, shift=0.0):
    count = int(math.floor((length - PAD) / PITCH)) + 1
    first = (length - (count - 1) * PITCH) / 2 - shift
    if first < PAD / 2 or first + (count - 1) * PITCH > length - PAD / 2:
        raise SystemExit(f"bumps: a shift of {shift} um puts a pad over the die's edge")
    return [round(first + index * PITCH, 3) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("outline", help="outline written by the floorplan (die and core in um)")
    parser.add_argument("bump_map", help="CSV to write")
    arguments = parser.parse_args()

    die_width, die_height = read_outline(arguments.outline)["die"]
    level = os.environ.get("VXC_LEVEL", "vxc")
    if level not in WEST_SHIFT_UM:
        raise SystemExit(f"bumps: VXC_LEVEL is '{level}', expected one of {sorted(WEST_SHIFT_UM)}")
    columns = axis_sites(die_width, WEST_SHIFT_UM[level])
    rows = axis_sites(die_height)

    # The rails alternate by column, so each M9 strap runs through the pads of its own rail.
    with open(arguments.bump_map, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["site", "x_um", "y_um", "net", "size_um"])
        for row, y in enumerate(rows):
            for column, x in enumerate(columns):
                net = "VDD" if column % 2 == 0 else "VSS"
                site = f"{string.ascii_uppercase[row]}{column + 1}"
                writer.writerow([site, f"{x:.3f}", f"{y:.3f}", net, f"{PAD:.1f}"])

    print(f"bumps ({level}): {len(columns)} columns x {len(rows)} rows at {PITCH:.0f} um, pads {PAD:.0f} um, "
          f"first site ({columns[0]:.3f}, {rows[0]:.3f}) um")


if __name__ == "__main__":
    main()
