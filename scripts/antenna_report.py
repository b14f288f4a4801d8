# Strict antenna report

import argparse
import os
import re
import sys

# The geometry module must be loaded before report values can return shapes
import klayout.db  # noqa: F401
import klayout.rdb as krdb

# A ratio up to 1.1 times its limit (220 against the metal limit of 200) may
# stand. The via limit of 20 gets the same factor, so 22.
STANDING_FACTOR = 1.1

# Cumulative categories and the values that hold their ratios
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_TAGS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_TAGS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RATIO_TAGS = {}
for rule, layers, tags in (("b", METALS, METAL_TAGS), ("e", METALS, METAL_TAGS),
                           ("d", VIAS, VIA_TAGS), ("f", VIAS, VIA_TAGS)):
    for layer, tag in zip(layers, tags):
        RATIO_TAGS[f"Ant.{rule}_{layer}"] = tag
OTHER_CATEGORIES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]


def fail(message):
    print(f"FAIL antenna: {message}")
    sys.exit(1)


def geometry_box(value):
    for test, read in ((value.is_polygon, value.polygon), (value.is_box, value.box),
                       (value.is_path, value.path), (value.is_edge, value.edge),
                       (value.is_edge_pair, value.edge_pair), (value.is_text, value.text)):
        if test():
            return read().bbox()
    return None


def placements(database, cell_id, top_id, depth=0):
    if cell_id == top_id:
        return [None]
    if depth > 50:
        return []
    found = []
    for reference in database.cell_by_id(cell_id).each_reference():
        for above in placements(database, reference.parent_cell_id, top_id, depth + 1):
            found.append(reference.trans if above is None else above * reference.trans)
    return found


def value_text(database, value):
    return f"[{database.tag_name(value.tag_id)}] {value}" if value.tag_id else str(value)


def judge(database, categories, top_id, item):
    category = database.category_by_id(item.category_id()).name()
    boxes = []
    ratios = {}
    strange = False
    for value in item.each_value():
        box = geometry_box(value)
        if box is not None:
            boxes.append(box)
        elif value.is_float() and value.tag_id:
            ratios[database.tag_name(value.tag_id)] = value.float()
        else:
            strange = True
    where = []
    for trans in placements(database, item.cell_id(), top_id):
        for box in boxes:
            center = box.center() if trans is None else trans * box.center()
            where.append(f"({center.x:.3f}, {center.y:.3f})")
    location = "at " + " ".join(where) + " um" if where else "at no location"
    values = "; ".join(value_text(database, value) for value in item.each_value())

    # Hold a ratio category to its limit
    limit = re.search(r"= *([0-9.]+?)\.?$", categories[category].description)
    if category in RATIO_TAGS:
        tag = RATIO_TAGS[category]
        if tag not in ratios or not where or strange or not limit:
            print(f"FAIL unparsed {category} marker {location}, values: {values}")
            return category, "unparsed"
        ratio = ratios[tag]
        allowed = STANDING_FACTOR * float(limit.group(1))
        if ratio > allowed:
            print(f"FAIL {category} ratio {ratio:.1f} over {allowed:.0f} {location}")
            return category, "over"
        print(f"STANDING {category} ratio {ratio:.1f} (limit {float(limit.group(1)):.0f}, "
              f"up to {allowed:.0f} may stand) {location}")
        return category, "standing"

    # Fail every marker of any other category
    if not where or strange:
        print(f"FAIL unparsed {category} marker {location}, values: {values}")
        return category, "unparsed"
    figures = ", ".join(f"{name} {figure:.3g}" for name, figure in sorted(ratios.items()))
    print(f"FAIL {category} marker {location}" + (f" ({figures})" if figures else ""))
    return category, "other"


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--top", default="nurbs_chip")
args = parser.parse_args()

# Read the report
if not os.path.isfile(args.report):
    fail(f"no report at {args.report}")
try:
    raw_items = open(args.report, errors="replace").read().count("<item>")
    database = krdb.ReportDatabase("")
    database.load(args.report)
except Exception as error:
    fail(f"report {args.report} unreadable ({error})")
if database.top_cell_name != args.top:
    fail(f"report is for top cell {database.top_cell_name!r}, not {args.top!r}")
if database.num_items() != raw_items:
    fail(f"report holds {raw_items} items, of which {database.num_items()} were read")
top = next((cell for cell in database.each_cell() if cell.name() == args.top), None)
top_id = top.rdb_id() if top else None
categories = {category.name(): category for category in database.each_category()}
print(f"Report {args.report}: top cell {args.top}, {len(categories)} categories, {raw_items} markers")

# Require every category, so that a deck cut short never passes
missing = [name for name in list(RATIO_TAGS) + OTHER_CATEGORIES if name not in categories]
if missing:
    fail(f"categories missing from the report: {', '.join(missing)}")

# Judge each marker
verdicts = {"over": 0, "standing": 0, "other": 0, "unparsed": 0}
counts = {}
for item in database.each_item():
    try:
        category, verdict = judge(database, categories, top_id, item)
    except Exception as error:
        category, verdict = "unknown", "unparsed"
        print(f"FAIL unparsed marker ({error})")
    counts[category] = counts.get(category, 0) + 1
    verdicts[verdict] += 1

# Sum up
if counts:
    print("Markers by category: " + ", ".join(f"{name} {count}" for name, count in counts.items()))
summary = f"{verdicts['over']} markers over {STANDING_FACTOR} times their limit, " \
          f"{verdicts['other']} in other categories, {verdicts['unparsed']} unparsed, " \
          f"{verdicts['standing']} standing"
if verdicts["over"] or verdicts["other"] or verdicts["unparsed"]:
    fail(summary)
print(f"PASS antenna: {summary}")
