# ---------------------------------------------------------------------------
# spare_map.py: picture of the spare clusters over the placement
# ---------------------------------------------------------------------------
# Run as `openroad -python -exit scripts/spare_map.py` with DB (a database)
# and PICTURE (an .svg path). Macros are blue, logic grey, spare cells orange,
# spare flops red and hard placement blockages dark blue.

import os
import re

import odb

database = os.environ.get("DB", "build/auction_scheduler/final.odb")
picture = os.environ.get("PICTURE", "build/auction_scheduler/spares.svg")
scale = 5.0

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = die.xMax() / dbu
height = die.yMax() / dbu

shapes = []


def rectangle(box, fill, grow=0.0, opacity=1.0):
    x0, y0 = box.xMin() / dbu - grow, box.yMin() / dbu - grow
    x1, y1 = box.xMax() / dbu + grow, box.yMax() / dbu + grow
    shapes.append(f'<rect x="{x0 * scale:.1f}" y="{(height - y1) * scale:.1f}" '
                  f'width="{(x1 - x0) * scale:.1f}" height="{(y1 - y0) * scale:.1f}" '
                  f'fill="{fill}" fill-opacity="{opacity}"/>')


spares = []
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        rectangle(inst.getBBox(), "#9cb8d8")
    elif inst.getName().startswith("spare_c"):
        spares.append(inst)
    elif not re.match(r"^(TAPCELL|FILLER|DECAP)", master.getName()):
        rectangle(inst.getBBox(), "#c8c8c8", opacity=0.6)
for inst in spares:
    rectangle(inst.getBBox(), "#d03030" if "_dff_" in inst.getName() else "#e08000", grow=0.3)
for blockage in block.getBlockages():
    if not blockage.isSoft():
        rectangle(blockage.getBBox(), "#2060ff")

with open(picture, "w") as output:
    output.write(f'<svg xmlns="http://www.w3.org/2000/svg" width="{width * scale:.0f}" '
                 f'height="{height * scale:.0f}">\n<rect width="100%" height="100%" fill="white"/>\n')
    output.write("\n".join(shapes))
    output.write("\n</svg>\n")
print(f"{picture}: {len(spares)} spare cells")
