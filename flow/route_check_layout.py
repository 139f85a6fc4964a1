# Layout verdicts, deck windows and picture of runs route-check-01

import collections
import os
import re
import subprocess
import sys

import klayout.db as db
import klayout.lay as lay

table = os.environ["TRENC_CHECK_TABLE"]
gds = os.environ["TRENC_CHECK_GDS"]
deck = os.environ["TRENC_CHECK_DECK"]
folder = os.environ["TRENC_CHECK_FOLDER"]
os.makedirs(folder, exist_ok=True)

# Tech LEF rules checked on the layout's own shapes (nm)
# EOLKEEPOUT: end-of-line width, backward, side and forward extension, with
# CORNERONLY, as the database holds them on its 1 nm grid. The LEF's side
# extensions of 12.5, 24.25 and 32.25 nm become 13, 24 and 32 nm there, and
# the LEF's own values are checked as well, since 24.25 and 32.25 nm reach
# 0.25 nm into the next track. CORNERSPACING: convex corner to a diagonal
# neighbour.
keep_out = {"M2": (25, 0, 13, 31), "M3": (25, 0, 13, 31), "M4": (25, 48, 24, 48),
            "M5": (25, 48, 24, 48), "M6": (50, 48, 32, 48)}
keep_out_lef = {"M2": (25, 0, 12.5, 31), "M3": (25, 0, 12.5, 31), "M4": (25, 48, 24.25, 48),
                "M5": (25, 48, 24.25, 48), "M6": (50, 48, 32.25, 48)}
corner_spacing = {"M2": 20, "M3": 20, "M4": 40, "M5": 40, "M6": 40}
gds_layers = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0), "M6": (60, 0), "M7": (70, 0)}

# Read the pairs
pairs = []
with open(table) as rows:
    header = rows.readline().rstrip("\n").split("\t")
    for line in rows:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        for key in ("sources", "x_min", "y_min", "x_max", "y_max"):
            row[key] = int(row[key])
        pairs.append(row)
print(f"route check layout: {len(pairs)} pairs from {table}")

# Read the layout
layout = db.Layout()
layout.read(gds)
top = layout.top_cell()
nm = layout.dbu * 1000


def to_dbu(value_nm):
    return int(round(value_nm / nm))


def pair_box(pair):
    return db.Box(to_dbu(pair["x_min"]), to_dbu(pair["y_min"]), to_dbu(pair["x_max"]), to_dbu(pair["y_max"]))


def metal(layer, box, margin_nm):
    index = layout.find_layer(*gds_layers[layer])
    area = box.enlarged(to_dbu(margin_nm), to_dbu(margin_nm))
    return list(db.Region(top.begin_shapes_rec_touching(index, area)).merged().each())


def convex_corners(polygon):
    points = list(polygon.each_point_hull())
    corners = []
    for index, point in enumerate(points):
        before = points[index - 1]
        after = points[(index + 1) % len(points)]
        # The hull runs clockwise, so a right turn is a convex corner
        if (point.x - before.x) * (after.y - point.y) - (point.y - before.y) * (after.x - point.x) < 0:
            corners.append(point)
    return points, corners


# Find an end of line with another shape's corner in its keep-out area
def keep_out_hits(layer, polygons, rules):
    eol_width, backward, side, forward = (to_dbu(value) for value in rules[layer])
    hits = []
    for index, polygon in enumerate(polygons):
        points, corners = convex_corners(polygon)
        convex = {(point.x, point.y) for point in corners}
        for position, start in enumerate(points):
            end = points[(position + 1) % len(points)]
            if (start.x, start.y) not in convex or (end.x, end.y) not in convex:
                continue
            if abs(start.x - end.x) + abs(start.y - end.y) >= eol_width:
                continue
            normal_x = (start.y - end.y) // max(1, abs(start.y - end.y))
            normal_y = (end.x - start.x) // max(1, abs(end.x - start.x))
            middle = db.Point((start.x + end.x) // 2 + normal_x, (start.y + end.y) // 2 + normal_y)
            if polygon.inside(middle):
                normal_x, normal_y = -normal_x, -normal_y
            x_low, x_high = sorted((start.x, end.x))
            y_low, y_high = sorted((start.y, end.y))
            if normal_x:
                reach = (x_low - forward, x_low + backward) if normal_x < 0 else (x_low - backward, x_low + forward)
                area = (reach[0], y_low - side, reach[1], y_high + side)
            else:
                reach = (y_low - forward, y_low + backward) if normal_y < 0 else (y_low - backward, y_low + forward)
                area = (x_low - side, reach[0], x_high + side, reach[1])
            for other_index, other in enumerate(polygons):
                if other_index == index:
                    continue
                for corner in convex_corners(other)[1]:
                    if area[0] < corner.x < area[2] and area[1] < corner.y < area[3]:
                        hits.append(((start.x * nm, start.y * nm), (end.x * nm, end.y * nm), (corner.x * nm, corner.y * nm)))
    return hits


# Find a convex corner with a neighbour wholly diagonal to it and too close
def corner_hits(layer, polygons, box):
    spacing = to_dbu(corner_spacing[layer])
    hits = []
    for index, polygon in enumerate(polygons):
        for corner in convex_corners(polygon)[1]:
            if not box.enlarged(spacing, spacing).contains(corner):
                continue
            inward = next((x, y) for x in (-1, 1) for y in (-1, 1) if polygon.inside(db.Point(corner.x + x, corner.y + y)))
            for other_index, other in enumerate(polygons):
                if other_index == index:
                    continue
                near = db.Region(other) & db.Region(db.Box(corner.x - spacing, corner.y - spacing, corner.x + spacing, corner.y + spacing))
                for piece in near.each():
                    bounds = piece.bbox()
                    dx = corner.x - bounds.right if inward[0] > 0 else bounds.left - corner.x
                    dy = corner.y - bounds.top if inward[1] > 0 else bounds.bottom - corner.y
                    if dx > 0 and dy > 0 and max(dx, dy) < spacing:
                        hits.append(((corner.x * nm, corner.y * nm), (dx * nm, dy * nm)))
    return hits


# Judge each pair on the layout
# A box that lies on merged metal marks a gap or edge that the layout does
# not have. Elsewhere the tech LEF's keep-out and corner rules are checked on
# the merged shapes around the box, whatever rule the checker named.
verdicts = collections.Counter()
broken = []
for pair in pairs:
    box = pair_box(pair)
    polygons = metal(pair["layer"], box, 200)
    if box.area() > 0:
        on_metal = (db.Region(polygons) & db.Region(box)).area() == box.area()
    else:
        on_metal = any(polygon.inside(box.center()) for polygon in polygons)
    if on_metal:
        pair["layout"] = "on metal"
    elif pair["layer"] not in keep_out:
        pair["layout"] = "not judged"
    else:
        touching = [polygon for polygon in polygons if polygon.bbox().enlarged(to_dbu(60), to_dbu(60)).overlaps(box.enlarged(1, 1))]
        hits = keep_out_hits(pair["layer"], touching, keep_out) + corner_hits(pair["layer"], touching, box)
        pair["layout"] = "rule broken" if hits else "rules met"
        if not hits:
            hits = keep_out_hits(pair["layer"], touching, keep_out_lef)
            if hits:
                pair["layout"] = "LEF value"
        if hits:
            broken.append((pair, hits[0]))
    verdicts[(pair["rule"], pair["sources"], pair["layout"])] += 1
print(f"{'rule':24} {'nets':4} {'layout':12} pairs")
for (rule, sources, verdict), count in sorted(verdicts.items()):
    print(f"{rule:24} {sources:<4} {verdict:12} {count}")
for pair, hit in broken:
    print(f"route check layout: {pair['rule']} {pair['layer']} {pair['nets']} at "
          f"({pair['x_min'] / 1000:.3f}, {pair['y_min'] / 1000:.3f}) {pair['layout']}: {hit}")


# Run the kit's deck on one GDS and return its markers
def run_deck(name, gds_file):
    report = os.path.join(folder, f"{name}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    result = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"in_gds={gds_file}", "-rd", f"report_file={report}"],
                            capture_output=True, text=True)
    with open(os.path.join(folder, f"{name}.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or not os.path.exists(report):
        sys.exit(f"route check layout: the deck failed on {gds_file}, see {name}.log")
    text = open(report).read()
    markers = []
    for category, values in re.findall(r"<category>'([^<]*)'</category>.*?<values>(.*?)</values>", text, re.S):
        numbers = [float(value) for value in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", re.sub(r"<[^>]*>", " ", values))]
        xs, ys = numbers[0::2], numbers[1::2]
        markers.append((category.strip(), db.DBox(min(xs), min(ys), max(xs), max(ys))))
    return markers


# Check the deck on M2 wires 10 nm apart
# The deck must report the diagonal pair, or its results on the windows mean
# nothing. The parallel and the end-to-end pair show what it cannot see.
samples = {"parallel": [(0, 0, 1.0, 0.018), (0, 0.028, 1.0, 0.046)],
           "end_to_end": [(0, 0, 1.0, 0.018), (1.010, 0, 2.0, 0.018)],
           "diagonal": [(0, 0, 1.0, 0.018), (1.010, 0.028, 2.0, 0.046)]}
for sample_name, boxes in samples.items():
    sample = db.Layout()
    sample.dbu = layout.dbu
    sample_top = sample.create_cell(sample_name)
    sample_layer = sample.layer(20, 0)
    for sample_box in boxes:
        sample_top.shapes(sample_layer).insert(db.DBox(*sample_box))
    sample_file = os.path.join(folder, f"sample_{sample_name}.gds")
    sample.write(sample_file)
    sample_rules = sorted({rule for rule, _ in run_deck(f"sample_{sample_name}", sample_file) if rule.startswith("M2.")})
    print(f"route check layout: M2 wires 10 nm apart, {sample_name}: deck reports {', '.join(sample_rules) or 'nothing'}")
    if sample_name == "diagonal" and "M2.S.6" not in sample_rules:
        sys.exit("route check layout: the deck missed the diagonal M2 pair 10 nm apart")

# Pick windows
# Each pair that breaks a rule on the layout gets a window, and so does each
# class of pair that no window holds yet, at the place where that class is
# densest. TRENC_CHECK_WINDOWS adds windows of its own (um, separated by ";").
window_size = 3000
windows = []
for text in os.environ.get("TRENC_CHECK_WINDOWS", "").split(";"):
    if text.strip():
        windows.append(tuple(int(round(float(value) * 1000)) for value in text.split()))


def window_holds(window, pair):
    return window[0] <= pair["x_min"] and pair["x_max"] <= window[2] and window[1] <= pair["y_min"] and pair["y_max"] <= window[3]


def window_around(pair):
    centre_x = (pair["x_min"] + pair["x_max"]) // 2
    centre_y = (pair["y_min"] + pair["y_max"]) // 2
    return (centre_x - window_size // 2, centre_y - window_size // 2, centre_x + window_size // 2, centre_y + window_size // 2)


for pair, _ in broken:
    if not any(window_holds(window, pair) for window in windows):
        windows.append(window_around(pair))
for rule, sources in sorted({(pair["rule"], pair["sources"]) for pair in pairs}):
    members = [pair for pair in pairs if pair["rule"] == rule and pair["sources"] == sources]
    if any(window_holds(window, pair) for window in windows for pair in members):
        continue
    windows.append(max((window_around(pair) for pair in members),
                       key=lambda window: sum(window_holds(window, pair) for pair in pairs)))

# Run the deck on each window
# Shapes cut at a window's border and the front-end layers give markers of
# their own, so only metal and via rules from M2 up count, away from the
# border. A pair matches a deck marker of its own layer within 50 nm of its
# box.
metal_rule = re.compile(r"^(M[2-7]|V[1-6])\.")
border = 0.2
held_total = collections.Counter()
matched_total = collections.Counter()
unmatched_markers = collections.Counter()
for number, window in enumerate(windows):
    name = f"window_{number}"
    box = db.DBox(window[0] / 1000, window[1] / 1000, window[2] / 1000, window[3] / 1000)
    clipped = layout.clip(top.cell_index(), box)
    layout.cell(clipped).name = name
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    window_file = os.path.join(folder, f"{name}.gds")
    layout.write(window_file, options)
    inner = box.enlarged(-border, -border)
    markers = [(rule, marker.enlarged(0.05, 0.05)) for rule, marker in run_deck(name, window_file)
               if metal_rule.match(rule) and inner.contains(marker.center())]
    held = [pair for pair in pairs if window_holds(window, pair)]
    used = set()
    classes = collections.Counter()
    for pair in held:
        pair_dbox = db.DBox(pair["x_min"] / 1000, pair["y_min"] / 1000, pair["x_max"] / 1000, pair["y_max"] / 1000)
        found = [index for index, (rule, marker) in enumerate(markers)
                 if rule.startswith(pair["layer"] + ".") and (marker.overlaps(pair_dbox) or marker.contains(pair_dbox.center()))]
        used.update(found)
        pair["deck"] = ",".join(sorted({markers[index][0] for index in found})) or "-"
        key = (pair["rule"], pair["sources"], pair["layout"])
        held_total[key] += 1
        matched_total[key] += bool(found)
        classes[(key, pair["deck"])] += 1
    others = collections.Counter(rule for index, (rule, _) in enumerate(markers) if index not in used)
    unmatched_markers.update(others)
    print(f"route check layout: {name} ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}), "
          f"{len(held)} pairs, deck markers away from pairs {dict(others) or 'none'}")
    for (key, deck_rules), count in sorted(classes.items()):
        print(f"route check layout:   {count} x {key[0]} {key[1]} net(s), {key[2]}, deck {deck_rules}")

print(f"{'rule':24} {'nets':4} {'layout':12} {'in windows':10} with a deck marker")
for key in sorted(held_total):
    print(f"{key[0]:24} {key[1]:<4} {key[2]:12} {held_total[key]:<10} {matched_total[key]}")
print(f"route check layout: deck markers away from any pair in the windows: {dict(unmatched_markers) or 'none'}")

# Draw the picture
# The layout's M2 and M3 around the given box, the checker's pair boxes and
# the checker's worker edges.
if os.environ.get("TRENC_CHECK_PICTURE"):
    picture_file, *edges = os.environ["TRENC_CHECK_PICTURE"].split()
    left, bottom, right, top_edge = (float(value) for value in edges)
    view_box = db.DBox(left, bottom, right, top_edge)
    drawing = db.Layout()
    drawing.dbu = layout.dbu
    drawing_top = drawing.create_cell("picture")
    shown = []
    for number, layer in enumerate(("M2", "M3")):
        target = drawing.layer(number + 1, 0)
        source = layout.find_layer(*gds_layers[layer])
        for polygon in db.Region(top.begin_shapes_rec_touching(source, view_box.to_itype(layout.dbu))).merged().each():
            drawing_top.shapes(target).insert(polygon)
        shown.append(target)
    pair_layer = drawing.layer(3, 0)
    for pair in pairs:
        pair_dbox = db.DBox(pair["x_min"] / 1000, pair["y_min"] / 1000, pair["x_max"] / 1000, pair["y_max"] / 1000)
        if view_box.overlaps(pair_dbox):
            drawing_top.shapes(pair_layer).insert(pair_dbox.enlarged(0.001, 0.001))
    edge_layer = drawing.layer(4, 0)
    step = 3.99
    position = step * int(left / step)
    while position <= right:
        if position >= left:
            drawing_top.shapes(edge_layer).insert(db.DBox(position - 0.0005, bottom, position + 0.0005, top_edge))
        position += step
    position = step * int(bottom / step)
    while position <= top_edge:
        if position >= bottom:
            drawing_top.shapes(edge_layer).insert(db.DBox(left, position - 0.0005, right, position + 0.0005))
        position += step
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.create_layout(False)
    view.active_cellview().layout().assign(drawing)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    for layer_index, colour, pattern in ((shown[0], "#4f7fd6", 0), (shown[1], "#d6a33d", 0),
                                         (pair_layer, "#d62020", 1), (edge_layer, "#202020", 0)):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layer_index + 1}/0@1"
        properties.fill_color = int(colour[1:], 16)
        properties.frame_color = int(colour[1:], 16)
        properties.dither_pattern = pattern
        properties.width = 2 if layer_index == pair_layer else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(view_box)
    width = 900
    height = int(width * view_box.height() / view_box.width())
    view.save_image_with_options(picture_file, width, height, 0, 1, 0, db.DBox(), False)
    print(f"route check layout: wrote {picture_file} ({width} x {height})")
