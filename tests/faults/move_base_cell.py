#!/usr/bin/env python3
# deliberate test bug: moves one cell of release 1.1's base in the top's final DEF by ten sites, which the
# frozen group's placement item must catch.
import re
import sys

DEF_FILE = sys.argv[1]
CELL = sys.argv[2] if len(sys.argv) > 2 else r"u_regfile.status\[0\]$_DFF_P_"
SITE_NM = 54

with open(DEF_FILE) as source:
    text = source.read()

pattern = re.compile(r"(\n\s*- " + re.escape(CELL) + r" \S+ \+ PLACED \( )(\d+)( \d+ \))")
match = pattern.search(text)
if not match:
    sys.exit(f"move_base_cell: {CELL} is not placed in {DEF_FILE}")

moved_x = int(match.group(2)) + 10 * SITE_NM
text = text[:match.start()] + match.group(1) + str(moved_x) + match.group(3) + text[match.end():]
with open(DEF_FILE, "w") as target:
    target.write(text)
print(f"move_base_cell: {CELL} moved from x {match.group(2)} to {moved_x}")
