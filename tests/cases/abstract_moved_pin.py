#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# abstract_moved_pin.py : copy of an abstract with one pin moved
# -----------------------------------------------------------------------------

# The abstract compare must reject the copy: clk sits two M4 tracks higher
# than in the frozen abstract, and nothing else changes.
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "clk"
shift = 0.096

lines = open(source).read().splitlines(keepends=True)
inside = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", pin]:
        inside = True
    elif words[:2] == ["END", pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x1, y1, x2, y2 = (float(value) for value in words[1:5])
        indent = line[:len(line) - len(line.lstrip())]
        lines[index] = f"{indent}RECT  {x1:g} {y1 + shift:g} {x2:g} {y2 + shift:g} ;\n"
        moved += 1

if not moved:
    sys.exit(f"{source}: pin {pin} has no RECT")
open(target, "w").writelines(lines)
print(f"moved {moved} shapes of {pin} by {shift} um in y")
