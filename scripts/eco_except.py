#!/usr/bin/env python3
"""Writes the except list of the eco's [frozen] table from the eco's records:
the start cells that it removed and its new registers, which are new clock
sinks. usage: eco_except.py REPORTS_DIR TOML"""

import re
import sys

reports, toml = sys.argv[1:3]


def names(path, column=0):
    with open(path) as source:
        rows = [line.rstrip("\n").split("\t") for line in source if line.strip()]
    if not rows:
        print(f"FAIL {path} is empty")
        sys.exit(1)
    return [row[column].replace("\\[", "[").replace("\\]", "]") for row in rows]


removed = names(f"{reports}/removed_cells.txt")
registers = names(f"{reports}/new_registers.txt")
entries = ",\n  ".join(f'"{name}"' for name in sorted(removed) + sorted(registers))
with open(toml) as source:
    text = source.read()
updated, count = re.subn(r"(?ms)^except = \[.*?\]$", f"# written by scripts/eco_except.py\nexcept = [\n  {entries},\n]",
                         re.sub(r"(?m)^# written by scripts/eco_except.py\n", "", text))
if count != 1:
    print(f"FAIL {toml} has no single except list")
    sys.exit(1)
with open(toml, "w") as out:
    out.write(updated)
print(f"eco except: {len(removed)} removed cells, {len(registers)} new registers")
