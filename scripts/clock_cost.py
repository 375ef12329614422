#!/usr/bin/env python3
"""Clock cost of each path in a path report (flow/endpoint_slack.tcl's worst.rpt): the launch clock's network delay
less the capture clock's, less the reconvergence credit, so what the tree takes from the path. Ports count their
reference register's latency. Fails when a path lacks its launch or capture delay.

    python3 scripts/clock_cost.py build/flow/endpoints/STAGE/worst.rpt
"""
import re
import sys


def paths(text):
    for block in re.split(r"\n(?=Startpoint: )", text):
        if block.startswith("Startpoint: "):
            yield block


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    text = open(sys.argv[1]).read()
    rows = []
    for block in paths(text):
        start = block.split("\n", 1)[0].split()[1]
        end = re.search(r"Endpoint: (\S+)", block).group(1)
        delays = [float(v) for v in re.findall(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", block, re.M)]
        credit = re.search(r"^\s+(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism", block, re.M)
        slack = re.search(r"^\s+(-?[\d.]+)\s+slack", block, re.M)
        if "max_delay" in block:
            continue
        if len(delays) != 2 or not slack:
            sys.exit("clock cost: path %s to %s has %d clock delays and %s slack" % (start, end, len(delays), "a" if slack else "no"))
        launch, capture = delays
        reconvergence = float(credit.group(1)) if credit else 0.0
        rows.append((float(slack.group(1)), launch, capture, reconvergence, launch - capture - reconvergence, start, end))
    if not rows:
        sys.exit("clock cost: no clocked path in %s" % sys.argv[1])
    print("%8s %8s %8s %8s %8s  %s" % ("slack", "launch", "capture", "credit", "cost", "start -> end"))
    for row in rows:
        print("%8.1f %8.1f %8.1f %8.1f %8.1f  %s -> %s" % row)
    costs = [row[4] for row in rows]
    print("CLOCK COST %d paths: least %.1f, mean %.1f, most %.1f ps" % (len(costs), min(costs), sum(costs) / len(costs), max(costs)))


if __name__ == "__main__":
    main()
