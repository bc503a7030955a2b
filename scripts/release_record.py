"""Release record tables from a sign-off run"""

import json
import math
import os
import sys

MODE = "func"
SETUP_CORNER = "slow_1p08V_125C"
HOLD_CORNER = "fast_1p32V_m40C"
ENDPOINTS = 10
DOMAINS = ("VDD_AON", "VDD_SW")

# Groups as report.json names them, in the order of the tables
GROUPS = (("clock", "clock network"), ("sequential", "registers"), ("combinational", "combinational"),
          ("macro", "SRAMs"))

# The split is accepted when each group's instance sum is within this of the
# sign-off figure, in mW
SUM_TOLERANCE_MW = 0.001


def fail(text):
    sys.exit(f"release_record: FAIL, {text}")


def need_file(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


def parse_float(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: cannot parse '{text}' as a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


def read_endpoints(path, side):
    """Worst slack and its start point of each setup (max) or hold (min) endpoint"""
    check = "setup" if side == "max" else "hold"
    print(f"release_record: reading {check} slacks from {path}")
    worst = {}
    finished = False
    with open(need_file(path)) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "end":
                finished = True
            if fields[0] != "slack":
                continue
            where = f"{path}:{number}"
            if len(fields) != 7 or fields[1] not in ("max", "min") or not fields[5] or not fields[6]:
                fail(f"{where}: cannot parse slack line '{line.strip()}'")
            slack = parse_float(fields[4], where)

            # Keep setup or hold checks only, and each endpoint once
            if fields[1] != side or not fields[2].endswith(check):
                continue
            endpoint, startpoint = fields[5], fields[6]
            if endpoint not in worst or slack < worst[endpoint][0]:
                worst[endpoint] = (slack, startpoint)
    if not finished:
        fail(f"{path} has no end line, so its timing run did not finish")
    if not worst:
        fail(f"{path} has no {check} slacks")
    if len(worst) < ENDPOINTS:
        fail(f"{path} has {len(worst)} {check} endpoints, fewer than {ENDPOINTS}")
    print(f"release_record: {len(worst)} {check} endpoints")
    ranked = sorted(worst.items(), key=lambda entry: (entry[1][0], entry[0]))
    return [(startpoint, endpoint, slack) for endpoint, (slack, startpoint) in ranked[:ENDPOINTS]]


def read_figures(path):
    print(f"release_record: reading power figures from {path}")
    try:
        with open(need_file(path)) as report:
            data = json.load(report)
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    figures = data.get("figures") if isinstance(data, dict) else None
    if not isinstance(figures, dict):
        fail(f"{path} has no figures")
    power = {}
    for key in ["", "clock_", "sequential_", "combinational_", "macro_", "pad_"]:
        value = figures.get(f"{key}power_mw")
        if not isinstance(value, (int, float)):
            fail(f"{path} has no figure {key}power_mw")
        power[key.rstrip("_") or "power"] = float(value)
    if power["pad"] != 0.0:
        fail(f"{path} gives {power['pad']} mW of pad power, which the record has no row for")
    return power, data.get("name", "?"), data.get("verdict", "?")


def read_groups(path):
    """Clock and register instances as the sign-off power run grouped them"""
    print(f"release_record: reading power groups from {path}")
    groups = {"clock": set(), "sequential": set()}
    finished = False
    with open(need_file(path)) as log:
        for number, line in enumerate(log, 1):
            if line.startswith("SCRIPT FINISHED"):
                finished = True
            if not line.startswith("GROUP "):
                continue
            fields = line.rstrip("\n").split(" ", 2)
            if len(fields) != 3 or fields[1] not in groups or not fields[2]:
                fail(f"{path}:{number}: cannot parse group line '{line.strip()}'")
            groups[fields[1]].add(fields[2])
    if not finished:
        fail(f"{path} does not end its script, so its run did not finish")
    for group, members in groups.items():
        if not members:
            fail(f"{path} has no {group} group")
    return groups


def read_supplies(path):
    print(f"release_record: reading instance supplies from {path}")
    supplies = {}
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tkind\tsupply":
            fail(f"{path} does not start with the supply map's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or fields[1] not in ("cell", "macro") or fields[2] not in DOMAINS:
                fail(f"{path}:{number}: cannot parse supply line '{line.strip()}'")
            supplies[fields[0]] = (fields[1], fields[2])
    if not supplies:
        fail(f"{path} lists no instances")
    return supplies


def split_power(path, groups, supplies):
    """Power in mW by power domain and group, from the sign-off power run's table of instances"""
    print(f"release_record: reading instance power from {path}")
    split = {(domain, group): 0.0 for domain in DOMAINS for group, _ in GROUPS}
    seen = set()
    with open(need_file(path)) as table:
        header = table.readline().rstrip("\n")
        if header != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
            fail(f"{path} does not start with the power table's header")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number}"
            if len(fields) != 6 or not fields[0]:
                fail(f"{where}: cannot parse power line '{line.strip()}'")
            total = parse_float(fields[5], where)
            name = fields[0]
            if name not in supplies:
                fail(f"{where}: instance {name} is not in the supply map, which must come from the same database")
            seen.add(name)
            kind, domain = supplies[name]

            # Take the macros first, since the register group holds the SRAMs too
            if kind == "macro":
                group = "macro"
            elif name in groups["clock"]:
                group = "clock"
            elif name in groups["sequential"]:
                group = "sequential"
            else:
                group = "combinational"
            split[(domain, group)] += total * 1e3
    missing = len(supplies) - len(seen)
    if missing:
        fail(f"{missing} instances of the supply map are not in {path}")
    print(f"release_record: {len(seen)} instances split by supply")
    return split


def literal(name):
    return f"``{name}``"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def heading(text, mark):
    return [text, mark * len(text), ""]


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: release_record.py SIGNOFF_FOLDER SUPPLY_MAP OUTPUT")
    folder, supply_map, output = sys.argv[1:]
    if not os.path.isdir(folder):
        fail(f"{folder} is not a sign-off output folder")

    # Read every input before writing, so that a failure leaves no record
    setup = read_endpoints(os.path.join(folder, "timing", MODE, SETUP_CORNER, "sta.tsv"), "max")
    hold = read_endpoints(os.path.join(folder, "timing", MODE, HOLD_CORNER, "sta.tsv"), "min")
    power, name, verdict = read_figures(os.path.join(folder, "report.json"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    supplies = read_supplies(supply_map)
    split = split_power(os.path.join(folder, "power", "instances.tsv"), groups, supplies)

    # Check that the split follows sign-off's own groups
    for group, label in GROUPS:
        summed = sum(split[(domain, group)] for domain in DOMAINS)
        if abs(summed - power[group]) > SUM_TOLERANCE_MW:
            fail(f"the instances give {summed:.4f} mW for the {label}, and report.json {power[group]:.4f} mW")
    grouped = sum(power[group] for group, _ in GROUPS)
    if abs(grouped - power["power"]) > SUM_TOLERANCE_MW:
        fail(f"the groups of report.json add up to {grouped:.4f} mW, and its total is {power['power']:.4f} mW")

    # Write the tables
    lines = [f".. Generated by scripts/release_record.py (make release-record) from {os.path.abspath(folder)}.", ""]
    lines += heading("Release record tables", "=")
    lines += [f"Sign-off run of {name}, verdict {verdict} in report.json.", ""]
    for title, paths in ((f"Worst setup endpoints, {MODE}, {SETUP_CORNER}", setup),
                         (f"Worst hold endpoints, {MODE}, {HOLD_CORNER}", hold)):
        lines += heading(title, "-")
        rows = [[str(rank), literal(start), literal(end), f"{slack:+.3f}"]
                for rank, (start, end, slack) in enumerate(paths, 1)]
        lines += list_table(["Rank", "Start point", "End point", "Slack (ns)"], rows, (6, 40, 40, 14))

    lines += heading("Power by group", "-")
    rows = [[label, f"{power[group]:.2f}", f"{100.0 * power[group] / power['power']:.1f}"] for group, label in GROUPS]
    rows.append(["total", f"{power['power']:.2f}", "100.0"])
    lines += list_table(["Group", "Power (mW)", "Share (%)"], rows)

    lines += heading("Power by domain", "-")
    rows = []
    for domain in DOMAINS:
        cells = [split[(domain, group)] for group, _ in GROUPS]
        rows.append([domain] + [f"{value:.2f}" for value in cells] + [f"{sum(cells):.2f}"])
    rows.append(["total"] + [f"{power[group]:.2f}" for group, _ in GROUPS] + [f"{power['power']:.2f}"])
    lines += list_table(["Domain"] + [f"{label} (mW)" for _, label in GROUPS] + ["Total (mW)"], rows)

    os.makedirs(os.path.dirname(os.path.abspath(output)), exist_ok=True)
    with open(output + ".new", "w") as record:
        record.write("\n".join(lines).rstrip("\n") + "\n")
    os.replace(output + ".new", output)
    print(f"release_record: wrote {output}")


main()
