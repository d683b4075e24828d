#!/usr/bin/env python3
"""Lists what a signoff run failed, one line per failed item, keyed as signoff/pending keys them.

Usage: scripts/signoff_misses.py [build/signoff/komarom_bank/report.json]

It prints the report's own text for each item and judges nothing itself: the lines are the raw
material for the pending rows, whose causes are written by hand.
"""
import json
import sys

path = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/komarom_bank/report.json"
with open(path) as f:
    report = json.load(f)

name = report["name"]
print(f"# {path}: {report['verdict']}")
for check, body in report["checks"].items():
    if body["status"] == "pass":
        continue
    failed = [item for item in body.get("items", []) if item["status"] != "pass"]
    if not failed:
        print(f"{name}:{check}  [{body['status']}] {'; '.join(body.get('notes', []))}")
    for item in failed:
        print(f"{name}:{check}:{item['name']}  [{item['status']}] {item['text']}")
for check in report.get("not_run", []):
    print(f"{name}:{check}  [not run]")
