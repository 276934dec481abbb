#!/usr/bin/env python3
"""Scan chain tracer for a flat csce netlist."""

import re
import sys
from collections import defaultdict

CHAINS = 16
SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__s(e)?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_")
INVERTER = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_")
NAME = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)"
PIN = re.compile(r"\.(\w+)\s*\(\s*(" + NAME + r")?\s*\)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(" + NAME + r")\s*\((.*)\)\s*$", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(" + NAME + r")\s*=\s*(" + NAME + r")\s*$")


def fail(message):
    print(f"scan_flush: {message}")
    sys.exit(1)


def net_key(name):
    # Escaped names keep their backslash, so \a[3] and bit 3 of a stay apart
    return name.strip()


def read_netlist(path, top):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    match = re.search(r"\bmodule\s+" + top + r"\s*\(.*?\bendmodule\b", text, re.S)
    if not match:
        fail(f"no module {top} in {path}")
    body = match.group(0)

    alias = {}
    instances = {}
    skipped = 0
    for statement in body.split(";")[1:]:
        statement = statement.strip()
        if not statement or re.match(r"^(input|output|inout|wire|endmodule|supply[01]|tri)\b", statement):
            continue
        assign = ASSIGN.match(statement)
        if assign:
            alias[net_key(assign.group(1))] = net_key(assign.group(2))
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            skipped += 1
            if skipped <= 5:
                print(f"scan_flush: unparsed statement: {statement[:100]}")
            continue
        master, name, pins = instance.groups()
        connections = {}
        for pin, net in PIN.findall(pins):
            if net:
                connections[pin] = net_key(net)
        instances[name] = (master, connections)
    if skipped:
        fail(f"{skipped} statements of {path} could not be parsed")
    return alias, instances


def canonical(alias, net):
    seen = set()
    while net in alias and net not in seen:
        seen.add(net)
        net = alias[net]
    return net


def main():
    if len(sys.argv) != 4:
        fail("usage: trace_chains.py NETLIST TOP OUTPUT")
    path, top, output = sys.argv[1:]
    alias, instances = read_netlist(path, top)

    # Index every load by its canonical net
    loads = defaultdict(list)
    scan_flops = 0
    for name, (master, connections) in instances.items():
        if SCAN_FLOP.match(master):
            scan_flops += 1
        for pin, net in connections.items():
            loads[canonical(alias, net)].append((name, pin))
    ports = {canonical(alias, f"scan_out[{index}]"): index for index in range(CHAINS)}
    print(f"scan_flush: {len(instances)} instances, {scan_flops} scan flops")
    if scan_flops == 0:
        fail("no scan flops in the netlist")

    # Find what a net reaches through buffers and inverters
    def reach(net):
        found = []
        pending = [(canonical(alias, net), 0)]
        visited = set()
        while pending:
            net, inversion = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            if net in ports:
                found.append(("port", ports[net], inversion))
            for name, pin in loads.get(net, []):
                master, connections = instances[name]
                if SCAN_FLOP.match(master) and pin == "SCD":
                    found.append(("flop", name, inversion))
                elif BUFFER.match(master) and pin == "A" and "X" in connections:
                    pending.append((canonical(alias, connections["X"]), inversion))
                elif INVERTER.match(master) and pin == "A" and "Y" in connections:
                    pending.append((canonical(alias, connections["Y"]), inversion ^ 1))
        return found

    # Follow each chain from scan_in to scan_out
    results = []
    chained = set()
    for index in range(CHAINS):
        net = f"scan_in[{index}]"
        length = 0
        inversion = 0
        while True:
            found = reach(net)
            if len(found) != 1:
                where = f"after {length} flops" if length else "at its input"
                targets = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                fail(f"chain {index} {where} ({net}) reaches {targets}, expected one scan flop or scan_out[{index}]")
            kind, name, parity = found[0]
            inversion ^= parity
            if kind == "port":
                if name != index:
                    fail(f"chain {index} ends at scan_out[{name}]")
                break
            if name in chained:
                fail(f"chain {index} reaches {name} a second time")
            chained.add(name)
            length += 1
            if "Q" not in instances[name][1]:
                fail(f"scan flop {name} of chain {index} has no Q net")
            net = instances[name][1]["Q"]
        print(f"scan_flush: chain {index} has {length} flops" + (", inverted" if inversion else ""))
        results.append((length, inversion))

    # Every scan flop must sit on a chain
    if len(chained) != scan_flops:
        fail(f"{scan_flops - len(chained)} scan flops are on no chain")

    # Write length and inversion of each chain for the bench
    with open(output, "w") as handle:
        for length, inversion in results:
            handle.write(f"{length * 2 + inversion:x}\n")
    print(f"scan_flush: {len(chained)} scan flops on {CHAINS} chains, longest {max(length for length, _ in results)}")


if __name__ == "__main__":
    main()
