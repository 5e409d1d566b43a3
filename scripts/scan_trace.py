#!/usr/bin/env python3
"""usage: scripts/scan_trace.py NETLIST.v CHAINS.txt

CHAINS.txt gets a line for each chain: its index, flop count and the
inversions from scan_in to scan_out.
"""

import re
import sys
from collections import defaultdict

CHAINS = 16
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\].,;:{}=]")
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_(L|R|SL)$")


def read_netlist(path):
    with open(path) as handle:
        tokens = TOKEN.findall(handle.read())
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def net():
        name = take()
        if name.startswith("\\"):
            name = name[1:]
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            take()
            name = f"{name}[{index}]"
        return name

    instances = []
    aliases = {}
    while position < len(tokens):
        word = take()
        if word in ("module", "input", "output", "wire", "inout"):
            while take() != ";":
                pass
        elif word == "endmodule":
            continue
        elif word == "assign":
            left = net()
            take()
            right = net()
            take()
            aliases[left] = right
        else:
            cell = word
            name = take()
            take()
            pins = {}
            while tokens[position] != ")":
                if take() == ".":
                    pin = take()
                    take()
                    if tokens[position] == ")":
                        take()
                        continue
                    if tokens[position] == "{":
                        take()
                        bits = [net()]
                        while take() == ",":
                            bits.append(net())
                        pins[pin] = bits
                    else:
                        pins[pin] = net()
                    if take() != ")":
                        raise SystemExit(f"scan_trace: unsupported connection on {name} pin {pin}")
                if tokens[position] == ",":
                    take()
            take()
            if take() != ";":
                raise SystemExit(f"scan_trace: cannot parse instance {name}")
            instances.append((cell, name, pins))
    return instances, aliases


def main():
    netlist, chain_file = sys.argv[1], sys.argv[2]
    instances, aliases = read_netlist(netlist)

    def canonical(name):
        seen = 0
        while name in aliases and seen < 64:
            name = aliases[name]
            seen += 1
        return name

    # loads that a scan link may pass: buffer and inverter inputs, scan inputs
    loads = defaultdict(list)
    flops = {}
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            flops[name] = pins
            if "SI" in pins:
                loads[canonical(pins["SI"])].append(("flop", name))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            if "A" in pins and "Y" in pins:
                inverts = 1 if INVERTER.match(cell) else 0
                loads[canonical(pins["A"])].append(("link", (canonical(pins["Y"]), inverts)))
    ports = {canonical(f"scan_out[{index}]"): index for index in range(CHAINS)}

    def reach(start):
        found = []
        queue = [(start, 0)]
        visited = {start}
        while queue:
            net, inversions = queue.pop()
            if net in ports:
                found.append(("port", ports[net], inversions))
            for kind, target in loads.get(net, []):
                if kind == "flop":
                    found.append(("flop", target, inversions))
                else:
                    output, inverts = target
                    if output not in visited:
                        visited.add(output)
                        queue.append((output, inversions + inverts))
        return found

    problems = []
    on_chain = set()
    results = []
    for index in range(CHAINS):
        net = canonical(f"scan_in[{index}]")
        length = 0
        inversions = 0
        while True:
            found = reach(net)
            ends = [entry for entry in found if entry[0] == "port"]
            nexts = [entry for entry in found if entry[0] == "flop"]
            if ends and ends[0][1] == index and len(ends) == 1:
                inversions += ends[0][2]
                break
            if ends or len(nexts) != 1:
                where = f"scan_in[{index}]" if length == 0 else f"flop {length}"
                problems.append(f"chain {index} breaks after {where} at net {net}: "
                                f"{len(nexts)} scan inputs, ports {[entry[1] for entry in ends]}")
                length = -1
                break
            _, flop, link_inversions = nexts[0]
            if flop in on_chain:
                problems.append(f"chain {index} meets flop {flop} a second time")
                length = -1
                break
            on_chain.add(flop)
            length += 1
            inversions += link_inversions + 1
            net = canonical(flops[flop].get("QN", ""))
        results.append((index, length, inversions))

    missing = sorted(set(flops) - on_chain)
    if missing:
        problems.append(f"{len(missing)} of {len(flops)} scan flops on no chain, first {missing[0].lstrip(chr(92))}")

    with open(chain_file, "w") as handle:
        for index, length, inversions in results:
            handle.write(f"{index} {length} {inversions}\n")
    for index, length, inversions in results:
        print(f"chain {index:2d}: {length} flops, {inversions} inversions")
    for problem in problems:
        print(f"SCAN TRACE FAIL: {problem}")
    print(f"scan_trace: {len(on_chain)} of {len(flops)} scan flops on {CHAINS} chains")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
