#!/usr/bin/env python3
import json
import sys

report = json.load(open(sys.argv[1]))
diagnosis = report.get("diagnosis", {})
failing = diagnosis.get("failing", [])

# Only a sweep that decided every point and reported each one it found is
# a list of the changes.
if report.get("exit_code") not in (0, 2):
    sys.exit(f"checker ended with exit {report.get('exit_code')}: {report.get('why')}")
if diagnosis.get("unmatched"):
    sys.exit(f"registers without a partner: {len(diagnosis['unmatched'])}")
if diagnosis.get("undecided", 0) or diagnosis.get("open"):
    sys.exit(f"{diagnosis.get('undecided', 0)} points undecided")
if diagnosis.get("failing_found", 0) != len(failing):
    sys.exit(f"{diagnosis.get('failing_found')} points differ but {len(failing)} are reported")

points = set()
for item in failing:
    if item["golden"] != item["candidate"]:
        sys.exit(f"points paired under different names: {item['golden']} {item['candidate']}")
    points.add(item["candidate"])
for point in sorted(points):
    print(point)
