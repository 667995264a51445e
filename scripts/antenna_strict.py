#!/usr/bin/env python3
"""Read the strict antenna deck's report: each gate that breaks a rule, with its worst ratio.

    python3 scripts/antenna_strict.py REPORT.lyrdb STAND [--def FINAL.def]

A cumulative metal or via ratio item (Ant.b, Ant.d) at or under STAND is listed as standing;
one above it, and an item of any other rule, fails. With a DEF, each item is named by the
instance that holds its gate.
"""
import re
import sys
import xml.etree.ElementTree as ET

FIELDS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def fail(message):
    print(f"antenna_strict: {message}")
    print("antenna_strict: FAIL")
    sys.exit(1)


def instances(def_path):
    """(name, master, x1, y1, x2, y2) of each placed component, sizes from the LEFs it names."""
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = {}
    import os
    lefs = os.environ.get("ANTENNA_LEFS", "").split()
    for lef in lefs:
        for match in re.finditer(r"MACRO (\S+)(.*?)END \1", open(lef).read(), re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    found = []
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            continue
        w, h = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x) / units, int(y) / units
        found.append((name, master, x, y, x + w, y + h))
    return found


def main():
    if len(sys.argv) < 3:
        fail("usage: antenna_strict.py REPORT STAND [--def DEF]")
    report, stand = sys.argv[1], float(sys.argv[2])
    def_path = sys.argv[sys.argv.index("--def") + 1] if "--def" in sys.argv else None
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        fail(f"report not read: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        fail("report has no categories or items section")
    names = [c.findtext("name").strip("'") for c in categories.iter("category") if c.findtext("name")]
    if not any(name.startswith("Ant.b_") for name in names):
        fail(f"no Ant.b category in the report ({len(names)} categories)")
    limits = {}
    for category in categories.iter("category"):
        name = category.findtext("name", "").strip("'")
        limit = re.search(r"= (\d+(?:\.\d+)?)\.?$", category.findtext("description", "").strip())
        if limit:
            limits[name] = float(limit.group(1))

    gates = {}
    others = []
    for item in items.iter("item"):
        category = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygon = next((v for v in values if v.startswith("polygon:")), None)
        if polygon is None:
            fail(f"an item of {category} has no polygon")
        points = [tuple(map(float, p.split(","))) for p in polygon[len("polygon: ("):-1].split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        rule = category.split("_", 1)
        if rule[0] in ("Ant.b", "Ant.d") and len(rule) == 2:
            field = FIELDS.get(rule[1])
            if field is None:
                fail(f"unknown layer in {category}")
            ratio = None
            for value in values:
                match = re.match(r"\[#(\w+)\] float: (\S+)", value)
                if match and match.group(1) == field:
                    ratio = float(match.group(2))
            if ratio is None:
                fail(f"an item of {category} has no {field}")
            key = (round(x, 3), round(y, 3))
            worst = gates.get(key)
            if worst is None or ratio > worst[0]:
                gates[key] = (ratio, category, limits.get(category))
        else:
            others.append((category, x, y))

    located = instances(def_path) if def_path else []

    def where(x, y):
        for name, master, x1, y1, x2, y2 in located:
            if x1 <= x <= x2 and y1 <= y <= y2:
                return f" in {name} ({master})"
        return ""

    over = 0
    for (x, y), (ratio, category, limit) in sorted(gates.items(), key=lambda g: -g[1][0]):
        verdict = "stands" if ratio <= stand else "FAILS"
        over += ratio > stand
        print(f"antenna_strict: {category}: ratio {ratio:.1f} against {limit} at ({x:.2f}, {y:.2f}){where(x, y)}: {verdict}")
    for category, x, y in others:
        print(f"antenna_strict: {category} at ({x:.2f}, {y:.2f}){where(x, y)}: FAILS")
    print(f"antenna_strict: {len(gates)} gates over a cumulative limit, {over} of them above {stand:g};"
          f" {len(others)} items of other rules")
    if over or others:
        print("ANTENNA STRICT FAIL")
        print("antenna_strict: FAIL")
        sys.exit(1)
    print("antenna_strict: PASS")


main()
