#!/usr/bin/env python3
# Supply vias without a cut size
import os
import re
import sys

source, target = sys.argv[1], sys.argv[2]
os.makedirs(target, exist_ok=True)
with open(source) as file:
    text = file.read()

# Find the first generated Via1 array of the DEF
match = re.search(r"^\s*-\s+\S+\s+\+\s+VIARULE\s+via1Array\b[^;]*;", text, flags=re.M)
if not match or "CUTSIZE" not in match.group(0):
    sys.exit(f"current_density_no_cut: {source} has no Via1 array with a cut size")
entry = match.group(0)

# Write one copy without its CUTSIZE and one with a cut of no area
variants = {
    "no_cutsize.def": re.sub(r"\+\s+CUTSIZE\s+\d+\s+\d+\s*", "", entry),
    "zero_cut.def": re.sub(r"CUTSIZE\s+\d+\s+\d+", "CUTSIZE 0 190", entry),
}
for name, changed in variants.items():
    with open(os.path.join(target, name), "w") as file:
        file.write(text[:match.start()] + changed + text[match.end():])
    print(f"current_density_no_cut: {name} with {changed.split()[1]} changed to: {' '.join(changed.split()[2:])}")
