#!/usr/bin/env python3
"""Count the markers of each rule in KLayout DRC reports, and fail on any."""
import collections
import glob
import re
import sys

folder = sys.argv[1]
reports = sorted(glob.glob(f"{folder}/*.lyrdb"))
if not reports:
    sys.exit(f"FAIL extra drc: no report in {folder}")
rules = collections.Counter()
for report in reports:
    text = open(report).read()
    if "</report-database>" not in text:
        sys.exit(f"FAIL extra drc: {report} is cut short")
    for item in re.findall(r"<item>(.*?)</item>", text, re.S):
        category = re.search(r"<category>'?([^<']*)'?</category>", item)
        cell = re.search(r"<cell>([^<:]*)", item)
        rules[(category.group(1) if category else "unnamed", cell.group(1) if cell else "top")] += 1
for (rule, cell), count in sorted(rules.items()):
    print(f"  {rule} in {cell}: {count}")
if rules:
    sys.exit(f"FAIL extra drc: {sum(rules.values())} markers in {len(reports)} reports")
print(f"PASS extra drc: 0 markers in {len(reports)} reports")
