# ---------------------------------------------------------------------------
# check_spares.py: spare-cell inventory and reach on a database
# ---------------------------------------------------------------------------
# Run as `openroad -python -exit scripts/check_spares.py` from the project's
# root on DB (default build/auction_scheduler/final.odb). Distances are
# Manhattan, from each logic cell's centre to the nearest centre of a spare
# of each kind. Taps, fill, decaps, macros and the spares are not logic cells.

import os
import re
import sys
from collections import Counter, defaultdict

import numpy
import odb

database = os.environ.get("DB", "build/auction_scheduler/final.odb")
gate_reach_um = 25.0
flop_reach_um = 40.0
gate_kinds = ["nand2", "nand3", "nor2", "nor3", "inv", "buf", "aoi21", "aoi22",
              "oai21", "oai22", "xor2", "xnor2"]
kinds = gate_kinds + ["dff", "tiehi", "tielo"]
spare_name = re.compile(r"^spare_(c\d+)_([a-z0-9]+)_(\d+)$")

# ---------------------------------------------------------------------------
# Database
# ---------------------------------------------------------------------------
if not os.path.exists(database):
    print(f"FAIL  {database} does not exist")
    sys.exit(1)
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()

spares = defaultdict(list)
clusters = defaultdict(Counter)
cluster_places = defaultdict(list)
unplaced = []
touchable = []
logic = []
logic_names = []
spare_area = 0.0
logic_area = 0.0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        continue
    box = inst.getBBox()
    centre = ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)
    area = master.getWidth() * master.getHeight() / dbu / dbu
    match = spare_name.match(inst.getName())
    if match:
        cluster, kind, _ = match.groups()
        if kind not in kinds:
            print(f"FAIL  {inst.getName()}: unknown spare kind {kind}")
            sys.exit(1)
        spares[kind].append(centre)
        clusters[cluster][kind] += 1
        cluster_places[cluster].append(centre)
        spare_area += area
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            unplaced.append(inst.getName())
        if not inst.isDoNotTouch():
            touchable.append(inst.getName())
        continue
    if master.getType() in ("CORE_WELLTAP", "CORE_SPACER", "ENDCAP") or \
       re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
        continue
    logic.append(centre)
    logic_names.append(inst.getName())
    logic_area += area

if not logic:
    print(f"FAIL  no logic cells in {database}")
    sys.exit(1)

# ---------------------------------------------------------------------------
# Inventory
# ---------------------------------------------------------------------------
total = sum(len(places) for places in spares.values())
print(f"spares {total} in {len(clusters)} clusters, {spare_area:.1f} um2; "
      f"logic cells {len(logic)}, {logic_area:.1f} um2; "
      f"spares {100.0 * total / len(logic):.2f}% of the cells, "
      f"{100.0 * spare_area / logic_area:.2f}% of the area")
print("by kind: " + ", ".join(f"{kind} {len(spares[kind])}" for kind in kinds))
for cluster in sorted(clusters):
    xs = [place[0] for place in cluster_places[cluster]]
    ys = [place[1] for place in cluster_places[cluster]]
    print(f"  {cluster} at ({sum(xs) / len(xs):6.1f}, {sum(ys) / len(ys):6.1f}) um: "
          f"{sum(clusters[cluster].values())} cells")

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
failed = False


def verdict(passed, name, text):
    global failed
    failed |= not passed
    print(f"{'PASS' if passed else 'FAIL'}  {name:<14s} {text}")


verdict(not unplaced, "fixed", f"{len(unplaced)} spares not fixed" +
        (f" ({', '.join(unplaced[:3])})" if unplaced else ""))
verdict(not touchable, "dont_touch", f"{len(touchable)} spares without dont_touch" +
        (f" ({', '.join(touchable[:3])})" if touchable else ""))
missing_ties = [cluster for cluster in clusters
                if clusters[cluster]["tiehi"] < 1 or clusters[cluster]["tielo"] < 1]
verdict(not missing_ties, "ties", f"{len(missing_ties)} clusters without both tie cells" +
        (f" ({', '.join(sorted(missing_ties)[:3])})" if missing_ties else ""))

cells = numpy.array(logic)
for kind in gate_kinds + ["dff"]:
    limit = flop_reach_um if kind == "dff" else gate_reach_um
    if not spares[kind]:
        verdict(False, f"reach {kind}", "no spare of this kind")
        continue
    places = numpy.array(spares[kind])
    distance = (numpy.abs(cells[:, None, 0] - places[None, :, 0]) +
                numpy.abs(cells[:, None, 1] - places[None, :, 1])).min(axis=1)
    worst = int(distance.argmax())
    verdict(distance[worst] <= limit, f"reach {kind}",
            f"worst {distance[worst]:.1f} um at {logic_names[worst]} ({cells[worst][0]:.1f}, {cells[worst][1]:.1f}), "
            f"limit {limit:.0f} um, {len(places)} spares")

sys.exit(1 if failed else 0)
