#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_chains.py: scan chain list checked against the netlist
# ---------------------------------------------------------------------------
"""Usage: scan_chains.py NETLIST CHAIN_LIST

Prints the chain lengths as simulator plusargs (+length0=N ...) when the
list names every scan flop of the netlist exactly once, in eight chains of
one clock each, and exits 1 with the reasons otherwise.
"""

import re
import sys

CHAINS = 8
CHAIN_CLOCKS = {chain: "clk" for chain in range(7)} | {7: "hclk"}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def list_name(name):
    """Instance name as the chain list writes it, without the escapes"""
    return name.replace("\\", "")


def netlist_flops(path):
    """Instance names of the scan flops, as in the chain list"""
    flops = []
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if match and match.group(1).startswith("SDFH"):
                flops.append(list_name(match.group(2)))
    return flops


def read_list(path, errors):
    chains = {}
    with open(path) as chain_list:
        for number, line in enumerate(chain_list, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
                errors.append(f"{path}:{number}: unparsed line: {line.strip()}")
                continue
            chain, position, name, clock = int(fields[0]), int(fields[1]), fields[2], fields[3]
            entries = chains.setdefault(chain, [])
            if position != len(entries):
                errors.append(f"{path}:{number}: chain {chain} position {position}, expected {len(entries)}")
            entries.append((list_name(name), clock))
    return chains


def main():
    if len(sys.argv) != 3:
        print(__doc__, file=sys.stderr)
        return 2
    netlist, chain_list = sys.argv[1:]
    errors = []

    chains = read_list(chain_list, errors)
    flops = netlist_flops(netlist)

    # Eight chains, one clock each
    if sorted(chains) != list(range(CHAINS)):
        errors.append(f"chains {sorted(chains)} listed, expected 0 to {CHAINS - 1}")
    for chain, entries in sorted(chains.items()):
        clocks = {clock for _, clock in entries}
        if clocks != {CHAIN_CLOCKS.get(chain)}:
            errors.append(f"chain {chain} has clocks {sorted(clocks)}, expected {CHAIN_CLOCKS.get(chain)}")

    # Every scan flop exactly once
    listed = [name for entries in chains.values() for name, _ in entries]
    seen = set()
    for name in listed:
        if name in seen:
            errors.append(f"{name} is listed twice")
        seen.add(name)
    in_netlist = set(flops)
    missing = sorted(in_netlist - seen)
    unknown = sorted(seen - in_netlist)
    if not flops:
        errors.append(f"{netlist} has no scan flop")
    if missing:
        errors.append(f"{len(missing)} scan flops on no chain, first {missing[0]}")
    if unknown:
        errors.append(f"{len(unknown)} listed instances are no scan flop of the netlist, first {unknown[0]}")

    if errors:
        for error in errors[:20]:
            print(f"error: {error}", file=sys.stderr)
        return 1
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print(" ".join(f"+length{chain}={length}" for chain, length in enumerate(lengths)))
    print(f"chain list: {len(listed)} scan flops in {CHAINS} chains, lengths {lengths}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
