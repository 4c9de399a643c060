#!/usr/bin/env python3
# ============================================================================
# clock_paths.py : clock path not shared by launch and capture
# ============================================================================

import argparse
import sys
from collections import defaultdict

from period_study import module_of, read_checks


# Delay from the last pin that both clock paths pass to each register
def unshared(check):
    launch = check.get("source_clock_path") or []
    capture = check.get("target_clock_path") or []
    if not launch or not capture:
        return None
    capture_pins = {point["pin"]: point["arrival"] for point in capture}
    common = None
    for point in launch:
        if point["pin"] in capture_pins:
            common = point
    if common is None:
        return None
    launch_part = launch[-1]["arrival"] - common["arrival"]
    capture_part = capture[-1]["arrival"] - capture_pins[common["pin"]]
    return common["pin"], launch_part, capture_part


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=0.40, help="ns")
    parser.add_argument("--rst", action="store_true", help="print a reStructuredText table")
    args = parser.parse_args()

    checks = read_checks(args.report)
    if not checks:
        sys.exit(f"{args.report}: no checks")

    # Setup paths of the core clock alone: crossings and reset recovery
    # carry bounds of their own
    groups = defaultdict(list)
    for check in checks:
        if check.get("path_group") != "core_clk" or check.get("source_clock") != check.get("target_clock"):
            continue
        start_module = module_of(check["startpoint"])
        end_module = module_of(check["endpoint"])
        if "port" in (start_module, end_module):
            continue
        groups[(start_module, end_module)].append(check)

    ns = 1e9
    rows = []
    missing = 0
    for (start_module, end_module), members in groups.items():
        worst = min(members, key=lambda check: check["slack"])
        split = unshared(worst)
        if split is None:
            missing += 1
            continue
        common, launch_part, capture_part = split
        crossing = start_module.startswith("u_channel") or end_module.startswith("u_channel")
        rows.append((max(launch_part, capture_part), start_module, end_module, len(members),
                     worst["slack"], launch_part, capture_part, common, crossing))
    if missing:
        sys.exit(f"{args.report}: {missing} groups without a common clock pin")
    rows.sort(reverse=True)

    own = [row for row in rows if not row[8]]
    over = [row for row in own if row[0] * ns > args.limit]
    rule = "================  ================  =====  =======  ==========  ==========  ========"
    if args.rst:
        print(rule)
        print("Start             End               Ends   Worst    Launch      Capture     Crosses")
        print("                                           (ns)     branch (ns) branch (ns) a pin")
        print(rule)
    else:
        print(f"{'start':<16} {'end':<16} {'ends':>5} {'worst':>7} {'launch':>7} {'capture':>7}  crosses  branch pin")
    for unshared_max, start_module, end_module, count, slack, launch_part, capture_part, common, crossing in rows:
        if args.rst:
            print(f"{start_module:<16}  {end_module:<16}  {count:5d}  {slack * ns:7.3f}  {launch_part * ns:10.3f}  "
                  f"{capture_part * ns:10.3f}  {'yes' if crossing else 'no':<8}")
        else:
            print(f"{start_module:<16} {end_module:<16} {count:5d} {slack * ns:7.3f} {launch_part * ns:7.3f} "
                  f"{capture_part * ns:7.3f}  {'yes' if crossing else 'no ':<7}  {common}")
    if args.rst:
        print(rule)
    worst_own = own[0][0] * ns if own else 0.0
    print(f"register groups {len(own)}, crossing groups {len(rows) - len(own)}, "
          f"largest unshared branch of a register group {worst_own:.3f} ns, "
          f"{len(over)} over {args.limit:.2f} ns")


if __name__ == "__main__":
    main()
