#!/usr/bin/env python3
import sys

# group, title, share limit, coupling limit (fF), whether the level must have a net in it
RULES = {
    "dss": [
        ("lane_inputs", "nets into the lanes", 0.5, 10.0, True),
        ("sram_inputs", "nets into the SRAMs", 0.5, 10.0, True),
        ("reset", "nets of the reset tree", 0.5, 10.0, True),
        ("lane_clocks", "clock nets into the lanes", 0.3, 0.0, True),
        ("async_reset", "nets into asynchronous set and reset pins", 0.3, 0.0, True),
    ],
    "dss_lane": [
        ("sram_inputs", "nets into the SRAMs", 0.5, 10.0, True),
        ("reset", "nets of the reset tree", 0.5, 10.0, True),
        ("sram_clocks", "clock nets into the SRAMs", 0.3, 0.0, True),
        ("async_reset", "nets into asynchronous set and reset pins", 0.3, 0.0, False),
    ],
}

# printed for information, since no limit of the specification covers them
REPORTED = {
    "dss": [("sram_clocks", "clock nets into the SRAMs", 0.3)],
    "dss_lane": [],
}


class TableError(Exception):
    pass


def read_table(path, columns):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise TableError(f"{path} cannot be read: {error.strerror}")
    if not lines or lines[0].split("\t") != columns:
        raise TableError(f"{path} does not begin with the header {' '.join(columns)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(columns) or not fields[0]:
            raise TableError(f"{path} line {number} cannot be parsed: {line}")
        rows.append((number, fields))
    return rows


def read_group(folder, group):
    nets = []
    names = set()
    path = f"{folder}/{group}.tsv"
    for number, (name, coupling, total, share) in read_table(path, ["net", "coupling_ff", "total_ff", "share"]):
        try:
            net = {"net": name, "coupling": float(coupling), "total": float(total), "share": float(share)}
        except ValueError:
            raise TableError(f"{path} line {number} holds a field that is no number")
        if net["total"] <= 0 or net["coupling"] < 0 or abs(net["coupling"] / net["total"] - net["share"]) > 0.001:
            raise TableError(f"{path} line {number}: the share of {name} is not its coupling over its total")
        if name in names:
            raise TableError(f"{path} line {number}: {name} is listed twice")
        names.add(name)
        nets.append(net)
    for suffix, columns in (("pins", ["net", "driver", "loads"]), ("aggressors", ["net", "aggressors"])):
        path = f"{folder}/{group}.{suffix}.tsv"
        rows = {fields[0]: fields[1:] for _, fields in read_table(path, columns)}
        if set(rows) != names:
            raise TableError(f"{path} does not list the same nets as {group}.tsv")
        for net in nets:
            net.update(zip(columns[1:], rows[net["net"]]))
    return nets


def flagged(nets, share_limit, coupling_limit):
    return sorted(
        (net for net in nets if net["share"] > share_limit and net["coupling"] > coupling_limit),
        key=lambda net: (-net["share"], net["net"]),
    )


def rule_text(share_limit, coupling_limit):
    return f"share over {share_limit:g}" + (f" and coupling over {coupling_limit:g} fF" if coupling_limit else "")


def main(arguments):
    if len(arguments) != 2 or arguments[0] not in RULES:
        print(f"FAIL usage: check_coupling.py {'|'.join(RULES)} FOLDER")
        return 1
    level, folder = arguments
    counts = []
    problems = []
    for group, title, share_limit, coupling_limit, required in RULES[level]:
        try:
            nets = read_group(folder, group)
        except TableError as error:
            problems.append(str(error))
            print(f"{level} {group}: FAIL {error}")
            continue
        if not nets:
            if required:
                problems.append(f"{group} holds no net")
                print(f"{level} {group}: FAIL the {title} hold no net, so the group was not found")
            else:
                print(f"{level} {group}: no net at this level")
            continue
        bad = flagged(nets, share_limit, coupling_limit)
        counts.append(f"{group} {len(bad)}")
        print(f"{level} {group}: {len(nets)} {title}, {len(bad)} with {rule_text(share_limit, coupling_limit)}")
        for net in bad:
            print(f"  FAIL {net['net']}: coupling {net['coupling']:.2f} fF of {net['total']:.2f} fF, "
                  f"share {net['share']:.3f}, driver {net['driver']}, loads {net['loads']}, "
                  f"worst aggressors {net['aggressors'] or '-'}")

    for group, title, share_limit in REPORTED[level]:
        try:
            nets = read_group(folder, group)
        except TableError as error:
            problems.append(str(error))
            print(f"{level} {group}: FAIL {error}")
            continue
        over = flagged(nets, share_limit, 0.0)
        worst = f", worst {over[0]['net']} at {over[0]['share']:.3f}" if over else ""
        print(f"{level} {group}: {len(nets)} {title}, {len(over)} with share over {share_limit:g}{worst} (reported, not judged)")

    failing = sum(int(count.split()[1]) for count in counts)
    if problems or failing:
        reasons = [count for count in counts if not count.endswith(" 0")] + problems
        print(f"COUPLING FAIL {level}: {', '.join(reasons)}")
        return 1
    print(f"COUPLING PASS {level}: {', '.join(counts)}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
