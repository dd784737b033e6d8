#!/usr/bin/env python3
"""Wire resistance and capacitance per micron of pin distance, from extraction of two-pin nets."""

import argparse
import sys
from collections import defaultdict


def read_spef(path):
    names = {}
    nets = {}
    unit_r = unit_c = None
    current = None
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head == "*R_UNIT":
                unit_r = float(words[1]) * {"OHM": 1.0, "KOHM": 1e3}[words[2]]
            elif head == "*C_UNIT":
                unit_c = float(words[1]) * {"FF": 1.0, "PF": 1e3}[words[2]]
            elif head.startswith("*") and head[1:].isdigit() and section == "map":
                names[head] = words[1]
            elif head == "*NAME_MAP":
                section = "map"
            elif head == "*D_NET":
                section = "net"
                current = names.get(words[1], words[1])
                nets[current] = [float(words[2]), 0.0]
            elif head in ("*CONN", "*CAP"):
                section = head
            elif head == "*RES":
                section = "res"
            elif head == "*END":
                section = None
            elif section == "res" and len(words) == 4:
                nets[current][1] += float(words[3])
    if unit_r is None or unit_c is None:
        raise SystemExit(f"{path}: no *R_UNIT or *C_UNIT")
    return {name.replace("\\", ""): (cap * unit_c, res * unit_r) for name, (cap, res) in nets.items()}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("lengths", help="CSV from scripts/wire_lengths.tcl")
    parser.add_argument("--long", type=float, default=50.0, help="distance in um from which a net counts as long")
    args = parser.parse_args()

    parasitics = read_spef(args.spef)
    groups = {"all": [0, 0.0, 0.0, 0.0, 0.0], "long": [0, 0.0, 0.0, 0.0, 0.0]}
    layers = defaultdict(float)
    missing = 0
    with open(args.lengths) as handle:
        next(handle)
        for line in handle:
            name, distance, parts = line.rstrip("\n").split(",", 2)
            distance = float(distance)
            found = parasitics.get(name.replace("\\", ""))
            if found is None:
                missing += 1
                continue
            cap, res = found
            routed = 0.0
            for part in parts.split():
                layer, length = part.split(":")
                layers[layer] += float(length)
                routed += float(length)
            for group in ("all", "long") if distance >= args.long else ("all",):
                totals = groups[group]
                totals[0] += 1
                totals[1] += distance
                totals[2] += routed
                totals[3] += cap
                totals[4] += res
    if groups["all"][0] == 0:
        raise SystemExit("no two-pin net matched the SPEF")
    print(f"two-pin nets matched: {groups['all'][0]}, not in the SPEF: {missing}")
    for group, (count, distance, routed, cap, res) in groups.items():
        if not count:
            continue
        print(f"{group:5s} {count:6d} nets  routed/distance {routed / distance:.3f}  "
              f"C {cap / distance:.4f} fF/um  R {res / distance / 1000:.5f} kohm/um of pin distance")
    total = sum(layers.values())
    print("routed length by layer: " + ", ".join(f"{layer} {100 * length / total:.1f}%" for layer, length in sorted(layers.items())))


if __name__ == "__main__":
    sys.exit(main())
