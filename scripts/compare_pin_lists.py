#!/usr/bin/env python3
"""Compare two pin lists in every column but the bond coordinates."""
import csv
import sys

BOND_COLUMNS = ("bond_x_um", "bond_y_um")


def read_list(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    if not lines:
        raise SystemExit(f"FAIL: {path} is empty")
    rows = list(csv.DictReader(lines))
    if not rows:
        raise SystemExit(f"FAIL: {path} has no rows")
    for column in BOND_COLUMNS:
        if column not in rows[0]:
            raise SystemExit(f"FAIL: {path} has no column {column}")
    return list(rows[0].keys()), rows


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: compare_pin_lists.py REFERENCE CANDIDATE")
    reference_columns, reference = read_list(sys.argv[1])
    candidate_columns, candidate = read_list(sys.argv[2])
    failures = 0
    if reference_columns != candidate_columns:
        print(f"FAIL: columns {candidate_columns}, not {reference_columns}")
        failures += 1
    if len(reference) != len(candidate):
        print(f"FAIL: {len(candidate)} rows, not {len(reference)}")
        failures += 1
    compared = [column for column in reference_columns if column not in BOND_COLUMNS]
    for index, (want, have) in enumerate(zip(reference, candidate), start=1):
        for column in compared:
            if want[column] != have.get(column):
                print(f"FAIL: row {index} ({want['pad']}) has {column} {have.get(column)!r}, not {want[column]!r}")
                failures += 1
    if failures:
        raise SystemExit(f"PIN LISTS DIFFER: {failures} differences")
    print(f"PIN LISTS EQUAL: {len(candidate)} rows in {len(compared)} columns, bond coordinates aside")


if __name__ == "__main__":
    main()
