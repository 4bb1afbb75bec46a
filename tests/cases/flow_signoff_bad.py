#!/usr/bin/env python3
# Flow against sign-off fault: a sign-off report whose fast shift-mode hold slack is 10 ps lower
import json
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
with open(source) as file:
    report = json.load(file)
changed = 0
for item in report["checks"]["slack"]["items"]:
    if item["name"].startswith("hold/shift/fast"):
        value = float(re.match(r"\s*(-?[0-9.]+(?:e-?\d+)?)", item["text"]).group(1))
        item["text"] = re.sub(r"^\s*-?[0-9.]+(?:e-?\d+)?", f"{value - 0.010:.5f}", item["text"])
        changed += 1
if changed != 1:
    print(f"flow_signoff_bad: found {changed} fast shift-mode hold items, not 1")
    sys.exit(1)
os.makedirs(os.path.dirname(target), exist_ok=True)
with open(target, "w") as file:
    json.dump(report, file)
print(f"flow_signoff_bad: lowered the fast shift-mode hold slack by 10 ps in {target}")
