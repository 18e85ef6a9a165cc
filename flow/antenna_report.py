#!/usr/bin/env python3
# ============================================================================
# antenna_report.py - verdict of the strict antenna deck (antenna_strict.sh)
# ============================================================================
#
# Reads the deck's report database and writes one row for each marked gate:
# rule, gate centre (um), the rule's cumulative ratio, and the per-layer
# ratios that are not zero. Every category of the deck must be in the
# report, or the run is taken as unfinished. Exit status: 0 when no gate is
# marked, 1 when one is, 2 when the report is missing or cannot be read.
#
# Usage: antenna_report.py LYRDB MARKERS_TSV

import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
        "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
        "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
        "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
        "TopVia2": "sum_v1_tv2"}
CATEGORIES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
              + ["Ant.%s_%s" % (rule, metal) for metal in METALS for rule in "be"]
              + ["Ant.%s_%s" % (rule, via) for via in VIAS for rule in "df"])


def fail(message):
    print("antenna_report: ERROR %s" % message)
    sys.exit(2)


def main():
    if len(sys.argv) != 3:
        fail("usage: antenna_report.py LYRDB MARKERS_TSV")
    try:
        root = ElementTree.parse(sys.argv[1]).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail("cannot read %s: %s" % (sys.argv[1], error))

    names = {node.text for node in root.findall("./categories/category/name")}
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail("the report lacks %d of the deck's categories, first %s: the deck did not finish"
             % (len(missing), missing[0]))

    rows = []
    for item in root.findall("./items/item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in CATEGORIES:
            fail("marker of unknown category %r" % category)
        centre = None
        ratios = {}
        for value in item.findall("./values/value"):
            text = value.text or ""
            shape = re.match(r"(polygon|box): \((.*)\)$", text)
            prop = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if shape:
                points = [tuple(float(c) for c in p.split(",")) for p in re.split(r"[;]", shape.group(2).replace(")", "").replace("(", ""))]
                xs = [p[0] for p in points]
                ys = [p[1] for p in points]
                centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif prop:
                ratios[prop.group(1)] = float(prop.group(2))
            else:
                fail("unparsed value %r in a %s marker" % (text, category))
        if centre is None:
            fail("a %s marker without a shape" % category)
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = ratios.get(SUMS.get(layer, ""), float("nan"))
        layers = " ".join("%s=%.1f" % (key, val) for key, val in sorted(ratios.items())
                          if val and key.endswith("_ratio"))
        rows.append((category, centre[0], centre[1], ratio, layers))

    with open(sys.argv[2], "w") as out:
        out.write("rule\tx\ty\tratio\tlayers\n")
        for row in rows:
            out.write("%s\t%.3f\t%.3f\t%.1f\t%s\n" % row)

    gates = {(round(r[1], 3), round(r[2], 3)) for r in rows}
    if rows:
        worst = max(rows, key=lambda r: r[3] if r[3] == r[3] else 0)
        print("antenna_report: FAIL %d markers on %d gates, worst %s %.1f at (%.3f, %.3f)"
              % (len(rows), len(gates), worst[0], worst[3], worst[1], worst[2]))
        sys.exit(1)
    print("antenna_report: PASS, no gate marked in %d categories" % len(names))


if __name__ == "__main__":
    main()
