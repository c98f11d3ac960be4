"""Compare each corner's workload power with 1.25 times the typical figure, from sign-off's reports."""

import json
import sys

typical_report, *corner_reports = sys.argv[1:]
factor = 1.25


def power(path):
    with open(path) as handle:
        figures = json.load(handle)["figures"]
    if "power_mw" not in figures:
        sys.exit(f"FAIL: {path} has no power_mw")
    return figures["power_mw"]


if not corner_reports:
    sys.exit("FAIL: no corner report given")
typical = power(typical_report)
print(f"typical {typical:.2f} mW, bar {factor * typical:.2f} mW")
for path in corner_reports:
    value = power(path)
    above = "above" if value > factor * typical else "within"
    print(f"{path}: {value:.2f} mW, {value / typical:.3f} x typical, {above} {factor} x")
