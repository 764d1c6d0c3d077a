#!/usr/bin/env python3
import argparse
import csv
import json
import os
import sys

VOLTAGE_COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
WORST_POINTS = 20

# VSS rises where VDD falls, so its worst points are its highest.
NETS = {"VDD": False, "VSS": True}


def read_voltages(path):
    if not os.path.isfile(path):
        sys.exit(f"{path} does not exist")
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = [field.strip() for field in next(reader, [])]
        if header != VOLTAGE_COLUMNS:
            sys.exit(f"{path}: the header is {header}, expected {VOLTAGE_COLUMNS}")
        points = []
        for row in reader:
            try:
                points.append((row[0], row[1], row[2], float(row[3]), float(row[4]), float(row[5])))
            except (ValueError, IndexError):
                sys.exit(f"{path}: a row cannot be read: {row}")
    if not points:
        sys.exit(f"{path} has no rows")
    return points


def main():
    parser = argparse.ArgumentParser(description="The sign-off's IR drop and worst points, copied beside the views")
    parser.add_argument("run", help="the sign-off run's folder with report.json and ir/")
    parser.add_argument("reports", help="the views' report folder")
    arguments = parser.parse_args()

    # DROP PER NET
    report_path = os.path.join(arguments.run, "report.json")
    if not os.path.isfile(report_path):
        sys.exit(f"{report_path} does not exist")
    with open(report_path) as handle:
        report = json.load(handle)
    ir = report.get("checks", {}).get("ir")
    if not ir or not ir.get("items"):
        sys.exit(f"{report_path} has no ir check with items")
    lines = [f"ir check: {ir['status']} (sign-off verdict {report.get('verdict')})"]
    lines += [f"{name}: {value}" for name, value in sorted(ir.get("figures", {}).items())]
    lines += [f"{item['status']:5} {item['name']}: {item['text']}" for item in ir["items"]]
    lines += [f"note: {note}" for note in ir.get("notes", [])]

    # WORST POINTS
    worst = []
    for net_name, rising in NETS.items():
        points = read_voltages(os.path.join(arguments.run, "ir", f"{net_name}.voltage.csv"))
        points.sort(key=lambda point: point[5], reverse=rising)
        lines.append(f"{net_name}: {len(points)} pin voltages from {min(p[5] for p in points):.4f} to {max(p[5] for p in points):.4f} V")
        worst.append(f"{net_name}")
        worst.append(f"{'instance':40} {'pin':8} {'layer':9} {'x_um':>10} {'y_um':>10} {'volts':>8}")
        worst += [f"{p[0]:40} {p[1]:8} {p[2]:9} {p[3]:10.2f} {p[4]:10.2f} {p[5]:8.4f}" for p in points[:WORST_POINTS]]
        worst.append("")

    os.makedirs(arguments.reports, exist_ok=True)
    with open(os.path.join(arguments.reports, "ir_drop.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(os.path.join(arguments.reports, "ir_worst_points.txt"), "w") as handle:
        handle.write("\n".join(worst))
    print("\n".join(lines))


if __name__ == "__main__":
    main()
