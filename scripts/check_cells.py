#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cells.py: synthesized cell count against the planned size
# ---------------------------------------------------------------------------
"""Counts the standard cells of a synthesized netlist, buffers, inverters
used as buffers and tie cells aside, and fails when the count exceeds 1.5
times the planned 48,000 cells of the specification (section 1)."""

import re
import sys

PLANNED = 48000
RATIO = 1.5

# cells left out, as the size bar does
SKIPPED = re.compile(r"^(BUFx|HB\dx|TIEHI|TIELO)")

# macros are not standard cells
MACROS = re.compile(r"^fakeram")


def count(path):
    cells = 0
    skipped = 0
    macros = 0
    instance = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
    in_module = False
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                in_module = True
                continue
            if line.startswith("endmodule"):
                in_module = False
                continue
            if not in_module:
                continue
            match = instance.match(line)
            if not match:
                continue
            master = match.group(1)
            if master in ("module", "input", "output", "wire", "assign", "inout", "reg"):
                continue
            if MACROS.match(master):
                macros += 1
            elif SKIPPED.match(master):
                skipped += 1
            else:
                cells += 1
    return cells, skipped, macros


def main():
    if len(sys.argv) != 2:
        print("usage: check_cells.py NETLIST")
        return 2
    try:
        cells, skipped, macros = count(sys.argv[1])
    except OSError as error:
        print(f"check_cells: FAIL: cannot read {sys.argv[1]}: {error}")
        return 1
    limit = int(PLANNED * RATIO)
    print(f"logic cells {cells}, buffers and ties {skipped}, macros {macros}, limit {limit}")
    if cells == 0 or macros != 11:
        print("check_cells: FAIL: netlist has no cells or not eleven macros")
        return 1
    if cells > limit:
        print(f"check_cells: FAIL: {cells} cells exceed {limit}")
        return 1
    print("check_cells: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
