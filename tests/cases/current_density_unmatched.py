#!/usr/bin/env python3
# Supply segments moved off the layout
import os
import sys

SHIFT_UM = 1000.0

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)

# Copy each net's segments, with its first Metal1 wire and first Via1 segment moved east, outside the block
for name in sorted(os.listdir(source)):
    if not name.endswith(".current.csv"):
        continue
    with open(os.path.join(source, name)) as file:
        lines = file.read().splitlines()
    moved = []
    for number, line in enumerate(lines[1:], start=1):
        fields = line.split(",")
        kind = (fields[0], fields[3])
        if kind in (("Metal1", "Metal1"), ("Metal1", "Metal2")) and kind not in moved:
            fields[1] = f"{float(fields[1]) + SHIFT_UM:.4f}"
            fields[4] = f"{float(fields[4]) + SHIFT_UM:.4f}"
            lines[number] = ",".join(fields)
            moved.append(kind)
    if len(moved) != 2:
        sys.exit(f"current_density_unmatched: {name} lacks a Metal1 wire or a Via1 segment to move")
    with open(os.path.join(target, name), "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"current_density_unmatched: {name} with a Metal1 and a Via1 segment moved {SHIFT_UM:g} um east, "
          f"in {target}")
