#!/usr/bin/env python3
"""Power of a level's own cells by kind, from the sign-off power check's listing
of instances (build/signoff/LEVEL/power/instances.tsv) and its report.

    power_breakdown.py LISTING REPORT_JSON [OUT] [--own-bound MW]

With --own-bound, the level's own cells may draw at most MW plus what its feed
repeaters draw, and the script fails above that (the top's bound is release
1.2's own cells plus the repeaters' measured cost, Release 2.0 in the plan).

Kinds go by the names that each flow step gives its cells, as in
scripts/cell_growth.tcl, and by the cell: registers are flops, latches and
clock gates; clock tree cells are those of the tree builder and of the flow's
clock scripts; repair is setup and design repair; hold is hold repair;
combinational logic is every other cell of the synthesized netlist. Blocks and
SRAMs are listed apart, as the report's macro power. The script fails when a
line of the listing cannot be read, or when the kinds do not add up to the
report's internal, switching and leakage power.
"""
import json
import re
import sys

KINDS = [
    ("repair", r"^(rebuffer|split|clone|load_slew|max_length|wire|remap)\d+$"),
    ("hold", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload\d|clkdelay_|spine_|tree_delay_)"),
    ("scan", r"^scan_(lockup|gate|in_buffer|out_buffer)_\d+$"),
    ("port buffers", r"^((input|output)\d+|port_buffer_\d+)$"),
    ("planned trees", r"^tree_(\d+|port)_\d+_"),
    ("feed repeaters", r"^feed_repeater\d+$"),
]
REGISTER = re.compile(r"^(DFF|SDF|DLL|DHL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
MACRO = re.compile(r"^(fakeram|fakeregfile|dss_lane)")
ORDER = ["clock tree", "registers", "combinational logic", "repair", "hold",
         "planned trees", "feed repeaters", "port buffers", "tie cells", "scan", "physical", "SRAM pins"]


def kind_of(instance, cell):
    if MACRO.match(cell):
        return "SRAM pins"
    if PHYSICAL.match(cell):
        return "physical"
    for kind, pattern in KINDS:
        if re.match(pattern, instance):
            return kind
    if TIE.match(cell):
        return "tie cells"
    if REGISTER.match(cell):
        return "registers"
    return "combinational logic"


def main():
    args = sys.argv[1:]
    bound = None
    if "--own-bound" in args:
        at = args.index("--own-bound")
        try:
            bound = float(args[at + 1])
        except (IndexError, ValueError):
            sys.exit("FAIL --own-bound takes a power in mW")
        del args[at:at + 2]
    if len(args) not in (2, 3):
        sys.exit("FAIL usage: power_breakdown.py LISTING REPORT_JSON [OUT] [--own-bound MW]")
    listing, report_path = args[0], args[1]
    out = args[2] if len(args) > 2 else None
    totals = {}
    failures = []
    with open(listing) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"FAIL {listing}: unexpected header {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                failures.append(f"line {number} has {len(fields)} fields")
                continue
            try:
                internal, switching, leakage, total = (float(x) for x in fields[2:])
            except ValueError:
                failures.append(f"line {number} is not numeric")
                continue
            kind = kind_of(fields[0], fields[1])
            count, mw = totals.get(kind, (0, 0.0))
            totals[kind] = (count + 1, mw + total * 1e3)
    report = json.load(open(report_path))
    figures = report["figures"]
    own = sum(figures[k] for k in ("internal_power_mw", "switching_power_mw", "leakage_power_mw"))
    listed = sum(mw for _, mw in totals.values())
    if abs(listed - own) > 0.01 * own:
        failures.append(f"the listing adds up to {listed:.3f} mW, the report's own cells to {own:.3f} mW")
    lines = [f"power of {report['name']}'s own cells by kind, from the sign-off listing",
             f"{'kind':24s} {'cells':>7s} {'mW':>8s} {'share':>6s}"]
    for kind in ORDER:
        count, mw = totals.get(kind, (0, 0.0))
        lines.append(f"{kind:24s} {count:7d} {mw:8.3f} {100 * mw / listed:5.1f}%")
    lines.append(f"{'own cells':24s} {sum(c for c, _ in totals.values()):7d} {listed:8.3f}")
    lines.append(f"{'blocks and SRAMs':24s} {'':7s} {figures['macro_power_mw']:8.3f}")
    lines.append(f"{'total':24s} {'':7s} {figures['power_mw']:8.3f}")
    checks = ["the kinds add up to the report's power of the level's own cells"]
    if bound is not None:
        repeaters = totals.get("feed repeaters", (0, 0.0))[1]
        limit = bound + repeaters
        if listed > limit:
            failures.append(f"own cells draw {listed:.3f} mW, over {bound:g} mW plus the feed repeaters' "
                            f"{repeaters:.3f} mW ({limit:.3f} mW)")
        else:
            checks.append(f"own cells {listed:.3f} mW within {bound:g} mW plus the feed repeaters' "
                          f"{repeaters:.3f} mW ({limit:.3f} mW)")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    if not failures:
        lines.extend(f"PASS {check}" for check in checks)
    text = "\n".join(lines)
    print(text)
    if out:
        open(out, "w").write(text + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
