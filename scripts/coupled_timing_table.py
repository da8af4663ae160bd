#!/usr/bin/env python3
"""usage: coupled_timing_table.py FOLDER"""
import os
import re
import sys

LEVELS = [("lane", "lane"), ("top", "abstract"), ("flat", "flat")]
MODES = ["func", "scan"]
# corner, check, folder of the coupled reading
CHECKS = [("slow", "setup", "doubled"), ("fast", "hold", "uncoupled")]
HEADER = ["mode", "corner", "view", "setup_wns_ps", "setup_tns_ps", "setup_failing",
          "hold_wns_ps", "hold_tns_ps", "hold_failing"]
PATH = re.compile(r"^  (-?\d+\.\d) ps  (\S+) \((\S+)\) to (\S+) \((\S+)\)$")


def fail(words):
    print(f"FAIL {words}")
    sys.exit(1)


def read_run(folder, mode, corner, view, check):
    run = os.path.join(folder, f"{mode}_{corner}_{view}")
    figures = os.path.join(run, "figures.tsv")
    report = os.path.join(run, "flat_timing.txt")
    for path in (figures, report):
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing, so the run did not finish (see {run}/flat_timing.log)")
    with open(figures) as handle:
        lines = handle.read().splitlines()
    if len(lines) != 2 or lines[0].split("\t") != HEADER:
        fail(f"{figures} cannot be parsed")
    row = dict(zip(HEADER, lines[1].split("\t")))
    if [row["mode"], row["corner"], row["view"]] != [mode, corner, view]:
        fail(f"{figures} holds {row['mode']} {row['corner']} {row['view']}, not {mode} {corner} {view}")
    try:
        slack = float(row[f"{check}_wns_ps"])
        failing = int(row[f"{check}_failing"])
    except ValueError:
        fail(f"{figures} cannot be parsed")

    # the worst path of the check, from the lines under its own heading
    with open(report) as handle:
        lines = handle.read().splitlines()
    heading = [number for number, line in enumerate(lines) if line.startswith(f"{check}: worst slack ")]
    if len(heading) != 1 or heading[0] + 1 >= len(lines):
        fail(f"{report} has no single {check} heading")
    match = PATH.match(lines[heading[0] + 1])
    if not match:
        fail(f"{report} line {heading[0] + 2} cannot be parsed: {lines[heading[0] + 1]}")
    if abs(float(match.group(1)) - slack) > 0.05:
        fail(f"{report}: the worst {check} path has {match.group(1)} ps, the figures {slack} ps")
    path = f"{match.group(2)} ({match.group(3)}) to {match.group(4)} ({match.group(5)})"
    return slack, failing, path


def main():
    if len(sys.argv) != 2:
        fail(__doc__.strip())
    folder = sys.argv[1]
    columns = ["level", "mode", "corner", "check", "coupled_ps", "plain_ps", "change_ps",
               "coupled_failing", "coupled_worst_path", "plain_worst_path"]
    rows = []
    negative = []
    for level, view in LEVELS:
        for mode in MODES:
            for corner, check, coupled_folder in CHECKS:
                coupled, failing, coupled_path = read_run(os.path.join(folder, coupled_folder), mode, corner, view, check)
                plain, _, plain_path = read_run(os.path.join(folder, "plain"), mode, corner, view, check)
                rows.append([level, mode, corner, check, f"{coupled:.1f}", f"{plain:.1f}",
                             f"{coupled - plain:+.1f}", str(failing), coupled_path, plain_path])
                for reading, value in (("coupled", coupled), ("plain", plain)):
                    if value < 0:
                        negative.append(f"{level} {mode} {corner} {check} {reading} {value:.1f} ps")

    with open(os.path.join(folder, "table.tsv"), "w") as handle:
        handle.write("\t".join(columns) + "\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")
    widths = [max(len(row[index]) for row in rows + [columns]) for index in range(8)]
    for row in [columns] + rows:
        print("  ".join(value.ljust(width) for value, width in zip(row[:8], widths)) + "  " + row[8])
    if negative:
        print("coupled timing: negative slack, " + "; ".join(negative))
        sys.exit(1)
    print("coupled timing: no negative slack")


if __name__ == "__main__":
    main()
