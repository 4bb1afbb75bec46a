#!/usr/bin/env python3
# Mutated copy of an RTL source
import argparse
import re
import sys


# Each edit names a line and the exact text on it that it replaces, so that a moved or changed source
# line stops the proof instead of mutating the wrong expression.
def apply_edits(path, edits):
    with open(path) as file:
        lines = file.read().split("\n")
    for number, old, new in sorted(edits, key=lambda edit: -edit[0]):
        line = lines[number - 1]
        if line.count(old) != 1:
            sys.exit(f"mutate: '{old}' appears {line.count(old)} times on {path}:{number}, not once")
        lines[number - 1] = line.replace(old, new)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--edit", nargs=3, action="append", default=[], metavar=("LINE", "OLD", "NEW"),
                        help="replace OLD by NEW on LINE; NEW may hold \\n")
    parser.add_argument("--rename", action="append", default=[], metavar="MODULE",
                        help="append _mutant to this module's name in its declaration")
    args = parser.parse_args()

    # Apply the edits from the last line up, so that added lines move nothing
    edits = [(int(line), old, new.replace("\\n", "\n")) for line, old, new in args.edit]
    text = apply_edits(args.source, edits)

    # Rename the declared modules
    for module in args.rename:
        text, count = re.subn(rf"^module {module}\b", f"module {module}_mutant", text, flags=re.M)
        if count != 1:
            sys.exit(f"mutate: module {module} is declared {count} times in {args.source}, not once")

    with open(args.target, "w") as file:
        file.write(text)
    for line, old, new in args.edit:
        print(f"mutate: {args.source}:{line} '{old}' -> '{new}' in {args.target}")


if __name__ == "__main__":
    main()
