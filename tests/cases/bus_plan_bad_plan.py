#!/usr/bin/env python3
# Bus plan with a wrong wire delay
import re
import sys

source, target = sys.argv[1:3]
lines = open(source).read().splitlines()

# Find the Plan cell of the Metal5 row in the wire delay table, the eighth cell of that row
row = next((index for index, line in enumerate(lines) if line == "   * - Metal5"), None)
if row is None or not re.fullmatch(r"     - [\d.]+ ns/mm at [\d,]+ um", lines[row + 7]):
    print("bus_plan_bad_plan: no Metal5 row in the wire delay table")
    sys.exit(1)

# Lower that delay by a quarter
match = re.fullmatch(r"     - ([\d.]+) ns/mm at ([\d,]+) um", lines[row + 7])
lowered = float(match.group(1)) * 0.75
lines[row + 7] = f"     - {lowered:.3f} ns/mm at {match.group(2)} um"
open(target, "w").write("\n".join(lines) + "\n")
print(f"bus_plan_bad_plan: Metal5 planned at {lowered:.3f} ns/mm instead of {match.group(1)} in {target}")
