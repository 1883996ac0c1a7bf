#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# drop_map.py: picture of a static drop from a pin voltage file
# ---------------------------------------------------------------------------
# Usage: scripts/drop_map.py VOLTAGE_CSV NET SUPPLY_V OUT.png [TITLE]
#
# Reads a pin voltage file as the drop analysis writes it (columns Instance,
# Terminal, Layer, X location, Y location, Voltage; the sign-off command's
# ir/NET.voltage.csv and the project's check write the same) and draws the
# worst drop of each 1 um square of the die as a colour: dark blue for none,
# through green and yellow, to red at 3% of the supply and above, with the
# squares over 3% in white. Empty squares stay black. A scale bar runs along
# the bottom. Prints the worst pin and the count of pins over 3%.
import csv
import struct
import sys
import zlib

LIMIT_PCT = 3.0
SCALE = 4          # pixels per um
BAR = 24           # scale bar height in pixels


def colour(fraction):
    """Blue, cyan, green, yellow, red for 0 to 1."""
    stops = [(0.0, (20, 30, 120)), (0.25, (0, 150, 220)), (0.5, (40, 190, 60)),
             (0.75, (240, 220, 0)), (1.0, (220, 20, 20))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + t * (b - a)) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: drop_map.py VOLTAGE_CSV NET SUPPLY_V OUT.png [TITLE]")
    path, net, supply, out = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4]
    reference = supply if net == "VDD" else 0.0
    cells = {}
    worst = None
    over = 0
    pins = 0
    with open(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (KeyError, TypeError, ValueError):
                sys.exit(f"error: unread line in {path}: {row}")
            pct = 100.0 * abs(volts - reference) / supply
            pins += 1
            over += pct > LIMIT_PCT
            key = (int(x), int(y))
            cells[key] = max(cells.get(key, 0.0), pct)
            if worst is None or pct > worst[0]:
                worst = (pct, row["Instance"], x, y)
    if not pins:
        sys.exit(f"error: no pin voltages in {path}")
    width_um = max(x for x, _ in cells) + 1
    height_um = max(y for _, y in cells) + 1
    width = width_um * SCALE
    height = height_um * SCALE + BAR
    rows = []
    for py in range(height_um * SCALE):
        y = height_um - 1 - py // SCALE
        row = []
        for px in range(width):
            pct = cells.get((px // SCALE, y))
            if pct is None:
                row += (0, 0, 0)
            elif pct > LIMIT_PCT:
                row += (255, 255, 255)
            else:
                row += colour(pct / LIMIT_PCT)
        rows.append(row)
    for py in range(BAR):
        row = []
        for px in range(width):
            row += (0, 0, 0) if py < 4 else colour(px / (width - 1))
        rows.append(row)
    write_png(out, width, height, rows)
    print(f"{net}: worst {worst[0]:.3f}% ({worst[0] * supply * 10:.2f} mV) at {worst[1]} "
          f"({worst[2]:.2f}, {worst[3]:.2f}), {over} of {pins} pins over {LIMIT_PCT:.0f}%; "
          f"scale 0 to {LIMIT_PCT:.0f}% of {supply} V, white over; picture {out}")


if __name__ == "__main__":
    main()
