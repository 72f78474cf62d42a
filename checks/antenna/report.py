"""Summarize a KLayout antenna report (lyrdb) by gate and rule.

Usage: report.py LEVEL REPORT.lyrdb SUMMARY.csv

Each item of the report is a gate region that breaks one antenna rule, with
the net's ratios as values. The summary lists each gate region once, with the
rules it breaks and its largest cumulative metal ratio, and the script exits 1
when the report lists any item. It exits 2 when the report cannot be read or
when an item has no polygon or no ratio.
"""
import csv
import re
import sys
import xml.etree.ElementTree as ElementTree

level, report, summary = sys.argv[1:4]
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    print(f"antenna: {level}: cannot read {report}: {error}")
    sys.exit(2)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None:
    print(f"antenna: {level}: {report} has no categories or no items section")
    sys.exit(2)
rules = [category.findtext("name") for category in categories]
if not any(rule.startswith("Ant.b_") for rule in rules):
    print(f"antenna: {level}: {report} has no cumulative metal rule (Ant.b_*)")
    sys.exit(2)

gates = {}
for item in items:
    rule = (item.findtext("category") or "").strip("'")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon: ")), None)
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if polygon is None or not ratios:
        print(f"antenna: {level}: unparsed item of {rule} in {report}")
        sys.exit(2)
    points = [tuple(float(number) for number in point.split(","))
              for point in polygon[len("polygon: ("):-1].split(";")]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    key = (min(xs), min(ys), max(xs), max(ys))
    cumulative = max((value for name, value in ratios.items() if name.startswith("sum_")), default=0.0)
    single = max((value for name, value in ratios.items() if name.endswith("_ratio")), default=0.0)
    entry = gates.setdefault(key, {"rules": set(), "cumulative": 0.0, "single": 0.0})
    entry["rules"].add(rule)
    entry["cumulative"] = max(entry["cumulative"], cumulative)
    entry["single"] = max(entry["single"], single)

with open(summary, "w", newline="") as handle:
    writer = csv.writer(handle)
    writer.writerow(["x0_um", "y0_um", "x1_um", "y1_um", "rules", "largest_cumulative_ratio", "largest_layer_ratio"])
    for key, entry in sorted(gates.items(), key=lambda pair: -pair[1]["cumulative"]):
        writer.writerow([*key, " ".join(sorted(entry["rules"])), f"{entry['cumulative']:.1f}", f"{entry['single']:.1f}"])
        print(f"antenna: {level}: gate at ({key[0]:.2f}, {key[1]:.2f}) um breaks {' '.join(sorted(entry['rules']))}, "
              f"cumulative ratio {entry['cumulative']:.1f}, largest layer ratio {entry['single']:.1f}")
print(f"antenna: {level}: {len(list(items))} items on {len(gates)} gate regions, {len(rules)} rules read")
if gates:
    print(f"antenna: {level}: FAIL")
    sys.exit(1)
print(f"antenna: {level}: PASS")
