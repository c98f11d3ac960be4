import json
import sys

FACTOR = 1.25


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_report(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read ({error})")
    figures = report.get("figures", {})
    for name in ("power_mw", "workload_ns"):
        if not isinstance(figures.get(name), (int, float)):
            fail(f"{path} has no {name}")
    return report


if len(sys.argv) < 3:
    fail("give the workload's report and at least one sustained report")
workload_path, *peak_paths = sys.argv[1:]
workload = read_report(workload_path)["figures"]
print(f"workload {workload['power_mw']:.2f} mW over {workload['workload_ns']:.0f} ns, "
      f"{FACTOR} times {FACTOR * workload['power_mw']:.2f} mW")

# A report without the window is the whole run again, whatever its name says.
for path in peak_paths:
    report = read_report(path)
    figures = report["figures"]
    if figures["workload_ns"] >= workload["workload_ns"]:
        fail(f"{path} covers the whole run ({figures['workload_ns']:.0f} ns), not a window of it")
    status = report.get("checks", {}).get("power", {}).get("status")
    if status != "pass":
        fail(f"{path}: the power check is {status}, not pass")
    ratio = figures["power_mw"] / workload["power_mw"]
    side = "above" if ratio > FACTOR else "within"
    print(f"{path}: {figures['power_mw']:.2f} mW over {figures['workload_ns']:.0f} ns, "
          f"{ratio:.3f} times the workload, {side} {FACTOR} times")
print("PEAK POWER PASSED")
