# ==============================================================================
# mask_diff.py
# Layers of a revision's GDS that differ from its base
# ==============================================================================
"""usage: klayout -b -r scripts/mask_diff.py -rd base=BASE.gds -rd revision=NEW.gds [-rd threads=8]

Compares the flat, merged shapes of every layer and datatype of the two
layouts in tiles, and prints the differing polygons and area of each.
"""

import sys
import time

import klayout.db as db

# ------------------------------------------------------------------------------
# Layer names
# ------------------------------------------------------------------------------

# GDS numbers of the ASAP7 technology file used by the flow's stream-out
LAYER_NAMES = {
    (18, 0): "V0", (19, 0): "M1", (20, 0): "M2", (21, 0): "V1", (25, 0): "V2",
    (30, 0): "M3", (35, 0): "V3", (40, 0): "M4", (45, 0): "V4", (50, 0): "M5",
    (55, 0): "V5", (60, 0): "M6", (65, 0): "V6", (70, 0): "M7", (75, 0): "V7",
    (80, 0): "M8", (85, 0): "V8", (90, 0): "M9", (95, 0): "V9",
}
for number in (19, 20, 30, 40, 50, 60, 70, 80, 90):
    LAYER_NAMES[(number, 2)] = LAYER_NAMES[(number, 0)] + " label"
    LAYER_NAMES[(number, 251)] = LAYER_NAMES[(number, 0)] + " pin"

TILE_UM = 25.0


class Collect(db.TileOutputReceiver):
    def __init__(self):
        self.region = db.Region()

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.region.insert(obj)


# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

def read(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mask_diff: {path} has {len(tops)} top cells")
    return layout, tops[0]


start = time.time()
threads = int(globals().get("threads", 8))
base, base_top = read(globals()["base"])
revision, revision_top = read(globals()["revision"])
if base.dbu != revision.dbu:
    sys.exit("mask_diff: the layouts have different database units")

keys = sorted({(info.layer, info.datatype) for info in base.layer_infos()} |
              {(info.layer, info.datatype) for info in revision.layer_infos()})

print(f"{'Layer':<10} {'GDS':>7} {'Polygons':>9} {'Area (um2)':>12}")
changed = []
for number, datatype in keys:
    name = LAYER_NAMES.get((number, datatype), "")
    base_layer = base.layer(number, datatype)
    revision_layer = revision.layer(number, datatype)

    processor = db.TilingProcessor()
    processor.threads = threads
    processor.tile_size(TILE_UM, TILE_UM)
    processor.dbu = base.dbu
    processor.frame = base_top.dbbox() + revision_top.dbbox()
    processor.input("a", base, base_top.cell_index(), base_layer)
    processor.input("b", revision, revision_top.cell_index(), revision_layer)
    collect = Collect()
    processor.output("o", collect)
    processor.queue("_output(o, (a ^ b) & _tile, true)")
    processor.execute(f"xor {number}/{datatype}")

    difference = collect.region.merged()
    count = difference.count()
    area = difference.area() * base.dbu * base.dbu
    print(f"{name:<10} {number:>3}/{datatype:<3} {count:>9} {area:>12.4f}")
    if count:
        changed.append(name or f"{number}/{datatype}")

print(f"Changed layers: {' '.join(changed) if changed else 'none'}")
print(f"Compared {len(keys)} layers in {time.time() - start:.0f} s")
