# Pair classes of runs route-check-01

import collections
import glob
import os
import re
import sys

import odb

database = os.environ["TRENC_CHECK_DB"]
folder = os.environ["TRENC_CHECK_FOLDER"]
table = os.environ["TRENC_CHECK_TABLE"]

# Read the tile reports
# A pair on a tile edge appears in both tiles' reports with the same box, so
# it is counted once.
markers = []
seen = set()
reports = sorted(glob.glob(os.path.join(folder, "tile_*.rpt")))
if not reports:
    sys.exit(f"route check classes: no tile reports in {folder}")
for report in reports:
    lines = open(report).read().splitlines()
    if len(lines) % 3 != 0:
        sys.exit(f"route check classes: {report} is not in three-line records")
    for index in range(0, len(lines), 3):
        rule = lines[index].split(":", 1)[1].strip()
        sources = tuple(lines[index + 1].split()[1:])
        found = re.search(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", lines[index + 2])
        if not lines[index].startswith("violation type:") or not found:
            sys.exit(f"route check classes: unexpected record at {report}:{index + 1}")
        box = tuple(round(float(value) * 1000) for value in found.groups()[:4])
        key = (rule, sources, box, found.group(5))
        if key not in seen:
            seen.add(key)
            markers.append(key)
print(f"route check classes: {len(markers)} pairs from {len(reports)} tile reports")

# Load the block
db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
tech = db.getTech()


# Name the kind of each source
# A clock net is a net of the clock tree or one that feeds a clock pin.
def source_kind(source):
    kind, _, name = source.partition(":")
    if kind != "net":
        return kind
    net = block.findNet(name)
    if net is None:
        sys.exit(f"route check classes: no net {name}")
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        return "power"
    if net.getSigType() == "CLOCK":
        return "clock"
    for iterm in net.getITerms():
        if iterm.isInputSignal() and iterm.getMTerm().getSigType() == "CLOCK":
            return "clock"
    return "signal"


# Collect fixed shapes by layer
# Cell and macro pins, obstructions and the power grid's special wires are
# the shapes that a routed net can meet besides other routed nets.
bucket_size = 2000
fixed = collections.defaultdict(list)


def add_fixed(layer, rect, label):
    for column in range(rect[0] // bucket_size, rect[2] // bucket_size + 1):
        for row in range(rect[1] // bucket_size, rect[3] // bucket_size + 1):
            fixed[(layer, column, row)].append((rect, label))


def placed_rect(transform, box):
    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
    for corner in corners:
        transform.apply(corner)
    xs = sorted(corner.x() for corner in corners)
    ys = sorted(corner.y() for corner in corners)
    return (xs[0], ys[0], xs[1], ys[1])


for inst in block.getInsts():
    label = "macro" if inst.getMaster().isBlock() else "cell"
    for iterm in inst.getITerms():
        for layer, rect in iterm.getGeometries():
            # Release the proxy to the pin box without the wrapper's leak warning
            rect.thisown = False
            if layer.getType() == "ROUTING" and layer.getName() != "M1":
                add_fixed(layer.getName(), (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()), f"{label} pin")
    transform = inst.getTransform()
    for box in inst.getMaster().getObstructions():
        layer = box.getTechLayer()
        if layer is not None and layer.getType() == "ROUTING" and layer.getName() != "M1":
            add_fixed(layer.getName(), placed_rect(transform, box), f"{label} obs")
for net in block.getNets():
    for swire in net.getSWires():
        for box in swire.getWires():
            if not box.isVia():
                add_fixed(box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()), "power")


def fixed_near(layer, box, margin):
    x_min, y_min, x_max, y_max = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
    labels = set()
    for column in range(x_min // bucket_size, x_max // bucket_size + 1):
        for row in range(y_min // bucket_size, y_max // bucket_size + 1):
            for rect, label in fixed.get((layer, column, row), []):
                if rect[0] <= x_max and rect[2] >= x_min and rect[1] <= y_max and rect[3] >= y_min:
                    labels.add(label)
    return sorted(labels)


# Measure the distance to the checker's worker edges
# The checker splits the die into workers of 7 by 7 routing cells, and the
# distance from a pair to the nearest worker edge is kept for each pair.
grid = block.getGCellGrid()
step_x = grid.getGridX()[1] - grid.getGridX()[0]
step_y = grid.getGridY()[1] - grid.getGridY()[0]
worker_x = 7 * step_x
worker_y = 7 * step_y


def edge_distance(low, high, origin, pitch):
    nearest = origin + round(((low + high) / 2 - origin) / pitch) * pitch
    if low <= nearest <= high:
        return 0
    return min(abs(low - nearest), abs(high - nearest))


# Write one row per pair
rows = []
for rule, sources, box, layer in markers:
    kinds = [source_kind(source) for source in sources]
    spacing = tech.findLayer(layer).getSpacing()
    near = fixed_near(layer, box, spacing)
    distance = min(edge_distance(box[0], box[2], grid.getGridX()[0], worker_x),
                   edge_distance(box[1], box[3], grid.getGridY()[0], worker_y))
    rows.append((rule, layer, len(sources), "+".join(sorted(kinds)), " ".join(sources),
                 *box, ",".join(near) or "-", distance))
with open(table, "w") as output:
    output.write("rule\tlayer\tsources\tkinds\tnets\tx_min\ty_min\tx_max\ty_max\tfixed\tworker_edge\n")
    for row in rows:
        output.write("\t".join(str(value) for value in row) + "\n")
print(f"route check classes: wrote {table}")

# Report the counts
counts = collections.Counter((row[0], row[1], row[2], row[3]) for row in rows)
print(f"{'rule':24} {'layer':5} {'nets':4} {'kinds':14} pairs")
for (rule, layer, sources, kinds), count in sorted(counts.items()):
    print(f"{rule:24} {layer:5} {sources:<4} {kinds:14} {count}")
near_fixed = collections.Counter(row[9] for row in rows)
print("route check classes: fixed shapes within spacing:", dict(near_fixed))
print(f"route check classes: worker edge {worker_x} by {worker_y} dbu, farthest pair {max(row[10] for row in rows)} dbu from one")
