#!/usr/bin/env python3
# ============================================================================
# power_breakdown.py : sign-off power by group and by module
# ============================================================================
"""Break a level's sign-off power down by cell group, by module and by kind.

Reads the per-instance table that the sign-off power check writes and the
final netlist. Cells that synthesis or repair left without a module prefix
are given the module of the nearest named cell that they drive.
"""

import argparse
import collections
import json
import re
import sys

# Module of an instance by its name, first match wins
MODULES = {
    "acq_channel": [
        (r"u_fifo\.", "sample FIFO"),
        (r"u_delay_line\.", "delay line"),
        (r"u_filter\.", "matched filter"),
        (r"u_accumulator\.", "accumulator and SRAM bank"),
        (r"u_memory\.", "accumulator and SRAM bank"),
        (r"(port_|tap_valid|term_valid)", "port registers"),
        (r"(u_core_reset|u_sample_reset)\.", "resets"),
    ],
    "acq_top": [
        (r"u_channel[0-3]$", "partition inputs"),
        (r"u_code_copy[0-3]\.", "code copies"),
        (r"g_transport", "transport"),
        (r"u_beam_bank\.", "beam bank"),
        (r"u_magnitude\.", "magnitude"),
        (r"u_detector\.", "detector"),
        (r"u_result_link\.", "result link"),
        (r"(u_sequencer|u_ahb_regs|u_config_cdc|u_status_cdc|u_run_bridge|"
         r"u_core_reset|u_sample_reset|u_fabric_reset|g_partition_reset)",
         "registers and sequencer"),
    ],
}

CLOCK_NAME = re.compile(r"^(clkbuf|clkload|sram_clock|cts_|clk_)")
PORT_NAME = re.compile(r"^(input|output)\d+$")
CLOCK_CELL = re.compile(r"sg13g2_s?lgcp")
FLOP_CELL = re.compile(r"sg13g2_(s?dfr|s?df|dl)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_instances(path):
    rows = []
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            sys.exit(f"power_breakdown: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_breakdown: {path}:{number}: {len(fields)} fields")
            name, cell = bare(fields[0]), fields[1]
            internal, switching, leakage, total = (float(value) for value in fields[2:])
            rows.append((name, cell, internal, switching, leakage, total))
    return rows


def read_netlist(path):
    """Output nets and input nets of every instance in a flat netlist."""
    text = open(path).read()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    member = re.compile(r"\\\S+\s|[^{},\s]+")
    drives, loads = {}, collections.defaultdict(list)
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        name = bare(name.strip())
        outputs = []
        for pin, nets in connection.findall(body):
            for net in member.findall(nets):
                net = bare(net.strip())
                if pin in OUTPUT_PINS or pin.endswith("DOUT") or pin.startswith("stream_"):
                    outputs.append(net)
                else:
                    loads[net].append(name)
        drives[name] = outputs
    return drives, loads


def module_of(name, rules):
    for pattern, label in rules:
        if re.match(pattern, name):
            return label
    return None


def attribute(rows, drives, loads, rules):
    """Module of each instance, by name or by the nearest named load."""
    named = {}
    for name, *_ in rows:
        label = "port buffers" if PORT_NAME.match(name) else module_of(name, rules)
        if label is not None:
            named[name] = label
    result = dict(named)
    for name, *_ in rows:
        if name in result:
            continue
        seen, frontier, found = {name}, [name], None
        for _ in range(64):
            votes = collections.Counter()
            following = []
            for current in frontier:
                for net in drives.get(current, []):
                    for load in loads.get(net, []):
                        if load in named:
                            votes[named[load]] += 1
                        elif load not in seen:
                            seen.add(load)
                            following.append(load)
            if votes:
                found = votes.most_common(1)[0][0]
                break
            if not following:
                break
            frontier = following
        result[name] = found or "unattributed"
    return result


def group_of(name, cell):
    if cell.startswith("RM_IHPSG13") or cell == "acq_channel":
        return "SRAM macros" if cell.startswith("RM_") else "partitions"
    if CLOCK_NAME.match(name) or CLOCK_CELL.match(cell):
        return "clock network and gates"
    if FLOP_CELL.match(cell):
        return "registers"
    if PORT_NAME.match(name):
        return "port buffers"
    return "combinational logic"


def table(title, totals, order, grand):
    lines = [title, ""]
    width = max(len(key) for key in order) + 2
    rule = "=" * width + "  " + "  ".join(["=" * 9] * 5)
    lines.append(rule)
    lines.append(f"{'Part':<{width}}  {'Internal':>9}  {'Switching':>9}  {'Leakage':>9}  {'Total':>9}  {'Share':>9}")
    lines.append(rule)
    for key in order:
        internal, switching, leakage, total = totals[key]
        lines.append(f"{key:<{width}}  {internal:9.3f}  {switching:9.3f}  {leakage:9.4f}  {total:9.3f}  {100 * total / grand:8.1f}%")
    internal = sum(value[0] for value in totals.values())
    switching = sum(value[1] for value in totals.values())
    leakage = sum(value[2] for value in totals.values())
    lines.append(f"{'sum':<{width}}  {internal:9.3f}  {switching:9.3f}  {leakage:9.4f}  {grand:9.3f}  {100.0:8.1f}%")
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(MODULES))
    parser.add_argument("--instances", required=True, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--netlist", required=True, help="the final netlist that the run judged")
    parser.add_argument("--report", help="report.json of the same run, for its figures")
    parser.add_argument("--macro-mw", type=float, help="power of one partition, counted for each instance")
    parser.add_argument("--json", help="write the sums here as well")
    arguments = parser.parse_args()

    rows = read_instances(arguments.instances)
    drives, loads = read_netlist(arguments.netlist)
    modules = attribute(rows, drives, loads, MODULES[arguments.level])

    if arguments.macro_mw is not None:
        rows = [(name, cell, 0.0, 0.0, 0.0, arguments.macro_mw / 1000)
                if cell == "acq_channel" else (name, cell, internal, switching, leakage, total)
                for name, cell, internal, switching, leakage, total in rows]

    by_group = collections.defaultdict(lambda: [0.0] * 4)
    by_module = collections.defaultdict(lambda: [0.0] * 4)
    for name, cell, internal, switching, leakage, total in rows:
        group = group_of(name, cell)
        module = "clock trees" if group == "clock network and gates" and modules[name] == "unattributed" else modules[name]
        if CLOCK_NAME.match(name):
            module = "clock trees"
        if PORT_NAME.match(name):
            module = "port buffers"
        if cell == "acq_channel":
            module = "partitions"
        for totals in (by_group[group], by_module[module]):
            for index, value in enumerate((internal, switching, leakage, total)):
                totals[index] += value * 1000
    grand = sum(value[3] for value in by_group.values())
    for totals in (by_group, by_module):
        for key in [key for key, value in totals.items() if max(abs(part) for part in value) < 1e-3]:
            del totals[key]

    output = [f"{arguments.level}: {len(rows)} instances, {grand:.3f} mW", ""]
    output += table("By group (mW):", by_group, sorted(by_group, key=lambda key: -by_group[key][3]), grand)
    output.append("")
    output += table("By module (mW):", by_module, sorted(by_module, key=lambda key: -by_module[key][3]), grand)

    if arguments.report:
        report = json.load(open(arguments.report))
        figures = report.get("figures", {})
        if "power_mw" not in figures:
            sys.exit(f"power_breakdown: no power_mw in {arguments.report}")
        output.append("")
        output.append("Sign-off figures (mW): " + ", ".join(
            f"{key[:-3]} {figures[key]:.3f}" for key in sorted(figures) if key.endswith("power_mw")))
        output.append(f"Sum of the table against power_mw: {grand:.3f} against {figures['power_mw']:.3f} "
                      f"({100 * (grand - figures['power_mw']) / figures['power_mw']:+.2f}%)")
    print("\n".join(output))

    if arguments.json:
        json.dump({"total_mw": grand, "groups": by_group, "modules": by_module}, open(arguments.json, "w"), indent=1)


if __name__ == "__main__":
    main()
