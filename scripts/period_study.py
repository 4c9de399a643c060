#!/usr/bin/env python3
# ============================================================================
# period_study.py : failing paths grouped by module
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict

REPEATER = re.compile(r"sg13g2_(buf|dlygate|dlyb|antennanp)")


def module_of(pin):
    name = pin.split("/")[0] if "/" in pin else None
    if name is None:
        return "port"
    if name.startswith("u_channel"):
        return name.split(".")[0]
    if "." in name:
        return name.split(".")[0]
    return "(own)"


def split_path(check):
    data = check["source_path"]
    launch = data[0]["arrival"]
    cell = 0.0
    repeater = 0.0
    wire = 0.0
    depth = 0
    previous = data[0]
    for point in data[1:]:
        step = point["arrival"] - previous["arrival"]
        if "capacitance" in point and point["instance"] == previous["instance"]:
            if REPEATER.match(point["cell"] or ""):
                repeater += step
            else:
                cell += step
                if previous is not data[0] or not point["pin"].endswith("/Q"):
                    depth += 1
        else:
            wire += step
        previous = point
    capture_path = check.get("target_clock_path") or []
    capture = capture_path[-1]["arrival"] - capture_path[0]["arrival"] if capture_path else 0.0
    launch_path = check.get("source_clock_path") or []
    launch_clock = launch - launch_path[0]["arrival"] if launch_path else 0.0
    return {
        "cell": cell,
        "repeater": repeater,
        "wire": wire,
        "depth": depth,
        "launch_clock": launch_clock,
        "capture_clock": capture,
        "crpr": check["crpr"],
        "margin": check["margin"],
        "slack": check["slack"],
        "data": check["data_arrival_time"] - launch,
    }


def print_rst(ordered):
    ns = 1e9
    rule = "================  ================  =======  =====  =====  ===========  ===========  ==========="
    print(rule)
    print("Start             End               Worst    Ends   Depth  Cells        Wire and     Clock, not")
    print("                                    (ns)                   (ns, %)      repeaters    common")
    print(rule)
    for (start, end), members in ordered:
        _, worst = min(members, key=lambda member: member[1]["slack"])
        wire = worst["wire"] + worst["repeater"]
        skew = worst["launch_clock"] - worst["capture_clock"] - worst["crpr"]
        total = worst["cell"] + wire + max(skew, 0.0)
        def share(value):
            return f"{value * ns:5.2f} {100 * max(value, 0.0) / total:3.0f}%"
        print(f"{start:<16}  {end:<16}  {worst['slack'] * ns:7.3f}  {len(members):5d}  {worst['depth']:5d}  "
              f"{share(worst['cell']):<11}  {share(wire):<11}  {share(skew):<11}")
    print(rule)


# Checks of a JSON timing report; the timer's warnings may stand ahead of it
def read_checks(path):
    text = open(path).read()
    start = text.find('{"checks"')
    if start < 0:
        sys.exit(f"{path}: no timing report")
    checks = json.loads(text[start:])["checks"]
    if not isinstance(checks, list):
        sys.exit(f"{path}: no list of checks")
    return checks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    checks = read_checks(args.report)
    groups = defaultdict(list)
    for check in checks:
        start = module_of(check["startpoint"])
        end = module_of(check["endpoint"])
        groups[(start, end)].append((check, split_path(check)))

    ns = 1e9
    ordered = sorted(groups.items(), key=lambda item: min(m[1]["slack"] for m in item[1]))
    if args.rst:
        print_rst(ordered)
        return
    print(f"{args.level}: {len(checks)} failing endpoints in {len(groups)} groups")
    print(f"{'start':<16} {'end':<16} {'worst':>7} {'count':>5} {'depth':>5} "
          f"{'cells':>6} {'wire+rep':>8} {'clk-skew':>8} {'launch':>6} {'capture':>7}  worst path")
    for (start, end), members in ordered:
        check, worst = min(members, key=lambda member: member[1]["slack"])
        skew = worst["launch_clock"] - worst["capture_clock"] - worst["crpr"]
        print(f"{start:<16} {end:<16} {worst['slack'] * ns:7.3f} {len(members):5d} {worst['depth']:5d} "
              f"{worst['cell'] * ns:6.3f} {(worst['wire'] + worst['repeater']) * ns:8.3f} {skew * ns:8.3f} "
              f"{worst['launch_clock'] * ns:6.3f} {worst['capture_clock'] * ns:7.3f}  "
              f"{check['startpoint']} -> {check['endpoint']}")


if __name__ == "__main__":
    main()
