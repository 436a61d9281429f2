"""Print a coarse map of static drop from a voltage file of the sign-off IR run.

Each tile shows the worst drop of the M1 nodes in it, in percent of the supply. The file is the
sign-off's NET.voltage.csv (instance, terminal, layer, x, y, voltage). VDD drop is the supply minus the
lowest voltage, VSS bounce the highest voltage.
"""
import argparse
import csv
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages")
    parser.add_argument("--net", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--die", type=float, nargs=2, default=[240.678, 162.0], metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--tiles", type=int, nargs=2, default=[10, 6], metavar=("COLUMNS", "ROWS"))
    args = parser.parse_args()

    columns, rows = args.tiles
    width = args.die[0] / columns
    height = args.die[1] / rows
    worst = {}
    nodes = 0
    with open(args.voltages) as handle:
        reader = csv.DictReader(handle)
        missing = {"Layer", "X location", "Y location", "Voltage"} - set(reader.fieldnames or [])
        if missing:
            sys.exit(f"ir_map: {args.voltages} lacks columns {sorted(missing)}")
        for row in reader:
            if row["Layer"] != "M1":
                continue
            volts = float(row["Voltage"])
            drop = args.supply - volts if args.net == "VDD" else volts
            tile = (min(int(float(row["X location"]) // width), columns - 1),
                    min(int(float(row["Y location"]) // height), rows - 1))
            worst[tile] = max(worst.get(tile, 0.0), drop / args.supply * 100)
            nodes += 1
    if nodes == 0:
        sys.exit(f"ir_map: no M1 node in {args.voltages}")
    print(f"{args.net} worst drop in % by {width:.1f} x {height:.1f} um tile, north at the top")
    for y in range(rows - 1, -1, -1):
        print(" ".join(f"{worst[(x, y)]:5.2f}" if (x, y) in worst else "    -" for x in range(columns)))


if __name__ == "__main__":
    main()
