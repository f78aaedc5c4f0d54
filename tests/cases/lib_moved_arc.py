#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# lib_moved_arc.py : copy of a timing view with one setup arc moved
# -----------------------------------------------------------------------------

# The arc compare must reject the copy: the setup time of tap_ar_valid is
# 1 ps longer than in the frozen view, twice the compare's threshold.
import re
import sys

source, target = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "tap_ar_valid"
shift = 1.0

lines = open(source).read().splitlines(keepends=True)
inside = False
setup = False
moved = 0
for index, line in enumerate(lines):
    if re.match(r'\s*pin\("(.*)"\)', line):
        inside = line.split('"')[1] == pin
    if inside and "timing_type" in line:
        setup = "setup_rising" in line
    match = re.match(r'(\s*values\(")([-\d.]+)("\);)$', line.rstrip("\n"))
    if inside and setup and match and not moved:
        lines[index] = f"{match.group(1)}{float(match.group(2)) + shift:.5f}{match.group(3)}\n"
        moved += 1

if not moved:
    sys.exit(f"{source}: pin {pin} has no scalar setup arc")
open(target, "w").writelines(lines)
print(f"moved the setup arc of {pin} by {shift} ps")
