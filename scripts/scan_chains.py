#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : trace scan chains through a flattened netlist
# ============================================================================

import argparse
import json
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
SPARE_FLOP = re.compile(r"^(.*?)spare_(\d+)_sdff_\d+$")
TIE_LOW = re.compile(r"^TIELO")
TIED_PINS = ("D", "SI", "SE", "CLK")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="yosys JSON of the flattened level")
    parser.add_argument("top")
    parser.add_argument("table", help="chain table written for the testbench")
    parser.add_argument("--chains", type=int, default=8)
    arguments = parser.parse_args()

    try:
        with open(arguments.netlist) as handle:
            module = json.load(handle)["modules"][arguments.top]
        scan_in = module["ports"]["scan_in"]["bits"]
        scan_out = module["ports"]["scan_out"]["bits"]
    except (OSError, ValueError, KeyError) as error:
        print(f"MISS inputs: cannot read {arguments.netlist} for {arguments.top}: {error}")
        return 2
    if len(scan_in) != arguments.chains or len(scan_out) != arguments.chains:
        print(f"MISS ports: scan_in has {len(scan_in)} bits and scan_out {len(scan_out)}, "
              f"wanted {arguments.chains}")
        return 1

    # ------------------------------------------------------------ connectivity
    loads = {}
    drivers = {}
    flops = set()
    for name, cell in module["cells"].items():
        if SCAN_FLOP.match(cell["type"]):
            flops.add(name)
        directions = cell.get("port_directions", {})
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if not isinstance(bit, int):
                    continue
                if directions.get(pin) == "input":
                    loads.setdefault(bit, []).append((name, pin))
                elif directions.get(pin) == "output":
                    drivers.setdefault(bit, []).append(name)
    cells = module["cells"]
    out_chain = {bit: chain for chain, bit in enumerate(scan_out)}

    def output_bit(name, pin):
        bits = cells[name]["connections"].get(pin, [])
        return bits[0] if bits and isinstance(bits[0], int) else None

    # Every scan flop or scan_out bit that a net reaches through buffers and
    # inverters alone, with the inversions on the way. Functional loads end
    # the search.
    def stops(bit):
        found = []
        pending = [(bit, 0)]
        seen = set()
        while pending:
            bit, inversions = pending.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in out_chain:
                found.append(("out", out_chain[bit], inversions))
            for name, pin in loads.get(bit, []):
                kind = cells[name]["type"]
                if SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", name, inversions))
                elif (BUFFER.match(kind) or INVERTER.match(kind)) and pin == "A":
                    following = output_bit(name, "Y")
                    if following is not None:
                        pending.append((following, inversions + bool(INVERTER.match(kind))))
        return found

    # ------------------------------------------------------------ chains
    misses = 0
    on_chain = set()
    rows = []
    for chain in range(arguments.chains):
        bit = scan_in[chain]
        if not isinstance(bit, int):
            print(f"MISS chain {chain}: scan_in[{chain}] is tied to {bit}")
            misses += 1
            continue
        length = 0
        inversions = 0
        last = f"scan_in[{chain}]"
        ended = False
        while not ended:
            reached = stops(bit)
            if len(reached) != 1:
                what = "nothing" if not reached else ", ".join(str(stop[1]) for stop in reached)
                print(f"MISS chain {chain}: after {last} (flop {length}) the chain reaches {what}")
                misses += 1
                break
            kind, target, steps = reached[0]
            inversions += steps
            if kind == "out":
                if target != chain:
                    print(f"MISS chain {chain}: ends at scan_out[{target}]")
                    misses += 1
                    break
                ended = True
                continue
            if target in on_chain:
                print(f"MISS chain {chain}: {target} is reached a second time")
                misses += 1
                break
            on_chain.add(target)
            length += 1
            inversions += 1
            last = target
            bit = output_bit(target, "QN")
            if bit is None:
                print(f"MISS chain {chain}: {target} has no QN net")
                misses += 1
                break
        if ended:
            rows.append((chain, length, inversions % 2))
            print(f"ok   chain {chain}: {length} flops, {inversions} inversions, last {last}")

    # Spare flops stay off the chains, with D, SI, SE and CLK on the tie
    # cell of their own group. Any other flop off a chain is a miss.
    def tied_spare(name):
        match = SPARE_FLOP.match(name)
        if not match:
            return None
        prefix, group = match.groups()
        connections = cells[name]["connections"]
        bits = {pin: connections.get(pin, []) for pin in TIED_PINS}
        if any(len(pin_bits) != 1 or not isinstance(pin_bits[0], int) for pin_bits in bits.values()):
            return f"{name}: {', '.join(TIED_PINS)} are not all on nets"
        net = bits["D"][0]
        loose = [pin for pin in TIED_PINS if bits[pin][0] != net]
        if loose:
            return f"{name}: {', '.join(loose)} not on the net of D"
        tie = f"{prefix}spare_{group}_tie"
        if drivers.get(net) != [tie] or not TIE_LOW.match(cells[tie]["type"]):
            driven = ", ".join(drivers.get(net, [])) or "nothing"
            return f"{name}: {', '.join(TIED_PINS)} are driven by {driven}, not by the tie cell {tie}"
        return ""

    spares = set()
    for name in sorted(flops - on_chain):
        fault = tied_spare(name)
        if fault == "":
            spares.add(name)
        elif fault is not None:
            print(f"MISS spare {fault}")
            misses += 1
    print(f"ok   spares: {len(spares)} spare flops on no chain, each tied off by its group")

    left = sorted(flops - on_chain - spares)
    if left:
        print(f"MISS flops: {len(left)} of {len(flops)} scan flops on no chain, first: {', '.join(left[:5])}")
        misses += 1
    else:
        print(f"ok   flops: all {len(flops) - len(spares)} scan flops but the spares on a chain")

    with open(arguments.table, "w") as handle:
        for chain, length, parity in rows:
            handle.write(f"{chain} {length} {parity}\n")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
