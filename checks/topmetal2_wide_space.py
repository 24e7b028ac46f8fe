#!/usr/bin/env python3
# TopMetal2 space beside wide lines (the kit's rule TM2.bR)
#
# The kit's design rules ask for 5.0 um of space between TopMetal2 lines where
# at least one of them is wider than 5.0 um and they run side by side for more
# than 50.0 um. The kit's DRC deck checks this rule with shielding, and so
# passes two wide lines side by side whose facing edges are also edges of
# their wide parts, such as two 10 um lines 2.0 um apart (the first case of
# --self-test). This check applies the rule as the design rules state it,
# without shielding.
#
# The wide part of TopMetal2 is what survives shrinking and growing by half the
# width limit, away from inductor areas, as in the kit's deck. Every edge of
# TopMetal2 that faces an edge of the wide part closer than the space, over a
# projection of more than the run, is a fault; a pair found from both sides
# counts once.
#
# --self-test checks small layouts with known answers and fails if any answer
# differs.

import argparse
import sys

import klayout.db as db

TOPMETAL2 = (134, 0)
INDUCTOR = (27, 0)
WIDTH_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0

results = []


def check(name, good, detail):
    results.append(bool(good))
    print("%s %s: %s" % ("pass" if good else "FAIL", name, detail), flush=True)


def finish():
    passed = results.count(True)
    failed = results.count(False)
    print("%d passed, %d failed" % (passed, failed))
    sys.exit(1 if failed or not results else 0)


def faults(topmetal2, inductor, dbu):
    """Edge pairs that break the rule, each pair once, as (box in um, space um, run um)"""
    half_width = int(round(WIDTH_UM / 2 / dbu))
    wide = (topmetal2 - inductor).sized(-half_width).sized(half_width)
    pairs = topmetal2.separation_check(
        wide, int(round(SPACE_UM / dbu)), False, db.Metrics.Euclidian, None,
        int(round(RUN_UM / dbu)) + 1, None, False)
    found = {}
    for pair in pairs.each():
        key = frozenset(((pair.first.p1.x, pair.first.p1.y, pair.first.p2.x, pair.first.p2.y),
                         (pair.second.p1.x, pair.second.p1.y, pair.second.p2.x, pair.second.p2.y)))
        key = frozenset(tuple(sorted([edge[:2], edge[2:]])) for edge in key)
        if key in found:
            continue
        box = pair.bbox()
        first = pair.first
        second = pair.second
        space = pair.distance() * dbu
        # Projection of the shorter edge onto the longer
        long_edge, short_edge = (first, second) if first.length() >= second.length() else (second, first)
        direction = db.DVector(long_edge.d().x, long_edge.d().y) * (1.0 / long_edge.length())
        ends = [((point.x - long_edge.p1.x) * direction.x + (point.y - long_edge.p1.y) * direction.y)
                for point in (short_edge.p1, short_edge.p2)]
        low = max(min(ends), 0)
        high = min(max(ends), long_edge.length())
        found[key] = (db.DBox(box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu),
                      space, max(high - low, 0) * dbu)
    return list(found.values())


def report(label, found, limit=20):
    for box, space, run in sorted(found, key=lambda item: (item[0].center().x, item[0].center().y))[:limit]:
        center = box.center()
        print("  %s: space %.3f um over %.1f um at (%.2f, %.2f)" % (label, space, run, center.x, center.y))
    if len(found) > limit:
        print("  %s: %d more" % (label, len(found) - limit))


def self_test():
    dbu = 0.001

    def region(boxes):
        result = db.Region()
        for box in boxes:
            result.insert(db.Box(*(int(round(value / dbu)) for value in box)))
        return result

    # name, TopMetal2 boxes, inductor boxes, faults expected
    cases = [
        ("10 um lines 2.0 um apart over 100 um", [(0, 0, 10, 100), (12, 0, 22, 100)], [], 1),
        ("10 um lines 5.0 um apart over 100 um", [(0, 0, 10, 100), (15, 0, 25, 100)], [], 0),
        ("10 um lines 2.0 um apart over 40 um", [(0, 0, 10, 40), (12, 0, 22, 40)], [], 0),
        ("4 um lines 2.0 um apart over 100 um", [(0, 0, 4, 100), (6, 0, 10, 100)], [], 0),
        ("10 um and 2.2 um lines 3.0 um apart over 100 um", [(0, 0, 10, 100), (13, 0, 15.2, 100)], [], 1),
        ("10 um lines 2.0 um apart, a 2.2 um stub on the far side",
         [(0, 0, 10, 100), (12, 0, 22, 100), (22, 40, 60, 42.2)], [], 1),
        ("10 um lines 2.0 um apart inside an inductor area",
         [(0, 0, 10, 100), (12, 0, 22, 100)], [(-5, -5, 27, 105)], 0),
        ("10 um block 3.0 um inside the corner of an L-shaped 10 um line, 67 um along each arm",
         [(0, 0, 10, 100), (0, 100, 80, 110), (13, 30, 80, 97)], [], 2),
    ]
    for name, boxes, inductor_boxes, expected in cases:
        found = faults(region(boxes), region(inductor_boxes), dbu)
        check("self-test " + name, len(found) == expected, "%d found, %d expected" % (len(found), expected))
        report("self-test", found)


def layout_check(path, top_name):
    print("topmetal2 wide space: %s, top cell %s" % (path, top_name), flush=True)
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    layer_map = db.LayerMap()
    layer_map.map(db.LayerInfo(*TOPMETAL2), 0)
    layer_map.map(db.LayerInfo(*INDUCTOR), 1)
    options.set_layer_map(layer_map, False)
    try:
        layout.read(path, options)
    except Exception as error:
        check("layout read", False, str(error))
        finish()
    top = layout.cell(top_name)
    if top is None:
        check("top cell", False, "no cell %s in %s" % (top_name, path))
        finish()
    topmetal2_layer = layout.find_layer(db.LayerInfo(*TOPMETAL2))
    if topmetal2_layer is None:
        check("TopMetal2 shapes", False, "no layer %d/%d in %s" % (TOPMETAL2 + (path,)))
        finish()
    topmetal2 = db.Region(top.begin_shapes_rec(topmetal2_layer))
    inductor_layer = layout.find_layer(db.LayerInfo(*INDUCTOR))
    inductor = db.Region(top.begin_shapes_rec(inductor_layer)) if inductor_layer is not None else db.Region()
    topmetal2.merge()
    if topmetal2.is_empty():
        check("TopMetal2 shapes", False, "none under %s" % top_name)
        finish()
    check("TopMetal2 shapes", True, "%d merged polygons, %d inductor shapes" % (topmetal2.count(), inductor.count()))
    found = faults(topmetal2, inductor, layout.dbu)
    check("TM2.bR", not found,
          "%d places with less than %.1f um beside a line wider than %.1f um over more than %.1f um"
          % (len(found), SPACE_UM, WIDTH_UM, RUN_UM))
    report("TM2.bR", found)


parser = argparse.ArgumentParser(description="TopMetal2 space beside lines wider than 5 um (TM2.bR)")
parser.add_argument("gds", nargs="?", default="build/flow/final.gds")
parser.add_argument("--top", default="bushlark")
parser.add_argument("--self-test", action="store_true", help="check small layouts with known answers")
args = parser.parse_args()

if args.self_test:
    self_test()
else:
    layout_check(args.gds, args.top)
finish()
