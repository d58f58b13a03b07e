#!/usr/bin/env python3
"""Static IR drop per rail over both levels, at 1.25 times full load.

Reads the node voltages of each rail that the sign-off runs of the slice
and of the top leave under build/signoff/NAME/ir/, takes each level's worst
drop, adds the two levels' drops (a slice's rails hang on the top's grid),
scales the sum by 1.25 (static drop is linear in current) and holds it to
3% of the supply. Prints one line for each rail and a verdict.

usage: check_ir.py SUPPLY_VOLTS SLICE_IR_FOLDER TOP_IR_FOLDER
"""

import sys

from ir_map import read_nodes

LOAD_FACTOR = 1.25
LIMIT_PCT = 3.0
RAILS = ("VDD", "VSS")


def worst_drop(folder, rail, supply):
    path = f"{folder}/{rail}.voltage.csv"
    try:
        nodes = read_nodes(path)
    except OSError as error:
        print(f"FAIL check_ir: {path} cannot be read ({error.strerror})")
        sys.exit(1)
    voltages = [v for _, _, v in nodes]
    if rail == "VSS":
        return max(voltages)
    return supply - min(voltages)


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    supply = float(sys.argv[1])
    slice_folder, top_folder = sys.argv[2], sys.argv[3]
    failed = []
    for rail in RAILS:
        slice_drop = worst_drop(slice_folder, rail, supply)
        top_drop = worst_drop(top_folder, rail, supply)
        scaled = LOAD_FACTOR * (slice_drop + top_drop)
        pct = 100 * scaled / supply
        print(f"{rail}: slice {1000 * slice_drop:.2f} mV + top {1000 * top_drop:.2f} mV, "
              f"x {LOAD_FACTOR} = {1000 * scaled:.2f} mV, {pct:.2f}% of {supply} V (limit {LIMIT_PCT}%)")
        if pct > LIMIT_PCT:
            failed.append(f"{rail} {pct:.2f}%")
    if failed:
        print(f"FAIL check_ir: {', '.join(failed)} over {LIMIT_PCT}%")
        sys.exit(1)
    print(f"PASS check_ir: both rails within {LIMIT_PCT}% at {LOAD_FACTOR} times full load")


if __name__ == "__main__":
    main()
