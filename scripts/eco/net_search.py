#!/usr/bin/env python3
# ============================================================================
# net_search.py : existing nets that carry functions the ECO needs
# ============================================================================

# Every net of the netlist whose cone reads only the named registers is
# simulated over biased random states, and each needed function is matched
# against it, true or inverted. Equivalence in sign-off proves the result.

import glob
import gzip
import random
import re
import sys

netlist_path, liberty_dir, output_path = sys.argv[1:4]
PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
random.seed(21)

# ----------------------------------------------------------------------------
# Cell functions
# ----------------------------------------------------------------------------
functions = {}
for path in sorted(glob.glob(f"{liberty_dir}/*RVT_TT*.lib*")):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        cell = pin = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*(\S+?)_ASAP7_75t_R\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*pin\s*\(\s*(\w+)\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"(.*)"', line)
            if match and cell:
                functions.setdefault(cell, {})[pin] = match.group(1)


def python_expression(text):
    text = text.replace("!", "~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    return re.sub(r"\b([A-Z]\w*)\b", r"pins['\1']", text).strip()


compiled = {cell: {pin: compile(python_expression(text), cell, "eval") for pin, text in pins.items()}
            for cell, pins in functions.items()}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------
source = open(netlist_path).read()
body = source[source.index(");") + 2:]
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")
instances = {}
driver = {}
for match in instance_pattern.finditer(body):
    master, name, pins = match.groups()
    if master in ("wire", "input", "output", "assign"):
        continue
    name = name.lstrip("\\")
    connections = {pin: net.strip().lstrip("\\").strip() for pin, net in pin_pattern.findall(pins)}
    base = re.sub(r"_ASAP7_75t_\w+$", "", master)
    instances[name] = (base, connections)
    for pin, net in connections.items():
        if base in compiled and pin in compiled[base]:
            driver[net] = (name, pin)

# ----------------------------------------------------------------------------
# Registers and their biased states
# ----------------------------------------------------------------------------
def register(pattern):
    names = [name for name in instances if re.fullmatch(pattern, name)]
    if len(names) != 1:
        sys.exit(f"net_search: {len(names)} registers match {pattern}")
    base, connections = instances[names[0]]
    if "QN" not in connections:
        sys.exit(f"net_search: register {names[0]} has no QN")
    return connections["QN"]


def random_word(probability):
    word = 0
    for bit in range(PATTERNS):
        if random.random() < probability:
            word |= 1 << bit
    return word


variables = {}
address_choices = [0x00, 0x01, 0x10, 0x13, 0x14, 0x15, 0x16, 0x17, 0x04, 0x34, 0x94]
addresses = [random.choice(address_choices) if random.random() < 0.8 else random.randrange(256)
             for _ in range(PATTERNS)]
for bit in range(8):
    variables[f"address{bit}"] = (register(rf"u_ring_node\.core_address\[{bit}\]\$\S+"),
                                  sum(((value >> bit) & 1) << index for index, value in enumerate(addresses)))
for name, pattern, probability in (
        ("write", r"u_ring_node\.core_write\$\S+", 0.3),
        ("acknowledge", r"u_regs\.ring_acknowledge\$\S+", 0.3),
        ("seen", r"u_regs\.u_sync_request\.data_out\$\S+", 0.7),
        ("armed", r"u_regs\.request_armed\$\S+", 0.7),
        ("core_sync", r"u_reset\.u_sync_core_reset\.data_out\$\S+", 0.85),
        ("stretch_done", r"u_reset\.stretch_done\$\S+", 0.85)):
    variables[name] = (register(pattern), random_word(probability))
for lane in range(4):
    variables[f"dropped{lane}"] = (register(rf"u_regs\.dropped_seen\[{lane}\]\$\S+"), random_word(0.5))
    saturated = random_word(0.4)
    for bit in range(16):
        near = random_word(0.97)
        free = random_word(0.5)
        kind = random_word(0.5)
        value = (saturated | (~saturated & ((kind & near) | (~kind & free)))) & MASK
        variables[f"count{lane}_{bit}"] = (register(rf"u_regs\.drop_count\[{lane}\]\[{bit}\]\$\S+"), value)

values = {}
for name, (net, value) in variables.items():
    values[net] = ~value & MASK

# ----------------------------------------------------------------------------
# Simulation of every net whose cone reads only these registers
# ----------------------------------------------------------------------------
sys.setrecursionlimit(100000)
unknown = set()


def evaluate(net, depth=0):
    if net in values:
        return values[net]
    if net in unknown or net not in driver or depth > 40:
        unknown.add(net)
        return None
    name, pin = driver[net]
    base, connections = instances[name]
    pins = {}
    for input_pin, input_net in connections.items():
        if input_pin == pin:
            continue
        value = evaluate(input_net, depth + 1)
        if value is None:
            unknown.add(net)
            return None
        pins[input_pin] = value
    result = eval(compiled[base][pin], {}, {"pins": pins}) & MASK
    values[net] = result
    return result


for net in list(driver):
    evaluate(net)

# ----------------------------------------------------------------------------
# Needed functions
# ----------------------------------------------------------------------------
v = {name: value for name, (net, value) in variables.items()}
perform = v["seen"] & v["armed"] & ~v["acknowledge"] & MASK
read = perform & ~v["write"] & MASK
address = [v[f"address{bit}"] for bit in range(8)]


def address_is(constant):
    word = MASK
    for bit in range(8):
        word &= address[bit] if (constant >> bit) & 1 else ~address[bit]
    return word & MASK


targets = {
    "core_reset_n": v["core_sync"] & v["stretch_done"],
    "perform": perform,
    "read_id": read & address_is(0x00),
}
for lane in range(4):
    saturated = MASK
    for bit in range(16):
        saturated &= v[f"count{lane}_{bit}"]
    targets[f"increment{lane}"] = v[f"dropped{lane}"] & ~saturated & MASK
    targets[f"dropped{lane}"] = v[f"dropped{lane}"]
    targets[f"drop_read{lane}"] = read & address_is(0x14 + lane)

with open(output_path, "w") as handle:
    handle.write("# function\tpolarity\tnet\tdriver\n")
    for target, word in targets.items():
        found = 0
        for net, value in sorted(values.items()):
            for polarity, candidate in (("true", value), ("inverted", ~value & MASK)):
                if candidate == word & MASK:
                    name = driver[net][0] if net in driver else "register"
                    handle.write(f"{target}\t{polarity}\t{net}\t{name}\n")
                    found += 1
        print(f"net_search: {target}: {found} nets")
