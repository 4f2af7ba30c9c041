#!/usr/bin/env python3
# ==============================================================================
# net_guide_density.py : other nets' global-route guides beside each net
# ==============================================================================
# Run with openroad -python (make run): net_guide_density.py DATABASE
# NET_LENGTH.csv OUT.csv
# On the global-route database, every signal net's guides are laid on the
# gcell grid, layer by layer. For each net of NET_LENGTH.csv (the nets that
# make net-rc measures) and each routing layer, OUT.csv gives the mean number
# of other nets' guides in the gcells that the net's own guides cover on
# that layer (0 where the net has no guide on it). This is the neighbourhood
# that the global route knows before detailed routing; scripts/
# net_rc_bounds.py fits the coupling to it. A net of NET_LENGTH.csv with no
# guide (one that the global route did not route) is left out and counted;
# a database without a gcell grid or without guides fails.
import collections
import csv
import sys

import openroad

database, lengths_path, out = [argument for argument in sys.argv[1:] if argument != "--"][:3]
tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(database)
block = design.getBlock()


def stop(message):
    print(f"FAIL net_guide_density: {message}")
    sys.exit(1)


grid = block.getGCellGrid()
if grid is None:
    stop(f"{database} has no gcell grid")
grid_x = list(grid.getGridX())
grid_y = list(grid.getGridY())
if len(grid_x) < 2 or len(grid_y) < 2:
    stop(f"{database}: gcell grid of {len(grid_x)} by {len(grid_y)} lines")


def index(lines, value):
    # The gcell whose lower edge is the last grid line at or below value
    low, high = 0, len(lines) - 1
    while low < high:
        middle = (low + high + 1) // 2
        if lines[middle] <= value:
            low = middle
        else:
            high = middle - 1
    return low


metals = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]

# ---- every signal net's guide cells, by layer
cells = {}
usage = {name: collections.Counter() for name in metals}
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        continue
    own = collections.defaultdict(set)
    for guide in net.getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        for i in range(index(grid_x, box.xMin()), index(grid_x, box.xMax() - 1) + 1):
            for j in range(index(grid_y, box.yMin()), index(grid_y, box.yMax() - 1) + 1):
                own[layer].add((i, j))
    if own:
        cells[net.getName()] = own
        for layer, covered in own.items():
            usage[layer].update(covered)
if not cells:
    stop(f"{database} holds no global-route guides")

# ---- the measured nets
try:
    with open(lengths_path) as handle:
        names = [row["net"] for row in csv.DictReader(handle)]
except (OSError, KeyError) as error:
    stop(f"cannot read {lengths_path}: {error}")
rows = []
missing = []
for name in names:
    own = cells.get(name)
    if own is None:
        missing.append(name)
        continue
    fields = [name]
    for layer in metals:
        covered = own.get(layer, ())
        others = sum(usage[layer][cell] - 1 for cell in covered)
        fields.append(f"{others / len(covered):.3f}" if covered else "0")
    rows.append(",".join(fields))
with open(out, "w") as handle:
    handle.write(",".join(["net"] + [f"{name}_density" for name in metals]) + "\n")
    handle.write("\n".join(rows) + "\n")
print(f"net_guide_density: {len(rows)} of {len(names)} nets with guides, {len(cells)} nets with guides in all; "
      f"{len(missing)} without guides{', first ' + missing[0] if missing else ''}")
