#!/usr/bin/env python3
# Parasitics with one net left out
import re
import sys

source, target, net = sys.argv[1], sys.argv[2], sys.argv[3]
with open(source) as file:
    text = file.read()

# Find the net's index in the name map, comparing names without escapes
index = None
for match in re.finditer(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], flags=re.M):
    if match.group(2).replace("\\", "") == net.replace("\\", ""):
        index = match.group(1)
        break
if index is None:
    sys.exit(f"flat_timing_spef_bad: no net {net} in the name map of {source}")

# Cut out its one *D_NET section and leave the rest as it is
sections = list(re.finditer(r"^\*D_NET " + re.escape(index) + r" .*?^\*END\n\n?", text, flags=re.M | re.S))
if len(sections) != 1:
    sys.exit(f"flat_timing_spef_bad: {len(sections)} *D_NET sections for {net} ({index}) in {source}")
section = sections[0]
lines = section.group(0).count("\n")
with open(target, "w") as file:
    file.write(text[:section.start()] + text[section.end():])
print(f"flat_timing_spef_bad: {net} ({index}, {lines} lines) left out of {target}")
