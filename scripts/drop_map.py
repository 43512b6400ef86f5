#!/usr/bin/env python3
import argparse
import csv
import sys


def drops(path, net, supply):
    rows = []
    with open(path) as handle:
        for row in csv.DictReader(handle):
            try:
                volts = float(row["Voltage"])
                x = float(row["X location"])
                y = float(row["Y location"])
            except (KeyError, ValueError):
                sys.exit(f"FAIL unreadable line in {path}: {row}")
            drop = supply - volts if net == "VDD" else volts
            rows.append((drop * 1000.0, x, y, row["Instance"]))
    if not rows:
        sys.exit(f"FAIL no pins in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ir_dir", help="sign-off's ir folder with NET.voltage.csv")
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=20.0)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()

    for net in ("VDD", "VSS"):
        rows = drops(f"{args.ir_dir}/{net}.voltage.csv", net, args.supply)
        rows.sort(reverse=True)
        print(f"{net}: worst {rows[0][0]:.1f} mV ({100 * rows[0][0] / 1000 / args.supply:.2f}% of {args.supply} V)")
        for drop, x, y, name in rows[:args.worst]:
            print(f"  {drop:5.1f} mV  ({x:7.2f}, {y:7.2f})  {name}")

        # Worst drop in each bin, in mV, north at the top; tiles have no top-level pins
        worst = {}
        for drop, x, y, _ in rows:
            key = (int(x // args.bin), int(y // args.bin))
            worst[key] = max(worst.get(key, 0.0), drop)
        columns = max(key[0] for key in worst) + 1
        lines = max(key[1] for key in worst) + 1
        print(f"  map of the worst drop (mV) in {args.bin:g} um squares, north up:")
        for line in range(lines - 1, -1, -1):
            cells = "".join(f"{worst[(column, line)]:4.0f}" if (column, line) in worst else "   ." for column in range(columns))
            print(f"  {line * args.bin:5.0f} {cells}")


if __name__ == "__main__":
    main()
