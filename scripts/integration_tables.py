#!/usr/bin/env python3
"""Figure tables of the integration notes, from a routed build's reports."""

import argparse
import collections
import csv
import json
import re
import sys
import tomllib

INTERFACES = [
    ("transmit_dfe", "Transmit DFE"),
    ("uplink", "Uplink L1"),
    ("receive", "Receive stream"),
    ("observation", "Observation stream"),
    ("apb", "APB3 and irq"),
]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk_core", "clk_fe", "clk_apb"]


class Missing(Exception):
    pass


def need(value, what):
    if value is None or value == "" or value == []:
        raise Missing(what)
    return value


def read_columns(path, delimiter, columns):
    with open(path, newline="") as stream:
        reader = csv.DictReader((line for line in stream if not line.startswith("#")), delimiter=delimiter)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
        if absent:
            raise Missing(f"{path} has no column {', '.join(absent)}")
        rows = list(reader)
    if not rows:
        raise Missing(f"{path} has no rows")
    return rows


def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return lines + [""]


def part(name, lines):
    return [f".. part {name}", ""] + lines + [f".. end {name}", ""]


def signed(value):
    return f"{value:+.1f}"


# Port timing by interface
def port_tables(run, path):
    rows = read_columns(path, "\t", ["interface", "direction", "ports", "side", "scene",
                                     "external_delay_ps", "slack_ps"])
    found = {(row["interface"], row["direction"], row["side"], row["scene"]): row for row in rows}
    lines = []
    for direction, title in (("input", "Inputs"), ("output", "Outputs")):
        body = []
        for interface, label in INTERFACES:
            cells = [label]
            setup_ss = need(found.get((interface, direction, "setup", "func_SS")),
                            f"{path}: {interface} {direction} setup at SS")
            cells.append(setup_ss["ports"])
            cells.append(f"{float(setup_ss['external_delay_ps']):.0f}")
            for side, scene in (("setup", "func_SS"), ("setup", "func_FF"), ("hold", "func_SS"), ("hold", "func_FF")):
                row = need(found.get((interface, direction, side, scene)), f"{path}: {interface} {direction} {side} at {scene}")
                cells.append(signed(float(row["slack_ps"])))
            body.append(cells)
        lines += table(f"{title}, worst slack inside the block in ps (run {run})",
                       ["Interface", "Ports", "External delay", "Setup SS", "Setup FF", "Hold SS", "Hold FF"], body)
    return part("ports", lines)


def signoff_port_lines(run, report):
    items = {item["name"]: item["text"] for item in report["checks"]["slack"]["items"]}
    lines = []
    for name, label in (("output_setup/func/SS", "output setup at SS"), ("output_hold/func/FF", "output hold at FF")):
        text = need(items.get(name), f"report.json: slack item {name}")
        match = re.match(r"([-0-9.e]+) ns .*?\), (\S+) to (\S+)", text)
        if not match:
            raise Missing(f"report.json: unparsed slack item {name}: {text}")
        slack, _, port = match.groups()
        lines.append(f"* {label}: {1000 * float(slack):+.1f} ps at ``{port}``")
    return part("signoff_ports", [f"Sign-off's own worst port paths in functional mode (run {run}):", ""] + lines + [""])


# Clock insertion and scheduled offsets
def clock_tables(run, log_paths, schedule_path, report):
    summary = {}
    offsets = collections.defaultdict(dict)
    summary_line = re.compile(r"clock_report: (\S+)\s+(SS|TT|FF) mean\s+([-0-9.]+) ps, registers\s+([-0-9.]+) to\s+([-0-9.]+) ps,"
                              r" skew\s+([-0-9.]+) ps, insertion\s+([-0-9.]+) ps")
    offset_line = re.compile(r"clock_report: (\S+)\s+(SS|TT|FF) (\S+)\s+arrival\s+([-0-9.]+) ps,\s+([-0-9.]+) ps before the mean")
    log_path = " and ".join(log_paths)
    for path in log_paths:
        with open(path) as stream:
            for line in stream:
                match = summary_line.match(line)
                if match:
                    clock, corner = match.group(1), match.group(2)
                    summary[(clock, corner)] = [float(value) for value in match.groups()[2:]]
                    continue
                match = offset_line.match(line)
                if match:
                    clock, corner, pin, arrival, offset = match.groups()
                    offsets[pin][corner] = float(offset)

    body = []
    for clock in CLOCKS:
        for corner in CORNERS:
            mean, early, late, skew, insertion = need(summary.get((clock, corner)), f"{log_path}: {clock} at {corner}")
            body.append([clock, corner, f"{mean:.1f}", f"{early:.1f} to {late:.1f}", f"{skew:.1f}", f"{insertion:.1f}"])
    lines = table(f"Clock arrival at the registers from the clock port in ps (run {run})",
                  ["Clock", "Corner", "Mean", "Registers", "Spread", "Latest pin, macros included"], body)

    figures = report["figures"]
    body = []
    for corner in CORNERS:
        value = need(figures.get(f"clock_arrival_scan_clk_shift_{corner}_ns"), f"report.json: scan_clk arrival at {corner}")
        body.append([corner, f"{1000 * value:.1f}"])
    lines += table(f"scan_clk mean arrival in shift mode in ps, from sign-off (run {run})", ["Corner", "Mean"], body)

    schedule = read_columns(schedule_path, ",", ["pin", "clock", "planned_offset_ps"])
    body = []
    for row in schedule:
        pin = row["pin"]
        cells = [f"``{pin}``", row["clock"], row["planned_offset_ps"]]
        for corner in CORNERS:
            value = need(offsets.get(pin, {}).get(corner), f"{log_path}: offset of {pin} at {corner}")
            cells.append(f"{value:.1f}")
        body.append(cells)
    lines += table(f"Macro clock pins, ps before the mean arrival; a plan of 0 is unscheduled (run {run})",
                   ["Pin", "Clock", "Plan (SS)", "SS", "TT", "FF"], body, [40, 12, 12, 12, 12, 12])
    return part("clocks", lines)


# Supply: feed points, workload power, static drop
def power_tables(run, report, power_path, limits_path, def_path):
    with open(power_path, "rb") as stream:
        sources = need(tomllib.load(stream).get("power", {}).get("sources"), f"{power_path}: power.sources")
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    limit_pct = need(limits.get("limits", {}).get("ir_drop_pct"), f"{limits_path}: limits.ir_drop_pct")
    macro_mw = need(limits.get("power", {}).get("macro_mw"), f"{limits_path}: power.macro_mw")

    body = []
    for net in ("VDD", "VSS"):
        points = need(sources.get(net), f"{power_path}: sources.{net}")
        layers = sorted({point[0] for point in points})
        xs = sorted({point[1] for point in points})
        ys = sorted({point[2] for point in points})
        steps = sorted({round(b - a, 3) for a, b in zip(ys, ys[1:])})
        body.append([net, len(points), ", ".join(layers), ", ".join(f"{x:.2f}" for x in xs),
                     ", ".join(f"{y:.2f}" for y in ys), ", ".join(f"{step:g}" for step in steps)])
    lines = table(f"Feed points in block coordinates, um (run {run})",
                  ["Net", "Points", "Layer", "x", "y", "y step"], body, [8, 8, 8, 44, 20, 12])

    counts = collections.Counter()
    with open(def_path) as stream:
        inside = False
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                words = line.split()
                if len(words) > 2 and words[2] in macro_mw:
                    counts[words[2]] += 1
    need(sum(counts.values()), f"{def_path}: SRAM macros")
    specification_mw = sum(macro_mw[master] * count for master, count in counts.items())

    figures = report["figures"]
    items = {item["name"]: item["text"] for item in report["checks"]["power"]["items"]}
    total_text = need(items.get("total"), "report.json: power item total")
    workload = re.search(r"run (\S+), mode (\S+), corner (\S+)", total_text)
    if not workload:
        raise Missing(f"report.json: unparsed power item total: {total_text}")
    body = []
    for key, label in (("power_mw", "Block, in all"), ("macro_power_mw", "SRAMs (nine)"),
                       ("clock_power_mw", "Clock network"), ("sequential_power_mw", "Registers"),
                       ("combinational_power_mw", "Logic"), ("leakage_power_mw", "Leakage")):
        body.append([label, f"{need(figures.get(key), f'report.json: {key}'):.1f}"])
    lines += table(f"Workload power in mW, {workload.group(1)} at {workload.group(3)} (run {run})",
                   ["Part", "Power"], body)
    listed = ", ".join(f"{count} x {master} at {macro_mw[master]:g} mW" for master, count in sorted(counts.items()))
    lines += [f"The SRAMs' share holds their Liberty power and the specification's figures "
              f"({listed}, {specification_mw:.1f} mW in all).", ""]

    # Supply of the IR analysis, from the worst rail's drop in mV and in percent
    supply = 100.0 * need(figures.get("ir_drop_mv"), "report.json: ir_drop_mv") / need(
        figures.get("ir_drop_pct"), "report.json: ir_drop_pct")
    items = {item["name"]: item["text"] for item in report["checks"]["ir"]["items"]}
    body = []
    for net in ("VDD", "VSS"):
        text = need(items.get(f"drop/{net}"), f"report.json: ir item drop/{net}")
        match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+) \(([-0-9.]+), ([-0-9.]+)\)", text)
        if not match:
            raise Missing(f"report.json: unparsed ir item drop/{net}: {text}")
        pct, _, millivolts, where, x, y = match.groups()
        pct, millivolts = float(pct), float(millivolts)
        left_pct = limit_pct - pct
        body.append([net, f"{pct:.2f}% ({millivolts:.1f} mV)", f"``{where}`` at ({float(x):.1f}, {float(y):.1f})",
                     f"{limit_pct:g}% ({limit_pct * supply / 100:.1f} mV)", f"{left_pct:.2f}% ({left_pct * supply / 100:.1f} mV)"])
    lines += table(f"Static drop from the M9 pins (run {run})",
                   ["Rail", "Block's own drop", "Worst at", "Limit", "Left for the SoC's grid"], body, [8, 20, 36, 16, 20])
    return part("power", lines)


# Scan chains
def chain_table(run, chains_path):
    rows = read_columns(chains_path, "\t", ["chain", "clock"])
    lengths = collections.Counter()
    clocks = collections.defaultdict(set)
    for row in rows:
        lengths[int(row["chain"])] += 1
        clocks[int(row["chain"])].add(row["clock"])
    body = [[f"scan_in[{chain}] to scan_out[{chain}]", ", ".join(sorted(clocks[chain])), lengths[chain]]
            for chain in sorted(lengths)]
    lines = table(f"Scan chains (run {run})", ["Chain", "Clock", "Length"], body)
    lines += [f"The {len(lengths)} chains hold {sum(lengths.values())} flops.", ""]
    return part("chains", lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True)
    parser.add_argument("--report", required=True, help="sign-off report.json")
    parser.add_argument("--build", required=True, help="build/flow of the run")
    parser.add_argument("--schedule", default="signoff/skew_schedule.csv")
    parser.add_argument("--power", default="signoff/power.toml")
    parser.add_argument("--limits", default="signoff/sic.limits.toml")
    parser.add_argument("--output", required=True)
    parser.add_argument("--target", default="integration-tables", help="the make target that runs this script")
    arguments = parser.parse_args()

    with open(arguments.report) as stream:
        report = json.load(stream)
    reports = f"{arguments.build}/reports"
    try:
        lines = [f".. Generated by scripts/integration_tables.py (make {arguments.target} RUN={arguments.run}) "
                 "from the build's reports and sign-off's report.json; edit the script, not this file.", ""]
        lines += port_tables(arguments.run, f"{reports}/port_timing.tsv")
        lines += signoff_port_lines(arguments.run, report)
        lines += clock_tables(arguments.run, [f"{reports}/clock/final_{corner}.log" for corner in CORNERS], arguments.schedule, report)
        lines += power_tables(arguments.run, report, arguments.power, arguments.limits, f"{arguments.build}/final.def")
        lines += chain_table(arguments.run, f"{arguments.build}/scan_chains.tsv")
    except (Missing, OSError, KeyError) as error:
        sys.exit(f"integration_tables: missing figure: {error}")

    with open(arguments.output, "w") as stream:
        stream.write("\n".join(lines).rstrip() + "\n")
    print(f"integration_tables: wrote {arguments.output} for run {arguments.run}")


if __name__ == "__main__":
    main()
