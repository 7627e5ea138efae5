#!/usr/bin/env python3
# TopMetal2 check
import argparse
import os
import sys

import klayout.db as db

# TM2.bR figures, in um
SPACE = 5.0
WIDE = 5.0
RUN = 50.0


def map_layer(map_file, name):
    with open(map_file) as layer_map:
        for line in layer_map:
            words = line.split()
            if len(words) == 4 and words[0] == name and "NET" in words[1].split(","):
                return int(words[2]), int(words[3])
    return None


kit_map = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map")
parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--layer-map", default=kit_map)
args = parser.parse_args()

# Find the layer
if not os.path.isfile(args.gds) or not os.path.isfile(args.layer_map):
    print(f"topmetal2: cannot read {args.gds} or {args.layer_map}")
    print("topmetal2: FAIL")
    sys.exit(1)
layer = map_layer(args.layer_map, "TopMetal2")
if layer is None:
    print(f"topmetal2: no TopMetal2 drawing layer in {args.layer_map}")
    print("topmetal2: FAIL")
    sys.exit(1)
print(f"topmetal2: TopMetal2 is GDS layer {layer[0]}/{layer[1]}")

# Flatten the top cell
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
index = layout.find_layer(*layer)
metal = db.Region() if index is None else db.Region(top.begin_shapes_rec(index))
metal.merge()
print(f"topmetal2: top cell {top.name}, {metal.count()} merged TopMetal2 shapes")

# Measure TM2.bR
# Shrinking by half the width and growing back keeps only the parts wider than 5 um. The spaces
# are taken on the layer itself and then kept where they touch a wide part, because a two-layer
# separation check treats the wide part's own edge as a shield and misses two wide lines.
dbu = layout.dbu
half = int(round(WIDE / 2 / dbu))
wide = metal.sized(-half).sized(half)
spaces = metal.space_check(int(round(SPACE / dbu)), min_projection=int(round(RUN / dbu)) + 1)
errors = spaces.interacting(wide)
print(f"topmetal2: TM2.bR ({SPACE:g} um beside a line wider than {WIDE:g} um over more than {RUN:g} um): "
      f"{wide.count()} wide parts, {errors.count()} violations")
for pair in errors.each():
    box = pair.bbox().to_dtype(dbu)
    print(f"topmetal2:   violation at ({box.left:.2f}, {box.bottom:.2f}) to ({box.right:.2f}, {box.top:.2f}), "
          f"space {pair.distance() * dbu:.2f} um")

# Judge the block
if metal.count() > 0:
    print(f"topmetal2: FAIL, {metal.count()} TopMetal2 shapes in a block that must draw none, "
          f"{errors.count()} TM2.bR violations")
    sys.exit(1)
print("topmetal2: PASS, no TopMetal2")
