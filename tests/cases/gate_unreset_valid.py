#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# gate_unreset_valid.py: netlist copy with one output flop never reset
# ---------------------------------------------------------------------------
"""Usage: gate_unreset_valid.py NETLIST OUTPUT [PORT]

Follows PORT (default pub_res_valid) back through buffers and inverters to
the scan flop that drives it, and connects that flop's D to its own QN. The
flop then only toggles, so in a four-state simulation it never leaves X.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) not in (3, 4):
        print(__doc__, file=sys.stderr)
        return 2
    netlist, output = sys.argv[1:3]
    port = sys.argv[3] if len(sys.argv) == 4 else "pub_res_valid"

    with open(netlist) as text:
        lines = text.readlines()

    # Cell, pins and line span of every instance
    instances = {}
    current = None
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire", "inout"):
            current = match.group(2)
            instances[current] = {"cell": match.group(1), "pins": {}, "span": [index, index]}
        if current is not None:
            instances[current]["span"][1] = index
            instances[current]["pins"].update(PIN.findall(line))
            if line.rstrip().endswith(");"):
                current = None

    # Driver of each net through a Y or QN pin
    drivers = {}
    for name, instance in instances.items():
        for pin in ("Y", "QN"):
            if pin in instance["pins"]:
                drivers[instance["pins"][pin]] = name

    # Back from the port to its flop
    net = port
    path = []
    for _ in range(8):
        name = drivers.get(net)
        if name is None:
            break
        cell = instances[name]["cell"]
        path.append(f"{cell} {name}")
        if cell.startswith("SDFH"):
            break
        if not re.match(r"(INV|BUF|HB)", cell):
            name = None
            break
        net = instances[name]["pins"]["A"]
    if name is None or not instances[name]["cell"].startswith("SDFH"):
        print(f"error: {port} is not driven by a scan flop through buffers: {path}", file=sys.stderr)
        return 1

    # D follows the flop's own QN
    flop = instances[name]
    qn = flop["pins"]["QN"]
    first, last = flop["span"]
    edited = [index for index in range(first, last + 1) if re.search(r"\.D\(", lines[index])]
    for index in edited:
        lines[index] = re.sub(r"\.D\([^()]*\)", lambda _: f".D({qn} )", lines[index])
    if not edited:
        print(f"error: no D pin on {name}", file=sys.stderr)
        return 1

    with open(output, "w") as text:
        text.writelines(lines)
    print(f"unreset flop: {name.lstrip(chr(92))} drives {port}, its D now follows its own QN")
    return 0


if __name__ == "__main__":
    sys.exit(main())
