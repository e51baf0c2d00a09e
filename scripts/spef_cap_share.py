#!/usr/bin/env python3
"""Where extraction puts each net's capacitance between two route estimates.

Reads three SPEF files of one top: the global route's estimate on the
platform's layer values, the same route's dense estimate (both written by
flow/top/route_global.tcl as 7_grt.NAME_slow.spef and
7_grt.NAME.dense_slow.spef), and the extracted SPEF of the detailed route.
For each signal net whose dense estimate exceeds the platform's, the share

    (extracted - platform) / (dense - platform)

says how far extraction went from the platform's figure towards the dense
one. Prints the median and the 75th and 90th percentiles of that share,
and of extracted / platform, over the nets above each capacitance floor.
Nets named clk* are left out. Fails if a file has no D_NET or if the files
share no net.

usage: spef_cap_share.py PLATFORM.spef DENSE.spef EXTRACTED.spef
"""

import statistics
import sys

UNITS = {"FF": 1.0, "PF": 1000.0}


def read_totals(path):
    """Total capacitance of each D_NET, in fF, by net name."""
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                scale = float(value) * UNITS[unit.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET"):
                in_map = False
                if scale is None:
                    sys.exit(f"{path}: no *C_UNIT ahead of the first D_NET")
                _, name, total = line.split()
                totals[names.get(name, name).replace("\\", "")] = float(total) * scale
            elif in_map and line.startswith("*") and len(line.split()) == 2:
                key, value = line.split()
                names[key] = value
            elif in_map and line.strip():
                in_map = False
    if not totals:
        sys.exit(f"{path}: no D_NET read")
    return totals


def quantile(values, fraction):
    ordered = sorted(values)
    return ordered[int(fraction * (len(ordered) - 1))]


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    platform, dense, extracted = (read_totals(path) for path in sys.argv[1:])
    common = [name for name in platform if name in dense and name in extracted and not name.startswith("clk")]
    if not common:
        sys.exit("the three files share no signal net")
    print(f"nets: {len(platform)} platform, {len(dense)} dense, {len(extracted)} extracted, {len(common)} in all three")
    for floor in (5.0, 10.0, 20.0):
        rows = [(platform[n], dense[n], extracted[n]) for n in common
                if platform[n] > floor and dense[n] > platform[n] * 1.01]
        if not rows:
            sys.exit(f"no net above {floor} fF")
        share = [(x - p) / (d - p) for p, d, x in rows]
        ratio = [x / p for p, d, x in rows]
        print(f"above {floor:4.1f} fF: {len(rows):6d} nets; share median {statistics.median(share):.2f}, "
              f"p75 {quantile(share, 0.75):.2f}, p90 {quantile(share, 0.90):.2f}; "
              f"extracted / platform median {statistics.median(ratio):.3f}, "
              f"p75 {quantile(ratio, 0.75):.3f}, p90 {quantile(ratio, 0.90):.3f}")


if __name__ == "__main__":
    main()
