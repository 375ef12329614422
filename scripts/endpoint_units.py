#!/usr/bin/env python3
"""Endpoints by unit: count, count under +40 ps and worst setup slack for each unit of the endpoints that
flow/endpoint_slack.tcl wrote (endpoints.csv), a unit being the first two levels of the endpoint's instance path
under u_stage_a, u_stage_b, u_cost and u_ring, and the first level elsewhere. Worst first. Fails on an empty or
unreadable file.

    python3 scripts/endpoint_units.py build/flow/endpoints/STAGE/endpoints.csv
"""
import collections
import csv
import sys


def unit(name):
    if name.startswith("("):
        return name
    parts = name.split(".")
    if parts[0] in ("u_stage_a", "u_stage_b", "u_cost", "u_ring") and len(parts) > 1:
        return parts[0] + "." + parts[1].split("[")[0]
    return parts[0]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    units = collections.defaultdict(lambda: [0, 0, float("inf")])
    with open(sys.argv[1]) as file:
        for row in csv.DictReader(file):
            slack = float(row["slack_ps"])
            entry = units[unit(row["end_unit"])]
            entry[0] += 1
            entry[1] += slack < 40
            entry[2] = min(entry[2], slack)
    if not units:
        sys.exit("endpoint units: no endpoint in %s" % sys.argv[1])
    print("%-32s %9s %8s %9s" % ("unit (endpoint's)", "endpoints", "under40", "worst_ps"))
    for name, (count, under, worst) in sorted(units.items(), key=lambda item: item[1][2]):
        print("%-32s %9d %8d %9.1f" % (name, count, under, worst))


if __name__ == "__main__":
    main()
