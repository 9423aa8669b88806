#!/usr/bin/env python3
"""Scan chains of a level's own flops, traced through its routed Verilog netlist."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_")
PORT_BIT = re.compile(r"^(scan_in|scan_out)\[(\d+)\]$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", re.S)
NET = re.compile(r"\\\S+|[\w$]+(?:\[\d+\])?|\d+'[bh][0-9a-fA-Fxz]+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


def listed(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            text = re.sub(r"//[^\n]*", "", source.read())
        modules = re.findall(r"^\s*module\s+(\w+)", text, re.M)
        if len(modules) != 1:
            sys.exit(f"FAIL {path}: {len(modules)} modules, one expected")
        self.design = modules[0]
        body = text.split(";", 1)[1].rsplit("endmodule", 1)[0]
        if re.search(r"^\s*assign\s", body, re.M):
            sys.exit(f"FAIL {path}: assign statements, which the trace does not follow")

        # Cells, and the instance pins on each net
        self.cells = {}
        self.pins = {}
        self.on_net = {}
        for cell, name, connections in INSTANCE.findall(body):
            name = plain(name)
            if name in self.cells:
                sys.exit(f"FAIL {path}: instance {name} appears twice")
            self.cells[name] = cell
            self.pins[name] = {}
            for pin, value in PIN.findall(connections):
                nets = [plain(net) for net in NET.findall(value)]
                self.pins[name][pin] = nets
                for net in nets:
                    self.on_net.setdefault(net, []).append((name, pin))

    def follow(self, net):
        """Scan inputs and scan outputs that a net reaches through buffers and inverters.

        Each end comes with the inverters passed on the way to it.
        """
        ends = []
        stack = [(net, [])] if net else []
        visited = set()
        while stack:
            net, inverters = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            port = PORT_BIT.match(net)
            if port and port.group(1) == "scan_out":
                ends.append(("port", net, inverters))
            for name, pin in self.on_net.get(net, []):
                cell = self.cells[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    ends.append(("flop", name, inverters))
                elif pin == "A" and BUFFER.match(cell):
                    stack.extend((out, inverters) for out in self.pins[name].get("Y", []))
                elif pin == "A" and INVERTER.match(cell):
                    stack.extend((out, inverters + [name]) for out in self.pins[name].get("Y", []))
                elif pin.startswith("scan_in") and not STANDARD_CELL.search(cell):
                    ends.append(("partition", f"{name}/{pin}", inverters))
        return sorted(ends)


def trace(netlist):
    faults = []
    chains = {}
    chain_of = {}
    scan_ins = sorted(int(PORT_BIT.match(net).group(2)) for net in netlist.on_net
                      if PORT_BIT.match(net) and net.startswith("scan_in"))
    if not scan_ins:
        sys.exit(f"FAIL {netlist.design}: no scan_in port reaches a cell")

    for chain in scan_ins:
        ends = netlist.follow(f"scan_in[{chain}]")
        if any(kind == "partition" for kind, _, _ in ends):
            continue
        flops = []
        source = f"scan_in[{chain}]"
        while True:
            if not ends:
                faults.append(f"chain {chain} is open after {source}: "
                              f"no scan input and no scan_out[{chain}] follows it")
                break
            if len(ends) > 1:
                faults.append(f"chain {chain} forks after {source} to " + ", ".join(name for _, name, _ in ends))
                break
            kind, name, inverters = ends[0]
            if inverters:
                faults.append(f"chain {chain}: inverter {', '.join(inverters)} lies between {source} and {name}, "
                              f"so the chain no longer inverts once a flop")
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    faults.append(f"chain {chain} ends at {name}, not at scan_out[{chain}]")
                break
            if kind != "flop":
                faults.append(f"chain {chain} runs from {source} into {name}")
                break
            if name in chain_of:
                faults.append(f"chain {chain} comes back to {name}, already on chain {chain_of[name]}: a loop")
                break
            chain_of[name] = chain
            flops.append(name)
            source = name
            ends = netlist.follow(netlist.pins[name].get("QN", [None])[0])
        chains[chain] = flops

    if not chains:
        faults.append(f"no scan_in port of {netlist.design} leads to its own flops")

    # Scan flops off the chains
    # A spare stays off until a change links it; a ring of flops that links
    # only to itself is a loop cut off from its chain.
    unchained = [name for name, cell in netlist.cells.items()
                 if SCAN_FLOP.match(cell) and name not in chain_of and not name.startswith("spare_")]
    reported = set()
    for start in unchained:
        if start in reported:
            continue
        ring = [start]
        while True:
            following = [name for kind, name, _ in netlist.follow(netlist.pins[ring[-1]].get("QN", [None])[0])
                         if kind == "flop"]
            if len(following) != 1 or following[0] in chain_of:
                break
            if following[0] in ring:
                ring = ring[ring.index(following[0]):]
                faults.append(f"loop of {len(ring)} flops on no chain: " + ", ".join(ring[:4])
                              + (" ..." if len(ring) > 4 else ""))
                reported.update(ring)
                break
            ring.append(following[0])
    lost = [name for name in unchained if name not in reported]
    if lost:
        faults.append(f"{len(lost)} scan flops of {netlist.design} are on no chain, such as {lost[0]}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains, faults = trace(netlist)
    if faults:
        for fault in faults:
            print(f"  {fault}")
        print(f"FAIL {netlist.design} scan chains in {args.netlist}, faults: {len(faults)}")
        sys.exit(1)

    with open(args.out, "w") as out:
        for chain, flops in chains.items():
            out.write(f"chain {chain}: scan_in[{chain}] to scan_out[{chain}], {len(flops)} flops\n")
            out.writelines(f"  {listed(name)}\n" for name in flops)
    spares = sum(name.startswith("spare_") for flops in chains.values() for name in flops)
    print(f"{netlist.design}: chains {', '.join(str(chain) for chain in chains)} traced, "
          f"{sum(len(flops) for flops in chains.values())} flops, {spares} of them spares, written to {args.out}")


if __name__ == "__main__":
    main()
