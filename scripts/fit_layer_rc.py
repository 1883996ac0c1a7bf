#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# fit_layer_rc.py: fit per-layer wire RC to extracted parasitics
# ---------------------------------------------------------------------------
# Usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef
# Prints the fitted_layer_rc table of flow/auction_scheduler/layer_rc.tcl.
import re
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_LENGTH_UM = 30.0


def read_spef(path):
    names, caps, resistances = {}, {}, {}
    net = None
    section = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
                continue
            if in_map:
                if re.match(r"\*\d+ ", line):
                    key, value = line.split(None, 1)
                    names[key] = value.strip().replace("\\", "")
                    continue
                if line.strip():
                    in_map = False
            if line.startswith("*D_NET"):
                _, key, cap = line.split()
                net = names.get(key, key)
                caps[net] = float(cap) * 1000.0
                resistances[net] = 0.0
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN")):
                section = None
            elif line.startswith("*END"):
                net = None
            elif net and section == "res":
                fields = line.split()
                if len(fields) < 4:
                    sys.exit(f"unparsed resistor line: {line.strip()}")
                resistances[net] += float(fields[3])
    return caps, resistances


def read_def(path):
    units = None
    lengths = {}
    net = None
    in_nets = False
    with open(path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("NETS "):
                in_nets = True
                continue
            if not in_nets:
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                net = text.split()[1].replace("\\", "")
                lengths[net] = {}
                continue
            match = re.match(r"(\+ ROUTED|NEW)\s+(M\d)\s+(.*)", text)
            if not match or net is None:
                continue
            layer = match.group(2)
            previous = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", match.group(3)):
                if previous is None:
                    previous = (float(x), float(y))
                    continue
                point = (previous[0] if x == "*" else float(x), previous[1] if y == "*" else float(y))
                step = abs(point[0] - previous[0]) + abs(point[1] - previous[1])
                lengths[net][layer] = lengths[net].get(layer, 0.0) + step / units
                previous = point
    if units is None:
        sys.exit("no UNITS DISTANCE MICRONS in the DEF")
    return lengths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__ or "usage: fit_layer_rc.py ROUTED.def EXTRACTED.spef")
    caps, resistances = read_spef(sys.argv[2])
    lengths = read_def(sys.argv[1])
    rows, cap_values, res_values = [], [], []
    for net, by_layer in lengths.items():
        if net not in caps or sum(by_layer.values()) < MIN_LENGTH_UM:
            continue
        rows.append([by_layer.get(layer, 0.0) for layer in LAYERS])
        cap_values.append(caps[net])
        res_values.append(resistances[net])
    if len(rows) < 100:
        sys.exit(f"only {len(rows)} nets longer than {MIN_LENGTH_UM} um matched the SPEF")
    matrix = np.array(rows)
    cap_fit = np.linalg.lstsq(matrix, np.array(cap_values), rcond=None)[0]
    res_fit = np.linalg.lstsq(matrix, np.array(res_values), rcond=None)[0] / 1000.0
    print(f"# {len(rows)} nets longer than {MIN_LENGTH_UM:.0f} um")
    print("#                          layer  resistance   capacitance")
    print("#                                 kohm/um      fF/um")
    for layer, resistance, capacitance in zip(LAYERS, res_fit, cap_fit):
        if resistance <= 0 or capacitance <= 0:
            sys.exit(f"{layer}: fit not positive ({resistance}, {capacitance})")
        print(f"                           {layer}     {resistance:.5f}      {capacitance:.4f}")


if __name__ == "__main__":
    main()
