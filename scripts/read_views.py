#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# read_views.py: hand-off views against pin plan and block timing
# ---------------------------------------------------------------------------
import argparse
import collections
import hashlib
import os
import re
import subprocess
import sys

# Pin plan (specification, section 8.2)
#          edge     layer  pins  ports
PIN_PLAN = {
    "west":  ("M4", 205, "book_*, y = 44.2 to 80.8"),
    "east":  ("M4", 164, "gw_*, pub_*, full height"),
    "north": ("M5", 118, "hclk, ahb_*, tbase_*, x = 153 to 187"),
    "south": ("M5",  19, "clk, rst_n, scan_*"),
}

# Compared ports, one input and one output of each interface
#              interface            input               output
INTERFACES = [("book engine",       "book_evt_data[0]", "book_cls_data[0]"),
              ("gateway, publisher", "gw_start_data[0]", "pub_res_data[0]"),
              ("AHB-Lite",          "ahb_hwdata[0]",    "ahb_hrdata[0]"),
              ("timebase",          "tbase_time[0]",    None),
              ("core reset",        "rst_n",            None),
              ("scan",              "scan_in[0]",       "scan_out[0]")]

OUTPUT_LOAD_FF = 10.0

# Hold margin that the top adds at every output of the block, in ps, for the
# model's late clock-to-output (integration notes, section 11)
HOLD_MARGIN_PS = {"SS": 35.0, "FF": 20.0}


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


# ---------------------------------------------------------------------------
# LEF
# ---------------------------------------------------------------------------
def read_lef(path):
    text = open(path).read()
    size = re.search(r"SIZE (\S+) BY (\S+) ;", text)
    if not size:
        fail(f"{path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
        name, body = match.groups()
        use = re.search(r"USE (\S+) ;", body).group(1)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\n((?:\s+RECT [^;]+;\n)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                shapes.append((layer, *map(float, rect)))
        pins[name] = (use, shapes)
    obstruction = re.search(r"^  OBS\n(.*?)^  END$", text, re.S | re.M)
    obstructions = collections.Counter()
    if obstruction:
        layer = None
        for line in obstruction.group(1).splitlines():
            found = re.match(r"\s+LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            elif "RECT" in line:
                obstructions[layer] += 1
    return width, height, pins, obstructions


def edge_of(shape, width, height):
    _, x0, y0, x1, y1 = shape
    if x0 == 0:
        return "west", (y0 + y1) / 2
    if x1 == width:
        return "east", (y0 + y1) / 2
    if y0 == 0:
        return "south", (x0 + x1) / 2
    if y1 == height:
        return "north", (x0 + x1) / 2
    return "inside", None


def report_lef(path):
    width, height, pins, obstructions = read_lef(path)
    counts = collections.Counter()
    spans = {}
    problems = []
    for name, (use, shapes) in pins.items():
        if use != "SIGNAL":
            continue
        if len(shapes) != 1:
            problems.append(f"{name} has {len(shapes)} shapes")
            continue
        edge, position = edge_of(shapes[0], width, height)
        counts[(edge, shapes[0][0])] += 1
        low, high = spans.get(edge, (position, position))
        spans[edge] = (min(low, position), max(high, position))

    print(f"LEF {path}: {width} x {height} um, {len(pins)} pins")
    print()
    print(f"  {'edge':6} {'layer':5} {'pins':>5} {'plan':>5}  {'span (um)':17} plan")
    status = 0
    for edge, (layer, planned, ports) in PIN_PLAN.items():
        found = counts.pop((edge, layer), 0)
        low, high = spans.get(edge, (0, 0))
        mark = "" if found == planned else "   <- differs"
        status |= found != planned
        print(f"  {edge:6} {layer:5} {found:5} {planned:5}  {low:7.2f} to {high:6.2f}  {ports}{mark}")
    for (edge, layer), found in counts.items():
        print(f"  {edge:6} {layer:5} {found:5} {0:5}  outside the plan   <- differs")
        status = 1
    for problem in problems:
        print(f"  {problem}   <- differs")
        status = 1

    print()
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND"):
            layers = sorted({shape[0] for shape in shapes})
            print(f"  {name:4} {use:6} {len(shapes)} shapes on {', '.join(layers)}")
    print("  obstructions: " + ", ".join(f"{layer} ({count})" for layer, count in obstructions.items()))
    print()
    return status


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
def read_liberty(path):
    root = ("library", "", {}, [])
    stack = [root]
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^;]*)\)\s*;)')
    for match in pattern.finditer(open(path).read()):
        if match.group(1):
            group = (match.group(1), match.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group(3):
            stack.pop()
        elif match.group(4):
            stack[-1][2][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1][2].setdefault(match.group(6), []).append(match.group(7))
    pins = {}

    def walk(group):
        for child in group[3]:
            if child[0] == "pin":
                pins[child[1]] = child
            walk(child)
    walk(root)
    return pins


def numbers(attribute):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:e-?\d+)?", attribute)]


def table_value(group, load):
    values = numbers(group[2]["values"][0])
    if len(values) == 1:
        return values[0]
    index = numbers(group[2]["index_1"][0])
    for low, high, low_value, high_value in zip(index, index[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    fail(f"load {load} fF lies outside the table {index}")


def liberty_arcs(pin):
    """{(kind, edge): ps} and the related clock of one pin."""
    arcs = {}
    clock = None
    for timing in pin[3]:
        if timing[0] != "timing":
            continue
        kind = timing[2].get("timing_type")
        if kind not in ("setup_rising", "hold_rising", "rising_edge"):
            continue
        clock = timing[2].get("related_pin")
        for table in timing[3]:
            edge = {"rise_constraint": "rise", "fall_constraint": "fall",
                    "cell_rise": "rise", "cell_fall": "fall"}.get(table[0])
            if edge:
                arcs[(kind, edge)] = table_value(table, OUTPUT_LOAD_FF)
    return arcs, clock


# ---------------------------------------------------------------------------
# OpenROAD sessions
# ---------------------------------------------------------------------------
def openroad(script, environment, threads, log, expected, tool="openroad"):
    command = ["openroad", "-no_init", "-no_splash", "-threads", str(threads), "-exit", script]
    if tool == "sta":
        command = ["sta", "-no_init", "-no_splash", "-exit", script]
    with open(log, "w") as output:
        run = subprocess.run(command, env={**os.environ, **environment}, stdout=output, stderr=subprocess.STDOUT)
    results = [line.split()[1:] for line in open(log) if line.startswith("result ")]
    if run.returncode != 0:
        fail(f"{script} stopped (exit {run.returncode}), see {log}")
    if len(results) != expected:
        fail(f"{script} gave {len(results)} results where {expected} were expected, see {log}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/auction_scheduler")
    parser.add_argument("--design", default="auction_scheduler")
    parser.add_argument("--sdc", help="functional constraints without port drivers")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--hold-margin", help="margins in ps in place of the stated ones, as SS=35,FF=20")
    args = parser.parse_args()

    margins = dict(HOLD_MARGIN_PS)
    if args.hold_margin:
        margins.update({corner: float(value) for corner, value in
                        (item.split("=") for item in args.hold_margin.split(","))})
    views = f"{args.out}/views"
    work = f"{args.out}/views_work/read"
    os.makedirs(work, exist_ok=True)
    corners = args.corners.split()
    status = report_lef(f"{views}/{args.design}.lef")

    # GDS and netlists
    digests = [hashlib.sha256(open(path, "rb").read()).hexdigest()
               for path in (f"{views}/{args.design}.gds", f"{args.out}/final.gds")]
    print(f"GDS: {'same as' if digests[0] == digests[1] else 'DIFFERS from'} {args.out}/final.gds")
    status |= digests[0] != digests[1]

    instance = re.compile(r"^\s*([A-Za-z]\w*)\s+(\\\S+ |[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
    plain = {name for cell, name in instance.findall(open(f"{views}/{args.design}.v").read()) if cell != "module"}
    supplied = open(f"{views}/{args.design}_pg.v").read()
    powered = {name for cell, name in instance.findall(supplied) if cell != "module"}
    print(f"netlists: {len(plain)} instances, {len(powered)} with supply pins, "
          f"{len(plain ^ powered)} names differ, {supplied.count('.VDD(VDD)')} VDD and "
          f"{supplied.count('.VSS(VSS)')} VSS connections")
    status |= bool(plain ^ powered)
    if not plain:
        fail(f"no instances read from {views}/{args.design}.v")

    # Pin access of the abstract in an empty top
    results = openroad("scripts/read_views.tcl", {"STEP": "access", "VIEWS": views},
                       args.threads, f"{work}/access.log", 1)
    for result in results:
        print("pin access:", " ".join(result[1:]))
        status |= result[6] != "0"

    # Every view in one session, which must find the LEF's pins, the
    # netlist's instances, one cell a Liberty and clocks in each SDC
    results = openroad("scripts/read_views.tcl",
                       {"STEP": "read", "VIEWS": views, "CORNERS": " ".join(corners)},
                       args.threads, f"{work}/read.log", 4 + len(corners))
    lef_pins = len(read_lef(f"{views}/{args.design}.lef")[2])
    for view, kind, count in results:
        wanted = {"lef": lef_pins, "netlist": len(plain)}.get(view, 1 if view.startswith("liberty_") else None)
        mark = ""
        if (wanted is not None and int(count) != wanted) or int(count) == 0:
            mark = "   <- differs"
            status = 1
        print(f"read: {view} {kind} {count}{mark}")

    # Netlist and SPEF in both readers
    for tool in ("sta", "openroad"):
        results = openroad("scripts/read_views.tcl",
                           {"STEP": "annotation", "TOOL": tool, "VIEWS": views, "CORNERS": " ".join(corners)},
                           args.threads, f"{work}/annotation_{tool}.log", len(corners), tool)
        for result in results:
            mark = ""
            if result[5] != "0" or result[7] != "0":
                mark = "   <- drivers with loads lack parasitics"
                status = 1
            print(f"netlist and SPEF in {tool}, {result[1]}: {' '.join(result[2:])}{mark}")
    print()

    # Timing
    for corner in corners:
        pins = read_liberty(f"{views}/{args.design}_{corner}.lib")
        bare = [name for name, pin in pins.items() if not any(child[0] == "timing" for child in pin[3])]
        print(f"Liberty {corner}: {len(pins)} pins, {len(pins) - len(bare)} with arcs; without: {' '.join(bare)}")
        for name, pin in pins.items():
            for timing in pin[3]:
                if timing[0] == "timing" and timing[2].get("timing_type") == "combinational":
                    delays = [table_value(table, OUTPUT_LOAD_FF) for table in timing[3]
                              if table[0] in ("cell_rise", "cell_fall")]
                    print(f"  combinational arc {timing[2].get('related_pin')} to {name}, "
                          f"{max(delays):.1f} ps at {OUTPUT_LOAD_FF:g} fF")
        print()
        ports = []
        for _, *names in INTERFACES:
            for name in filter(None, names):
                if name not in pins:
                    fail(f"{name} is missing from the {corner} view")
                _, clock = liberty_arcs(pins[name])
                ports += [name, clock or "clk", pins[name][2]["direction"]]
        clocked = {name: liberty_arcs(pin) for name, pin in pins.items()
                   if pin[2].get("direction") == "output"}
        clocked = {name: (arcs, clock) for name, (arcs, clock) in clocked.items()
                   if ("rising_edge", "rise") in arcs}
        hold_ports = [item for name, (_, clock) in sorted(clocked.items()) for item in (name, clock)]
        if corner in margins and not clocked:
            fail(f"no clocked output in the {corner} view")
        results = openroad("scripts/read_views.tcl",
                           {"STEP": "timing", "DB": f"{args.out}/final.odb", "CORNER": corner,
                            "SDC": args.sdc or f"{args.out}/views_work/model_sdc/func.sdc",
                            "SPEF": f"{views}/{args.design}_{corner}.spef", "PORTS": " ".join(ports),
                            "HOLD_PORTS": " ".join(hold_ports)},
                           args.threads, f"{work}/timing_{corner}.log",
                           1 + 3 * 4 * len(ports) // 3 + 2 * len(clocked))
        timing = {}
        earliest = {}
        for result in results:
            if result[0] == "routed":
                print(f"routed database at {corner}: {' '.join(result[1:])}")
                status |= result[4] != "0" or result[6] != "0"
                continue
            if result[0] == "hold":
                _, port, edge, value = result
                earliest[(port, edge)] = None if value == "none" else float(value)
                continue
            label, port, direction, delay, edge, value = result
            timing[(label, port, delay, edge)] = None if value == "none" else float(value)

        print(f"Timing at {corner} (ps; outputs at {OUTPUT_LOAD_FF:g} fF). Liberty against OpenSTA on "
              f"the routed database: nominal is without derate and uncertainty, as the model is written;")
        print("sign-off adds the SDC's derates and uncertainty; driver is what a BUFx4 at every input "
              "would add to the nominal figure.")
        print()
        print(f"  {'interface':18} {'port':17} {'arc':15} {'edge':4} {'Liberty':>8} {'nominal':>8} "
              f"{'diff':>6} {'sign-off':>8} {'driver':>7}")
        for interface, *names in INTERFACES:
            for name in filter(None, names):
                arcs, clock = liberty_arcs(pins[name])
                rows = ([("setup_rising", "max", "setup"), ("hold_rising", "min", "hold")]
                        if pins[name][2]["direction"] == "input" else
                        [("rising_edge", "max", "clock-to-output"), ("rising_edge", "min", "c-to-o, min")])
                for kind, delay, label in rows:
                    for edge in ("rise", "fall"):
                        liberty = arcs.get((kind, edge))
                        nominal = timing.get(("nominal", name, delay, edge))
                        signoff = timing.get(("signoff", name, delay, edge))
                        driver = timing.get(("driver", name, delay, edge))
                        cells = [f"{value:8.1f}" if value is not None else f"{'-':>8}"
                                 for value in (liberty, nominal)]
                        difference = (f"{liberty - nominal:6.1f}" if None not in (liberty, nominal) else f"{'-':>6}")
                        added = (f"{driver - nominal:7.1f}" if None not in (driver, nominal) else f"{'-':>7}")
                        shown = f"{signoff:8.1f}" if signoff is not None else f"{'-':>8}"
                        mark = ""
                        if (liberty is None) != (nominal is None):
                            mark = "   <- one side has no figure"
                            status = 1
                        print(f"  {interface:18} {name:17} {label:15} {edge:4} {cells[0]} {cells[1]} "
                              f"{difference} {shown} {added}{mark}")
                        interface = ""
        print()

        # The model's late clock-to-output against each output's earliest
        # arrival: what the top's hold margin must cover
        gaps = []
        for name, (arcs, _) in clocked.items():
            for edge in ("rise", "fall"):
                arrival = earliest.get((name, edge))
                if arrival is None or ("rising_edge", edge) not in arcs:
                    print(f"  {name} {edge}: no earliest arrival or no model arc   <- differs")
                    status = 1
                    continue
                gaps.append((arcs[("rising_edge", edge)] - arrival, name, edge))
        if gaps:
            largest, name, edge = max(gaps)
            smallest = min(gaps)[0]
            margin = margins.get(corner)
            mark = ""
            if margin is not None and largest > margin:
                mark = "   <- exceeds the top's hold margin"
                status = 1
            stated = f"margin {margin:g} ps" if margin is not None else "no margin stated"
            print(f"Hold gap at {corner}: {len(clocked)} clocked outputs, model over earliest arrival "
                  f"{smallest:.1f} to {largest:.1f} ps (largest at {name} {edge}), {stated}{mark}")
            print()
    return status


if __name__ == "__main__":
    sys.exit(main())
