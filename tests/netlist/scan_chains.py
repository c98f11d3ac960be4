import argparse
import os
import re
import sys

CHAINS = 8


def fail(message):
    print(f"SCAN CHAINS FAIL: {message}")
    sys.exit(1)


def need_file(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"{path} is missing or empty")


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--cells", required=True, nargs="+")
parser.add_argument("--log", required=True)
parser.add_argument("--lengths", required=True)
parser.add_argument("--broken-copy")
parser.add_argument("--broken-chain", type=int, default=3)
args = parser.parse_args()
for path in [args.netlist, args.log] + args.cells:
    need_file(path)

# cell kinds from the kit's models
cells = {}
for path in args.cells:
    text = open(path).read()
    for match in re.finditer(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.S | re.M):
        name, body = match.group(1), match.group(2)
        outputs = set()
        inputs = []
        for words in re.findall(r"^\s*(input|output)\s+([^;]+);", body, re.M):
            names = [word.strip() for word in words[1].split(",")]
            if words[0] == "output":
                outputs.update(names)
            else:
                inputs.extend(names)
        function = body.split("specify")[0]
        if re.search(r"\bihp_dff", function):
            kind = "flop"
        elif re.search(r"\bihp_latch", function):
            kind = "latch"
        elif re.search(r"^\s*buf\s*\(\s*\w+\s*,\s*1'b1\s*\)", function, re.M):
            kind = "tie_high"
        elif len(inputs) == 1 and re.search(r"^\s*buf\s*\(", function, re.M):
            kind = "buffer"
        elif len(inputs) == 1 and re.search(r"^\s*not\s*\(", function, re.M):
            kind = "inverter"
        elif re.search(r"\bihp_mux2\s*\(", function) and inputs == ["A0", "A1", "S"]:
            kind = "mux"
        else:
            kind = "other"
        cells[name] = {"outputs": outputs, "inputs": inputs, "kind": kind}
for required in ("sg13g2_sdfrbpq_1", "sg13g2_dllrq_1", "sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_mux2_2",
                 "sg13g2_IOPadIn"):
    if required not in cells:
        fail(f"no model of {required} in {' '.join(args.cells)}")

# netlist
text = open(args.netlist).read()
net_token = r"(\\\S+\s|[^\s()]+)"
instances = {}
driver = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.S | re.M):
    cell, name, body = match.group(1), match.group(2).strip(), match.group(3)
    if cell in ("module", "input", "output", "wire", "inout"):
        continue
    if cell not in cells:
        fail(f"instance {name} of unknown cell {cell}")
    pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(\s*" + net_token + r"\s*\)", body)}
    instances[name] = {"cell": cell, "pins": pins, "span": match.span(3)}
    for pin in cells[cell]["outputs"]:
        if pin in pins:
            if pins[pin] in driver:
                fail(f"net {pins[pin]} has two drivers")
            driver[pins[pin]] = (name, pin)
if not instances:
    fail(f"no instances in {args.netlist}")

pad_of_port = {}
for name, instance in instances.items():
    if instance["cell"].startswith("sg13g2_IOPad") and "pad" in instance["pins"]:
        pad_of_port[instance["pins"]["pad"]] = name


def kind(name):
    return cells[instances[name]["cell"]]["kind"]


# Follows a net back through buffers, and through inverters when allowed, to the cell or port behind it.
def source(net, through_inverters=False):
    inverted = False
    while net in driver:
        name, pin = driver[net]
        instance = instances[name]
        if kind(name) == "buffer" or (through_inverters and kind(name) == "inverter"):
            inverted ^= kind(name) == "inverter"
            net = instance["pins"][cells[instance["cell"]]["inputs"][0]]
            continue
        if instance["cell"] == "sg13g2_IOPadIn":
            return ("port", instance["pins"]["pad"], inverted)
        return ("cell", name, inverted)
    return ("open", net, inverted)


def from_port(net, port):
    found = source(net)
    return found[0] == "port" and found[1] == port and not found[2]


# clock polarity in test mode, where every test clock mux passes clk on A1
clock_cache = {}


def clock_polarity(net):
    if net in clock_cache:
        return clock_cache[net]
    start = net
    inverted = False
    for _ in range(100):
        found = source(net, through_inverters=True)
        inverted ^= found[2]
        if found[0] == "port" and found[1] == "clk":
            clock_cache[start] = inverted
            return inverted
        if found[0] == "cell" and kind(found[1]) == "mux":
            pins = instances[found[1]]["pins"]
            if not from_port(pins["S"], "test_mode"):
                fail(f"clock mux {found[1]} is not selected by test_mode")
            net = pins["A1"]
            continue
        # a clock gate passes its clock in shift when scan_en opens it
        if found[0] == "cell" and instances[found[1]]["cell"] == "sg13g2_slgcp_1":
            pins = instances[found[1]]["pins"]
            if not from_port(pins["SCE"], "scan_en"):
                fail(f"clock gate {found[1]} is not opened by scan_en")
            net = pins["CLK"]
            continue
        fail(f"clock net {start} does not reach clk in test mode ({found[0]} {found[1]})")
    fail(f"clock net {start} does not end")


# Half-cycle steps. Scan data change in the high phase of clk (step 0), a rising-edge flop takes them at the next
# even step and a falling-edge one at the next odd step, and a lockup latch passes them in its open phase.
def arrival(step, element):
    if element["kind"] == "flop":
        edge = 1 if element["falling"] else 0
        step += 1
        if step % 2 != edge:
            step += 1
        return step
    open_phase = 0 if element["falling"] else 1
    return step if step % 2 == open_phase else step + 1


# trace each chain back from its report pin
chains = []
for chain in range(CHAINS):
    port = f"rpt_data[{chain}]"
    if port not in pad_of_port:
        fail(f"no pad on {port}")
    net = instances[pad_of_port[port]]["pins"]["c2p"]
    elements = []
    inverted = False
    mux_seen = False
    visited = set()
    while True:
        if net in visited:
            fail(f"chain {chain} loops at net {net}")
        visited.add(net)
        found = source(net, through_inverters=True)
        inverted ^= found[2]
        if found[0] == "port":
            if found[1] != f"smp_i[{chain}]":
                fail(f"chain {chain} starts at {found[1]}, not smp_i[{chain}]")
            break
        if found[0] == "open":
            fail(f"chain {chain} stops at undriven net {found[1]}")
        name = found[1]
        pins = instances[name]["pins"]
        if kind(name) == "mux" and not mux_seen:
            gate = source(pins["S"])
            selects = []
            if gate[0] == "cell" and instances[gate[1]]["cell"].startswith("sg13g2_and2"):
                gate_pins = instances[gate[1]]["pins"]
                selects = sorted(source(gate_pins[pin])[1] for pin in ("A", "B"))
            if selects != ["scan_en", "test_mode"]:
                fail(f"report pin mux {name} of chain {chain} is not selected by test_mode and scan_en")
            mux_seen = True
            net = pins["A1"]
        elif kind(name) == "flop" and "SCD" in pins:
            if not from_port(pins["SCE"], "scan_en"):
                fail(f"scan enable of {name} does not come from scan_en")
            falling = clock_polarity(pins["CLK"])
            elements.append({"name": name, "kind": "flop", "falling": falling, "scan_in": pins["SCD"]})
            net = pins["SCD"]
        elif kind(name) == "latch" and "GATE_N" in pins:
            reset = source(pins.get("RESET_B", ""))
            if reset[0] != "cell" or kind(reset[1]) != "tie_high":
                fail(f"lockup latch {name} has a reset that is not tied high")
            falling = clock_polarity(pins["GATE_N"])
            elements.append({"name": name, "kind": "latch", "falling": falling, "scan_in": pins["D"]})
            net = pins["D"]
        else:
            fail(f"chain {chain} passes through {name} ({instances[name]['cell']})")
    if not mux_seen:
        fail(f"chain {chain} reaches {port} without the report pin mux")
    elements.reverse()
    step = 0
    for element in elements:
        step = arrival(step, element)
    chains.append({"elements": elements, "inverted": inverted, "cycles": step // 2})

# every scan flop on exactly one chain, and no other flop or latch in the design
on_chain = {}
for chain, found in enumerate(chains):
    for element in found["elements"]:
        if element["name"] in on_chain:
            fail(f"{element['name']} is on chains {on_chain[element['name']]} and {chain}")
        on_chain[element["name"]] = chain
# Spare flops stay off the chains with their inputs tied until a metal-only change takes one into use.
spares = {name for name in instances if name.startswith("spare_")}
scan_flops = [name for name in instances if kind(name) == "flop" and "SCD" in instances[name]["pins"]
              and name not in spares]
# clock gates hold their latch inside the cell and shift nothing
stray = [name for name in instances if kind(name) in ("flop", "latch") and name not in on_chain
         and instances[name]["cell"] != "sg13g2_slgcp_1" and name not in spares]
flop_total = sum(1 for found in chains for element in found["elements"] if element["kind"] == "flop")

# chain lengths that the flow printed when it stitched them
logged = {}
for line in open(args.log):
    match = re.match(r"scan: chain (\d+), (\d+) flops, smp_i\[(\d+)\] to rpt_data\[(\d+)\]", line)
    if match:
        chain, flops = int(match.group(1)), int(match.group(2))
        if chain in logged and logged[chain] != flops:
            fail(f"{args.log} gives chain {chain} twice, with {logged[chain]} and {flops} flops")
        logged[chain] = flops

failed = False
print(f"scan chains of {args.netlist}")
print("chain  flops  falling  lockups  shift cycles  inverted  log")
for chain, found in enumerate(chains):
    flops = sum(1 for element in found["elements"] if element["kind"] == "flop")
    falling = sum(1 for element in found["elements"] if element["kind"] == "flop" and element["falling"])
    lockups = sum(1 for element in found["elements"] if element["kind"] == "latch")
    note = logged.get(chain, "missing")
    if note != flops:
        failed = True
        note = f"{note}, mismatch"
    print(f"{chain:5d}  {flops:5d}  {falling:7d}  {lockups:7d}  {found['cycles']:12d}  "
          f"{int(found['inverted']):8d}  {note}")
print(f"scan flops in the netlist: {len(scan_flops)}, on chains: {flop_total}")
if len(scan_flops) != flop_total:
    fail(f"{len(scan_flops) - flop_total} scan flops are on no chain")
if stray:
    fail(f"{len(stray)} flops or latches are on no chain, first {stray[0]}")
if failed:
    fail(f"chain lengths differ from {args.log}")

os.makedirs(os.path.dirname(os.path.abspath(args.lengths)), exist_ok=True)
with open(args.lengths, "w") as stream:
    stream.write(f"// written by tests/netlist/scan_chains.py from {args.netlist}\n")
    stream.write("// per chain: bit 16 inverted, bits 15:0 shift cycles from smp_i to rpt_data\n")
    for found in chains:
        stream.write(f"{int(found['inverted']):01x}{found['cycles']:04x}\n")

# A copy of the netlist with one flop left out of a chain: the flop after it takes the scan input of the skipped one.
if args.broken_copy:
    elements = chains[args.broken_chain]["elements"]
    position = len(elements) // 2
    while elements[position]["kind"] != "flop" or elements[position + 1]["kind"] != "flop":
        position += 1
    skipped, taker = elements[position], elements[position + 1]
    start, end = instances[taker["name"]]["span"]
    net = skipped["scan_in"]
    wired = net + " " if net.startswith("\\") else net
    body, count = re.subn(r"\.SCD\(\s*" + net_token + r"\s*\)", lambda _: f".SCD({wired})", text[start:end])
    if count != 1:
        fail(f"no scan input on {taker['name']}")
    with open(args.broken_copy, "w") as stream:
        stream.write(f"// written by tests/netlist/scan_chains.py from {args.netlist}, "
                     f"{skipped['name']} left out of chain {args.broken_chain}\n")
        stream.write(text[:start] + body + text[end:])
    print(f"broken copy: {skipped['name']} left out of chain {args.broken_chain}")

print("SCAN CHAINS PASS")
