#!/usr/bin/env python3
import statistics
import sys

GROUPS = [
    ("reset", "Reset nets"),
    ("lane_inputs", "Nets into the lanes"),
    ("sram_inputs", "Nets into the SRAMs"),
]
SHARE_LIMITS = [0.3, 0.5]
FLAGGED = (0.5, 10.0)
WORST = 10


def fail(words):
    print(f"FAIL {words}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path} cannot be read: {error.strerror}")
    if not lines:
        fail(f"{path} is empty")
    if lines[0].split("\t") != columns:
        fail(f"{path} does not begin with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns):
            fail(f"{path} line {number} has {len(fields)} fields, not {len(columns)}")
        rows.append(fields)
    if not rows:
        fail(f"{path} holds no net")
    return rows


def read_group(folder, group):
    nets = []
    for number, (name, coupling, total, share) in enumerate(
        read_table(f"{folder}/{group}.tsv", ["net", "coupling_ff", "total_ff", "share"]), start=2
    ):
        try:
            nets.append({"net": name, "coupling": float(coupling), "total": float(total), "share": float(share)})
        except ValueError:
            fail(f"{folder}/{group}.tsv line {number} holds a field that is no number")
    pins = {name: (driver, loads) for name, driver, loads in
            read_table(f"{folder}/{group}.pins.tsv", ["net", "driver", "loads"])}
    for net in nets:
        if net["net"] not in pins:
            fail(f"{folder}/{group}.pins.tsv lacks the net {net['net']}")
        net["driver"], net["loads"] = pins[net["net"]]
    return nets


def list_table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return "\n".join(lines) + "\n"


def csv_table(title, header, rows):
    lines = [f".. csv-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   " + ", ".join('"' + cell.replace('"', '""') + '"' for cell in row))
    return "\n".join(lines) + "\n"


def literal(text):
    return f"``{text}``" if text and text != "-" else "-"


def main(arguments):
    if len(arguments) < 1:
        fail("usage: coupling_summary.py NAME=FOLDER ...")
    layouts = []
    for argument in arguments:
        name, equals, folder = argument.partition("=")
        if not equals or not name or not folder:
            fail(f"{argument} is not NAME=FOLDER")
        layouts.append((name, {group: read_group(folder, group) for group, _ in GROUPS}))

    header = ["Group", "Layout", "Nets", "Median share", "Worst share"]
    header += [f"Share over {limit}" for limit in SHARE_LIMITS]
    header += [f"Share over {FLAGGED[0]} and coupling over {FLAGGED[1]:g} fF"]
    header += ["Median coupling (fF)", "Worst coupling (fF)", "Coupling, all nets (fF)"]
    rows = []
    for group, title in GROUPS:
        for name, groups in layouts:
            nets = groups[group]
            shares = [net["share"] for net in nets]
            couplings = [net["coupling"] for net in nets]
            rows.append(
                [title, name, f"{len(nets):,}", f"{statistics.median(shares):.3f}", f"{max(shares):.3f}"]
                + [f"{sum(share > limit for share in shares):,}" for limit in SHARE_LIMITS]
                + [f"{sum(net['share'] > FLAGGED[0] and net['coupling'] > FLAGGED[1] for net in nets):,}"]
                + [f"{statistics.median(couplings):.2f}", f"{max(couplings):.2f}", f"{sum(couplings):,.1f}"]
            )
    print(list_table(header, rows))

    for group, title in GROUPS:
        for name, groups in layouts:
            nets = groups[group]
            by_share = sorted(nets, key=lambda net: (-net["share"], net["net"]))
            by_coupling = sorted(nets, key=lambda net: (-net["coupling"], net["net"]))
            share_rank = {net["net"]: rank for rank, net in enumerate(by_share[:WORST], start=1)}
            coupling_rank = {net["net"]: rank for rank, net in enumerate(by_coupling[:WORST], start=1)}
            worst = [net for net in by_share if net["net"] in share_rank or net["net"] in coupling_rank]
            print(csv_table(
                f"{title}, {name}: the {WORST} worst by share and by coupling",
                ["Net", "Driver", "Loads", "Coupling (fF)", "Total (fF)", "Share", "Rank by share", "Rank by coupling"],
                [[literal(net["net"]), literal(net["driver"]), literal(net["loads"]), f"{net['coupling']:.2f}",
                  f"{net['total']:.2f}", f"{net['share']:.3f}", str(share_rank.get(net["net"], "-")),
                  str(coupling_rank.get(net["net"], "-"))] for net in worst],
            ))


if __name__ == "__main__":
    main(sys.argv[1:])
