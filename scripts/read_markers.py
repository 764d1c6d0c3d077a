#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.rdb as rdb

# Cumulative ratio that each metal antenna rule judges, as the deck names it
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def values_of(database, item):
    """Tagged values by name, and the plain text lines of one marker."""
    tagged = {}
    lines = []
    for value in item.each_value():
        if value.tag_id:
            name = database.tag_name(value.tag_id)
            tagged[name] = value.float() if value.is_float() else value.to_s()
        elif value.is_string():
            lines.append(value.string())
    return tagged, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--ratio-above", type=float,
                        help="metal antenna markers count only above this cumulative ratio")
    args = parser.parse_args()

    database = rdb.ReportDatabase("")
    database.load(args.report)
    failed = 0
    passed = 0
    standing = []
    for category in database.each_category():
        name = category.name()
        for item in database.each_item_per_category(category.rdb_id()):
            tagged, lines = values_of(database, item)
            metal = re.fullmatch(r"Ant\.b_(\w+)", name)
            if args.ratio_above is not None and metal and METAL_RATIO.get(metal.group(1)) in tagged:
                ratio = tagged[METAL_RATIO[metal.group(1)]]
                if ratio <= args.ratio_above:
                    passed += 1
                    place = next((value.to_s() for value in item.each_value() if value.is_polygon() or value.is_box()), "")
                    standing.append(f"INFO stands: {name} ratio {ratio:.1f} {place[:120]}")
                    continue
                lines = [f"ratio {ratio:.1f} above {args.ratio_above:.0f}"]
            place = next((value.to_s() for value in item.each_value() if value.is_polygon() or value.is_box()), "")
            print(f"FAIL {name}: {'; '.join(line.strip() for line in lines)} {place[:120]}")
            failed += 1

    for line in standing:
        print(line)
    if passed:
        print(f"INFO {passed} metal antenna markers at or below a ratio of {args.ratio_above:.0f}")
    print(f"{'FAIL' if failed else 'PASS'} {args.report}: {failed} markers")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
