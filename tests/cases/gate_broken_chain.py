#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_broken_chain.py: netlist copy with one scan flop bypassed
# ---------------------------------------------------------------------------
"""Usage: gate_broken_chain.py NETLIST CHAIN_LIST OUTPUT [CHAIN POSITION]

Connects the SI pin of the flop at POSITION (default chain 3, position 500)
to the QN of the flop two places before it, so the flop between them drops
out of the shift path while the chain list still counts it.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")


def main():
    if len(sys.argv) not in (4, 6):
        print(__doc__, file=sys.stderr)
        return 2
    netlist, chain_list, output = sys.argv[1:4]
    chain, position = (int(value) for value in sys.argv[4:6]) if len(sys.argv) == 6 else (3, 500)

    order = {}
    with open(chain_list) as entries:
        for line in entries:
            fields = line.split()
            if len(fields) == 4 and fields[0] == str(chain):
                order[int(fields[1])] = fields[2].replace("\\", "")
    if position < 2 or position not in order:
        print(f"error: chain {chain} has no position {position}", file=sys.stderr)
        return 1
    target, source = order[position], order[position - 2]

    with open(netlist) as text:
        lines = text.readlines()

    # Instance statements by name
    statements = {}
    current = None
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match:
            current = match.group(2).lstrip("\\")
            statements[current] = [index, index]
        if current is not None:
            statements[current][1] = index
            if line.rstrip().endswith(");"):
                current = None
    for name in (target, source):
        if name not in statements:
            print(f"error: no instance {name} in {netlist}", file=sys.stderr)
            return 1

    first, last = statements[source]
    source_text = "".join(lines[first:last + 1])
    qn = re.search(r"\.QN\(([^()]*)\)", source_text)
    first, last = statements[target]
    si_line = next((index for index in range(first, last + 1) if ".SI(" in lines[index]), None)
    if qn is None or si_line is None:
        print(f"error: no QN on {source} or no SI on {target}", file=sys.stderr)
        return 1
    lines[si_line] = re.sub(r"\.SI\([^()]*\)", lambda _: f".SI({qn.group(1).strip()} )", lines[si_line])

    with open(output, "w") as text:
        text.writelines(lines)
    print(f"broken chain: chain {chain} position {position} ({target}) shifts from position "
          f"{position - 2} ({source}), one flop shorter than listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
