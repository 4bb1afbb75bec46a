#!/usr/bin/env python3
# Netlist with a lockup latch in one scan link
import re
import sys

if len(sys.argv) != 4 or sys.argv[1] not in ("lockup", "inverted"):
    sys.exit("usage: scan_shift_latch.py lockup|inverted NETLIST TARGET")
mode, source, target = sys.argv[1:]
with open(source) as file:
    text = file.read()


def pin(pins, name):
    match = re.search(rf"\.{name}\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
    return match.group(1).strip() if match else None


# Find the middle scan link that runs straight from one register's output to the next one's scan input
registers = [(match, pin(match.group(2), "Q"), pin(match.group(2), "CLK"), pin(match.group(2), "SCD"))
             for match in re.finditer(r"sg13g2_sdf\w+\s+(\\\S+|\S+)\s*\((.*?)\);", text, flags=re.S)]
launchers = {output: (name, clock) for name, output, clock, _ in
             [(match.group(1), output, clock, scan) for match, output, clock, scan in registers] if output}
links = [(match, scan, launchers[scan]) for match, _, _, scan in registers if scan in launchers]
if not links:
    sys.exit(f"scan_shift_latch: no straight scan link in {source}")
capture, data, (launch, clock) = links[len(links) // 2]

# Take the reset from a tie-high cell, or a constant
tie = re.search(r"sg13g2_tiehi\s+\S+\s*\(\s*\.L_HI\(\s*(\\\S+\s|[^()\s]+)\s*\)", text)
reset = tie.group(1).strip() if tie else "1'b1"

# Put the latch between the two registers, on the launching register's clock or its inverse
gate = f"{clock} " if mode == "lockup" else "scan_lockup_gate"
cells = [f" sg13g2_dllrq_1 scan_lockup_latch (.D({data} ), .GATE_N({gate}), .RESET_B({reset} ), .Q(scan_lockup_q));"]
wires = [" wire scan_lockup_q;"]
if mode == "inverted":
    cells.append(f" sg13g2_inv_1 scan_lockup_inverter (.A({clock} ), .Y(scan_lockup_gate));")
    wires.append(" wire scan_lockup_gate;")
body = capture.group(0).replace(f".SCD({data}", ".SCD(scan_lockup_q", 1)
if body == capture.group(0):
    sys.exit(f"scan_shift_latch: no scan input {data} on {capture.group(1)}")
text = text[:capture.start()] + body + text[capture.end():]
end = text.index("endmodule")
text = text[:end] + "\n".join(cells) + "\n" + text[end:]
first_wire = re.search(r"^ wire ", text, flags=re.M)
text = text[:first_wire.start()] + "\n".join(wires) + "\n" + text[first_wire.start():]
with open(target, "w") as file:
    file.write(text)
print(f"scan_shift_latch: latch between {launch} and {capture.group(1)} with GATE_N on "
      f"{'the inverse of ' if mode == 'inverted' else ''}{clock}, written to {target}")
