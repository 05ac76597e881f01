#!/usr/bin/env python3
"""Summary of an antenna report from KLayout, and its verdict.

The report is the marker database that the project's antenna deck writes
(see scripts/antenna.mk). Each marker is a gate whose cumulative ratio of
metal or via area to gate area is at or above the limit on one layer; a
gate that breaks the rule on metal2 is marked again on every layer above.
The summary gives, for each gate, the first layer at fault and its ratio,
and the count of markers by rule. The verdict line reads

    antenna: PASS <n> rules, 0 markers
    antenna: FAIL <n> rules, <m> markers on <g> gates

and the script exits with 1 on FAIL. A report that is missing, cannot be
parsed or lacks a rule that the deck runs is an error (exit 2), never a
pass.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# the deck's name for the cumulative ratio up to each layer
METAL_SUMS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
VIA_SUMS = {"Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
            "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2"}
VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


class ReportError(Exception):
    pass


def text(node, tag):
    child = node.find(tag)
    if child is None or child.text is None:
        return ""
    return child.text.strip().strip("'")


def layer_order(rule):
    name = rule.split("_", 1)[-1]
    if name in LAYERS:
        return LAYERS.index(name)
    if name in VIAS:
        return VIAS.index(name)
    return -1


def ratio_of(rule, values):
    name = rule.split("_", 1)[-1]
    key = METAL_SUMS.get(name) or VIA_SUMS.get(name)
    if key is None:
        return None
    if key not in values:
        raise ReportError("marker of %s has no value %s" % (rule, key))
    return values[key]


def read(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError("cannot read %s: %s" % (path, error))
    categories = root.find("categories")
    items = root.find("items")
    if categories is None or items is None:
        raise ReportError("%s has no categories or no items section" % path)
    rules = [text(category, "name") for category in categories.findall("category")]
    needed = ["Ant.b_" + layer for layer in LAYERS] + ["Ant.d_" + via for via in VIAS] + ["Ant.i"]
    missing = [rule for rule in needed if rule not in rules]
    if missing:
        raise ReportError("%s lacks the rules %s, so the deck did not run to its end" % (path, " ".join(missing)))
    markers = []
    for item in items.findall("item"):
        rule = text(item, "category")
        if rule not in rules:
            raise ReportError("marker of unknown rule %r" % rule)
        box = None
        values = {}
        for value in item.iter("value"):
            line = (value.text or "").strip()
            match = VALUE.match(line)
            if match:
                values[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(line)
            if match:
                points = [tuple(float(number) for number in point.split(","))
                          for point in match.group(1).split(";")]
                box = (min(x for x, _ in points), min(y for _, y in points),
                       max(x for x, _ in points), max(y for _, y in points))
                continue
            raise ReportError("unparsed value %r in a marker of %s" % (line, rule))
        if box is None:
            raise ReportError("marker of %s has no polygon" % rule)
        markers.append((rule, text(item, "cell"), box, values))
    return rules, markers


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("report", help="the marker database (.lyrdb)")
    parser.add_argument("--limit", type=int, default=40, help="gates listed at most")
    arguments = parser.parse_args()
    try:
        rules, markers = read(arguments.report)
    except ReportError as error:
        print("antenna: ERROR %s" % error)
        return 2

    counts = {}
    gates = {}
    for rule, cell, box, values in markers:
        counts[rule] = counts.get(rule, 0) + 1
        key = (cell, box)
        ratio = ratio_of(rule, values)
        first = gates.get(key)
        if first is None or (layer_order(rule) >= 0 and layer_order(rule) < layer_order(first[0])):
            gates[key] = (rule, ratio)
    for rule in sorted(counts):
        print("antenna: %-18s %d markers" % (rule, counts[rule]))
    listed = sorted(gates.items(), key=lambda entry: -(entry[1][1] or 0.0))
    for (cell, box), (rule, ratio) in listed[:arguments.limit]:
        figure = "" if ratio is None else " ratio %.1f" % ratio
        print("antenna: gate in %s at (%.3f, %.3f)-(%.3f, %.3f): first %s%s"
              % (cell, box[0], box[1], box[2], box[3], rule, figure))
    if len(listed) > arguments.limit:
        print("antenna: %d more gates not listed" % (len(listed) - arguments.limit))
    if markers:
        print("antenna: FAIL %d rules, %d markers on %d gates" % (len(rules), len(markers), len(gates)))
        return 1
    print("antenna: PASS %d rules, 0 markers" % len(rules))
    return 0


if __name__ == "__main__":
    sys.exit(main())
