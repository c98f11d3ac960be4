import csv
import json
import os
import re
import sys
from collections import defaultdict
from functools import lru_cache

SIGNOFF = os.environ["POWER_SIGNOFF_OUT"]
WORK = os.environ["POWER_WORK"]
TOLERANCE_MW = 0.005

CLOCK_GROUPS = [
    ("delay buffers", r"_delay_"),
    ("trunk and taps", r"^clock_(root|south_|north_|tap_)"),
    ("feeders", r"^clock_(feed|reach)_"),
    ("tree-builder buffers", r"^clkbuf_|_split_"),
    ("tree-builder dummy loads", r"^clkload"),
    ("test clock muxes", r"/u_\w+_clk_mux/u_cell$"),
]
CLOCK_GATES = "clock gates"
OTHER_CLOCK = "other clock-path cells"
CLOCK_PIN = "register clock pins"
REGISTER_REST = "registers, data and leakage"
LOGIC_BUFFERS = "logic, buffers and delay cells"
LOGIC_GATES = "logic, gates and inverters"
PADS = "pads"
SRAMS = "SRAMs"
GROUP_ORDER = ["trunk and taps", "feeders", "delay buffers", "tree-builder buffers", "tree-builder dummy loads",
               CLOCK_GATES, "test clock muxes", OTHER_CLOCK, CLOCK_PIN, REGISTER_REST, LOGIC_BUFFERS, LOGIC_GATES, PADS,
               SRAMS]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_tsv(path, columns):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")
    with open(path, newline="") as stream:
        reader = csv.reader((line for line in stream if not line.startswith("#")), delimiter="\t")
        header = next(reader, [])
        if header[:len(columns)] != columns:
            fail(f"{path} has columns {header}, expected {columns}")
        rows = []
        for number, fields in enumerate(reader, start=1):
            if len(fields) != len(header):
                fail(f"{path}: row {number} has {len(fields)} fields, expected {len(header)}")
            rows.append(dict(zip(header, fields)))
    return rows


def number(row, column, path):
    try:
        return float(row[column])
    except ValueError:
        fail(f"{path}: {row['instance']} {column} is not a number ({row[column]!r})")


# own run against sign-off's table
POWER_COLUMNS = ["internal_w", "switching_w", "leakage_w", "total_w"]
own_path = os.path.join(WORK, "instances.tsv")
signoff_path = os.path.join(SIGNOFF, "power", "instances.tsv")
own_rows = read_tsv(own_path, ["instance", "cell"] + POWER_COLUMNS +
                    ["clock_pin_w", "clock_role", "clock_parent", "clock_density", "q_density", "q_duty"])
signoff_rows = read_tsv(signoff_path, ["instance", "cell"] + POWER_COLUMNS)
signoff_power = {row["instance"]: [number(row, column, signoff_path) for column in POWER_COLUMNS]
                 for row in signoff_rows}

cells = {}
for row in own_rows:
    cell = {"name": row["instance"], "cell": row["cell"], "role": row["clock_role"], "parent": row["clock_parent"]}
    cell["internal"], cell["switching"], cell["leakage"], cell["total"] = \
        [number(row, column, own_path) for column in POWER_COLUMNS]
    for column in ["clock_pin_w", "clock_density", "q_density", "q_duty"]:
        cell[column] = None if row[column] == "-" else number(row, column, own_path)
    cells[cell["name"]] = cell

missing = sorted(set(signoff_power) - set(cells))
extra = sorted(set(cells) - set(signoff_power))
if missing or extra:
    fail(f"{len(missing)} cells of sign-off's table are not in the layout (first {missing[:1]}), "
         f"{len(extra)} cells of the layout are not in the table (first {extra[:1]})")
mismatches = []
for name, reference in signoff_power.items():
    own = cells[name]
    for column, expected in zip(["internal", "switching", "leakage", "total"], reference):
        if abs(own[column] - expected) > 1e-9 * abs(expected) + 1e-18:
            mismatches.append(f"{name} {column} {own[column]:.6e} W against sign-off's {expected:.6e} W")
if mismatches:
    for line in mismatches[:10]:
        print(f"FAIL: {line}")
    fail(f"{len(mismatches)} figures differ from sign-off's power table")

report_path = os.path.join(SIGNOFF, "report.json")
if not os.path.isfile(report_path):
    fail(f"{report_path} is missing")
with open(report_path) as stream:
    figures = json.load(stream).get("figures", {})
for key in ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
            "pad_power_mw"]:
    if key not in figures:
        fail(f"{report_path} has no figure {key}")
signoff_mw = figures["power_mw"]


# groups
def clock_group(name):
    for group, pattern in CLOCK_GROUPS:
        if re.search(pattern, name):
            return group
    return OTHER_CLOCK


for cell in cells.values():
    name, master = cell["name"], cell["cell"]
    if master.startswith(("sg13g2_IOPad", "bondpad")):
        cell["group"] = PADS
    elif master.startswith("RM_IHPSG13_"):
        cell["group"] = SRAMS
    elif cell["clock_pin_w"] is not None:
        cell["group"] = "register"
    elif cell["role"] in ("node", "load") and master.startswith("sg13g2_slgcp"):
        cell["group"] = CLOCK_GATES
    elif cell["role"] in ("node", "load"):
        cell["group"] = clock_group(name)
    elif re.search(r"^clock_|^clkbuf_|^clkload|_split_|_clk_mux/", name):
        fail(f"{name} ({master}) is named as a clock cell but is not on the clock network")
    elif re.match(r"sg13g2_(buf|dlygate)", master):
        cell["group"] = LOGIC_BUFFERS
    else:
        cell["group"] = LOGIC_GATES


groups = {group: {"cells": 0, "internal": 0.0, "switching": 0.0, "leakage": 0.0} for group in GROUP_ORDER}
for cell in cells.values():
    if cell["group"] == "register":
        parts = [(CLOCK_PIN, cell["clock_pin_w"], 0.0, 0.0),
                 (REGISTER_REST, cell["internal"] - cell["clock_pin_w"], cell["switching"], cell["leakage"])]
    else:
        parts = [(cell["group"], cell["internal"], cell["switching"], cell["leakage"])]
    for group, internal, switching, leakage in parts:
        groups[group]["cells"] += 1
        groups[group]["internal"] += internal
        groups[group]["switching"] += switching
        groups[group]["leakage"] += leakage
for group in groups.values():
    group["total"] = group["internal"] + group["switching"] + group["leakage"]
total_mw = sum(group["total"] for group in groups.values()) * 1e3
if abs(total_mw - signoff_mw) > TOLERANCE_MW:
    fail(f"groups add up to {total_mw:.3f} mW, sign-off's power is {signoff_mw:.3f} mW")
clock_mw = sum(groups[group]["total"] for group in GROUP_ORDER[:GROUP_ORDER.index(CLOCK_PIN)]) * 1e3

# sign-off's own split, which the groups must reproduce
CLASSES = [
    ("clock_power_mw", GROUP_ORDER[:GROUP_ORDER.index(CLOCK_PIN)]),
    ("sequential_power_mw", [CLOCK_PIN, REGISTER_REST]),
    ("combinational_power_mw", [LOGIC_BUFFERS, LOGIC_GATES]),
    ("pad_power_mw", [PADS]),
    ("macro_power_mw", [SRAMS]),
]
for key, members in CLASSES:
    own_mw = sum(groups[group]["total"] for group in members) * 1e3
    if abs(own_mw - figures[key]) > TOLERANCE_MW:
        fail(f"{', '.join(members)} add up to {own_mw:.3f} mW, sign-off's {key} is {figures[key]:.3f}")


# clock network power divided over the sinks below each cell
for cell in cells.values():
    if cell["role"] != "-" and cell["parent"] != "-" and cell["parent"] not in cells:
        fail(f"{cell['name']} has clock parent {cell['parent']}, which is not in the table")


def ancestors(name):
    parent = cells[name]["parent"]
    while parent != "-" and cells[parent]["role"] != "sink":
        yield parent
        parent = cells[parent]["parent"]


sinks = [cell for cell in cells.values() if cell["role"] == "sink"]
below = defaultdict(int)
for sink in sinks:
    for name in ancestors(sink["name"]):
        below[name] += 1

# A dummy load counts with the buffer that drives it. A cell with no sink below serves a port or the test path.
carried = defaultdict(float)
unattributed = 0.0
clock_names = set(name for name, _ in CLOCK_GROUPS) | {OTHER_CLOCK, CLOCK_GATES}
for cell in cells.values():
    if cell["group"] not in clock_names:
        continue
    if below[cell["name"]]:
        carried[cell["name"]] += cell["total"]
    elif cell["group"] == "tree-builder dummy loads" and below[cell["parent"]]:
        carried[cell["parent"]] += cell["total"]
    else:
        unattributed += cell["total"]

for sink in sinks:
    sink["leaf_share"] = sink["tree_share"] = sink["network_share"] = 0.0
    for depth, name in enumerate(ancestors(sink["name"])):
        share = carried[name] / below[name]
        sink["network_share"] += share
        if cells[name]["group"] == "tree-builder buffers":
            sink["tree_share"] += share
            if depth == 0:
                sink["leaf_share"] += share
attributed = sum(sink["network_share"] for sink in sinks)
if abs(attributed + unattributed - clock_mw / 1e3) > 1e-9:
    fail(f"clock network shares add up to {(attributed + unattributed) * 1e3:.4f} mW, not {clock_mw:.4f} mW")


# units
def unit_of(cell):
    if cell["group"] in clock_names:
        return "clock tree"
    if cell["group"] == PADS:
        return "pad ring"
    parts = cell["name"].split("/")
    if len(parts) >= 3:
        return "/".join(parts[:2])
    return parts[0] if len(parts) == 2 else "top level"


units = defaultdict(lambda: {"cells": 0, "registers": 0, "clock_pin": 0.0, "data": 0.0, "logic": 0.0, "sram": 0.0,
                             "total": 0.0})
for cell in cells.values():
    unit = units[unit_of(cell)]
    unit["cells"] += 1
    unit["total"] += cell["total"]
    if cell["group"] == "register":
        unit["registers"] += 1
        unit["clock_pin"] += cell["clock_pin_w"]
        unit["data"] += cell["total"] - cell["clock_pin_w"]
    elif cell["group"] == SRAMS:
        unit["sram"] += cell["total"]
    else:
        unit["logic"] += cell["total"]


# gating candidates
nets_path = os.path.join(WORK, "nets.tsv")
nets = {}
for row in read_tsv(nets_path, ["net", "driver", "density", "duty"]):
    nets[row["net"]] = float(row["duty"])


@lru_cache(maxsize=None)
def register(prefix):
    found = [cell for name, cell in cells.items() if name.startswith(prefix + "$") and cell["group"] == "register"]
    if len(found) != 1:
        fail(f"{len(found)} registers are named {prefix}")
    return found[0]


def loads_per_cycle(cell):
    return cell["q_density"] / (cell["clock_density"] / 2)


def net_duty(net):
    if net not in nets:
        fail(f"net {net} is not in {nets_path}")
    return lambda cell: nets[net]


def register_duty(prefix):
    return lambda cell: register(prefix)["q_duty"]


def register_loads(prefix, share=1.0):
    return lambda cell: loads_per_cycle(register(prefix)) * share


def counter_loads(cell):
    index = int(re.search(r"count_q\[(\d+)\]", cell["name"]).group(1))
    return loads_per_cycle(register(f"u_core/u_regs/count_q[{index - index % 16}]"))


CANDIDATES = [
    ("delay line", "u_core/u_corr", r"^u_core/u_corr/(line_[iq]_q|newest_[iq]|oldest_[iq])\[",
     net_duty("u_core/shift"), "duty of shift"),
    ("adder tree", "u_core/u_corr", r"^u_core/u_corr/(group_|block_|fold_|negative_|square_|out_mag)",
     net_duty("u_core/shift"), "duty of shift"),
    ("BIST capture", "u_core/u_mbist", r"^u_core/u_mbist/capture_",
     register_duty("u_core/u_mbist/check1_q"), "duty of check1_q"),
    ("configuration", "u_core/u_regs", r"^u_core/u_regs/(alpha|gap|guard|slot_len|irq_enable_q)\[",
     register_loads("u_core/u_regs/req_seen_q"), "SPI requests per cycle"),
    ("event counters", "u_core/u_regs", r"^u_core/u_regs/count_q\[",
     counter_loads, "own counter's bit 0 toggles per cycle"),
    ("sample FIFO words", "u_core/u_smp_fifo", r"^u_core/u_smp_fifo/word_q\[",
     register_loads("u_core/u_smp_fifo/wr_bin_q[0]", 1 / 16), "pushes per smp_clk cycle / 16"),
]

candidates = []
for name, unit, pattern, duty_of, source in CANDIDATES:
    members = [cell for cell in cells.values() if cell["group"] == "register" and re.search(pattern, cell["name"])]
    if not members:
        fail(f"candidate {name} matches no register")
    row = {"name": name, "unit": unit, "source": source, "registers": len(members),
           "clock_pin": sum(cell["clock_pin_w"] for cell in members),
           "data": sum(cell["total"] - cell["clock_pin_w"] for cell in members),
           "leaf_share": sum(cell["leaf_share"] for cell in members),
           "tree_share": sum(cell["tree_share"] for cell in members),
           "network_share": sum(cell["network_share"] for cell in members),
           "changes": sum(loads_per_cycle(cell) for cell in members) / len(members),
           "saving": 0.0, "duty": 0.0}
    for cell in members:
        duty = duty_of(cell)
        if not 0.0 <= duty <= 1.0:
            fail(f"candidate {name}: duty {duty} for {cell['name']} is outside 0 to 1")
        row["duty"] += duty * cell["clock_pin_w"] / row["clock_pin"]
        row["saving"] += (1 - duty) * (cell["clock_pin_w"] + cell["tree_share"])
    candidates.append(row)


# tables
def write_table(path, header, rows):
    with open(path, "w", newline="") as stream:
        stream.write(f"# generated by scripts/power_breakdown.py from {os.path.basename(own_path)}, do not edit\n")
        writer = csv.writer(stream, delimiter="\t", lineterminator="\n")
        writer.writerow(header)
        writer.writerows(rows)
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    for line in [header] + rows:
        print("  ".join(str(item).rjust(width) if index else str(item).ljust(width)
                        for index, (item, width) in enumerate(zip(line, widths))))
    print()


print(f"power by group at the workload, {SIGNOFF}")
group_rows = []
for group in GROUP_ORDER:
    sums = groups[group]
    group_rows.append([group, sums["cells"]] +
                      [f"{sums[key] * 1e3:.3f}" for key in ["internal", "switching", "leakage", "total"]] +
                      [f"{100 * sums['total'] * 1e3 / total_mw:.1f}"])
group_rows.append(["total", len(cells), *[f"{sum(groups[group][key] for group in GROUP_ORDER) * 1e3:.3f}"
                                          for key in ["internal", "switching", "leakage", "total"]], "100.0"])
write_table(os.path.join(WORK, "groups.tsv"),
            ["group", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "percent"], group_rows)
print(f"sign-off's power_mw {signoff_mw:.3f}, groups {total_mw:.3f}; clock network {clock_mw:.3f} mW of which "
      f"{unattributed * 1e3:.3f} mW reaches no register")
print()

print("power by unit")
unit_rows = []
for unit in sorted(units, key=lambda key: -units[key]["total"]):
    sums = units[unit]
    unit_rows.append([unit, sums["cells"], sums["registers"]] +
                     [f"{sums[key] * 1e3:.3f}" for key in ["clock_pin", "data", "logic", "sram", "total"]])
write_table(os.path.join(WORK, "units.tsv"),
            ["unit", "cells", "registers", "clock_pin_mw", "register_data_mw", "logic_mw", "sram_mw", "total_mw"],
            unit_rows)

print("clock gating candidates")
candidate_rows = []
for row in candidates:
    candidate_rows.append([row["name"], row["unit"], row["registers"]] +
                          [f"{row[key] * 1e3:.3f}" for key in ["clock_pin", "data", "leaf_share", "tree_share",
                                                                "network_share"]] +
                          [f"{row['duty']:.4f}", f"{row['changes']:.4f}", f"{row['saving'] * 1e3:.3f}", row["source"]])
write_table(os.path.join(WORK, "candidates.tsv"),
            ["candidate", "unit", "registers", "clock_pin_mw", "data_mw", "leaf_buffers_mw", "tree_mw", "network_mw",
             "duty", "q_changes", "saving_bound_mw", "duty_from"], candidate_rows)
print(f"POWER BREAKDOWN PASSED: {total_mw:.3f} mW in {len(GROUP_ORDER)} groups against sign-off's {signoff_mw:.3f} mW")
