#!/usr/bin/env python3
# Antenna report reader

import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

# Metal ratios up to this share of the limit may stand
METAL_MARGIN = 1.10
METAL_VALUES = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
                "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_VALUES = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def fail(text):
    print("antenna: " + text)
    print("FAIL antenna-check")
    sys.exit(1)


def main():
    report, gds, top_name, macro_name = sys.argv[1:5]

    # Macro outlines in the GDS
    layout = kdb.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        fail("no cell %s in %s" % (top_name, gds))
    macros = []
    for instance in top.each_inst():
        if instance.cell.name == macro_name:
            macros.append(instance.dbbox())
    print("antenna: %d instances of %s in %s" % (len(macros), macro_name, top_name))
    if not macros:
        fail("no macro found, so gates inside macros cannot be told apart")

    # Limits by category
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (report, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("no categories or items in %s" % report)
    limits = {}
    for category in categories:
        name = category.findtext("name")
        match = re.search(r"[:=] *([0-9]+(?:\.[0-9]+)?)\.?$", category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None
    print("antenna: %d rule categories read" % len(limits))

    # Worst ratio of each gate polygon
    gates = {}
    hard = []
    for item in items:
        category = (item.findtext("category") or "").strip("'")
        values = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            named = re.match(r"\[#(\w+)\] float: ([-0-9.e+]+)$", text)
            if named:
                values[named.group(1)] = float(named.group(2))
            elif text.startswith("polygon: "):
                polygon = text
            else:
                fail("unread value %r in %s" % (text, category))
        if polygon is None:
            fail("an item of %s has no polygon" % category)
        points = [tuple(float(c) for c in p.split(",")) for p in polygon[len("polygon: ("):-1].split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        rule, _, layer = category.partition("_")
        if rule == "Ant.b" and layer in METAL_VALUES:
            key = METAL_VALUES[layer]
            margin = METAL_MARGIN
        elif rule == "Ant.d" and layer in VIA_VALUES:
            key = VIA_VALUES[layer]
            margin = 1.0
        else:
            hard.append((category, x, y))
            continue
        if key not in values or limits.get(category) is None:
            fail("no %s value or limit for %s" % (key, category))
        ratio = values[key] / limits[category]
        worst = gates.get(polygon)
        if worst is None or ratio > worst[0]:
            gates[polygon] = (ratio, values[key], limits[category], margin, category, x, y)

    # Report inside the macros and in the logic
    failed = len(hard) > 0
    for category, x, y in hard:
        print("antenna: FAIL %s at (%.2f, %.2f)" % (category, x, y))
    inside = []
    outside = []
    for ratio, value, limit, margin, category, x, y in gates.values():
        point = kdb.DPoint(x, y)
        entry = (value, limit, margin, category, x, y)
        (inside if any(box.contains(point) for box in macros) else outside).append(entry)
    for title, entries in (("inside macros", inside), ("in the logic", outside)):
        entries.sort(key=lambda e: -e[0] / e[1])
        print("antenna: %d gate polygons over their limit %s" % (len(entries), title))
        for rank, (value, limit, margin, category, x, y) in enumerate(entries):
            over = value > limit * margin
            failed |= over
            if over or rank < 5:
                print("antenna: %s %s %.1f against %.0f at (%.2f, %.2f)%s" % (
                    "FAIL" if over else "  ", category, value, limit, x, y,
                    "" if over else ", within %.0f %%" % (margin * 100)))
    print("FAIL antenna-check" if failed else "PASS antenna-check")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
