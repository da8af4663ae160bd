#!/usr/bin/env python3
"""usage: coupling_scale.py SPEF FACTOR OUTPUT NET=SCALE [NET=SCALE ...]"""
import os
import sys


def fail(words):
    print(f"FAIL {words}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) < 5:
        fail(__doc__.strip())
    source, output = sys.argv[1], sys.argv[3]
    try:
        factor = float(sys.argv[2])
        scales = {name: float(value) for name, value in (word.rsplit("=", 1) for word in sys.argv[4:])}
    except ValueError:
        fail(__doc__.strip())

    # Every coupling is folded into ground times the factor, as in coupled_spef.py, and one that
    # has a named net on either side is also scaled, on both sides, to estimate a spacing or a
    # reroute of that net before it is drawn. The name map comes ahead of the first net.
    indices = {}
    found = set()
    changed = 0.0
    with open(source) as reader, open(output + ".partial", "w") as writer:
        section = []
        net = None
        for line in reader:
            words = line.split()
            if net is None and not line.startswith("*D_NET"):
                if len(words) == 2 and words[0][1:].isdigit() and words[1].replace("\\", "") in scales:
                    indices[words[0]] = scales[words[1].replace("\\", "")]
                    found.add(words[1].replace("\\", ""))
                writer.write(line)
                continue
            if line.startswith("*D_NET"):
                net = {"key": words[1], "ground": 0.0, "extra": 0.0, "own": set(), "part": None}
                section = []
                continue
            if words and words[0] in ("*CONN", "*CAP", "*RES"):
                net["part"] = words[0]
            elif words and words[0] == "*END":
                writer.write(f"*D_NET {net['key']} {net['ground'] + net['extra']:.6g}\n")
                for text in section:
                    writer.write(text)
                writer.write(line)
                net = None
                continue
            elif net["part"] == "*CONN" and len(words) >= 3 and words[0] in ("*I", "*P"):
                net["own"].add(words[1])
            elif net["part"] == "*CAP" and len(words) == 3:
                net["ground"] += float(words[2])
            elif net["part"] == "*CAP" and len(words) == 4:
                first, second, value = words[1], words[2], float(words[3])
                mine = [node in net["own"] or node.split(":")[0] == net["key"] for node in (first, second)]
                if mine == [True, False]:
                    node, other = first, second
                elif mine == [False, True]:
                    node, other = second, first
                else:
                    fail(f"no single node of {net['key']} in {line.strip()}")
                scale = indices.get(net["key"], indices.get(other.split(":")[0], 1.0))
                if net["key"] in indices and other.split(":")[0] in indices:
                    scale = min(indices[net["key"]], indices[other.split(":")[0]])
                if scale != 1.0:
                    changed += factor * value * (scale - 1.0)
                net["extra"] += factor * value * scale
                if factor * scale:
                    section.append(f"{words[0]} {node} {factor * value * scale:.6g}\n")
                continue
            section.append(line)
    missing = set(scales) - found
    if missing:
        fail(f"no net {', '.join(sorted(missing))} in {source}")
    os.replace(output + ".partial", output)
    print(f"{output}: couplings doubled with factor {factor:g}, {', '.join(f'{n} x{s:g}' for n, s in scales.items())}, "
          f"change {changed * 1e3:+.2f} fF counted on both sides")


if __name__ == "__main__":
    main()
